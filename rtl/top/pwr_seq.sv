// ============================================================================
// pwr_seq.sv: slice supply, clock, reset and clamp sequencer
// ============================================================================

module pwr_seq (
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       test_mode,

    input  logic       pwr_on,
    input  logic       pwr_good,
    input  logic       reload_done,

    output logic [2:0] pwr_state,
    output logic       pwr_good_sync,
    output logic       pwr_lost,
    output logic       clamp_closed,
    output logic       clamp_en,
    output logic       slice_clk_en,
    output logic       slice_rst_n,
    output logic       reload_start,
    output logic       power_down,
    output logic       drain_abort,
    output logic       pwr_off_req
);

    typedef enum logic [2:0] {
        OFF    = 3'd0,
        WAIT   = 3'd1,
        RESET  = 3'd2,
        RELOAD = 3'd3,
        SETTLE = 3'd4,
        ON     = 3'd5,
        DOWN   = 3'd6
    } state_t;

    localparam int RESET_CYCLES  = 16;
    localparam int SETTLE_CYCLES = 4;

    state_t     state_q;
    state_t     state_next;
    logic [3:0] count_q;
    logic [3:0] count_next;
    logic       down_step_q;
    logic       pwr_on_seen_q;
    logic       power_up_request_q;
    logic       clamp_en_q;
    logic       slice_clk_en_q;
    logic       slice_rst_n_q;
    logic       reload_start_q;
    logic       power_down_q;
    logic       pwr_off_req_q;
    logic       pwr_lost_q;
    logic       leave;

    sync_2ff u_good_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (pwr_good),
        .q     (pwr_good_sync)
    );

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // A write of 1 is seen as the rising edge of the level and held until OFF
    // takes it, so a power-down caused by a supply loss does not restart by
    // itself while the level is still 1.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pwr_on_seen_q      <= 1'b0;
            power_up_request_q <= 1'b0;
        end else begin
            pwr_on_seen_q <= pwr_on;
            if (!pwr_on || state_q == WAIT) begin
                power_up_request_q <= 1'b0;
            end else if (!pwr_on_seen_q) begin
                power_up_request_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_comb begin
        state_next = state_q;
        count_next = count_q;
        leave      = 1'b0;

        case (state_q)
            OFF: begin
                if (power_up_request_q && pwr_on) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (!pwr_on) begin
                    leave = 1'b1;
                end else if (pwr_good_sync) begin
                    state_next = RESET;
                    count_next = 4'(RESET_CYCLES - 1);
                end
            end
            RESET: begin
                if (!pwr_on || !pwr_good_sync) begin
                    leave = 1'b1;
                end else if (count_q == 4'd0) begin
                    state_next = RELOAD;
                end else begin
                    count_next = count_q - 4'd1;
                end
            end
            RELOAD: begin
                if (!pwr_on || !pwr_good_sync) begin
                    leave = 1'b1;
                end else if (reload_done) begin
                    state_next = SETTLE;
                    count_next = 4'(SETTLE_CYCLES - 1);
                end
            end
            SETTLE: begin
                if (!pwr_on || !pwr_good_sync) begin
                    leave = 1'b1;
                end else if (count_q == 4'd0) begin
                    state_next = ON;
                end else begin
                    count_next = count_q - 4'd1;
                end
            end
            ON: begin
                if (!pwr_on || !pwr_good_sync) begin
                    leave = 1'b1;
                end
            end
            DOWN: begin
                if (down_step_q) begin
                    state_next = OFF;
                end
            end
            default: begin
                state_next = OFF;
            end
        endcase

        if (leave) begin
            state_next = DOWN;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // DOWN stops the slice clock at its first edge, closes the clamps at its
    // second and hands over to OFF, which asserts the off request, at its third.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state_q        <= OFF;
            count_q        <= 4'd0;
            down_step_q    <= 1'b0;
            clamp_en_q     <= 1'b1;
            slice_clk_en_q <= 1'b0;
            slice_rst_n_q  <= 1'b0;
            reload_start_q <= 1'b0;
            power_down_q   <= 1'b0;
            pwr_off_req_q  <= 1'b1;
            pwr_lost_q     <= 1'b0;
        end else begin
            state_q        <= state_next;
            count_q        <= count_next;
            down_step_q    <= state_q == DOWN && !down_step_q;
            clamp_en_q     <= state_next != ON && !(state_q == ON && state_next == DOWN);
            slice_clk_en_q <= state_next == RESET || state_next == RELOAD || state_next == SETTLE || state_next == ON;
            slice_rst_n_q  <= state_next == RELOAD || state_next == SETTLE || state_next == ON;
            reload_start_q <= state_q == RESET && state_next == RELOAD;
            power_down_q   <= leave;
            pwr_off_req_q  <= state_next == OFF;
            if (state_q == OFF && state_next == WAIT) begin
                pwr_lost_q <= 1'b0;
            end else if (leave && !pwr_good_sync && state_q != WAIT) begin
                pwr_lost_q <= 1'b1;
            end
        end
    end

    assign pwr_state    = state_q;
    assign pwr_lost     = pwr_lost_q;
    assign clamp_closed = clamp_en_q;
    assign clamp_en     = clamp_en_q;
    assign slice_clk_en = slice_clk_en_q;
    assign slice_rst_n  = slice_rst_n_q;
    assign reload_start = reload_start_q;
    assign power_down   = power_down_q;
    assign drain_abort  = power_down_q;

    // The board regulator must never see an off request during test.
    assign pwr_off_req = pwr_off_req_q & ~test_mode;

endmodule
