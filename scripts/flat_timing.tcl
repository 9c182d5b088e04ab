# ==============================================================================
# flat_timing.tcl: top and slices timed as one netlist
# ==============================================================================

# Every input must be there: a missing file ends the run with an error, so
# that no mode or corner is reported from partial data.
foreach name {FLAT_MODE FLAT_VIEW FLAT_CORNER FLAT_SDC FLAT_RESULT PLATFORM_DIR FLAT_TOP_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
set corner [string toupper $::env(FLAT_CORNER)]
if {$::env(FLAT_VIEW) eq "flat"} {
    set slice_files [list FLAT_SLICE_NETLIST FLAT_SLICE_SPEF_$corner]
} else {
    set slice_files [list FLAT_SLICE_LIB_$corner]
}
foreach name [concat FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF_$corner $slice_files] {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "flat timing: $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing"
    }
}

set mode $::env(FLAT_MODE)
set view $::env(FLAT_VIEW)
set lib  $::env(PLATFORM_DIR)/lib

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Each corner runs in a session of its own: with two corners defined, a
# second read_spef -path into one corner dropped the first instance's
# parasitics, so the four slices could not all be annotated.
if {$corner eq "SLOW"} {
    set files {sg13g2_stdcell_slow_1p08V_125C.lib
               RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
               RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
} elseif {$corner eq "FAST"} {
    set files {sg13g2_stdcell_fast_1p32V_m40C.lib
               RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
               RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
} else {
    error "flat timing: corner $::env(FLAT_CORNER) is neither slow nor fast"
}
foreach file $files {
    read_liberty $lib/$file
}
if {$view eq "abstract"} {
    read_liberty $::env(FLAT_SLICE_LIB_$corner)
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

if {$view eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tru_top

read_spef $::env(FLAT_TOP_SPEF_$corner)
if {$view eq "flat"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF_$corner)
    }
}
# Every driver must carry parasitics, or the slack means little
source [file join [file dirname [info script]] annotation.tcl]
check_annotation "flat timing"

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The layouts are routed, so the port budgets count from the built trees'
# mean arrival, as the constraints' helper does once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set line [format "%-10s %-8s %-5s %9.3f %10.3f %9.3f %10.3f" $mode $view $::env(FLAT_CORNER) \
              $setup_wns $setup_tns $hold_wns $hold_tns]
puts "flat timing: $line"
set result [open $::env(FLAT_RESULT) a]
puts $result $line
close $result

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format summary
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -format full_clock_expanded
