Run 028: release 3.2, ECO 2 on release 3.1's layout
====================================================

ECO 2 makes release 3.2 from release 3.1's final database (commit 59271a3's
layout, rebuilt byte for byte by run 027) in metal and vias only: 10 credits, and
``out_credit`` captured in a register before the count (Palila-RDM plan, ECO 2
(release 3.2)). This run chose the register's group and leaf, wrote and routed the
edit list, found the ECO's wire beside the clock root, and recorded the ECO
level's figures. Commands ran in the development checkout on a copy of run 027's
build folder, eight threads for every route.

Arrival report and choice
-------------------------

``make eco-arrival`` on release 3.1's final database and minimum extraction, with
the fast corner alone (in the format of the report after commit b7ea1c7, which
adds the clock at each leaf driver, since an empty leaf has no sink to read it
at):

::

    input8830/X        sg13g2_buf_1     rise  1.035 fall  1.007 slack  0.249
    _26441_/B1         sg13g2_o21ai_1   rise  1.067 fall  1.039 slack  0.249
    _26432_/A          sg13g2_inv_1     rise  1.067 fall  1.039 slack  0.291
    u_merger.credit_count[2]$_DFFE_PN0P_/D   rise  1.230 fall  1.213 slack  0.249
    u_merger.credit_count[0]$_DFFE_PN0P_/CLK rise  0.962 net net13289
    u_merger.credit_count[3]$_DFFE_PN1P_/CLK rise  0.951 net clknet_leaf_30_clk_regs
    spare_g43_flop1 at 687.8 892.1, 70 um, clk, leaf clknet_leaf_32_clk_regs (0 sinks), clock 0.904 ns at the leaf driver, ..., ungated
    spare_g44_flop0 at 853.4 892.1, 122 um, clk, leaf clknet_leaf_23_clk_regs (6 sinks), clock 0.949 ns at the leaf driver, 0.950 to 0.950 ns at its sinks, ungated
    spare_g50_flop0 at 945.6 729.5, 236 um, clk, leaf clknet_leaf_35_clk_regs (0 sinks), clock 0.819 ns at the leaf driver, ..., ungated

The review had estimated the register's D at -0.34 ns without a repair, from a
0.27 ns delay cell behind the tap. Release 3.1 has no delay cell on the path: a
sg13g2_buf_1 at the pin drives 820 um of Metal4 and Metal3 to the count's two
readers, and that wire brings the earliest edge there about 0.1 ns after the clock
at the candidate leaves. Every candidate leaf hangs from ``clk`` through register
tree buffers only. The register is ``spare_g43_flop1``, the nearest spare flop, on
the empty leaf that it left, with D on the pin's buffer net and no added delay.

Edit, route and splice
----------------------

The edit list (``eco/edit.tcl``) reconnects ten cells on 15 nets, five of them
new:

.. list-table::
   :header-rows: 1

   * - Spare cells used (group 43)
     - Other cells reconnected
   * - ``flop1`` (register), ``inv0`` and ``inv1`` (``credit_count[1]`` held
       inverted), ``nor0`` and ``nand0`` (ceiling 10)
     - ``_26432_``, ``_26441_``, ``u_merger.credit_count[1]$_DFFE_PN0P_``,
       ``hold13639``, ``g_port[1].u_port.u_prefetch_queue.out_data[5]$_DFF_P_``

::

    reconnect: 219978 Metal1 to Metal4 fill shapes removed, 85331 kept
    reconnect: 15 nets, 10 cells reconnected
    route: 39410 nets held as special wiring (600071 shapes), 15 nets to route
    route: 2 DRC markers
    splice: net8830 1158.4 um
    splice: 15 edit nets wired from the scratch route
    final: 0 nets with antenna violations
    final: 219791 Metal1 to Metal4 fill shapes drawn, 85331 kept on Metal5 and TopMetal1

