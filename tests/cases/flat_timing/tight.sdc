# ==============================================================================
# tight.sdc: top clocks far too fast for any netlist
# ==============================================================================

create_clock -name clk_core -period 0.5 [get_ports clk_core]
create_clock -name clk_lnk  -period 0.5 [get_ports clk_lnk]
create_clock -name clk_ring -period 0.5 [get_ports clk_ring]
set_clock_groups -asynchronous -group clk_core -group clk_lnk -group clk_ring
