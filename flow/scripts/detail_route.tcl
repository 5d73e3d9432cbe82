set stage_input $::env(PNR_DIR)/5_1_grt.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(PNR_DIR)/reports
file mkdir $reports

if {![grt::have_routes]} {
    error "no global route in [file tail $stage_input]"
}

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
set route_arguments [list \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $reports/5_2_route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_arguments

# antennas the routes made longer than their guides, at most three rounds
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "detail_route: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/5_2_antennas.txt

set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers DRC markers"
report_design_area

write_db $::env(PNR_DIR)/5_2_route.odb
