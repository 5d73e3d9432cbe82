# usage: openroad -exit scripts/check_chains.tcl, with STITCHED_DB and CHAIN_LIST to name other inputs and
# SPARES_USED an ECO's list of the spare cells that it connects, whose spare flops join the chains

set pnr $::env(PNR_DIR)
set db_path [expr {[info exists ::env(STITCHED_DB)] ? $::env(STITCHED_DB) : "$pnr/3_4_stitch.odb"}]
set list_path [expr {[info exists ::env(CHAIN_LIST)] ? $::env(CHAIN_LIST) : "$pnr/3_4_stitch_chains.txt"}]
set failures 0

proc result {ok name detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "check_chains: $::failures failed" : "check_chains: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc first_names {insts} {
    return [join [lmap inst [lrange $insts 0 2] {$inst getName}] ", "]
}

# chains as planned: clock, flops, falling-edge flops at the head
set planned {
    0 {p0_clk 1435 7}
    1 {p1_clk 1435 7}
    2 {p2_clk 1435 7}
    3 {p3_clk 1435 7}
    4 {clk 1022 0}
    5 {clk 1022 0}
    6 {clk 1023 0}
    7 {cfg_clk 456 0}
}
set clock_ports {p0_clk p1_clk p2_clk p3_clk clk cfg_clk}

if {![file exists $db_path]} {
    result 0 database "$db_path does not exist"
    finish
}
read_db $db_path
set block [ord::get_db_block]

# cell roles by master, with the pins that the traces follow
proc role {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists ::roles($name)]} {
        return $::roles($name)
    }
    set input ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            set input [$mterm getName]
        }
    }
    switch -glob -- $name {
        sg13g2_sdf* { set role {scan_flop SCD} }
        sg13g2_df* - sg13g2_dlh* - sg13g2_dll* { set role {plain_flop {}} }
        sg13g2_buf_* - sg13g2_dlygate* { set role [list buffer $input] }
        sg13g2_inv_* { set role [list inverter $input] }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set role {clock_gate CLK} }
        default { set role {other {}} }
    }
    set ::roles($name) $role
    return $role
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list cell $iterm]
        }
    }
    return {none {}}
}

# clock port of a net and the inversions on the way, or a description of where the trace stops
proc clock_root {net} {
    set name [$net getName]
    if {[info exists ::clock_of($name)]} {
        return $::clock_of($name)
    }
    set ::clock_of($name) [list "a loop at net $name" 0]
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        set found [list [$driver getName] 0]
    } elseif {$kind eq "none"} {
        set found [list "undriven net $name" 0]
    } else {
        set inst [$driver getInst]
        lassign [role $inst] through input
        set upstream [expr {$through in {buffer inverter clock_gate} ? [[$inst findITerm $input] getNet] : "NULL"}]
        if {$through ni {buffer inverter clock_gate}} {
            set found [list "[$inst getName] ([[$inst getMaster] getName])" 0]
        } elseif {$upstream eq "NULL"} {
            set found [list "unconnected input of [$inst getName]" 0]
        } else {
            lassign [clock_root $upstream] root inversions
            set found [list $root [expr {$inversions + ($through eq "inverter")}]]
        }
    }
    set ::clock_of($name) $found
    return $found
}

# scan enable, followed back through buffers
proc enable_root {net} {
    set name [$net getName]
    if {[info exists ::enable_of($name)]} {
        return $::enable_of($name)
    }
    set ::enable_of($name) "a loop at net $name"
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        set found [$driver getName]
    } elseif {$kind eq "none"} {
        set found "undriven net $name"
    } else {
        set inst [$driver getInst]
        lassign [role $inst] through input
        set upstream [expr {$through eq "buffer" ? [[$inst findITerm $input] getNet] : "NULL"}]
        if {$upstream eq "NULL"} {
            set found "[$inst getName] ([[$inst getMaster] getName])"
        } else {
            set found [enable_root $upstream]
        }
    }
    set ::enable_of($name) $found
    return $found
}

