# ECO 2 edit list: spare cells of group 43 reconnected, no cell added, removed, moved or resized

# credit register r: spare flop on the ungated clk leaf it left, at the far end of the out_credit wire
set register spare_g43_flop1
connect $register CLK clknet_leaf_32_clk_regs
connect $register D net8830
connect $register Q eco_credit_return

# the count's readers of out_credit read r
connect _26432_ A eco_credit_return
connect _26441_ B1 eco_credit_return

# credit_count[1] resets to 1: its flop holds the inverse, with an inverter before D and one after Q
connect spare_g43_inv0 A _01412_
connect spare_g43_inv0 Y eco_count1_next
connect {u_merger.credit_count\[1\]$_DFFE_PN0P_} D eco_count1_next
connect {u_merger.credit_count\[1\]$_DFFE_PN0P_} Q eco_count1_stored
connect spare_g43_inv1 A eco_count1_stored
connect spare_g43_inv1 Y {u_merger.credit_count\[1\]}

# the scan path behind credit_count[1] keeps the stored bit
connect hold13639 A eco_count1_stored

# ceiling 10 in place of 8: _26441_ gates the increment with (A1 | A2), A1 being _01261_, the inverse of
# count[3] held by its flop. A2 was count[2] | count[1] | count[0] (count != 8) and becomes
# count[2] | count[0] | !count[1] (count != 10).
connect spare_g43_nor0 A {u_merger.credit_count\[2\]}
connect spare_g43_nor0 B {u_merger.credit_count\[0\]}
connect spare_g43_nor0 Y eco_ceiling_low
connect spare_g43_nand0 A eco_ceiling_low
connect spare_g43_nand0 B {u_merger.credit_count\[1\]}
connect spare_g43_nand0 Y eco_ceiling
connect _26441_ A2 eco_ceiling

# r joins clk chain 4 between two prefetch queue registers beside group 43
set chain_before {g_port\[1\].u_port.u_prefetch_queue.g_slot\[2\].entry\[17\]$_DFF_P_}
set chain_after {g_port\[1\].u_port.u_prefetch_queue.out_data\[5\]$_DFF_P_}
connect $register SCD {g_port\[1\].u_port.u_prefetch_queue.g_slot\[2\].entry\[17\]}
connect $chain_after SCD eco_credit_return
