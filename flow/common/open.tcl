# ==============================================================================
# open.tcl: previous stage with constraints and parasitics
# ==============================================================================

source $::env(FLOW_COMMON)/load.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

# The scan enable is left free in the layout, so that shift paths get hold
# repair and the enable gets its buffer tree. Sign-off holds it in each mode.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_COMMON)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Cells that synthesis may use but repair may not add
if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
}
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/dead_cells.tcl
