Run 012: release build
======================

Commit e457658 was checked out afresh, with ``build`` a link to an empty folder
under ``/var/cache``, and these commands were run one after another, each once,
with eight threads:

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
   make views NUM_CORES=8
   make check-views
   make check-views-cases
   make reports NUM_CORES=4

The commit carries the balanced clk tree (run 011), the second hold repair at
global route, the delay-cell ECO below, and a ``runs/signoff.csv`` that a sign-off
run of its own (``--only`` the groups that give the recorded figures, with
``--record``) wrote on the same layout, built before in another folder from the
same stage scripts. A release run compares with the record and cannot write it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (ORFS), scan, floorplan, grid
     - 17, 2, 1, 3
   * - global placement, resizing, detailed placement, stitch
     - 10, 6, 21, 2
   * - clock tree, with the balancing of clk
     - 232
   * - global route
     - 224
   * - detailed route (8 threads)
     - 1,267
   * - fill, ECO, final
     - 11, 409, 15
   * - GDS and the final timing of both modes
     - about 90

The flow took 37 minutes from the checkout to the GDS. Its main lines::

    floorplan: utilization 52.96%
    clock balance clk pass 1: sinks from 2.266 to 2.944 ns, spread 0.678 ns
    clock balance clk pass 6: sinks from 2.795 to 2.975 ns, spread 0.180 ns
    clock balance clk: 186 buffers added
    cts: setup at slow WNS 0.650 ns, TNS 0.000 ns; hold WNS 0.067 ns at slow, 0.028 ns at fast
    grt: hold WNS -0.147 ns after the reroute
    grt: hold WNS 0.031 ns after the reroute
    grt: setup at slow WNS 0.549 ns, TNS 0.000 ns; hold WNS 0.067 ns at slow, 0.031 ns at fast
    detail_route: 0 DRC markers
    final func: setup at slow WNS 0.675 ns, TNS 0.000 ns; hold WNS 0.072 ns at slow, 0.044 ns at fast
    final shift: setup at slow WNS 2.072 ns, TNS 0.000 ns; hold WNS 0.159 ns at slow, 0.044 ns at fast

The routed database and the final DEF are byte for byte those of the earlier
build from which the record was written.

ECO
---

On the balanced tree the routed layout read hold at fast of +0.002 ns at the ECO
stage. The ECO first called ``repair_timing`` whenever slack was below zero; with
its trigger raised to its own margin it repaired five endpoints, yet sign-off
then read -0.0001 ns on ``g_port[0].u_port.u_event_fifo.u_bank1.u_macro/A_DIN[30]``.
The repair had buffered the other load of the launching flop (a scan-data pin), and
in its view the flop's output net kept its old extracted parasitics plus the new
load, so the flop looked 48 ps slower until the net was routed and extracted
again; the path to the SRAM itself was never changed. The ECO now puts an
sg13g2_dlygate4sd1_1 in front of each endpoint that misses 0.05 ns of hold at slow
or fast, after checking that the endpoint has at least 1 ns of setup::

    eco before: setup at slow WNS 0.672 ns, TNS 0.000 ns; hold WNS 0.030 ns at slow, 0.002 ns at fast
    eco: 35 delay cells at hold endpoints below 0.05 ns
    eco: wires removed from 184 nets
    eco: 0 DRC markers

Results
-------

``make signoff`` exited 0 after 3,027 s (50 minutes). The sign-off run, under
the release bars, ended in::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its record check passed 18 of 18 items against the committed record. At a
release of over 10,000 cells sign-off leaves the kit's extra DRC rules out; the
run that wrote the record, on the identical layout without the release bars, ran
them and passed drc as well. The mutants check counted 29 of 30 and 20 of 20 by
the design's own bench; the survivor is seed 1 mutant 5, the parity counter limit
that only the extra bench reaches. Every project check of ``make signoff``
passed::

    check_floorplan: all passed
    check_chains: all passed
    25 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 163 samples, hit_ready up at clk edge 4 after reset

