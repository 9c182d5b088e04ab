# ==============================================================================
# tru_top.ports.tcl: top port budgets by clock and interface
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock: probes and upload
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max 3.3  [get_ports prb*]
set_input_delay  {*}$core -min 0.0  [get_ports prb*]

set_input_delay  {*}$core -max 3.75 [get_ports up_tready]
set_input_delay  {*}$core -min 0.0  [get_ports up_tready]
set_output_delay {*}$core -max 3.75 [get_ports {up_tdata* up_tvalid up_tlast}]
set_output_delay {*}$core -min 0.0  [get_ports {up_tdata* up_tvalid up_tlast}]

# The regulator takes the off request as a level, so its budget is loose.
set_output_delay {*}$core -max 2.0  [get_ports pwr_off_req]
set_output_delay {*}$core -min 0.0  [get_ports pwr_off_req]

# ------------------------------------------------------------------------------
# Link clock: trigger link
# ------------------------------------------------------------------------------

set lnk [at_mean_arrival clk_lnk]

set_input_delay  {*}$lnk -max 5.0 [get_ports lrx_*]
set_input_delay  {*}$lnk -min 0.0 [get_ports lrx_*]
set_output_delay {*}$lnk -max 5.0 [get_ports ltx_*]
set_output_delay {*}$lnk -min 0.0 [get_ports ltx_*]

# ------------------------------------------------------------------------------
# Ring clock: register ring
# ------------------------------------------------------------------------------

set ring [at_mean_arrival clk_ring]

set_input_delay  {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0  [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains 27 and 28 hold the link and ring flops, so their ports count from
# those clocks. The other chains are on clk_core or the slices' copies of it.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0  [get_ports $core_scan_out]

set_input_delay  {*}$lnk  -max 10.0 [get_ports {scan_in[27]}]
set_input_delay  {*}$lnk  -min 0.0  [get_ports {scan_in[27]}]
set_output_delay {*}$lnk  -max 10.0 [get_ports {scan_out[27]}]
set_output_delay {*}$lnk  -min 0.0  [get_ports {scan_out[27]}]

set_input_delay  {*}$ring -max 10.0 [get_ports {scan_in[28]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[28]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[28]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[28]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs: resets and supply good
# ------------------------------------------------------------------------------

set async_inputs [get_ports {rst_core_n rst_lnk_n rst_ring_n pwr_good}]
set async_bound  [get_property [get_clocks clk_core] period]

# Each reset and pwr_good reaches only synchronisers and the clear pins behind
# them, so the path is bounded by one core period rather than timed to a clock.
set_max_delay -ignore_clock_latency -from $async_inputs $async_bound
# The hold check of an asynchronous input has no clock to count from.
set_false_path -hold -from $async_inputs
