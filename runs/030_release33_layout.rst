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

Sign-off on the first layout
----------------------------

``signoff run signoff/palila_rdm.toml -j 8 --record`` on this layout gave SIGNOFF
PASS with 29 checks passed (record not compared, since the run wrote it), at
commit 47bad37. That record was replaced by the second layout's (below).

Project checks on the first layout
----------------------------------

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
(``remove_latency_padding``), and the layout was built again from the tree stage.

Second layout
-------------

The same folder ran every stage from the tree on again (commit c4f8407):

::

    clock padding clk: 76 delay buffers of the tree builder removed
    clock balance clk: 254 buffers added
    cts: setup at slow WNS 0.712 ns, TNS 0.000 ns; hold WNS 0.093 ns at slow, 0.007 ns at fast
    grt: setup at slow WNS 0.941 ns, TNS 0.000 ns; hold WNS 0.039 ns at slow, 0.013 ns at fast
    detail_route: 0 DRC markers
    5_2_route: 1929 s
    eco: 66 delay cells at hold endpoints below 0.05 ns
    final: 0 spare cells fixed again
    final func: setup at slow WNS 1.249 ns, TNS 0.000 ns; hold WNS 0.118 ns at slow, 0.033 ns at fast
    final shift: setup at slow WNS 2.209 ns, TNS 0.000 ns; hold WNS 0.151 ns at slow, 0.029 ns at fast
    ok   clk all slow func: mean 2.231 ns over 3075 sinks, release 3.0 2.243 ns, difference -0.012 ns, limit 0.100 ns
    ok   clk all fast func: mean 0.912 ns over 3075 sinks, release 3.0 0.902 ns, difference +0.010 ns, limit 0.100 ns
    ok   clk bank_data against sram slow func: 2.227 - 1.655 = +0.572 ns, at least -0.050 ns

``signoff run signoff/palila_rdm.toml -j 8 --record`` on the second layout gave
SIGNOFF PASS with 29 checks passed, and its 16 figures are ``runs/signoff.csv``
(commit a414f2b):

::

    figures: ... synth_cells=23745 cell_area_um2=8.7501e+05 wire_length_um=2.6673e+06 power_mw=10.971
             setup_slack_ns=1.2494 hold_slack_ns=0.033073 timed_endpoints=41004 exceptions=10
    SIGNOFF PASS palila_rdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

By the own bench, coverage was 100% of lines and 99.3% of branches, and the
mutants check caught 29 of 30 and 20 of 20. Every project check of ``make
signoff`` then passed on the same folder (floorplan with the spare groups, 512x64,
chains, fill and its bad database, timing with the fill, the checks' own tests 29
of 29, scan shift through 8 chains, four-state on the RTL and both netlists, LEF,
``clk`` latency, SRAM clock, spare leaves).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
     - Release 3.2
   * - setup at slow, func and shift
     - +1.000, +2.311 ns
     - +1.249, +2.209 ns
     - +0.826, +2.680 ns
   * - hold at fast and slow
     - +0.018, +0.125 ns
     - +0.033, +0.118 ns
     - +0.009, +0.118 ns
   * - power on the workload run, clock trees
     - 11.42, 4.57 mW
     - 10.97, 4.11 mW
     - 11.53, 4.70 mW
   * - ``clk`` mean latency at slow and fast
     - 2.429, 0.990 ns
     - 2.231, 0.912 ns
     - 2.244, 0.903 ns
   * - ``clk`` skew at slow
     - 0.56 ns
     - 0.40 ns
     - 0.60 ns
   * - clock-pin slew at typical
     - 110 ps
     - 113 ps
     - 116 ps
   * - worst setup and hold with the fill tied to ground
     - +0.070, +0.030 ns
     - +0.413, +0.048 ns
     - +0.241, +0.035 ns
   * - static drop
     - 0.11%
     - 0.12%
     - 0.12%

Other figures of the first layout: 11.42 mW on the workload run, 4.57 mW in the clock
trees, clock-pin slew 110 ps at typical, static drop 0.11%, ``clk`` skew 0.56 ns at
slow; worst setup with the fill tied to ground +0.070 ns (the core reset's recovery
path, +1.000 ns without the fill); chains of 1,435 flops per port, 1,022, 1,022 and
1,023 on ``clk`` and 456 on ``cfg_clk``, each shifting its exact length.
