// ============================================================================
// clamp.sv: isolation gates at one slice's outputs
// ============================================================================

module clamp (
    input  logic        clamp_en,
    input  logic        test_mode,
    input  logic        pwr_good,

    // Slice side
    input  logic        slice_trg_hit,
    input  logic [63:0] slice_rd_data,
    input  logic        slice_rd_valid,
    input  logic [1:0]  slice_st_state,
    input  logic [8:0]  slice_st_wptr,
    input  logic        slice_st_wrap,
    input  logic        slice_st_late,
    input  logic [47:0] slice_st_mark_stamp,
    input  logic [8:0]  slice_st_mark_ptr,
    input  logic [47:0] slice_st_mark_time,
    input  logic        slice_bist_done,
    input  logic        slice_bist_fail,
    input  logic [4:0]  slice_scan_out,

    // Spine side
    output logic        trg_hit,
    output logic [63:0] rd_data,
    output logic        rd_valid,
    output logic [1:0]  st_state,
    output logic [8:0]  st_wptr,
    output logic        st_wrap,
    output logic        st_late,
    output logic [47:0] st_mark_stamp,
    output logic [8:0]  st_mark_ptr,
    output logic [47:0] st_mark_time,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [4:0]  scan_out
);

    logic test_open;
    logic run_open;
    logic pass;

    // In test mode the raw pwr_good port opens the clamps, so that the slice
    // chains can be unloaded whatever state the sequencer holds. The select
    // is built of kit gates that synthesis keeps, so that test_mode = 0 stops
    // the asynchronous pwr_good at one AND gate, which the crossing check can
    // follow through the netlist.
    sg13g2_and2_1 u_test_open (
        .A (test_mode),
        .B (pwr_good),
        .X (test_open)
    );

    sg13g2_nor2_1 u_run_open (
        .A (test_mode),
        .B (clamp_en),
        .Y (run_open)
    );

    sg13g2_or2_1 u_pass (
        .A (test_open),
        .B (run_open),
        .X (pass)
    );

    // Gates
    assign trg_hit       = slice_trg_hit & pass;
    assign rd_data       = slice_rd_data & {64{pass}};
    assign rd_valid      = slice_rd_valid & pass;
    assign st_state      = slice_st_state & {2{pass}};
    assign st_wptr       = slice_st_wptr & {9{pass}};
    assign st_wrap       = slice_st_wrap & pass;
    assign st_late       = slice_st_late & pass;
    assign st_mark_stamp = slice_st_mark_stamp & {48{pass}};
    assign st_mark_ptr   = slice_st_mark_ptr & {9{pass}};
    assign st_mark_time  = slice_st_mark_time & {48{pass}};
    assign bist_done     = slice_bist_done & pass;
    assign bist_fail     = slice_bist_fail & pass;
    assign scan_out      = slice_scan_out & {5{pass}};

endmodule
