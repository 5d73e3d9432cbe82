Run 030: release 3.3, first layout of the repaired RTL
=====================================================

Release 3.3 carries ECO 2's change and three repairs in its sources (Palila-RDM
plan, Release 3.3), so it is a new layout from synthesis on, by release 3.1's flow,
floorplan and spare groups. This run is the development build in the main checkout
(``build`` on an empty folder under ``/var/cache``, eight threads, every route at
eight), from commit 5299cfe's RTL, with the flow changes of commits ab65533 and
47bad37 made during it. It wrote the record that the release build compares with.

Global route stopped at its hold floor
--------------------------------------

The first pass through ``5_1_grt`` ended on the stage's floor for detailed
routing:

::

    grt before repair: setup at slow WNS 0.974 ns, TNS 0.000 ns; hold WNS -0.114 ns at slow, -0.060 ns at fast
    grt: setup at slow WNS 0.870 ns, TNS 0.000 ns; hold WNS -0.088 ns at slow, -0.050 ns at fast
    Error: global_route.tcl, 117 grt: WNS 0.870 ns setup, -0.088 ns hold, below the floor of -0.10 and -0.05 ns for detailed routing

Both misses were scan data inputs of ``clk`` flops fed from a flop behind another
slice's clock gate, whose clock is 0.66 ns earlier at slow:

::

    g_port[1].u_port.u_event_fifo.request_data1[28]$_DFF_P_/Q (gated, clock 2.254 ns)
      -> g_port[0].u_port.u_prefetch_queue.count[2]$_DFF_PN0_/SCD (clock 2.911 ns)   -0.088 slack (VIOLATED)
    g_port[1].u_port.u_event_fifo.request_enable[1]$_DFF_PN0_/SCD                      setup 7.557 ns

``repair_timing -hold`` made no move on either in its two rounds (0 cells). The
stage's delay-cell round, which mended SRAM pins only, now takes any endpoint short
of hold whose setup has a nanosecond to spare. Its first form read each endpoint's
setup with a new path search inside the loop over the hold paths, which freed
those paths, and the stage crashed in ``get_property``; the endpoints are now
collected first. On the rejected database the new round found the two scan
inputs, with 7.62 and 7.56 ns of setup. The second pass placed three delay cells
(the two scan inputs and one SRAM pin) and passed:

::

    grt: 3 delay cells in front of pins short of hold, 1 of them SRAM pins, round 1
    grt: setup at slow WNS 0.870 ns, TNS 0.000 ns; hold WNS 0.043 ns at slow, 0.019 ns at fast
    5_1_grt: 672 s

Route, ECO stage and final
--------------------------

::

    detail_route: 0 DRC markers
    5_2_route: 1364 s
    eco: 139 delay cells at hold endpoints below 0.05 ns
    eco: 0 DRC markers
    6_2_eco: 981 s
    final func: setup at slow WNS 1.000 ns, TNS 0.000 ns; hold WNS 0.125 ns at slow, 0.018 ns at fast
    final shift: setup at slow WNS 2.311 ns, TNS 0.000 ns; hold WNS 0.134 ns at slow, 0.018 ns at fast

Sign-off and the record
-----------------------

``signoff run signoff/palila_rdm.toml -j 8 --record`` on this layout gave SIGNOFF
PASS with 29 checks passed (record not compared, since the run wrote it), and its
16 figures are ``runs/signoff.csv``. Coverage was 100% of lines and branches, and
the mutants check caught every drawn mutant, ``stale_spare_map`` among the runs.

Project checks
--------------

Each check of ``make signoff`` ran on the same folder. All passed but two:

* ``check-floorplan-final`` refused ``spare_g41_flop1``, placed where the reference
  has it but no longer fixed. The flop was fixed after global route and placed
  after detailed routing, whose antenna repair legalizes the diodes it adds. The
  final stage now fixes every spare cell again (commit 47bad37); its DEF differs
  from before in that flop's status alone, and the floorplan check passes.
* ``check-clock-latency`` fails at slow:

::

    FAIL clk all slow func: mean 2.429 ns over 3075 sinks, release 3.0 2.243 ns, difference +0.186 ns, limit 0.100 ns
    ok   clk all fast func: mean 0.990 ns over 3075 sinks, release 3.0 0.902 ns, difference +0.088 ns, limit 0.100 ns

The tree stage of this layout and that of release 3.1's sources (commit b7ea1c7,
rebuilt to ``4_1_cts`` in a separate folder for the comparison) were read at slow
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1's sources
     - Release 3.3
   * - delay buffers of the tree builder's latency balancing for ``clk``
     - 105
     - 118
   * - delay buffers between ``clk`` and the ungated tree's root
     - 7
     - 11
   * - latest gated sink after the tree builder (``u_address_gate0`` of port 0)
     - 2.935 ns
     - 3.049 ns
   * - latest ungated sink after the tree builder (port 2's FIFO controls)
     - 2.838 ns
     - 3.145 ns
   * - ``clk`` mean after the tree builder and sizing
     - 2.290 ns
     - 2.584 ns
   * - ``clk`` mean after the project's balancing
     - 2.321 ns
     - 2.505 ns

The gated subtrees came out about 0.11 ns later in this placement, and the tree
builder padded the ungated tree's root by four more buffers to match them, which
overshot: the ungated sinks became the latest of the clock, and the project's
balancing then brought the rest towards them. The latest sinks are the same
registers in both builds.

The builder's ``-delay_buffer_derate 0`` was tried first on this placement and left
its latency balancing as it was (118 delay buffers); it applies to macros' insertion
delay. A second trial took the builder's 76 delay buffers of ``clk`` out after the
tree was built and left all of ``clk``'s balancing to the project's step, which
reads the arrivals it balances:

.. list-table::
   :header-rows: 1

   * - At the tree stage, slow, placement parasitics
     - Release 3.1's sources
     - This layout
     - Builder's padding taken out
   * - ``clk`` mean (all sinks)
     - 2.321 ns
     - 2.505 ns
     - 2.346 ns
   * - ``clk`` spread (all sinks)
     - 0.968 ns
     - 1.049 ns
     - 0.849 ns
   * - latest flop
     - 2.614 ns
     - 2.859 ns
     - 2.561 ns
   * - bank data registers after the SRAMs
     - 0.477 ns
     - 0.465 ns
     - 0.570 ns
   * - setup, hold at slow and fast after the stage's repair
     - +0.512, +0.054, +0.030 ns
     - +0.523, +0.049, +0.030 ns
     - +0.712, +0.093, +0.007 ns

The project's balancing added 254 buffers in place of 146, and reached its limit
of eight passes with the earliest sinks 0.82 ns ahead of the latest before its
quantile. The tree stage now takes the builder's padding of ``clk`` out
(``remove_latency_padding``), and the layout was built again from the tree stage
(below).

Other figures of the layout: 11.42 mW on the workload run, 4.57 mW in the clock
trees, clock-pin slew 110 ps at typical, static drop 0.11%, ``clk`` skew 0.56 ns at
slow; worst setup with the fill tied to ground +0.070 ns (the core reset's recovery
path, +1.000 ns without the fill); chains of 1,435 flops per port, 1,022, 1,022 and
1,023 on ``clk`` and 456 on ``cfg_clk``, each shifting its exact length.
