# ==============================================================================
# eco2_patch.sdc: arrival of the ECO 2 patch's inputs at the slow corner
# ==============================================================================

create_clock -name clk_core -period 8.333

# The arm and hold decisions come out of three 48-bit compares, and the read
# data out of the register file's read mux, late in the cycle
set_input_delay 7.0 -clock clk_core [get_ports {arm_now local_wins}]
set_input_delay 6.5 -clock clk_core [get_ports {held_take}]
set_input_delay 6.0 -clock clk_core [get_ports {arm_hi_d* id_d*}]

# Decodes and register outputs
set_input_delay 1.5 -clock clk_core [get_ports {clear_n read_low addr_low_7 read_id_n op_candidate op_forward}]
set_input_delay 1.5 -clock clk_core [get_ports {hub_id* message_source* held_source* arm_source* arm_local}]

# The flops' setup and the wire to them
set_output_delay 0.8 -clock clk_core [all_outputs]
