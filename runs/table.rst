Runs
====

Setup is at the slow corner, hold the worse of slow and fast, both with
propagated clocks. Figures before detailed routing rest on estimated
parasitics. Rows that reached a sign-off run give its figures, and the others
the flow's own. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Area (um2)
   * - :doc:`001 <001_synthesis_eb_depth>`
     - b8aeee1
     - synthesis, EB_DEPTH 24 and 32
     -
     -
     -
     -
     -
     - 519,520 / 598,232
   * - :doc:`002 <002_placed_timing>`
     - 9a780df
     - detailed placement, binary read mux
     - -1.328
     - -37.515
     -
     -
     -
     -
   * - :doc:`002 <002_placed_timing>`
     - d3f1661
     - detailed placement, one-hot read select
     - +0.912
     - 0
     -
     -
     -
     -
   * - :doc:`003 <003_clock_tree_buffers>`
     - 1c1cbb3
     - clock tree, buf_2 to buf_16
     - +0.163
     - 0
     - +0.030
     -
     -
     - 972,633
   * - :doc:`003 <003_clock_tree_buffers>`
     - 1c1cbb3
     - clock tree, buf_4 and buf_8
     - +0.111
     - 0
     - +0.030
     -
     -
     - 913,763
   * - :doc:`004 <004_scan_enable_tree>`
     - 1c1cbb3
     - global route, stopped in antenna repair
     - +0.090
     - 0
     - -0.091
     - 0
     -
     - 913,763
   * - :doc:`005 <005_global_route_gate>`
     - d3f1661
     - global route, stopped at the gate
     - +0.425
     - 0
     - -0.029
     - 0
     -
     - 918,966
   * - :doc:`006 <006_first_route>`
     - d3f1661
     - ECO after detailed route
     - +0.571
     - 0
     - -0.011
     - 0
     - 0
     - 919,113
   * - :doc:`007 <007_first_signoff>`
     - d3f1661
     - GDS and whole sign-off run
     - +0.547
     - 0
     - -0.001
     - 0
     - 0
     - 919,211
   * - :doc:`008 <008_second_pass>`
     - 8fd3cca
     - GDS, sign-off failed on one antenna
     - +0.538
     - 0
     - +0.025
     - 0
     - 0
     - 919,580
   * - :doc:`008 <008_second_pass>`
     - 8fd3cca
     - GDS and whole sign-off run, SIGNOFF PASS
     - +0.538
     - 0
     - +0.020
     - 0
     - 0
     - 919,585
   * - :doc:`009 <009_make_signoff>`
     - 77e655b
     - make signoff, SIGNOFF PASS
     - +0.538
     - 0
     - +0.020
     - 0
     - 0
     - 919,585
   * - :doc:`010 <010_clean_rebuild>`
     - bf621f7
     - rebuild from an empty folder, SIGNOFF PASS
     - +0.538
     - 0
     - +0.020
     - 0
     - 0
     - 919,585
   * - :doc:`011 <011_clock_balance>`
     - 176c083
     - balanced clk tree, global route
     - +0.549
     - 0
     - +0.031
     - 0
     -
     - 923,628
   * - :doc:`012 <012_release_build>`
     - e457658
     - release build from an empty folder
     - +0.675
     - 0
     - +0.044
     - 0
     - 0
     - 924,277
   * - :doc:`013 <013_fill>`
     - 3538087
     - fill on the layout of 012, trial sign-off (SIGNOFF OPEN, TM2.c)
     - +0.675
     - 0
     - +0.044
     - 0
     - 0
     - 924,277
   * - :doc:`014 <014_release_build>`
     - af43e98
     - release 1.1 build from an empty folder
     - +0.675
     - 0
     - +0.044
     - 0
     - 0
     - 924,277
   * - :doc:`015 <015_release_build>`
     - d2fcb3b
     - release 1.1 signed off, density left to the chip's run
     - +0.675
     - 0
     - +0.044
     - 0
     - 0
     - 924,277
   * - :doc:`016 <016_eco1>`
     - a5b4839 to 9c328fd
     - ECO 1 passes on release 1.1's database, to a trial sign-off under the release bars
     - +0.676
     - 0
     - +0.044
     - 0
     - 0
     - 924,475
   * - :doc:`017 <017_release_build>`
     - a60186f
     - release 1.2 from an empty folder: release 1.1 and ECO 1, both signed off
     - +0.676
     - 0
     - +0.044
     - 0
     - 0
     - 924,475
   * - :doc:`018 <018_baseline>`
     - 4d4f6ef
     - release 1.2's function folded into the sources, release 1.2's flow, from an empty folder: the baseline of release 2.0, 26.74 mW (11.04 in the clock trees)
     - +1.057
     - 0
     - +0.010
     - 0
     - 0
     - 928,608
   * - :doc:`019 <019_tree_trials>`
     - 9535ec8
     - tree-stage trials to global route, and a full build stopped at global route on SRAM hold
     - +1.296
     - 0
     - -0.018
     - 0
     -
     - 856,217
   * - :doc:`020 <020_release_build>`
     - 1e70756
     - release 2.0, recording build: SIGNOFF PASS, 11.12 mW (4.35 in the clock trees)
     - +1.016
     - 0
     - +0.026
     - 0
     - 0
     - 858,142
   * - :doc:`020 <020_release_build>`
     - f4029a4
     - release 2.0 from an empty folder: SIGNOFF PASS under the release bars, 11.12 mW (4.35 in the clock trees)
     - +1.016
     - 0
     - +0.026
     - 0
     - 0
     - 858,142
   * - :doc:`021 <021_slot_density>`
     - 9cce886
     - density split of release 2.0's GDS and its estimate in the slot
     -
     -
     -
     -
     -
     -
   * - :doc:`022 <022_slot_floorplan>`
     - e055084
     - floorplan trial 1 in the slot, global route
     - +1.298
     - 0
     - +0.031
     - 0
     -
     - 851,830
   * - :doc:`022 <022_slot_floorplan>`
     - 11995ba
     - grid trial 2 (TopMetal1 at 151.2 um), global route before repair, stopped
     - +1.310
     - 0
     - -0.234
     - 0
     -
     - 850,313
   * - :doc:`023 <023_release_build>`
     - eb65d69
     - first full build in the slot: every sign-off bar met, Metal2 to Metal5 under 35% with release 2.0's fill, setup +0.247 ns after routing
     - +0.242
     - 0
     - +0.009
     - 0
     - 0
     - 855,457
   * - :doc:`023 <023_release_build>`
     - 7e08e38
     - release 3.0, recording build: sign-off passed but for the old record, 11.36 mW (4.53 in the clock trees), slew 117 ps
     - +0.855
     - 0
     - +0.009
     - 0
     - 0
     - 855,466
   * - :doc:`024 <024_view_models>`
     - 7e08e38
     - timing models written again from release 3.0's final database with each mux select arc's own delays; every view check arc within tolerance
     - +0.855
     - 0
     - +0.009
     - 0
     - 0
     - 855,466
   * - :doc:`025 <025_release_build>`
     - 9e36998
     - release 3.0, release build: SIGNOFF PASS under the release bars, every project and view check passing, layout as run 023's
     - +0.855
     - 0
     - +0.009
     - 0
     - 0
     - 855,466
   * - :doc:`026 <026_spare_groups>`
     - e902852, c24ff7d
     - release 3.1 development: first build's spare supply pins on no net (grid and IR failed), fixed; recording build wrote the record, the deck's extra rules passed
     - +0.914
     - 0
     - +0.009
     - 0
     - 0
     - 873,967
   * - :doc:`027 <027_release_build>`
     - 59271a3
     - release 3.1, release build: SIGNOFF PASS under the release bars, every project and view check passing, layout as run 026's; the power breakdown failed on the spare flops and was fixed after
     - +0.914
     - 0
     - +0.009
     - 0
     - 0
     - 873,967
   * - :doc:`028 <028_eco2>`
     - 67485a0
     - ECO 2 on release 3.1: arrival report, edit list, scratch route on Metal1 to Metal4 spliced back; clock root coupling found and fixed; every check but the deck passed with the record written
     - +0.826
     - 0
     - +0.009
     - 0
     - 0
     - 873,967
   * - :doc:`029 <029_release_build>`
     - b7ea1c7
     - release 3.2, release build: SIGNOFF PASS for release 3.1 and for ECO 2 under the release bars, every project and view check passing on both, layouts as runs 027 and 028
     - +0.826
     - 0
     - +0.009
     - 0
     - 0
     - 873,967
   * - :doc:`030 <030_release33_layout>`
     - c4f8407
     - release 3.3, development build: the first layout stopped at the global route's hold floor on two scan inputs (delay-cell round widened), then passed sign-off but missed the ``clk`` latency limit by 0.086 ns; the tree stage now leaves ``clk``'s balancing to the project's step, and the second layout passed sign-off and every project check and wrote the record
     - +1.249
     - 0
     - +0.033
     - 0
     - 0
     - 875,005
   * - :doc:`031 <031_release_build>`
     - a414f2b
     - release 3.3, release build: layout byte for byte run 030's second one, SIGNOFF PASS under the release bars (30 checks, record 18 of 18)
     - +1.249
     - 0
     - +0.033
     - 0
     - 0
     - 875,005
   * - :doc:`032 <032_release33_folder_checks>`
     - a414f2b
     - release 3.3, view checks (26 views, 592 and 598 arcs per corner within the tolerance), their 8 bad-input cases and the density report in run 031's folder: all passed
     -
     -
     -
     -
     -
     -
   * - :doc:`033 <033_release34_layout>`
     - b661b9b
     - release 3.4, development build: release 3.3's layout fails the strict antenna deck (242.7 and 230.5 on two SRAM address nets); diodes at the SRAMs, four passes (stopped at global route on diodes beyond 40 um, at the tree on diodes on ``clk``, at global route and the ECO on the diode reach), then SIGNOFF PASS (29 checks) with the record written and the strict deck passed (no gate above 220, one at 200.6)
     - +1.052
     - 0
     - +0.042
     - 0
     - 0
     - 878,139
   * - :doc:`034 <034_release_build>`
     - 7c654c5
     - release 3.4, release build (layout built at b661b9b, same flow inputs): layout byte for byte run 033's, SIGNOFF PASS under the release bars (30 checks, record 18 of 18), every project check passed, the strict antenna deck among them
     - +1.052
     - 0
     - +0.042
     - 0
     - 0
     - 878,139
