// ==============================================================================
// eco2_patch.sv: ECO 2 logic on the release 2.0 top's nets
// ==============================================================================

module eco2_patch (
    // Pivots in the release 2.0 netlist
    input  logic       arm_now,
    input  logic       local_wins,
    input  logic       clear_n,
    input  logic       held_take,
    input  logic       read_low,
    input  logic       addr_low_7,
    input  logic       read_id_n,

    // Registers
    input  logic       op_candidate,
    input  logic       op_forward,
    input  logic [3:0] hub_id,
    input  logic [3:0] message_source,
    input  logic [3:0] held_source,
    input  logic [3:0] arm_source,
    input  logic       arm_local,

    // Next state of the read data before the change
    input  logic [4:0] arm_hi_d,
    input  logic [1:0] id_d,

    output logic [3:0] held_source_d,
    output logic [3:0] arm_source_d,
    output logic       arm_local_d,
    output logic [4:0] arm_hi_new_d,
    output logic [1:0] id_new_d
);

    logic       released;
    logic [3:0] op_source;
    logic [3:0] arm_candidate;
    logic       read_arm_hi;
    logic       arm_now_tap;
    logic       local_wins_tap;
    logic       held_take_tap;
    logic       clear_n_tap;

    // The pivots already drive their own loads, so each reaches the patch
    // through one buffer placed beside its driver
    sg13g2_buf_2 u_arm_now_tap    (.A(arm_now),    .X(arm_now_tap));
    sg13g2_buf_2 u_local_wins_tap (.A(local_wins), .X(local_wins_tap));
    sg13g2_buf_2 u_held_take_tap  (.A(held_take),  .X(held_take_tap));
    sg13g2_buf_2 u_clear_n_tap    (.A(clear_n),    .X(clear_n_tap));

    // Source registers
    assign released      = op_candidate && !op_forward;
    assign op_source     = released ? held_source : message_source;
    assign arm_candidate = local_wins_tap ? hub_id : op_source;
    assign arm_source_d  = arm_now_tap ? arm_candidate : (arm_source & {4{clear_n_tap}});
    assign arm_local_d   = arm_now_tap ? local_wins_tap : (arm_local && clear_n_tap);
    assign held_source_d = held_take_tap ? message_source : held_source;

    // ARM_HI bits 20:16 and ID bits 1:0
    assign read_arm_hi  = read_low && addr_low_7;
    assign arm_hi_new_d = arm_hi_d | ({5{read_arm_hi}} & {arm_local, arm_source});
    assign id_new_d[0]  = id_d[0] && read_id_n;
    assign id_new_d[1]  = id_d[1] || !read_id_n;

endmodule
