Run 029: release 3.2, release build of commit b7ea1c7
====================================================

Commit b7ea1c7 holds release 3.1's sources and flow, the ECO 2 stage, its patches
and its sign-off level, and the record that run 028 wrote. This is the release
build of release 3.2: ``make signoff`` builds release 3.1 from synthesis to GDS,
signs it off, runs its checks, then builds the ECO on its final database and
signs that off with its own checks.

Build
-----

A fresh clone of commit b7ea1c7, with ``build`` linked to an empty folder under
``/var/cache`` and eight threads, ran each command once:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
     - 6,867 s
     - exit 0; SIGNOFF PASS for ``palila_rdm`` and for ``palila_rdm_eco2`` (below),
       and every project check of both levels passed
   * - ``make views``, ``make check-views``, ``make check-views-cases``
     - 332, 103, 53 s
     - release 3.1's 26 views; ``check_views: all passed``; 8 passed, 0 failed
   * - ``make eco-views``, ``make eco-check-views``, ``make eco-check-views-cases``
     - 360, 109, 64 s
     - release 3.2's 26 views with its chain list; ``check_views: all passed``
       (592 functional and 597 shift arcs per corner, none outside the
       tolerance, largest difference 1.4 ps); 8 passed, 0 failed
   * - ``make density``, ``make eco-density``
     - 230, 233 s
     - ``density: PASS, 8 layers within their limits`` for both
   * - ``make reports``, ``make eco-reports``
     - 221, 183 s
     - clock reports and worst paths of both layouts (tables below)
   * - ``make power-breakdown``, ``make eco-power-breakdown``
     - 45, 45 s
     - release 3.2: parts add up to sign-off's 11.526 mW and 4.698 mW
   * - ``make eco-compare-models``
     - 1 s
     - every arc in both releases' models (below)
   * - ``make eco-mask-list-cases``
     - 25 s
     - 9 passed, 0 failed
   * - ``make check-floorplan-cases``, ``make check-spare-leaves-cases``
     - 116, 30 s
     - 24 passed, 0 failed; 15 passed, 0 failed (the edit list's cases among them)
   * - ``make check-sim-cases``, ``make check-density-cases``
     - 341, 11 s
     - 7 passed, 0 failed; 4 passed, 0 failed
   * - ``make check-base-layers``, ``make check-base-layers-cases``
     - 634, 239 s
     - ``check_base_layers: all passed`` on release 3.1's layout; 4 passed
   * - ``make eco-picture``
     - 5 s
     - ``runs/eco2_edit.png``, byte for byte the committed picture

Release 3.1's final database and DEF are byte for byte those of run 027, and
release 3.2's are byte for byte those of run 028's development build.

::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_rdm_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed, 174 s
    PASS  drc          3 of 3 items passed, 589 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=11.526 period_ns=8.5 setup_slack_ns=0.82648 hold_slack_ns=0.008986 ...

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules out.

Project checks of release 3.2
-----------------------------

::

    ok   spares_used        edit_spares.txt: 5 spare cells connected by the edit, register spare_g43_flop1
    ok   spare_outputs      no gate output, flop output or diode of the 1108 spare cells outside the edit list on a net, ...
    check_floorplan: all passed
    ok   spare_g43_flop1 edit flop on chain 4, flop 958 of 1023, between g_port\[1\]...g_slot\[2\].entry\[17\]$_DFF_P_ and g_port\[1\]...out_data\[5\]$_DFF_P_
    ok   chain4_length  1023 flops, 1023 planned
    check_chains: all passed
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 2869 samples, 56 words and 7 framing errors through the ports, hit_ready up at clk edge 4 after reset
    ok   lef_release_3.1 .../eco2/views/palila_rdm.lef equals .../views/palila_rdm.lef below the first line
    ok   clk all slow func: mean 2.244 ns over 3075 sinks, release 3.1 2.225 ns, difference +0.019 ns, limit 0.100 ns
    ok   clk all fast func: mean 0.903 ns over 3075 sinks, release 3.1 0.897 ns, difference +0.006 ns, limit 0.100 ns
    ok   clk bank_data against sram slow func: 2.292 - 1.802 = +0.490 ns, at least -0.050 ns
    ok   register         spare_g43_flop1 leaf clkbuf_leaf_32_clk_regs on clknet_leaf_32_clk_regs, from port clk through 15 buffers and inverters (0 inverting), no clock gate
    fill_timing: every group positive with the fill
    mask_list: pass, 42 layers compared in 147 s, 11 differ on 7 masks: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

The four-state simulation passed on the patched RTL, its synthesis and the ECO's
final netlist.

Masks
-----

.. list-table::
   :header-rows: 1

   * - Mask
     - Layers that differ (XOR area, um2)
   * - Metal1
     - drawing (10.5), fill (57.1)
   * - Via1
     - drawing (1.3)
   * - Metal2
     - drawing (53.9), fill (479.8)
   * - Via2
     - drawing (3.0)
   * - Metal3
     - drawing (293.8), fill (931.8)
   * - Via3
     - drawing (0.9)
   * - Metal4
     - drawing (386.9), fill (5,558.1)

Every other layer of the GDS, Activ and GatPoly fill included, equals release
3.1's. The fill is drawn again on the whole of Metal1 to Metal4, so those masks
change away from the edit as well.

Edit nets
---------

``make eco-edit-nets`` on run 028's DEF, which is byte for byte this build's (wire length in um by layer):

.. list-table::
   :header-rows: 1

   * - Net
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Total
   * - ``net8830`` (pin buffer to r.D)
     - 26.9
     - 2.9
     - 247.0
     - 881.2
     - 1,158.0
   * - ``eco_credit_return`` (r.Q to the count and the chain)
     - 3.4
     - 58.4
     - 56.0
     - 1.3
     - 119.0
   * - ``u_merger.credit_count[1]``, ``eco_count1_stored``, ``eco_count1_next``,
       ``_01412_`` (the inverted bit)
     - 20.6
     - 71.5
     - 330.3
     - 134.4
     - 556.8
   * - ``eco_ceiling``, ``eco_ceiling_low``, ``_01952_``,
       ``u_merger.credit_count[0]``, ``u_merger.credit_count[2]`` (ceiling 10)
     - 0.8
     - 78.8
     - 311.0
     - 99.5
     - 490.1
   * - the chain predecessor's net, the clock leaf and the two tie nets
     - 0
     - 21.3
     - 81.9
     - 0
     - 103.1
   * - all 15
     - 51.7
     - 232.9
     - 1,026.1
     - 1,116.4
     - 2,427.0

Timing
------

Worst slack of each path group (ns), release 3.1 beside release 3.2, from ``make
reports`` and ``make eco-reports``:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at slow, 3.1
     - Setup at slow, 3.2
     - Hold at fast, 3.1
     - Hold at fast, 3.2
   * - clk register to register
     - +1.289
     - +1.203
     - +0.045
     - +0.032 (shift into the register)
   * - clock gate enables
     - +0.914
     - +0.826
     - +0.183
     - +0.182
   * - out_credit
     - +2.232
     - +3.103
     - +0.249
     - +0.146
   * - SRAM inputs
     - +5.650
     - +5.648
     - +0.009
     - +0.009
   * - hit bus inputs
     - +2.709
     - +2.707
     - +0.108
     - +0.107
   * - every other group
     - unchanged
     - unchanged within 1 ps
     - unchanged
     - unchanged

The worst setup path now starts at ``credit_count[1]``, whose functional loads
are behind its new inverter in group 43, 80 um away, and ends at a prefetch queue
clock gate through the grant logic.

New paths (``make eco-new-paths``):

::

    out_credit to the register     fast func  min   slack   0.146
    register to the count          fast func  min   slack   0.316
    shift into the register        fast shift min   slack   0.032
    shift out of the register      fast shift min   slack   0.203
    out_credit to the register     slow func  max   slack   3.103
    register to the count          slow func  max   slack   5.839
    shift into the register        slow shift max   slack  38.972
    shift out of the register      slow shift max   slack  38.442

Power, drop, clocks and density
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Power on the workload run, typical
     - 11.521 mW
     - 11.526 mW
   * - Clock trees
     - 4.696 mW
     - 4.698 mW
   * - Static IR drop
     - 0.118%
     - 0.118%
   * - ``clk`` mean latency, slow and fast
     - 2.225, 0.897 ns
     - 2.244, 0.903 ns
   * - Clock-pin slew at typical
     - 115.97 ps
     - 115.97 ps
   * - ``clk`` skew at slow
     - 0.604 ns
     - 0.604 ns
   * - Densities with fill, Activ, GatPoly, Metal1 to Metal5, TopMetal1 (%)
     - 38.94, 19.05, 42.79, 38.43, 39.51, 39.52, 39.92, 46.24
     - 38.94, 19.05, 42.79, 38.43, 39.51, 39.51, 39.92, 46.24

Timing models
-------------

``make eco-compare-models`` found every arc in both releases' twelve models. The
largest difference of every model is the ``out_credit`` setup arc, -0.986 ns at
slow, -0.602 ns at typical and -0.400 ns at fast, which asks less of the chip
side; its hold arc grows by up to +0.215 ns (slow). Every other pin group changes
by less than 0.014 ns, the ``clk`` insertion by +0.008 ns.
