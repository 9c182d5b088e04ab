# ==============================================================================
# eco.tcl: an ECO's edit on a routed or final database
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_COMMON)/route_layers.tcl

# Layers that the ECO holds get no room in the global route, so the nets
# routed again stay below them. The top routing layer itself is kept, since
# lowering it would route every net with wire above it anew.
foreach layer $::env(ECO_HELD_LAYERS) {
    set_global_routing_layer_adjustment $layer 1.0
}

set block [ord::get_db_block]
source $::env(FLOW_COMMON)/chain_trace.tcl
source $::env(FLOW_COMMON)/eco_route.tcl
source $::env(FLOW_COMMON)/eco_antenna.tcl
source $::env(FLOW_COMMON)/eco_timing.tcl
source $::env(FLOW_COMMON)/eco_spares.tcl

set eco        $::env(ECO_NAME)
set reports    $::env(REPORT_DIR)/$eco
set drc        ${reports}_drc.rpt
set used       ${reports}_spares_used.rpt
set metal_only $::env(ECO_METAL_ONLY)

# A metal-only ECO stops on any cell added, removed, resized or moved since
# the start, whatever added it
proc hold_start_cells {places masters label} {
    set block [ord::get_db_block]
    set changes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $places $name]} {
            dict lappend changes added "[plain $name] ($master)"
            continue
        }
        if {[dict get $masters $name] ne $master} {
            dict lappend changes resized "[plain $name] ($master)"
        }
        lassign [dict get $places $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict lappend changes moved [plain $name]
        }
    }
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL"} {
            dict lappend changes removed "[plain $name] ($master)"
        }
    }
    if {[dict size $changes]} {
        set counts [lmap {kind cells} $changes {format "%d %s: %s" [llength $cells] $kind [join [lrange $cells 0 4] ", "]}]
        error "$::eco stopped, metal-only ECO after $label, cells [join $counts {; }]"
    }
    puts "metal-only after $label: no cell added, removed, resized or moved"
}

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

# An ECO that adds cells needs the fill's sites; a metal-only ECO keeps it
if {$::env(ECO_REMOVE_FILL)} {
    if {$metal_only} {
        error "$eco stopped, a metal-only ECO keeps its fill, but ECO_REMOVE_FILL is 1"
    }
    remove_fillers
}
global_route -start_incremental

set start_places [record_places]
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# The ECO's own script edits the database and adds every net whose pins it
# changed to touched, by name
set touched {}
source $::env(ECO_EDIT)
write_used_spares $used
if {$metal_only} {
    hold_start_cells $start_places $start_masters "the edit"
}

# The chains are traced before the route as well, so that a stitch fault
# stops the stage before its longest steps
check_chains $::env(ECO_START_CHAINS) $::env(REPORT_DIR)/scan_chains.rpt $::env(CHAIN_LIMIT) \
    $::env(SPARE_PREFIX) $::env(ECO_OFF_CHAIN) $used

# ------------------------------------------------------------------------------
# Placement and route
# ------------------------------------------------------------------------------

place_held $start_places
check_placement -verbose
global_connect

set added [lmap inst [changed_cells $start_places] {expr {[dict exists $start_places [$inst getName]] ? [continue] : $inst}}]
set touched [dict merge $touched [signal_nets $added]]
route_again $touched $drc ${reports}_congestion.rpt
route_loops $drc

# A metal-only ECO takes no diode from the router's repair. The nets over
# the rule are named, and the edit mends them with a group's own diode or a
# jumper.
if {$metal_only} {
    set violations [check_antennas]
    puts "antenna metal-only: $violations nets over the rule"
    if {$violations > 0} {
        tee -quiet -file ${reports}_antennas.rpt {check_antennas -verbose}
        set over [lmap name [dict keys $touched] {expr {[check_antennas -net $name] > 0 ? [plain $name] : [continue]}}]
        error "$eco stopped, metal-only ECO with $violations nets over the antenna rule\
            ([llength $over] of them the ECO's: [join [lrange $over 0 9] {, }]), see ${reports}_antennas.rpt"
    }
    finish_eco_route
} else {
    antenna_rounds edit $drc $start_places
}

# ------------------------------------------------------------------------------
# Timing and limits on the routed wires
# ------------------------------------------------------------------------------

