# ==============================================================================
# eco1_timing.tcl: every mode on the ECO's routed wires
# ==============================================================================

# Sourced by eco1_patch.tcl after the route. Each mode gets a slow and a fast
# scene on the extracted wires, as in the top's hold stage. Misses are
# repaired on the ECO's own cells only: every start cell and net is held.
set constraints [file dirname $::env(SDC_FILE)]
set slow_libs   [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
set fast_libs   [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)]

foreach mode $::env(ECO_MODES) {
    set_mode $mode
    if {[llength [get_modes]] > 1} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
}

proc read_mode_constraints {} {
    foreach mode $::env(ECO_MODES) {
        set_mode $mode
        read_sdc -mode $mode $::constraints/$::env(DESIGN_NAME).$mode.sdc
        if {[llength [all_clocks]] == 0} {
            error "mode $mode has no clocks"
        }
        unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
        set_propagated_clock [all_clocks]
    }
}

proc read_scene_parasitics {base} {
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        read_spef -corner [get_name $scene] ${base}_$corner.spef
    }
}

proc read_routed_parasitics {base} {
    extract_corners $base
    read_scene_parasitics $base
    read_mode_constraints
    read_scene_parasitics $base
    unannotated_drivers
}

# One line a scene; returns the scenes that miss
proc report_modes {file label} {
    set report [open $file w]
    puts $report [format "%-12s %-6s %9s %9s  %s" Mode Corner Setup Hold Result]
    set misses {}
    foreach mode $::env(ECO_MODES) {
        foreach scene [get_scenes -modes $mode] {
            set corner [string map [list ${mode}_ {}] [get_name $scene]]
            set setup [worst_slack -max -scene $scene]
            set hold  [worst_slack -min -scene $scene]
            set faults {}
            if {abs($setup) > 1e6 || abs($hold) > 1e6} {
                lappend faults "no paths timed"
            }
            if {$setup < 0} {
                lappend faults "setup below 0"
            }
            if {$hold < 0} {
                lappend faults "hold below 0"
            }
            set result [expr {[llength $faults] ? [join $faults ", "] : "pass"}]
            set line [format "%-12s %-6s %9.3f %9.3f  %s" $mode $corner $setup $hold $result]
            puts $report $line
            puts "$label $line"
            if {[llength $faults]} {
                lappend misses [get_name $scene]
            }
        }
    }
    close $report
    return $misses
}

# Signal nets with a pin on a new cell
proc eco_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Slew, capacitance and fanout on the ECO's nets at every scene. The start
# layout's own exceptions, such as the SRAM outputs against their pins'
# capacitance limit, are sign-off's to judge.
proc electrical_faults {} {
    set pins {}
    set faults 0
    dict for {name net} [eco_nets] {
        foreach iterm [$net getITerms] {
            dict set pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
        }
        if {[load_count $net] > $::fanout} {
            puts "fanout [load_count $net] on $name over $::fanout"
            incr faults
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $limits \n] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [plain [lindex $line 0]]
        if {![string match */* $pin] && [$::block findBTerm $pin] eq "NULL"} {
            error "limit report line not understood: $line"
        }
        if {[dict exists $pins $pin]} {
            puts "limit: $line"
            incr faults
        }
    }
    puts "electrical faults on the ECO's nets: $faults"
    return $faults
}

source $::env(FLOW_COMMON)/parasitics.tcl
set parasitics [file rootname $::env(STAGE_OUTPUT)]
read_routed_parasitics $parasitics
set misses [report_modes $::env(REPORT_DIR)/eco1_timing_before.rpt before]
set electrical [electrical_faults]

# ------------------------------------------------------------------------------
# Repair on the ECO's cells
# ------------------------------------------------------------------------------

set resized {}
set repair_cells {}
set repaired [expr {[llength $misses] || $electrical}]
if {$repaired} {
    global_route -start_incremental
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            lappend held_cells [sta::db_inst_to_sta $inst]
        }
    }
    set_dont_touch $held_cells

    # Start nets that no new cell touches are held too, so that repair
    # buffers only the ECO's own nets
    set touched_nets [eco_nets]
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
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
    repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(SCAN_HOLD_MARGIN)
    unset_dont_touch $held_cells
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            dict set repair_cells $name [[$inst getMaster] getName]
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set resized $name [[$inst getMaster] getName]
        }
    }
    lock_start
    detailed_placement
    unlock_start
    check_placement -verbose
    global_connect

    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict exists $resized $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set rerouted [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "repair: [dict size $repair_cells] cells added, [dict size $resized] resized, [dict size $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORT_DIR)/eco1_drc.rpt -verbose 1
    repair_eco_antennas repair

    read_routed_parasitics $parasitics
    set misses [report_modes $::env(REPORT_DIR)/eco1_timing_after.rpt after]
    if {[electrical_faults]} {
        error "eco1 stopped, slew, capacitance or fanout limits still broken after repair"
    }
    if {[llength $misses]} {
        foreach scene $misses {
            tee -quiet -append -file $::env(REPORT_DIR)/eco1_timing_after.rpt \
                "report_checks -scenes $scene -path_delay min_max -slack_max 0 -group_path_count 5 -digits 3"
        }
        error "eco1 stopped, scenes still miss after repair: $misses"
    }
}
if {!$repaired} {
    file copy -force $::env(REPORT_DIR)/eco1_timing_before.rpt $::env(REPORT_DIR)/eco1_timing_after.rpt
}
