# ==============================================================================
# floorplan.tcl: netlist to floorplan with scan flops
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/report.tcl

# Scan flops go in first, so that the level can place registers by their
# final size
source $::env(FLOW_COMMON)/scan_swap.tcl

# Outline, macros, blockages and pins of the level
source $::env(FLOW_DIR)/floorplan.tcl

report_stage floorplan
write_db $::env(STAGE_OUTPUT)
