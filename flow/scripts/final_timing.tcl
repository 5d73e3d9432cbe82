set stage_input $::env(PNR_DIR)/6_final.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
set constraints $::env(SDC_[string toupper $mode])
source $::env(FLOW_SCRIPTS)/constraints.tcl

read_spef -corner slow $::env(PNR_DIR)/6_final_max.spef
read_spef -corner fast $::env(PNR_DIR)/6_final_min.spef

set report $::env(PNR_DIR)/reports/6_timing_$mode.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

report_stage "final $mode"
puts [format "final %s: %d slew, %d capacitance, %d fanout violations" $mode {*}[electrical_violations]]
