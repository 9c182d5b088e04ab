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
    logic                wr_caught_n_q;
    logic                rd_caught_n_q;
    logic                wr_meta_n_q;
    logic                rd_meta_n_q;
    logic [1:0]          wr_hold_q;
    logic [1:0]          rd_hold_q;
    logic                wr_peer_running;
    logic                rd_peer_running;
    logic                wr_peer_seen_q;
    logic                rd_peer_seen_q;
    logic                wr_side_sync_n;
    logic                rd_side_sync_n;
    logic [ADDR_WIDTH:0] wr_bin_q;
    logic [ADDR_WIDTH:0] wr_gray_q;
    logic [ADDR_WIDTH:0] wr_bin_next;
    logic [ADDR_WIDTH:0] rd_bin_q;
    logic [ADDR_WIDTH:0] rd_gray_q;
    logic [ADDR_WIDTH:0] rd_bin_next;
    logic [ADDR_WIDTH:0] rd_gray_meta;
    logic [ADDR_WIDTH:0] rd_gray_sync;
    logic [ADDR_WIDTH:0] rd_bin_sync;
    logic [ADDR_WIDTH:0] wr_gray_meta;
    logic [ADDR_WIDTH:0] wr_gray_sync;
    logic [WIDTH-1:0]    store_q [DEPTH];
    logic                wr_full;
    logic                write;
    logic                read;

    // ------------------------------------------------------------------------
    // Side resets
    // ------------------------------------------------------------------------

    // A side's own reset clears it at once. The other side's reset clears a
    // catch flop, which reaches this side through one more flop, so nothing
    // on this side changes between its own clock edges. A counter on this
    // side holds the side reset for at least three edges, so that a short
    // pulse or a stopped clock still gives a reset that the other side can
    // see.
    always_ff @(posedge wr_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_caught_n_q <= 1'b0;
        end else begin
            wr_caught_n_q <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_caught_n_q <= 1'b0;
        end else begin
            rd_caught_n_q <= 1'b1;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_meta_n_q <= 1'b0;
        end else begin
            wr_meta_n_q <= wr_caught_n_q;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_meta_n_q <= 1'b0;
        end else begin
            rd_meta_n_q <= rd_caught_n_q;
        end
    end

    // After its own reset a side waits until it has seen the other side in
    // reset. The other side's pointers are then 0 and stay 0 or step in Gray
    // code, so neither side can take a stale pointer at its release.
    sync_2ff #(.RESET_VALUE(1'b1)) u_wr_peer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_side_rst_n),
        .q     (wr_peer_running)
    );

    sync_2ff #(.RESET_VALUE(1'b1)) u_rd_peer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_side_rst_n),
        .q     (rd_peer_running)
    );

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_peer_seen_q <= 1'b0;
        end else if (!wr_peer_running) begin
            wr_peer_seen_q <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_peer_seen_q <= 1'b0;
        end else if (!rd_peer_running) begin
            rd_peer_seen_q <= 1'b1;
        end
    end

    // Side reset hold
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_hold_q <= '0;
        end else if (wr_side_sync_n) begin
            wr_hold_q <= '0;
        end else if (wr_hold_q != 2'd2) begin
            wr_hold_q <= wr_hold_q + 2'd1;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_hold_q <= '0;
        end else if (rd_side_sync_n) begin
            rd_hold_q <= '0;
        end else if (rd_hold_q != 2'd2) begin
            rd_hold_q <= rd_hold_q + 2'd1;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_side_sync_n <= 1'b0;
        end else begin
            wr_side_sync_n <= wr_meta_n_q && (wr_side_sync_n || (wr_hold_q == 2'd2 && wr_peer_seen_q));
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_side_sync_n <= 1'b0;
        end else begin
            rd_side_sync_n <= rd_meta_n_q && (rd_side_sync_n || (rd_hold_q == 2'd2 && rd_peer_seen_q));
        end
    end

    // The port resets pass straight through in test, as in reset_sync.
    assign wr_side_rst_n = test_mode ? wr_rst_n & rd_rst_n : wr_side_sync_n;
    assign rd_side_rst_n = test_mode ? rd_rst_n & wr_rst_n : rd_side_sync_n;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Pointer synchronisers
    // Each has one stage more than the side reset's synchroniser. A reset of
    // the other side moves its pointer to 0 in one step, which the first stage
    // can take as a mix of old and new bits, and the side reset then clears
    // the mix before the third stage can pass it on.
    sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_side_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_meta)
    );

    always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            rd_gray_sync <= '0;
        end else begin
            rd_gray_sync <= rd_gray_meta;
        end
    end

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
        .q     (wr_gray_meta)
    );

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            wr_gray_sync <= '0;
        end else begin
            wr_gray_sync <= wr_gray_meta;
        end
    end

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
