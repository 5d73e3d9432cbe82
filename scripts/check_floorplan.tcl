# usage: openroad -exit scripts/check_floorplan.tcl, with START_DB and PLACED_DB to name other databases and
# FLOORPLAN_REFERENCE another reference than flow/reference/floorplan_r30.txt

set pnr $::env(PNR_DIR)
set start_path [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$pnr/2_2_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$pnr/3_3_dpl.odb"}]
set root [file dirname [file dirname [file normalize [info script]]]]
set reference_path [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : "$root/flow/reference/floorplan_r30.txt"}]
set failures 0

proc result {ok name detail} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "check_floorplan: $::failures failed" : "check_floorplan: all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc database_units {value} {
    return [expr {round($value * $::dbu)}]
}

proc record {kind} {
    return [lindex [dict get $::reference $kind] 0]
}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# supply shapes of one layer and type, as pairs of net and box
proc supply_shapes {layer type} {
    set shapes {}
    foreach net {VDD VSS} {
        set supply [$::block findNet $net]
        if {$supply eq "NULL"} continue
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq $type} {
                    lappend shapes [list $net $box]
                }
            }
        }
    }
    return $shapes
}

# reference records
set number {-?[0-9]+(?:\.[0-9]+)?}
set orients {R0|R90|R180|R270|MX|MY|MXR90|MYR90}
set record_forms [list \
    units "units" 1 {^units micron dbu ([0-9]+)$} \
    die "die" 1 "^die ($number) ($number) ($number) ($number)\$" \
    core "core" 1 "^core ($number) ($number) ($number) ($number) sites (\[0-9\]+) rows (\[0-9\]+)\$" \
    utilization "utilization" 1 "^utilization ($number) within ($number)\$" \
    bank "bank" 8 "^bank port (\[0-9\]) bank (\[0-9\]) master (\\S+) origin ($number) ($number) orient ($orients)\$" \
    channel "channel" 1 "^channel ($number)\$" \
    halo "halo" 1 "^halo ($number)\$" \
    topmetal1 "strap TopMetal1" 1 "^strap TopMetal1 width ($number) pitch ($number) offset ($number) nets (VDD VSS|VSS VDD)\$" \
    channel_strap "channel strap TopMetal1" 1 "^channel strap TopMetal1 (VDD|VSS) x ($number) from ($number) to ($number)\$" \
    metal5 "strap Metal5" 1 "^strap Metal5 width ($number) pitch ($number) over banks\$" \
    ring "ring" 1 "^ring ((?:\[A-Za-z0-9\]+ )+)width ($number)\$" \
    pins "pins" 2 "^pins (south|west) (\\S+) (\[0-9\]+) order (\\S+)\$"]
set reference {}
set unread {}
if {![file readable $reference_path]} {
    lappend unread "missing"
} else {
    set handle [open $reference_path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {![regexp {^# .*Release 3\.0} [lindex $lines 0]]} {
        lappend unread "first line does not name the plan's Release 3.0 section"
    }
    set number_of_line 1
    foreach line [lrange $lines 1 end] {
        incr number_of_line
        if {[string trim $line] eq ""} continue
        set kind ""
        foreach {name label count pattern} $record_forms {
            set fields [regexp -inline $pattern $line]
            if {[llength $fields]} {
                set kind $name
                dict lappend reference $name [lrange $fields 1 end]
                break
            }
        }
        if {$kind eq ""} {
            lappend unread "line $number_of_line unread '$line'"
        }
    }
    foreach {name label count pattern} $record_forms {
        set found [expr {[dict exists $reference $name] ? [llength [dict get $reference $name]] : 0}]
        if {$found == 0} {
            lappend unread "no '$label' record"
        } elseif {$found != $count} {
            lappend unread "$found '$label' records, $count expected"
        }
    }
    foreach {name last} {bank 1 pins 0} {
        if {[dict exists $reference $name]} {
            set seen [lmap fields [dict get $reference $name] {lrange $fields 0 $last}]
            if {[llength [lsort -unique $seen]] != [llength $seen]} {
                lappend unread "repeated '$name' record"
            }
        }
    }
}
if {[llength $unread]} {
    result 0 reference "[file tail $reference_path]: [join [lrange $unread 0 2] {, }]"
} else {
    result 1 reference "[file tail $reference_path], [llength [concat {*}[dict values $reference]]] records"
}

# utilization of the floorplan netlist: cells and macros over the core
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start [[$start_db getChip] getBlock]
set dbu [$start getDefUnits]
set used 0.0
foreach inst [$start getInsts] {
    set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [box_area [$start getCoreArea]]}]

read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [box_area [$inst getBBox]]}]
}
puts [format "info utilization %.2f%% after placement and repair" [expr {100.0 * $used / [box_area $core]}]]

