# ==============================================================================
# pdn.tcl: power grid stage
# ==============================================================================

source $::env(FLOW_COMMON)/open.tcl

source $::env(FLOW_DIR)/pdn.tcl

report_stage pdn
write_db $::env(STAGE_OUTPUT)
