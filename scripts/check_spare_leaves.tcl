# usage: openroad -exit scripts/check_spare_leaves.tcl, with SPARE_DB to name another database and SPARES_USED
# an ECO's list of the spare cells that it connects, whose register must be back on its leaf

set db_path [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$::env(PNR_DIR)/6_final.odb"}]
set failures 0

proc result {ok name detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "check_spare_leaves: $::failures failed" : "check_spare_leaves: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

# The tree stage gives a clock net at most eight sinks. A leaf must keep one free place for each spare flop
# that left it.
set leaf_fanout 8

if {![file exists $db_path]} {
    result 0 database "$db_path does not exist"
    finish
}
read_db $db_path
set block [ord::get_db_block]

# spare flops by group
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> group role]} continue
    if {![dict exists $groups $group]} {
        dict set groups $group {}
    }
    if {[regexp {^flop[0-9]+$} $role]} {
        dict lappend groups $group $inst
    }
}
set flops [concat {*}[dict values $groups]]
set uneven {}
foreach group [lsort [dict keys $groups]] {
    set count [llength [dict get $groups $group]]
    if {$count != 2} {
        lappend uneven "spare_g$group ($count)"
    }
}
if {![dict size $groups]} {
    result 0 groups "no spare groups in [file tail $db_path]"
} else {
    result [expr {![llength $uneven]}] groups [expr {[llength $uneven] ?
        "[llength $uneven] of [dict size $groups] groups without two spare flops: [join [lrange $uneven 0 4] {, }]" :
        "[dict size $groups] groups, [llength $flops] spare flops, two in each"}]
}

# the register of an ECO's edit list, one "spare NAME" or "register NAME" a line
set register NULL
if {[info exists ::env(SPARES_USED)]} {
    set used_path $::env(SPARES_USED)
    set list_faults {}
    set registers {}
    set seen [dict create]
    if {![file readable $used_path]} {
        lappend list_faults "missing"
    } else {
        set handle [open $used_path]
        set number_of_line 0
        foreach line [split [string trimright [read $handle] \n] \n] {
            incr number_of_line
            if {[string trim $line] eq ""} continue
            if {![regexp {^(spare|register) (\S+)$} $line -> kind name]} {
                lappend list_faults "line $number_of_line unread '$line'"
            } elseif {[dict exists $seen $line]} {
                lappend list_faults "line $number_of_line repeats '$line'"
            } elseif {![string match spare_g* $name] || [$block findInst $name] eq "NULL"} {
                lappend list_faults "line $number_of_line names $name, not a spare cell"
            } elseif {$kind eq "register" && [$block findInst $name] ni $flops} {
                lappend list_faults "line $number_of_line names $name as the register, not a spare flop"
            } else {
                dict set seen $line 1
                if {$kind eq "register"} {
                    lappend registers $name
                }
            }
        }
        close $handle
        if {[llength $registers] != 1} {
            lappend list_faults "[llength $registers] register lines, 1 expected"
        }
    }
    if {[llength $list_faults]} {
        result 0 spares_used "[file tail $used_path]: [join [lrange $list_faults 0 2] {, }]"
    } else {
        set register [$block findInst [lindex $registers 0]]
        result 1 spares_used "[file tail $used_path]: register [$register getName]"
    }
}

# the leaf that each flop left: its driver, clock net and sinks
proc leaf_net {driver} {
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            return $net
        }
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getSigType] eq "CLOCK"} {
                return $net
            }
        }
    }
    return NULL
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            lappend sinks [[$iterm getInst] getName]
        }
    }
    return $sinks
}

set reserved [dict create]
set leaf_nets [dict create]
set returned [dict create]
foreach flop $flops {
    set name [$flop getName]
    set property [odb::dbStringProperty_find $flop spare_leaf]
    if {$property eq "NULL"} {
        set leaf($flop) "no spare_leaf property"
        continue
    }
    set driver_name [$property getValue]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        set leaf($flop) "leaf driver $driver_name no longer exists"
        continue
    }
    set net [leaf_net $driver]
    if {$net eq "NULL"} {
        set leaf($flop) "leaf driver $driver_name ([[$driver getMaster] getName]) drives no clock net"
        continue
    }
    set leaf($flop) [list $driver $net]
    dict incr reserved $driver_name
    dict set leaf_nets $driver_name $net
    if {$flop eq $register && [[$flop findITerm CLK] getNet] eq $net} {
        dict set returned $driver_name 1
    }
}

