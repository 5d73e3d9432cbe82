set stage_input $::env(ECO_PNR)/7_4_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# the routed ECO extracted as release 1.1's fill stage does; extraction drops the router's patches, so this
# session writes no database
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_PNR)/7_4_route_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_PNR)/7_4_route_min.spef
