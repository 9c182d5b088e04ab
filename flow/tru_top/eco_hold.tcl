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

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode gets a slow and a fast scene. The first mode takes over the
# session's own pair of scenes, since its name replaces the mode that was
# read on opening. The scan enable stays free in every mode, as in the
# other stages, so each mode is timed with the enable at 0 and at 1.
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

# The port budgets count from the registers' mean clock arrival, so each
# mode's constraints are read on the routed wires
proc read_mode_constraints {} {
    foreach mode $::env(ECO_MODES) {
        set_mode $mode
        set sdc $::constraints/$::env(DESIGN_NAME).$mode.sdc
        if {[catch {read_sdc -mode $mode $sdc} message]} {
            error "mode $mode can't be read from $sdc: $message"
        }
        if {[llength [all_clocks]] == 0} {
            error "mode $mode has no clocks in $sdc"
        }
        unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
        set_propagated_clock [all_clocks]
    }
}

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Every scene takes the extraction of its corner. A scene left without it
# would be timed on bare pins and look far better than it is, so each
# scene's wire capacitance over all nets, taken back to nominal by its
# corner's scale, must come to that of the others.
source $::env(FLOW_COMMON)/parasitics.tcl

proc read_scene_parasitics {base} {
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        if {![dict exists $::rc_corner_scales $corner]} {
            error "scene [get_name $scene] names no corner"
        }
        read_spef -corner [get_name $scene] ${base}_$corner.spef
    }
}

# The files are read again after the constraints for the loads that they set
proc read_routed_parasitics {base} {
    extract_corners $base
    read_scene_parasitics $base
    read_mode_constraints
    read_scene_parasitics $base

    unannotated_drivers
    set nets [get_nets *]
    set totals {}
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        set total 0.0
        foreach net $nets {
            set total [expr {$total + [$net wire_capacitance $scene max]}]
        }
        dict set totals [get_name $scene] [expr {$total / [dict get $::rc_corner_scales $corner]}]
    }
    set most [tcl::mathfunc::max {*}[dict values $totals]]
    dict for {name total} $totals {
        if {$most <= 0 || $total < 0.99 * $most} {
            error [format "scene %s has %.1f pF of nominal wire against %.1f pF in another" $name [expr {$total * 1e12}] [expr {$most * 1e12}]]
        }
    }
    puts [format "parasitics: %d scenes, %.1f pF of nominal wire each" [dict size $totals] [expr {$most * 1e12}]]
}

# Worst setup and hold of each scene, one line a scene; returns the scenes
# below the setup margin or below 0 for hold
proc report_modes {file label setup_margin} {
    set report [open $file w]
    puts $report [format "%-12s %-6s %9s %9s  %s" Mode Corner Setup Hold Result]
    set misses {}
    foreach mode $::env(ECO_MODES) {
        set scenes [get_scenes -modes $mode]
        if {[llength $scenes] != 2} {
            error "mode $mode has [llength $scenes] scenes, not a slow and a fast one"
        }
        foreach scene $scenes {
            set corner [string map [list ${mode}_ {}] [get_name $scene]]
            set setup  [worst_slack -max -scene $scene]
            set hold   [worst_slack -min -scene $scene]
            set faults {}
            if {abs($setup) > 1e6 || abs($hold) > 1e6} {
                lappend faults "no paths timed"
            }
            if {$setup < $setup_margin} {
                lappend faults "setup below $setup_margin"
            }
            if {$hold < 0} {
                lappend faults "hold below 0"
            }
            set result [expr {[llength $faults] > 0 ? [join $faults ", "] : "pass"}]
            set line [format "%-12s %-6s %9.3f %9.3f  %s" $mode $corner $setup $hold $result]
            puts $report $line
            puts "$label $line"
            if {[llength $faults] > 0} {
                lappend misses [get_name $scene] "$mode $corner: $result"
            }
        }
    }
    close $report
    return $misses
}

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set parasitics [file rootname $::env(STAGE_OUTPUT)]
read_routed_parasitics $parasitics
report_modes $::env(REPORT_DIR)/eco_hold_before.rpt before $setup_margin

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# The setup margin binds the hold cells in every mode, the functional ones
# included
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -setup_margin $setup_margin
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

# ------------------------------------------------------------------------------
# Every mode on the new wires
# ------------------------------------------------------------------------------

# The stage stops before the database is written when any mode ends below
# its setup margin or below 0 for hold, at either corner
read_routed_parasitics $parasitics
set misses [report_modes $::env(REPORT_DIR)/eco_hold_after.rpt after $setup_margin]

# Paths that miss, under the table
foreach {scene miss} $misses {
    tee -quiet -append -file $::env(REPORT_DIR)/eco_hold_after.rpt \
        "report_checks -scenes $scene -path_delay max -slack_max $setup_margin -group_path_count 5 -digits 3"
    tee -quiet -append -file $::env(REPORT_DIR)/eco_hold_after.rpt \
        "report_checks -scenes $scene -path_delay min -slack_max 0 -group_path_count 5 -digits 3"
}
if {[llength $misses] > 0} {
    error "eco_hold stopped, [expr {[llength $misses] / 2}] scenes miss: [join [dict values $misses] {; }]"
}

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DEF)
puts "stage eco_hold written"
