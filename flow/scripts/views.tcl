set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# one corner a session, so each timing model gets its own corner's delays
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set spef [dict get {slow 6_final_max.spef typ 6_final.spef fast 6_final_min.spef} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach lib [lsort [glob $::env(MACRO_DIR)/lib/*_$macro.lib]] {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(PNR_DIR)/$spef

set ::clock_tree_built 1
source $::env(SDC_FUNC)

# ideal input edges: the driving cell of the block's own constraints would otherwise be counted into every arc of the model
set_input_transition 0 [all_inputs]

write_timing_model -library_name palila_rdm_$corner $views/palila_rdm_$corner.lib

# the corner-free views once, with the slow session
if {$corner eq "slow"} {
    write_abstract_lef $views/palila_rdm.lef
    write_verilog $views/palila_rdm.v
}
