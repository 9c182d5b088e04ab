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
    output logic        rx_overflow,
    input  logic        clear_crc_errors,
    input  logic        clear_frame_errors,
    input  logic        clear_rx_overflow
);

    // Entry kinds in the crossing FIFO
    localparam logic [1:0] KIND_GOOD  = 2'd0;
    localparam logic [1:0] KIND_CRC   = 2'd1;
    localparam logic [1:0] KIND_FRAME = 2'd2;

    logic [7:0]  lrx_data_q;
    logic        lrx_valid_q;
    logic        framed_q;
    logic        beat_valid;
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
    logic        fifo_out_reset;
    logic        link_side_rst_n;
    logic        core_side_rst_n;
    logic [2:0]  fifo_level;
    logic        overflow;
    logic        overflow_q;
    logic        overflow_pending_q;
    logic        overflow_ack;
    logic        overflow_sync;
    logic        overflow_seen_q;
    logic        overflow_flag_q;
    logic        head_valid;
    logic        head_pop;
    logic [57:0] head;
    logic [7:0]  crc_errors_q;
    logic [7:0]  frame_errors_q;
    logic        crc_error;
    logic        frame_error;

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    // Port registers
    // These sample through the link reset, so that the cycle before the
    // release shows whether a message starts at the first beat after it.
    always_ff @(posedge clk_lnk) begin
        lrx_data_q  <= lrx_data;
        lrx_valid_q <= lrx_valid;
    end

    // Framing
    // The upstream hub does not see this reset and keeps sending, so no beat
    // starts a message until lrx_valid has been low.
    always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
        if (!rst_lnk_n) begin
            framed_q <= 1'b0;
        end else if (!lrx_valid_q) begin
            framed_q <= 1'b1;
        end
    end

    assign beat_valid = lrx_valid_q && framed_q;

    // Beat counter and CRC
    assign crc_seed  = beat_q == 3'd0 ? 8'h00 : crc_q;
    assign last_beat = beat_valid && beat_q == 3'd7;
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
        end else if (!beat_valid || last_beat) begin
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

    // Overflow toggle
    // overflow_q changes at an overflow, so that the core can keep and clear
    // the flag without a handshake on clk_lnk. It changes again only once the
    // core's copy has come back, because a stopped or slow clk_core would
    // miss a second change; overflows in the meantime wait as one pending
    // change. The toggle and its copies take the FIFO's two side resets,
    // which either domain's reset asserts, and a side enters reset no later
    // than the edge at which the other side's reset could show as a change.
    assign link_side_rst_n = ~fifo_in_reset;
    assign core_side_rst_n = ~fifo_out_reset;
    assign overflow        = push && fifo_level == 3'd4;

    sync_2ff u_overflow_ack_sync (
        .clk   (clk_lnk),
        .rst_n (link_side_rst_n),
        .d     (overflow_seen_q),
        .q     (overflow_ack)
    );

    always_ff @(posedge clk_lnk or negedge link_side_rst_n) begin
        if (!link_side_rst_n) begin
            overflow_q         <= 1'b0;
            overflow_pending_q <= 1'b0;
        end else if (overflow_q == overflow_ack) begin
            if (overflow || overflow_pending_q) begin
                overflow_q <= ~overflow_q;
            end
            overflow_pending_q <= 1'b0;
        end else if (overflow) begin
            overflow_pending_q <= 1'b1;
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
        .rd_data     (head),
        .rd_in_reset (fifo_out_reset)
    );

    sync_2ff u_overflow_sync (
        .clk   (clk_core),
        .rst_n (core_side_rst_n),
        .d     (overflow_q),
        .q     (overflow_sync)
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

    // Overflow flag
    // A change of the toggle at the edge of a clear sets the flag again.
    always_ff @(posedge clk_core or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            overflow_seen_q <= 1'b0;
            overflow_flag_q <= 1'b0;
        end else begin
            overflow_seen_q <= overflow_sync;
            if (overflow_sync != overflow_seen_q) begin
                overflow_flag_q <= 1'b1;
            end else if (clear_rx_overflow) begin
                overflow_flag_q <= 1'b0;
            end
        end
    end

    assign rx_overflow = overflow_flag_q;

    // Error counters
    // An error counted at the edge of a clear is counted after it.
    assign crc_error   = head_valid && head[57:56] == KIND_CRC;
    assign frame_error = head_valid && head[57:56] == KIND_FRAME;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            crc_errors_q   <= '0;
            frame_errors_q <= '0;
        end else begin
            if (clear_crc_errors) begin
                crc_errors_q <= {7'd0, crc_error};
            end else if (crc_error && crc_errors_q != 8'hFF) begin
                crc_errors_q <= crc_errors_q + 8'd1;
            end
            if (clear_frame_errors) begin
                frame_errors_q <= {7'd0, frame_error};
            end else if (frame_error && frame_errors_q != 8'hFF) begin
                frame_errors_q <= frame_errors_q + 8'd1;
            end
        end
    end

    assign crc_errors   = crc_errors_q;
    assign frame_errors = frame_errors_q;

endmodule
