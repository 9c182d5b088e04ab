# ==============================================================================
# final.tcl: fill cells and the final database
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

# Decap cells are left out because they break the kit's Metal1 spacing rule
# next to routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set final [file rootname $::env(STAGE_OUTPUT)]
write_db  $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${final}_power.v
write_sdc $final.sdc

# ------------------------------------------------------------------------------
# Checks on the routed layout
# ------------------------------------------------------------------------------

tee -quiet -file $::env(REPORT_DIR)/final_antennas.rpt {check_antennas -verbose}

# Extraction fills the database only; timing reads the written SPEF back.
# The views and the hand-off take these files.
source $::env(FLOW_COMMON)/parasitics.tcl
extract_corners $final
read_corner_parasitics $final
read_constraints_on_parasitics $final
report_stage final
tee -quiet -append -file $::env(REPORT_DIR)/final.rpt {report_worst_slack -min}
tee -quiet -append -file $::env(REPORT_DIR)/final.rpt {report_clock_skew}
