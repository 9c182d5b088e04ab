# ==============================================================================
# eco1_chains_check.tcl: scan chains of a layout against a list
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco1_chains.tcl
check_scan_chains $::env(CHAINS_EXPECTED) $::env(CHAINS_TRACED)
