Run 023: release 3.0, recording build and release build
========================================================

Release 3.0 is release 2.0's design in the next chip's slot of 1,880 x 1,175 um.
The layout was built twice. The recording build ran in a build folder of its own,
at eight threads, from the floorplan of run 022 to sign-off, was corrected
twice, and renewed ``runs/signoff.csv``. The release build then ran from an empty
build folder on a fresh checkout of the commit that holds that record. Release
2.0's figures are from its release build (run 020), and where run 020 gave none,
from the project's scripts run again on its databases (marked).

Recording build
---------------

The first pass (commit eb65d69, trial 2's floorplan and grid and the new tree
stage) routed with 0 DRC markers and met every sign-off bar, but two things
failed the project's own targets:

::

    eco before: setup at slow WNS 0.247 ns, TNS 0.000 ns; hold WNS -0.009 ns at slow, -0.025 ns at fast
    Metal2     with fill       29.92  35.0  60.0   27.62   33.65  25.0  75.0  global min
    Metal3     with fill       31.36  35.0  60.0   28.52   36.04  25.0  75.0  global min
    Metal4     with fill       33.79  35.0  60.0   29.82   38.49  25.0  75.0  global min
    Metal5     with fill       33.22  35.0  60.0   28.12   37.70  25.0  75.0  global min

The worst setup path after routing ran from ``g_port[3].u_port.u_prefetch_queue.out_valid``
through the merger's grant logic to the enables of port 2's prefetch slot gates,
through four sg13g2_buf_1 fanout buffers of 0.42 to 0.75 ns each. It read +1.13 ns
at global route and +0.25 ns on the routed extraction, and the grounded-fill
estimate takes up to 0.5 ns more. The metal layers fell short because the banks
take 28.9% of the slot, where no fill goes on Metal1 to Metal4, and the fill
shapes of release 2.0 cover the narrow gaps between the denser routes poorly
(run 021 gives the split). Fill settings were tried on the ECO database by
summing the fill area that ``density_fill`` places with each (a minute each):

.. list-table::
   :header-rows: 1

   * - Settings (spacing to fill / to drawn metal, shapes)
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - release 2.0's
     - 38.2
     - 29.9
     - 31.4
     - 33.8
     - 33.2
   * - 0.42 / 0.42 um on Metal1 to Metal5, release 2.0's shapes
     - 40.2
     - 32.7
     - 35.5
     - 46.4
     - 57.2
   * - 0.42 / 0.42 um, eight sizes from 1 to 5 um on every side
     - 43.0
     - 38.7
     - 39.5
     - 51.0
     - 65.0
   * - kept: the eight sizes on Metal1 to Metal3, Metal4 0.5 / 0.8 um, Metal5 0.6 / 1.2 um
     - 43.0
     - 38.7
     - 39.5
     - 39.7
     - 40.3

