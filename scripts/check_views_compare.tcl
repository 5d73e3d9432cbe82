#!/usr/bin/env tclsh
# usage: check_views_compare.tcl FLAT MODEL LABEL, with arc files written by check_views_timing.tcl

# A requirement or clock-to-output delay of the model may differ from flat timing by 40 ps. Given the same input
# edges and no drivers, the model comes within 0.1 ps of flat timing on setup, 19 ps on hold and 6 ps on
# clock-to-output at the slow corner. The rest is the driving cell at each clock pin, which sees the model's
# lumped pin capacitance at the chip top and the pin's RC network in flat timing, so the clock reaches the
# model up to 36 ps later (p1_clk and p2_clk at slow). Clock pin capacitance may differ by 0.5 fF, which is the
# rounding of the model.
set tolerance 0.040
set cap_tolerance 0.0005

lassign $argv flat_file model_file label
if {[llength $argv] != 3} {
    puts stderr "usage: check_views_compare.tcl FLAT MODEL LABEL"
    exit 2
}

proc read_arcs {path} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set arcs {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
            error "$path: unparsed line '$line'"
        }
        dict set arcs [lrange $line 0 4] [lindex $line 5]
    }
    close $handle
    if {![dict size $arcs]} {
        error "$path: no arcs"
    }
    return $arcs
}

set flat [read_arcs $flat_file]
set model [read_arcs $model_file]

# a positive difference is pessimistic for setup and hold requirements and the latest output, a negative one
# for the earliest output
set sense {setup 1 hold 1 output_max 1 output_min -1 through_max 1 through_min -1 clock_cap 1}
set misses {}
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    set class [lindex $key 0]
    if {![dict exists $sense $class]} {
        lappend misses "[join $key] : unknown class"
        continue
    }
    if {![dict exists $model $key]} {
        lappend misses [format "%-60s only in flat timing (%.4f)" [join $key] [dict get $flat $key]]
        continue
    }
    if {![dict exists $flat $key]} {
        lappend misses [format "%-60s only in the model (%.4f)" [join $key] [dict get $model $key]]
        continue
    }
    set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
    set limit [expr {$class eq "clock_cap" ? $cap_tolerance : $tolerance}]
    if {abs($difference) > $limit} {
        lappend misses [format "%-60s flat %9.4f model %9.4f difference %+.4f" [join $key] [dict get $flat $key] [dict get $model $key] $difference]
    }
    set signed [expr {$difference * [dict get $sense $class]}]
    dict lappend worst $class $signed
}

puts "$label: tolerance $tolerance ns, $cap_tolerance pF on clock pins"
puts [format "  %-12s %5s %14s %14s" class arcs optimistic pessimistic]
dict for {class values} $worst {
    puts [format "  %-12s %5d %+14.4f %+14.4f" $class [llength $values] [tcl::mathfunc::min {*}$values 0.0] [tcl::mathfunc::max {*}$values 0.0]]
}
foreach miss $misses {
    puts "  outside: $miss"
}
puts [format "%s %s: %d arcs compared, %d outside" [expr {[llength $misses] ? "FAIL" : "ok  "}] $label [dict size $flat] [llength $misses]]
exit [expr {[llength $misses] ? 1 : 0}]
