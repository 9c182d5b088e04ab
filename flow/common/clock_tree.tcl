# ==============================================================================
# clock_tree.tcl: clock tree with setup and hold repair
# ==============================================================================

# The port budgets follow the tree, so the constraints are read as after it
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl
source $::env(FLOW_DIR)/place.tcl

# The cells' fanout limit of 8 binds the leaves of the tree too
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Hold into the SRAMs needs the wider margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock_tree
tee -quiet -append -file $::env(REPORT_DIR)/clock_tree.rpt {report_worst_slack -min}
write_db $::env(STAGE_OUTPUT)
