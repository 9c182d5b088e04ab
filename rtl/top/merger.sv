// ============================================================================
// merger.sv: timestamp-ordered drain of the frozen buffers
// ============================================================================

module merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             drain_pulse,
  input  logic             drain_abort,
  input  logic [1:0]       epoch,
  input  logic [3:0][1:0]  slice_state,
  input  logic [3:0][8:0]  slice_wptr,
  input  logic [3:0]       slice_wrap,
  output logic [3:0]       rd_req,
  output logic [3:0][10:0] rd_addr,
  input  logic [3:0][63:0] rd_data,
  input  logic [3:0]       rd_valid,
  output logic [63:0]      up_tdata,
  output logic             up_tvalid,
  output logic             up_tlast,
  input  logic             up_tready,
  output logic             draining,
  output logic             drain_done,
  output logic             drain_aborted,
  input  logic             bist_busy,
  input  logic             bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [1:0][63:0] bist_rdata
);

  localparam logic [1:0] FROZEN = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TRAIL
  } state_t;

  state_t     state;
  logic       start;
  logic       flush;
  logic       abort_seen;
  logic [1:0] drain_epoch;
  logic [3:0] reader_start;

  assign start = drain_pulse && (state == IDLE) && !bist_busy;
  assign flush = drain_abort && (state == RUN);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reader_start[s] = start && (slice_state[s] == FROZEN);
    end
  end

  // ==========================================================================
  // Slice readers
  // ==========================================================================

  logic [3:0]         reader_done;
  logic [3:0]         head_valid;
  logic [3:0][47:0]   head_time;
  logic [3:0][1:0]    head_epoch;
  logic [3:0][4:0]    head_groups;
  logic [3:0][143:0]  head_data;
  logic [3:0]         pop;

  for (genvar s = 0; s < 4; s++) begin : g_reader
    merge_reader u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (reader_start[s]),
      .flush       (flush),
      .wptr        (slice_wptr[s]),
      .wrap        (slice_wrap[s]),
      .rd_req      (rd_req[s]),
      .rd_addr     (rd_addr[s]),
      .rd_data     (rd_data[s]),
      .rd_valid    (rd_valid[s]),
      .pop         (pop[s]),
      .done        (reader_done[s]),
      .head_valid  (head_valid[s]),
      .head_time   (head_time[s]),
      .head_epoch  (head_epoch[s]),
      .head_groups (head_groups[s]),
      .head_data   (head_data[s])
    );
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic emit_busy;
  logic emit_free;
  logic emit_accept;
  logic emit_end;
  logic select_enable;
  logic fifo_ready;

  assign select_enable = (state == RUN) && !abort_seen && !drain_abort && emit_free;

  merge_select u_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (select_enable),
    .epoch      (drain_epoch),
    .done       (reader_done),
    .head_valid (head_valid),
    .head_time  (head_time),
    .head_epoch (head_epoch),
    .pop        (pop)
  );

  // ==========================================================================
  // Record to beats
  // ==========================================================================

  logic [1:0]   emit_beat;
  logic [1:0]   emit_final;
  logic [1:0]   emit_slice;
  logic [1:0]   emit_epoch;
  logic [47:0]  emit_time;
  logic [143:0] emit_data;
  logic [63:0]  emit_word;
  logic         selected;
  logic [1:0]   win_slice;
  logic [47:0]  win_time;
  logic [1:0]   win_epoch;
  logic [4:0]   win_groups;
  logic [143:0] win_data;
  logic [143:0] win_keep;
  logic [1:0]   win_final;
  logic [23:0]  record_count;

  assign selected = |pop;

  always_comb begin
    win_slice = '0;
    win_time = '0;
    win_epoch = '0;
    win_groups = '0;
    win_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (pop[s]) begin
        win_slice = 2'(s);
        win_time = win_time | head_time[s];
        win_epoch = win_epoch | head_epoch[s];
        win_groups = win_groups | head_groups[s];
        win_data = win_data | head_data[s];
      end
    end
  end

  // Mask and group bytes past the record are cleared here, once for all slices
  always_comb begin
    for (int i = 0; i < 18; i++) begin
      win_keep[8*i +: 8] = (5'(i) < (win_groups + 5'd2)) ? 8'hff : 8'h00;
    end
  end

  assign win_final = 2'd1 + 2'(win_groups >= 5'd7) + 2'(win_groups >= 5'd15);

  assign emit_accept = emit_busy && fifo_ready;
  assign emit_end = emit_accept && (emit_beat == emit_final);
  assign emit_free = !emit_busy || emit_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_busy <= 1'b0;
      emit_beat <= '0;
      emit_final <= '0;
    end else if (selected) begin
      emit_busy <= 1'b1;
      emit_beat <= '0;
      emit_final <= win_final;
    end else if (emit_end) begin
      emit_busy <= 1'b0;
    end else if (emit_accept) begin
      emit_beat <= emit_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      emit_slice <= win_slice;
      emit_epoch <= win_epoch;
      emit_time <= win_time;
      emit_data <= win_data & win_keep;
    end
  end

  always_comb begin
    case (emit_beat)
      2'd0: emit_word = {emit_slice, emit_epoch, 12'd0, emit_time};
      2'd1: emit_word = emit_data[63:0];
      2'd2: emit_word = emit_data[127:64];
      default: emit_word = {48'd0, emit_data[143:128]};
    endcase
  end

  // ==========================================================================
  // Drain control
  // ==========================================================================

  logic        tail_valid;
  logic        tail_taken;
  logic        tail_abort;
  logic        finish;
  logic        packet_end;

  assign finish = (state == RUN) && !emit_busy && (abort_seen || (&reader_done));
  assign packet_end = up_tvalid && up_tready && up_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_epoch <= '0;
      abort_seen <= 1'b0;
      record_count <= '0;
      tail_valid <= 1'b0;
      tail_abort <= 1'b0;
      drain_done <= 1'b0;
      drain_aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            drain_epoch <= epoch;
            abort_seen <= 1'b0;
            record_count <= '0;
            drain_done <= 1'b0;
            drain_aborted <= 1'b0;
          end
        end
        RUN: begin
          if (flush) begin
            abort_seen <= 1'b1;
            drain_aborted <= 1'b1;
          end
          if (selected) begin
            record_count <= record_count + 24'd1;
          end
          if (finish) begin
            state <= TRAIL;
            tail_valid <= 1'b1;
            tail_abort <= abort_seen;
          end
        end
        default: begin
          if (tail_taken) begin
            tail_valid <= 1'b0;
          end
          if (packet_end) begin
            state <= IDLE;
            drain_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign draining = state != IDLE;

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  out_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (emit_busy),
    .in_data    (emit_word),
    .in_ready   (fifo_ready),
    .tail_valid (tail_valid),
    .tail_data  ({32'd0, record_count, 7'd0, tail_abort}),
    .tail_taken (tail_taken),
    .up_tdata   (up_tdata),
    .up_tvalid  (up_tvalid),
    .up_tlast   (up_tlast),
    .up_tready  (up_tready),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

endmodule
