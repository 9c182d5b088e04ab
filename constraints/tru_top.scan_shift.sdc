# ==============================================================================
# tru_top.scan_shift.sdc: top, scan shift at 25 MHz
# ==============================================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every clock port carries the one test clock in shift, so the three clocks
# are timed together and need no crossing bounds.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_lnk  -period 40.0 [get_ports clk_lnk]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Shift is timed with the scan enable and test mode asserted.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Scan runs only with VDD_CAP on, so pwr_good is high and the clamps are open.
set_case_analysis 1 [get_ports pwr_good]

source $constraints/tru_common.tcl
source $constraints/tru_top.ports.tcl
