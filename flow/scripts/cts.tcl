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

# IHP's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most and the root is buffered every 100 um.
# Given buf_16 in the list, the builder used it for every buffer, so the tree takes buf_4 and buf_8 only.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -repair_clock_nets
report_cts

detailed_placement

read_repair_constraints
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
balance_clock clk 0.15 8
report_stage "cts before repair"

repair_timing -setup_margin 0.1 -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "cts"
puts [format "cts: %d slew, %d capacitance, %d fanout violations" {*}[electrical_violations]]

write_db $::env(PNR_DIR)/4_1_cts.odb
