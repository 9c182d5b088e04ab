# ==============================================================================
# tru_top.crossings.tcl: bounds on the paths between asynchronous clocks
# ==============================================================================

set crossing_bound [get_property [get_clocks clk_core] period]

# ------------------------------------------------------------------------------
# Link FIFOs: Gray pointers and FIFO words
# ------------------------------------------------------------------------------

# Pointers and words into the link transmitter arrive within one core period,
# so a Gray pointer never shows two changes at one sampling edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk] $crossing_bound
# The same bound holds from the link receiver into the core.
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core] $crossing_bound
# Hold is not checked into a synchroniser's first stage.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# Nor on the way back from the link receiver.
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Register ring: request and acknowledge with held fields
# ------------------------------------------------------------------------------

# The request, address and write data reach the core within one core period
# and stay still until the acknowledge returns.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $crossing_bound
# The acknowledge and read data reach the ring node within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $crossing_bound
# Hold is not checked into the request synchroniser.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Nor into the acknowledge synchroniser.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