foreach flop $flops {
    set name [$flop getName]
    if {[llength $leaf($flop)] != 2} {
        result 0 $name $leaf($flop)
    } else {
        lassign $leaf($flop) driver net
        set sinks [sinks_of $net]
        set places [expr {[dict get $reserved [$driver getName]] - [dict exists $returned [$driver getName]]}]
        set limit [expr {$leaf_fanout - $places}]
        set detail "leaf [$driver getName] ([[$driver getMaster] getName]) on [$net getName], [llength $sinks] sinks"
        if {[llength $sinks] > $limit} {
            append detail ", at most $limit with $places [expr {$places == 1 ? "place" : "places"}] reserved"
        }
        if {[llength $sinks]} {
            append detail ": [join $sinks {, }]"
        }
        result [expr {[llength $sinks] <= $limit}] $name $detail
    }

    # the clock pin on the group's own tie net, and the register's on its leaf
    regexp {^(spare_g[0-9]+)_} $name -> prefix
    set clock_net [[$flop findITerm CLK] getNet]
    set clock_name [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}]
    if {$flop eq $register} {
        if {[llength $leaf($flop)] == 2 && $clock_net ne [lindex $leaf($flop) 1]} {
            result 0 $name "register CLK on $clock_name, not on its leaf [[lindex $leaf($flop) 1] getName]"
        }
    } elseif {$clock_name ne "${prefix}_low3"} {
        result 0 $name "CLK on $clock_name, not ${prefix}_low3"
    }
}

# the register's leaf back to the clk port through buffers and inverters only, since a leaf behind a clock
# gate would lose the credits that arrive while the gate is closed
proc clock_path {driver} {
    set cells {}
    set inversions 0
    set inst $driver
    while {1} {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
            return [list 0 "[$inst getName] ($master) between clk and the leaf, [llength $cells] buffers and inverters below it"]
        }
        if {[llength $cells] > 100} {
            return [list 0 "no clock port within [llength $cells] cells of the leaf"]
        }
        lappend cells [$inst getName]
        if {$kind eq "inv"} {
            incr inversions
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                set input $iterm
            }
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        if {$net eq "NULL"} {
            return [list 0 "unconnected input of [$inst getName]"]
        }
        set next NULL
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                set detail "from port $port through [llength $cells] buffers and inverters ($inversions inverting)"
                if {$port ne "clk"} {
                    return [list 0 "$detail, not from clk"]
                }
                if {$inversions % 2} {
                    return [list 0 "$detail, so clocked on the falling edge"]
                }
                return [list 1 "$detail, no clock gate"]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return [list 0 "undriven net [$net getName] after [llength $cells] buffers and inverters"]
        }
        set inst $next
    }
}

if {$register ne "NULL"} {
    if {[llength $leaf($register)] != 2} {
        result 0 register "[$register getName]: no leaf to trace"
    } else {
        lassign $leaf($register) driver net
        lassign [clock_path $driver] ok detail
        result $ok register "[$register getName] leaf [$driver getName] on [$net getName], $detail"
    }
}

# places kept free for metal-only fixes
set shared 0
set empty 0
set free 0
dict for {driver places} $reserved {
    if {$places > 1} {
        incr shared
    }
    set sinks [llength [sinks_of [dict get $leaf_nets $driver]]]
    if {!$sinks} {
        incr empty
    }
    incr free [expr {max(0, $leaf_fanout - $sinks)}]
}
set places [tcl::mathop::+ 0 {*}[dict values $reserved]]
set detail "free places reserved: $places for [llength $flops] spare flops, on [dict size $reserved] distinct leaves\
    ($shared left by more than one spare flop, $empty with no sink left), $free places free on those leaves"
if {[dict size $returned]} {
    append detail ", the register back on [dict keys $returned]"
}
result [expr {[llength $flops] && $places == [llength $flops]}] leaves $detail

finish