The kept settings and an ECO that holds setup to 0.9 ns went in as commit
b765320, and the build ran again from the ECO stage. The ECO's repair resized
three cells on the gate-enable path (setup +0.247 to +0.955 ns in its own view).
Sign-off without the release bars then gave 29 checks passed and failed only
``record`` (release 2.0's record), and of the project's checks only the floorplan
check and its cases failed: pdngen draws a short VDD strap on TopMetal1 in the
lower row's centre gap at the 151.2 um pitch, which the reference did not list.
It was added to the plan and the reference, and the check judges it on its own
(commit 852e4b5). The recording run
(``signoff run ... --only bench,size,placement,routing,slack,exceptions,constrained,power --record``)
wrote the record of commit 7e08e38:

::

    figures: bench_sustained_mwps=100 bench_lost_words=0 bench_merge_bubbles=0 synth_cells=23674 die_area_um2=2.209e+06
    core_area_um2=2.0719e+06 cell_area_um2=8.5547e+05 wire_length_um=2.6233e+06 power_mw=11.359 period_ns=8.5
    setup_slack_ns=0.85508 hold_slack_ns=0.008614 timed_endpoints=40925 exceptions=10 excepted_endpoints=5804 max_delays_ns=8.5

Results
-------

Figures of the recording build, which the release build reproduced (below).

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - die
     - 2,123.04 x 1,326.78 um, 2,816,807 um2
     - 1,880.00 x 1,175.00 um, 2,209,000 um2
   * - core
     - 2,082.72 x 1,281.42 um
     - 1,839.36 x 1,126.44 um, 3,832 sites by 298 rows
   * - utilization at the floorplan, after routing
     - 52.98%, 56.05%
     - 68.24%, 72.07%
   * - cell density of the south band at global route
     - 48.2% (``make floorplan-trial``, run again)
     - 64.9%
   * - cell area, wire length
     - 858,142 um2, 2.80 m
     - 855,466 um2, 2.62 m
   * - DRC markers, LVS, antenna faults
     - 0, clean, 0
     - 0, clean, 0
   * - static IR drop, VDD / VSS
     - 0.063% / 0.067%
     - 0.121% / 0.130%

.. list-table:: Power on the workload run at typical (mW)
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 3.0
   * - clock trees (bar 4.8)
     - 4.35
     - 4.53
   * - flops
     - 5.33
     - 5.37
   * - other logic
     - 1.07
     - 1.10
   * - SRAMs
     - 0.36
     - 0.36
   * - leakage
     - 0.01
     - 0.01
   * - total (bar 12.0)
     - 11.12
     - 11.36

The clock trees by part (``make power-breakdown``, mW): ``clk`` ungated tree
2.921 to 3.142, of it root and trunk 1.892 to 2.037 (74 buf_8, 57 buf_4, 3 buf_2
to 66 buf_8, 48 buf_4, 26 buf_2, 6 buf_16), leaves 0.615 to 0.429 (76 buf_2, 5
buf_4, 5 buf_8 to 45 buf_2, 8 buf_8), balancing delays 0.199 to 0.460 (54 buf_2 to
98 buf_2, 4 buf_4, 2 buf_8), 97 gates 0.214 to 0.216; ``clk`` gated subtrees 0.242
to 0.240; port clocks 0.274, 0.282, 0.292, 0.297 to 0.268, 0.273, 0.298, 0.271;
``cfg_clk`` 0.044 to 0.038. The shorter trunks save little, because the balancing
now pads 0.26 mW more: the root no longer carries release 1.2's latency, which
had lifted the early branches with it, and the leaves sized for 0.16 ns and the
balancing buffers raised for slew add the rest.

.. list-table:: Clock tree cells by type, gates and the port clocks' inverters included (``make power-breakdown``)
   :header-rows: 1

   * - Clock
     - Release 2.0
     - Release 3.0
   * - ``clk``
     - 192 buf_8, 81 buf_4, 858 buf_2, 97 slgcp_1
     - 6 buf_16, 191 buf_8, 95 buf_4, 876 buf_2, 97 slgcp_1
   * - ``p0_clk``
     - 49 buf_8, 330 buf_4, 88 buf_2, 32 slgcp_1, 7 inv_1
     - 53 buf_8, 286 buf_4, 29 buf_2, 32 slgcp_1, 7 inv_1
   * - ``p1_clk``
     - 51 buf_8, 317 buf_4, 69 buf_2, 32 slgcp_1, 7 inv_1
     - 54 buf_8, 314 buf_4, 28 buf_2, 32 slgcp_1, 7 inv_1
   * - ``p2_clk``
     - 51 buf_8, 342 buf_4, 68 buf_2, 32 slgcp_1, 7 inv_1
     - 63 buf_8, 302 buf_4, 27 buf_2, 32 slgcp_1, 7 inv_1
   * - ``p3_clk``
     - 50 buf_8, 326 buf_4, 90 buf_2, 32 slgcp_1, 7 inv_1
     - 60 buf_8, 275 buf_4, 33 buf_2, 32 slgcp_1, 7 inv_1
   * - ``cfg_clk``
     - 28 buf_8, 14 buf_4, 96 buf_2, 1 slgcp_1
     - 26 buf_8, 13 buf_4, 83 buf_2, 1 slgcp_1

.. list-table:: Clock insertion delay, mean / spread over the flops (ns), and clock-pin slew, highest (ps)
   :header-rows: 1

   * - Clock
     - Slow, 2.0 / 3.0
     - Typ, 2.0 / 3.0
     - Fast, 2.0 / 3.0
     - Slew slow, typ, fast, 2.0 / 3.0
   * - ``clk`` flops
     - 2.568/0.519 / 2.244/0.555
     - 1.583/0.303 / 1.384/0.334
     - 1.035/0.191 / 0.902/0.219
     - 243, 145, 87 / 192, 117, 72
   * - ``clk`` SRAMs
     - 2.138/0.505 / 1.818/0.603
     - 1.315/0.272 / 1.118/0.356
     - 0.860/0.163 / 0.728/0.223
     - (with the flops)
   * - ``p0_clk``
     - 1.275/0.266 / 1.165/0.272
     - 0.786/0.159 / 0.721/0.164
     - 0.512/0.092 / 0.470/0.108
     - 224, 136, 82 / 171, 109, 69
   * - ``p1_clk``
     - 1.424/0.249 / 1.336/0.278
     - 0.879/0.150 / 0.825/0.165
     - 0.571/0.097 / 0.534/0.106
     - 221, 134, 81 / 179, 111, 70
   * - ``p2_clk``
     - 1.467/0.265 / 1.356/0.300
     - 0.904/0.166 / 0.838/0.180
     - 0.587/0.106 / 0.544/0.116
     - 221, 134, 81 / 188, 114, 75
   * - ``p3_clk``
     - 1.290/0.257 / 1.178/0.261
     - 0.795/0.153 / 0.729/0.156
     - 0.518/0.095 / 0.475/0.101
     - 222, 135, 82 / 185, 113, 69
   * - ``cfg_clk``
     - 1.707/0.287 / 1.401/0.220
     - 1.054/0.159 / 0.868/0.137
     - 0.690/0.097 / 0.566/0.090
     - 199, 123, 77 / 152, 97, 63

The insertion delays are from ``make reports`` (``scripts/clock_report.tcl``,
without derates), and the slews from its ``pin_slew`` rows; release 2.0's slews
were measured by the same script on release 2.0's final database and extraction,
and its typical figure (145 ps) equals sign-off's 145.43 ps. Sign-off's clock-pin
slew at typical is 116.83 ps on release 3.0 (limit 135 ps). The bank data
registers clock 0.467 ns after the SRAMs at slow (release 2.0: 0.445 ns).

``clk``'s skew over its flops is 0.555 ns at slow, against 0.519 ns. The tree stage
balances towards the latest tenth of the sinks in steps of 0.2 ns, so a spread
under a step stays. The latest flop at slow is
``g_port[0].u_port.u_event_fifo.request_address0[2]``. Hold at fast is limited by an SRAM data
input (``g_port[3].u_port.u_event_fifo.u_bank0.u_macro/A_DIN[12]``, +0.009 ns in
sign-off), whose hold time of 0.33 ns at fast the ECO stage covered with a margin
of 0.05 ns in its own extraction.

.. list-table:: Setup at slow and hold at fast by group, without fill (ns, ``make fill-timing``)
   :header-rows: 1

   * - Group
     - Setup, 2.0 / 3.0
     - Hold, 2.0 / 3.0
   * - clk register to register
     - 1.016 / 1.151
     - 0.026 / 0.051
   * - port link inputs
     - 5.000 / 5.181
     - 0.578 / 0.578
   * - hit bus inputs
     - 2.766 / 2.847
     - 0.152 / 0.121
   * - output bus
     - 2.527 / 2.090
     - 0.366 / 0.428
   * - SRAM inputs
     - 5.826 / 5.580
     - 0.032 / 0.009
   * - SRAM outputs
     - 1.055 / 1.130
     - 1.956 / 1.973
   * - ring ports
     - 23.452 / 25.017
     - 0.291 / 0.379

Sign-off's worst setup, +0.855 ns at slow, is the clock-gating check of port 2's
prefetch slot gate, which none of the release commit's ``make fill-timing`` groups
covers. With the fill tied to ground, the worst setup of the covered groups is
+0.308 ns (a reset recovery in ``clk``) and the worst hold +0.034 ns. A group for
the clock-gate enables was added after the release commit (``scripts/worst_paths.tcl``)
and run on this layout's extraction with the fill tied to ground: +0.191 ns at
slow, against +0.855 ns without fill.

.. list-table:: Density with fill (%, ``make density``)
   :header-rows: 1

   * - Layer
     - Release 2.0
     - Release 3.0
     - Lowest window, 3.0
   * - Activ
     - 35.34
     - 37.29
     - 36.97
   * - Metal1
     - 40.80
     - 42.95
     - 41.66
   * - Metal2
     - 35.45
     - 38.65
     - 37.84
   * - Metal3
     - 35.83
     - 39.53
     - 37.49
   * - Metal4
     - 36.07
     - 39.71
     - 36.17
   * - Metal5
     - 37.30
     - 40.27
     - 35.15
   * - TopMetal1
     - 43.92
     - 47.63
     - 45.92
   * - TopMetal2
     - 0
     - 0
     - 0

View check on the recording build's views: every arc within tolerance at slow;
at typ and fast one arc outside, the setup of ``cfg_capture`` (rising) to
``cfg_clk``, 12.1 and 6.9 ps shorter in the model than in flat timing (flat
finds it at ``u_config_ring.ring[17]``, the model carries ``u_config_ring.ring[8]``'s
figure). The LEF check passed with release 2.0's pins in the slot.

Release build
-------------

A fresh clone of commit 7e08e38, with ``build`` linked to an empty folder under
``/var/cache`` and the thread count pinned at eight, ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``: exit 0 in 4,402 s
(tree 269 s, global route 203 s, detailed route 1,224 s, ECO 922 s). The routed,
fill, ECO and final databases and the final DEF are byte for byte the recording
build's, and the GDS differs from it only in its header's date.

::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    check_floorplan: all passed
    fill_timing: every group positive with the fill
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 2869 samples, 56 words and 7 framing errors through the ports, hit_ready up at clk edge 4 after reset
    check_lef: all passed
    ok   clk bank_data against sram slow func: 2.285 - 1.818 = +0.467 ns, at least -0.050 ns

Every project check of ``make signoff`` passed: the floorplan, the 512x64
exclusion, the chains, the fill and its bad inputs, timing with the fill, the
checks' own bad inputs (28 passed, 0 failed), scan shift, four-state, the LEF
against release 2.0's pins and the SRAM clock. Goals: ``die_area_um2`` 2,209,000,
``power_mw`` 11.359, ``clock_power_mw`` 4.529.

After ``make signoff``, on the same build folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make views``
     - 452 s
     - 26 views
   * - ``make check-views``
     - 140 s
     - fails: at slow every arc within the tolerance; at typ and fast, in both
       modes, the setup of ``cfg_capture`` (rising) to ``cfg_clk`` is outside
       (flat 1.8946, model 1.8825 ns at typ; 1.1192 against 1.1123 ns at fast),
       the same figures as on the recording build's views; LEF, pin orders and
       GDS passed
   * - ``make check-views-cases``
     - 68 s
     - 8 passed, 0 failed
   * - ``make density``
     - 301 s
     - ``density: PASS, 8 layers within their limits``; every figure as the
       recording build's (table above)
   * - ``make reports``
     - 248 s
     - clock reports at three corners and worst paths; the figures above
   * - ``make power-breakdown``, ``make check-power-cases``
     - 48 s, 19 s
     - parts add up to sign-off's 11.359 mW and 4.529 mW; every bad input
       refused
   * - ``make check-sim-cases``
     - 448 s
     - 6 passed, 0 failed (three scan-shift and three four-state bad inputs)
   * - ``make check-density-cases``
     - 13 s
     - 4 passed, 0 failed
   * - ``make floorplan-trial``
     - 5 s
     - the placed and globally routed figures of run 022's kept floorplan

One correction of the models was tried after the release build, on its layout at
typ in the functional mode and not committed: in the model session, each input's
checks were taken over every register with its own clock arrival, and the model's
value moved by the difference to the path that ranks first with the clock left
out, on the guess that ``write_timing_model`` ranks paths that way. It moved five
input checks, left the ``cfg_capture`` arc 12.1 ps short and put a hold arc of
``hit_data[8]`` 4.8 ps on the pessimistic side, so the guess was wrong and the
change was dropped. The cause inside the writer was not found.

