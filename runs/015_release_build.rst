Run 015: release 1.1 signed off
===============================

The specification's limits no longer turn on the kit's density rules: those are
judged by the chip's run on the assembled GDS, which sees TopMetal2 and the
windows that straddle the block's edge. The lock was copied and the TM2.c row of
``signoff/pending`` removed (commit d2fcb3b). That commit was cloned afresh, with
``build`` a link to an empty folder under ``/var/cache``, and these commands were
run once each, in this order:

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
   make views NUM_CORES=8
   make check-views NUM_CORES=8
   make check-views-cases NUM_CORES=8
   make density NUM_CORES=8

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis (ORFS), scan, floorplan, grid
     - about 25, 2, 1, 3
   * - global placement, resizing, detailed placement, stitch
     - 33, 13, 24, 3
   * - clock tree, with the balancing of clk
     - 308
   * - global route
     - 198
   * - detailed route (8 threads)
     - 1,727
   * - filler cells, ECO, final stage with metal fill
     - 12, 481, 36
   * - sign-off run (release bars)
     - about 730
   * - project checks of ``make signoff``
     - about 290
   * - ``make signoff`` in all
     - 3,976
   * - ``make views``, ``make check-views``, ``make check-views-cases``, ``make density``
     - 376, 109, 59, 364

The flow took 49 minutes from the checkout to the GDS, 11 more than run 014 on the
same commit's flow: the machine also ran the ECO's routing and a helper's bench
runs at the time, and detailed routing alone took 1,727 s against 1,082 s. The
routed, ECO and final databases and the final DEF are byte for byte those of run
014, and the GDS equals run 014's (``strmcmp``-style comparison with KLayout's
``LayoutDiff``: identical).

Sign-off
--------

``make signoff`` exited 0. The sign-off run under the release bars ended in::

    PASS  drc          3 of 3 items passed, 609 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

with these figures, equal to run 014's::

    setup_slack_ns=0.67511 hold_slack_ns=0.044243 power_mw=26.428 cell_area_um2=9.2428e+05
    wire_length_um=2.7728e+06 timed_endpoints=40821 exceptions=10 excepted_endpoints=5804

Every project check of ``make signoff`` passed: floorplan (``check_floorplan: all
passed``), 512x64 names in netlist, DEF and GDS, the eight chains, fill placement
and the refused bad database, timing with fill (``fill_timing: every group positive
with the fill``; worst setup +0.377 ns on clk registers, worst hold +0.048 ns, as
run 014), the checks' own bad inputs, scan shift (``SCAN SHIFT PASS: 8 chains,
2926 shift cycles``) and the four-state reset simulation on the RTL and the
netlist (``FOUR STATE PASS``). ``make check-views`` passed (``check_views: all
passed``, 26 views) and ``make check-views-cases`` refused every edited view (6
passed, 0 failed).

Density
-------

``make density`` measured the block's GDS, in percent, without and with fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global, without fill
     - Global, with fill
     - Lowest / highest 800 um window
   * - Activ
     - 32.29
     - 35.87
     - 35.57 / 36.78
   * - GatPoly
     - 22.40
     - 22.40
     - 20.58 / 24.61
   * - Metal1
     - 27.24
     - 40.85
     - 40.09 / 42.78
   * - Metal2
     - 13.89
     - 35.29
     - 30.44 / 37.06
   * - Metal3
     - 17.19
     - 35.98
     - 29.37 / 39.78
   * - Metal4
     - 14.67
     - 37.21
     - 29.12 / 41.72
   * - Metal5
     - 11.65
     - 37.76
     - 30.39 / 41.48
   * - TopMetal1
     - 7.04
     - 43.63
     - 41.88 / 45.13
   * - TopMetal2
     - 0
     - 0
     - 0 / 0

Every layer that the block owns lies within the kit's global and window limits.
TopMetal2 (TM2.c) and the windows across the block's edge are the chip's run's.

Not run
-------

``make reports`` and ``make check-sim-cases`` were not run on this build; run 014
ran both on a layout that is byte for byte the same. The kit's extra DRC rules are
left out by a release run at this size, as in run 014.
