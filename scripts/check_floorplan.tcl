# usage: openroad -exit scripts/check_floorplan.tcl, with START_DB and PLACED_DB to name other databases,
# FLOORPLAN_REFERENCE another reference than flow/reference/floorplan_r31.txt and SPARES_USED an ECO's list of
# the spare cells that it connects

set pnr $::env(PNR_DIR)
set start_path [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$pnr/2_2_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$pnr/3_3_dpl.odb"}]
set root [file dirname [file dirname [file normalize [info script]]]]
set reference_path [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : "$root/flow/reference/floorplan_r31.txt"}]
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
    pins "pins" 2 "^pins (south|west) (\\S+) (\[0-9\]+) order (\\S+)\$" \
    bank_strap "strap Metal5 port" + "^strap Metal5 port (\[0-9\]) bank (\[0-9\]) (VDD|VSS) y ($number) from ($number) to ($number)\$" \
    spare_group "spare group" + "^spare group (\[0-9\]+) centre ($number) ($number)\$" \
    spare_cell "spare cell" + "^spare cell (spare_g(\[0-9\]+)_\\w+) master (\\S+) origin ($number) ($number) orient ($orients) FIXED\$"]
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
        } elseif {$count ne "+" && $found != $count} {
            lappend unread "$found '$label' records, $count expected"
        }
    }
    foreach {name last} {bank 1 pins 0 bank_strap 3 spare_group 0 spare_cell 0} {
        if {[dict exists $reference $name]} {
            set seen [lmap fields [dict get $reference $name] {lrange $fields 0 $last}]
            if {[llength [lsort -unique $seen]] != [llength $seen]} {
                lappend unread "repeated '$name' record"
            }
        }
    }
    if {[dict exists $reference spare_cell] && [dict exists $reference spare_group]} {
        set groups [lmap fields [dict get $reference spare_group] {lindex $fields 0}]
        foreach fields [dict get $reference spare_cell] {
            if {[scan [lindex $fields 1] %d] ni $groups} {
                lappend unread "spare cell [lindex $fields 0] without its group's record"
                break
            }
        }
    }
}
if {[llength $unread]} {
    result 0 reference "[file tail $reference_path]: [join [lrange $unread 0 2] {, }]"
} else {
    result 1 reference "[file tail $reference_path], [llength [concat {*}[dict values $reference]]] records"
}

# utilization of the floorplan netlist: cells and macros over the core. Spare cells are left out of it and
# counted on their own, since the reference's figure is the netlist's.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start [[$start_db getChip] getBlock]
set dbu [$start getDefUnits]
set used 0.0
foreach inst [$start getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set used [expr {$used + [box_area [$inst getBBox]]}]
}
set start_core_area [box_area [$start getCoreArea]]
set utilization [expr {100.0 * $used / $start_core_area}]

read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "info utilization %.2f%% after placement and repair, %.2f%% without the spare cells" \
    [expr {100.0 * $used / [box_area $core]}] [expr {100.0 * ($used - $spare_area) / [box_area $core]}]]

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
    result 0 not_checked "units, utilization, die, core, banks, orientation, channel, halos, centre_gap, straps, metal5_extents, ring, pins, spare groups, cells, outputs and reach"
    finish
}

# outline
lassign [record units] reference_dbu
result [expr {$reference_dbu == $dbu}] units "$dbu database units per micron, reference $reference_dbu"
lassign [record utilization] planned tolerance
result [expr {abs($utilization - $planned) <= $tolerance}] utilization [format "%.2f%% at the floorplan without the spare cells (%.2f%% with their %.2f um2), reference %s%% within %s" \
    $utilization [expr {$utilization + 100.0 * $spare_area / $start_core_area}] $spare_area $planned $tolerance]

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
    dict lappend over $owner [list $net $centre [$box getDY] [$box xMin] [$box xMax]]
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