# the spare flops of an ECO's edit list, one "spare NAME" or "register NAME" a line
set joined {}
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
            } elseif {$kind eq "register" && ![regexp {^spare_g[0-9]+_flop[0-9]+$} $name]} {
                lappend list_faults "line $number_of_line names $name as the register, not a spare flop"
            } else {
                dict set seen $line 1
                if {$kind eq "register"} {
                    lappend registers $name
                }
                if {[regexp {^spare_g[0-9]+_flop[0-9]+$} $name] && [$block findInst $name] ni $joined} {
                    lappend joined [$block findInst $name]
                }
            }
        }
        close $handle
        if {[llength $registers] != 1} {
            lappend list_faults "[llength $registers] register lines, 1 expected"
        }
    }
    if {[llength $list_faults]} {
        set joined {}
        result 0 spares_used "[file tail $used_path]: [join [lrange $list_faults 0 2] {, }]"
    } else {
        result 1 spares_used "[file tail $used_path]: register [lindex $registers 0], edit flops [lmap flop $joined {$flop getName}]"
    }
}

# every scan flop with its clock, edge and scan enable. Spare flops are set apart, since their clock pins are
# tied from global routing on, and those of an ECO's edit list are scan flops like any other.
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set kind [lindex [role $inst] 0]
    if {$kind eq "plain_flop"} {
        lappend plain_flops $inst
    }
    if {$kind ne "scan_flop"} continue
    if {[regexp {^spare_g[0-9]+_flop[0-9]+$} [$inst getName]] && $inst ni $joined} {
        lappend spare_flops $inst
    } else {
        lappend scan_flops $inst
    }
    set enable_net [[$inst findITerm SCE] getNet]
    set enable($inst) [expr {$enable_net eq "NULL" ? "nothing" : [enable_root $enable_net]}]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        set clock($inst) [list "no clock" rise]
        continue
    }
    lassign [clock_root $clock_net] root inversions
    set clock($inst) [list $root [expr {$inversions % 2 ? "fall" : "rise"}]]
}
result [expr {[llength $scan_flops] && ![llength $plain_flops]}] scan_flops \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] of [expr {[llength $scan_flops] + [llength $plain_flops]}] flops without scan, first [first_names $plain_flops]" : "[llength $scan_flops] scan flops and [llength $spare_flops] spare flops, none without scan"}]

set strays {}
foreach inst $scan_flops {
    if {[lindex $clock($inst) 0] ni $clock_ports} {
        lappend strays $inst
    }
}
result [expr {![llength $strays]}] clock_roots [expr {[llength $strays] ?
    "[llength $strays] of [llength $scan_flops] scan flops clocked from no clock port, first [[lindex $strays 0] getName] from [lindex $clock([lindex $strays 0]) 0]" :
    "every scan flop clocked from [join $clock_ports {, }]"}]

set disabled {}
foreach inst $scan_flops {
    if {$enable($inst) ne "scan_en"} {
        lappend disabled $inst
    }
}
result [expr {![llength $disabled]}] scan_enable [expr {[llength $disabled] ?
    "[llength $disabled] of [llength $scan_flops] scan flops not enabled from scan_en, first [[lindex $disabled 0] getName] from $enable([lindex $disabled 0])" :
    "every scan flop enabled from scan_en"}]

# chain ports
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side index]} {
        dict lappend indices $side $index
    }
}
set in_indices [lsort -integer [expr {[dict exists $indices in] ? [dict get $indices in] : {}}]]
set out_indices [lsort -integer [expr {[dict exists $indices out] ? [dict get $indices out] : {}}]]
set wanted [dict keys $planned]
result [expr {$in_indices eq $wanted && $out_indices eq $wanted}] chain_count \
    "[llength $in_indices] scan_in and [llength $out_indices] scan_out ports, 8 chains planned"

