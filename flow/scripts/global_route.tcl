set stage_input $::env(PNR_DIR)/4_1_cts.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl
read_repair_constraints
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# spare flops leave their clock leaves for a tie cell, so that each leaf keeps a free place for a later fix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_flop[0-9]$} [$inst getName] -> group]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
        error "[$inst getName] is on no clock leaf"
    }
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver eq ""} {
        error "clock leaf [$leaf getName] of [$inst getName] has no driver"
    }
    odb::dbStringProperty_create $inst spare_leaf $driver
    $clock_pin disconnect
    set tie [$block findNet ${group}_low3]
    $tie setDoNotTouch 0
    $clock_pin connect $tie
    $tie setDoNotTouch 1
}

# layers: TopMetal2 belongs to the chip
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# the lower layers are held back to leave the detailed router room for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "grt before repair"

# repair on global-route parasitics, each followed by legalization and a reroute of the moved nets.
# Sign-off's maximum RC has 12% more capacitance than these estimates, so slew and capacitance keep a margin of 20%.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup_margin 0.05 -hold_margin 0.03 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# legalization after hold repair moves cells by up to 65 um in the channel between the SRAM rows, and the
# reroute then undoes some of the repair, so hold is repaired again on the new routes
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set hold_wns [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
    puts [format "grt: hold WNS %.3f ns after the reroute" $hold_wns]
    if {$hold_wns >= 0.0} break
    repair_timing -hold -setup_margin 0.05 -hold_margin 0.03
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# the repair can stall where the launch clock is far ahead of the capture clock: on an SRAM data or address pin,
# whose hold time at slow (0.77 ns) exceeds its register's clock-to-output, and on a scan input fed from a flop
# behind a clock gate, up to 0.66 ns earlier at slow. A delay cell in front of each such pin mends it where setup
# has a nanosecond to spare.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    # endpoints are collected first, since a new path search frees the paths of the one before
    set endpoints {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            if {$name ni $endpoints} {
                lappend endpoints $name
            }
        }
    }
    set pins {}
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [get_property [find_timing_paths -path_delay max -to $pin] slack] >= 1.0} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} break
    global_route -start_incremental
    set sram_pins 0
    foreach pin $pins {
        set name hold_delay
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
            set name sram_hold_delay
            incr sram_pins
        }
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name $name
    }
    detailed_placement
    global_route -end_incremental
    puts "grt: [llength $pins] delay cells in front of pins short of hold, $sram_pins of them SRAM pins, round $round"
}

# a diode for each SRAM input and each gate on an SRAM output that the repairs here took off its diode's net
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
global_route -start_incremental
macro_diodes::add macro_diode
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_diodes.rpt
macro_diodes::check grt

# antennas: diodes with a margin on the ratio, since detailed routes run longer than their guides
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_1_antennas.txt

estimate_parasitics -global_routing
lassign [report_stage "grt"] setup_wns setup_tns hold_wns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/5_1_grt_hold.txt
puts [format "grt: %d slew, %d capacitance, %d fanout violations" {*}[electrical_violations]]

# detailed routing starts only from a route that nearly meets timing, and global_route has already stopped on any
# overflow. The ECO stage takes the last hold misses on extracted parasitics.
set setup_floor -0.1
set hold_floor -0.05
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
    write_db $::env(PNR_DIR)/5_1_grt_rejected.odb
    error [format "grt: WNS %.3f ns setup, %.3f ns hold, below the floor of %.2f and %.2f ns for detailed routing" \
        $setup_wns $hold_wns $setup_floor $hold_floor]
}

write_db $::env(PNR_DIR)/5_1_grt.odb
