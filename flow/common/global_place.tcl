# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

source $::env(FLOW_DIR)/place.tcl

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

estimate_parasitics -placement
report_stage global_place
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
