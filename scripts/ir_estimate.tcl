# usage: DATABASE=x.odb REPORT=x.txt openroad -exit scripts/ir_estimate.tcl, after the tree or global route
# Static drop on each rail at slow (1.08 V), fed at every TopMetal1 supply pin, with the tool's default switching
# activity: a figure to compare grids before routing, not sign-off's, which uses the workload's activity.
set stage_input $::env(DATABASE)
source $::env(FLOW_SCRIPTS)/load_corners.tcl
estimate_parasitics -placement

set handle [open $::env(REPORT) w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.08 : 0.0}]
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file [file rootname $::env(REPORT)]_$net.csv
    set worst 0.0
    set nodes 0
    set source [open [file rootname $::env(REPORT)]_$net.csv]
    gets $source
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            error "ir_estimate: unread line of the $net voltages: $line"
        }
        set drop [expr {$net eq "VDD" ? 1.08 - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        incr nodes
    }
    close $source
    if {!$nodes} {
        error "ir_estimate: no node voltages of $net"
    }
    puts $handle [format "%s worst drop %.2f mV, %.3f%% of 1.08 V" $net [expr {1000.0 * $worst}] [expr {100.0 * $worst / 1.08}]]
}
close $handle
