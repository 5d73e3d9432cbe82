set stage_input $::env(ECO_PNR)/7_3_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/common.tcl
set before [snapshot]

reroute [nets_of [eco_cells]]

record_step 7_4_route $before
write_db $eco_pnr/7_4_route.odb
