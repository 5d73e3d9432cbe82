# Antenna diodes at the edge of the SRAMs.
#
# The kit's antenna rule counts the SRAM's own metal and gates behind each pin, which the abstract's antenna values
# do not give in full, and it counts a driver's diffusion only from the metal layer that joins it. A net into an
# SRAM input whose driver stands far off therefore collects the route's lower metal on the SRAM's gates before the
# driver joins it. Each such input gets an sg13g2_antennanp placed beside its pin, and each gate that an SRAM output
# drives gets one beside it, since the SRAM's driver joins that net only through the SRAM's metal. An input tied by a
# tie cell beside it has that cell's drain, a diffusion, beside it and gets no diode. The strict antenna check on the
# final GDS (scripts/check_antenna_strict.sh) tells whether the routes join each diode low enough.

namespace eval macro_diodes {
    # a diode or tie cell counts as beside a pin within this Manhattan distance of its centre, in um. An SRAM
    # input's gate is 0.2 um2 by its LEF, so each micron of minimum-width Metal2 or Metal3 adds about 1 to its ratio,
    # and the SRAM's own metal takes up to 82 of the limit of 200: a route to a diode within 60 um, at up to one and
    # a half times that length, keeps the part of the net that the diode may not yet protect under the limit.
    variable reach 60.0
    # the legalizer puts a diode near the spot it is given: under an SRAM input, below the macro's halo
    variable halo 10.0
    variable master_name sg13g2_antennanp
}

proc macro_diodes::distance {iterm inst} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
        error "macro_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    return [expr {(abs($cx - $px) + abs($cy - $py)) / double([$block getDbUnitsPerMicron])}]
}

# the nearest cell of the given masters on the net, and its distance from the pin, or {} when there is none
proc macro_diodes::nearest {iterm net masters} {
    set best {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ni $masters} continue
        set d [distance $iterm $inst]
        if {![llength $best] || $d < [lindex $best 1]} {
            set best [list $inst $d]
        }
    }
    return $best
}

# every pin that needs protection: {kind pin net} with kind "input" (an SRAM input not tied) or "sink" (a gate on
# an SRAM output), and apart the tied inputs as {tied pin net} and the clock inputs not tied as {clock pin net}. A
# diode on a clock net would be a sink of the tree, which the tree builder does not take: the clock pins are left to
# the tree's leaf buffers and to the strict antenna check.
proc macro_diodes::pins {} {
    variable master_name
    set block [ord::get_db_block]
    set result {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            switch [$mterm getIoType] {
                INPUT {
                    set kind input
                    set lib_pin [lindex [get_lib_pins -quiet "[[$inst getMaster] getName]/[$mterm getName]"] 0]
                    if {$lib_pin eq ""} {
                        error "macro_diodes: no Liberty pin for [[$inst getMaster] getName]/[$mterm getName]"
                    }
                    if {[get_property $lib_pin is_clock]} {
                        set kind clock
                    }
                    foreach other [$net getITerms] {
                        if {[[$other getMTerm] getIoType] eq "OUTPUT" &&
                            [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                            set kind tied
                        }
                    }
                    lappend result [list $kind $iterm $net]
                }
                OUTPUT {
                    foreach other [$net getITerms] {
                        set sink [$other getInst]
                        if {$sink eq $inst || [[$other getMTerm] getIoType] ne "INPUT"} continue
                        if {[[$sink getMaster] isBlock] || [[$sink getMaster] getName] eq $master_name} continue
                        lappend result [list sink $other $net]
                    }
                }
            }
        }
    }
    return $result
}

# the pins without a diode beside them (a tied input: without its tie cell beside it), each as
# {kind pin net distance}, with the distance of the nearest diode or tie cell, or "none"
proc macro_diodes::unprotected {} {
    variable reach
    variable master_name
    set missing {}
    foreach entry [pins] {
        lassign $entry kind iterm net
        if {$kind eq "clock"} continue
        set masters [expr {$kind eq "tied" ? [list sg13g2_tielo sg13g2_tiehi $master_name] : [list $master_name]}]
        set best [nearest $iterm $net $masters]
        if {![llength $best]} {
            lappend missing [list $kind $iterm $net none]
        } elseif {[lindex $best 1] > $reach} {
            lappend missing [list $kind $iterm $net [format %.1f [lindex $best 1]]]
        }
    }
    return $missing
}