The detailed route of the scratch database took 146 s and ended with 2,427 um and
141 vias on Metal1 to Metal4 (51, 232, 1,026 and 1,116 um), none above; most of
it is ``net8830``, 1,158 um from the pin's buffer to the register. The two markers are the
clock rule's spacing of 0.42 um at the output pin of ``spare_g43_inv0``, which
lies 0.275 um from the Metal2 of ``clknet_0_g_port[1].u_port.u_prefetch_queue.g_slot[0].u_gate.gclk``
(the layer's spacing is 0.21 um). Sign-off's routing check, which holds rule
nets to the layer's spacing, passed.

The clock root beside the new wire
----------------------------------

The first routed ECO passed sign-off's timing and clocks checks, but ``make
eco-check-clock-latency`` read ``clk`` at 2.288 ns at slow against release 3.1's
2.225 ns, every register moved by the same 0.063 ns. Reading release 3.1's
database with the ECO's extraction gave the same shift, so the cause was in the
wiring. The ``clk`` net from the pin to its first buffer had gone from 62.7 to
96.2 fF: the scratch route had run ``net8830`` on the Metal4 track next to the
clock root, 0.48 um away, for 400 um. Held as special wiring, the clock nets had
lost their rule's double spacing, which the detailed router keeps only for nets
that it routes. The scratch route now gives each held net with a spacing rule a
second shape grown by the rule's extra spacing. The trunk moved to 0.96 um from
the root, the root's capacitance to 71.7 fF, and ``clk``'s latency to +0.019 ns
at slow and +0.006 ns at fast against release 3.1.

Sign-off and figures
--------------------

``signoff run signoff/palila_rdm_eco2.toml --record`` with every check but the
deck wrote the ECO level's figures to ``runs/signoff.csv``:

::

    PASS  frozen       12 of 12 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  slack        39 of 39 items passed, 288 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PARTIAL palila_rdm_eco2 (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

The frozen table held ports, pins, their order, the outline, the placement, the
clock tree (with the register and its leaf buffer excepted), the base layers and
Metal5, Via4, TopVia1 and TopMetal1 unchanged, and found no cell added, removed,
moved or resized. It counts 16 rerouted nets for the edit list's 15; the DEF's
routing, the database's wires and the written netlist's connections each differ
from release 3.1's on exactly the 15, so the goal takes the check's count.
The deck passed on the first routed ECO (LVS 810 s, DRC 2,594 s) and on the final one (LVS 584 s, DRC 1,855 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 027)
     - Release 3.2 (this run)
   * - Setup at slow, func (worst path)
     - +0.914 ns (``credit_count[3]`` to a prefetch queue clock gate)
     - +0.826 ns (``credit_count[1]`` through its new inverter to the same gate)
   * - Hold at fast, func
     - +0.009 ns (SRAM address)
     - +0.009 ns (the same path)
   * - Hold at slow
     - +0.130 ns
     - +0.118 ns (shift into the register)
   * - Power, clock trees (typical, workload)
     - 11.521 mW, 4.696 mW
     - 11.526 mW, 4.698 mW
   * - IR drop
     - 0.118%
     - 0.118%
   * - ``clk`` latency, slow and fast
     - 2.225 ns, 0.897 ns
     - 2.244 ns, 0.903 ns
   * - Clock-pin slew at typical
     - 115.97 ps
     - 115.97 ps

The new paths (``make eco-new-paths``):

::

    out_credit to the register     fast func  min   slack   0.146
    register to the count          fast func  min   slack   0.316
    shift into the register        fast shift min   slack   0.032
    shift out of the register      fast shift min   slack   0.203
    out_credit to the register     slow func  max   slack   3.103
    register to the count          slow func  max   slack   5.839

Shift hold into the register is the thinnest of the new paths, so the group's
buffer was left unused. The register is place 958 of chain 4, now 1,023 long.

``make eco-mask-list`` found 11 GDS layers different from release 3.1's on seven
masks (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4), the largest XOR
5,558 um2 on the Metal4 fill, and no other layer. The densities with fill are
release 3.1's to the second decimal on every layer but Metal4 (39.51%, release
3.1 39.52%).

Not run here: the release build, which rebuilds release 3.1 and the ECO from an
empty folder (run 029).
