# ==============================================================================
# views.tcl: timing view and parasitics of one corner
# ==============================================================================

# One corner is loaded in each session. With several loaded, the fast view
# took the slow corner's clock-to-output and hid hold misses at the level
# above.
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The port drivers stay out of the constraints here, because a timing model
# counts a driver's delay into every arc
set ::env(SDC_PORT_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Each scan chain ends on an AND gate with test_mode, which the functional
# constraints hold at 0. The view leaves test_mode free, so that it keeps the
# chains' clock-to-output arcs, which the level above times in scan shift.
set test_mode_ports [get_ports -quiet test_mode]
if {[llength $test_mode_ports]} {
    unset_case_analysis $test_mode_ports
}

# The final stage extracted every corner
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {![file isfile $spef]} {
    error "$spef is missing; the final stage writes it"
}
read_spef $spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
tee -quiet -file $::env(REPORT_DIR)/view_$corner.rpt {report_worst_slack -max}
tee -quiet -append -file $::env(REPORT_DIR)/view_$corner.rpt {report_worst_slack -min}
puts "stage view $corner written"
