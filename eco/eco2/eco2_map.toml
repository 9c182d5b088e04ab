# ==============================================================================
# eco2_map.toml: ECO 2 patch ports on the release 2.0 top
# ==============================================================================

# The new flops take a net of this register's reset tree
flop_like = "u_trig_seq.armed_q$_DFF_PP0_"

# Stamp registers that the arm and hold decisions compare, made equal or one
# count apart in part of the random states
equal = [["u_trig_seq.local_stamp_q", "u_trig_seq.arm_stamp_q"],
         ["u_trig_seq.op_stamp_q", "u_trig_seq.arm_stamp_q"],
         ["u_trig_seq.local_stamp_q", "u_trig_seq.op_stamp_q"],
         ["u_trig_seq.op_stamp_q", "u_trig_seq.held_stamp_q"]]

# Existing nets that feed the patch. The pivots were found by their function
# in the release 2.0 netlist; make eco-plan ECO=eco2 checks each against the
# expression given, on random states of the patched RTL (make eco-plan).
[pivots]
arm_now    = { net = "_03033_", scope = "u_trig_seq", is = "arm_now", seen = { "a clear with a candidate" = "clear & (local_candidate | rx_candidate)", "an earlier local stamp while armed" = "armed_q & local_candidate & lt(local_stamp_q, arm_stamp_q)", "an equal local stamp while armed" = "armed_q & local_candidate & same(local_stamp_q, arm_stamp_q)", "an equal received stamp while armed" = "armed_q & rx_candidate & same(op_stamp_q, arm_stamp_q)" } }
local_wins = { net = "_02897_", scope = "u_trig_seq", is = "local_wins", seen = { "both candidates" = "local_candidate & rx_candidate", "both candidates with equal stamps" = "local_candidate & rx_candidate & same(local_stamp_q, op_stamp_q)" } }
clear_n    = { net = "_02941_", scope = "u_trig_seq", is = "~clear" }
held_take  = { net = "net10546", scope = "u_trig_seq", is = "op_valid_q & op_hold_q & (~held_q | lt(op_stamp_q, held_stamp_q)) & ~clear & ~apply", seen = { "an equal stamp held" = "op_valid_q & op_hold_q & held_q & same(op_stamp_q, held_stamp_q)" } }
read_low   = { net = "_01586_", scope = "u_reg_ring.u_file", is = "equal(state, 1, 0, 1) & ~acc_write & equal(acc_addr, 15, 5, 0)", seen = { "a read of ARM_HI" = "equal(state, 1, 0, 1) & ~acc_write & equal(acc_addr, 15, 0, 7)" } }
addr_low_7 = { net = "_01798_", scope = "u_reg_ring.u_file", is = "equal(acc_addr, 4, 0, 7)" }
read_id_n  = { net = "_02376_", scope = "u_reg_ring.u_file", is = "~(equal(state, 1, 0, 1) & ~acc_write & equal(acc_addr, 15, 0, 0))", seen = { "a read of ID" = "equal(state, 1, 0, 1) & ~acc_write & equal(acc_addr, 15, 0, 0)" } }

# Late inputs and outputs, whose cells sit near their driver or flop
[weights]
arm_now      = 6
local_wins   = 6
held_take    = 4
arm_hi_d     = 6
id_d         = 6
arm_hi_new_d = 6
id_new_d     = 6
arm_source_d = 6
arm_local_d  = 6

# Register outputs that feed the patch
[registers]
op_candidate   = "u_trig_seq.op_candidate_q"
op_forward     = "u_trig_seq.op_forward_q"
hub_id         = ["u_reg_ring.u_file.hub_id[0]", "u_reg_ring.u_file.hub_id[1]",
                  "u_reg_ring.u_file.hub_id[2]", "u_reg_ring.u_file.hub_id[3]"]
message_source = ["u_trig_seq.op_message_q[48]", "u_trig_seq.op_message_q[49]",
                  "u_trig_seq.op_message_q[50]", "u_trig_seq.op_message_q[51]"]

# New registers on spare flops: the patch output on D, the patch input from Q
[flops]
"u_trig_seq.held_source_q[0]" = { d = "held_source_d[0]", q = "held_source[0]" }
"u_trig_seq.held_source_q[1]" = { d = "held_source_d[1]", q = "held_source[1]" }
"u_trig_seq.held_source_q[2]" = { d = "held_source_d[2]", q = "held_source[2]" }
"u_trig_seq.held_source_q[3]" = { d = "held_source_d[3]", q = "held_source[3]" }
"u_trig_seq.arm_source_q[0]"  = { d = "arm_source_d[0]", q = "arm_source[0]" }
"u_trig_seq.arm_source_q[1]"  = { d = "arm_source_d[1]", q = "arm_source[1]" }
"u_trig_seq.arm_source_q[2]"  = { d = "arm_source_d[2]", q = "arm_source[2]" }
"u_trig_seq.arm_source_q[3]"  = { d = "arm_source_d[3]", q = "arm_source[3]" }
"u_trig_seq.arm_local_q"      = { d = "arm_local_d", q = "arm_local" }

# Existing flops whose D moves to a patch output; the old D net feeds the
# patch input
[reconnect]
"u_reg_ring.u_file.rsp_rdata[16]$_DFFE_PP0P_" = { old = "arm_hi_d[0]", new = "arm_hi_new_d[0]" }
"u_reg_ring.u_file.rsp_rdata[17]$_DFFE_PP0P_" = { old = "arm_hi_d[1]", new = "arm_hi_new_d[1]" }
"u_reg_ring.u_file.rsp_rdata[18]$_DFFE_PP0P_" = { old = "arm_hi_d[2]", new = "arm_hi_new_d[2]" }
"u_reg_ring.u_file.rsp_rdata[19]$_DFFE_PP0P_" = { old = "arm_hi_d[3]", new = "arm_hi_new_d[3]" }
"u_reg_ring.u_file.rsp_rdata[20]$_DFFE_PP0P_" = { old = "arm_hi_d[4]", new = "arm_hi_new_d[4]" }
"u_reg_ring.u_file.rsp_rdata[0]$_DFFE_PP0P_"  = { old = "id_d[0]", new = "id_new_d[0]" }
"u_reg_ring.u_file.rsp_rdata[1]$_DFFE_PP0P_"  = { old = "id_d[1]", new = "id_new_d[1]" }
