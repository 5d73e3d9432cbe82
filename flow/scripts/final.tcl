set stage_input $::env(PNR_DIR)/6_2_eco.odb
source $::env(FLOW_SCRIPTS)/load.tcl

global_connect

# antenna repair legalizes the diodes it adds and leaves the cells beside them placed, no longer fixed, so the
# spare cells are fixed again; the floorplan check holds their places to the reference
set refixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr refixed
    }
}
puts "final: $refixed spare cells fixed again"

check_placement -verbose
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
macro_diodes::check final
report_design_area
puts "final: [check_antennas -report_file $::env(PNR_DIR)/reports/6_final_antennas.txt] nets with antenna violations"

# metal fill to the kit's density rules, Metal1 to TopMetal1; the SRAMs' obstructions keep it off their
# Metal1 to Metal4, and TopMetal2 stays the chip's
density_fill -rules [file dirname $::env(FLOW_SCRIPTS)]/density_fill.json
set fill_count [llength [[ord::get_db_block] getFills]]
if {!$fill_count} {
    error "final: density_fill placed no fill"
}
puts "final: $fill_count fill shapes"

write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def

# extraction drops the router's patches, so it comes after the database and DEF are written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/6_final.spef

# the rules are nominal, and sign-off takes 1.12 and 0.88 of their capacitance as maximum and minimum RC
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(PNR_DIR)/6_final_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(PNR_DIR)/6_final_min.spef