# Metal5 straps of each bank against the reference's, as offsets from the bank's origin. pdngen trims every
# strap back to its outermost via, so the lengths differ by bank and one VDD strap per bank is short.
proc strap_text {strap} {
    lassign $strap net y from to
    return [format "%s at y %.3f from %.3f to %.3f (%.2f um)" $net [microns $y] [microns $from] [microns $to] [microns [expr {$to - $from}]]]
}

set wanted_straps {}
foreach fields [dict get $reference bank_strap] {
    lassign $fields port bank net y from to
    dict lappend wanted_straps "$port $bank" [list $net [database_units $y] [database_units $from] [database_units $to]]
}
set faults {}
set lengths {}
set matched 0
foreach inst $bank_insts {
    if {![regexp {(?:u_port|g_port\\?\[)(\d)\D.*u_bank(\d)} [$inst getName] -> port bank]} continue
    lassign [$inst getOrigin] origin_x origin_y
    set found {}
    foreach strap [expr {[dict exists $over $inst] ? [dict get $over $inst] : {}}] {
        lassign $strap net centre height left right
        lappend found [list $net [expr {$centre - $origin_y}] [expr {$left - $origin_x}] [expr {$right - $origin_x}]]
    }
    set wanted [expr {[dict exists $wanted_straps "$port $bank"] ? [dict get $wanted_straps "$port $bank"] : {}}]
    dict unset wanted_straps "$port $bank"
    set missing {}
    foreach strap $wanted {
        set index [lsearch -exact $found $strap]
        if {$index < 0} {
            lappend missing $strap
            continue
        }
        set found [lreplace $found $index $index]
        incr matched
        dict set lengths [lindex $strap 0] [format %.2f [microns [expr {[lindex $strap 3] - [lindex $strap 2]}]]] 1
    }
    foreach strap $missing {
        set index -1
        for {set position 0} {$position < [llength $found]} {incr position} {
            if {[lrange [lindex $found $position] 0 1] eq [lrange $strap 0 1]} {
                set index $position
                break
            }
        }
        if {$index < 0} {
            lappend faults "port $port bank $bank no [strap_text $strap]"
            continue
        }
        lassign $strap net y from to
        lappend faults [format "port %s bank %s %s, reference from %.3f to %.3f (%.2f um)" $port $bank [strap_text [lindex $found $index]] \
            [microns $from] [microns $to] [microns [expr {$to - $from}]]]
        set found [lreplace $found $index $index]
    }
    foreach strap $found {
        lappend faults "port $port bank $bank extra [strap_text $strap]"
    }
}
foreach key [dict keys $wanted_straps] {
    lappend faults "port [lindex $key 0] bank [lindex $key 1] not placed, [llength [dict get $wanted_straps $key]] reference straps unchecked"
}
set reference_count [llength [dict get $reference bank_strap]]
if {[llength $faults]} {
    set detail "[llength $faults] differences from the reference's $reference_count straps: [join [lrange $faults 0 1] {; }]"
} else {
    set by_net {}
    foreach net [lsort [dict keys $lengths]] {
        set values [lsort -real [dict keys [dict get $lengths $net]]]
        lappend by_net "$net [join [lrange $values 0 end-1] {, }][expr {[llength $values] > 1 ? " and " : ""}][lindex $values end] um"
    }
    set detail "$matched straps over [llength $bank_insts] banks as the reference gives them from each origin, [join $by_net {, }] long"
}
result [expr {$matched == $reference_count && ![llength $faults]}] metal5_extents $detail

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

# spare groups: every group of the reference in its place, a group moved whole reported once as moved
set spare_found {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spare_found [$inst getName] $inst
    }
}
set spare_wanted {}
foreach fields [dict get $reference spare_cell] {
    lassign $fields name group master x y orient
    dict set spare_wanted $name [list [scan $group %d] $master [database_units $x] [database_units $y] $orient]
}
proc spare_group_of {name} {
    return [expr {[regexp {^spare_g([0-9]+)_} $name -> text] ? [scan $text %d] : "none"}]
}

