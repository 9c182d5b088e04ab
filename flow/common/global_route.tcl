# ==============================================================================
# global_route.tcl: global route and congestion
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

global_route -allow_congestion
estimate_parasitics -global_routing
report_stage first_route

# Long wires that placement could not see get their buffers and sizes here
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
remove_dead_cells
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# Hold repair comes last, because each full route moves the clock arrivals
# by more than the hold margin
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
remove_dead_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_stage global_route
tee -quiet -append -file $::env(REPORT_DIR)/global_route.rpt {report_worst_slack -min}
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
