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

# Each chain's last flop reaches its scan output through an AND gate with
# test_mode, which this mode holds at 0, so the outputs are constant here and
# need no exception; scan shift times them.
