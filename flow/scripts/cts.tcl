set stage_input $::env(PNR_DIR)/3_4_stitch.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
set constraints $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/constraints.tcl

# a buffer at each scan port, which stitching connected after buffer_ports had run, and at both test controls,
# which buffer_ports skips under case analysis. insert_buffer crashes when it has to make up the name itself.
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*] scan_out[*] scan_en test_mode}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name port_buffer
    } else {
        set net [[$block findBTerm $name] getNet]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $port -buffer_name port_buffer
    }
}

# scan_en reaches every flop and test_mode every reset bypass, and repair skips nets under case analysis,
# so both are buffered here with the controls free
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
source $::env(FLOW_SCRIPTS)/constraints.tcl

# the falling-edge capture flops of each link take their clock through an inverter, and a copy of it
# beside each flop keeps the inverter out of the tree
repair_clock_inverters

# clock gates at the centre of their sinks, so that the ungated tree ends at the gates and each gated subtree is short
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
place_clock_gates
detailed_placement

# IHP's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most. Trunks are buffered every
# 250 um: a buf_4 at the slow corner drives 250 um of clock wire (2.5 ohm and 0.145 fF a micron) and the next
# buffer's input within 0.2 ns of slew. Dummy loads are left out, since each one switches in every cycle.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 250 \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts

detailed_placement

read_repair_constraints
estimate_parasitics -placement
split_clock_fanout 8
remove_sram_padding
remove_latency_padding clk
estimate_parasitics -placement

# leaves sized to their load: 0.2 ns of slew at slow gave up to 145 ps at typical once routed (release 2.0, run 020),
# so 0.16 ns aims at about 120 ps, under the 135 ps limit
size_clock_buffers 0.16
report_clock_buffers "cts sized"
write_db $::env(PNR_DIR)/4_0_tree.odb

# early branches delayed towards the latest tenth of the sinks, not the latest, so that a few late sinks don't pad the rest
foreach clock {clk cfg_clk} {
    balance_clock $clock 0.2 8 0.9
}
hold_bank_data_behind_sram 0.0 3
detailed_placement
estimate_parasitics -placement
limit_clock_slew 0.16
detailed_placement
estimate_parasitics -placement
report_clock_buffers "cts balanced"
report_stage "cts before repair"

repair_timing -setup_margin 0.1 -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "cts"
puts [format "cts: %d slew, %d capacitance, %d fanout violations" {*}[electrical_violations]]

write_db $::env(PNR_DIR)/4_1_cts.odb
