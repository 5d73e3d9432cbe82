source [file join [file dirname [info script]] chain_walk.tcl]

# chain 2 open at its middle flop
set flops [chain_flops 2]
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SCD] disconnect
puts "chain 2 opened at [$flop getName]"

write_db $::env(BAD_DB)
