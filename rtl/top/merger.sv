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
  logic       stop;
  logic       abort_seen;
  logic [1:0] drain_epoch;
  logic [3:0] slice_frozen;
  logic [3:0] reader_start;

  assign start = drain_pulse && (state == IDLE) && !bist_busy;
  assign stop = drain_abort && (state == RUN);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_frozen[s] = slice_state[s] == FROZEN;
      reader_start[s] = start && slice_frozen[s];
    end
  end

  // ==========================================================================
  // Reader and merge
  // ==========================================================================

  logic [3:0]       reader_done;
  logic [3:0]       head_valid;
  logic [3:0][47:0] head_time;
  logic [3:0][1:0]  head_epoch;
  logic [3:0]       pop;
  logic             reader_idle;
  logic             beat_valid;
  logic             beat_last;
  logic             beat_drop;
  logic [63:0]      beat_data;
  logic             fifo_room;
  logic             select_enable;
  logic [23:0]      record_count;

  merge_reader u_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (reader_start),
    .stop       (stop),
    .frozen     (slice_frozen),
    .wptr       (slice_wptr),
    .wrap       (slice_wrap),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .pop        (pop),
    .idle       (reader_idle),
    .done       (reader_done),
    .head_valid (head_valid),
    .head_time  (head_time),
    .head_epoch (head_epoch),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_drop  (beat_drop),
    .beat_data  (beat_data)
  );

  // A record is taken only when the FIFO has room for all of its beats,
  // because the lanes it reads cannot be held back.
  assign select_enable = (state == RUN) && !abort_seen && !drain_abort && reader_idle && fifo_room;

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
  // Drain control
  // ==========================================================================

  logic        tail_valid;
  logic        tail_taken;
  logic        tail_abort;
  logic        finish;
  logic        drop;
  logic        packet_end;

  assign finish = (state == RUN) && reader_idle && !beat_valid && (abort_seen || (&reader_done));
  assign packet_end = up_tvalid && up_tready && up_tlast;

  // A record cut short leaves the FIFO, whether a slice refused one of its
  // lanes or an abort stopped the reads
  assign drop = beat_drop || (finish && abort_seen);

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
          // A stop in the cycle that forms the trailer leaves its abort bit
          // 0, so the flag must stay clear with it.
          if (stop) begin
            abort_seen <= 1'b1;
            drain_aborted <= !finish;
          end
          if (beat_last) begin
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
    .in_valid   (beat_valid),
    .in_data    (beat_data),
    .in_last    (beat_last),
    .drop       (drop),
    .room       (fifo_room),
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
