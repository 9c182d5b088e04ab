# ==============================================================================
# tru_top.crossings.tcl: bounds on the paths between asynchronous clocks
# ==============================================================================

set crossing_bound [get_property [get_clocks clk_core] period]

# ------------------------------------------------------------------------------
# Link FIFOs: Gray pointers and held words
# ------------------------------------------------------------------------------

# Pointers and FIFO words from the core to the link transmitter arrive within
# one core period, so a Gray pointer never shows two changes at one edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk] $crossing_bound
# The same from the link receiver to the core.
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core] $crossing_bound
# The synchronisers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# The synchronisers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Register ring: request and acknowledge with held data
# ------------------------------------------------------------------------------

# The request, address and write data reach the core within one core period
# and are held until the acknowledge returns.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $crossing_bound
# The acknowledge and read data reach the ring node within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $crossing_bound
# The synchronisers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The synchronisers make hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
