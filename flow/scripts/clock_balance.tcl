# The tree builder balances the gated branches of clk only coarsely, and hangs single sinks on nets above the
# leaves: at the slow corner the sinks behind the snapshot gate came 0.6 ns ahead of the prefetch queues of port 3.
# Each pass walks the tree from the root and, where a whole branch or a net's own sinks are early on the latest
# sink of the first pass by more than the step, delays them by one buffer at their root, so that the fewest
# buffers are added. The step is above one buffer's delay, so that no branch overtakes the target.
# Arrivals are read at the slow corner with placement parasitics.

proc clock_tree_children {net sink_pins} {
    set children {}
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $sink_pins $name]} {
            lappend sinks $name
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master] || $port ni {A CLK}} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set child_net [get_nets -quiet -of_objects $output]
        if {$child_net in {"" NULL}} continue
        lappend children [list $name $child_net]
    }
    return [list $children $sinks]
}

proc sink_latency {pin period} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival >= 0.5 * $period} {
        set arrival [expr {$arrival - 0.5 * $period}]
    }
    return $arrival
}

# latest sink below each net of the tree, the tree's edges and each net's own sinks, from the root down
proc clock_tree_latest {net sink_pins period edges_var latest_var} {
    upvar 1 $edges_var edges
    upvar 1 $latest_var latest
    upvar 1 direct direct
    lassign [clock_tree_children $net $sink_pins] children sinks
    set worst -1.0
    set direct($net) $sinks
    foreach pin $sinks {
        set worst [expr {max($worst, [sink_latency $pin $period])}]
    }
    foreach child $children {
        lassign $child pin child_net
        set child_name [get_full_name $child_net]
        lappend edges($net) [list $pin $child_name]
        set worst [expr {max($worst, [clock_tree_latest $child_name $sink_pins $period edges latest])}]
    }
    set latest($net) $worst
    return $worst
}

proc balance_clock {clock_name step max_passes} {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set source [get_full_name [get_property $clock sources]]
    set root [[[[ord::get_db_block] findBTerm $source] getNet] getName]
    set sink_pins [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        dict set sink_pins [get_full_name $pin] 1
    }

    set added 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        array unset edges
        array unset latest
        array unset direct
        set latest_sink [clock_tree_latest $root $sink_pins $period edges latest]
        if {$pass == 1} {
            set target $latest_sink
        }
        set earliest 1e9
        dict for {pin unused} $sink_pins {
            set earliest [expr {min($earliest, [sink_latency $pin $period])}]
        }
        puts [format "clock balance %s pass %d: sinks from %.3f to %.3f ns, spread %.3f ns" \
            $clock_name $pass $earliest $latest_sink [expr {$latest_sink - $earliest}]]

        # delay the highest branches that are early by a whole step
        set inserted 0
        set queue [list $root]
        while {[llength $queue]} {
            set queue [lassign $queue net]

            # sinks that hang on a net above the leaves share one buffer
            set early {}
            foreach pin $direct($net) {
                if {$target - [sink_latency $pin $period] >= $step} {
                    lappend early $pin
                }
            }
            if {[llength $early]} {
                insert_buffer -net $net -load_pins [get_pins $early] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay
                incr inserted
            }

            if {![info exists edges($net)]} continue
            foreach edge $edges($net) {
                lassign $edge pin child
                if {$target - $latest($child) >= $step} {
                    insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay
                    incr inserted
                } else {
                    lappend queue $child
                }
            }
        }
        if {!$inserted} break
        incr added $inserted
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock balance %s: %d buffers added" $clock_name $added]
}
