set stage_input $::env(PNR_DIR)/3_1_gpl.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set constraints $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/constraints.tcl

estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports
repair_design

write_db $::env(PNR_DIR)/3_2_resize.odb