``make views`` wrote the 26 views in 374 s, ``make check-views`` passed them in
128 s and ``make check-views-cases`` refused every edited copy in 56 s::

    ok   timing func slow: 592 arcs compared, 0 outside
    ok   timing shift slow: 597 arcs compared, 0 outside
    ok   lef_size             abstract 2123.040 x 1326.780 um, final die 2123.040 x 1326.780 um
    ok   lef_supply           supply shapes by pin and layer: VDD:TopMetal1 29 VSS:TopMetal1 30
    ok   pins_links           36 pins on the south edge, Metal2, in file order
    ok   gds_banks            8 placements of RM_IHPSG13_1P_512x32_c2_bm_bist
    check_views: all passed
    4 passed, 0 failed

The largest difference between a model and flat timing was 39.0 ps (hold, slow),
within the tolerance of 40 ps; the integration notes give each corner's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (tree of the builder)
     - Run 012
   * - setup WNS at slow, func / shift (ns)
     - +0.538 / +2.305
     - +0.675 / +2.072
   * - hold WNS at fast, func and shift (ns)
     - +0.020
     - +0.044
   * - clk spread at the flops at slow, sign-off ``clock_skew_ns``
     - 0.720
     - 0.277
   * - mean clk insertion delay at slow (ns)
     - 2.356
     - 2.619
   * - cell area (um2), utilization
     - 919,585, 58.4%
     - 924,277, 58.5%
   * - power on the workload at typical (mW)
     - 25.89
     - 26.43 (10.71 in the clock trees)
   * - IR drop
     - 0.10%
     - 0.10% (1.16 mV)
   * - wire length (um)
     - 2,767,851
     - 2,772,843
   * - DRC and router markers, antenna faults
     - 0, 0, 0
     - 0, 0, 0

Clock figures
-------------

