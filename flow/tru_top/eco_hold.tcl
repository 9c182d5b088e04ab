# ==============================================================================
# eco_hold.tcl: hold repair in scan shift on the routed top
# ==============================================================================

# The flow repairs hold under the functional constraints, where the scan
# inputs are held at 0 and the shift paths are not timed. This stage reads
# the scan-shift constraints instead (SDC_FILE), repairs hold on the routed
# wires and routes the touched nets again.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
tee -quiet -file $::env(REPORT_DIR)/eco_hold_before.rpt {report_worst_slack -min}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Every net of a new or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_hold_drc.rpt -verbose 1
puts "router markers left: [finish_route]"
tee -quiet -file $::env(REPORT_DIR)/eco_hold_antennas.rpt {check_antennas -verbose}

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage eco_hold written"
