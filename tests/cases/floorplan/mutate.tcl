# usage: CASE=name GOOD_DB=3_3_dpl.odb BAD_DB=out.odb openroad -exit tests/cases/floorplan/mutate.tcl, where name is one of
# bank, topmetal1, metal5, metal5_short, metal5_long, group_missing, group_site, group_row, spare_extra, spare_output,
# spare_tie, spare_diode and spare_used
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc first_stripe {net layer} {
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            # on TopMetal1 a full-height strap, not the short one between bank grids
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE" &&
                    ([$layer getName] ne "TopMetal1" || [$box getDY] > [[$::block getDieArea] dy] / 2)} {
                return [list $swire $box]
            }
        }
    }
    error "no $net stripe on [$layer getName]"
}

# the upper east bank of port 2 moved 10 um east, still fixed in R0
if {$::env(CASE) eq "bank"} {
    set bank [$block findInst {g_port\[2\].u_port.u_event_fifo.u_bank1.u_macro}]
    if {$bank eq "NULL"} {
        error "no bank g_port\[2\] bank1"
    }
    lassign [$bank getOrigin] x y
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + 10 * $dbu}] $y
    $bank setPlacementStatus FIRM
}

# one VDD strap on TopMetal1 moved 2 um east together with its pin shape, so only its place is wrong
if {$::env(CASE) eq "topmetal1"} {
    set layer [$tech findLayer TopMetal1]
    lassign [first_stripe VDD $layer] swire strap
    set rect [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
    set moved [list [expr {[$strap xMin] + 2 * $dbu}] [$strap yMin] [expr {[$strap xMax] + 2 * $dbu}] [$strap yMax]]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $layer {*}$moved STRIPE
    foreach pin [[$block findBTerm VDD] getBPins] {
        foreach box [$pin getBoxes] {
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $rect} {
                odb::dbBox_destroy $box
                odb::dbBox_create $pin $layer {*}$moved
            }
        }
    }
}

# one Metal5 strap over a bank moved 2 um north, as a changed offset in the macro grid would
if {$::env(CASE) eq "metal5"} {
    set layer [$tech findLayer Metal5]
    lassign [first_stripe VDD $layer] swire strap
    set moved [list [$strap xMin] [expr {[$strap yMin] + 2 * $dbu}] [$strap xMax] [expr {[$strap yMax] + 2 * $dbu}]]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $layer {*}$moved STRIPE
}

# spare cells and tie nets are dont_touch, which the edits below must lift first
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    $net setDoNotTouch 0
    return $net
}

# the Metal5 strap of a net at a height above a bank's origin
proc bank_stripe {bank net offset} {
    set inst [find_inst $bank]
    set outline [$inst getBBox]
    set layer [$::tech findLayer Metal5]
    set y [expr {[lindex [$inst getOrigin] 1] + $offset * $::dbu}]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE" &&
                    ([$box yMin] + [$box yMax]) / 2 == $y && [$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]} {
                return [list $swire $box $layer [lindex [$inst getOrigin] 0]]
            }
        }
    }
    error "no $net strap at $offset um over $bank"
}

proc replace_stripe {swire box layer left right} {
    set bottom [$box yMin]
    set top [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $left $bottom $right $top STRIPE
}

proc move_group {group dx dy flip} {
    foreach inst [$::block getInsts] {
        if {![string match ${group}_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        if {$flip} {
            $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        }
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus FIRM
    }
}

# a VSS strap of port 1's west bank cut 2 um short at its east end
if {$::env(CASE) eq "metal5_short"} {
    lassign [bank_stripe {g_port\[1\].u_port.u_event_fifo.u_bank0.u_macro} VSS 12] swire box layer
    replace_stripe $swire $box $layer [$box xMin] [expr {[$box xMax] - 2 * $dbu}]
}

# the short VDD strap of port 0's west bank drawn at the full VDD length, as an untrimmed strap would be
if {$::env(CASE) eq "metal5_long"} {
    lassign [bank_stripe {g_port\[0\].u_port.u_event_fifo.u_bank0.u_macro} VDD 42] swire box layer origin
    replace_stripe $swire $box $layer [expr {$origin + round(4.26 * $dbu)}] [expr {$origin + round(412.38 * $dbu)}]
}

# the cells of a channel group deleted, its tie nets left behind
if {$::env(CASE) eq "group_missing"} {
    foreach tie {0 1 2 3} {
        find_net spare_g45_low$tie
    }
    foreach inst [$block getInsts] {
        if {[string match spare_g45_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
}

# a south-band group moved one site east, and the east strip's group one row down in the orientation of that row
if {$::env(CASE) eq "group_site"} {
    move_group spare_g20 [[[lindex [$block getRows] 0] getSite] getWidth] 0 0
}
if {$::env(CASE) eq "group_row"} {
    move_group spare_g52 0 [expr {-[[[lindex [$block getRows] 0] getSite] getHeight]}] 1
}

# one more inverter in the east strip's group, on the free end of its second line
if {$::env(CASE) eq "spare_extra"} {
    set neighbour [find_inst spare_g52_diode2]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] spare_g52_inv2]
    $inst setOrient [$neighbour getOrient]
    $inst setLocation [[$neighbour getBBox] xMax] [[$neighbour getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# a spare NAND's output on a net of its own, as a metal fix would leave it
if {$::env(CASE) eq "spare_output"} {
    [[find_inst spare_g05_nand0] findITerm Y] connect [odb::dbNet_create $block eco_fix]
}

# an input of group 7 held by group 6's tie cell
if {$::env(CASE) eq "spare_tie"} {
    find_net spare_g07_low0
    set pin [[find_inst spare_g07_inv0] findITerm A]
    $pin disconnect
    $pin connect [find_net spare_g06_low0]
}

# a spare diode on a tie net of its own group
if {$::env(CASE) eq "spare_diode"} {
    [[find_inst spare_g08_diode0] findITerm A] connect [find_net spare_g08_low2]
}

# a spare NAND driven from its group's first flop, its output on a net of its own, as an edit would connect them
if {$::env(CASE) eq "spare_used"} {
    set nand [find_inst spare_g05_nand0]
    set input [$nand findITerm A]
    [$input getNet] setDoNotTouch 0
    $input disconnect
    set net [odb::dbNet_create $block eco_fix_in]
    [[find_inst spare_g05_flop0] findITerm Q] connect $net
    $input connect $net
    [$nand findITerm Y] connect [odb::dbNet_create $block eco_fix]
}

write_db $::env(BAD_DB)