# routing layers: Metal1 to TopMetal1 in the flow, nothing on TopMetal2
set settings [open $::env(FLOW_SCRIPTS)/global_place.tcl]
set layers_set [regexp {set_routing_layers -signal Metal1-TopMetal1} [read $settings]]
close $settings
result $layers_set flow_layers "signal routing Metal1 to TopMetal1 in global_place.tcl"

set top [$tech findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $top} { incr on_top }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top} { incr on_top }
        }
    }
}
if {[$block findTrackGrid $top] ne "NULL"} { incr on_top }
result [expr {$on_top == 0}] topmetal2 "$on_top shapes or tracks on TopMetal2"

# supply pins: TopMetal1 only, each one a strap or a ring side of its own net
set topmetal1 [$tech findLayer TopMetal1]
set supply_shapes {}
foreach type {STRIPE RING} {
    foreach shape [supply_shapes $topmetal1 $type] {
        lassign $shape net box
        lappend supply_shapes "$net [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set supply_layers {}
set pin_shapes {}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict incr supply_layers [[$box getTechLayer] getName]
            set shape "[$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            lappend pin_shapes $shape
            if {$shape ni $supply_shapes} { lappend loose $shape }
        }
    }
}
set detail "supply pin shapes by layer: $supply_layers"
if {![llength $pin_shapes]} {
    set detail "no supply pins"
} elseif {[llength $loose]} {
    append detail ", [llength $loose] on no strap or ring of their net, first [lindex $loose 0]"
} else {
    append detail ", each a strap or ring of its net"
}
result [expr {[dict keys $supply_layers] eq "TopMetal1" && ![llength $loose]}] supply_pins $detail

# scan flops in place
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        incr flops
        if {![string match sg13g2_sdf* $master]} { lappend plain [$inst getName] }
    }
}
result [expr {$flops > 0 && ![llength $plain]}] scan_flops [expr {[llength $plain] ? "[llength $plain] of $flops flops without scan, first [lindex $plain 0]" : "all $flops flops are scan flops"}]

# every check below needs the reference
if {[llength $unread]} {
    result 0 not_checked "units, utilization, die, core, banks, orientation, channel, halos, centre_gap, straps, ring, pins"
    finish
}

# outline
lassign [record units] reference_dbu
result [expr {$reference_dbu == $dbu}] units "$dbu database units per micron, reference $reference_dbu"
lassign [record utilization] planned tolerance
result [expr {abs($utilization - $planned) <= $tolerance}] utilization [format "%.2f%% at the floorplan, reference %s%% within %s" $utilization $planned $tolerance]

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set wanted [lmap value [record die] {database_units $value}]
result [expr {$outline eq $wanted}] die [format "%.3f %.3f %.3f %.3f um%s" {*}[lmap value $outline {microns $value}] [expr {$outline eq $wanted ? "" : ", reference [record die]"}]]

lassign [record core] left bottom right top sites rows
set row_site [[lindex [$block getRows] 0] getSite]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set wanted [lmap value [list $left $bottom $right $top] {database_units $value}]
set steps_ok [expr {[$core dx] == $sites * [$row_site getWidth] && [$core dy] == $rows * [$row_site getHeight]}]
result [expr {$core_box eq $wanted && $steps_ok}] core [format "%.3f %.3f %.3f %.3f um, %.0f sites by %.0f rows%s" \
    {*}[lmap value $core_box {microns $value}] [expr {[$core dx] / double([$row_site getWidth])}] [expr {[$core dy] / double([$row_site getHeight])}] \
    [expr {$core_box eq $wanted ? "" : ", reference [record core]"}]]

