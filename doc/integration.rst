Palila-RDM integration notes
============================

Palila-RDM is delivered as a hard block for the chip top. This document gives
what the chip team needs to place, power, clock and time it. Port behaviour is in
the interface document (Palila-RDM interface), and the floorplan and budgets are
derived in the plan (Palila-RDM plan). The current release is 3.4, a new layout
of release 3.3's function with antenna diodes at the SRAMs, in release 3.1's
outline, pins, floorplan and spare groups, whose abstract, pins and supplies are
release 3.0's, and the next four sections give what changed with releases 3.4,
3.3, 3.2 and 3.1. The
other figures are release 3.0's, measured on the recording build of run 023, whose
layout the release build of commit 9e36998 reproduced (run 025), unless a section
names another release. Figures that involve the SRAMs rest on the kit's Liberty
views of RM_IHPSG13_1P_512x32_c2_bm_bist.

Release 3.4
-----------

Release 3.4 (Palila-RDM release 3.4, runs 033 and 034) is release 3.3's function in
a new layout with an antenna diode beside each SRAM input and each gate on an SRAM
output (Palila-RDM plan, Release 3.4). It takes release 3.3's place at the chip
top:

* The LEF abstract equals release 3.0's below its first line (``make
  check-lef``).
* ``clk``'s mean latency to its registers and SRAMs is within 0.1 ns of release
  3.0's at slow and fast (``make check-clock-latency``): 2.245 ns and 0.918 ns
  against 2.243 ns and 0.902 ns.
* The scan chains and their order are release 3.3's (the chain file is the same).
* Every mask changes. The kit's antenna rule, judged on the GDS with a diffusion
  counting only from the layer that joins it, finds no gate above 220 and one net
  at 200.6, inside the block; release 3.3's GDS has two SRAM address nets at 242.7
  and 230.5.
* Power on the workload run at typical is 10.97 mW, 4.11 mW of it in the clock
  trees, and the worst hold slack at fast is +0.042 ns.

Its timing models are its own. They pass the view check at every corner (592
functional and 598 shift arcs within the tolerance, run 033) and were not compared
arc by arc with release 3.3's; sign-off holds every port of both releases to the
same budgets of the constraints.

Release 3.3
-----------

Release 3.3 (Palila-RDM release 3.3, runs 030 and 031) is release 3.2's function
with three repairs, in a new layout of release 3.1's outline, pins, floorplan and
spare groups (Palila-RDM plan, Release 3.3). It takes release 3.2's place at the
chip top:

* The LEF abstract equals release 3.0's below its first line (``make
  check-lef``), as release 3.2's does.
* ``clk``'s mean latency to its registers and SRAMs is within 0.1 ns of release
  3.0's at slow and fast (``make check-clock-latency``): 2.231 ns and 0.912 ns
  against 2.243 ns and 0.902 ns, and release 3.2's 2.244 ns and 0.903 ns.
* It needs the next chip's serializer, as release 3.2 does.
* Every mask changes, and the chains are new: 1,435 flops in each port chain,
  1,022, 1,022 and 1,023 in the ``clk`` chains and 456 in the ``cfg_clk`` chain
  (``palila_rdm_scan_chains.txt``), so the tester's pattern set must be made
  again.
* Power on the workload run at typical is 10.97 mW, 4.11 mW of it in the clock
  trees, and the worst hold slack at fast is +0.033 ns.

Its timing models are its own. They were not compared arc by arc with release
3.2's, whose views were not rebuilt for this release; sign-off holds every port
of both releases to the same budgets of the constraints.

Release 3.2
-----------

Release 3.2 (Palila-RDM release 3.2, runs 028 and 029) is release 3.1 with ten credits and
``out_credit`` captured in a register before the credit count, made in metal and
via masks only on release 3.1's layout (Palila-RDM plan, ECO 2 (release 3.2)). It
needs the next chip's serializer: a ten-word input buffer, and the credit of a
word delivered in cycle u returned no later than cycle u + 7 (Palila-RDM
interface, Credit count). With release 3.1's eight-word serializer it would
overrun the buffer. At the chip top nothing else changes:

