Run 033: release 3.4, the strict antenna deck and diodes at the SRAMs
=====================================================================

Release 3.3's layout passes sign-off's ``antenna`` check, which sees an SRAM only
through its abstract. This run rebuilt release 3.3's layout, judged it with the
strict antenna deck (``scripts/check_antenna_strict.sh``: the kit's deck with a
diffusion counting only from the layer that joins it), and then built release
3.4's layout with diodes at the SRAMs (``flow/scripts/macro_diodes.tcl``) in four
passes, the first in a fresh clone and the others in a second checkout, each
with ``build`` on a folder under ``/var/cache`` and eight threads.

Release 3.3's layout
--------------------

Commit 97cc9ba, whose flow, sources and constraints equal release 3.3's commit
a414f2b, was built to GDS with four threads for the stages other than routing,
and from global route on again with eight. The tree stage's database equals that
of the first pass of release 3.4 below, built with eight threads, byte for byte,
and the two passes' logs from global route to the final stage are line for line
the same apart from the thread count.
This layout's GDS was not compared byte for byte with the release build of run
031, whose folder is gone.

The strict deck on its GDS, four threads:

::

    antenna: deck ran 516 s on 4 threads, exit 0
    antenna: markers per rule: Ant.b_Metal3 6, Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8
    antenna: 8 gates above the metal ratio limit of 200, 4 of them above the tolerance of 220; 0 markers of other rules
    FAIL  gate at (1588.920, 988.550) in palila_rdm: ratio 242.7 (from Metal3, 242.7 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    FAIL  gate at (1588.920, 990.362) in palila_rdm: ratio 242.7 (from Metal3, 242.7 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    FAIL  gate at (703.590, 996.950) in palila_rdm: ratio 230.5 (from Metal3, 230.5 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    FAIL  gate at (703.590, 998.763) in palila_rdm: ratio 230.5 (from Metal3, 230.5 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    stands gate at (1284.880, 963.350) in palila_rdm: ratio 204.4 (from Metal3, 204.4 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    stands gate at (1284.880, 965.162) in palila_rdm: ratio 204.4 (from Metal3, 204.4 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    stands gate at (917.295, 853.320) in palila_rdm: ratio 200.4 (from Metal4, 200.4 there), layers Metal4 Metal5 TopMetal1 TopMetal2
    stands gate at (917.035, 851.720) in palila_rdm: ratio 200.4 (from Metal4, 200.4 there), layers Metal4 Metal5 TopMetal1 TopMetal2
    antenna: FAIL

The failing gates lie inside two SRAMs, 31 and 39 um above their pin edge, under
``A_ADDR[0]`` of ``g_port[2].u_port.u_event_fifo.u_bank1.u_macro`` (net
``net13909``, pin at x 1591.37) and ``A_ADDR[6]`` of
``g_port[1].u_port.u_event_fifo.u_bank1.u_macro`` (net ``net10718``, pin at x
705.53). The first gate that stands lies in ``g_port[2]``'s bank 0 under
``A_DIN[24]``; the second is outside the SRAMs. Sign-off's ``antenna`` check and
the flow's ``check_antennas`` (0 nets) pass this layout.

First pass: diodes placed at global route (commit 1be8486)
---------------------------------------------------------

Diodes were placed after global route's hold repair, with a reach of 40 um. The
stage stopped on its own check:

::

    macro_diodes: 360 diodes at SRAM inputs, 256 at gates on SRAM outputs, 4 at tied inputs without their tie cell beside them
    grt: 360 input pins, nearest diode at most 44.7 um from the pin
    grt: input pin g_port\[3\].u_port.u_event_fifo.u_bank0.u_macro/A_ADDR[2] (net net13642) has no diode within 40.0 um (nearest: 41.3)
    grt: tied pin g_port\[3\].u_port.u_event_fifo.u_bank0.u_macro/A_BIST_ADDR[2] (net net470) has no diode within 40.0 um (nearest: 41.1)
    grt: input pin g_port\[3\].u_port.u_event_fifo.u_bank0.u_macro/A_ADDR[3] (net net13577) has no diode within 40.0 um (nearest: 40.5)
    grt: input pin g_port\[3\].u_port.u_event_fifo.u_bank0.u_macro/A_ADDR[4] (net net13483) has no diode within 40.0 um (nearest: 44.7)
    grt: input pin g_port\[3\].u_port.u_event_fifo.u_bank0.u_macro/A_ADDR[5] (net net13589) has no diode within 40.0 um (nearest: 42.1)
    Error: global_route.tcl, 120 grt: 5 SRAM pins without a diode beside them

On release 3.3's detailed placement the same placement had reached every pin
within 30.1 um, so the diodes now go in at detailed placement, before the tree
and the repairs fill the rows.

Second pass: diodes at detailed placement
-----------------------------------------

The tree stage crashed (signal 11) while balancing ``clk``'s latency, after
warnings ``ODB-0047 instance macro_diode_N has no output pin`` on eight diodes.
Those were on net ``clk``, at the SRAMs' ``A_CLK`` pins. SRAM inputs that
Liberty marks as clocks now get no diode, and the check counts them apart.

Third pass: clock pins left out
-------------------------------

::

    dpl: 352 input pins, nearest diode at most 30.1 um from the pin
    dpl: 256 sink pins, nearest diode at most 11.5 um from the pin
    dpl: 888 tied pins, nearest diode or tie cell at most 25.8 um from the pin
    dpl: 8 SRAM clock pins left to the clock tree

Global route then moved 133 diodes to the new nets of their pins and stopped on
four pins between 41.1 and 54.4 um, three of them ``A_ADDR`` inputs of
``g_port[3]``'s bank 0 again. The reach was raised to 60 um, on the ratio budget
written in the script: an SRAM input's gate is 0.2 um2 by its LEF, so a micron of
minimum-width Metal2 or Metal3 adds about 1 to the ratio, and the SRAM's own metal
takes up to 82 of the 200. With that reach global route passed (input diodes at
most 50.6 um away), the route passed with 0 DRC markers, and the ECO stage stopped:

::

    eco: 91 delay cells at hold endpoints below 0.05 ns
    macro_diodes: 0 new diodes at SRAM inputs, 5 at gates on SRAM outputs, 0 at tied inputs without their tie cell beside them; 66 diodes moved to the net of a pin beside them; 14 diodes left on nets without SRAM pins
    eco: input pin g_port\[3\].u_port.u_event_fifo.u_bank1.u_macro/A_ADDR[7] (net net13937) has no diode within 60.0 um (nearest: 60.9)

On the fill stage's database, ``A_ADDR[7]``'s own diode stood 20.7 um from the
pin. The pins were served one by one, each with the nearest free diode, so an
earlier pin had taken that one. Free diodes now go to pins in order of distance,
nearest pairs first; on a copy of the fill stage's database with delay cells put
in front of three address pins, each got its own diode back.

Fourth pass: release 3.4's layout (commit b661b9b)
--------------------------------------------------

The detailed placement came out byte for byte as in the third pass, so the stamps
kept the third pass's tree, whose time is given below.

::

    3_3_dpl: 25 s   3_4_stitch: 3 s   4_1_cts: 385 s   5_1_grt: 467 s   5_2_route: 1969 s   6_1_fill: 12 s
    6_2_eco: 962 s
    macro_diodes: 0 new diodes at SRAM inputs, 4 at gates on SRAM outputs, 0 at tied inputs without their tie cell beside them; 142 diodes moved to the net of a pin beside them; 4 diodes left on nets without SRAM pins
    grt: setup at slow WNS 0.976 ns, TNS 0.000 ns; hold WNS 0.061 ns at slow, 0.009 ns at fast
    detail_route: 0 DRC markers
    eco: 83 delay cells at hold endpoints below 0.05 ns
    macro_diodes: 0 new diodes at SRAM inputs, 6 at gates on SRAM outputs, 0 at tied inputs without their tie cell beside them; 63 diodes moved to the net of a pin beside them; 10 diodes left on nets without SRAM pins
    eco: 0 DRC markers
    final: 352 input pins, nearest diode at most 57.7 um from the pin
    final: 256 sink pins, nearest diode at most 38.1 um from the pin
    final: 888 tied pins, nearest diode or tie cell at most 56.3 um from the pin
    final: 8 SRAM clock pins left to the clock tree
    final: 0 nets with antenna violations
    final func: setup at slow WNS 1.052 ns, TNS 0.000 ns; hold WNS 0.124 ns at slow, 0.042 ns at fast
    final shift: setup at slow WNS 2.053 ns, TNS 0.000 ns; hold WNS 0.132 ns at slow, 0.032 ns at fast

The strict deck on its GDS, four threads:

::

    antenna: deck ran 421 s on 4 threads, exit 0
    antenna: markers per rule: Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2
    antenna: 2 gates above the metal ratio limit of 200, 0 of them above the tolerance of 220; 0 markers of other rules
    stands gate at (1072.445, 240.885) in palila_rdm: ratio 200.6 (from Metal3, 200.6 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    stands gate at (1072.445, 239.160) in palila_rdm: ratio 200.6 (from Metal3, 200.6 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    antenna: PASS

The gate that stands is the input of ``fanout10160`` (an ``sg13g2_buf_1`` of the
global route's repair, net ``net10162`` with five pins), not an SRAM's.

Sign-off on release 3.4's layout
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the same folder wrote the record that
the release build compares with:

::

    figures: bench_sustained_mwps=100 bench_lost_words=0 bench_merge_bubbles=0 synth_cells=23745 die_area_um2=2.209e+06
             core_area_um2=2.0719e+06 cell_area_um2=8.7814e+05 wire_length_um=2.6711e+06 power_mw=10.966 period_ns=8.5
             setup_slack_ns=1.0523 hold_slack_ns=0.041777 timed_endpoints=41005 exceptions=10 excepted_endpoints=5834
             max_delays_ns=8.5
    SIGNOFF PASS palila_rdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


``make signoff`` then ran the project's checks in the same folder, and each passed
but the last: floorplan, macros, chains, fill and its bad input, timing with the
fill (worst setup +0.120 ns on the core reset's recovery path into a port's write
pointer, 0.932 ns less than without the fill; worst hold +0.050 ns), the checks'
own tests (29 of 29), scan shift (8 chains, 2,934 shift cycles), four-state reset,
the LEF (equal to release 3.0's), ``clk`` latency (+0.002 ns at slow, +0.016 ns at
fast against release 3.0), the SRAM clock (+0.573 ns), the spare leaves and the
antenna check's cases. ``make check-antenna`` stopped after the deck had run 514
s: the Makefile gives the check a relative work folder, and KLayout opened the
relative report path from the layout's folder (``Unable to open file:
.../pnr//build/checks/antenna/antenna.lyrdb``). The check refused the run, as a
report it cannot read must be refused, and ``make signoff`` exited 2 after 3,749
s. The script now makes its work folder absolute, and a case with a relative work
folder fails with the old script and passes with the new one (commit 7c654c5).
``make check-antenna`` then passed in the same folder:

::

    antenna: 2 gates above the metal ratio limit of 200, 0 of them above the tolerance of 220; 0 markers of other rules
    stands gate at (1072.445, 240.885) in palila_rdm: ratio 200.6 (from Metal3, 200.6 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    antenna: PASS

In the same folder, ``make check-views`` passed (26 views; 592 functional and
598 shift arcs per corner, none outside the tolerance, at each of the three
corners) and ``make density`` passed (with fill: Activ 38.98%, Metal1 42.62%,
Metal2 to Metal5 38.33 to 39.51%, TopMetal1 47.71%, every window within the
limits; TopMetal2 0%). The scan chain file equals that of release 3.3's layout
above. The views' bad-input cases and ``make compare-models`` against release
3.3's views were not run.
