# ==============================================================================
# eco_functional_delay.tcl: delay cells on a routed functional path
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# ------------------------------------------------------------------------------
# Worst register endpoint of the functional mode
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/parasitics.tcl
extract_corners [file rootname $::env(STAGE_OUTPUT)]
read_corner_parasitics [file rootname $::env(STAGE_OUTPUT)]

set endpoint NULL
foreach path [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set cell [$pin instance]
    if {[get_property $cell is_sequential] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        set endpoint $pin
        set slack [get_property $path slack]
        break
    }
}
if {$endpoint eq "NULL"} {
    error "no register endpoint among the worst setup paths"
}

# ------------------------------------------------------------------------------
# Delay cells in front of it
# ------------------------------------------------------------------------------

global_route -start_incremental

set iterm [sta::sta_to_db_pin $endpoint]
set tail  [$iterm getNet]
lassign [[$iterm getInst] getLocation] x y
$iterm disconnect
set cells {}
for {set stage 0} {$stage < $::env(FAULT_DELAY_CELLS)} {incr stage} {
    set inst [odb::dbInst_create $block $delay fault_delay_$stage]
    set net  [odb::dbNet_create $block fault_delay_${stage}_out]
    [$inst findITerm A] connect $tail
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set tail $net
}
$iterm connect $tail

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
global_connect

# Nets of the new and moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $cells || [dict get $before $name] ne [$inst getLocation]} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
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
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

puts [format "planted: %d delay cells before %s, setup slack %.3f ns before them" \
    [llength $cells] [get_full_name $endpoint] $slack]
write_db $::env(STAGE_OUTPUT)
