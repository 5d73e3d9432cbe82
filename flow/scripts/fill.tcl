set stage_input $::env(PNR_DIR)/5_2_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# plain fill only, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(PNR_DIR)/6_1_fill.odb

# extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the rules are nominal, and sign-off takes 1.12 and 0.88 of their capacitance as maximum and minimum RC
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(PNR_DIR)/6_1_fill_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(PNR_DIR)/6_1_fill_min.spef
