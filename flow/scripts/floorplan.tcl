set stage_input $::env(PNR_DIR)/2_1_scan.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# banks by master, and port and bank by hierarchical name
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {(?:u_port|g_port\\?\[)(\d)\D.*u_bank(\d)} [$inst getName] -> port bank]} {
        error "cannot tell port and bank from [$inst getName]"
    }
    dict set banks $port $bank $inst
}
foreach port {0 1 2 3} {
    foreach bank {0 1} {
        if {![dict exists $banks $port $bank]} {
            error "no $macro_master for port $port bank $bank"
        }
    }
}
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

# outline of the slot
source [file join [file dirname $::env(FLOW_SCRIPTS)] outline.tcl]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
foreach {name value step} [list margin_x $margin_x $site_width margin_y $margin_y $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error [format "outline: %s %.3f um is not a whole number of %.3f um steps" $name $value $step]
    }
}
foreach {name margin} [list east [expr {$die_width - $margin_x - $core_width}] north [expr {$die_height - $margin_y - $core_height}]] {
    if {$margin < 20.0} {
        error [format "outline: %.2f um %s of the core leaves no room for the ring" $margin $name]
    }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macro rows, all R0 with pins south
set bank_gap [expr {42 * $site_width}]
set channel 130.0
set pair_width [expr {2 * $macro_width + $bank_gap}]

set upper_y [expr {$core_top - $macro_height}]
set upper_x [snap [expr {$core_left + ($core_width - 2 * $pair_width - $bank_gap) / 2}] $site_width]
set lower_y [snap [expr {$upper_y - $channel - $macro_height}] $grid]
set east_x [expr {$core_right - $pair_width}]

set origins [dict create]
dict set origins 1 [list $upper_x $upper_y]
dict set origins 2 [list [expr {$upper_x + $pair_width + $bank_gap}] $upper_y]
dict set origins 0 [list $core_left $lower_y]
dict set origins 3 [list $east_x $lower_y]
dict for {port origin} $origins {
    lassign $origin x y
    foreach bank {0 1} {
        set inst [dict get $banks $port $bank]
        set bank_x [expr {$x + $bank * ($macro_width + $bank_gap)}]
        $inst setOrient R0
        $inst setLocation [expr {round($bank_x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
}
set centre_gap [expr {$east_x - $core_left - $pair_width}]
puts [format "floorplan: upper row at y %.2f, lower row at y %.2f (pin edge at %.1f%% of the core), centre gap %.1f um" \
    $upper_y $lower_y [expr {100.0 * ($lower_y - $core_bottom) / $core_height}] $centre_gap]

# legal macros: inside the core, on the grid, R0, apart
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] is not fixed in R0"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# keep-outs: a halo round every macro, and the centre gap between the lower banks kept free of logic
# for the nets of ports 1 and 2 into the channel; the blockage is soft, so repair buffers can still go there
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set gap_blockage [odb::dbBlockage_create $block \
    [expr {round(($core_left + $pair_width + $halo) * $dbu)}] [expr {round(($lower_y - $halo) * $dbu)}] \
    [expr {round(($east_x - $halo) * $dbu)}] [expr {round(($lower_y + $macro_height + $halo) * $dbu)}]]
$gap_blockage setSoft

# pins from the pin-order files, a blank line between groups
proc read_pin_groups {file} {
    set groups {}
    set group {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {[string match #* $line]} continue
        if {$line eq ""} {
            if {[llength $group]} { lappend groups $group }
            set group {}
        } else {
            lappend group $line
        }
    }
    close $handle
    if {[llength $group]} { lappend groups $group }
    return $groups
}

set pin_pitch [expr {10 * 0.48}]
set group_gap [expr {4 * $pin_pitch}]
set pin_count 0

# south edge on Metal2: a lower-row port's group under its banks, the rest as one cluster at the centre
set lower_ports [dict create 0 [expr {$core_left + $pair_width / 2}] 3 [expr {$east_x + $pair_width / 2}]]
set centre_groups {}
set south {}
foreach group [read_pin_groups $::env(PIN_DIR)/south.txt] {
    if {[regexp {^p(\d)_} [lindex $group 0] -> port] && [dict exists $lower_ports $port]} {
        set start [expr {[dict get $lower_ports $port] - ([llength $group] - 1) * $pin_pitch / 2}]
        lappend south [list $start $group]
    } else {
        lappend centre_groups $group
    }
}
set cluster_length [expr {([llength [concat {*}$centre_groups]] - 1) * $pin_pitch + ([llength $centre_groups] - 1) * $group_gap}]
set x [expr {$core_left + ($core_width - $cluster_length) / 2}]
foreach group $centre_groups {
    lappend south [list $x $group]
    set x [expr {$x + [llength $group] * $pin_pitch + $group_gap}]
}
foreach entry $south {
    lassign $entry x group
    foreach pin $group {
        place_pin -pin_name $pin -layer Metal2 -location [list [snap $x 0.48] 0.36] -pin_size {0.24 0.72} -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
        incr pin_count
    }
}

# west edge on Metal3, south to north, centred on the band below the lower row
set west_pitch [expr {20 * 0.42}]
set west_groups [read_pin_groups $::env(PIN_DIR)/west.txt]
set west_length [expr {([llength [concat {*}$west_groups]] - 1) * $west_pitch + ([llength $west_groups] - 1) * 4 * $west_pitch}]
set y [expr {$core_bottom + ($lower_y - $halo - $core_bottom - $west_length) / 2}]
foreach group $west_groups {
    foreach pin $group {
        place_pin -pin_name $pin -layer Metal3 -location [list 0.36 [snap $y 0.42]] -pin_size {0.72 0.24} -force_to_die_boundary
        set y [expr {$y + $west_pitch}]
        incr pin_count
    }
    set y [expr {$y + 4 * $west_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports missing from the pin-order files: $unplaced"
}
puts "floorplan: $pin_count pins placed"

write_db $::env(PNR_DIR)/2_2_floorplan.odb
