Run 017: release 1.2 build, both levels
=======================================

Commit a60186f was cloned afresh, with ``build`` a link to an empty folder under
``/var/cache``, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was run
once. It built release 1.1 to its GDS, signed it off with its project checks, then
built ECO 1 (the patched copy, its synthesis, the six layout steps and the GDS) and
signed that off with its own checks. The views of both levels and their checks,
and the densities, followed in two parallel streams of ``make`` at six or eight
threads.

An earlier attempt on commit 9c328fd stopped in the ECO's hold step (``cannot read
file .../7_4_route_max.spef``): the step hashed the extraction as an input but did
not have make build it first, and the development build had the file from earlier
runs. Commit a60186f makes every such input a prerequisite, and the ECO's steps
were rerun from an empty ECO folder beside release 1.1's build of that attempt
(``make eco-signoff``, 1,925 s, SIGNOFF PASS) before this run reached them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - release 1.1: synthesis to GDS (detailed route 1,302, ECO stage 374)
     - about 2,400
   * - release 1.1: sign-off run (release bars), then its project checks
     - about 680, about 300
   * - ECO 1: patched copy and synthesis, base hold slacks, strip, edit, place
     - about 60, 8, 6, 7
   * - ECO 1: route, extraction, hold, final (antenna round, fillers, fill), GDS
     - 382, about 40, 38, 386, about 150
   * - ECO 1: sign-off run (release bars), then its project checks
     - about 530, about 250
   * - ``make signoff`` in all
     - 5,127
   * - ``make views``, ``make check-views``, ``make check-views-cases``
     - 455, 133, 60
   * - ``make eco-views``, ``make eco-check-views``, ``make eco-check-views-cases``
     - 371, 117, 60
   * - ``make density``, ``make eco-density``
     - 458, 389

Release 1.1's routed, final and DEF files are byte for byte those of run 015, and
the ECO's routed and final databases and its DEF are byte for byte those of the
final pass of run 016.

Sign-off
--------

``make signoff`` exited 0 with::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_rdm_eco1: 31 passed; not applicable: rebuilt, levels, faults

and the ECO's goals and frozen items::

    pass cells_added: 17 (at most 37)
    pass cells_removed: 0 (at most 0)
    pass cells_moved: 0 (at most 0)
    pass nets_rerouted: 457 (at most 760)
    frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes

.. list-table:: Sign-off figures before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, func, slow
     - +0.675 ns
     - +0.676 ns
   * - setup, shift, slow
     - +2.141 ns
     - +2.141 ns
   * - hold, func, fast / slow
     - +0.044 / +0.072 ns
     - +0.044 / +0.072 ns
   * - hold, shift, fast / slow
     - +0.044 / +0.159 ns
     - +0.044 / +0.158 ns
   * - power on the workload
     - 26.43 mW
     - 26.44 mW
   * - IR drop, VDD
     - 0.096%
     - 0.096%
   * - cell area
     - 924,277 um2
     - 924,475 um2
   * - coverage, mutants (all, control)
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20

The worst path of every group at slow (setup) and fast (hold), on the final
extraction (``make fill-timing`` and ``make eco-fill-timing``), moved by at most
3 ps: clk register to register +0.907 ns without fill in both, SRAM outputs +0.675
and +0.676 ns, hold of SRAM inputs +0.044 ns in both. With the fill tied to ground
every group stays positive in both (worst setup +0.377 ns, worst hold +0.048 ns).

Every project check passed on both levels: floorplan (``check_floorplan: all
passed``), no 512x64 name in either netlist, DEF or GDS, the eight chains
(``check_chains: all passed``), fill placement and its refused bad database,
timing with fill, the checks' bad inputs (``26 passed, 0 failed``, release 1.1),
scan shift (``SCAN SHIFT PASS: 8 chains, 2926 shift cycles``, the ECO's with its
odd-parity bench) and the four-state simulation of the RTL and the synthesized
netlist (``FOUR STATE PASS``, the ECO's on the patched sources).

Views and density
-----------------

``make views`` and ``make eco-views`` wrote 26 views each. ``make check-views`` and
``make eco-check-views`` passed (``check_views: all passed``), with every arc
within the tolerance and the same largest differences at slow in both (setup
-1.4 ps, hold +1.5 ps, clock to output -1.5 and -1.4 ps); the ECO's LEF abstract
equals release 1.1's (``cmp``). ``make check-views-cases`` and ``make
eco-check-views-cases`` refused every edited view (6 passed, 0 failed each). The
first ``make eco-views`` stopped at once because the two streams derived the macro
set at the same moment (``ln: ... File exists``); it was run again after them, and
its checks after it.

.. list-table:: Densities with fill, global and lowest / highest 800 um window (%)
   :header-rows: 1

   * - Layer
     - Release 1.1
     - Release 1.2
   * - Activ
     - 35.87 (35.57 / 36.78)
     - 35.87 (35.57 / 36.79)
   * - Metal1
     - 40.85 (40.09 / 42.78)
     - 40.85 (40.09 / 42.78)
   * - Metal2
     - 35.29 (30.44 / 37.06)
     - 35.28 (30.44 / 37.05)
   * - Metal3
     - 35.98 (29.37 / 39.78)
     - 35.96 (29.33 / 39.78)
   * - Metal4
     - 37.21 (29.12 / 41.72)
     - 37.21 (29.13 / 41.73)
   * - Metal5
     - 37.76 (30.39 / 41.48)
     - 37.74 (30.40 / 41.38)
   * - TopMetal1
     - 43.63 (41.88 / 45.13)
     - 43.63 (41.88 / 45.13)
   * - TopMetal2
     - 0
     - 0

Every layer the block owns stays within the kit's limits after the ECO; the kit's
density rules as a whole, TM2.c among them, are the chip's run's. ``runs/layout.png``
was drawn again from this build's release 1.1 GDS (the wires of Metal2 to TopMetal1;
the fill is shown in ``runs/fill_detail.png``).

Not run
-------

``make reports`` and ``make check-sim-cases`` were not run on this build, and
``make reports`` has no ECO variant; the ECO's clock trees are unchanged
(``frozen``). The kit's extra DRC rules are left out by a release run at this size.
