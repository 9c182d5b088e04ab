# ==============================================================================
# tru_top.func_on.sdc: top, functional with the slices running
# ==============================================================================

# The flow reads a copy of this file from its results folder, so the shared
# parts are found through DESIGN_DIR (flow/tru_top) when not beside it.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/tru_common.tcl]} {
    set constraints [file normalize $::env(DESIGN_DIR)/../../constraints]
}

source $constraints/tru_top.func.tcl
source $constraints/tru_common.tcl
source $constraints/tru_top.ports.tcl
source $constraints/tru_top.crossings.tcl

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# A chain's last flop drives its scan output, which nothing samples outside
# scan shift. It is timed in the scan_shift mode.
set_false_path -to [get_ports scan_out*]
