// ============================================================================
// reg_file.sv: register map and master slice configuration
// ============================================================================

module reg_file #(
    parameter int NUM_TRIGGERS = 3
) (
    input  logic                clk,
    input  logic                rst_n,

    // Ring access, synchronised request with held fields
    input  logic                req,
    input  logic                req_write,
    input  logic [15:0]         req_addr,
    input  logic [31:0]         req_wdata,
    output logic                ack,
    output logic [31:0]         rsp_rdata,
    output logic                rsp_error,
    input  logic                ring_dropped,

    // Control
    output logic [3:0]          hub_id,
    output logic                pwr_on,
    output logic                cap_run,
    output logic                rearm_pulse,
    output logic                drain_pulse,
    output logic                bist_pulse,
    output logic [2:0]          link_copies,
    output logic [15:0]         link_delay,
    output logic                reepoch_pulse,
    output logic [31:0]         reepoch_value,

    // Power sequencer and trigger status
    input  logic [2:0]          pwr_state,
    input  logic                pwr_good_sync,
    input  logic                clamp_closed,
    input  logic                pwr_lost,
    input  logic                armed,
    input  logic [47:0]         arm_stamp,
    input  logic [3:0]          arm_source,
    input  logic                arm_local,
    input  logic [1:0]          epoch,
    input  logic [47:0]         ts_now,

    // Link status
    input  logic [7:0]          crc_errors,
    input  logic [7:0]          frame_errors,
    input  logic [7:0]          tx_drops,
    input  logic                rx_overflow,
    input  logic [15:0]         link_returns,
    output logic                clear_crc_errors,
    output logic                clear_frame_errors,
    output logic                clear_tx_drops,
    output logic                clear_rx_overflow,
    output logic                clear_link_returns,

    // Readout and memory test status
    input  logic                draining,
    input  logic                drain_done,
    input  logic                drain_aborted,
    input  logic                top_bist_done,
    input  logic                top_bist_fail,

    // Slice status after the clamps
    input  logic [3:0][1:0]     st_state,
    input  logic [3:0]          st_wrap,
    input  logic [3:0]          st_late,
    input  logic [3:0][8:0]     st_wptr,
    input  logic [3:0][8:0]     st_mark_ptr,
    input  logic [3:0][47:0]    st_mark_stamp,
    input  logic [3:0][47:0]    st_mark_time,
    input  logic [3:0]          bist_done,
    input  logic [3:0]          bist_fail,

    // Reload engine
    input  logic                reload_start,
    input  logic                reload_done,
    output logic [5:0]          head_index,
    output logic [3:0][31:0]    head_data,

    // Write-through to the slices
    output logic [3:0]          wt_we,
    output logic [5:0]          wt_addr,
    output logic [31:0]         wt_wdata
);

    localparam int          WORDS      = 8 * NUM_TRIGGERS;
    localparam int          LOOP_WORDS = WORDS + 2;
    localparam logic [5:0]  LAST_INDEX = 6'(LOOP_WORDS - 1);
    localparam logic [31:0] ID_VALUE   = 32'h5452_5502;
    localparam logic [5:0] ADDR_ENABLE = 6'h20;
    localparam logic [5:0] ADDR_POST   = 6'h21;

    localparam logic [2:0] PWR_RELOAD  = 3'd3;
    localparam logic [2:0] PWR_SETTLE  = 3'd4;
    localparam logic [2:0] PWR_ON      = 3'd5;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        DONE
    } state_t;

    state_t                  state;
    logic                    acc_write;
    logic [15:0]             acc_addr;
    logic [31:0]             acc_wdata;

    logic [31:0]             loop [4][LOOP_WORDS];
    logic                    reload_busy;
    logic [15:0]             ts_hi;

    logic                    master_sel;
    logic [1:0]              master_slice;
    logic [5:0]              master_word;
    logic                    master_known;
    logic [5:0]              master_index;
    logic                    master_here;
    logic [31:0]             master_wdata;
    logic                    ready;
    logic                    loop_write;
    logic                    status_sel;
    logic [1:0]              status_slice;
    logic [3:0]              status_index;
    logic                    hold;
    logic                    pending;
    logic                    write_through;
    logic                    do_write;
    logic                    do_read;
    logic [31:0]             read_value;
    logic                    read_known;

    // ------------------------------------------------------------------------
    // Master copy helpers
    // ------------------------------------------------------------------------

    function automatic logic word_known(input logic [5:0] word);
        return int'(word) < WORDS || word == ADDR_ENABLE || word == ADDR_POST;
    endfunction

    // Loop order is the reload order: post count, comparator words, enables
    function automatic logic [5:0] word_index(input logic [5:0] word);
        logic [5:0] index;
        if (word == ADDR_POST) begin
            index = 6'd0;
        end else if (word == ADDR_ENABLE) begin
            index = LAST_INDEX;
        end else begin
            index = word + 6'd1;
        end
        return index;
    endfunction

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    assign master_sel    = acc_addr[15:8] == 8'h01;
    assign master_slice  = acc_addr[7:6];
    assign master_word   = acc_addr[5:0];
    assign master_known  = master_sel && word_known(master_word);
    assign master_index  = word_index(master_word);
    assign master_here   = head_index == master_index;
    assign status_sel    = acc_addr[15:6] == 10'h001;
    assign status_slice  = acc_addr[5:4];
    assign status_index  = acc_addr[3:0];

    // A ring write to the master copy during RELOAD, or before the reload has
    // ended, is acknowledged at once and kept in acc_* as pending until then.
    // Every master access waits until its word passes the head of the loop.
    assign hold          = acc_write && master_sel && (reload_busy || pwr_state == PWR_RELOAD);
    assign ready         = !hold && (!master_known || master_here);
    assign write_through = pwr_state == PWR_SETTLE || pwr_state == PWR_ON;
    assign do_write      = (state == EXECUTE || pending) && ready && acc_write;
    assign do_read       = state == EXECUTE && ready && !acc_write;

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = '0;
        read_known = 1'b1;
        if (master_sel) begin
            read_value = head_data[master_slice];
            read_known = master_known;
        end else if (status_sel) begin
            case (status_index)
                4'd0:    read_value[3:0]  = {st_late[status_slice], st_wrap[status_slice], st_state[status_slice]};
                4'd1:    read_value[8:0]  = st_wptr[status_slice];
                4'd2:    read_value[8:0]  = st_mark_ptr[status_slice];
                4'd3:    read_value       = st_mark_stamp[status_slice][31:0];
                4'd4:    read_value[15:0] = st_mark_stamp[status_slice][47:32];
                4'd5:    read_value       = st_mark_time[status_slice][31:0];
                4'd6:    read_value[15:0] = st_mark_time[status_slice][47:32];
                default: read_known       = 1'b0;
            endcase
        end else if (acc_addr[15:5] == 11'h000) begin
            case (acc_addr[4:0])
                5'h00:   read_value        = ID_VALUE;
                5'h01:   read_value[3:0]   = hub_id;
                5'h02:   read_value[0]     = pwr_on;
                5'h03:   read_value[5:0]   = {pwr_lost, clamp_closed, pwr_good_sync, pwr_state};
                5'h04:   read_value[0]     = cap_run;
                5'h05:   read_value[15:0]  = {st_late, drain_aborted, drain_done, draining, armed,
                                                st_state[3], st_state[2], st_state[1], st_state[0]};
                5'h06:   read_value        = arm_stamp[31:0];
                5'h07:   read_value[20:0]  = {arm_local, arm_source, arm_stamp[47:32]};
                5'h08:   read_value[2:0]   = link_copies;
                5'h09:   read_value[15:0]  = link_delay;
                5'h0A:   read_value        = '0;
                5'h0B:   read_value[1:0]   = epoch;
                5'h0C:   read_value        = ts_now[31:0];
                5'h0D:   read_value[15:0]  = ts_hi;
                5'h0E:   read_value[24:0]  = {rx_overflow, tx_drops, frame_errors, crc_errors};
                5'h0F:   read_value[15:0]  = link_returns;
                5'h10:   read_value[9:0]   = {top_bist_fail, top_bist_done, bist_fail, bist_done};
                5'h11:   read_value[0]     = ring_dropped;
                default: read_known        = 1'b0;
            endcase
        end else begin
            read_known = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Access handshake
    // ------------------------------------------------------------------------

    // The fields from the ring are stable for the two synchroniser stages
    // before req is seen, so they are sampled here without a second stage.
    // No access is taken while a held write is pending, because it still
    // needs acc_*.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            ack       <= 1'b0;
            pending   <= 1'b0;
            acc_write <= 1'b0;
            acc_addr  <= '0;
            acc_wdata <= '0;
        end else begin
            if (pending && ready) begin
                pending <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (req && !ack && !pending) begin
                        acc_write <= req_write;
                        acc_addr  <= req_addr;
                        acc_wdata <= req_wdata;
                        state     <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    if (ready || hold) begin
                        pending <= hold && master_known;
                        ack     <= 1'b1;
                        state   <= DONE;
                    end
                end

                DONE: begin
                    if (!req) begin
                        ack   <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The response is kept through a core reset. The ring side's acknowledge
    // synchroniser is reset by rst_ring_n alone, so it can still deliver an
    // acknowledge given just before the reset, and the node then copies this
    // response into the frame.
    always_ff @(posedge clk) begin
        if (state == EXECUTE && (ready || hold)) begin
            rsp_rdata <= acc_write ? 32'h0 : read_value;
            rsp_error <= !read_known;
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hub_id        <= '0;
            pwr_on        <= 1'b0;
            cap_run       <= 1'b0;
            link_copies   <= 3'd2;
            link_delay    <= '0;
            reepoch_value <= '0;
        end else if (do_write && acc_addr[15:5] == 11'h000) begin
            case (acc_addr[4:0])
                5'h01:   hub_id        <= acc_wdata[3:0];
                5'h02:   pwr_on        <= acc_wdata[0];
                5'h04:   cap_run       <= acc_wdata[0];
                5'h08:   link_copies   <= acc_wdata[2:0];
                5'h09:   link_delay    <= acc_wdata[15:0];
                5'h0A:   reepoch_value <= acc_wdata;
                default: ;
            endcase
        end
    end

    // W1 bits and the re-epoch request act for one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rearm_pulse        <= 1'b0;
            drain_pulse        <= 1'b0;
            bist_pulse         <= 1'b0;
            reepoch_pulse      <= 1'b0;
            clear_crc_errors   <= 1'b0;
            clear_frame_errors <= 1'b0;
            clear_tx_drops     <= 1'b0;
            clear_rx_overflow  <= 1'b0;
            clear_link_returns <= 1'b0;
        end else begin
            rearm_pulse        <= do_write && acc_addr == 16'h0004 && acc_wdata[1];
            drain_pulse        <= do_write && acc_addr == 16'h0004 && acc_wdata[2];
            bist_pulse         <= do_write && acc_addr == 16'h0004 && acc_wdata[3];
            reepoch_pulse      <= do_write && acc_addr == 16'h000A;
            clear_crc_errors   <= do_write && acc_addr == 16'h000E && |acc_wdata[7:0];
            clear_frame_errors <= do_write && acc_addr == 16'h000E && |acc_wdata[15:8];
            clear_tx_drops     <= do_write && acc_addr == 16'h000E && |acc_wdata[23:16];
            clear_rx_overflow  <= do_write && acc_addr == 16'h000E && acc_wdata[24];
            clear_link_returns <= do_write && acc_addr == 16'h000F && |acc_wdata[15:0];
        end
    end

    // A read of TS_LO latches the upper time bits for TS_HI
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts_hi <= '0;
        end else if (do_read && acc_addr == 16'h000C) begin
            ts_hi <= ts_now[47:32];
        end
    end

    // ------------------------------------------------------------------------
    // Master configuration loop
    // ------------------------------------------------------------------------

    // Each slice's words circulate through a loop of registers, one place a
    // cycle, and are read and written only at its head. This removes the
    // enable and the word select of every bit, at the cost of a wait of up to
    // one turn (18 cycles with two comparators) for each master access.
    assign loop_write   = do_write && master_known;
    assign master_wdata = master_word == ADDR_ENABLE ? {{(32 - NUM_TRIGGERS){1'b0}}, acc_wdata[NUM_TRIGGERS-1:0]} : acc_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_index <= '0;
        end else if (head_index == LAST_INDEX) begin
            head_index <= '0;
        end else begin
            head_index <= head_index + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                for (int w = 0; w < LOOP_WORDS; w++) begin
                    loop[s][w] <= '0;
                end
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                for (int w = 0; w < LOOP_WORDS - 1; w++) begin
                    loop[s][w] <= loop[s][w + 1];
                end
                loop[s][LOOP_WORDS - 1] <= loop_write && master_slice == 2'(s) ? master_wdata : loop[s][0];
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            head_data[s] = loop[s][0];
        end
    end

    // Write-through to a running slice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_we    <= '0;
            wt_addr  <= '0;
            wt_wdata <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                wt_we[s] <= do_write && master_known && write_through && master_slice == 2'(s);
            end
            wt_addr  <= master_word;
            wt_wdata <= master_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Reload
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_busy <= 1'b0;
        end else if (reload_start) begin
            reload_busy <= 1'b1;
        end else if (reload_done) begin
            reload_busy <= 1'b0;
        end
    end

endmodule
