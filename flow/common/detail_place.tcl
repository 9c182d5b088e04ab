# ==============================================================================
# detail_place.tcl: legal placement with design and timing repair
# ==============================================================================

source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl
source $::env(FLOW_DIR)/place.tcl

# Tie cells beside their loads, port buffers and electrical repair. The
# spare groups' tie nets stay dont_touch, which the tie repair keeps whole.
set spare_pattern [expr {[info exists ::env(SPARE_PREFIX)] ? "$::env(SPARE_PREFIX)*" : ""}]
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
        if {$spare_pattern ne "" && [string match $spare_pattern [get_full_name $inst]]} {
            continue
        }
        unset_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/$port]]
    }
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# One tie for each tied pin put over 4,000 cells into the slice, most of them
# on the reset pins of flops without a reset. Neighbours share one, up to
# TIE_FANOUT pins within TIE_WIRE_LENGTH.
if {[info exists ::env(TIE_SHARE_HOOK)] && $::env(TIE_SHARE_HOOK) ne ""} {
    source $::env(TIE_SHARE_HOOK)
}
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
report_stage legalized

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
remove_dead_cells
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
