# ==============================================================================
# chain_check.tcl: scan chains of a final layout against its list
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

source $::env(FLOW_COMMON)/chain_trace.tcl
# In an ECO's folder the flops that its settings leave off the chains are
# exempt, as in the ECO's own stage
set off_chain [expr {[info exists ::env(ECO_OFF_CHAIN)] ? $::env(ECO_OFF_CHAIN) : {}}]
check_chains $::env(CHAINS_EXPECTED) $::env(CHAINS_TRACED) $::env(CHAIN_LIMIT) $::env(SPARE_PREFIX) $off_chain
