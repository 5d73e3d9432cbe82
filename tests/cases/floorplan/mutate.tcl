# usage: CASE=bank|topmetal1|metal5 GOOD_DB=3_3_dpl.odb BAD_DB=out.odb openroad -exit tests/cases/floorplan/mutate.tcl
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

write_db $::env(BAD_DB)
