# usage: CORNER=slow|typ|fast MODE=func|shift DATABASE=x.odb SPEF=x.spef|placement REPORT=x.csv openroad -exit scripts/clock_report.tcl
# with MACRO_DIR, PLATFORM_DIR, SDC_FUNC and SDC_SHIFT as the Makefile exports them
foreach name {CORNER MODE DATABASE SPEF REPORT MACRO_DIR PLATFORM_DIR SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)]} {
        error "clock_report: $name is not set"
    }
}
proc report_group {out clock kind values} {
    set sorted [lsort -real -index 0 $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + [lindex $value 0]}]
    }
    lassign [lindex $sorted 0] low earliest
    lassign [lindex $sorted end] high latest
    puts $out [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%s,%s" $clock $kind [llength $sorted] \
        $low $high [expr {$sum / [llength $sorted]}] [expr {$high - $low}] $earliest $latest]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# one corner a session
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell.lib
set macro_libs [glob -nocomplain $::env(MACRO_DIR)/lib/*_$macro.lib]
if {![llength $macro_libs]} {
    error "clock_report: no $corner views in $::env(MACRO_DIR)"
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc
if {$::env(SPEF) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

# nominal delays: the derates of the constraints are left out of insertion delay
unset_timing_derate

set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set out [open $::env(REPORT) w]
puts $out [format "# clock insertion delay, %s corner, %s mode, ns; arrival of the active edge at each sink, less the edge time; the pin_slew rows give the transition at the clock pins instead" $corner $mode]
puts $out "clock,sink_kind,sinks,min,max,mean,spread,earliest,latest"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set sinks [all_registers -clock $name -clock_pins]
    if {![llength $sinks]} {
        error "clock_report: clock $name has no sinks"
    }
    set all {}
    foreach kind {flop sram bank_data} {
        set values {}
        foreach pin $sinks {
            set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master}]
            if {$is_macro != ($kind eq "sram")} continue
            # the registers that take the SRAMs' read data, whose clock against the SRAMs' sets the read path's slack
            if {$kind eq "bank_data" && ![string match *u_event_fifo.bank_data* [get_full_name $pin]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                error "clock_report: no arrival at [get_full_name $pin]"
            }
            # a falling-edge sink sees the edge half a period later
            if {$arrival >= 0.5 * $period} {
                set arrival [expr {$arrival - 0.5 * $period}]
            }
            if {$arrival < 0.0 || $arrival >= 0.4 * $period} {
                error "clock_report: latency $arrival ns at [get_full_name $pin] cannot be told from the edge time"
            }
            lappend values [list $arrival [get_full_name $pin]]
            if {$kind ne "bank_data"} {
                lappend all [list $arrival [get_full_name $pin]]
            }
        }
        if {![llength $values]} continue
        report_group $out $name $kind $values
    }
    report_group $out $name all $all

    # transition at every clock pin, the larger of rise and fall, in place of an arrival
    set slews {}
    foreach pin $sinks {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "clock_report: no slew at [get_full_name $pin]"
        }
        lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
    }
    report_group $out $name pin_slew $slews
}
close $out
