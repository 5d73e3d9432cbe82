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

proc balance_clock {clock_name step max_passes {quantile 1.0}} {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set source [get_full_name [get_property $clock sources]]
    set root [[[[ord::get_db_block] findBTerm $source] getNet] getName]
    # the SRAMs are left out, so that their clock stays ahead of the registers that read and write them
    set sink_pins [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set sink_pins [get_full_name $pin] 1
    }

    set added 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        array unset edges
        array unset latest
        array unset direct
        set latest_sink [clock_tree_latest $root $sink_pins $period edges latest]
        if {$pass == 1} {
            set latencies {}
            dict for {pin unused} $sink_pins {
                lappend latencies [sink_latency $pin $period]
            }
            set latencies [lsort -real $latencies]
            set target [lindex $latencies [expr {min([llength $latencies] - 1, int($quantile * [llength $latencies]))}]]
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
                insert_buffer -net $net -load_pins [get_pins $early] -buffer_cell sg13g2_buf_2 -buffer_name clock_delay
                incr inserted
            }

            if {![info exists edges($net)]} continue
            foreach edge $edges($net) {
                lassign $edge pin child
                if {$latest($child) >= 0.0 && $target - $latest($child) >= $step} {
                    insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_2 -buffer_name clock_delay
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

proc clock_gate_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc place_clock_gates {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        set net [clock_gate_output_net $inst]
        if {$net eq ""} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        incr moved
    }
    puts "clock gates: $moved placed at the centre of their sinks"
}

# buffers and inverters of each clock from its port down, the ungated tree apart from the subtrees behind gates
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach clock [all_clocks] {
        set queue {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [list [$bterm getNet] tree]
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net part
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_s?lgcp_} $master]} {
                    set child_part gated
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set child_part $part
                } else {
                    continue
                }
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] [list [get_name $clock] $child_part $master]
                set output [clock_gate_output_net $inst]
                if {$output ne ""} {
                    lappend queue [list $output $child_part]
                }
            }
        }
    }
    return $cells
}

proc report_clock_buffers {stage} {
    set counts [dict create]
    dict for {name value} [clock_tree_cells] {
        lassign $value clock part master
        dict incr counts "$clock $part [regsub {^sg13g2_} $master {}]"
    }
    foreach key [lsort [dict keys $counts]] {
        puts [format "clock buffers %s: %s %d" $stage $key [dict get $counts $key]]
    }
}

# each leaf buffer of the clock trees down to the smallest that keeps the slew at its sinks within the limit at
# the slow corner
proc size_clock_buffers {slew_limit} {
    set order {}
    dict for {name value} [clock_tree_cells] {
        if {[regexp {^sg13g2_buf_} [lindex $value 2]]} {
            set order [linsert $order 0 $name]
        }
    }
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
    set resized 0
    foreach name $order {
        set inst [get_cells $name]
        set current [get_property $inst ref_name]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
        # leaves only, since a smaller trunk buffer adds its delay to a whole branch
        set leaf 1
        foreach pin $loads {
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
                set leaf 0
            }
        }
        if {!$leaf} continue
        foreach smaller [lrange $sizes [expr {[lsearch $sizes $current] + 1}] end] {
            replace_cell $inst $smaller
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst > $slew_limit} {
                replace_cell $inst $current
                break
            }
            set current $smaller
            incr resized
        }
    }
    estimate_parasitics -placement
    puts "clock buffers: $resized size steps down within $slew_limit ns of slew"
}

# mean insertion delay of a clock's sinks at the slow and fast corners, without the constraints' derates
proc clock_mean_latency {clock_name} {
    set period [get_property [get_clocks $clock_name] period]
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late >= 0.5 * $period} {
            set late [expr {$late - 0.5 * $period}]
            set early [expr {$early - 0.5 * $period}]
        }
        set slow [expr {$slow + $late / 1.05}]
        set fast [expr {$fast + $early / 0.95}]
        incr count
    }
    return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# the clock's mean latency brought up to its target by delay cells at the root, which every sink shares
proc match_clock_latency {clock_name slow_target fast_target} {
    set block [ord::get_db_block]
    set net [[$block findBTerm [get_full_name [get_property [get_clocks $clock_name] sources]]] getNet]
    # past the port's input buffer
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [get_property [get_cells -of_objects $loads] ref_name]]} {
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
    } else {
        set net [get_nets [$net getName]]
    }
    set root [get_full_name $net]
    lassign [clock_mean_latency $clock_name] slow fast
    puts [format "clock latency %s: %.3f ns at slow, %.3f ns at fast before the root delay" $clock_name $slow $fast]
    # a strong buffer takes the root's load, and delay cells ahead of it drive that buffer alone
    set added 0
    while {$slow_target - $slow > 0.05 && $added < 20} {
        if {$added == 0} {
            set cell sg13g2_buf_8
        } elseif {$slow_target - $slow > 0.5} {
            set cell sg13g2_dlygate4sd3_1
        } elseif {$slow_target - $slow > 0.2} {
            set cell sg13g2_dlygate4sd1_1
        } else {
            set cell sg13g2_buf_2
        }
        insert_buffer -net $root -buffer_cell $cell -buffer_name clock_root_delay
        incr added
        estimate_parasitics -placement
        lassign [clock_mean_latency $clock_name] slow fast
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [clock_mean_latency $clock_name] slow fast
    puts [format "clock latency %s: %.3f ns at slow, %.3f ns at fast with %d root delay cells (targets %.3f and %.3f)" \
        $clock_name $slow $fast $added $slow_target $fast_target]
}

