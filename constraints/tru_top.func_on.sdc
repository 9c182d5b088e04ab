# ==============================================================================
# tru_top.func_on.sdc: top, functional with the slices running
# ==============================================================================

set constraints [file dirname [info script]]

source $constraints/tru_top.func.tcl
source $constraints/tru_common.tcl
source $constraints/tru_top.ports.tcl
source $constraints/tru_top.crossings.tcl

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# Each slice holds its scan outputs low in this mode (an AND gate with
# test_mode at each chain's end, which the slice's timing view leaves out),
# so the paths that reach these ports through the clamps, from the slices'
# chain ends and from the clamp enables, carry a constant 0. The top's own
# chains end on the same gates. The four-state reset check asserts that
# scan_out is 0 in every sample with test_mode low. Scan shift times them.
set_false_path -to [get_ports scan_out*]
