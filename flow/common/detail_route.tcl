# ==============================================================================
# detail_route.tcl: antenna diodes and detailed route
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

# ------------------------------------------------------------------------------
# Global route and antennas
# ------------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt
estimate_parasitics -global_routing

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Metal1 serves pin access only; the grid alone uses the layers above
# the signal stack
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# Where the router joins a pin to its neighbour on Metal1 and also enters it
# by a via, the pin's own metal closes a loop with the wire, mostly at the
# antenna diodes that abut the gates they protect. A level that sets
# LOOP_NET_LAYERS routes those nets again with Metal1 left to their pin
# access.
if {[info exists ::env(LOOP_NET_LAYERS)]} {
    source $::env(LOOP_NET_HOOK)
    if {[llength $loop_nets] > 0} {
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
    }
}

# ------------------------------------------------------------------------------
# Antennas and markers on the routed nets
# ------------------------------------------------------------------------------

# The router's own cure leaves long nets over the cumulative ratio, so the
# routed nets get diodes and bridges and are routed again, up to three times
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} {
        break
    }
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
}
set markers [finish_route]
puts "router markers left: $markers"

tee -quiet -file $::env(REPORT_DIR)/route_antennas.rpt {check_antennas -verbose}
tee -quiet -file $::env(REPORT_DIR)/route_wiring.rpt {check_wiring -verbose}
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage detail_route written"
