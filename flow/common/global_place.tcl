# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

source $::env(FLOW_DIR)/place.tcl

# Tie nets are held whole through placement and split per load after it. The
# timing-driven placer otherwise buffered the shared tie of the registers
# without reset across the whole die.
set tie_nets {}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
        lappend tie_nets [get_nets -of_objects [get_pins [get_full_name $inst]/$port]]
    }
}
if {[llength $tie_nets] > 0} {
    set_dont_touch $tie_nets
}

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(FLOW_COMMON)/scan_stitch.tcl

# Spare groups come after the stitch, so that no chain takes their flops
if {[info exists ::env(SPARE_TCL)] && $::env(SPARE_TCL) ne ""} {
    source $::env(FLOW_COMMON)/spares.tcl
}

estimate_parasitics -placement
report_stage global_place
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