set centres {}
set outlines {}
dict for {name inst} $spare_found {
    set group [spare_group_of $name]
    set box [$inst getBBox]
    if {[dict exists $outlines $group]} {
        lassign [dict get $outlines $group] left bottom right top
        dict set outlines $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {group outline} $outlines {
    lassign $outline left bottom right top
    dict set centres $group [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}
set found_counts {}
foreach name [dict keys $spare_found] {
    dict incr found_counts [spare_group_of $name]
}
set wanted_counts {}
foreach entry [dict values $spare_wanted] {
    dict incr wanted_counts [lindex $entry 0]
}

set faults {}
set whole {}
foreach fields [dict get $reference spare_group] {
    lassign $fields group x y
    set group [scan $group %d]
    if {![dict exists $centres $group]} {
        lappend faults "group $group missing"
        dict set whole $group missing
        continue
    }
    set offsets {}
    set turned 0
    dict for {name wanted} $spare_wanted {
        lassign $wanted wanted_group master wanted_x wanted_y orient
        if {$wanted_group != $group} continue
        if {![dict exists $spare_found $name] || [[[dict get $spare_found $name] getMaster] getName] ne $master} {
            set offsets {}
            break
        }
        set inst [dict get $spare_found $name]
        lassign [$inst getLocation] origin_x origin_y
        dict set offsets "[expr {$origin_x - $wanted_x}] [expr {$origin_y - $wanted_y}]" 1
        if {[$inst getOrient] ne $orient} { incr turned }
    }
    lassign [dict get $centres $group] centre_x centre_y
    set cells [dict get $found_counts $group]
    if {[dict size $offsets] == 1 && [lindex [dict keys $offsets] 0] ne "0 0" && $cells == [dict get $wanted_counts $group]} {
        lassign [lindex [dict keys $offsets] 0] dx dy
        lappend faults [format "group %d moved %.3f %.3f um with its %d cells%s" $group [microns $dx] [microns $dy] $cells \
            [expr {$turned ? ", $turned of them in another orientation" : ""}]]
        dict set whole $group moved
    } elseif {abs($centre_x - [database_units $x]) > 0.5 || abs($centre_y - [database_units $y]) > 0.5} {
        lappend faults [format "group %d centre at %.3f %.3f, reference %s %s" $group [microns $centre_x] [microns $centre_y] $x $y]
    }
}
set group_count [llength [dict get $reference spare_group]]
set reference_groups [lmap fields [dict get $reference spare_group] {scan [lindex $fields 0] %d}]
foreach group [lsort [dict keys $centres]] {
    if {$group ni $reference_groups} {
        lappend faults "group $group not in the reference"
        dict set whole $group extra
    }
}
result [expr {![llength $faults]}] spare_groups [expr {[llength $faults] ? "[llength $faults] of $group_count groups differ: [join [lrange $faults 0 2] {; }]" :
    "$group_count groups with their reference centres"}]

# spare cells: master, origin, orientation and fixed status as the reference gives them, and no cell beyond it.
# The origin is the DEF placement point, the lower left corner of the placed cell. Of a group moved whole only
# the status is held here.
set faults {}
dict for {name wanted} $spare_wanted {
    lassign $wanted group master x y orient
    if {[dict exists $whole $group] && [dict get $whole $group] ne "moved"} continue
    if {![dict exists $spare_found $name]} {
        lappend faults "$name missing"
        continue
    }
    set inst [dict get $spare_found $name]
    lassign [$inst getLocation] origin_x origin_y
    set found [list [[$inst getMaster] getName] $origin_x $origin_y [$inst getOrient] [expr {[$inst getPlacementStatus] in {FIRM LOCKED} ? "FIXED" : [$inst getPlacementStatus]}]]
    if {[dict exists $whole $group]} {
        if {[lindex $found end] ne "FIXED"} {
            lappend faults "$name [lindex $found end], not fixed"
        }
    } elseif {$found ne [list $master $x $y $orient FIXED]} {
        lassign $found found_master found_x found_y found_orient status
        lappend faults [format "%s %s at %.3f %.3f %s %s, reference %s at %.3f %.3f %s FIXED" $name $found_master [microns $found_x] [microns $found_y] \
            $found_orient $status $master [microns $x] [microns $y] $orient]
    }
}
dict for {name inst} $spare_found {
    if {![dict exists $spare_wanted $name] && ![dict exists $whole [spare_group_of $name]]} {
        lappend faults "$name not in the reference"
    }
}
set cell_count [dict size $spare_wanted]
result [expr {![llength $faults]}] spare_cells [expr {[llength $faults] ? "[llength $faults] differences from the reference's $cell_count cells: [join [lrange $faults 0 2] {; }]" :
    "$cell_count cells with the reference's masters, origins and orientations, all fixed"}]

# spare cells of an ECO's edit list, one "spare NAME" or "register NAME" a line
set used [dict create]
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
            } elseif {![dict exists $spare_found $name]} {
                lappend list_faults "line $number_of_line names $name, not a spare cell"
            } elseif {$kind eq "register" && ![regexp {^spare_g[0-9]+_flop[0-9]+$} $name]} {
                lappend list_faults "line $number_of_line names $name as the register, not a spare flop"
            } else {
                dict set seen $line 1
                dict set used $name 1
                if {$kind eq "register"} {
                    lappend registers $name
                }
            }
        }
        close $handle
        if {[llength $registers] > 1} {
            lappend list_faults "[llength $registers] register lines"
        }
    }
    # an unread list allows nothing, so that every connected spare cell is reported below
    if {[llength $list_faults]} {
        set used [dict create]
        result 0 spares_used "[file tail $used_path]: [join [lrange $list_faults 0 2] {, }]"
    } else {
        result 1 spares_used "[file tail $used_path]: [dict size $used] spare cells connected by the edit,\
            [expr {[llength $registers] ? "register $registers" : "no register"}]"
    }
}

