set stage_input $::env(ECO_PNR)/7_4_route.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
source [file dirname [info script]]/common.tcl
read_repair_constraints
set block [ord::get_db_block]
set before [snapshot]

# parasitics of the routed ECO, maximum RC at slow and minimum at fast
read_spef -corner slow $eco_pnr/7_4_route_max.spef
read_spef -corner fast $eco_pnr/7_4_route_min.spef
report_stage "eco routed"

# release 1.1's slack at each endpoint near failing; an endpoint not listed had 1 ns or more
set base [dict create]
set handle [open $eco_pnr/base_hold.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line corner endpoint slack
    dict set base $corner,$endpoint $slack
}
close $handle

# Hold is repaired only where it fails, or where it is under the margin and the ECO reduced it, so that
# endpoints far from the change keep their signed-off paths. The margin is the release's ECO stage's.
set margin 0.05
set endpoints [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set signed_off [expr {[dict exists $base $corner,$endpoint] ? [dict get $base $corner,$endpoint] : 1.0}]
        set reduced [expr {$slack < $signed_off - 0.001}]
        puts [format "eco: hold at %s %s %.3f ns, release 1.1 %.3f ns%s" $corner $endpoint $slack $signed_off \
            [expr {$slack < 0 || $reduced ? ", repaired" : ", left as signed off"}]]
        if {$slack < 0 || $reduced} {
            dict set endpoints $endpoint 1
        }
    }
}

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    set setup [get_property [find_timing_paths -path_delay max -to $pin] slack]
    if {$setup < 1.0} {
        error [format "eco: %s needs hold repair with only %.3f ns of setup" $name $setup]
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco1_hold -net_name eco1_hold
}
set delay_cells [lmap inst [$block getInsts] {expr {[dict exists $existing [$inst getName]] ? [continue] : $inst}}]
puts "eco: [llength $delay_cells] delay cells"

if {[llength $delay_cells]} {
    place_only $delay_cells
    reroute [nets_of $delay_cells]
}

record_step 7_5_hold $before
write_db $eco_pnr/7_5_hold.odb
