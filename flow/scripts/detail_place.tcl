set stage_input $::env(PNR_DIR)/3_2_resize.odb
source $::env(FLOW_SCRIPTS)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# every cell now sits on the rails
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(PNR_DIR)/3_3_dpl.odb
write_def $::env(PNR_DIR)/3_3_dpl.def