* The LEF abstract equals release 3.1's below its first line (``make
  eco-check-lef``), so the outline, pins, supply pins and blockages are release
  3.0's.
* ``clk``'s mean latency to its registers and SRAMs is within 0.1 ns of release
  3.1's at slow and fast (``make eco-check-clock-latency``): 2.244 ns and 0.903 ns
  against 2.225 ns and 0.897 ns.
* Power on the workload run at typical is 11.53 mW, 4.70 mW of it in the clock
  trees, as in release 3.1, and the static IR drop and the worst hold slack at
  fast (+0.009 ns) are release 3.1's.
* Chain 4 is one flop longer, 1,023 in place of 1,022, with the credit register
  at place 958 (``palila_rdm_scan_chains.txt``). The tester's pattern set must be
  made again for it.
* The masks that change are Metal1 to Metal4 and Via1 to Via3 with their fill
  (``make eco-mask-list``); the base layers, Metal5, Via4, TopVia1 and TopMetal1
  are release 3.1's.

The new ``out_credit`` arcs are those of a pin that drives one register through
about 1,160 um of wire, where release 3.1's pin fed the count logic. ``make
eco-compare-models`` matches every arc of release 3.2's twelve models with
release 3.1's and gives the differences below, new minus old.

The largest difference of each pin group over the twelve models (ns, with the
model it is in; run 029):

===========  ===================  =============  ===================  =================  ===============
Pins         Setup                Hold           Output, late         Output, early      Clock insertion
===========  ===================  =============  ===================  =================  ===============
cfg_capture  -0.00007 slow        -0.00003 slow
cfg_clk                                                                                  +0.00005 slow
cfg_in       -0.00010 slow        +0.00010 slow
cfg_out                                          +0.00008 slow        +0.00008 slow_min
cfg_rst_n    -0.00031 slow_shift
cfg_shift    +0.00008 slow        -0.00007 slow
cfg_update   +0.00004 slow        -0.00003 slow
clk                                                                                      +0.00766 slow
hit_data[*]  -0.00744 slow        +0.00800 slow
hit_ready                                        +0.00765 slow        +0.00692 slow_min
hit_valid    -0.00696 slow        +0.00768 slow
out_credit   -0.98606 slow        +0.21487 slow
out_data[*]                                      +0.00870 slow        +0.00788 slow_min
out_valid                                        +0.00790 slow        +0.00713 slow_min
p0_clk                                                                                   0
p0_frame     0                    0
p0_lane[*]   0                    0
p0_rst_n     -0.00001 typ_shift
p1_clk                                                                                   0
p1_frame     0                    0
p1_lane[*]   0                    0
p1_rst_n     -0.00001 typ_shift
p2_clk                                                                                   0
p2_frame     0                    0
p2_lane[*]   0                    0
p2_rst_n     0
p3_clk                                                                                   0
p3_frame     0                    0
p3_lane[*]   0                    0
p3_rst_n     0
rst_n        -0.01335 slow_shift
scan_in[*]   -0.00664 slow        +0.00734 slow
scan_out[*]                                      +0.00786 slow_shift  +0.00711 slow_min
===========  ===================  =============  ===================  =================  ===============

The ``out_credit`` setup arc asks up to 0.99 ns less of the chip side (slow), and
its hold arc up to 0.21 ns more, since the pin now drives a register at the end
of its wire where it fed the count logic. Every other arc moves by less than
0.014 ns. Sign-off holds ``out_credit`` to the constraints' budget of 0 to 3.8 ns
in both releases.

Release 3.1
-----------

Release 3.1 (Palila-RDM release 3.1, runs 026 and 027) is release 3.0 with 53
groups of spare cells, for a later fix made in metal and via masks only. It
replaces release 3.0 at the chip top without a change there:

* The LEF abstract equals release 3.0's below its first line (``make check-lef``),
  so the outline, every pin's shape, layer and place, the supply pins and the
  blockages are release 3.0's.
