set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
file mkdir $views $work

# one corner a session, so each timing model gets its own corner's delays
set stdcell [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set spef [dict get {slow 6_final_max.spef typ 6_final.spef fast 6_final_min.spef} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach lib [lsort [glob $::env(MACRO_DIR)/lib/*_$macro.lib]] {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(PNR_DIR)/$spef
set ::clock_tree_built 1

# input edges: the slew that each port's own driving cell gives at the port, read with the full constraints
if {$step eq "edges"} {
    source $::env(SDC_FUNC)
    report_checks -path_delay max -format end > /dev/null
    set handle [open $work/edges_$corner.tcl w]
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input"} continue
        set name [get_full_name $port]
        foreach delay {max min} {
            foreach edge {rise fall} {
                puts $handle [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" \
                    $edge $delay [get_property $port slew_${delay}_$edge] $name]
            }
        }
    }
    close $handle
    exit
}

# the mode's constraints without set_driving_cell, which write_timing_model would count into every arc, and
# without set_load, since the delays below are fixed before the model adds each load through its own tables;
# the driver's edges take the place of the driving cell
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $step]
set handle [open $sdc]
set constraints [read $handle]
close $handle
foreach command {set_driving_cell set_load} {
    if {![regexp -line "^\\s*$command\\s" $constraints]} {
        error "no $command in [file tail $sdc]"
    }
    set constraints [regsub -all -line "^\\s*$command\\s.*\$" $constraints ""]
}
uplevel #0 $constraints
source $work/edges_$corner.tcl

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

# timing checks stay out of the file, so that each keeps the margin that the session computes from its slews;
# read back from the file, a hold check took the margin of the other analysis
proc scaled_delays {input output early late} {
    set source [open $input]
    set target [open $output w]
    set depth 0
    while {[gets $source line] >= 0} {
        if {$depth || [regexp {^\s*\(TIMINGCHECK} $line]} {
            incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            continue
        }
        if {[regexp {\((IOPATH|INTERCONNECT)\s} $line]} {
            set rest $line
            set original $line
            set line ""
            while {[regexp -indices {\(([-0-9.eE]*):[-0-9.eE]*:([-0-9.eE]*)\)} $rest triple low high]} {
                append line [string range $rest 0 [expr {[lindex $triple 0] - 1}]]
                set min [string range $rest {*}$low]
                set max [string range $rest {*}$high]
                if {$min eq "" || $max eq ""} {
                    error "$input: open triple in $original"
                }
                set min_value [expr {$min * $early}]
                set max_value [expr {($late eq "min" ? $min * $early : $max * $late)}]
                append line [format "(%.7g::%.7g)" $min_value $max_value]
                set rest [string range $rest [expr {[lindex $triple 1] + 1}] end]
            }
            append line $rest
        }
        puts $target $line
    }
    close $source
    close $target
}

set name [expr {$step eq "func" ? "palila_rdm_$corner" : "palila_rdm_${corner}_$step"}]
scaled_delays $delays $work/${name}_ocv.sdf $derate(early) $derate(late)
read_sdf $work/${name}_ocv.sdf
write_timing_model -library_name $name -cell_name palila_rdm $views/$name.lib

# write_timing_model gives clock-to-output at the max analysis only, so a second model is written with the
# early delays in both analyses, and its clock-to-output tables replace those of a copy of the first
scaled_delays $delays $work/${name}_early.sdf $derate(early) min
read_sdf $work/${name}_early.sdf
write_timing_model -library_name ${name}_min -cell_name palila_rdm $work/${name}_early.lib

set handle [open $views/$name.lib]
set full [split [read $handle] \n]
close $handle
set handle [open $work/${name}_early.lib]
set early [split [read $handle] \n]
close $handle
if {[llength $full] != [llength $early]} {
    error "$name: the early model has [llength $early] lines against [llength $full]"
}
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
file delete $delays $work/${name}_ocv.sdf $work/${name}_early.sdf

# the corner-free views once, with the slow functional session
if {$step eq "func" && $corner eq "slow"} {
    # the abstract blocks every routing layer from Metal1 to TopMetal1 over the whole outline, since
    # write_abstract_lef covers only the bounding box of each layer's shapes and leaves strips at the edges
    write_abstract_lef -bloat_occupied_layers $work/palila_rdm_abstract.lef
    set handle [open $work/palila_rdm_abstract.lef]
    set abstract [read $handle]
    close $handle
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
        error "no SIZE in the abstract"
    }
    set cover "  OBS\n"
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
