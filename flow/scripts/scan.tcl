set platform $::env(PLATFORM_DIR)
set pnr $::env(PNR_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::env(MACRO_DIR)/lef/*.lef]] {
    read_lef $lef
}
source $::env(FLOW_SCRIPTS)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# synthesized netlist, counted before anything is removed
set block [ord::get_db_block]
set counts [dict create cells 0 macros 0 buffers 0 inverter_pairs 0 ties 0 logic 0]
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts cells
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
        continue
    }
    if {[string match sg13g2_tie* $name]} {
        dict incr counts ties
        continue
    }
    # an inverter that only feeds inverters acts as a buffer
    if {[string match sg13g2_inv_* $name]} {
        set output [$inst findITerm Y]
        set sinks [[$output getNet] getITerms]
        set feeds_inverters [expr {[llength $sinks] > 1 && [llength [[$output getNet] getBTerms]] == 0}]
        foreach sink $sinks {
            if {$sink ne $output && ![string match sg13g2_inv_* [[[$sink getInst] getMaster] getName]]} {
                set feeds_inverters 0
            }
        }
        if {$feeds_inverters} {
            dict incr counts inverter_pairs
            continue
        }
    }
    dict incr counts logic
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
puts [format "synthesized: %d cells, %d macros, %d buffers, %d inverters as buffers, %d ties" \
    [dict get $counts cells] [dict get $counts macros] [dict get $counts buffers] \
    [dict get $counts inverter_pairs] [dict get $counts ties]]
puts [format "synthesized logic: %d cells, %.0f um2" [dict get $counts logic] $logic_area]
set report [open $pnr/synth_cells.txt w]
dict for {key value} $counts {
    puts $report "$key $value"
}
puts $report [format "logic_area_um2 %.1f" $logic_area]
close $report

# synthesis buffers go, placement repair rebuffers
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# one tie cell for each load
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# scan flops in place; chains are stitched after placement
scan_replace

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $name]} {
        incr flops
        if {[string match sg13g2_sdf* $name]} {
            incr scan_flops
        }
    }
}
puts "scan flops: $scan_flops of $flops"
if {$scan_flops != $flops} {
    error "[expr {$flops - $scan_flops}] flops have no scan twin"
}

write_db $pnr/2_1_scan.odb
