# ==============================================================================
# tru_common.tcl: uncertainty, derates, port drivers and loads
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The hardened slice's timing views are written with SDC_PORT_DRIVERS=0,
# because a timing model counts the port driver's delay into every arc.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_*]
}

set_load 0.020 [all_outputs]
