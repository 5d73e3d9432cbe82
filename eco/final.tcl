# step 7_final: antenna check, Metal1 to Metal4 fill drawn again, extraction at the three corners, and the
# netlist and chain list of the ECO
foreach name {ECO_PNR FLOW_SCRIPTS PLATFORM_DIR ECO_FILL_RULES} {
    if {![info exists ::env($name)]} {
        error "final: $name is not set"
    }
}
set eco_pnr $::env(ECO_PNR)
set stage_input $eco_pnr/7_2_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

check_placement -verbose
set antennas [check_antennas -report_file $eco_pnr/reports/7_final_antennas.txt]
puts "final: $antennas nets with antenna violations"
if {$antennas} {
    error "final: antenna violations on the edit nets, see reports/7_final_antennas.txt"
}

# fill only on the layers that the edit changed; Metal5 and TopMetal1 keep release 3.1's
set kept [llength [$block getFills]]
density_fill -rules $::env(ECO_FILL_RULES)
set drawn [expr {[llength [$block getFills]] - $kept}]
if {$drawn <= 0} {
    error "final: density_fill drew no fill on Metal1 to Metal4"
}
puts "final: $drawn Metal1 to Metal4 fill shapes drawn, $kept kept on Metal5 and TopMetal1"

write_db $eco_pnr/7_final.odb
write_def $eco_pnr/7_final.def

# extraction as in release 3.1's final stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_pnr/7_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_pnr/7_final_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $eco_pnr/7_final_min.spef

file copy -force $eco_pnr/7_1_chains.txt $eco_pnr/7_final_chains.txt
