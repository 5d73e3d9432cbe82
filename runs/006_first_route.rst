Run 006: first routed layout
============================

With the gate of run 005 at -0.05 ns for hold, the flow of commit d3f1661 went
from global routing through detailed routing, fill, the ECO stage and the GDS in
one make call. Detailed routing on eight threads converged in 11 minutes::

    [INFO DRT-0199]   Number of violations = 16261.
    [INFO DRT-0199]   Number of violations = 1375.
    [INFO DRT-0199]   Number of violations = 739.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 18 net violations.

One round of antenna repair inserted 27 diodes, and the reroute ended at 0
markers with no antenna violation. Fill placed 93,346 cells of
``sg13g2_fill_1`` to ``sg13g2_fill_8``.

The ECO stage read the fill stage's extraction (OpenRCX, nominal rules, the same
SPEF at both corners) and found hold short at the fast corner::

    eco before: setup at slow WNS 0.571 ns, TNS 0.000 ns; hold WNS 0.013 ns at slow, -0.011 ns at fast
    eco before: 0 slew, 0 capacitance, 0 fanout violations

``repair_timing`` inserted 6 hold buffers (worst then +0.021 ns, at an SRAM's
``A_DIN``). ``repair_design`` also inserted 4 buffers in 3 nets for fanout
violations that the flow's own count, which leaves antenna diodes out, had not
found. The diodes of the routed layout were counted as loads there, so the ECO
now runs ``repair_design`` only on a real electrical miss. Wires were removed
from 52 nets, and the incremental detailed route took 5 minutes to 0 markers.
The rerun with that change (run 007) removed wires from 38 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed and filled
     - After the ECO
   * - setup WNS at slow
     - +0.425 ns
     - +0.571 ns
     - see run 007
   * - hold WNS at slow, fast
     - +0.045, -0.029 ns
     - +0.013, -0.011 ns
     - +0.021 ns (repair)
   * - DRC markers
     -
     - 0
     - 0
   * - cell area, um2
     - 918,966
     - 919,113
     -
