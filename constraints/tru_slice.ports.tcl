# ==============================================================================
# tru_slice.ports.tcl: slice port budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]

# ------------------------------------------------------------------------------
# Probe word, from the top's probe ports
# ------------------------------------------------------------------------------

set_input_delay {*}$core -max 4.0 [get_ports prb_*]
set_input_delay {*}$core -min 0.0 [get_ports prb_*]

# ------------------------------------------------------------------------------
# Spine registers: time, trigger arm, control, configuration, reads, reset
# ------------------------------------------------------------------------------

set spine_inputs [get_ports {rst_n ts_* trg_arm trg_stamp* ctl_* cfg_* rd_req rd_addr* bist_start}]
set_input_delay {*}$core -max 3.0 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

# ------------------------------------------------------------------------------
# Hit, through the clamp and the four-way combine
# ------------------------------------------------------------------------------

set_output_delay {*}$core -max 4.0 [get_ports trg_hit]
set_output_delay {*}$core -min 0.0 [get_ports trg_hit]

# ------------------------------------------------------------------------------
# Read data, status and memory test, through the clamp
# ------------------------------------------------------------------------------

set clamped_outputs [get_ports {rd_data* rd_valid st_* bist_done bist_fail}]
set_output_delay {*}$core -max 3.5 $clamped_outputs
set_output_delay {*}$core -min 0.0 $clamped_outputs

# ------------------------------------------------------------------------------
# Scan chains, from and to the top's scan ports
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 13.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 13.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]
