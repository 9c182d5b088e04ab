# ==============================================================================
# tru_slice.scan_shift.sdc: capture slice, scan shift at 25 MHz
# ==============================================================================

# The flow reads a copy of this file from its results folder, so the shared
# parts are found through DESIGN_DIR (flow/tru_slice) when not beside it.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/tru_common.tcl]} {
    set constraints [file normalize $::env(DESIGN_DIR)/../../constraints]
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Shift is timed with the scan enable and test mode asserted.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/tru_common.tcl
source $constraints/tru_slice.ports.tcl

# ------------------------------------------------------------------------------
# Scan chains, from and to the top's scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 12.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]
