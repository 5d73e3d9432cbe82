set platform $::env(PLATFORM_DIR)

# slow for setup, slow and fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach {corner pattern} {slow *_slow_1p08V_125C.lib fast *_fast_1p32V_m55C.lib} {
    set macro_libs [lsort [glob -nocomplain $::env(MACRO_DIR)/lib/$pattern]]
    if {![llength $macro_libs]} {
        error "no $corner views in the derived macro set $::env(MACRO_DIR)"
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}

read_db $stage_input
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# repair sees propagated clocks and both test controls free, so that shift paths get hold repair at the functional clocks
proc read_repair_constraints {} {
    set ::clock_tree_built 1
    set ::constraints $::env(SDC_FUNC)
    uplevel #0 {source $::env(FLOW_SCRIPTS)/constraints.tcl}
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# sta's own fanout count crashes, so fanout is read from the report, with antenna diodes left out as sign-off does
proc electrical_violations {} {
    set report [file join $::env(PNR_DIR) reports fanout_violators.txt]
    file mkdir [file dirname $report]
    report_check_types -max_fanout -violators > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set fanout 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(?:\S+\s+)?\(VIOLATED\)} $line -> name limit count]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -quiet $name]}]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
                incr count -1
            }
        }
        if {$count > $limit} {
            incr fanout
        }
    }
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout]
}

proc report_stage {stage} {
    set setup_wns [sta::worst_slack -corner slow -max]
    set setup_tns [sta::total_negative_slack -corner slow -max]
    set hold_slow [sta::worst_slack -corner slow -min]
    set hold_fast [sta::worst_slack -corner fast -min]
    puts [format "%s: setup at slow WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns at slow, %.3f ns at fast" \
        $stage $setup_wns $setup_tns $hold_slow $hold_fast]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "%s: cell area %.0f um2, utilization %.1f%%" $stage $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    return [list $setup_wns $setup_tns [expr {min($hold_slow, $hold_fast)}]]
}