# spare outputs: no gate output, flop output or diode on a net; a tie cell holds only inputs of its own group.
# Cells of the edit list may be connected in any way, and a tie may hold their inputs.
set faults {}
set tie_pins 0
set listed_pins 0
dict for {name inst} $spare_found {
    if {[dict exists $used $name]} continue
    set group [spare_group_of $name]
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            lappend outputs $iterm
        }
    }
    # a cell without outputs is a diode, whose pin stays open as well
    set open [expr {[llength $outputs] ? $outputs : [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}]}]
    foreach iterm $open {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$inputs > 0 || ![llength $outputs]} {
            lappend faults "$name [[$iterm getMTerm] getName] on [$net getName]"
            continue
        }
        foreach sink [$net getITerms] {
            if {$sink eq $iterm} continue
            if {[dict exists $used [[$sink getInst] getName]]} {
                incr listed_pins
            } elseif {[spare_group_of [[$sink getInst] getName]] ne $group} {
                lappend faults "$name [[$iterm getMTerm] getName] reaches [[$sink getInst] getName] [[$sink getMTerm] getName]"
            } else {
                incr tie_pins
            }
        }
        foreach bterm [$net getBTerms] {
            lappend faults "$name [[$iterm getMTerm] getName] reaches pin [$bterm getName]"
        }
    }
}
set detail "no gate output, flop output or diode of the [dict size $spare_found] spare cells on a net, tie cells hold $tie_pins pins of their own groups"
if {[dict size $used]} {
    set detail "no gate output, flop output or diode of the [expr {[dict size $spare_found] - [dict size $used]}] spare cells outside the edit list on a net,\
        tie cells hold $tie_pins pins of their own groups and $listed_pins of listed cells"
}
result [expr {[dict size $spare_found] && ![llength $faults]}] spare_outputs [expr {![dict size $spare_found] ? "no spare cells" : [llength $faults] ? "[llength $faults] connected: [join [lrange $faults 0 2] {; }]" : $detail}]

