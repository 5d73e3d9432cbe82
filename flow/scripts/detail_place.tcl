set stage_input $::env(PNR_DIR)/3_2_resize.odb
source $::env(FLOW_SCRIPTS)/load.tcl

detailed_placement

# a diode beside each SRAM input and each gate on an SRAM output, placed while the rows still have room beside the
# SRAMs' pins; the tree and the repairs then place around them
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
macro_diodes::add macro_diode
detailed_placement
global_connect
macro_diodes::check dpl

optimize_mirroring
check_placement -verbose

# every cell now sits on the rails
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(PNR_DIR)/3_3_dpl.odb
write_def $::env(PNR_DIR)/3_3_dpl.def