``make reports`` measured every clock at every corner and in both modes on the
final database and its extraction (``build/reports/clock_*.csv``; the functional
mode's files are copied to ``runs/012_clocks.txt``). The shift mode
gives the same arrivals as the functional mode, since the clock paths do not
depend on the test controls. For clk, without derates, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops min / mean / max, run 010
     - Flops min / mean / max, run 012
     - SRAM clock pins min / mean / max, run 012
     - Spread over all sinks, run 010 / 012
   * - slow
     - 1.938 / 2.356 / 2.658
     - 2.473 / 2.619 / 2.750
     - 2.493 / 2.642 / 2.722
     - 0.761 / 0.277
   * - typ
     - 1.221 / 1.480 / 1.689
     - 1.545 / 1.640 / 1.712
     - 1.582 / 1.661 / 1.709
     - 0.493 / 0.168
   * - fast
     - 0.815 / 0.995 / 1.144
     - 1.030 / 1.101 / 1.147
     - 1.084 / 1.128 / 1.163
     - 0.358 / 0.133

At every corner the earliest clk sink is ``u_config_ring.snapshot[347]`` and the
latest flop ``g_port[0].u_port.u_event_fifo.read_in_register[0]``. The spread at
slow grew from 0.17 ns at the tree stage to 0.28 ns after routing, as the routed
clock nets differ from the placement estimate that the balancing reads.

Worst paths
-----------

``make reports`` lists the worst paths of the final layout at slow for setup and
at fast for hold, in the functional mode (``build/reports/paths_*.txt``, copied
to ``runs/012_paths.txt``). Logic
levels count the cells between the launching register or port and the endpoint.

.. list-table:: Ten worst setup paths at slow
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
     - What the path does
   * - 0.675
     - 1
     - ``g_port[0]`` bank 0 ``A_DOUT[2]``
     - ``bank_data0[2]``
     - SRAM read into the bank data register (cycle 3 of the read)
   * - 0.675
     - 1
     - ``g_port[0]`` bank 0 ``A_DOUT[0]``
     - ``bank_data0[0]``
     - the same
   * - 0.706
     - 1
     - ``g_port[0]`` bank 0 ``A_DOUT[1]``
     - ``bank_data0[1]``
     - the same
   * - 0.715
     - 11
     - ``g_port[2].u_prefetch_queue.out_valid``
     - ``g_port[1]`` prefetch slot 1 clock gate ``GATE``
     - the merger's grant, decided from every source's ``out_valid``, reaches
       the clock gate enable of a prefetch slot of port 1
   * - 0.790
     - 11
     - ``g_port[2].u_prefetch_queue.out_valid``
     - ``g_port[1]`` prefetch slot 4 clock gate ``GATE``
     - the same for slot 4
   * - 0.885, 0.894, 0.909
     - 0
     - ``g_port[0]`` bank 0 ``A_DOUT[19]``, ``[22]``, ``[23]``
     - ``bank_data0``
     - SRAM read
   * - 0.907
     - 4
     - ``g_port[1].u_event_fifo.write_waiting``
     - ``g_port[1].u_parity_check.parity_error[4]``
     - a FIFO write wait holds the parity stage
   * - 0.910
     - 0
     - ``g_port[2]`` bank 1 ``A_DOUT[29]``
     - ``bank_data1[29]``
     - SRAM read

.. list-table:: Ten worst hold paths at fast
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
     - What the path does
   * - 0.044
     - 2
     - ``g_port[3].u_event_fifo.request_data0[20]``
     - ``g_port[3]`` bank 0 ``A_DIN[20]``
     - write data into the SRAM, whose hold time at fast is 0.33 ns; the two
       levels are the delay cells of the flow
   * - 0.048 (five paths), 0.049, 0.051, 0.052
     - 0
     - ``u_config_ring.snapshot[86]``, ``[240]`` to ``[246]``, ``[271]``
     - scan-data pins of counters of ports 0 and 2
     - chain neighbours in shift, timed in the functional mode too
   * - 0.048
     - 0
     - ``g_port[2]`` prefetch slot 1 ``entry[31]``
     - ``g_port[2].u_parity_check.out_data[8]`` scan-data pin
     - chain neighbours
   * - 0.051
     - 0
     - ``g_port[3].u_event_fifo.bank_data0[27]``
     - ``g_port[3].u_event_fifo.read_in_register[0]`` scan-data pin
     - chain neighbours

.. list-table:: Worst path of each group, and what would come next
   :header-rows: 1

   * - Group
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Next step
   * - SRAM outputs to the bank data registers
     - +0.675
     - +2.174
     - delay the bank data registers' clock by up to 0.2 ns where the next
       stage's setup allows; their hold of 2.17 ns leaves the room
   * - clock gate enables of the prefetch slots
     - +0.715
     -
     - read the path's eleven levels first; duplicating the ``out_valid``
       flops that feed the grant would shorten the fanout, and a registered
       grant would cost a cycle that the latency budget would have to show
   * - clk register to register
     - +0.907
     - +0.048
     - none needed; the hold paths are scan neighbours
   * - port link inputs
     - +4.808
     - +0.533
     - none needed
   * - port clock domains
     - +8.580
     - +0.071
     - none needed
   * - hit bus inputs, ``hit_ready``
     - +2.544, +3.590
     - +0.157, +0.354
     - none needed
   * - output bus, ``out_credit``
     - +2.429, +2.152
     - +0.312, +0.207
     - none needed
   * - SRAM inputs
     - +5.277
     - +0.044
     - move the SRAM clock earlier, which the read path above would pay for
   * - crossings under ``set_max_delay`` (port clocks to clk, clk to port
       clocks, ``cfg_clk`` to clk, clk to ``cfg_clk``)
     - +5.287, +5.456, +7.762, +6.896
     - hold cut
     - none needed
   * - ring ports, ``cfg_out``, ring registers
     - +24.020, +28.466, +45.704
     - +0.343, +0.339, +0.103
     - none needed
   * - resets under ``set_max_delay``
     - +6.609
     - hold cut
     - none needed

Unchecked
---------

* The kit's density rules were not run, by sign-off or by the project.
* The SRAMs are the kit's black boxes in LVS, and every figure that involves them
  rests on the kit's Liberty views.
* The bad inputs of the scan shift and four-state checks were run by
  ``tests/cases/sim_cases.sh``, written after commit e457658, on the identical
  layout of the earlier build; all four failed as they should (7 minutes).
* No chip-level timing beyond the view check's small top was run with the views.
