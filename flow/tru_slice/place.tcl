# ==============================================================================
# place.tcl: slice placement guides
# ==============================================================================

# Clock gates stay as instantiated; the tree builder buffers behind them
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
