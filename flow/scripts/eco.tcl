set stage_input $::env(PNR_DIR)/6_1_fill.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
read_repair_constraints
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports

# parasitics of the routed layout as the fill stage extracted them, maximum RC at slow and minimum at fast
read_spef -corner slow $::env(PNR_DIR)/6_1_fill_max.spef
read_spef -corner fast $::env(PNR_DIR)/6_1_fill_min.spef
lassign [report_stage "eco before"] setup_wns setup_tns hold_wns
lassign [electrical_violations] slew capacitance fanout
puts "eco before: $slew slew, $capacitance capacitance, $fanout fanout violations"
set electrical [expr {$slew + $capacitance + $fanout}]

# sign-off's extraction read hold at fast 5 ps below this stage's, and the reroute of an ECO moves slack by a
# few ps more, so setup and hold are held to a margin
set margin 0.05

# setup is held to more, since sign-off's extraction leaves the fill out and the worst path lost up to 0.53 ns
# with the fill tied to ground in releases 1.1 and 2.0
set setup_margin 0.9
if {$setup_wns >= $setup_margin && $hold_wns >= $margin && $electrical == 0} {
    puts "eco: nothing to fix, routed database passed on unchanged"
    write_db $::env(PNR_DIR)/6_2_eco.odb
    exit
}

# placement and pins of every net before the edits, to find the nets whose wires must go
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# repair_design would count antenna diodes as loads, so it runs only on a real slew, capacitance or fanout miss.
# With a margin of 10%, an SRAM address pin driven by its flop alone came out at 0.653 ns of slew at slow in
# sign-off, against its limit of 0.595 ns.
if {$electrical} {
    repair_design -slew_margin 30 -cap_margin 30
}
# Hold: a delay cell in front of each endpoint that misses the margin at either corner. repair_timing was tried
# here and mended some endpoints only in its own view: it buffered another load of the launching flop, and the
# driver's old parasitics then made the flop look slower until the net was routed and extracted again.
set endpoints [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}
set delayed 0
dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "eco: hold endpoint $name is not a pin"
    }
    set setup [get_property [find_timing_paths -path_delay max -to $pin] slack]
    if {$setup < 1.0} {
        error [format "eco: %s misses hold by %.3f ns with only %.3f ns of setup" $name $slack $setup]
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_hold
    incr delayed
}
puts "eco: $delayed delay cells at hold endpoints below $margin ns"
if {$setup_wns < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}
# a delay cell in front of an SRAM input takes the pin off the net of its diode, which then moves to the pin's net
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
macro_diodes::add eco_macro_diode
detailed_placement
global_connect
check_placement -verbose
macro_diodes::check eco

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        set changed [expr {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires removed from $touched nets"

global_route -end_incremental -congestion_report_file $reports/6_2_eco_congestion.rpt
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
set route_arguments [list -output_drc $reports/6_2_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# rerouted nets can break an antenna rule again, as one did in the first ECO that sign-off checked
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/6_2_antennas.txt
puts "eco: [drt::detailed_route_num_drvs] DRC markers"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(PNR_DIR)/6_2_eco.odb
