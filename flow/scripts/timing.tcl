set stage_input $::env(PNR_DIR)/3_3_dpl.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set mode $::env(MODE)
set constraints $::env(SDC_[string toupper $mode])
source $::env(FLOW_SCRIPTS)/constraints.tcl

estimate_parasitics -placement

set report $::env(PNR_DIR)/reports/3_timing_$mode.txt
file mkdir [file dirname $report]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end -digits 3 >> $report
# worst endpoints, one line each
set summary [open $::env(PNR_DIR)/reports/3_timing_${mode}_worst.txt w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack > 0.5} break
    puts $summary [format "%8.3f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "timing %s at slow: WNS %.3f ns, TNS %.3f ns" $mode $wns $tns]