# each chain walked back from scan_out along the scan data pins, through buffers and inverters
proc walk_chain {n} {
    set port [$::block findBTerm "scan_out\[$n\]"]
    if {$port eq "NULL"} {
        return [list {} "no port scan_out\[$n\]"]
    }
    set net [$port getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            set where [expr {[llength $flops] ? "at the scan input of [[lindex $flops end] getName]" : "at scan_out\[$n\]"}]
            return [list [lreverse $flops] "open $where"]
        }
        if {[dict exists $seen $net]} {
            return [list [lreverse $flops] "loops back to net [$net getName]"]
        }
        dict set seen $net 1
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            if {[$driver getName] ne "scan_in\[$n\]"} {
                return [list [lreverse $flops] "starts at [$driver getName], not scan_in\[$n\]"]
            }
            return [list [lreverse $flops] ""]
        }
        if {$kind eq "none"} {
            return [list [lreverse $flops] "open at undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        lassign [role $inst] through input
        if {$through in {buffer inverter}} {
            set net [[$inst findITerm $input] getNet]
            continue
        }
        if {$through ne "scan_flop" || [[$driver getMTerm] getName] ne "Q"} {
            return [list [lreverse $flops] "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]) pin [[$driver getMTerm] getName]"]
        }
        lappend flops $inst
        set net [[$inst findITerm $input] getNet]
    }
}

set chains [dict create]
foreach n [lsort -integer -unique [concat $out_indices $wanted]] {
    dict set chains $n [walk_chain $n]
}

# each spare flop of the edit list lengthens its chain by one flop
foreach flop $joined {
    set places {}
    dict for {n chain} $chains {
        set flops [lindex $chain 0]
        set index [lsearch -exact $flops $flop]
        if {$index >= 0} {
            set before [expr {$index > 0 ? [[lindex $flops [expr {$index - 1}]] getName] : "scan_in\[$n\]"}]
            set after [expr {$index < [llength $flops] - 1 ? [[lindex $flops [expr {$index + 1}]] getName] : "scan_out\[$n\]"}]
            lappend places [list $n "chain $n, flop [expr {$index + 1}] of [llength $flops], between $before and $after"]
        }
    }
    if {[llength $places] == 1} {
        lassign [lindex $places 0] n place
        if {[dict exists $planned $n]} {
            lassign [dict get $planned $n] planned_clock planned_length planned_falling
            dict set planned $n [list $planned_clock [expr {$planned_length + 1}] $planned_falling]
        }
        result 1 [$flop getName] "edit flop on $place"
    } else {
        result 0 [$flop getName] "edit flop on [llength $places] chains[expr {[llength $places] ? ": [join [lmap entry $places {lindex $entry 1}] {; }]" : ""}]"
    }
}

# chains read from the netlist against the plan
foreach n $wanted {
    lassign [dict get $planned $n] planned_clock planned_length planned_falling
    lassign [dict get $chains $n] flops problem
    set length [llength $flops]

    result [expr {$problem eq ""}] chain${n}_ports [expr {$problem eq "" ?
        "scan_in\[$n\] reaches scan_out\[$n\]" : "$problem, $length flops walked back from scan_out\[$n\]"}]
    result [expr {$length == $planned_length}] chain${n}_length "$length flops, $planned_length planned"

    set foreign {}
    foreach flop $flops {
        if {[lindex $clock($flop) 0] ne $planned_clock} {
            lappend foreign $flop
        }
    }
    result [expr {![llength $foreign]}] chain${n}_clock [expr {[llength $foreign] ?
        "[llength $foreign] of $length flops not on $planned_clock, first [[lindex $foreign 0] getName] on [lindex $clock([lindex $foreign 0]) 0]" :
        "every flop on $planned_clock"}]

    # falling-edge flops form the head, so the chain moves one bit per cycle
    set head 0
    while {$head < $length && [lindex $clock([lindex $flops $head]) 1] eq "fall"} {
        incr head
    }
    set late {}
    foreach flop [lrange $flops $head end] {
        if {[lindex $clock($flop) 1] eq "fall"} {
            lappend late $flop
        }
    }
    set detail "$head falling-edge flops at the head, $planned_falling planned"
    if {[llength $late]} {
        append detail ", [llength $late] more after a rising-edge flop, first [[lindex $late 0] getName]"
    }
    result [expr {$head == $planned_falling && ![llength $late]}] chain${n}_head $detail
}
foreach n [dict keys $chains] {
    if {$n ni $wanted} {
        lassign [dict get $chains $n] flops problem
        result 0 chain${n}_ports "chain not in the plan, [llength $flops] flops walked back from scan_out\[$n\]"
    }
}

