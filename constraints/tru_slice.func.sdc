# ==============================================================================
# tru_slice.func.sdc: capture slice, functional mode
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

create_clock -name clk_core -period 8.333 [get_ports clk_core]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Scan and test mode are static and held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/tru_common.tcl
source $constraints/tru_slice.ports.tcl

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# A chain's last flop drives its scan output, which nothing samples outside
# scan shift. It is timed in the scan_shift mode.
set_false_path -to [get_ports scan_out*]