# The SRAM read path is the block's tightest, so each bank's data registers are held to clock no earlier than
# its SRAM less the margin, at the slow corner, by delay at the input of their clock gate
proc hold_bank_data_behind_sram {margin max_cells} {
    set added 0
    set register_pins [all_registers -clock clk -clock_pins]
    foreach sram [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
        if {![regexp {^(.*u_event_fifo)\.u_bank([01])\.u_macro$} [get_full_name $sram] -> fifo bank]} continue
        set sram_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
        set gate [get_cells [string map {[ \\[ ] \\]} $fifo.u_read_gate$bank.u_cell]]
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set prefix "$fifo.bank_data$bank\["
        set data_pins {}
        foreach pin $register_pins {
            if {[string first $prefix [get_full_name $pin]] == 0} {
                lappend data_pins $pin
            }
        }
        if {![llength $data_pins]} {
            error "no bank data registers under $prefix"
        }
        for {set cell 0} {$cell <= $max_cells} {incr cell} {
            set sram_arrival [expr {[get_property $sram_pin arrival_max_rise] / 1.05}]
            set sum 0.0
            foreach pin $data_pins {
                set sum [expr {$sum + [get_property $pin arrival_max_rise] / 1.05}]
            }
            set data_arrival [expr {$sum / [llength $data_pins]}]
            if {$data_arrival - $sram_arrival >= -$margin || $cell == $max_cells} break
            insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin \
                -buffer_cell sg13g2_buf_2 -buffer_name bank_clock_delay
            incr added
            estimate_parasitics -placement
        }
        puts [format "bank clock %s bank %s: data registers %.3f ns, SRAM %.3f ns at slow" $fifo $bank $data_arrival $sram_arrival]
    }
    puts "bank clock: $added delay cells"
}

# a clock net over the fanout limit, as the builder leaves at some roots, is split by buffers over groups of
# its loads taken in order across the die
proc split_clock_fanout {limit} {
    set split 0
    dict for {name value} [clock_tree_cells] {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net]} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= $limit} continue
        set placed {}
        foreach pin $loads {
            set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
            lappend placed [list [$box xMin] [$box yMin] $pin]
        }
        set placed [lsort -integer -index 0 $placed]
        for {set first 0} {$first < [llength $placed]} {incr first $limit} {
            set group {}
            foreach item [lrange $placed $first [expr {$first + $limit - 1}]] {
                lappend group [lindex $item 2]
            }
            insert_buffer -net [get_full_name $net] -load_pins $group -buffer_cell sg13g2_buf_4 -buffer_name clock_split
            incr split
        }
    }
    puts "clock fanout: $split buffers split nets over $limit loads"
    if {$split} {
        detailed_placement
        estimate_parasitics -placement
    }
}

# the tree builder pads each SRAM's own branch with a chain of delay buffers to match the registers' insertion
# delay; the chain is taken out, so that the SRAMs clock ahead of the registers that read and write them
proc remove_sram_padding {} {
    set padding {}
    foreach sram [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
        while 1 {
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $driver]} break
            set cell [get_cells -of_objects $driver]
            if {![string match delaybuf* [get_full_name $cell]] || ![string match sg13g2_buf_* [get_property $cell ref_name]]} break
            lappend padding [get_full_name $cell]
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    puts "sram clock: [llength $padding] padding buffers removed"
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
}

# the tree builder balances a clock's gated subtrees and its ungated tree against each other by whole delay
# buffers on its own estimate, and in release 3.3's placement it padded the ungated root until those sinks were
# the latest of clk; its padding of a clock is taken out, so that balance_clock alone balances it on measured
# arrivals
proc remove_latency_padding {clock_name} {
    set padding {}
    dict for {name value} [clock_tree_cells] {
        if {[lindex $value 0] eq $clock_name && [string match delaybuf* $name]} {
            lappend padding $name
        }
    }
    puts "clock padding $clock_name: [llength $padding] delay buffers of the tree builder removed"
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
}

# any clock buffer whose loads see more than the slew limit, the balancing delay cells among them, goes up a
# size at a time; a balancing buf_2 in front of a spread group of sinks otherwise sets the worst clock-pin slew
proc limit_clock_slew {slew_limit} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    dict for {name value} [clock_tree_cells] {
        set current [lindex $value 2]
        if {[lsearch $sizes $current] < 0} continue
        set inst [get_cells $name]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
        foreach larger [lrange $sizes [expr {[lsearch $sizes $current] + 1}] end] {
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst <= $slew_limit} break
            replace_cell $inst $larger
            incr resized
        }
    }
    estimate_parasitics -placement
    puts "clock buffers: $resized size steps up to bring clock pins within $slew_limit ns of slew"
}
