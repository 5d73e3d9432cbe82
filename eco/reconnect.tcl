# step 7_1: release 3.1's final database with its Metal1 to Metal4 fill removed, the edit list applied, and the
# wiring of every net whose pins changed taken off for the scratch route
foreach name {PNR_DIR ECO_PNR} {
    if {![info exists ::env($name)]} {
        error "reconnect: $name is not set"
    }
}
set eco_pnr $::env(ECO_PNR)
file mkdir $eco_pnr/reports
read_db $::env(PNR_DIR)/6_final.odb
set block [ord::get_db_block]

set edit_nets [dict create]
set edit_cells [dict create]

# one pin onto a net, created where it does not exist yet; dont_touch is lifted for the move only
proc connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "reconnect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "reconnect: no pin $pin on $inst_name"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        puts "reconnect: new net $net_name"
    }
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set ::edit_nets [$old getName] $old
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::edit_nets $net_name $net
    dict set ::edit_cells $inst_name [[$inst getMaster] getName]
    puts [format "reconnect: %s/%s %s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# metal fill on the layers that the edit may use, drawn again after routing
set fill_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4}} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
puts "reconnect: $fill_removed Metal1 to Metal4 fill shapes removed, [llength [$block getFills]] kept"

source [file dirname [info script]]/edit.tcl

# every edit net loses its wiring; the scratch route draws it again on Metal1 to Metal4
set list [open $eco_pnr/7_1_edit_nets.txt w]
foreach name [lsort [dict keys $edit_nets]] {
    set net [dict get $edit_nets $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $list "net $name [llength [$net getITerms]]"
}
close $list

# spare cells of the edit, and the register, for the floorplan and leaf checks
set spares [open $eco_pnr/edit_spares.txt w]
foreach name [lsort [dict keys $edit_cells]] {
    if {[string match spare_* $name]} {
        puts $spares "spare $name"
    }
}
puts $spares "register $register"
close $spares
puts "reconnect: [dict size $edit_nets] nets, [dict size $edit_cells] cells reconnected"

# the register's place on its chain
set handle [open $::env(PNR_DIR)/3_4_stitch_chains.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set chains {}
set inserted 0
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        set header [llength $chains]
        lappend chains $line
        continue
    }
    lappend chains $line
    if {$line eq $chain_before} {
        lappend chains $register
        lset chains $header "chain $chain $clock [expr {$length + 1}]"
        incr inserted
    }
}
if {$inserted != 1} {
    error "reconnect: $chain_before found $inserted times in the chain list"
}
set handle [open $eco_pnr/7_1_chains.txt w]
puts $handle [join $chains \n]
close $handle

write_db $eco_pnr/7_1_edit.odb
write_def $eco_pnr/7_1_edit.def