# Misses are repaired on the ECO's own cells and nets only: every start cell
# and every start net without a new pin is held
define_mode_scenes
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set parasitics [file rootname $::env(STAGE_OUTPUT)]
read_routed_parasitics $parasitics
set misses [report_modes ${reports}_timing_before.rpt before $setup_margin]
set eco_nets [dict merge $touched [signal_nets [changed_cells $start_places]]]
set electrical [electrical_faults $eco_nets $::env(ECO_FANOUT)]

# A metal-only ECO is not repaired. It stops on a miss with the endpoints,
# and the edit mends a hold miss with spare buffers or inverter pairs.
set repair_cells {}
set resized {}
if {$metal_only && ([llength $misses] || $electrical)} {
    report_misses ${reports}_timing_before.rpt $misses $setup_margin
    set endpoints {}
    foreach {scene miss} $misses {
        foreach {check delay margin} [list setup max $setup_margin hold min 0.0] {
            foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $margin \
                              -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
                lappend endpoints [format "%s %s %s %.3f" [lindex [split $miss :] 0] $check \
                    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
        }
    }
    foreach endpoint $endpoints {
        puts "miss: $endpoint"
    }
    error "$eco stopped, metal-only ECO not repaired: [expr {[llength $misses] / 2}] scenes miss\
        ([join [dict values $misses] {; }]), [llength $endpoints] endpoints listed above, $electrical electrical\
        faults on the ECO's nets"
}
if {[llength $misses] || $electrical} {
    global_route -start_incremental
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            lappend held_cells [sta::db_inst_to_sta $inst]
        }
    }
    set_dont_touch $held_cells
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    if {$electrical} {
        repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
    }
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $::env(SCAN_HOLD_MARGIN)
    unset_dont_touch $held_cells
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            dict set repair_cells $name [[$inst getMaster] getName]
            lappend changed $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set resized $name [[$inst getMaster] getName]
            lappend changed $inst
        }
    }
    place_held $start_places
    check_placement -verbose
    global_connect
    puts "repair: [dict size $repair_cells] cells added, [dict size $resized] resized"
    route_again [signal_nets $changed] $drc
    antenna_rounds repair $drc $start_places

    read_routed_parasitics $parasitics
    set misses [report_modes ${reports}_timing_after.rpt after $setup_margin]
    set eco_nets [dict merge $eco_nets [signal_nets [changed_cells $start_places]]]
    if {[electrical_faults $eco_nets $::env(ECO_FANOUT)]} {
        error "$eco stopped, slew, capacitance or fanout limits still broken after repair"
    }
    report_misses ${reports}_timing_after.rpt $misses $setup_margin
    if {[llength $misses]} {
        error "$eco stopped, [expr {[llength $misses] / 2}] scenes miss after repair: [join [dict values $misses] {; }]"
    }
} else {
    file copy -force ${reports}_timing_before.rpt ${reports}_timing_after.rpt
}

tee -quiet -file ${reports}_antennas.rpt {check_antennas -verbose}
finish_eco_route ${reports}_wiring.rpt

# ------------------------------------------------------------------------------
# Cell list and scan chains
# ------------------------------------------------------------------------------

# Cells added, removed, resized or given other pins, for the ECO's sign-off
# configuration and its figures
set cell_list [open ${reports}_cells.rpt w]
puts $cell_list "# change cell master"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_places $name]} {
        puts $cell_list "[expr {[dict exists $repair_cells $name] ? "repair" : "added"}] [plain $name] $master"
    } elseif {[dict get $start_masters $name] ne $master} {
        puts $cell_list "resized [plain $name] $master"
    }
}
dict for {name master} $start_masters {
    if {[$block findInst $name] eq "NULL"} {
        puts $cell_list "removed [plain $name] $master"
    }
}
dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL"} {
        puts $cell_list "net [plain $name] -"
    }
}
close $cell_list

# The chains are traced in the functional mode's clocks against the start's
# list with the used spare flops at their links. Flops that the ECO leaves
# off the chains are named in ECO_OFF_CHAIN.
set_mode [lindex $::env(ECO_MODES) 0]
check_chains $::env(ECO_START_CHAINS) $::env(REPORT_DIR)/scan_chains.rpt $::env(CHAIN_LIMIT) \
    $::env(SPARE_PREFIX) $::env(ECO_OFF_CHAIN) $used
if {$metal_only} {
    hold_start_cells $start_places $start_masters "the route"
}

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage $eco written"
