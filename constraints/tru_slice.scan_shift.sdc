# ==============================================================================
# tru_slice.scan_shift.sdc: capture slice, scan shift at 25 MHz
# ==============================================================================

set constraints [file dirname [info script]]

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
