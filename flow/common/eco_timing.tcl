# ==============================================================================
# eco_timing.tcl: every mode on an ECO's routed wires
# ==============================================================================

source $::env(FLOW_COMMON)/parasitics.tcl

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode of ECO_MODES gets a slow and a fast scene. The first mode takes
# over the session's own pair of scenes, since its name replaces the mode
# that was read on opening. The scan enable stays free in every mode, as in
# the other stages, so each mode is timed with the enable at 0 and at 1.
proc define_mode_scenes {} {
    set slow_libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
    set fast_libs [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)]
    foreach mode $::env(ECO_MODES) {
        set_mode $mode
        if {[llength [get_modes]] > 1} {
            define_scene ${mode}_slow -mode $mode -liberty $slow_libs
            define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        }
    }
}

# Each mode's constraints come from its own file beside SDC_FILE. The port
# budgets count from the registers' mean clock arrival, so they are read on
# the routed wires.
proc read_mode_constraints {} {
    set constraints [file dirname $::env(SDC_FILE)]
    foreach mode $::env(ECO_MODES) {
        set_mode $mode
        set sdc $constraints/$::env(DESIGN_NAME).$mode.sdc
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

proc read_scene_parasitics {base} {
    foreach scene [get_scenes] {
        set corner [lindex [split [get_name $scene] _] end]
        if {![dict exists $::rc_corner_scales $corner]} {
            error "scene [get_name $scene] names no corner"
        }
        read_spef -corner [get_name $scene] ${base}_$corner.spef
    }
}

# Every scene takes the extraction of its corner, and the files are read
# again after the constraints for the loads that they set. A scene left
# without it would be timed on bare pins and look far better than it is, so
# each scene's wire capacitance over all nets, taken back to nominal by its
# corner's scale, must come to that of the others.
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

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Worst setup and hold of each scene, one line a scene; returns the scenes
# below the setup margin or below 0 for hold, each with its fault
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

# Paths that miss, under the table
proc report_misses {file misses setup_margin} {
    foreach {scene miss} $misses {
        tee -quiet -append -file $file \
            "report_checks -scenes $scene -path_delay max -slack_max $setup_margin -group_path_count 5 -digits 3"
        tee -quiet -append -file $file \
            "report_checks -scenes $scene -path_delay min -slack_max 0 -group_path_count 5 -digits 3"
    }
}

# ------------------------------------------------------------------------------
# Limits on the ECO's own nets
# ------------------------------------------------------------------------------

# Input pins on a net, diodes aside, and output ports
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *ANTENNA* [[[$iterm getInst] getMaster] getType]]} {
            incr count
        }
    }
    return $count
}

# Fanout over the limit, and slew or capacitance violations on a pin of the
# nets, at every scene. The start layout's own exceptions, such as the SRAM
# outputs against their pins' capacitance limit, are sign-off's to judge.
proc electrical_faults {nets fanout} {
    set block [ord::get_db_block]
    set pins {}
    set faults 0
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            dict set pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
        }
        if {[load_count $net] > $fanout} {
            puts "fanout [load_count $net] on $name over $fanout"
            incr faults
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $limits \n] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [plain [lindex $line 0]]
        if {![string match */* $pin] && [$block findBTerm $pin] eq "NULL"} {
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
