# ==============================================================================
# loop_nets.tcl: routed nets with wire loops, cleared for rerouting
# ==============================================================================

# laypnr's check_wiring lists every loop that the router left, and
# set_net_routing holds a net's wires to a range of layers while the ways
# into its pins may still drop below it.
with_output_to_variable wiring {check_wiring -verbose}
set loop_nets {}
foreach line [split $wiring \n] {
    if {[regexp {^Loop (\S+) } $line -> name]} {
        lappend loop_nets [get_nets $name]
    }
}
puts "nets with wire loops: [llength $loop_nets]"

if {[llength $loop_nets] > 0} {
    set_net_routing -layers $::env(LOOP_NET_LAYERS) $loop_nets
    foreach net $loop_nets {
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
