source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.5 [get_ports clk]
foreach n {0 1 2 3} {
    create_clock -name p${n}_clk -period 20.0 [get_ports p${n}_clk]
}
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional operation holds the test controls low, which keeps the reset synchronizers in the path and scan off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port links, both edges of the forwarded clock at its pin
foreach n {0 1 2 3} {
    set link [get_ports [list p${n}_frame p${n}_lane*]]
    set_input_delay -clock p${n}_clk -max 4.5 $link
    set_input_delay -clock p${n}_clk -min 1.0 $link
    set_input_delay -clock p${n}_clk -clock_fall -add_delay -max 4.5 $link
    set_input_delay -clock p${n}_clk -clock_fall -add_delay -min 1.0 $link
}

# local hit bus
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.4 [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core -max 3.4 [get_ports hit_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit_ready]

# output bus
set_input_delay {*}$core -max 3.8 [get_ports out_credit]
set_input_delay {*}$core -min 0.0 [get_ports out_credit]
set_output_delay {*}$core -max 3.8 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data*}]

# configuration ring
set ring [at_mean_arrival cfg_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {cfg_in cfg_shift cfg_capture cfg_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {cfg_in cfg_shift cfg_capture cfg_update}]
set_output_delay {*}$ring -max 20.0 [get_ports cfg_out]
set_output_delay {*}$ring -min 0.0 [get_ports cfg_out]

# scan data, a quarter of the chain clock's period
foreach {chain clock} {0 p0_clk 1 p1_clk 2 p2_clk 3 p3_clk 4 clk 5 clk 6 clk 7 cfg_clk} {
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
foreach reset {rst_n p0_rst_n p1_rst_n p2_rst_n p3_rst_n cfg_rst_n} {
    # a reset is asserted asynchronously and released through a reset_sync, so only its spread to the first stages is bounded
    set_max_delay 8.5 -ignore_clock_latency -from [get_ports $reset]
    # a reset is asserted asynchronously and released through a reset_sync, so it has no hold relation to any clock
    set_false_path -hold -from [get_ports $reset]
}

# clock domain crossings
foreach {launch capture} {
    p0_clk clk  p1_clk clk  p2_clk clk  p3_clk clk
    clk p0_clk  clk p1_clk  clk p2_clk  clk p3_clk
    cfg_clk p0_clk  cfg_clk p1_clk  cfg_clk p2_clk  cfg_clk p3_clk
    p0_clk cfg_clk  p1_clk cfg_clk  p2_clk cfg_clk  p3_clk cfg_clk
    cfg_clk clk  clk cfg_clk
} {
    # the clocks are asynchronous and every crossing is a Gray pointer, a synchronized handshake or a word held stable behind one, so the skew between its bits is bounded to one core period
    set_max_delay 8.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # the clocks are asynchronous, so a hold check between them has no meaning
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