* ``clk``'s mean latency to its registers and SRAMs is within 0.1 ns of release
  3.0's at slow and fast (``make check-clock-latency``): 2.225 ns and 0.897 ns
  against 2.243 ns and 0.902 ns.
* Power on the workload run at typical is 11.52 mW (release 3.0: 11.36 mW), 4.70
  mW of it in the clock trees (4.53 mW). The static IR drop is 0.12% (0.13%), and
  the worst hold slack at fast is +0.009 ns, as in release 3.0.

The placement and routing are new, so the timing models are release 3.1's own
and the top must be timed again with them. ``make compare-models`` matches every
arc of release 3.1's twelve models with release 3.0's (none is missing on
either side) and gives the differences in the table below, new minus old. A
positive setup figure asks more of the chip side, and a negative output figure
gives it more.

The largest difference of each pin group over the twelve models (ns, with the
model it is in; run 027):

===========  ===================  ===================  ===================  =======================  ===============
Pins         Setup                Hold                 Output, late         Output, early            Clock insertion
===========  ===================  ===================  ===================  =======================  ===============
cfg_capture  +0.31571 slow        -0.20375 slow
cfg_clk                                                                                              -0.01396 slow
cfg_in       +0.06807 slow        -0.06160 slow
cfg_out                                                +0.45593 slow_shift  +0.41252 slow_shift_min
cfg_rst_n    +0.10164 slow
cfg_shift    +0.47481 slow        -0.43032 slow
cfg_update   +0.10348 slow        -0.10179 slow
clk                                                                                                  -0.04504 slow
hit_data[*]  +0.44385 slow        -0.46672 slow
hit_ready                                              -0.05633 slow        -0.05096 slow_min
hit_valid    +0.24830 slow        -0.05976 slow
out_credit   -0.03400 slow        +0.01433 slow
out_data[*]                                            -0.60633 slow        -0.54862 slow_min
out_valid                                              -0.10260 slow        -0.09282 slow_min
p0_clk                                                                                               -0.02304 slow
p0_frame     +0.04070 slow_shift  -0.03805 slow
p0_lane[*]   +0.10682 slow        -0.10747 slow
p0_rst_n     -0.12314 slow
p1_clk                                                                                               -0.11213 slow
p1_frame     -0.12404 slow        +0.10002 slow
p1_lane[*]   +0.25798 slow        -0.25559 slow
p1_rst_n     -0.01113 typ_shift
p2_clk                                                                                               -0.10990 slow
p2_frame     +0.06729 slow        -0.07496 slow
p2_lane[*]   +0.18033 slow        -0.18684 slow
p2_rst_n     -0.25122 slow_shift
p3_clk                                                                                               -0.12477 slow
p3_frame     +0.13528 slow        -0.14006 slow_shift
p3_lane[*]   -0.57049 slow        +0.50116 slow
p3_rst_n     +0.04647 slow
rst_n        -0.98187 slow_shift
scan_in[*]   +0.23046 slow        -0.19571 slow
scan_out[*]                                            -0.37743 slow_shift  -0.34150 slow_shift_min
===========  ===================  ===================  ===================  =======================  ===============

The largest change in a single arc is 0.98 ns, the setup of ``rst_n`` to ``clk``
in the slow shift model, which asks less of the chip side. Sign-off holds every
port to the budgets of the constraints in both releases, so the lanes still
accept the neighbours' window of 1.0 to 4.5 ns. The clock, link-window and
boundary tables of this document were measured on release 3.0's layout and were
not measured again. Release 3.1's clock figures are in its run record (run 027).

Release 3.0
-----------

Release 3.0 (Palila-RDM release 3.0, runs 023 and 025) is release 2.0's design in the next
tracker chip's slot of 1,880 x 1,175 um. The function, the ports and their
timing budgets, the pin order files, the pin sides and layers and the supply pin
scheme are release 2.0's. It is not a drop-in for release 2.0: the outline, the
pin positions, the supply straps, the clock latencies and the timing models are
its own, and release 2.0 keeps its views at commit f4029a4. For the chip it
differs from release 2.0 in the following ways:

