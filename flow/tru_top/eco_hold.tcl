# ==============================================================================
# eco_hold.tcl: hold repair in scan shift on the routed top
# ==============================================================================

# The flow repairs hold under the functional constraints, where the scan
# inputs are held at 0 and the shift paths are not timed. This stage repairs
# hold under the scan-shift constraints on the routed wires and routes the
# touched nets again. The functional modes are loaded beside scan shift, so
# that the repair keeps their paths above the setup margin, and every mode is
# timed again on the new wires before the database is written.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

set block [ord::get_db_block]
source $::env(FLOW_COMMON)/eco_route.tcl
source $::env(FLOW_COMMON)/eco_timing.tcl

# ------------------------------------------------------------------------------
# Modes on the routed wires
# ------------------------------------------------------------------------------

define_mode_scenes

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set parasitics [file rootname $::env(STAGE_OUTPUT)]
read_routed_parasitics $parasitics
report_modes $::env(REPORT_DIR)/eco_hold_before.rpt before $setup_margin

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
set before [record_places]

# The setup margin binds the hold cells in every mode, the functional ones
# included
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Every net of a new or moved cell is routed again
route_again [signal_nets [changed_cells $before]] $::env(REPORT_DIR)/eco_hold_drc.rpt
finish_eco_route
tee -quiet -file $::env(REPORT_DIR)/eco_hold_antennas.rpt {check_antennas -verbose}

# ------------------------------------------------------------------------------
# Every mode on the new wires
# ------------------------------------------------------------------------------

# The stage stops before the database is written when any mode ends below
# its setup margin or below 0 for hold, at either corner
read_routed_parasitics $parasitics
set misses [report_modes $::env(REPORT_DIR)/eco_hold_after.rpt after $setup_margin]
report_misses $::env(REPORT_DIR)/eco_hold_after.rpt $misses $setup_margin
if {[llength $misses] > 0} {
    error "eco_hold stopped, [expr {[llength $misses] / 2}] scenes miss: [join [dict values $misses] {; }]"
}

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage eco_hold written"
