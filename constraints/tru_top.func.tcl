# ==============================================================================
# tru_top.func.tcl: functional clocks and test inputs of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_lnk  -period 10.0  [get_ports clk_lnk]
create_clock -name clk_ring -period 50.0  [get_ports clk_ring]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# The scan and test inputs are static and held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

# The clamp selects take test_mode through buffers, and the crossings check
# carries a port's constant no further than its own net. Holding the kept AND
# gate's test_mode pin as well shows that pwr_good stops there.
set_case_analysis 0 [get_pins u_clamp*.u_test_open/A]
