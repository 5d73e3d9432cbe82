Run 031: release 3.3, release build of commit a414f2b
====================================================

Commit a414f2b holds the repaired RTL, the bench and model patches, the flow with
the tree stage of run 030 and the record that run 030 wrote on its second layout.
This is the release build of release 3.3.

Build
-----

A fresh clone of commit a414f2b, with ``build`` linked to an empty folder under
``/var/cache`` and eight threads, ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``, started at 13:33 UTC:

::

    2_1_scan: 2 s   2_2_floorplan: 1 s   2_3_pdn: 2 s   3_1_gpl: 20 s   3_2_resize: 10 s   3_3_dpl: 29 s
    3_4_stitch: 3 s   4_1_cts: 362 s   5_1_grt: 620 s   5_2_route: 1583 s   6_1_fill: 14 s   6_2_eco: 767 s
    6_final: 47 s

The stitched, tree, global-route, routed, ECO and final databases, the final DEF
and the extraction below its date line are byte for byte run 030's second layout,
and KLayout's layout comparison finds the GDS equal to it (the file differs in its
date).

Sign-off under the release bars
-------------------------------

::

    figures: bench_sustained_mwps=100 bench_lost_words=0 bench_merge_bubbles=0 synth_cells=23745 die_area_um2=2.209e+06
             core_area_um2=2.0719e+06 cell_area_um2=8.7501e+05 wire_length_um=2.6673e+06 power_mw=10.971 period_ns=8.5
             setup_slack_ns=1.2494 hold_slack_ns=0.033073 timed_endpoints=41004 exceptions=10 excepted_endpoints=5832
             max_delays_ns=8.5
    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared these figures with run 030's (18 of 18). A release run
of sign-off on run 030's own folder gave the same verdict before this build
reached its sign-off.

Project checks
--------------

``make signoff`` exited 0 in 4,503 s (ended 14:48 UTC). Every project check in it
passed, among them:

::

    check_floorplan: all passed
    check_chains: all passed
    check_fill: all passed
    fill_timing: every group positive with the fill
    29 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2934 shift cycles
    FOUR STATE PASS: 2869 samples, 56 words and 7 framing errors through the ports, hit_ready up at clk edge 4 after reset
    check_lef: all passed
    ok   clk all slow func: mean 2.231 ns over 3075 sinks, release 3.0 2.243 ns, difference -0.012 ns, limit 0.100 ns
    ok   clk all fast func: mean 0.912 ns over 3075 sinks, release 3.0 0.902 ns, difference +0.010 ns, limit 0.100 ns
    check_sram_clock: all passed
    check_spare_leaves: all passed

The LEF check, the four-state simulation, scan shift, the clock latency, the SRAM
clock and the spare leaves were also run by hand in the same folder while sign-off
ran, from the same commit, and passed; ``make signoff`` then ran each again. The
views, their checks, the density report and the other bad-input cases ran on run
030's folder, whose layout is this one: 26 views, 592 functional and 598 shift arcs
per corner within the tolerance, 8 of 8 edited views refused, density PASS on 8
layers. They were not run again on this folder.

