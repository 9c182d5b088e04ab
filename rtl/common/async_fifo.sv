// ============================================================================
// async_fifo.sv: dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
    parameter int WIDTH      = 56,
    parameter int ADDR_WIDTH = 2
) (
    input  logic                  test_mode,

    input  logic                  wr_clk,
    input  logic                  wr_rst_n,
    input  logic                  wr_push,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_in_reset,
    output logic [ADDR_WIDTH:0]   wr_level,

    input  logic                  rd_clk,
    input  logic                  rd_rst_n,
    input  logic                  rd_pop,
    output logic                  rd_valid,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_in_reset
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    logic                wr_side_rst_n;
    logic                rd_side_rst_n;
    logic [ADDR_WIDTH:0] wr_bin_q;
    logic [ADDR_WIDTH:0] wr_gray_q;
    logic [ADDR_WIDTH:0] wr_bin_next;
    logic [ADDR_WIDTH:0] rd_bin_q;
    logic [ADDR_WIDTH:0] rd_gray_q;
    logic [ADDR_WIDTH:0] rd_bin_next;
    logic [ADDR_WIDTH:0] rd_gray_sync;
    logic [ADDR_WIDTH:0] rd_bin_sync;
    logic [ADDR_WIDTH:0] wr_gray_sync;
    logic [WIDTH-1:0]    store_q [DEPTH];
    logic                wr_full;
    logic                write;
    logic                read;

    // Either side's reset empties the FIFO, so each side releases only when
    // both resets are high, synchronised to its own clock.
    reset_sync u_wr_reset (
        .clk       (wr_clk),
        .rst_in_n  (wr_rst_n & rd_rst_n),
        .test_mode (test_mode),
        .rst_out_n (wr_side_rst_n)
    );

    reset_sync u_rd_reset (
        .clk       (rd_clk),
        .rst_in_n  (rd_rst_n & wr_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rd_side_rst_n)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_side_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_sync)
    );

    assign wr_full = wr_gray_q == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
    assign wr_in_reset = ~wr_side_rst_n;

    // Occupancy as the write side sees it, never less than the true count
    always_comb begin
        rd_bin_sync[ADDR_WIDTH] = rd_gray_sync[ADDR_WIDTH];
        for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
            rd_bin_sync[i] = rd_bin_sync[i+1] ^ rd_gray_sync[i];
        end
    end

    assign wr_level = wr_bin_q - rd_bin_sync;
    assign write = wr_push & ~wr_full & wr_side_rst_n;
    assign wr_bin_next = wr_bin_q + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_bin_q  <= '0;
            wr_gray_q <= '0;
        end else if (write) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Storage has no reset: an entry is read only after its write.
    always_ff @(posedge wr_clk) begin
        if (write) begin
            store_q[wr_bin_q[ADDR_WIDTH-1:0]] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_side_rst_n),
        .d     (wr_gray_q),
        .q     (wr_gray_sync)
    );

    assign rd_in_reset = ~rd_side_rst_n;
    assign rd_valid = rd_gray_q != wr_gray_sync;
    assign rd_data = store_q[rd_bin_q[ADDR_WIDTH-1:0]];
    assign read = rd_pop & rd_valid;
    assign rd_bin_next = rd_bin_q + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_bin_q  <= '0;
            rd_gray_q <= '0;
        end else if (read) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