# banks by port and bank number, as the floorplan stage finds them
set banks {}
set bank_insts {}
set strays {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend bank_insts $inst
    if {![regexp {(?:u_port|g_port\\?\[)(\d)\D.*u_bank(\d)} [$inst getName] -> port bank]} {
        lappend strays [$inst getName]
        continue
    }
    dict lappend banks "$port $bank" $inst
    dict lappend rows [expr {$port in {1 2} ? "upper" : "lower"}] [$inst getBBox]
    dict lappend rows "port $port" [$inst getBBox]
}
set moved {}
set turned {}
foreach fields [dict get $reference bank] {
    lassign $fields port bank master x y orient
    set name "port $port bank $bank"
    set insts [expr {[dict exists $banks "$port $bank"] ? [dict get $banks "$port $bank"] : {}}]
    dict unset banks "$port $bank"
    if {[llength $insts] != 1} {
        lappend moved "$name: [llength $insts] instances"
        continue
    }
    set inst [lindex $insts 0]
    lassign [$inst getOrigin] origin_x origin_y
    if {[[$inst getMaster] getName] ne $master || $origin_x != [database_units $x] || $origin_y != [database_units $y]} {
        lappend moved [format "%s: %s at %.3f %.3f, reference %s at %.3f %.3f" $name [[$inst getMaster] getName] \
            [microns $origin_x] [microns $origin_y] $master $x $y]
    }
    if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend turned "$name: [$inst getOrient] [$inst getPlacementStatus], reference $orient fixed"
    }
}
foreach key [dict keys $banks] {
    lappend strays "port [lindex $key 0] bank [lindex $key 1] not in the reference"
}
set moved [concat $moved $strays]
set bank_count [llength [dict get $reference bank]]
result [expr {![llength $moved]}] banks [expr {[llength $moved] ? "[llength $moved] of $bank_count differ: [join [lrange $moved 0 1] {; }]" : "$bank_count banks with the reference's masters and origins"}]
result [expr {![llength $turned]}] orientation [expr {[llength $turned] ? [join [lrange $turned 0 1] "; "] : "every bank fixed in its reference orientation"}]

if {[dict exists $rows upper] && [dict exists $rows lower]} {
    set upper_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows upper] {$box yMin}]]
    set lower_top [tcl::mathfunc::max {*}[lmap box [dict get $rows lower] {$box yMax}]]
    set channel [expr {$upper_bottom - $lower_top}]
    lassign [record channel] planned
    result [expr {$channel == [database_units $planned]}] channel [format "%.3f um between the rows of ports 1 and 2 and of ports 0 and 3, reference %s" [microns $channel] $planned]
} else {
    result 0 channel "no bank of ports 1 and 2 or of ports 0 and 3"
}

