# ==============================================================================
# flat_timing.tcl: top and slices timed as one netlist
# ==============================================================================

# Every input must be there: a missing file ends the run with an error, so
# that no mode or corner is reported from partial data.
foreach name {FLAT_MODE FLAT_VIEW FLAT_SDC FLAT_RESULT PLATFORM_DIR FLAT_TOP_NETLIST
              FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
if {$::env(FLAT_VIEW) eq "flat"} {
    set slice_files {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF_SLOW FLAT_SLICE_SPEF_FAST}
} else {
    set slice_files {FLAT_SLICE_LIB_SLOW FLAT_SLICE_LIB_FAST}
}
foreach name [concat {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST} $slice_files] {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "flat timing: $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing"
    }
}

set mode $::env(FLAT_MODE)
set view $::env(FLAT_VIEW)
set lib  $::env(PLATFORM_DIR)/lib

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------

define_corners slow fast

foreach file [list sg13g2_stdcell_slow_1p08V_125C.lib \
                   RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib/$file
}
foreach file [list sg13g2_stdcell_fast_1p32V_m40C.lib \
                   RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                   RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $lib/$file
}
if {$view eq "abstract"} {
    read_liberty -corner slow $::env(FLAT_SLICE_LIB_SLOW)
    read_liberty -corner fast $::env(FLAT_SLICE_LIB_FAST)
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

if {$view eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tru_top

read_spef -corner slow $::env(FLAT_TOP_SPEF_SLOW)
read_spef -corner fast $::env(FLAT_TOP_SPEF_FAST)
if {$view eq "flat"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -corner slow -path $slice $::env(FLAT_SLICE_SPEF_SLOW)
        read_spef -corner fast -path $slice $::env(FLAT_SLICE_SPEF_FAST)
    }
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack at both corners
# ------------------------------------------------------------------------------

set result [open $::env(FLAT_RESULT) a]
foreach corner {slow fast} {
    set setup_wns [sta::worst_slack -max -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold_wns  [sta::worst_slack -min -corner $corner]
    set hold_tns  [sta::total_negative_slack -min -corner $corner]
    set line [format "%-10s %-8s %-5s %9.3f %10.3f %9.3f %10.3f" $mode $view $corner \
                  $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "flat timing: $line"
    puts $result $line
}
close $result

report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
