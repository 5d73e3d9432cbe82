Run 025: release 3.0, release build of commit 9e36998
=====================================================

Commit 9e36998 is commit 7e08e38 (run 023) with the view writer's correction of
run 024 and the checks, documents and unit bench that landed after it. No input
of a layout stage changed, so the layout is run 023's; the timing models are
written with each mux select arc's own delays. This is the release build of
release 3.0: the build of 7e08e38 had failed one view check.

Build
-----

A fresh clone of commit 9e36998, with ``build`` linked to an empty folder under
``/var/cache`` and the thread count pinned at eight, ran each command once:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
     - 4,782 s
     - exit 0; SIGNOFF PASS (below) and every project check passed
   * - ``make views``
     - 378 s
     - 26 views, the timing models byte for byte those of run 024's scratch
       folder
   * - ``make check-views``
     - 112 s
     - ``check_views: all passed``: 592 functional and 597 shift arcs per corner,
       none outside the tolerance; files, LEF, pin orders, GDS and the reference
       abstract passed
   * - ``make check-views-cases``
     - 60 s
     - 8 passed, 0 failed
   * - ``make density``
     - 297 s
     - ``density: PASS, 8 layers within their limits``, the report equal to run
       023's line for line
   * - ``make reports``
     - 237 s
     - clock reports at three corners and worst paths, the clock reports equal to
       run 023's
   * - ``make power-breakdown``, ``make check-power-cases``
     - 45 s, 20 s
     - parts add up to sign-off's 11.359 mW and 4.529 mW; every bad input refused
   * - ``make check-sim-cases``
     - 453 s
     - 6 passed, 0 failed (three scan-shift and three four-state bad inputs)
   * - ``make check-density-cases``
     - 9 s
     - 4 passed, 0 failed
   * - ``make floorplan-trial``
     - 4 s
     - run 022's kept floorplan: centre gap, channel and south band with no layer
       over capacity

::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=2.209e+06 core_area_um2=2.0719e+06 cell_area_um2=8.5547e+05 wire_length_um=2.6233e+06 power_mw=11.359 period_ns=8.5 setup_slack_ns=0.85508 hold_slack_ns=0.008614 ...
    check_floorplan: all passed
    check_chains: all passed
    check_fill: all passed
    fill_timing: every group positive with the fill
    28 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 2869 samples, 56 words and 7 framing errors through the ports, hit_ready up at clk edge 4 after reset
    check_lef: all passed
    ok   clk bank_data against sram slow func: 2.285 - 1.818 = +0.467 ns, at least -0.050 ns

The fill, ECO and final databases and the final DEF are byte for byte those of
run 023's recording build, which wrote ``runs/signoff.csv``. Every figure of run
023 therefore holds for this build; the tables there are not repeated.

Timing with the fill
--------------------

The commit's fill-timing groups include the clock-gate enables, which run 023's
release commit left out. Worst setup at slow with the fill tied to ground:
``clock gate enables`` +0.191 ns (+0.855 ns without the fill), from
``g_port[3].u_port.u_prefetch_queue.out_valid`` to the enable of a port 2
prefetch slot gate; ``clk register to register`` +0.308 ns. Worst hold at fast
with the fill: +0.034 ns at an SRAM data input (+0.009 ns without). Every group
is positive.

View check
----------

.. list-table:: Model against flat timing, largest difference (ps), optimistic / pessimistic
   :header-rows: 1

   * - Session
     - Input setup
     - Input hold
     - Clock to output, max
     - Clock to output, min
     - Tolerance (inputs)
   * - func slow
     - 0.8 / 0.4
     - 0.4 / 0.8
     - 1.4 / 0.2
     - 0.2 / 1.3
     - 2.0
   * - func typ
     - 0.4 / 0.2
     - 0.2 / 0.5
     - 1.4 / 0.1
     - 0.1 / 1.3
     - 1.9
   * - func fast
     - 0.2 / 0.1
     - 0.1 / 0.3
     - 1.4 / 0.0
     - 0.0 / 1.3
     - 1.7

The shift sessions give the same figures. The tolerance on outputs is 4.2, 4.1
and 3.9 ps at slow, typ and fast.
