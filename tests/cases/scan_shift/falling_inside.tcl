source [file join [file dirname [info script]] chain_walk.tcl]

# the head of chain 0 is a falling-edge flop; it moves behind a rising-edge flop in the middle
set flops [chain_flops 0]
set falling [lindex $flops 0]
set middle [expr {[llength $flops] / 2}]
set rising [lindex $flops $middle]
set after [lindex $flops [expr {$middle + 1}]]

set scan_in [[$falling findITerm SCD] getNet]
[$falling findITerm SCD] disconnect
[[lindex $flops 1] findITerm SCD] disconnect
[[lindex $flops 1] findITerm SCD] connect $scan_in
[$after findITerm SCD] disconnect
[$falling findITerm SCD] connect [[$rising findITerm Q] getNet]
[$after findITerm SCD] connect [[$falling findITerm Q] getNet]
puts "chain 0: [$falling getName] moved behind [$rising getName]"

write_db $::env(BAD_DB)
