// ============================================================================
// link_rx.sv: trigger link receiver and crossing to core
// ============================================================================

module link_rx (
    input  logic        test_mode,

    input  logic        clk_lnk,
    input  logic        rst_lnk_n,
    input  logic [7:0]  lrx_data,
    input  logic        lrx_valid,

    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic        rx_valid,
    output logic [55:0] rx_message,
    input  logic        rx_ready,
    output logic [7:0]  crc_errors,
    output logic [7:0]  frame_errors,
    output logic        rx_overflow
);

    // Entry kinds in the crossing FIFO
    localparam logic [1:0] KIND_GOOD  = 2'd0;
    localparam logic [1:0] KIND_CRC   = 2'd1;
    localparam logic [1:0] KIND_FRAME = 2'd2;

    logic [7:0]  lrx_data_q;
    logic        lrx_valid_q;
    logic [2:0]  beat_q;
    logic [55:0] shift_q;
    logic [7:0]  crc_q;
    logic [7:0]  crc_seed;
    logic [7:0]  crc_next;
    logic        last_beat;
    logic        cut_short;
    logic        push;
    logic [1:0]  push_kind;
    logic        fifo_in_reset;
    logic [2:0]  fifo_level;
    logic        overflow_q;
    logic        head_valid;
    logic        head_pop;
    logic [57:0] head;
    logic [7:0]  crc_errors_q;
    logic [7:0]  frame_errors_q;

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    // Port registers
    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            lrx_data_q  <= '0;
            lrx_valid_q <= 1'b0;
        end else begin
            lrx_data_q  <= lrx_data;
            lrx_valid_q <= lrx_valid;
        end
    end

    // Beat counter and CRC
    assign crc_seed  = beat_q == 3'd0 ? 8'h00 : crc_q;
    assign last_beat = lrx_valid_q && beat_q == 3'd7;
    assign cut_short = !lrx_valid_q && beat_q != 3'd0;

    link_crc u_crc (
        .crc_in  (crc_seed),
        .data    (lrx_data_q),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            beat_q  <= '0;
            shift_q <= '0;
            crc_q   <= '0;
        end else if (!lrx_valid_q || last_beat) begin
            beat_q <= '0;
        end else begin
            beat_q  <= beat_q + 3'd1;
            shift_q <= {shift_q[47:0], lrx_data_q};
            crc_q   <= crc_next;
        end
    end

    // Good messages and both error kinds take the same FIFO, so the core
    // counts errors without a crossing of its own.
    assign push      = last_beat | cut_short;
    assign push_kind = cut_short ? KIND_FRAME : (crc_q == lrx_data_q ? KIND_GOOD : KIND_CRC);

    // Overflow
    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            overflow_q <= 1'b0;
        end else if (fifo_in_reset) begin
            overflow_q <= 1'b0;
        end else if (push && fifo_level == 3'd4) begin
            overflow_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    async_fifo #(
        .WIDTH      (58),
        .ADDR_WIDTH (2)
    ) u_fifo (
        .test_mode   (test_mode),
        .wr_clk      (clk_lnk),
        .wr_rst_n    (rst_lnk_n),
        .wr_push     (push),
        .wr_data     ({push_kind, shift_q}),
        .wr_in_reset (fifo_in_reset),
        .wr_level    (fifo_level),
        .rd_clk      (clk_core),
        .rd_rst_n    (rst_core_n),
        .rd_pop      (head_pop),
        .rd_valid    (head_valid),
        .rd_data     (head)
    );

    sync_2ff u_overflow_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (overflow_q),
        .q     (rx_overflow)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Error entries are taken at once. The sequencer holds a good message
    // back only in the cycle that applies a re-epoch, so the FIFO never fills
    // in normal operation.
    assign rx_valid   = head_valid && head[57:56] == KIND_GOOD;
    assign rx_message = head[55:0];
    assign head_pop   = head_valid && (head[57:56] != KIND_GOOD || rx_ready);

    // Error counters
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            crc_errors_q   <= '0;
            frame_errors_q <= '0;
        end else if (head_valid) begin
            if (head[57:56] == KIND_CRC && crc_errors_q != 8'hFF) begin
                crc_errors_q <= crc_errors_q + 8'd1;
            end
            if (head[57:56] == KIND_FRAME && frame_errors_q != 8'hFF) begin
                frame_errors_q <= frame_errors_q + 8'd1;
            end
        end
    end

    assign crc_errors   = crc_errors_q;
    assign frame_errors = frame_errors_q;

endmodule