* The die is 1,880 x 1,175 um (release 2.0: 2,123.04 x 1,326.78 um). Every pin
  stays on its edge, layer and place in the order, and the positions are new
  (Pin positions, below).
* The supply pins are the TopMetal1 straps at a pitch of 151.2 um for each net
  (75.6 um), with one short VDD strap in the lower row's centre gap, and the
  TopMetal1 ring: 15 pin shapes for VDD and 15 for VSS.
* ``clk`` reaches its registers 0.32 ns earlier at slow (mean 2.244 ns, 2.568 ns
  in release 2.0), since its latency is no longer made up to release 1.2's, and
  the SRAMs 0.47 ns ahead of the bank data registers at slow.
* Power on the workload run at typical is 11.36 mW (11.12 mW), 4.53 mW of it in
  the clock trees (4.35 mW), and the static IR drop is 0.13% (0.07%).
* The worst hold slack at fast is +0.009 ns (+0.026 ns), at an SRAM data input.

Release 2.0
-----------

Release 2.0 (Palila-RDM release 2.0, run 020) is a new layout of release 1.2's
function with the same outline, pins and pin order, supply pins and power grid,
the same bank places and orientations and the same LEF abstract, which release
2.0's ``make check-lef`` held byte for byte to release 1.2's. Nothing changes at
the ports.
For the chip it differs from release 1.2 in the following ways:

* Power on the workload run at typical is 11.12 mW (release 1.2: 26.43 mW), 4.35
  mW of it in the clock trees, and the static IR drop is 0.07% (0.10%).
* ``clk``'s mean latency to the registers and SRAMs is 2.567 ns at slow and 1.034
  ns at fast (release 1.2: 2.619 and 1.101 ns), within the 0.1 ns that ``make
  check-clock-latency`` allows. The spread over the flops is larger (0.52 ns at
  slow), and the SRAMs clock about 0.45 ns ahead of the bank data registers.
* The port clocks reach their flops 0.02 to 0.08 ns earlier at slow than in
  release 1.2, and ``cfg_clk`` 0.06 ns earlier.

The tables of this document give release 3.0's figures. Release 2.0's clock
figures are in its run record (run 020), and its link windows, boundary times and
view-check differences were not measured on its own layout (release 1.1's stood in
for them); its timing models were written and checked by the same targets.

Release 1.2
-----------

Release 1.2 is ECO 1 on release 1.1's layout (Palila-RDM plan, ECO 1). For the chip
it changes two things at the ports. Bit 35 of ``out_data`` is the odd parity (XNOR)
of bits 34 to 0, where release 1.1 gave the even parity, so the serializer's
receiver must check odd parity. ``out_data`` is all zeros while ``out_valid`` is 0,
which has even parity and is never a valid word. Lane map 5 moves the frame strobe
of a port to its spare lane, for a link whose frame lane has failed; the
transmitter's procedure for a change of the map to or from 5 is in the interface
(Palila-RDM interface, Framing).

The outline, pins, LEF abstract, supply pins, clock trees and the placement of
every cell of release 1.1 are unchanged, and the ECO's new cells lie in rows that
release 1.1 filled with filler cells. ``make eco-views`` writes release 1.2's views
into ``build/eco1/views``, with the same files as below, and ``make
eco-check-views`` checks them in the same way and requires the LEF abstract to
equal release 1.1's. The figures below are release 1.1's unless a figure of
release 1.2 is given beside them. In run 017 the ECO moved no group's worst slack
by more than 3 ps, its views passed the same checks with the same largest
differences, and its densities are within 0.1 point of release 1.1's.

Views
-----

