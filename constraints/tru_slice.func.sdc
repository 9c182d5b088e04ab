# ==============================================================================
# tru_slice.func.sdc: capture slice, functional mode
# ==============================================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# The scan and test inputs are static and held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

source $constraints/tru_common.tcl
source $constraints/tru_slice.ports.tcl

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# A chain's last flop drives its scan output, which nothing samples outside
# scan shift, where it is timed.
set_false_path -to [get_ports scan_out*]
