set stage_input $::env(BASE_PNR)/6_final.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
set before [snapshot]

# the density fill and filler cells go first, since the new wires are not known until they are routed
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers

record_step 7_1_strip $before
write_db $eco_pnr/7_1_strip.odb
