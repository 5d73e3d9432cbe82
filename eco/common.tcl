# shared by the ECO steps: reading a step's input, and what each step changed

set eco_pnr $::env(ECO_PNR)
set reports $eco_pnr/reports
file mkdir $reports

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# a wire is known by its counts of shapes and entries, so a reroute that keeps both goes uncounted
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return [list [$wire count] [$wire length]]
}

proc snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [list [net_pins $net] [wire_state $net]]
    }
    return [list $cells $nets [llength [$block getFills]]]
}

# what a step changed, as counts on one line and names in the step's report; filler cells are counted apart
proc record_step {step before} {
    lassign $before cells_before nets_before fills_before
    lassign [snapshot] cells_after nets_after fills_after
    set is_filler {name {string match FILLER* $name}}
    set counts [dict create added 0 removed 0 resized 0 moved 0 fillers_added 0 fillers_removed 0 \
        nets_added 0 nets_removed 0 nets_repinned 0 nets_rewired 0]
    set lines {}
    dict for {name state} $cells_after {
        set filler [apply $is_filler $name]
        if {![dict exists $cells_before $name]} {
            dict incr counts [expr {$filler ? "fillers_added" : "added"}]
            if {!$filler} { lappend lines "cell added $name $state" }
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            dict incr counts resized
            lappend lines "cell resized $name [lindex $old 0] -> [lindex $state 0]"
        }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} {
            dict incr counts moved
            lappend lines "cell moved $name [lrange $old 1 end] -> [lrange $state 1 end]"
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            set filler [apply $is_filler $name]
            dict incr counts [expr {$filler ? "fillers_removed" : "removed"}]
            if {!$filler} { lappend lines "cell removed $name $state" }
        }
    }
    dict for {name state} $nets_after {
        if {![dict exists $nets_before $name]} {
            dict incr counts nets_added
            lappend lines "net added $name"
            continue
        }
        lassign [dict get $nets_before $name] pins wire
        if {$pins ne [lindex $state 0]} {
            dict incr counts nets_repinned
            lappend lines "net repinned $name"
        }
        if {$wire ne [lindex $state 1]} {
            dict incr counts nets_rewired
            lappend lines "net rewired $name"
        }
    }
    dict for {name state} $nets_before {
        if {![dict exists $nets_after $name]} {
            dict incr counts nets_removed
            lappend lines "net removed $name"
        }
    }
    set summary "$step: [join [lmap {key value} $counts {string cat $key " " $value}] {, }], fill shapes $fills_before -> $fills_after"
    set handle [open $::reports/$step.txt w]
    puts $handle $summary
    puts $handle [join $lines \n]
    close $handle
    puts $summary
}

# the cells that the edit list added, by name
proc eco_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match eco1_* [$inst getName]] ? $inst : [continue]}}]
}

# Detailed placement that moves only the given cells: every other placed cell is locked for it and gets its
# status back afterwards. A new cell starts at the middle of the cells it connects to.
proc place_only {cells} {
    set block [ord::get_db_block]
    set moving [dict create]
    foreach inst $cells {
        dict set moving [$inst getName] 1
        if {[$inst isPlaced]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            error "eco: $[$inst getName] connects to no placed cell"
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set restore [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
        dict set restore [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $restore {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
}

# Routing of the nets whose pins changed: their old wires go, and global and detailed routing connect them again
# The incremental global router routes only nets made or changed after it starts, and a net made in an
# earlier session has no guides, so such a net is made again under its own name with the same pins.
proc reroute {nets} {
    set block [ord::get_db_block]
    set names [lmap net $nets {$net getName}]
    global_route -start_incremental
    set removed 0
    set remade 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
        if {![llength [$net getGuides]]} {
            set name [$net getName]
            set fresh [odb::dbNet_create $block ${name}_remade]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $fresh
            }
            odb::dbNet_destroy $net
            $fresh rename $name
            incr remade
        }
    }
    set nets [lmap name $names {$block findNet $name}]
    puts "eco: wires removed from $removed of [llength $nets] nets, $remade nets without guides made again"
    global_route -end_incremental -congestion_report_file $::reports/[file rootname [file tail [info script]]]_congestion.rpt
    set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
    detailed_route -output_drc $::reports/[file rootname [file tail [info script]]]_drc.rpt -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] DRC markers"
    set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets left without wires: $unrouted"
    }
}

# every signal net with a pin on one of the given cells
proc nets_of {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}
