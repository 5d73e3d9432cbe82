Run 016: ECO 1 on release 1.1
=============================

The ECO's steps (``eco/``) were developed on release 1.1's build of run 014, whose
databases equal run 015's, with ``make eco NUM_CORES=4`` (routing steps on eight
threads) and sign-off runs of ``signoff/palila_rdm_eco1.toml`` with ``--only`` and
their own ``--out``. Each pass below decided something.

First passes
------------

Sign-off's ``frozen`` check could not read the first edited database::

    ERROR: Cannot add cell `\eco1_frame_map_0' because a signal with the same name was already created

The new cells and nets shared names, which Verilog does not allow; cells and nets
now have names of their own.

The second pass passed ``frozen`` on ports, pins, outline, clock trees and
placement, but rerouted 455 nets against a goal of 96 that had been set from the
edit list with an allowance of 20 nets for the router. The detailed router rips up
and reroutes every net that shares its windows with a new wire, and none of its
options narrows that, so the allowance was set to ten rerouted nets for each net
to route (760) before the passes that followed.

The third pass failed ``parasitics`` and ``routing``::

    fail opens: 17 of 40413 signal nets open: eco1_parity_1 (eco1_parity_inverter_1/Y on Metal1 ... does not reach _25801_/A), ...

and ``equiv``::

    fail registers: 18 of 9244 registers' next states differ from the synthesised netlist: g_port[1].u_port.u_parity_check.parity_count[0], ...

The 17 new nets had no wires although the router reported no violation: nets made
in an earlier session have no guides, and the incremental global router routes only
nets that change after it starts. The route step now makes each such net again
under its own name after the router starts, and fails on any net left without
wires (it did so once, ``eco: 17 nets left without wires``, when the pins were only
connected again). The parity edit had inverted, for source 1, the output of a NAND
pair that depends on source 1's word alone but is no parity; the edit now takes the
widest XOR or XNOR output of each source, and ``equiv`` passed (6 of 6 items, 17 s).
The hold step at first extracted and saved in one session, which drops the router's
patches; extraction now runs in a session that saves no database.

Release 1.1's scan shift bench refused the ECO's functional words (``out_data
c4c0ffee5 has wrong parity``, 15 errors) while every chain shifted, so the ECO's
patched copy carries a scan bench with odd parity (``eco/scan_shift.patch``).

The bench's ``spare_reset`` run failed twice on the patched RTL and settled two
points of the specification (Palila-RDM interface, Resets): under lane map 5 the
pair at the fourth edge after a port reset is framed from ``pN_frame``, because the
copy counts as loaded from the next edge, and whether a word begun there on the pin
and ended at the fifth edge counts as a framing error is left open, since the
elastic buffer takes no entry for a few cycles after a port reset.

Final pass
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Cells
     - Nets
   * - strip
     - 8
     - 93,127 fillers removed, 407,752 fill shapes removed
     -
   * - edit
     - 5
     - 17 added (4 x and3, nor2b, mux2; 5 inverters), 0 swept
     - 17 added, 29 with new pins
   * - place
     - 7
     - the 17 placed, every other cell locked
     -
   * - route
     - 553
     -
     - 46 routed, 445 with new wires in all
   * - hold
     - 46
     - no delay cell (no endpoint failed or lost slack under 0.05 ns)
     -
   * - final
     - 463
     - 2 antenna diodes (1 violation), 93,126 fillers, 407,411 fill shapes
     - 143 with new wires

Setup and hold per group were unchanged within 3 ps (``make eco-fill-timing``
against release 1.1's ``make fill-timing``): worst setup +0.676 ns (SRAM outputs,
+0.675 before), worst hold +0.044 ns (SRAM inputs, as before). A sign-off run of
``palila_rdm_eco1`` without the bench groups passed 21 checks, among them
``frozen`` (6 of 6), ``equiv``, ``rtl``, ``routing``, ``drc`` and ``lvs``, with
``cells_added`` 17, ``cells_removed`` 0, ``cells_moved`` 0 and ``nets_rerouted``
457; the ECO's project checks all passed, and so did ``make eco-views``,
``make eco-check-views`` (the LEF equal to release 1.1's) and ``make
eco-check-views-cases``. The recording run of the ECO's figures wrote 16 rows of
``palila_rdm_eco1`` to ``runs/signoff.csv`` (setup +0.676 ns, hold +0.044 ns,
26.44 mW, 924,475 um2).
