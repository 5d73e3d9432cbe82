# slack of the ECO's new paths at one corner in one mode, on the ECO's final database and extraction
foreach name {CORNER MODE DATABASE SPEF REPORT PLATFORM_DIR MACRO_DIR SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)]} {
        error "new_paths: $name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell.lib
foreach lib [glob $::env(MACRO_DIR)/lib/*_$macro.lib] {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
read_spef $::env(SPEF)

set register spare_g43_flop1
set delay [dict get {slow max fast min} $corner]
set out [open $::env(REPORT) w]
proc path {out label args} {
    set paths [find_timing_paths {*}$args -path_delay $::delay -group_path_count 1]
    if {![llength $paths]} {
        error "new_paths: no path for $label"
    }
    set path [lindex $paths 0]
    puts $out [format "%-40s %-4s %-5s %-5s slack %7.3f  %s -> %s" $label $::corner $::mode $::delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$mode eq "func"} {
    path $out "out_credit to the register" -from [get_ports out_credit] -to [get_pins $register/D]
    path $out "register to the count" -from [get_pins $register/CLK] -to [get_pins {u_merger.credit_count*/D}]
    path $out "count to the count" -from [get_pins {u_merger.credit_count*/CLK}] -to [get_pins {u_merger.credit_count*/D}]
} else {
    path $out "shift into the register" -to [get_pins $register/SCD]
    path $out "shift out of the register" -from [get_pins $register/CLK] -to [get_pins {g_port[1].u_port.u_prefetch_queue.out_data[5]$_DFF_P_/SCD}]
}
close $out