# distance from the rows' sites to the nearest group centre, sampled at every tenth site (4.8 um) and each
# row's last site in every row. Wherever a sample comes within half a step of the limit, every site round it
# is measured, so that the sampling cannot hide a site beyond the limit.
set spare_reach 120.0
set sample_sites 10
set centre_list [dict values $centres]

proc nearest_centre {x y} {
    set nearest 1e30
    foreach centre $::centre_list {
        set distance [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

set largest -1.0
set worst {}
set samples 0
set close {}
set step [expr {$sample_sites * [[lindex [$block getRows] 0] getSpacing]}]
set close_limit [expr {([database_units $spare_reach] - $step / 2.0) ** 2}]
if {[llength $centre_list]} {
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] row_x row_y
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        set y [expr {$row_y + [$site getHeight] / 2.0}]
        set x0 [expr {$row_x + [$site getWidth] / 2.0}]
        set indices {}
        for {set index 0} {$index < $count} {incr index $sample_sites} {
            lappend indices $index
        }
        if {[lindex $indices end] != $count - 1} {
            lappend indices [expr {$count - 1}]
        }
        foreach index $indices {
            set x [expr {$x0 + $index * $spacing}]
            set nearest [nearest_centre $x $y]
            incr samples
            if {$nearest > $close_limit} {
                for {set near [expr {max(0, $index - $sample_sites + 1)}]} {$near < min($count, $index + $sample_sites)} {incr near} {
                    dict set close "$x0 $y $spacing $near" 1
                }
            }
            if {$nearest > $largest} {
                set largest $nearest
                set worst [list $x $y]
            }
        }
    }
    foreach key [dict keys $close] {
        lassign $key x0 y spacing index
        set x [expr {$x0 + $index * $spacing}]
        set nearest [nearest_centre $x $y]
        incr samples
        if {$nearest > $largest} {
            set largest $nearest
            set worst [list $x $y]
        }
    }
}
if {$largest < 0} {
    result 0 spare_reach "no spare group or no row to measure"
} else {
    set largest [microns [expr {sqrt($largest)}]]
    result [expr {$largest <= $spare_reach}] spare_reach [format "largest distance from a row site to the nearest group centre %.2f um at %.2f %.2f, limit %.0f um (%d sites measured: every %dth site, %.2f um apart, and the last in each row, and every site round a sample within %.2f um of the limit)" \
        $largest [microns [lindex $worst 0]] [microns [lindex $worst 1]] $spare_reach $samples $sample_sites [microns $step] [microns [expr {$step / 2.0}]]]
}

# spare area in the core and in the south band below the lower row's halo
set band_area 0.0
set band_spares 0
set band_spare_area 0.0
if {[dict exists $rows lower]} {
    set band_top [expr {[tcl::mathfunc::min {*}[lmap box [dict get $rows lower] {$box yMin}]] - $halo}]
    set band_area [expr {[microns [$core dx]] * [microns [expr {$band_top - [$core yMin]}]]}]
    dict for {name inst} $spare_found {
        set box [$inst getBBox]
        if {[$box yMax] <= $band_top} {
            incr band_spares
            set band_spare_area [expr {$band_spare_area + [box_area $box]}]
        }
    }
}
puts [format "info spare cells %d in %d groups, %.2f um2, %.2f%% of the core; in the south band below y %.2f um %d cells, %.2f um2, %.2f%% of its %.0f um2" \
    [dict size $spare_found] [dict size $centres] $spare_area [expr {100.0 * $spare_area / [box_area $core]}] \
    [expr {$band_area > 0 ? [microns $band_top] : 0}] $band_spares $band_spare_area [expr {$band_area > 0 ? 100.0 * $band_spare_area / $band_area : 0}] $band_area]
if {$band_area <= 0} {
    result 0 spare_band "no lower bank row, so no south band"
}

finish
