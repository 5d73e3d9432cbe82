set platform $::env(PLATFORM_DIR)
set macro_libs [lsort [glob -nocomplain $::env(MACRO_DIR)/lib/*_slow_1p08V_125C.lib]]
if {![llength $macro_libs]} {
    error "no derived macro set in $::env(MACRO_DIR)"
}

# slow corner only: setup is judged there
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
    read_liberty $lib
}

if {[info exists stage_input]} {
    read_db $stage_input
}
