# earliest arrivals on the out_credit path and clock arrivals at the candidate leaves, fast corner alone, on
# release 3.1's final database and extraction
foreach name {PNR_DIR ECO_PNR MACRO_DIR PLATFORM_DIR SDC_FUNC} {
    if {![info exists ::env($name)]} {
        error "arrival: $name is not set"
    }
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_libs [glob -nocomplain $::env(MACRO_DIR)/lib/*_fast_1p32V_m55C.lib]
if {![llength $macro_libs]} {
    error "arrival: no fast views in $::env(MACRO_DIR)"
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(PNR_DIR)/6_final_min.spef

set block [ord::get_db_block]
set report [open $::env(ECO_PNR)/reports/arrival_fast.txt w]
set radius 300.0

proc ns {value} {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return "none"
    }
    return [format %.3f $value]
}

proc pin_row {out pin} {
    set inst [get_cells -of_objects $pin]
    puts $out [format "  %-48s %-22s rise %6s fall %6s slack %6s" [get_full_name $pin] [get_property $inst ref_name] \
        [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_min_fall]] [ns [get_property $pin slack_min]]]
}

# the input path: the port, its buffer, and every pin it reaches up to the registers
puts $report "# earliest arrival (ns) at each node of the out_credit path, fast corner, min input delay, with the hold slack"
set port_net [get_nets out_credit]
set frontier [get_pins -of_objects $port_net -filter "direction == input"]
set seen {}
set endpoints {}
while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        pin_row $report $pin
        set inst [get_cells -of_objects $pin]
        if {[regexp {dfr|dll|RM_IHP} [get_property $inst ref_name]]} {
            lappend endpoints $pin
            continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            pin_row $report $output
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            lappend next {*}[get_pins -of_objects $net -filter "direction == input"]
        }
    }
    set frontier $next
}

puts $report "\n# clock arrival at the counter registers"
foreach inst [get_cells u_merger.credit_count*] {
    set pin [get_pins -of_objects $inst -filter "name == CLK"]
    puts $report [format "  %-48s rise %6s net %s" [get_full_name $pin] [ns [get_property $pin arrival_min_rise]] \
        [get_full_name [get_nets -of_objects $pin]]]
}

# clock path from a leaf driver up to its root port, with every cell on it
proc clock_path {inst} {
    set path {}
    while {1} {
        set master [$inst getMaster]
        lappend path "[$inst getName] ([$master getName])"
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            return [list $path "no input"]
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            lappend path "port [[lindex [$net getBTerms] 0] getName]"
            return [list $path ""]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list $path "undriven [$net getName]"]
        }
        set inst $driver
    }
}

puts $report "\n# spare flops within [format %.0f $radius] um of the credit logic: the leaf each one left, the arrival at its sinks, and its path from the port"
set centre [list 740.0 846.0]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_flop[0-9]$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / 1000.0 - [lindex $centre 0], $y / 1000.0 - [lindex $centre 1])}]
    if {$distance > $radius} continue
    set domain [[odb::dbStringProperty_find $inst spare_clock] getValue]
    set driver [$block findInst [[odb::dbStringProperty_find $inst spare_leaf] getValue]]
    set leaf NULL
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getNet]
        }
    }
    set arrivals {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [get_property $pin arrival_min_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    set at_driver [get_property $output arrival_min_rise]
    lassign [clock_path $driver] path fault
    set gates {}
    foreach cell $path {
        if {[regexp {\((sg13g2_\w+)\)} $cell -> master] && ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend gates $cell
        }
    }
    puts $report [format "%s at %.1f %.1f, %.0f um, %s, leaf %s (%d sinks), clock %s ns at the leaf driver, %s to %s ns at its sinks, %s" \
        [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance $domain [$leaf getName] [llength $arrivals] \
        [ns $at_driver] [ns [lindex $arrivals 0]] [ns [lindex $arrivals end]] \
        [expr {$fault ne "" ? "path: $fault" : ([llength $gates] ? "behind [join $gates {, }]" : "ungated")}]]
    puts $report "    [join $path { <- }]"
}

puts $report "\n# the worst hold path from the pin to each register it reaches"
close $report
report_checks -path_delay min -from [get_ports out_credit] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 3 >> $::env(ECO_PNR)/reports/arrival_fast.txt
