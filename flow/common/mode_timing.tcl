# ==============================================================================
# mode_timing.tcl: worst slack of one mode at one corner
# ==============================================================================

# One mode and one corner to a session, on the final database and the final
# stage's parasitics of that corner, with the mode's constraints as they are
# committed (the scan enable held as the mode holds it)
set corner $::env(VIEW_CORNER)
set mode   $::env(TIMING_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set spef [file rootname $::env(STAGE_INPUT)]_$corner.spef
if {![file isfile $spef]} {
    error "$spef is missing; the final stage writes it"
}

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read on the routed wires, and the wires again after them
# for the loads that they set
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {[llength [all_clocks]] == 0} {
    error "mode $mode has no clocks in $::env(TIMING_SDC)"
}
set_propagated_clock [all_clocks]
read_spef $spef
source $::env(FLOW_COMMON)/parasitics.tcl
unannotated_drivers

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach {side value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $side slack ($value) in $mode at $corner"
    }
}
set result [open $::env(STAGE_OUTPUT) w]
puts $result [format "%s %s %s %.4f %.4f" $::env(DESIGN_NAME) $mode $corner $setup $hold]
close $result
tee -quiet -file $::env(REPORT_DIR)/timing_${mode}_$corner.rpt \
    {report_checks -path_delay min_max -format full_clock_expanded -digits 4}
puts "stage timing $mode $corner: setup [format %.4f $setup] hold [format %.4f $hold]"
