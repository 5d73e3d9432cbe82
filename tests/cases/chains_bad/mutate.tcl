# usage: CASE=NAME BAD_DB=FILE BAD_LIST=FILE openroad -exit tests/cases/chains_bad/mutate.tcl
# reads the good database and chain list from $PNR_DIR

set case $::env(CASE)
set good_db $::env(PNR_DIR)/3_4_stitch.odb
set good_list $::env(PNR_DIR)/3_4_stitch_chains.txt
file delete -force $::env(BAD_DB) $::env(BAD_LIST)

# cases on the files themselves
switch $case {
    missing_db {
        file copy $good_list $::env(BAD_LIST)
        exit 0
    }
    truncated_db {
        set source [open $good_db rb]
        set target [open $::env(BAD_DB) wb]
        puts -nonewline $target [read $source [expr {[file size $good_db] / 8}]]
        close $source
        close $target
        file copy $good_list $::env(BAD_LIST)
        exit 0
    }
}

read_db $good_db
set block [ord::get_db_block]

# the flops of a chain in order, from scan_in along the scan data pins
proc chain {n} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$n\]"] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

proc scan_net {flop} {
    return [[$flop findITerm SCD] getNet]
}

proc output_net {flop} {
    return [[$flop findITerm Q] getNet]
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc swap_scan_nets {first second} {
    set first_net [scan_net $first]
    set second_net [scan_net $second]
    reconnect [$first findITerm SCD] $second_net
    reconnect [$second findITerm SCD] $first_net
    puts "scan data nets of [$first getName] and [$second getName] swapped"
}

# a flop taken out of its chain, which closes behind it, and put in behind another
proc move_behind {flop target} {
    set follower ""
    set after_target ""
    foreach iterm [[output_net $flop] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set follower $iterm }
    }
    foreach iterm [[output_net $target] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set after_target $iterm }
    }
    if {$follower eq "" || $after_target eq ""} {
        error "move_behind needs flops inside their chains"
    }
    reconnect $follower [scan_net $flop]
    reconnect [$flop findITerm SCD] [output_net $target]
    reconnect $after_target [output_net $flop]
    puts "[$flop getName] moved behind [$target getName]"
}

foreach n {0 1 2 3 4 5 6 7} {
    set chains($n) [chain $n]
}
set handle [open $good_list]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

switch $case {
    swap_within {
        swap_scan_nets [lindex $chains(5) 300] [lindex $chains(5) 700]
    }
    swap_across {
        swap_scan_nets [lindex $chains(1) 1000] [lindex $chains(6) 500]
    }
    cut {
        set flop [lindex $chains(2) 715]
        [$flop findITerm SCD] disconnect
        puts "chain 2 cut at [$flop getName]"
    }
    scan_loop {
        reconnect [[lindex $chains(4) 100] findITerm SCD] [output_net [lindex $chains(4) 200]]
        puts "chain 4 fed back from its flop 201 to its flop 101"
    }
    foreign_flop {
        move_behind [lindex $chains(0) 700] [lindex $chains(7) 200]
    }
    falling_inside {
        move_behind [lindex $chains(3) 0] [lindex $chains(3) 700]
    }
    extra_chain {
        set end [[$block findBTerm "scan_out\[6\]"] getNet]
        set scan_in [odb::dbNet_create $block "scan_in\[8\]"]
        [odb::dbBTerm_create $scan_in "scan_in\[8\]"] setIoType INPUT
        [odb::dbBTerm_create $end "scan_out\[8\]"] setIoType OUTPUT
        set port [$block findBTerm "scan_out\[6\]"]
        $port disconnect
        $port connect [output_net [lindex $chains(6) 511]]
        reconnect [[lindex $chains(6) 512] findITerm SCD] $scan_in
        puts "chain 6 split after its flop 512 into a ninth chain"
    }
    shared_tail {
        set port [$block findBTerm "scan_out\[5\]"]
        $port disconnect
        $port connect [[$block findBTerm "scan_out\[4\]"] getNet]
        puts "scan_out\[5\] joined to the end of chain 4"
    }
    open_ports {
        [$block findBTerm "scan_in\[0\]"] disconnect
        [$block findBTerm "scan_out\[7\]"] disconnect
        puts "scan_in\[0\] and scan_out\[7\] left unconnected"
    }
    clock_faults {
        set flop [lindex $chains(4) 10]
        reconnect [$flop findITerm CLK] [[[lindex $chains(2) 0] findITerm CLK] getNet]
        puts "[$flop getName] clocked on the falling edge of p2_clk"
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
                set gate $inst
                break
            }
        }
        set flop [lindex $chains(5) 20]
        reconnect [$flop findITerm CLK] [[$gate findITerm Y] getNet]
        puts "[$flop getName] clocked from [$gate getName]"
    }
    enable_faults {
        set flop [lindex $chains(6) 40]
        [$flop findITerm SCE] disconnect
        puts "[$flop getName] without scan enable"
        set flop [lindex $chains(7) 40]
        reconnect [$flop findITerm SCE] [[$block findBTerm test_mode] getNet]
        puts "[$flop getName] enabled from test_mode"
    }
    extra_flops {
        set clock_net [[$block findBTerm clk] getNet]
        foreach {name master} {plain_flop sg13g2_dfrbpq_1 loose_scan_flop sg13g2_sdfrbpq_1} {
            set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            [$flop findITerm CLK] connect $clock_net
        }
        puts "a flop without scan and a scan flop on no chain added"
    }
    spare_stitched {
        foreach inst [$block getInsts] {
            set property [odb::dbStringProperty_find $inst spare_clock]
            if {$property ne "NULL" && [$property getValue] eq "clk"} {
                set spare $inst
                break
            }
        }
        set output [odb::dbNet_create $block "[$spare getName]_scan"]
        [$spare findITerm Q] connect $output
        set target [lindex $chains(4) 500]
        foreach iterm [[output_net $target] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set follower $iterm }
        }
        reconnect $follower $output
        [scan_net $spare] setDoNotTouch 0
        reconnect [$spare findITerm SCD] [output_net $target]
        puts "[$spare getName] stitched into chain 4 behind [$target getName]"
    }
    list_order {
        set header [lsearch -glob $lines "chain 4 clk *"]
        set first [expr {$header + 101}]
        set lines [lreplace $lines $first [expr {$first + 1}] [lindex $lines [expr {$first + 1}]] [lindex $lines $first]]
        set header [lsearch -glob $lines "chain 7 cfg_clk *"]
        set lines [lreplace $lines $header $header [string map {cfg_clk clk} [lindex $lines $header]]]
        puts "chain 4 list with flops 101 and 102 swapped, chain 7 listed on clk"
    }
    list_missing {
        puts "no chain list"
    }
    default {
        error "no case $case"
    }
}

write_db $::env(BAD_DB)
if {$case ne "list_missing"} {
    set handle [open $::env(BAD_LIST) w]
    puts $handle [join $lines \n]
    close $handle
}
