set stage_input $::env(ECO_PNR)/7_2_edit.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/common.tcl
set before [snapshot]

place_only [eco_cells]

record_step 7_3_place $before
write_db $eco_pnr/7_3_place.odb