# every scan flop on exactly one chain
set count [dict create]
set chain_of [dict create]
dict for {n chain} $chains {
    foreach flop [lindex $chain 0] {
        dict incr count $flop
        dict lappend chain_of $flop $n
    }
}
set unchained {}
set shared {}
foreach inst $scan_flops {
    if {![dict exists $count $inst]} {
        lappend unchained $inst
    } elseif {[dict get $count $inst] > 1} {
        lappend shared $inst
    }
}
result [expr {![llength $unchained]}] unchained [expr {[llength $unchained] ?
    "[llength $unchained] of [llength $scan_flops] scan flops on no chain, first [first_names $unchained]" :
    "every one of [llength $scan_flops] scan flops on a chain"}]
result [expr {![llength $shared]}] shared [expr {[llength $shared] ?
    "[llength $shared] of [llength $scan_flops] scan flops on more than one chain, first [first_names $shared]" : "no scan flop on two chains"}]

# spare flops off the chains
set stitched {}
foreach inst [lsort -command compare_names $spare_flops] {
    if {[dict exists $chain_of $inst]} {
        lappend stitched $inst
        result 0 [$inst getName] "spare flop on chain [join [dict get $chain_of $inst] { and }]"
    } else {
        puts [format "%-4s %-14s %s" off [$inst getName] "spare flop, kept off the chains until an edit joins it to one"]
    }
}
result [expr {![llength $stitched]}] spare_flops [expr {[llength $stitched] ?
    "[llength $stitched] of [llength $spare_flops] spare flops on a chain, first [first_names $stitched]" :
    "[llength $spare_flops] spare flops, none on a chain"}]

# the stitch stage's list, which the scan shift simulation reads, against the netlist
set listed [dict create]
set unread {}
if {[file exists $list_path]} {
    set handle [open $list_path]
    set current ""
    set line_number 0
    foreach line [split [read $handle] \n] {
        incr line_number
        if {$line eq ""} continue
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> current list_clock list_length]} {
            dict set listed $current [list $list_clock $list_length]
            set list_names($current) {}
        } elseif {$current ne "" && ![regexp {\s} $line]} {
            lappend list_names($current) $line
        } else {
            lappend unread $line_number
        }
    }
    close $handle
}
result [expr {[file exists $list_path] && ![llength $unread] && [dict keys $listed] eq $wanted}] list_file \
    [expr {![file exists $list_path] ? "$list_path does not exist" :
        [llength $unread] ? "unreadable lines [lrange $unread 0 4] in $list_path" : "chains [dict keys $listed] in [file tail $list_path]"}]
foreach n $wanted {
    if {![dict exists $listed $n]} continue
    lassign [dict get $listed $n] list_clock list_length
    set names $list_names($n)
    set walked [lmap flop [lindex [dict get $chains $n] 0] {$flop getName}]
    set differences {}
    if {$list_clock ne [lindex [dict get $planned $n] 0]} {
        lappend differences "clock $list_clock"
    }
    if {$list_length != [llength $names]} {
        lappend differences "says $list_length flops and names [llength $names]"
    }
    if {$names ne $walked} {
        set index 0
        while {[lindex $names $index] eq [lindex $walked $index]} {
            incr index
        }
        set in_list [expr {$index < [llength $names] ? [lindex $names $index] : "none"}]
        set in_netlist [expr {$index < [llength $walked] ? [lindex $walked $index] : "none"}]
        lappend differences "flop [expr {$index + 1}] is $in_list in the list and $in_netlist in the netlist"
    }
    result [expr {![llength $differences]}] chain${n}_list [expr {[llength $differences] ? [join $differences ", "] : "list matches the netlist"}]
}

finish