# keep-outs: no cell within the halo of a bank, the centre gap blocked
lassign [record halo] halo_microns
set halo [database_units $halo_microns]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach bank $bank_insts {
        set keepout [$bank getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
result [expr {![llength $intruders]}] halos [expr {[llength $intruders] ? "[llength $intruders] cells inside a $halo_microns um halo, first [lindex $intruders 0]" : "no cell within $halo_microns um of a bank"}]

# the gap runs from port 0's east bank to port 3's west bank
set gap_blockages {}
if {[dict exists $rows "port 0"] && [dict exists $rows "port 3"]} {
    set west_banks [dict get $rows "port 0"]
    set east_banks [dict get $rows "port 3"]
    set gap_left [tcl::mathfunc::max {*}[lmap box $west_banks {$box xMax}]]
    set gap_right [tcl::mathfunc::min {*}[lmap box $east_banks {$box xMin}]]
    set row_bottom [tcl::mathfunc::min {*}[lmap box [concat $west_banks $east_banks] {$box yMin}]]
    set row_top [tcl::mathfunc::max {*}[lmap box [concat $west_banks $east_banks] {$box yMax}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] >= $gap_left && [$box xMax] <= $gap_right && [$box yMin] <= $row_bottom && [$box yMax] >= $row_top} {
            lappend gap_blockages [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
result [expr {[llength $gap_blockages] >= 1}] centre_gap [expr {[llength $gap_blockages] ? "soft blockage across the lower row's gap at [lindex $gap_blockages 0] um" : "no soft blockage across the gap between ports 0 and 3"}]

# TopMetal1 straps. The offset runs from the core's west edge to a strap's centre, as pdngen takes it, and
# the second net's straps lie half a pitch further east.
lassign [record topmetal1] width_microns pitch_microns offset_microns nets
set width [database_units $width_microns]
set pitch [database_units $pitch_microns]
set expected {}
foreach net $nets start [list [database_units $offset_microns] [expr {[database_units $offset_microns] + $pitch / 2}]] {
    for {set x [expr {[$core xMin] + $start}]} {$x + $width / 2 <= [$core xMax]} {incr x $pitch} {
        lappend expected "$net $x"
    }
}
# the short straps that pdngen adds between bank grids stand in the reference one by one
set channel_wanted [lmap fields [dict get $reference channel_strap] {
    lassign $fields net x bottom top
    list $net [database_units $x] [database_units $bottom] [database_units $top]
}]
set channel_found {}
set found {}
set misshapen {}
set strap_count [dict create VDD 0 VSS 0]
foreach shape [supply_shapes $topmetal1 STRIPE] {
    lassign $shape net box
    set channel [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    if {$channel in $channel_wanted && [$box getDX] == $width} {
        lappend channel_found $channel
        continue
    }
    lappend found "$net [expr {([$box xMin] + [$box xMax]) / 2}]"
    dict incr strap_count $net
    if {[$box getDX] != $width || [$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
        lappend misshapen [format "%s at x %.3f %.3f um wide from y %.3f to %.3f" $net [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
            [microns [$box getDX]] [microns [$box yMin]] [microns [$box yMax]]]
    }
}
set off_grid [lsort -integer -index 1 [lmap strap $found {expr {$strap in $expected ? [continue] : $strap}}]]
set empty [lsort -integer -index 1 [lmap strap $expected {expr {$strap in $found ? [continue] : $strap}}]]
set detail [format "%d straps (%d VSS, %d VDD) of %d expected at %s + k x %s um" [llength $found] [dict get $strap_count VSS] [dict get $strap_count VDD] \
    [llength $expected] $offset_microns $pitch_microns]
foreach {list text} [list $off_grid "off the grid" $empty "missing"] {
    if {[llength $list]} {
        lassign [lindex $list 0] net x
        append detail [format ", %d %s, first %s at x %.3f" [llength $list] $text $net [microns $x]]
    }
}
if {[llength $misshapen]} {
    append detail ", [llength $misshapen] not $width_microns um wide across the core, first [lindex $misshapen 0]"
} elseif {[llength $found]} {
    append detail ", $width_microns um wide across the core"
}
result [expr {[llength $found] && ![llength $off_grid] && ![llength $empty] && ![llength $misshapen]}] topmetal1_straps $detail
set channel_missing [lmap channel $channel_wanted {expr {$channel in $channel_found ? [continue] : $channel}}]
result [expr {![llength $channel_missing]}] topmetal1_channel [expr {[llength $channel_missing] ?
    [format "%d of %d channel straps missing, first %s at x %.3f" [llength $channel_missing] [llength $channel_wanted] \
        [lindex $channel_missing 0 0] [microns [lindex $channel_missing 0 1]]] :
    "[llength $channel_found] channel strap as the reference lists, $width_microns um wide"}]

set bare {}
foreach shape [supply_shapes $topmetal1 STRIPE] {
    lassign $shape net box
    if {"$net [$box xMin] [$box yMin] [$box xMax] [$box yMax]" ni $pin_shapes} {
        lappend bare [format "%s at x %.3f" $net [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]]
    }
}
if {![llength $found]} {
    result 0 strap_pins "no TopMetal1 straps"
} else {
    result [expr {![llength $bare]}] strap_pins [expr {[llength $bare] ? "[llength $bare] straps are no supply pin, first [lindex $bare 0]" : "every TopMetal1 strap is a supply pin of its net"}]
}

# Metal5 straps over each bank, each net at the pitch and the bank covered from bottom to top
lassign [record metal5] width_microns pitch_microns
set width [database_units $width_microns]
set pitch [database_units $pitch_microns]
set metal5 [$tech findLayer Metal5]
set over {}
set loose 0
foreach shape [supply_shapes $metal5 STRIPE] {
    lassign $shape net box
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set owner ""
    foreach inst $bank_insts {
        set outline [$inst getBBox]
        if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax] && $centre >= [$outline yMin] && $centre <= [$outline yMax]} {
            set owner $inst
            break
        }
    }
    if {$owner eq ""} {
        incr loose
        continue
    }
    dict lappend over $owner [list $net $centre [$box getDY]]
}
set faults {}
set counts {}
foreach inst $bank_insts {
    set name [$inst getName]
    if {[regexp {(?:u_port|g_port\\?\[)(\d)\D.*u_bank(\d)} $name -> port bank]} {
        set name "port $port bank $bank"
    }
    set straps [expr {[dict exists $over $inst] ? [dict get $over $inst] : {}}]
    set fault ""
    foreach strap $straps {
        lassign $strap net centre height
        if {$height != $width} {
            set fault [format "%s %s at y %.3f is %.3f um wide" $name $net [microns $centre] [microns $height]]
            break
        }
    }
    set centres {}
    foreach net {VDD VSS} {
        set places [lsort -integer -unique [lmap strap $straps {expr {[lindex $strap 0] eq $net ? [lindex $strap 1] : [continue]}}]]
        dict lappend counts $name "[llength $places] $net"
        set centres [concat $centres $places]
        if {[llength $places] < 2 && $fault eq ""} {
            set fault "$name has [llength $places] $net straps"
        }
        foreach previous [lrange $places 0 end-1] next [lrange $places 1 end] {
            if {$next - $previous != $pitch && $fault eq ""} {
                set fault [format "%s %s straps %.3f um apart at y %.3f" $name $net [microns [expr {$next - $previous}]] [microns $previous]]
            }
        }
    }
    set box [$inst getBBox]
    if {[llength $centres] && $fault eq ""} {
        set centres [lsort -integer $centres]
        if {[lindex $centres 0] - [$box yMin] > $pitch || [$box yMax] - [lindex $centres end] > $pitch} {
            set fault [format "%s straps from y %.3f to %.3f leave its edges bare" $name [microns [lindex $centres 0]] [microns [lindex $centres end]]]
        }
    }
    if {$fault ne ""} { lappend faults $fault }
}
set summary [lsort -unique [lmap {name text} $counts {join $text " and "}]]
set detail "[llength $bank_insts] banks with [join $summary {, }] straps $width_microns um wide at a pitch of $pitch_microns um"
if {$loose} {
    append detail ", $loose straps over no bank"
}
if {[llength $faults]} {
    set detail "[llength $faults] of [llength $bank_insts] banks differ: [join [lrange $faults 0 1] {; }]"
}
result [expr {[llength $bank_insts] && ![llength $faults] && !$loose}] metal5_straps $detail

# ring round the core on its layers, every side of each net
lassign [record ring] ring_layers width_microns
set width [database_units $width_microns]
set faults {}
foreach net {VDD VSS} {
    set sides {}
    set layers {}
    foreach layer [$tech getLayers] {
        foreach shape [supply_shapes $layer RING] {
            lassign $shape shape_net box
            if {$shape_net ne $net} continue
            set name [$layer getName]
            dict set layers $name 1
            if {$name ni $ring_layers || min([$box getDX], [$box getDY]) != $width} {
                lappend faults [format "%s ring %.3f um wide on %s" $net [microns [expr {min([$box getDX], [$box getDY])}]] $name]
            }
            if {[$box xMax] <= [$core xMin]} { dict set sides west 1 }
            if {[$box xMin] >= [$core xMax]} { dict set sides east 1 }
            if {[$box yMax] <= [$core yMin]} { dict set sides south 1 }
            if {[$box yMin] >= [$core yMax]} { dict set sides north 1 }
        }
    }
    foreach side {west east south north} {
        if {![dict exists $sides $side]} { lappend faults "no $net ring $side of the core" }
    }
    foreach name $ring_layers {
        if {![dict exists $layers $name]} { lappend faults "no $net ring on $name" }
    }
}
result [expr {![llength $faults]}] ring [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] : "VDD and VSS on [join $ring_layers { and }], $width_microns um wide, on every side of the core"}]

# pins: sides and order as the pin-order files give them
proc pin_order {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

set pin_total 0
foreach fields [lsort -index 0 [dict get $reference pins]] {
    lassign $fields side layer expected file
    incr pin_total $expected
    set path [file join $root $file]
    if {![file readable $path]} {
        result 0 ${side}_pins "no pin-order file $file"
        continue
    }
    set wanted [pin_order $path]
    set found {}
    set stray {}
    foreach name $wanted {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend stray "$name missing"
            continue
        }
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set on_edge [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
        if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
            lappend stray $name
        }
        lappend found [list [expr {$side eq "south" ? [$box xMin] : [$box yMin]}] $name]
    }
    set order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
    set ok [expr {[llength $wanted] == $expected && ![llength $stray] && $order eq $wanted}]
    set detail "[llength $wanted] pins on $layer, reference $expected"
    if {[llength $stray]} {
        append detail ", off the $side edge: [lrange $stray 0 4]"
    }
    if {$order ne $wanted} {
        set index 0
        while {[lindex $order $index] eq [lindex $wanted $index]} { incr index }
        append detail ", order differs from [file tail $file] at [lindex $wanted $index]"
    }
    result $ok ${side}_pins $detail
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
result [expr {$signals == $pin_total}] pin_count "$signals signal pins, reference $pin_total"

finish
