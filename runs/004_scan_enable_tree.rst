Run 004: scan enable without a buffer tree
==========================================

Global routing of run 003's second tree (commit 1c1cbb3 with stitched chains)
warned of a net with every flop on it::

    [WARNING DRT-0120] Large net scan_en has 9311 pins which may impact routing performance. Consider optimization.
    [WARNING GRT-0281] Net scan_en has a large fanout of 9311 terminals.

Both SDCs set ``scan_en`` and ``test_mode`` by case analysis, and neither
``buffer_ports`` nor ``repair_design`` touches a net under case analysis, so
placement left them as driven from their pins. The slew count showed it: 9,311
violations with the case analysis in place, none of which repair would address.

The clock tree stage now lifts the case analysis on both ports, runs
``repair_design`` and reads the SDC again before the tree is built. On the
stitched placement that inserted 1,738 buffers in 14 nets (``scan_en``,
``test_mode`` and the scan hops that stitching made long) and left no slew,
capacitance or fanout violation.

The same reasoning applies to hold. With ``scan_en`` held at 0, the scan paths
from each flop to the next one's scan input are not timed, and shift would
reach sign-off without hold repair. Repair in the clock tree, global route and
ECO stages therefore runs with both test controls free, at the functional
clocks, which covers shift hold (every chain stays in one clock domain).

The global route of this run had no overflow after two extra iterations, with
setup at +0.024 ns and hold at -0.312 ns before repair. Hold repair stopped at
-0.091 ns (``RSZ-0064``). The run was stopped during antenna repair, because the
netlist had changed (commit d3f1661) and the tree stage with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pins on ``scan_en``
     - 9,311
     - 1 (a buffer)
   * - slew violations, case analysis lifted
     - 9,324
     - 0
   * - buffers added by the scan net repair
     - 0
     - 1,738
