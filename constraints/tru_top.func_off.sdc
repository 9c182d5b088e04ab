# ==============================================================================
# tru_top.func_off.sdc: top, functional with the slices powered off
# ==============================================================================

set constraints [file dirname [info script]]

source $constraints/tru_top.func.tcl

# ------------------------------------------------------------------------------
# Slices off
# ------------------------------------------------------------------------------

# The sequencer holds the clamps closed while VDD_CAP is off, so every slice
# output reads 0 and no path from a slice is timed.
set_case_analysis 1 [get_pins -hierarchical *clamp_en_q*/Q]
# The slice clocks are stopped low by their gates while the slices are off.
set_case_analysis 0 [get_pins -hierarchical *u_slice_gate*/GATE]

source $constraints/tru_common.tcl
source $constraints/tru_top.ports.tcl
source $constraints/tru_top.crossings.tcl

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# Every chain ends on an AND gate with test_mode, held at 0, and the closed
# clamps hold the slices' chain outputs at 0 as well, so the scan outputs are
# constant in this mode and need no exception. Scan shift times them.
