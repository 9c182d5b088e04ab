// ============================================================================
// ts_counter.sv: 48-bit hub time and epoch
// ============================================================================

module ts_counter (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        load,
    input  logic [47:0] load_time,
    input  logic [1:0]  load_epoch,

    output logic [47:0] ts_count,
    output logic [1:0]  epoch,
    output logic [47:0] ts_now,
    output logic [1:0]  ts_epoch
);

    logic [47:0] count_q;
    logic [1:0]  epoch_q;
    logic [47:0] ts_now_q;
    logic [1:0]  ts_epoch_q;

    // Counter and epoch
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            count_q <= '0;
            epoch_q <= '0;
        end else if (load) begin
            count_q <= load_time;
            epoch_q <= load_epoch;
        end else begin
            count_q <= count_q + 48'd1;
        end
    end

    // Spine copy for the slices
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ts_now_q   <= '0;
            ts_epoch_q <= '0;
        end else begin
            ts_now_q   <= count_q;
            ts_epoch_q <= epoch_q;
        end
    end

    assign ts_count = count_q;
    assign epoch    = epoch_q;
    assign ts_now   = ts_now_q;
    assign ts_epoch = ts_epoch_q;

endmodule
