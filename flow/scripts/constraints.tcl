# a name that matches nothing stops the flow
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::lenient_$command] eq ""} {
        rename ::$command ::lenient_$command
    }
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::lenient_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# every endpoint timed, but for the scan pins that chain stitching connects later;
# check_setup also lists endpoints that only a set_max_delay from an asynchronous input reaches, so those are asked again
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set pin [lenient_get_pins -quiet $name]
    if {[llength $pin] && [regexp {/SC[DE]$} $name] && [lenient_get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints in [file tail $constraints], first [lrange $unconstrained 0 4]"
}