``make views`` writes the views into ``build/views``, and ``make check-views``
checks each of them against the final layout and flat timing.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - GDS
     - ``palila_rdm.gds``
     - layout of the block, with the kit's cells and SRAMs as references, and its
       metal and Activ fill in the top cell
   * - LEF abstract
     - ``palila_rdm.lef``
     - placement and routing at the chip top; every routing layer from Metal1 to
       TopMetal1 is blocked over the whole outline, and a comment above the
       blockages allows the chip fill or straps over the block on TopMetal2 only
   * - timing models, functional mode
     - ``palila_rdm_<corner>.lib`` and ``palila_rdm_<corner>_min.lib``
     - the chip's setup (``-max``) and hold (``-min``) analysis at slow, typ and fast
   * - timing models, shift mode
     - ``palila_rdm_<corner>_shift.lib`` and ``palila_rdm_<corner>_shift_min.lib``
     - the chip's scan shift timing
   * - Verilog netlist
     - ``palila_rdm.v``
     - gate-level simulation and flat timing
   * - SPEF
     - ``palila_rdm_<corner>.spef``
     - flat timing of the chip with the block's parasitics (maximum RC at slow,
       typical at typ, minimum at fast)
   * - constraints
     - ``palila_rdm_func.sdc``, ``palila_rdm_shift.sdc``
     - the block's own constraints, which the chip constraints must match at the
       ports
   * - pin orders
     - ``palila_rdm_pins_links.txt``, ``palila_rdm_pins_hit_bus.txt``,
       ``palila_rdm_pins_output_bus.txt``, ``palila_rdm_pins_south.txt``,
       ``palila_rdm_pins_west.txt``
     - the order that the pad ring (port links), the hit processor (hit bus) and
       the serializer (output bus) follow, and the full order of each edge
   * - scan chain order
     - ``palila_rdm_scan_chains.txt``
     - each chain's flops from ``scan_in[n]`` to ``scan_out[n]``, for the pattern
       generator

Floorplan and pins
------------------

The block is 1,880 x 1,175 um with its long side south. All port links, the
hit bus, ``clk``, ``rst_n`` and the output bus leave on the south edge, from west
to east port 0, port 1, hit bus, core clock and reset, output bus, port 2 and
port 3. The configuration ring and the test ports leave on the west edge. No pin
is on the north or east edge. Signal pins are on Metal2 on the south edge and on
Metal3 on the west edge, as each pin-order file states in its first line.

Pin positions
~~~~~~~~~~~~~

Each pin's shape is 0.24 x 0.72 um on Metal2 at the south edge and 0.72 x 0.24 um
on Metal3 at the west edge, touching the die edge. The positions are the centres
of the shapes along the edge, from the die's lower left corner.

.. include:: pin_positions.rst

Using the timing models
-----------------------

