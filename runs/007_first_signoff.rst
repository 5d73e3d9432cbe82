Run 007: first sign-off of the routed layout
============================================

The layout of run 006, with the ECO stage changed to run ``repair_design`` only
on a real electrical miss, was routed again from the fill stage and taken to
the GDS (commit d3f1661 with stitched chains). The ECO inserted 6 hold buffers,
removed wires from 38 nets and routed to 0 markers. The flow's final timing, on
its own nominal extraction::

    final func: setup at slow WNS 0.575 ns, TNS 0.000 ns; hold WNS 0.018 ns at slow, 0.021 ns at fast
    final shift: setup at slow WNS 2.460 ns, TNS 0.000 ns; hold WNS 0.085 ns at slow, 0.021 ns at fast

The whole sign-off run (``signoff run signoff/palila_rdm.toml``, 33 minutes on
eight cores, drc 32 of them) passed drc, lvs, routing, antenna, grid, ir,
power, clocks and placement, and failed four checks::

    FAIL  crossings    11 of 13 items passed, 117 s
    FAIL  electrical   14 of 19 items passed, 166 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_port[1].u_port.u_parity_check.parity_error[4]$_DFF_PN0_/D 2.726 ns (at most 2.507), _18750_/Y 2.725 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input8794/X 327.4 fF (at most 300)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[5] and 9 more
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    FAIL  slack        37 of 39 items passed, 167 s
            fail hold/func/fast_1p32V_m40C: -0.001157 ns (at least 0), scan_in[5] to g_port[0].u_port.u_parity_check.parity_count[33]$_DFF_PN0_/SCD
    ERROR record       0 of 1 items passed, 0 s

The slew, capacitance and hold misses come from sign-off's RC corners. The flow
read one nominal extraction at both corners, and its slew and capacitance
repair kept no margin, so a net 12% heavier at slow and a path 12% lighter at
fast were not seen. The unbuffered ports are the seven scan inputs and seven
scan outputs, which the stitch stage connects after ``buffer_ports`` has run.
The crossings failures are in the sign-off configuration's ``[[crossing]]``
list (``read_index[5]``, which synthesis merges with ``read_code[5]``, is
listed under no entry, and the shift-mode entry for ``read_hold`` and
``write_ack`` is taken by an earlier synchroniser entry). The record error asks
for a run with ``--record``.

Three changes followed, all in the flow:

- the clock tree stage puts a ``sg13g2_buf_4`` at every scan port and at
  ``scan_en`` and ``test_mode`` before the scan net repair,
- global-route repair keeps 20% of slew and capacitance margin, and the ECO
  stage 10%,
- the fill and final stages write a maximum and a minimum SPEF, at 1.12 and 0.88
  of the extracted capacitance (``adjust_rc``), which the ECO and the final
  timing read at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, nominal RC
     - Sign-off
   * - setup WNS, func at slow
     - +0.575 ns
     - +0.547 ns
   * - hold WNS, func at slow
     - +0.018 ns
     - +0.018 ns
   * - hold WNS, func at fast
     - +0.021 ns
     - -0.001 ns
   * - setup WNS, shift at slow
     - +2.460 ns
     - +2.070 ns
   * - slew and capacitance misses
     - 0
     - 3
   * - DRC and router markers
     - 0
     - 0
   * - cell area, utilization
     - 919,211 um2, 58.3%
     - 919,211 um2, 58.3%

Sign-off also gave 25.9 mW, an IR drop of 0.10%, 0.70 ns of clock skew, 0.19 ns
of port skew and 84 ps of clock slew. Density was not checked by its drc.
