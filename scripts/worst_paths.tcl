# usage: CORNER=slow|typ|fast MODE=func|shift DATABASE=x.odb SPEF=x.spef|placement DELAY=max|min REPORT=x.txt openroad -exit scripts/worst_paths.tcl
# with MACRO_DIR, PLATFORM_DIR, SDC_FUNC and SDC_SHIFT as the Makefile exports them
foreach name {CORNER MODE DATABASE SPEF DELAY REPORT MACRO_DIR PLATFORM_DIR SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)]} {
        error "worst_paths: $name is not set"
    }
}

proc path_row {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    # the launching register's own output is no logic level
    if {![get_property [get_property $path_end startpoint] is_port]} {
        incr depth -1
    }
    return [format "%8.3f %3d  %s -> %s" $slack $depth $start $end]
}

# the worst paths of every path group, sorted together
proc report_group {out title paths count} {
    puts $out "## $title"
    if {![llength $paths]} {
        puts $out "   (no path)"
        return
    }
    set rows {}
    foreach path_end $paths {
        lappend rows [list [get_property $path_end slack] $path_end]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts $out [path_row [lindex $row 1]]
    }
}

set corner $::env(CORNER)
set mode $::env(MODE)
set delay $::env(DELAY)
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# one corner a session
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell.lib
set macro_libs [glob -nocomplain $::env(MACRO_DIR)/lib/*_$macro.lib]
if {![llength $macro_libs]} {
    error "worst_paths: no $corner views in $::env(MACRO_DIR)"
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

# groups
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {[llength $srams] != 8} {
    error "worst_paths: [llength $srams] SRAMs, expected 8"
}
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
    if {[get_property $cell ref_name] ne $macro_master} {
        lappend clk_flops $cell
    }
}
set ring_flops [all_registers -clock cfg_clk -cells]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
if {![llength $clock_gates]} {
    error "worst_paths: no clock gates"
}
set port_flops [all_registers -clock {p0_clk p1_clk p2_clk p3_clk} -cells]
set common [list -path_delay $delay -sort_by_slack]

set out [open $::env(REPORT) w]
puts $out "# worst $delay paths, $corner corner, $mode mode: slack ns, logic levels, start -> end"
report_group $out "ten worst" [find_timing_paths {*}$common -group_path_count 10 -endpoint_path_count 1] 10
set groups [list \
    "clk register to register" [list -from $clk_flops -to $clk_flops] \
    "clock gate enables" [list -to $clock_gates] \
    "port link inputs" [list -from [get_ports {p*_frame p*_lane*}]] \
    "port clock domains" [list -from $port_flops -to $port_flops] \
    "hit bus inputs" [list -from [get_ports {hit_valid hit_data*}]] \
    "hit bus output" [list -to [get_ports hit_ready]] \
    "output bus" [list -to [get_ports {out_valid out_data*}]] \
    "out_credit" [list -from [get_ports out_credit]] \
    "SRAM inputs" [list -to $srams] \
    "SRAM outputs" [list -from $srams] \
    "port clocks to clk" [list -from [get_clocks {p0_clk p1_clk p2_clk p3_clk}] -to [get_clocks clk]] \
    "clk to port clocks" [list -from [get_clocks clk] -to [get_clocks {p0_clk p1_clk p2_clk p3_clk}]] \
    "cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
    "clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
    "ring ports" [list -from [get_ports {cfg_in cfg_shift cfg_capture cfg_update}]] \
    "ring output" [list -to [get_ports cfg_out]] \
    "ring register to register" [list -from $ring_flops -to $ring_flops] \
    "resets" [list -from [get_ports {rst_n p*_rst_n cfg_rst_n}]] \
]
foreach {title filter} $groups {
    report_group $out $title [find_timing_paths {*}$common {*}$filter -group_path_count 1] 1
}
close $out