There is a model for each corner and mode. The late model (``palila_rdm_<corner>.lib``)
serves the chip's setup analysis (``-max``) and the early model
(``palila_rdm_<corner>_min.lib``) its hold analysis (``-min``). Both carry the block's
own on-chip variation (5%, the constraints' derates), so the chip must set the
cell-delay derate of the block instance to 1.0. Setup, hold and clock insertion
arcs are single values, and the clock-to-output tables are indexed by the load on
the output only. No input reaches an output without a register, so the models have
no through arcs.

Each model is written with the driving cell of the block's constraints
(``sg13g2_buf_4``) at every input, clock pins included, so the block's port nets and
clock trees see the edge that this driver gives them. The chip's timer sees a model
pin as a lumped capacitance and puts the driver's delay into that capacitance in
front of the arcs, so each arc leaves out that delay. The models therefore
hold as long as every input, and every clock pin in particular, is driven by an
``sg13g2_buf_4`` at the pin or by a driver that gives the same edge there. The
slews that this driver gives at the clock pins are:

.. list-table:: Slew at the clock pins with the assumed driver, rise / fall (ns)
   :header-rows: 1

   * - Pin
     - Slow
     - Typ
     - Fast
   * - ``clk``
     - 0.174 / 0.144
     - 0.106 / 0.089
     - 0.067 / 0.056
   * - ``p0_clk``
     - 0.127 / 0.105
     - 0.080 / 0.064
     - 0.053 / 0.044
   * - ``p1_clk``
     - 0.254 / 0.209
     - 0.152 / 0.118
     - 0.089 / 0.072
   * - ``p2_clk``
     - 0.239 / 0.197
     - 0.144 / 0.112
     - 0.085 / 0.070
   * - ``p3_clk``
     - 0.115 / 0.096
     - 0.074 / 0.059
     - 0.048 / 0.040
   * - ``cfg_clk``
     - 0.168 / 0.141
     - 0.102 / 0.082
     - 0.062 / 0.052

A different edge at a clock pin moves every arc of that clock, because the arcs do
not follow the slew at the pin. At slow, with ``sg13g2_buf_16`` at every clock pin
the setup arcs become up to 67 ps optimistic and the earliest clock-to-output 66 ps
optimistic, and with ``sg13g2_buf_2`` the hold arcs become 70 ps optimistic and the
latest clock-to-output 72 ps optimistic. A chip that drives the clock pins in
another way must time the block flat with the netlist and SPEF, or write the models
again with its own driver in the block's ``set_driving_cell``.

``make check-views`` compares every arc of every model with flat timing of the
netlist and SPEF under the same constraints and the same driver, at each corner and
in both modes. Its tolerance is the sum of four bounded sources, stated in the check
before it compares:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound
   * - rounding of the model (five decimals) and of the delays that write it (six)
     - 0.1 ps
   * - the model pin carries the larger of the rise and fall load, so the driver is
       slower on the other edge
     - 1.4 ps per fF of spread (``sg13g2_buf_4`` at slow with the late derate),
       1.3 fF at most on these pins
   * - the chip's load sits on the output driver in the model, behind the port net
       in flat timing (outputs only)
     - the largest wire delay of an output port net, 2.2 ps at slow
   * - written margin
     - 1.0 ps

On release 3.0's views this gives 2.0 ps at slow, 1.9 ps at typ and 1.7 ps at fast, and 4.2, 4.1 and 3.9 ps
on the clock-to-output arcs. The clock pin capacitance may differ by 0.055 fF. The
largest differences that ``make check-views`` measured on the views that
``make views`` wrote in release 3.0's release build (run 025), worst of both modes, are given below as optimistic / pessimistic for the chip, in ps. The
chip should keep the optimistic figure as margin on each boundary, or the check's
tolerance where it wants a bound.

.. list-table:: Model against flat timing, optimistic / pessimistic (ps)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Clock to output, max
     - Clock to output, min
   * - slow
     - 0.8 / 0.4
     - 0.4 / 0.8
     - 1.4 / 0.2
     - 0.2 / 1.3
   * - typ
     - 0.4 / 0.2
     - 0.2 / 0.5
     - 1.4 / 0.1
     - 0.1 / 1.3
   * - fast
     - 0.2 / 0.1
     - 0.1 / 0.3
     - 1.4 / 0.0
     - 0.0 / 1.3

Every arc lies within the check's tolerance. The models of commit 7e08e38 (run
023) had the setup of ``cfg_capture`` (rising) to ``cfg_clk`` 12.1 ps (typ) and
6.9 ps (fast) short; they are not release 3.0's views and should not be used
(run 024).

Scan shift is timed with the shift-mode models under the block's shift
constraints, or flat with the netlist and SPEF. Resets are bounded inside the
block by ``set_max_delay`` from each reset pin. Through a model that bound is
optimistic by the clock's insertion delay, so reset release is signed off inside
the block, and the chip need only deliver each reset within the same cycle budget.

Clocks
------

All clocks are asynchronous to each other. The insertion delays below run from
the clock edge at the input of the driver that the constraints assume at every
port (an sg13g2_buf_4, about 0.08 ns at slow) to the sinks, without derates, one
corner per session (``make reports``).

.. list-table:: ``clk`` insertion delay (ns)
   :header-rows: 1

   * - Corner
     - Flops: min / mean / max
     - SRAM clock pins: min / mean / max
     - Spread over all sinks
   * - slow
     - 2.027 / 2.244 / 2.582
     - 1.550 / 1.818 / 2.153
     - 1.032
   * - typ
     - 1.258 / 1.384 / 1.592
     - 0.965 / 1.118 / 1.321
     - 0.627
   * - fast
     - 0.821 / 0.902 / 1.041
     - 0.636 / 0.728 / 0.859
     - 0.405

