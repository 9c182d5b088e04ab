# ==============================================================================
# chain_check.tcl: scan chains of a final layout against its list
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

source $::env(FLOW_COMMON)/chain_trace.tcl
check_chains $::env(CHAINS_EXPECTED) $::env(CHAINS_TRACED) $::env(CHAIN_LIMIT) $::env(SPARE_PREFIX) \
    $::env(CHAINS_OFF_CHAIN) $::env(CHAINS_SPARES_USED)
