set stage_input $::env(ECO_PNR)/7_1_strip.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
set before [snapshot]

# registers by their RTL bit name, without the escapes and the mapper's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    dict set registers $name $inst
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}
proc q_net {name} {
    return [[[register $name] findITerm Q] getNet]
}

proc add_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: could not add $name"
    }
    return $cell
}
proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}
proc connect {cell pin net} {
    [$cell findITerm $pin] connect $net
}
set db [ord::get_db]

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# the functional loads of a register output, through any buffers, grouped by the net they hang on;
# scan inputs stay where they are
proc functional_loads {net} {
    set groups [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} continue
            if {[is_buffer $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
                continue
            }
            dict lappend groups [$current getName] $iterm
        }
    }
    return $groups
}

set released {}

# frame source: map copy 5 on a loaded port takes the spare lane's even-beat sample
set edits 0
for {set port 0} {$port < 4} {incr port} {
    set slice "g_port\[$port\].u_port"
    set transfer "u_config_ring.g_transfer\[$port\]"
    set frame [q_net "$slice.u_capture.beat_pair\[13\]"]
    set spare [q_net "$slice.u_capture.beat_pair\[12\]"]
    set loaded [q_net "$transfer.loaded"]
    set map0 [q_net "$transfer.copy\[1\]"]
    set map1 [q_net "$transfer.copy\[2\]"]
    set map2 [q_net "$transfer.copy\[3\]"]

    set and_net [add_net eco1_map_five_$port]
    set and_cell [add_cell sg13g2_and3_1 eco1_map_five_gate_$port]
    connect $and_cell A $loaded
    connect $and_cell B $map2
    connect $and_cell C $map0
    connect $and_cell X $and_net

    set select_net [add_net eco1_frame_select_$port]
    set select_cell [add_cell sg13g2_nor2b_1 eco1_frame_select_gate_$port]
    connect $select_cell A $map1
    connect $select_cell B_N $and_net
    connect $select_cell Y $select_net

    set groups [functional_loads $frame]
    if {[dict size $groups] != 1} {
        error "eco: port $port frame loads on [dict size $groups] nets, [dict keys $groups]"
    }
    dict for {source loads} $groups {
        set frame_net [add_net eco1_frame_$port]
        set mux [add_cell sg13g2_mux2_1 eco1_frame_mux_$port]
        connect $mux A0 [$block findNet $source]
        connect $mux A1 $spare
        connect $mux S $select_net
        connect $mux X $frame_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $frame_net
        }
        lappend released $source
        puts "eco: port $port frame from $source to [llength $loads] loads through eco1_frame_mux_$port"
    }
    incr edits 3
}

# output parity: the registers that each source's event word comes from
set sources [list]
for {set port 0} {$port < 4} {incr port} {
    lappend sources "g_port\[$port\].u_port.u_prefetch_queue.out_data"
}
lappend sources u_hit_buffer.out_data

# the combinational cone of bit 35 of the output register, with the registers that each net depends on
set parity_register [register "u_merger.out_data\[35\]"]
set cone_cells [dict create]
set support [dict create]
proc net_support {net} {
    set name [$net getName]
    if {[dict exists $::support $name]} {
        return [dict get $::support $name]
    }
    set driver [$net getFirstOutput]
    set result {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set result [list [string map {\\ {}} [regsub {\$_.*$} [$inst getName] {}]]]
        } else {
            dict set ::cone_cells [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend result {*}[net_support [$iterm getNet]]
                }
            }
            set result [lsort -unique $result]
        }
    }
    dict set ::support $name $result
    return $result
}
net_support [[$parity_register findITerm D] getNet]
puts "eco: parity cone of [dict size $cone_cells] cells"

# Each source's parity enters the cone through XOR gates that depend on its event word alone. Inverting the
# widest of them inverts that source's parity term, which is what the inverted source constant does in the
# RTL. Other gates of the same support, such as the NAND pairs that synthesis builds XORs from, are not parity
# functions and are passed over.
set source_index 0
foreach prefix $sources {
    set widest ""
    set widest_size 0
    dict for {name regs} $support {
        if {![llength $regs]} continue
        set own 1
        foreach reg $regs {
            if {[string first "$prefix\[" $reg] != 0} {
                set own 0
                break
            }
        }
        if {!$own} continue
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_xn?or2_} [[$driver getMaster] getName]]} continue
        if {[llength $regs] > $widest_size || ([llength $regs] == $widest_size && $name < $widest)} {
            set widest $name
            set widest_size [llength $regs]
        }
    }
    if {$widest eq ""} {
        error "eco: no parity net of $prefix in the cone"
    }
    set net [$block findNet $widest]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        if {![dict exists $cone_cells [[$iterm getInst] getName]]} {
            error "eco: $widest also drives [[$iterm getInst] getName], outside the parity cone"
        }
    }
    set inverted [add_net eco1_parity_$source_index]
    set inverter [add_cell sg13g2_inv_1 eco1_parity_inverter_$source_index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inverted
    }
    lappend released $widest
    connect $inverter A $net
    connect $inverter Y $inverted
    puts "eco: source $source_index parity net $widest ($widest_size of 32 bits, [llength $loads] loads) inverted by eco1_parity_inverter_$source_index"
    incr source_index
    incr edits
}

# dead gates: cells left driving nothing behind the nets that lost loads, followed back until none is left;
# other unloaded cells, such as the clock tree's dummy loads, are not the edit's and stay
set swept 0
while {[llength $released]} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            lappend released [$input getName]
        }
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr swept
}
puts "eco: $edits edits, $swept dead cells swept"

global_connect
record_step 7_2_edit $before
write_db $eco_pnr/7_2_edit.odb