``clk`` comes from the chip clock tree and must be balanced against the
serializer and the hit processor. The hit bus and the output bus are timed
against the mean arrival of ``clk`` at the block's registers, which is the mean
above. The earliest and latest sinks at slow are ``g_port[1].u_port.u_event_fifo.u_bank1.u_macro`` (an SRAM) and ``g_port[0].u_port.u_event_fifo.request_address0[2]$_DFF_P_``.

.. list-table:: Port and ring clock insertion delay at slow and fast (ns, at the flops)
   :header-rows: 1

   * - Clock
     - Slow: min / mean / max
     - Fast: min / mean / max
   * - ``p0_clk``
     - 1.049 / 1.165 / 1.320
     - 0.421 / 0.470 / 0.528
   * - ``p1_clk``
     - 1.208 / 1.336 / 1.486
     - 0.482 / 0.534 / 0.588
   * - ``p2_clk``
     - 1.205 / 1.356 / 1.505
     - 0.483 / 0.544 / 0.599
   * - ``p3_clk``
     - 1.077 / 1.178 / 1.338
     - 0.435 / 0.475 / 0.536
   * - ``cfg_clk``
     - 1.230 / 1.401 / 1.450
     - 0.498 / 0.566 / 0.588

The four port clocks are forwarded by the neighbour chips with their data. The
lane budgets hold against the forwarded clock's edge at the block's pin, so the
pad ring must deliver clock and lanes of a port with matched delays. At the pins
each lane must change between 1.0 and 4.5 ns after the launching edge (the
neighbours' contract), and the block leaves the following margin on that window:

.. list-table:: Port links at the pins (ns after the launching edge)
   :header-rows: 1

   * - Port
     - Latest change that setup accepts, slow / fast
     - Earliest change that hold accepts, slow / fast
   * - 0
     - 10.128 / 9.935
     - 0.899 / 0.402
   * - 1
     - 9.704 / 9.802
     - 0.555 / 0.304
   * - 2
     - 9.735 / 9.808
     - 0.745 / 0.360
   * - 3
     - 9.681 / 9.740
     - 0.917 / 0.422

Boundary timing
---------------

The budgets of the constraints leave the chip side the time in the table. The
figures are from flat timing of the block's netlist and SPEF, against the mean
``clk`` arrival at the registers (hit bus, output bus, ``out_credit``) or the
mean ``cfg_clk`` arrival (ring). "Max" is the largest external delay that setup
accepts and "min" the smallest that hold accepts.

.. list-table:: External delay accepted at the pins (ns)
   :header-rows: 1

   * - Interface
     - Budget, max / min
     - Slow, max / min
     - Fast, max / min
   * - hit bus inputs
     - 3.4 / 0
     - 6.168 / -0.540
     - 7.508 / -0.151
   * - ``hit_ready``
     - 3.4 / 0
     - 6.391 / -1.482
     - 7.594 / -0.493
   * - output bus
     - 3.8 / 0
     - 5.969 / -1.204
     - 7.451 / -0.399
   * - ``out_credit``
     - 3.8 / 0
     - 5.930 / -0.816
     - 7.385 / -0.264
   * - ring inputs
     - 20 / 0
     - 45.032 / -1.147
     - 48.037 / -0.372
   * - ``cfg_out``
     - 20 / 0
     - 48.081 / -1.315
     - 49.157 / -0.437

Supplies
--------

The supplies are VDD and VSS. The block's supply pins are its vertical TopMetal1
straps, 2.2 um wide, with the straps of each net at a pitch of 151.2 um (VSS from
x = 33.76 um, VDD 75.6 um further east), one short VDD strap in the lower row's
centre gap (x = 911.18 um, y = 623.07 to 843.57 um), and its 5 um TopMetal1 ring:
15 pin shapes for VDD and 15 for VSS. The block draws no shape on TopMetal2, which belongs to the chip, so the chip's
TopMetal2 grid may run over the whole block and join the straps with vias. The
chip's own TopMetal2 lines must keep the kit's rule TM2.bR: 5 um between two
lines where one is wider than 5 um and they run side by side for more than 50 um,
in straps and rings too.

The static IR drop inside the block, fed at the TopMetal1 straps with ideal
supplies, is 0.13% (1.56 mV, VSS) of the 1.2 V supply on the workload of the
testbench (11.36 mW at typical). The limit of 3% covers the block and the chip
together, since their drops add, so the chip's grid down to the block's straps
may drop at most 2.87% (34.4 mV).

Fill and density
----------------

The kit's density rules are not part of the block's sign-off. They are judged by
the chip's own run on the assembled GDS, because only that run sees TopMetal2,
which the block leaves to the chip, and the windows that straddle the block's
edge. The block fills the layers it owns to those rules, and its measured
densities below are what the chip's run will find inside the outline.

The block's abstract blocks Metal1 to TopMetal1 over the whole outline, so the
chip's fill cannot enter it there. The GDS carries metal fill on Metal1 to
TopMetal1 and Activ fill, all in the top cell, on the kit's fill datatype. Over
the block the chip may add fill or straps on TopMetal2 only, under the kit's rule
TM2.bR, and the LEF abstract says so in a comment above its blockages (LEF readers
drop comments, so the blockages themselves are what a router obeys). The block
draws nothing on TopMetal2, so the kit's global TopMetal2 minimum (TM2.c, 25%) is
met by the chip's TopMetal2 grid and fill over the block.

The block's densities, measured on the GDS of run 023 by ``make density``, are below,
in percent. Windows are 800 um squares stepped by 400 um from the lower left, with
a last row and column flush with the top and right edges (8 windows).

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Lowest window
     - Highest window
     - Kit limits, global / window
   * - Activ
     - 37.29
     - 36.97
     - 37.36
     - 35 to 55 / 25 to 65
   * - GatPoly
     - 19.22
     - 18.43
     - 20.94
     - at least 15 / none
   * - Metal1
     - 42.95
     - 41.66
     - 45.84
     - 35 to 60 / 25 to 75
   * - Metal2
     - 38.65
     - 37.84
     - 41.02
     - 35 to 60 / 25 to 75
   * - Metal3
     - 39.53
     - 37.49
     - 43.16
     - 35 to 60 / 25 to 75
   * - Metal4
     - 39.71
     - 36.17
     - 43.48
     - 35 to 60 / 25 to 75
   * - Metal5
     - 40.27
     - 35.15
     - 46.16
     - 35 to 60 / 25 to 75
   * - TopMetal1
     - 47.63
     - 45.92
     - 49.09
     - 25 to 70 / none
   * - TopMetal2
     - 0
     - 0
     - 0
     - 25 to 70 / none, the chip's

A chip window that straddles the block's edge sees the block's figures on the
block's share of the window. Every layer that the block owns lies at least 2.29
points above its global minimum (Activ, 37.29%), and the lowest window is Metal5's,
10.15 points above the window minimum.

Resets
------

Each domain has its own active-low reset (``rst_n``, ``p0_rst_n`` to
``p3_rst_n``, ``cfg_rst_n``). Each must stay low for at least 400 ns with every
clock running at its functional frequency, and resets may come in any order.
After scan shift every reset must be asserted together, with ``test_mode`` and
``scan_en`` back at 0, since shifted state can hold any value.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``p0_clk`` to ``p3_clk``
     - 1,435 each, the seven falling-edge capture flops first
   * - 4 and 5
     - ``clk``
     - 1,022 each
   * - 6
     - ``clk``
     - 1,023
   * - 7
     - ``cfg_clk``
     - 456

The chains shift at 25 MHz on every clock, with ``test_mode`` and ``scan_en`` at
1. ``palila_rdm_scan_chains.txt`` lists each chain's flops in shift order. In
functional operation ``test_mode`` and ``scan_en`` are 0.

Serializer
----------

The serializer is in the ``clk`` domain and is reset by ``rst_n``. For release 3.2
and later it must return the credit of each word it receives no later than 7
cycles after the word was on ``out_valid``, and holds up to 10 words. Releases 3.1
and earlier need a return within 6 cycles and hold up to 8 words. At either
contract the block delivers one word per cycle.