proc macro_diodes::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the diodes this script placed whose net no longer needs them: a delay cell in front of an SRAM input, or a buffer
# behind an SRAM output, leaves the diode on a net without SRAM pins
proc macro_diodes::free_diodes {entries} {
    variable master_name
    set needed [dict create]
    foreach entry $entries {
        if {[lindex $entry 0] ne "clock"} {
            dict set needed [[lindex $entry 2] getName] 1
        }
    }
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || ![string match *macro_diode_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || ![dict exists $needed [$net getName]]} {
            lappend free $inst
        }
    }
    return $free
}

proc macro_diodes::connect {diode net} {
    set iterm [$diode findITerm A]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
}

# gives each pin that has none a diode: a free one of this script's diodes within reach, moved to the pin's net
# without moving its cell, or else a new one; the caller legalizes, connects supplies and routes them
proc macro_diodes::add {prefix} {
    variable halo
    variable reach
    variable master_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "macro_diodes: no $master_name in the libraries"
    }
    set free [free_diodes [pins]]
    set missing [unprotected]
    # free diodes go to pins nearest first, so that a pin whose own diode was left behind gets that one back
    set pairs {}
    for {set i 0} {$i < [llength $missing]} {incr i} {
        set iterm [lindex $missing $i 1]
        foreach diode $free {
            set d [distance $iterm $diode]
            if {$d <= $reach} {
                lappend pairs [list $d $i $diode]
            }
        }
    }
    set given [dict create]
    set taken [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair d i diode
        if {[dict exists $given $i] || [dict exists $taken $diode]} continue
        dict set given $i $diode
        dict set taken $diode 1
    }
    set index 0
    set added [dict create input 0 sink 0 tied 0]
    set moved 0
    for {set i 0} {$i < [llength $missing]} {incr i} {
        lassign [lindex $missing $i] kind iterm net
        if {[dict exists $given $i]} {
            connect [dict get $given $i] $net
            incr moved
            continue
        }
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        lassign [$iterm getAvgXY] ok px py
        if {$kind eq "sink"} {
            set x [expr {$px - [$master getWidth] / 2}]
            set y [expr {$py - [$master getHeight] / 2}]
        } else {
            # SRAM pins face south: the spot is under the pin, below the halo
            set x [expr {$px - [$master getWidth] / 2}]
            set y [expr {[[[$iterm getInst] getBBox] yMin] - round($halo * $dbu) - [$master getHeight]}]
        }
        $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
        $diode setPlacementStatus PLACED
        connect $diode $net
        dict incr added $kind
    }
    puts "macro_diodes: [dict get $added input] new diodes at SRAM inputs, [dict get $added sink] at gates on SRAM\
        outputs, [dict get $added tied] at tied inputs without their tie cell beside them; $moved diodes moved to the\
        net of a pin beside them; [expr {[llength $free] - $moved}] diodes left on nets without SRAM pins"
    return [expr {[dict get $added input] + [dict get $added sink] + [dict get $added tied]}]
}

# reports the protection of every pin, and fails where a pin has no diode or tie cell within reach
proc macro_diodes::check {stage} {
    variable reach
    variable master_name
    set worst [dict create input 0.0 sink 0.0 tied 0.0]
    set count [dict create input 0 sink 0 tied 0]
    set clocks 0
    foreach entry [pins] {
        lassign $entry kind iterm net
        if {$kind eq "clock"} {
            incr clocks
            continue
        }
        set masters [expr {$kind eq "tied" ? [list sg13g2_tielo sg13g2_tiehi $master_name] : [list $master_name]}]
        set best [nearest $iterm $net $masters]
        dict incr count $kind
        if {[llength $best] && [lindex $best 1] > [dict get $worst $kind]} {
            dict set worst $kind [lindex $best 1]
        }
    }
    dict for {kind n} $count {
        puts [format "%s: %d %s pins, nearest diode%s at most %.1f um from the pin" $stage $n $kind \
            [expr {$kind eq "tied" ? " or tie cell" : ""}] [dict get $worst $kind]]
    }
    puts "$stage: $clocks SRAM clock pins left to the clock tree"
    set missing [unprotected]
    foreach entry $missing {
        lassign $entry kind iterm net d
        puts "$stage: $kind pin [pin_name $iterm] (net [$net getName]) has no diode within $reach um (nearest: $d)"
    }
    if {[dict get $count input] == 0 || [dict get $count sink] == 0} {
        error "$stage: no SRAM input or output pin found"
    }
    if {[llength $missing]} {
        error "$stage: [llength $missing] SRAM pins without a diode beside them"
    }
}
