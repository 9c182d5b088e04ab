// ============================================================================
// link_tx.sv: trigger link transmitter and crossing from core
// ============================================================================

module link_tx (
    input  logic        test_mode,

    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        tx_push,
    input  logic [55:0] tx_message,
    output logic        tx_room,
    output logic        tx_idle,
    output logic [7:0]  tx_drops,
    input  logic        clear_tx_drops,

    input  logic        clk_lnk,
    input  logic        rst_lnk_n,
    output logic [7:0]  ltx_data,
    output logic        ltx_valid
);

    logic        fifo_in_reset;
    logic [2:0]  fifo_level;
    logic        fifo_full;
    logic        busy_sync;
    logic [1:0]  empty_count_q;
    logic [7:0]  tx_drops_q;
    logic        drop;
    logic        head_valid;
    logic [55:0] head;
    logic        load;
    logic        busy_q;
    logic [2:0]  beat_q;
    logic [55:0] shift_q;
    logic [7:0]  crc_q;
    logic [7:0]  crc_seed;
    logic [7:0]  crc_next;
    logic [7:0]  ltx_data_q;
    logic        ltx_valid_q;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Room means at least two free entries, which keeps one for a forwarded
    // message while originated copies wait.
    assign tx_room   = fifo_level <= 3'd2 && !fifo_in_reset;
    assign fifo_full = fifo_level == 3'd4 || fifo_in_reset;

    // Drop counter
    assign drop = tx_push && fifo_full;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tx_drops_q <= '0;
        end else if (clear_tx_drops) begin
            tx_drops_q <= {7'd0, drop};
        end else if (drop && tx_drops_q != 8'hFF) begin
            tx_drops_q <= tx_drops_q + 8'd1;
        end
    end

    assign tx_drops = tx_drops_q;

    sync_2ff u_busy_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (busy_q),
        .q     (busy_sync)
    );

    // The serialiser sets its busy flag at the edge that moves the read
    // pointer, and the two cross separately, so the FIFO must read empty for
    // two cycles before the synchronised flag is trusted.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            empty_count_q <= '0;
        end else if (fifo_level != 3'd0 || fifo_in_reset || tx_push) begin
            empty_count_q <= '0;
        end else if (empty_count_q != 2'd2) begin
            empty_count_q <= empty_count_q + 2'd1;
        end
    end

    assign tx_idle = empty_count_q == 2'd2 && !busy_sync;

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    async_fifo #(
        .WIDTH      (56),
        .ADDR_WIDTH (2)
    ) u_fifo (
        .test_mode   (test_mode),
        .wr_clk      (clk_core),
        .wr_rst_n    (rst_core_n),
        .wr_push     (tx_push),
        .wr_data     (tx_message),
        .wr_in_reset (fifo_in_reset),
        .wr_level    (fifo_level),
        .rd_clk      (clk_lnk),
        .rd_rst_n    (rst_lnk_n),
        .rd_pop      (load),
        .rd_valid    (head_valid),
        .rd_data     (head),
        .rd_in_reset ()
    );

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    // A new message is taken while the CRC beat of the last one goes out, so
    // queued messages follow each other with no idle beat.
    assign load = head_valid && (!busy_q || beat_q == 3'd7);
    assign crc_seed = beat_q == 3'd0 ? 8'h00 : crc_q;

    link_crc u_crc (
        .crc_in  (crc_seed),
        .data    (shift_q[55:48]),
        .crc_out (crc_next)
    );

    // Serialiser
    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            busy_q  <= 1'b0;
            beat_q  <= '0;
            shift_q <= '0;
            crc_q   <= '0;
        end else if (load) begin
            busy_q  <= 1'b1;
            beat_q  <= '0;
            shift_q <= head;
        end else if (busy_q) begin
            busy_q  <= beat_q != 3'd7;
            beat_q  <= beat_q + 3'd1;
            shift_q <= {shift_q[47:0], 8'h00};
            crc_q   <= crc_next;
        end
    end

    // Port registers
    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            ltx_data_q  <= '0;
            ltx_valid_q <= 1'b0;
        end else begin
            ltx_valid_q <= busy_q;
            if (!busy_q) begin
                ltx_data_q <= 8'h00;
            end else if (beat_q == 3'd7) begin
                ltx_data_q <= crc_q;
            end else begin
                ltx_data_q <= shift_q[55:48];
            end
        end
    end

    assign ltx_data  = ltx_data_q;
    assign ltx_valid = ltx_valid_q;

endmodule
