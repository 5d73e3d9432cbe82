Run 034: release 3.4, release build of commit 7c654c5
====================================================

Commit 7c654c5 holds the flow with the SRAM diodes (commit b661b9b), the record
that run 033 wrote on release 3.4's layout, and the strict antenna check with its
work folder made absolute. This is the release build of release 3.4.

Build
-----

A fresh clone of commit b661b9b, with ``build`` linked to an empty folder under
``/var/cache`` and eight threads, ran ``make gds final``, started at 01:13 UTC:

::

    2_1_scan: 2 s   2_2_floorplan: 1 s   2_3_pdn: 3 s   3_1_gpl: 18 s   3_2_resize: 11 s   3_3_dpl: 28 s
    3_4_stitch: 3 s   4_1_cts: 354 s   5_1_grt: 434 s   5_2_route: 1950 s   6_1_fill: 17 s   6_2_eco: 1093 s
    6_final: 57 s

Its databases from detailed placement to the final stage and the final DEF are
byte for byte those of run 033's fourth pass; the GDS files differ from byte 18,
in the date. The clone was then moved to commit 7c654c5, which differs from
b661b9b in the record, the strict antenna check and its cases, a Makefile comment,
the plan and run 033's record, none of them an input of a flow stage. In it
``make signoff SIGNOFF_FLAGS=--release`` found every stage's inputs unchanged and
ran sign-off and the project's checks on that layout.

Sign-off under the release bars
-------------------------------

::

    figures: bench_sustained_mwps=100 bench_lost_words=0 bench_merge_bubbles=0 synth_cells=23745 die_area_um2=2.209e+06
             core_area_um2=2.0719e+06 cell_area_um2=8.7814e+05 wire_length_um=2.6711e+06 power_mw=10.966 period_ns=8.5
             setup_slack_ns=1.0523 hold_slack_ns=0.041777 timed_endpoints=41005 exceptions=10 excepted_endpoints=5834
             max_delays_ns=8.5
    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared these figures with run 033's (18 of 18).

Project checks
--------------

``make signoff`` exited 0 in 2,195 s (ended 03:02 UTC). Every project check in it
passed, among them:

::

    check_floorplan: all passed
    check_chains: all passed
    check_fill: all passed
    29 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2934 shift cycles
    FOUR STATE PASS: 2869 samples, 56 words and 7 framing errors through the ports, hit_ready up at clk edge 4 after reset
    check_lef: all passed
    ok   clk all slow func: mean 2.245 ns over 3075 sinks, release 3.0 2.243 ns, difference +0.002 ns, limit 0.100 ns
    ok   clk all fast func: mean 0.918 ns over 3075 sinks, release 3.0 0.902 ns, difference +0.016 ns, limit 0.100 ns
    check_sram_clock: all passed
    check_spare_leaves: all passed
    antenna: deck ran 425 s on 8 threads, exit 0
    antenna: 2 gates above the metal ratio limit of 200, 0 of them above the tolerance of 220; 0 markers of other rules
    stands gate at (1072.445, 240.885) in palila_rdm: ratio 200.6 (from Metal3, 200.6 there), layers Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    antenna: PASS

The antenna check's cases passed (12 of 12). The views, their check and the
density report ran on run 033's folder, whose layout is this one; they were not
run again on this folder.
