set stage_input $::env(BASE_PNR)/6_final.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
source [file dirname [info script]]/common.tcl
read_repair_constraints
read_spef -corner slow $::env(BASE_PNR)/6_final_max.spef
read_spef -corner fast $::env(BASE_PNR)/6_final_min.spef
report_stage "release 1.1"

# hold slack of every endpoint within 1 ns of failing, at each corner, for the ECO's hold step to compare with
set handle [open $eco_pnr/base_hold.txt w]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 1.0 -group_path_count 100000 -endpoint_path_count 1] {
        puts $handle [format "%s %s %.4f" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $handle
puts "eco: [llength [split [string trim [read [set handle [open $eco_pnr/base_hold.txt]]]] \n]] endpoint slacks of release 1.1"
close $handle
