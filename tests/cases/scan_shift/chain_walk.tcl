read_db $::env(STITCHED_DB)
set block [ord::get_db_block]

# the flops of a chain in order, from scan_in along the scan data pins
proc chain_flops {n} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$n\]"] getNet]
    while {$net ne "NULL"} {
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
