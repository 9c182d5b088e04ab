// ============================================================================
// trig_seq.sv: hit combine, arming, re-epoch and link messages
// ============================================================================

module trig_seq (
    input  logic            clk_core,
    input  logic            rst_core_n,
    input  logic            test_mode,

    // Register file
    input  logic [3:0]      hub_id,
    input  logic            pwr_on,
    input  logic            rearm_pulse,
    input  logic [2:0]      link_copies,
    input  logic [15:0]     link_delay,
    input  logic            reepoch_pulse,
    input  logic [31:0]     reepoch_value,
    output logic [2:0]      pwr_state,
    output logic            pwr_good_sync,
    output logic            clamp_closed,
    output logic            pwr_lost,
    output logic            armed,
    output logic [47:0]     arm_stamp,
    output logic [3:0]      arm_source,
    output logic            arm_local,
    output logic [1:0]      epoch,
    output logic [47:0]     ts_now,
    output logic [15:0]     link_returns,
    input  logic            clear_link_returns,

    // Supply and reload
    input  logic            pwr_good,
    output logic            pwr_off_req,
    input  logic            reload_done,
    output logic            reload_start,
    output logic            drain_abort,

    // Slices, after the clamps
    input  logic [3:0]      slice_hit,
    input  logic [3:0][1:0] slice_state,
    output logic            trg_arm,
    output logic [47:0]     trg_stamp,
    output logic            ctl_restart,
    output logic [1:0]      ts_epoch,
    output logic            clamp_en,
    output logic            slice_clk_en,
    output logic            slice_rst_n,

    // Link
    input  logic            rx_valid,
    input  logic [55:0]     rx_message,
    output logic            rx_ready,
    output logic            tx_push,
    output logic [55:0]     tx_message,
    input  logic            tx_room,
    input  logic            tx_idle
);

    // Message types
    localparam logic [1:0] TYPE_TRIGGER = 2'd0;
    localparam logic [1:0] TYPE_REEPOCH = 2'd1;

    // A word registered by a slice at edge e carries the hub time of edge
    // e - 2, and its hit is combined here at edge e + 3, so the local stamp
    // is the counter's next value minus 5.
    localparam logic [47:0] LOCAL_DELAY = 48'd5;

    logic        power_down;
    logic [47:0] ts_count;
    logic [47:0] ts_next;
    logic        ts_load;

    logic        hit_q;
    logic [47:0] local_stamp_q;
    logic        capture_active_q;
    logic        capture_ended_q;

    logic        reepoch_pending_q;
    logic [31:0] reepoch_value_q;

    logic [1:0]  rx_type;
    logic [1:0]  rx_epoch;
    logic [3:0]  rx_source;
    logic [47:0] rx_stamp;
    logic        rx_own;
    logic [1:0]  previous_epoch;
    logic        take_rx;
    logic        take_local;
    logic        release_held;
    logic [47:0] new_time;

    logic        op_valid_q;
    logic        op_forward_q;
    logic        op_return_q;
    logic        op_candidate_q;
    logic        op_hold_q;
    logic        op_apply_q;
    logic        op_originate_q;
    logic [55:0] op_message_q;
    logic [47:0] op_stamp_q;
    logic [47:0] op_time_q;
    logic [1:0]  op_epoch_q;
    logic [47:0] op_offset_q;

    logic        apply;
    logic [47:0] adjust;
    logic        can_arm;
    logic        clear;
    logic        local_candidate;
    logic        rx_candidate;
    logic        local_wins;
    logic        rx_wins;
    logic        arm_now;
    logic [47:0] kept_stamp;
    logic [47:0] converted;
    logic [47:0] win_stamp;
    logic [1:0]  epoch_next;

    logic        armed_q;
    logic [47:0] arm_stamp_q;
    logic        trg_arm_q;
    logic [47:0] trg_stamp_q;
    logic        applied_q;
    logic        ctl_restart_q;
    logic [47:0] offset_q;
    logic        offset_valid_q;
    logic [15:0] link_returns_q;
    logic        held_q;
    logic [47:0] held_stamp_q;
    logic [3:0]  held_source_q;

    logic        op_released;
    logic [3:0]  op_source;
    logic [3:0]  arm_source_q;
    logic        arm_local_q;

    logic        forward_q;
    logic [55:0] forward_message_q;
    logic [2:0]  copies;
    logic        forward_reepoch;
    logic        same_reepoch;
    logic [2:0]  reepoch_left_q;
    logic [1:0]  reepoch_epoch_q;
    logic [3:0]  reepoch_source_q;
    logic [2:0]  trigger_left_q;
    logic [1:0]  trigger_epoch_q;
    logic [47:0] trigger_stamp_q;
    logic        send_reepoch;
    logic        send_trigger;

    // ------------------------------------------------------------------------
    // Power sequencer and hub time
    // ------------------------------------------------------------------------

    pwr_seq u_pwr_seq (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .pwr_on        (pwr_on),
        .pwr_good      (pwr_good),
        .reload_done   (reload_done),
        .pwr_state     (pwr_state),
        .pwr_good_sync (pwr_good_sync),
        .pwr_lost      (pwr_lost),
        .clamp_closed  (clamp_closed),
        .clamp_en      (clamp_en),
        .slice_clk_en  (slice_clk_en),
        .slice_rst_n   (slice_rst_n),
        .reload_start  (reload_start),
        .power_down    (power_down),
        .drain_abort   (drain_abort),
        .pwr_off_req   (pwr_off_req)
    );

    ts_counter u_ts_counter (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .load       (ts_load),
        .load_time  (op_time_q),
        .load_epoch (op_epoch_q),
        .ts_count   (ts_count),
        .epoch      (epoch),
        .ts_now     (ts_now),
        .ts_epoch   (ts_epoch)
    );

    assign ts_load = apply;
    assign ts_next = ts_load ? op_time_q : ts_count + 48'd1;

    // ------------------------------------------------------------------------
    // Hit combine
    // ------------------------------------------------------------------------

    // A capture has ended once no slice is in CAPTURE or ARMED and one is
    // IDLE. Both flags come from the same sample of the slice states, so the
    // clear that follows from the first never meets a candidate that the
    // second allows.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            hit_q            <= 1'b0;
            local_stamp_q    <= '0;
            capture_active_q <= 1'b0;
            capture_ended_q  <= 1'b0;
        end else begin
            hit_q            <= |slice_hit;
            local_stamp_q    <= ts_next - LOCAL_DELAY;
            capture_active_q <= 1'b0;
            capture_ended_q  <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                if (slice_state[s] == 2'd0) begin
                    capture_ended_q <= 1'b1;
                end
            end
            for (int s = 0; s < 4; s++) begin
                if (slice_state[s] == 2'd1 || slice_state[s] == 2'd2) begin
                    capture_active_q <= 1'b1;
                    capture_ended_q  <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operation register
    // ------------------------------------------------------------------------

    // A written re-epoch waits for a cycle with no received message.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reepoch_pending_q <= 1'b0;
            reepoch_value_q   <= '0;
        end else if (reepoch_pulse) begin
            reepoch_pending_q <= 1'b1;
            reepoch_value_q   <= reepoch_value;
        end else if (take_local) begin
            reepoch_pending_q <= 1'b0;
        end
    end

    assign rx_type        = rx_message[55:54];
    assign rx_epoch       = rx_message[53:52];
    assign rx_source      = rx_message[51:48];
    assign rx_stamp       = rx_message[47:0];
    assign rx_own         = rx_source == hub_id;
    assign previous_epoch = epoch - 2'd1;

    // No message is taken while a re-epoch is applied, so that the next
    // operation sees the new epoch, offset and hub time. A held stamp of the
    // new epoch takes that slot instead.
    assign rx_ready     = !apply;
    assign take_rx      = rx_valid && !apply;
    assign take_local   = reepoch_pending_q && !rx_valid && !apply;
    assign release_held = apply && held_q && op_epoch_q == epoch + 2'd1 && !clear;
    assign new_time     = take_local ? {16'd0, reepoch_value_q} : rx_stamp + {32'd0, link_delay};

    // The offset is taken two counts ahead, because the load happens at the
    // next edge and the counter would have advanced twice by then.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            op_valid_q     <= 1'b0;
            op_forward_q   <= 1'b0;
            op_return_q    <= 1'b0;
            op_candidate_q <= 1'b0;
            op_hold_q      <= 1'b0;
            op_apply_q     <= 1'b0;
            op_originate_q <= 1'b0;
            op_message_q   <= '0;
            op_stamp_q     <= '0;
            op_time_q      <= '0;
            op_epoch_q     <= '0;
            op_offset_q    <= '0;
        end else begin
            op_valid_q     <= take_rx || take_local || release_held;
            op_forward_q   <= take_rx && !rx_own;
            op_return_q    <= take_rx && rx_own;
            op_candidate_q <= release_held || (take_rx && !rx_own && rx_type == TYPE_TRIGGER
                              && (rx_epoch == epoch || (rx_epoch == previous_epoch && offset_valid_q)));
            op_hold_q      <= take_rx && !rx_own && rx_type == TYPE_TRIGGER && rx_epoch == epoch + 2'd1;
            op_apply_q     <= take_local || (take_rx && !rx_own && rx_type == TYPE_REEPOCH && rx_epoch != epoch);
            op_originate_q <= take_local;
            op_message_q   <= rx_message;
            if (release_held) begin
                op_stamp_q <= held_stamp_q;
            end else if (rx_epoch == previous_epoch) begin
                op_stamp_q <= rx_stamp + offset_q;
            end else begin
                op_stamp_q <= rx_stamp;
            end
            op_time_q      <= new_time;
            op_epoch_q     <= take_local ? epoch + 2'd1 : rx_epoch;
            op_offset_q    <= new_time - ts_count - 48'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Arming
    // ------------------------------------------------------------------------

    // Candidates are compared in the old time base, and a re-epoch applied
    // in the same cycle moves the result by its offset, which keeps the order.
    assign apply   = op_valid_q && op_apply_q;
    assign adjust  = apply ? op_offset_q : 48'd0;
    assign can_arm = !clamp_en && capture_active_q;
    assign clear   = rearm_pulse || power_down || capture_ended_q;

    assign local_candidate = hit_q && can_arm;
    assign rx_candidate    = op_valid_q && op_candidate_q && can_arm;

    assign local_wins = local_candidate
                        && (!armed_q || local_stamp_q < arm_stamp_q)
                        && (!rx_candidate || local_stamp_q < op_stamp_q);
    assign rx_wins    = rx_candidate && !local_wins
                        && (!armed_q || op_stamp_q < arm_stamp_q);
    assign arm_now    = (local_wins || rx_wins) && !clear;

    assign kept_stamp = local_wins ? local_stamp_q : arm_stamp_q;
    assign converted  = kept_stamp + adjust;
    assign win_stamp  = local_wins ? converted : op_stamp_q;
    assign epoch_next = apply ? op_epoch_q : epoch;

    // An arm in the cycle of a re-epoch is held back one cycle, so that the
    // slices get the converted stamp together with the first new hub time.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            armed_q        <= 1'b0;
            arm_stamp_q    <= '0;
            trg_arm_q      <= 1'b0;
            trg_stamp_q    <= '0;
            applied_q      <= 1'b0;
            ctl_restart_q  <= 1'b0;
            offset_q       <= '0;
            offset_valid_q <= 1'b0;
        end else begin
            applied_q     <= apply;
            ctl_restart_q <= applied_q;

            armed_q <= !clear && (armed_q || arm_now);
            if (clear) begin
                arm_stamp_q <= '0;
            end else if (arm_now) begin
                arm_stamp_q <= win_stamp;
            end else if (armed_q) begin
                arm_stamp_q <= converted;
            end

            trg_arm_q <= !clear && ((arm_now && !apply) || (applied_q && armed_q));
            if (arm_now) begin
                trg_stamp_q <= win_stamp;
            end else if (applied_q) begin
                trg_stamp_q <= arm_stamp_q;
            end

            if (apply) begin
                offset_q       <= op_offset_q;
                offset_valid_q <= 1'b1;
            end
        end
    end

    assign armed       = armed_q;
    assign arm_stamp   = arm_stamp_q;
    assign arm_source  = arm_source_q;
    assign arm_local   = arm_local_q;
    assign trg_arm     = trg_arm_q;
    assign trg_stamp   = trg_stamp_q;
    assign ctl_restart = ctl_restart_q;

    // ------------------------------------------------------------------------
    // Held next-epoch stamp
    // ------------------------------------------------------------------------

    // Every applied re-epoch empties the hold, whether the stamp was released
    // into the operation register or belongs to another epoch.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            held_q       <= 1'b0;
            held_stamp_q <= '0;
        end else if (clear || apply) begin
            held_q <= 1'b0;
        end else if (op_valid_q && op_hold_q && (!held_q || op_stamp_q < held_stamp_q)) begin
            held_q       <= 1'b1;
            held_stamp_q <= op_stamp_q;
        end
    end

    // ------------------------------------------------------------------------
    // Source of the armed stamp
    // ------------------------------------------------------------------------

    // A held stamp keeps the source of the message it came from, and is
    // replaced together with it. A candidate that was not received, and so is
    // not forwarded, is a released held stamp.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            held_source_q <= '0;
        end else if (!clear && !apply && op_valid_q && op_hold_q
                     && (!held_q || op_stamp_q < held_stamp_q)) begin
            held_source_q <= op_message_q[51:48];
        end
    end

    assign op_released = op_candidate_q && !op_forward_q;
    assign op_source   = op_released ? held_source_q : op_message_q[51:48];

    // The source and the local flag change whenever the armed stamp does, and
    // are cleared with it. A local arm takes the hub's number at that cycle.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            arm_source_q <= '0;
            arm_local_q  <= 1'b0;
        end else if (clear) begin
            arm_source_q <= '0;
            arm_local_q  <= 1'b0;
        end else if (arm_now) begin
            arm_source_q <= local_wins ? hub_id : op_source;
            arm_local_q  <= local_wins;
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding and returns
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            forward_q         <= 1'b0;
            forward_message_q <= '0;
            link_returns_q    <= '0;
        end else begin
            forward_q         <= op_valid_q && op_forward_q && op_message_q[55:54] != TYPE_REEPOCH;
            forward_message_q <= op_message_q;
            if (clear_link_returns) begin
                link_returns_q <= {15'd0, op_valid_q && op_return_q};
            end else if (op_valid_q && op_return_q && link_returns_q != 16'hFFFF) begin
                link_returns_q <= link_returns_q + 16'd1;
            end
        end
    end

    assign link_returns = link_returns_q;

    // ------------------------------------------------------------------------
    // Originated copies
    // ------------------------------------------------------------------------

    assign copies = link_copies == 3'd0 ? 3'd1 : link_copies;

    // A forward always goes first, and originated copies wait for room
    // instead of being dropped. A re-epoch, forwarded or originated, carries
    // the hub time of its entry into the transmit FIFO, so it enters only when
    // the transmitter is idle, which keeps the time from entry to the wire
    // fixed. Trigger copies wait behind it.
    assign forward_reepoch = op_valid_q && op_forward_q && op_message_q[55:54] == TYPE_REEPOCH;
    assign same_reepoch    = op_message_q[53:48] == {reepoch_epoch_q, reepoch_source_q};
    assign send_reepoch    = !forward_q && tx_idle && reepoch_left_q != 3'd0;
    assign send_trigger    = !forward_q && tx_room && reepoch_left_q == 3'd0 && trigger_left_q != 3'd0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reepoch_left_q    <= '0;
            reepoch_epoch_q   <= '0;
            reepoch_source_q  <= '0;
            trigger_left_q    <= '0;
            trigger_epoch_q   <= '0;
            trigger_stamp_q   <= '0;
        end else begin
            // Copies of one re-epoch are counted, because their stamps are
            // filled in at entry. A re-epoch of another epoch or source
            // replaces those still waiting.
            if (apply && op_originate_q) begin
                reepoch_left_q   <= copies;
                reepoch_epoch_q  <= op_epoch_q;
                reepoch_source_q <= hub_id;
            end else if (forward_reepoch && (reepoch_left_q == 3'd0 || !same_reepoch)) begin
                reepoch_left_q   <= 3'd1;
                reepoch_epoch_q  <= op_message_q[53:52];
                reepoch_source_q <= op_message_q[51:48];
            end else if (forward_reepoch && !send_reepoch && reepoch_left_q != 3'd7) begin
                reepoch_left_q <= reepoch_left_q + 3'd1;
            end else if (!forward_reepoch && send_reepoch) begin
                reepoch_left_q <= reepoch_left_q - 3'd1;
            end

            if (arm_now && local_wins) begin
                trigger_left_q  <= copies;
                trigger_epoch_q <= epoch_next;
                trigger_stamp_q <= win_stamp;
            end else if (send_trigger) begin
                trigger_left_q <= trigger_left_q - 3'd1;
            end
        end
    end

    // Transmit mux
    always_comb begin
        tx_push    = forward_q || send_reepoch || send_trigger;
        tx_message = {TYPE_TRIGGER, trigger_epoch_q, hub_id, trigger_stamp_q};
        if (forward_q) begin
            tx_message = forward_message_q;
        end else if (send_reepoch) begin
            tx_message = {TYPE_REEPOCH, reepoch_epoch_q, reepoch_source_q, ts_count};
        end
    end

endmodule
