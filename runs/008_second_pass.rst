Run 008: second pass to sign-off
================================

The changes of run 007 were taken through the flow from the scan stitch stage,
which the committed stitch script had changed (commit 8fd3cca). The tree stage put a buffer at the 16 scan ports and at
``scan_en`` and ``test_mode``, global-route repair found 2 slew violations within
its 20% margin, and detailed routing took 20.5 minutes to 0 markers with no
antenna violation. The ECO stage, now reading a maximum and a minimum SPEF, saw
what sign-off had seen on the first layout::

    eco before: setup at slow WNS 0.535 ns, TNS 0.000 ns; hold WNS 0.011 ns at slow, -0.022 ns at fast
    eco before: 2 slew, 0 capacitance, 0 fanout violations

It inserted 9 hold buffers and 3 repair buffers and removed the wires of 112
nets. A sign-off run on that layout passed slack and electrical, and failed
antenna on one rerouted net::

    FAIL  antenna      0 of 1 items passed, 122 s
            fail nets: 1 nets break an antenna rule: net14353 on Metal3 at _25453_/B1 (ratio 244.97, at most 200.00)

The ECO stage had not checked antennas after its detailed route. It now repairs
them as the detailed routing stage does, and the final stage prints the count.
The rerun of the ECO found the same net, inserted one diode, and routed to 0
markers::

    [INFO ANT-0002] Found 1 net violations.
    eco: antenna repair, round 1
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    final: 0 nets with antenna violations

The sign-off run was stopped at the antenna failure, and the whole run repeated
on the new GDS (``--out build/signoff/full --record``, 32 minutes, drc 32 of
them) ended in ``SIGNOFF PASS palila_rdm: 29 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - setup WNS at slow, func / shift
     - +0.538 / +2.305 ns
     - +0.538 / +2.305 ns
   * - hold WNS at slow, func / shift
     - +0.025 / +0.162 ns
     - +0.025 / +0.140 ns
   * - hold WNS at fast, func / shift
     - +0.025 / +0.025 ns
     - +0.020 / +0.020 ns
   * - slew, capacitance, fanout misses
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - DRC and router markers
     - 0
     - 0
   * - cell area, utilization
     - 919,585 um2, 58.4%
     - 919,585 um2, 58.4%

Sign-off also gave 25.9 mW on the workload, an IR drop of 0.10%, 0.72 ns of
clock skew, 0.19 ns of port skew and 78 ps of clock slew at typical. Its drc
did not check density, and the SRAMs were checked as the kit's black boxes.
