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

# A chain's last flop drives its scan output, which nothing samples outside
# scan shift, where it is timed.
set_false_path -to [get_ports scan_out*]
