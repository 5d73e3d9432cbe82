# usage: CASE=NAME GOOD_DB=FILE BAD_DB=FILE TARGET=FILE openroad -exit tests/cases/spare_leaves/mutate.tcl
# writes the edited database and, to TARGET, the name of the flop or group that the case edits

set case $::env(CASE)
file delete -force $::env(BAD_DB) $::env(TARGET)

if {$case eq "truncated_db"} {
    set source [open $::env(GOOD_DB) rb]
    set target [open $::env(BAD_DB) wb]
    puts -nonewline $target [read $source [expr {[file size $::env(GOOD_DB)] / 8}]]
    close $source
    close $target
    exit 0
}

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc leaf_net {flop} {
    set driver [$::block findInst [[odb::dbStringProperty_find $flop spare_leaf] getValue]]
    foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$driver getName] drives nothing"
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# spare flops in name order, with the number that left each leaf
set spares {}
set others {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_flop[0-9]+$} [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend others $inst
    }
}
set spares [lsort -command compare_names $spares]
set reserved [dict create]
foreach flop $spares {
    dict incr reserved [[odb::dbStringProperty_find $flop spare_leaf] getValue]
}

# the port at the root of a clock net, followed back through the clock pin or else the first input of each cell
proc clock_port {net} {
    for {set step 0} {$step < 200} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net NULL
        foreach iterm [$next getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ($net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK")} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# clock pins of other flops moved onto a net until it has the given number of sinks
proc fill_net {net count} {
    foreach other $::others {
        if {[sink_count $net] >= $count} break
        set pin [$other findITerm CLK]
        if {[$pin getNet] eq "NULL" || [$pin getNet] eq $net || [[$pin getNet] getSigType] ne "CLOCK"} continue
        $pin disconnect
        $pin connect $net
        puts "[$other getName] moved onto [$net getName]"
    }
}

# The ECO cases use spare_g45_flop0 as the credit register, since it alone left its leaf, which is on the
# ungated clk tree.
set register [$block findInst spare_g45_flop0]

# the tie nets are dont_touch and refuse any edit of their pins
foreach net [$block getNets] {
    if {[string match spare_g*_low3 [$net getName]]} {
        $net setDoNotTouch 0
    }
}

switch $case {
    no_property {
        set flop [lindex $spares 0]
        odb::dbProperty_destroy [odb::dbStringProperty_find $flop spare_leaf]
        set target [$flop getName]
        puts "spare_leaf property of $target removed"
    }
    eighth_sink {
        # the fullest leaf that one spare flop left, filled to eight sinks from other leaves
        set flop ""
        set most -1
        foreach spare $spares {
            set driver [[odb::dbStringProperty_find $spare spare_leaf] getValue]
            if {[dict get $reserved $driver] != 1} continue
            set count [sink_count [leaf_net $spare]]
            if {$count > $most} {
                set most $count
                set flop $spare
            }
        }
        set net [leaf_net $flop]
        fill_net $net 8
        set target [$flop getName]
        puts "leaf [$net getName] of $target raised from $most to [sink_count $net] sinks"
    }
    clock_on_leaf {
        set flop [lindex $spares 0]
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect [leaf_net $flop]
        set target [$flop getName]
        puts "$target clocked from its leaf [[leaf_net $flop] getName] again"
    }
    lone_flop {
        set flop [lindex $spares end]
        regexp {^(spare_g[0-9]+)_} [$flop getName] -> target
        puts "[$flop getName] removed"
        odb::dbInst_destroy $flop
    }
    register_leaf - register_full {
        set pin [$register findITerm CLK]
        set net [leaf_net $register]
        $pin disconnect
        $pin connect $net
        if {$case eq "register_full"} {
            fill_net $net 9
        }
        set target [$register getName]
        puts "$target on its leaf [$net getName] with [sink_count $net] sinks"
    }
    register_gated {
        # the first clock gate of the clk tree with room for one more sink, recorded as the register's leaf
        set gate NULL
        foreach inst [lsort -command compare_names [$block getInsts]] {
            if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
            set input [[$inst findITerm CLK] getNet]
            set output [[$inst findITerm GCLK] getNet]
            if {$input ne "NULL" && $output ne "NULL" && [sink_count $output] < 8 && [clock_port $input] eq "clk"} {
                set gate $inst
                break
            }
        }
        if {$gate eq "NULL"} {
            error "no clock gate on clk with fewer than eight sinks"
        }
        [odb::dbStringProperty_find $register spare_leaf] setValue [$gate getName]
        set pin [$register findITerm CLK]
        $pin disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
        set target [$register getName]
        puts "$target on [[$gate findITerm GCLK] getNet] behind [$gate getName], recorded as its leaf"
    }
    default {
        error "no case $case"
    }
}

write_db $::env(BAD_DB)
set handle [open $::env(TARGET) w]
puts $handle $target
close $handle
