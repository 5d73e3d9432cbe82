set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
file mkdir $views $work

# one corner a session, so each timing model gets its own corner's delays
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]
set spef [dict get [list slow ${stage}_max.spef typ $stage.spef fast ${stage}_min.spef] $corner]

read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach lib [lsort [glob $::env(MACRO_DIR)/lib/*_$macro.lib]] {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/$stage.odb
read_spef $::env(PNR_DIR)/$spef
set ::clock_tree_built 1

# input edges: the delay of each input's driving cell into the whole capacitance of its port net, which is
# what the chip's timer puts in front of the model's arcs at a pin. lumped_cap gives that delay.
if {$step eq "edges"} {
    source $::env(SDC_FUNC)
    set_delay_calculator lumped_cap
    report_checks -path_delay max -format end > /dev/null
    set handle [open $::env(SDC_FUNC)]
    set driver [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $handle]]
    close $handle
    set handle [open $work/edges_$corner.tcl w]
    puts $handle [list set driver $driver]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set delays {}
        foreach edge [concat {*}[get_timing_edges -from $port]] {
            set edges {}
            foreach arc [$edge timing_arcs] {
                dict set edges [$arc to_edge_name] [format %.7f [expr {[lindex [$edge arc_delays $arc] end] * 1e9}]]
            }
            lappend delays [list [dict get $edges rise] [dict get $edges fall]]
        }
        if {[llength [lsort -unique $delays]] != 1} {
            error "$name: [llength [lsort -unique $delays]] different driver delays on a lumped net"
        }
        puts $handle [list dict set lumped $name [lindex $delays 0]]
    }
    close $handle
    exit
}

# the mode's constraints without set_load, since the delays below are fixed before the model adds each load
# through its own tables. The driving cell stays, so the port nets and clock trees see the same edges as in
# flat timing, and each port net later gives up the driver's lumped delay, which the chip adds back.
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $step]
set handle [open $sdc]
set constraints [read $handle]
close $handle
if {![regexp -line {^\s*set_load\s} $constraints]} {
    error "no set_load in [file tail $sdc]"
}
set constraints [regsub -all -line {^\s*set_load\s.*$} $constraints ""]
set lumped {}
source $work/edges_$corner.tcl
if {[regexp -all -inline -line {^\s*set_driving_cell\s.*$} $constraints] ne $driver || ![llength $driver]} {
    error "the driving cells of [file tail $sdc] differ from those of the input edges"
}
uplevel #0 $constraints

# write_timing_model sets the derates aside, so the constraints' OCV is put into an SDF of the session's own
# delays and read back: early values for the min analysis, late values for the max analysis
foreach side {early late} {
    if {![regexp -line "^\\s*set_timing_derate -$side (\[0-9.\]+) -cell_delay\\s*\$" $constraints -> derate($side)]} {
        error "no set_timing_derate -$side for cell delays in [file tail $sdc]"
    }
    if {![regexp -line "^\\s*set_timing_derate -$side $derate($side) -net_delay\\s*\$" $constraints]} {
        error "cell and net derates differ in [file tail $sdc]"
    }
}
set delays $work/palila_rdm_${step}_$corner.sdf
write_sdf -digits 6 $delays

# the SDF holds one delay for each output edge of an arc, and where both input edges reach the same output edge
# (mux selects, xor inputs) it keeps the last one only. Where one pin pair has several arcs (a mux select's
# arcs under a condition beside its arc without one), the reader puts the line without a condition on every arc
# of the pair, so an arc whose conditional line comes before it takes that line's delays. Those arcs get their
# own delays back after each read.
set edges {}
set pairs {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells *]]] {
    if {[$edge role] ni {combinational "Reg Clk to Q" "Reg Set/Clr" "Latch En to Q" "Latch D to Q"}} continue
    set pair [list [get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]]]
    lappend edges $edge $pair
    dict incr pairs $pair
}
set split {}
foreach {edge pair} $edges {
    set arcs [$edge timing_arcs]
    set ends [lmap arc $arcs {$arc to_edge_name}]
    if {[llength [lsort -unique $ends]] == [llength $ends] && [dict get $pairs $pair] == 1} continue
    foreach arc $arcs {
        lappend split $edge $arc {*}[$edge arc_delays $arc]
    }
}

proc own_delays {split early late} {
    foreach {edge arc min max} $split {
        sta::set_arc_delay $edge $arc [sta::cmd_scene] min [expr {$min * $early}]
        sta::set_arc_delay $edge $arc [sta::cmd_scene] max [expr {$late eq "min" ? $min * $early : $max * $late}]
    }
}

# timing checks stay out of the file, so that each keeps the margin that the session computes from its slews;
# read back from the file, a hold check took the margin of the other analysis. The port nets of the inputs give
# up the lumped driver delay (rise, fall) before the derates, as the chip derates its own copy of it.
proc scaled_delays {input output early late lumped} {
    set source [open $input]
    set target [open $output w]
    set depth 0
    set shifted {}
    while {[gets $source line] >= 0} {
        if {$depth || [regexp {^\s*\(TIMINGCHECK} $line]} {
            incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            continue
        }
        if {[regexp {\((IOPATH|INTERCONNECT)\s} $line]} {
            set offsets {0 0}
            if {[regexp {^\s*\(INTERCONNECT (\S+) } $line -> from] && [dict exists $lumped $from]} {
                set offsets [dict get $lumped $from]
                dict set shifted $from 1
                if {[regexp -all {\([-0-9.eE]*:[-0-9.eE]*:[-0-9.eE]*\)} $line] != 2} {
                    error "$input: no rise and fall delay in $line"
                }
            }
            set rest $line
            set original $line
            set line ""
            set index 0
            while {[regexp -indices {\(([-0-9.eE]*):[-0-9.eE]*:([-0-9.eE]*)\)} $rest triple low high]} {
                append line [string range $rest 0 [expr {[lindex $triple 0] - 1}]]
                set min [string range $rest {*}$low]
                set max [string range $rest {*}$high]
                if {$min eq "" || $max eq ""} {
                    error "$input: open triple in $original"
                }
                set offset [lindex $offsets [expr {min($index, 1)}]]
                set min_value [expr {($min - $offset) * $early}]
                set max_value [expr {($late eq "min" ? ($min - $offset) * $early : ($max - $offset) * $late)}]
                append line [format "(%.7g::%.7g)" $min_value $max_value]
                set rest [string range $rest [expr {[lindex $triple 1] + 1}] end]
                incr index
            }
            append line $rest
        }
        puts $target $line
    }
    close $source
    close $target
    if {[dict size $shifted] != [dict size $lumped]} {
        error "$input: no port net for [join [lrange [dict keys [dict remove $lumped {*}[dict keys $shifted]]] 0 4] {, }]"
    }
}

set name [expr {$step eq "func" ? "palila_rdm_$corner" : "palila_rdm_${corner}_$step"}]
scaled_delays $delays $work/${name}_ocv.sdf $derate(early) $derate(late) $lumped
read_sdf $work/${name}_ocv.sdf
own_delays $split $derate(early) $derate(late)
write_timing_model -library_name $name -cell_name palila_rdm $work/${name}_late.lib

# write_timing_model gives clock-to-output at the max analysis only, so a second model is written with the
# early delays in both analyses, and its clock-to-output tables replace those of a copy of the first
scaled_delays $delays $work/${name}_early.sdf $derate(early) min $lumped
read_sdf $work/${name}_early.sdf
own_delays $split $derate(early) min
write_timing_model -library_name ${name}_min -cell_name palila_rdm $work/${name}_early.lib

# an output table adds each load's share of the output driver's delay straight from the driver's own table,
# without the derate of the rest of the arc. That share is scaled about the table's value at the pin's own
# capacitance, which is the delay that the session timed.
proc derated_loads {path factor} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set result {}
    set capacitance ""
    set table ""
    set template ""
    set axis {}
    foreach line $lines {
        regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance
        if {[regexp {^\s*variable_\d : (\w+);} $line -> variable] && $variable ne "total_output_net_capacitance"} {
            error "$path: a table on $variable"
        }
        if {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
            set axis {}
        }
        if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
            set axis [lmap value [split $numbers ,] {string trim $value}]
        }
        if {$table in {cell_rise cell_fall} && $template ne "scalar" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
            set values [split $numbers ,]
            if {[llength $values] != [llength $axis] || [llength $axis] < 2 || $capacitance eq ""} {
                error "$path: no load axis or pin capacitance for '$line'"
            }
            set index 0
            while {$index < [llength $axis] - 2 && $capacitance > [lindex $axis [expr {$index + 1}]]} {
                incr index
            }
            lassign [lrange $axis $index end] low high
            lassign [lrange $values $index end] below above
            set own [expr {$below + ($above - $below) * ($capacitance - $low) / ($high - $low)}]
            set line $head[join [lmap value $values {format %.5f [expr {$own + $factor * ($value - $own)}]}] ,]$tail
        }
        lappend result $line
    }
    return $result
}

set full [derated_loads $work/${name}_late.lib $derate(late)]
set early [derated_loads $work/${name}_early.lib $derate(early)]
if {[llength $full] != [llength $early]} {
    error "$name: the early model has [llength $early] lines against [llength $full]"
}
set handle [open $views/$name.lib w]
puts -nonewline $handle [join $full \n]
close $handle
set merged {}
set output_arc 0
foreach line $full other $early {
    if {[regsub -all {[-0-9.eE]+} $line #] ne [regsub -all {[-0-9.eE]+} $other #] && ![string match "library (*" $line]} {
        error "$name: the two models differ in more than values at '$line'"
    }
    if {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
        set output_arc 0
    }
    if {[regexp {timing_type : (rising_edge|falling_edge)} $line]} {
        set output_arc 1
    }
    lappend merged [expr {$output_arc || [string match "library (*" $line] ? $other : $line}]
}
set handle [open $views/${name}_min.lib w]
puts -nonewline $handle [join $merged \n]
close $handle
file delete $delays $work/${name}_ocv.sdf $work/${name}_early.sdf $work/${name}_late.lib

# the corner-free views once, with the slow functional session
if {$step eq "func" && $corner eq "slow"} {
    # the abstract blocks every routing layer from Metal1 to TopMetal1 over the whole outline, since
    # write_abstract_lef covers only the bounding box of each layer's shapes and leaves strips at the edges.
    # The comment above the blockages tells the chip which layer it may use over the block.
    write_abstract_lef -bloat_occupied_layers $work/palila_rdm_abstract.lef
    set handle [open $work/palila_rdm_abstract.lef]
    set abstract [read $handle]
    close $handle
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
        error "no SIZE in the abstract"
    }
    set cover "  # Metal1 to TopMetal1 are blocked over the whole outline. Over the block the chip may add fill or\n"
    append cover "  # straps on TopMetal2 only, under the kit's rule TM2.bR.\n"
    append cover "  OBS\n"
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        append cover "    LAYER [$layer getName] ;\n     RECT  0 0 $width $height ;\n"
        if {[$layer getName] eq "TopMetal1"} break
    }
    append cover "  END\n"
    if {[regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$cover" abstract] != 1} {
        error "no OBS section in the abstract"
    }
    set handle [open $views/palila_rdm.lef w]
    puts -nonewline $handle $abstract
    close $handle
    write_verilog $views/palila_rdm.v

    # pin orders from the flow's pin files, for the pad ring, the hit processor and the serializer,
    # each with the edge and the layer that the layout gives its pins
    proc pin_names {file} {
        set handle [open $file]
        set names [lsearch -all -inline -not -regexp [lmap line [split [read $handle] \n] {string trim $line}] {^(#.*)?$}]
        close $handle
        return $names
    }
    set block [ord::get_db_block]
    set south [pin_names $::env(PIN_DIR)/south.txt]
    set west [pin_names $::env(PIN_DIR)/west.txt]
    set orders [list \
        south south.txt south "west to east" $south \
        west west.txt west "south to north" $west \
        links south.txt south "west to east" [lsearch -all -inline -regexp $south {^p[0-3]_}] \
        hit_bus south.txt south "west to east" [lsearch -all -inline -regexp $south {^hit_}] \
        output_bus south.txt south "west to east" [lsearch -all -inline -regexp $south {^out_}]]
    foreach {file source edge direction names} $orders {
        set layers {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pin $name of $source is not in the layout"
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
        if {[dict size $layers] != 1} {
            error "pins of palila_rdm_pins_$file.txt on [dict size $layers] layers: [dict keys $layers]"
        }
        set handle [open $views/palila_rdm_pins_$file.txt w]
        puts $handle "# edge $edge, layer [dict keys $layers], $direction; written by flow/scripts/views.tcl from flow/pins/$source"
        puts $handle [join $names \n]
        close $handle
    }
}
