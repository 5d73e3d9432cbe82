#!/usr/bin/env tclsh
# usage: check_macro_names.tcl FILE...   (Verilog netlist, DEF or GDS)

set withdrawn 512x64

proc gds_names {path} {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    set names {}
    set offset 0
    set size [string length $data]
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Sucuc length record type
        if {$length < 4} {
            error "$path: broken GDS record at byte $offset"
        }
        # STRNAME (6) names a structure, SNAME (18) and AREF use one
        if {$record == 6 || $record == 18} {
            lappend names [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] \0]
        }
        incr offset $length
        if {$record == 4} break
    }
    if {![llength $names]} {
        error "$path: no structure found, not a GDS file"
    }
    return $names
}

set failed 0
if {![llength $argv]} {
    puts stderr "usage: check_macro_names.tcl FILE..."
    exit 2
}
foreach path $argv {
    if {![file isfile $path]} {
        puts "FAIL $path: missing"
        set failed 1
        continue
    }
    if {[string match -nocase *.gds $path]} {
        set hits [lsearch -all -inline [gds_names $path] *$withdrawn*]
    } else {
        set handle [open $path]
        set hits [regexp -all -inline "\[A-Za-z0-9_\]*$withdrawn\[A-Za-z0-9_\]*" [read $handle]]
        close $handle
    }
    if {[llength $hits]} {
        puts "FAIL $path: [llength $hits] names of the withdrawn $withdrawn shape, first [lindex $hits 0]"
        set failed 1
    } else {
        puts "ok   $path: no $withdrawn name"
    }
}
exit $failed
