read_db $::env(PNR_DIR)/3_3_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a bank mirrored, so its pins face north
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank $inst
        break
    }
}
$bank setPlacementStatus PLACED
$bank setOrient MX

# a cell inside that bank's halo
set box [$bank getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        $inst setLocation [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMin] - 5 * $dbu}]
        break
    }
}

# two south pins swapped
set first [lindex [[$block findBTerm hit_data\[0\]] getBPins] 0]
set second [lindex [[$block findBTerm hit_data\[1\]] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect

# a signal pin on TopMetal2
set top [[ord::get_db_tech] findLayer TopMetal2]
set pin [lindex [[$block findBTerm cfg_out] getBPins] 0]
odb::dbBox_create $pin $top 0 [expr {600 * $dbu}] [expr {2 * $dbu}] [expr {602 * $dbu}]

# a flop without scan
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set flop [odb::dbInst_create $block $master plain_flop]
$flop setLocation [expr {100 * $dbu}] [expr {30 * $dbu}]
$flop setPlacementStatus PLACED

write_db $::env(BAD_DB)

# a floorplan netlist that has lost its standard cells, far below the utilization of the reference
set start [odb::dbDatabase_create]
odb::read_db $start $::env(PNR_DIR)/2_2_floorplan.odb
foreach inst [[[$start getChip] getBlock] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
odb::write_db $start $::env(BAD_START_DB)
