set stage_input $::env(ECO_PNR)/7_5_hold.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
set before [snapshot]

# rerouted nets can break an antenna rule again
set route_arguments [list -output_drc $reports/7_final_drc.rpt -verbose 1]
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_arguments
}
puts "eco: [check_antennas -report_file $reports/7_final_antennas.txt] nets with antenna violations"

# filler cells and the density fill as release 1.1's final stage places them
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
density_fill -rules [file dirname $::env(FLOW_SCRIPTS)]/density_fill.json
if {![llength [$block getFills]]} {
    error "eco: density_fill placed no fill"
}

record_step 7_final $before
write_db $eco_pnr/7_final.odb
write_def $eco_pnr/7_final.def

# extraction drops the router's patches, so it comes after the database and DEF are written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_pnr/7_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_pnr/7_final_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $eco_pnr/7_final_min.spef
