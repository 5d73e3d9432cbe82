Run 011: balancing the clk tree
================================

The clock report (``scripts/clock_report.tcl``) on the final layout of run 010
measured where the 0.72 ns of clk skew that sign-off reports at typical comes
from. It reads the arrival of the active edge at every clk sink, without the
constraints' derates, one corner a session:

.. list-table::
   :header-rows: 1

   * - clk, final layout of run 010
     - slow
     - typical
   * - flops: earliest, latest, spread (ns)
     - 1.938, 2.658, 0.720
     - 1.221, 1.689, 0.468
   * - SRAM clock pins: earliest, latest, spread (ns)
     - 2.325, 2.699, 0.374
     - 1.463, 1.713, 0.250
   * - earliest and latest sink at typical
     - ``u_config_ring.snapshot[200]``
     - ``g_port[3].u_port.u_prefetch_queue.g_slot[0].entry[10]``

The flops alone spread by 0.72 ns at slow, so the skew comes from the tree and
not from the SRAMs' clock pins. Tracing each flop's clock back to its gate on the
database of the tree stage showed two causes. The builder balances the gated
branches only coarsely: the clock pins of the 45 sg13g2_slgcp_1 gates of clk
arrive between 1.14 and 2.08 ns at slow, and the sinks behind the snapshot gate
came first (2.16 to 2.47 ns) while the prefetch queues of port 3 came last (2.73
to 2.77 ns). The builder also hangs single sinks on nets above the leaves, next to
the leaf buffers of their cluster, which makes them one buffer early::

    2.266 u_config_ring.snapshot[288]$_DFF_P_/CLK   on clknet_4_2_0_u_config_ring.snapshot_clk
    2.275 clkbuf_leaf_23_u_config_ring.snapshot_clk/A   same net

Attempts, each from the stitched database of run 010, judged at the tree stage
and at global route:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk spread at slow, tree stage
     - Setup WNS, tree / global route (ns)
     - Hold WNS at fast, global route (ns)
     - Result
   * - builder alone (run 010)
     - 0.646
     - +0.602 / +0.425
     - -0.028
     - reference
   * - builder with ``-balance_levels``
     - 0.646
     - +0.602 / not run
     -
     - same tree, the option changed nothing here
   * - own balancing, step 0.10 ns, target renewed each pass
     - 0.143
     - +0.414 / not run
     -
     - the target rose with each pass (2.94 to 3.61 ns), 1,417 buffers: dropped
   * - own balancing, step 0.15 ns, fixed target, SRAMs included
     - 0.171
     - +0.650 / +0.549
     - -0.146
     - stopped at the global-route floor
   * - as above, SRAMs left out of the target
     - 0.161
     - -0.077 / not run
     -
     - branches that hold SRAMs were delayed with the flops, and the SRAM read
       path lost 0.6 ns: dropped
   * - fixed target, SRAMs included, hold repaired again after the reroute
     - 0.171
     - +0.650 / +0.549
     - +0.031
     - taken

The balancing (``flow/scripts/clock_balance.tcl``, called by the tree stage
before repair) walks the tree from the root at slow and delays by one
sg13g2_buf_4 every branch, and every group of sinks on a net above the leaves,
that is early on the latest sink by 0.15 ns or more. The step lies above one
buffer's delay, so that no branch overtakes the target. It converged in six
passes and added 186 buffers (about 1,300 um2)::

    clock balance clk pass 1: sinks from 2.266 to 2.944 ns, spread 0.678 ns
    clock balance clk pass 6: sinks from 2.795 to 2.975 ns, spread 0.180 ns
    clock balance clk: 186 buffers added

The SRAMs stay in the target. Their clock comes through a tree of its own that
the builder pads with sg13g2_buf_16 delay buffers, and the read path from the
SRAM to the bank data register is the design's tightest, so delaying the flops
towards the SRAMs' clock helped it: setup at global route rose from +0.425 to
+0.549 ns.

The first global route of the balanced tree met hold after repair (+0.031 ns in
the repair's own view) but read -0.147 ns at fast once the moved cells were
rerouted: legalization after repair moved cells by up to 65.7 um in the channel
between the SRAM rows, around port 2's FIFO. The global route stage now repairs
hold again on the new routes, at most twice, which inserted 22 more buffers for
35 endpoints::

    grt: hold WNS -0.147 ns after the reroute
    grt: hold WNS 0.031 ns after the reroute
    grt: setup at slow WNS 0.549 ns, TNS 0.000 ns; hold WNS 0.067 ns at slow, 0.031 ns at fast

The final figures of the balanced tree are those of the clean rebuild, run 012.
