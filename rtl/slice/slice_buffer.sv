// ============================================================================
// slice_buffer.sv: capture state, line writes and buffer reads
// ============================================================================

module slice_buffer (
  input  logic         clk_core,
  input  logic         rst_n,

  // Spine requests
  input  logic         ctl_run,
  input  logic         ctl_rearm,
  input  logic         ctl_restart,
  input  logic         trg_arm,
  input  logic [47:0]  trg_stamp,
  input  logic [47:0]  ts_now,
  input  logic [31:0]  post_count,

  // Word slot at stage 0 and its tags at stage 1
  input  logic         valid_s0,
  input  logic [47:0]  time_s0,
  input  logic [47:0]  time_s1,
  output logic         take_s1,
  output logic         first_s1,
  output logic         flush_s1,
  output logic         end_s1,
  output logic         discard,

  // Line from the packer
  input  logic         line_valid_s6,
  input  logic [255:0] line_s6,
  input  logic         line_end_s6,

  // Reads
  input  logic         rd_req,
  input  logic [10:0]  rd_addr,
  output logic [63:0]  rd_data,
  output logic         rd_valid,

  // Status
  output logic [1:0]   st_state,
  output logic [8:0]   st_wptr,
  output logic         st_wrap,
  output logic         st_late,
  output logic [47:0]  st_mark_stamp,
  output logic [8:0]   st_mark_ptr,
  output logic [47:0]  st_mark_time,

  // Memory test
  input  logic         march_enable,
  input  logic         march_access,
  input  logic         march_write,
  input  logic         march_read,
  input  logic [8:0]   march_address,
  input  logic         march_value,
  output logic         march_ready,
  output logic [255:0] memory_data
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] ARMED   = 2'd2;
  localparam logic [1:0] FROZEN  = 2'd3;

  // ==========================================================================
  // Capture control
  // ==========================================================================

  // Spine request registers
  logic        run_request;
  logic        run_previous;
  logic        rearm_request;
  logic        restart_request;
  logic        arm_request;
  logic [47:0] arm_stamp;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_request     <= 1'b0;
      run_previous    <= 1'b0;
      rearm_request   <= 1'b0;
      restart_request <= 1'b0;
      arm_request     <= 1'b0;
    end else begin
      run_request     <= ctl_run;
      run_previous    <= run_request;
      rearm_request   <= ctl_rearm;
      restart_request <= ctl_restart;
      arm_request     <= trg_arm;
    end
  end

  always_ff @(posedge clk_core) begin
    arm_stamp <= trg_stamp;
  end

  // Decision for the slot at stage 0. The requests registered with a word act
  // before that word is judged, so the word that meets a start is the first
  // one recorded and the word that reaches the freeze time is the last.
  logic [1:0]  state;
  logic [47:0] freeze_stamp;
  logic [31:0] freeze_post;
  logic        freeze_wrap;
  logic        first_pending;
  logic        closing;
  logic        marked;
  logic        tail_written;

  logic        capturing;
  logic        start;
  logic        stop;
  logic        proceed;
  logic        arm_wrap;
  logic        arm_reached;
  logic        freeze_reached;
  logic        late;
  logic        reached;
  logic        mark;
  logic        freeze;
  logic        restart;
  logic        take;
  logic        first_due;
  logic [1:0]  state_next;

  // The freeze time stamp + post is never summed. A time has reached it when
  // stamp + post - time - 1 is negative, or below 2^48 where stamp + post
  // carries out of 48 bits, and that sign needs one carry chain after a
  // carry-save row. With carry_in set the same test tells time > stamp + post.
  function automatic logic past(input logic [47:0] stamp, input logic [31:0] post, input logic [47:0] now,
                                input logic wrap, input logic carry_in);
    logic [49:0] row_stamp;
    logic [49:0] row_post;
    logic [49:0] row_time;
    logic [49:0] save_sum;
    logic [49:0] save_carry;
    logic [1:0]  sign;
    row_stamp  = {2'b00, stamp};
    row_post   = {18'd0, post};
    row_time   = ~{2'b00, now};
    save_sum   = row_stamp ^ row_post ^ row_time;
    save_carry = {(row_stamp[48:0] & row_post[48:0]) | (row_stamp[48:0] & row_time[48:0]) | (row_post[48:0] & row_time[48:0]), carry_in};
    sign       = 2'((save_sum + save_carry) >> 48);
    return wrap ? sign == 2'b00 : sign[1];
  endfunction

  always_comb begin
    capturing      = (state == CAPTURE || state == ARMED) && !closing;
    start          = !march_enable && (rearm_request || (state == IDLE && run_request && !run_previous));
    stop           = !start && capturing && !run_request;
    proceed        = !start && !stop && capturing;
    arm_wrap       = arm_stamp[47:32] == 16'hFFFF && post_count > ~arm_stamp[31:0];
    arm_reached    = past(arm_stamp, post_count, time_s0, arm_wrap, 1'b0);
    freeze_reached = past(freeze_stamp, freeze_post, time_s0, freeze_wrap, 1'b0);
    late           = past(freeze_stamp, freeze_post, time_s1, freeze_wrap, 1'b1);
    reached        = arm_request ? arm_reached : freeze_reached;
    mark           = proceed && arm_request;
    freeze         = proceed && (arm_request || state == ARMED) && reached;
    restart        = proceed && restart_request;
    take           = valid_s0 && (proceed || (start && run_request));
    first_due      = start || restart || first_pending;

    if (start) begin
      state_next = run_request ? CAPTURE : IDLE;
    end else if (closing) begin
      state_next = FROZEN;
    end else if (stop) begin
      state_next = IDLE;
    end else if (mark) begin
      state_next = ARMED;
    end else begin
      state_next = state;
    end
  end

  // The slot that reaches the freeze time is still recorded. The state turns
  // FROZEN one edge later through closing, and the flush goes in that next
  // slot, so a slot never both completes a line and flushes the rest.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= IDLE;
      first_pending <= 1'b0;
      closing       <= 1'b0;
      take_s1       <= 1'b0;
      first_s1      <= 1'b0;
      flush_s1      <= 1'b0;
      end_s1        <= 1'b0;
      discard       <= 1'b0;
    end else begin
      state         <= state_next;
      first_pending <= first_due && !take;
      closing       <= freeze;
      take_s1       <= take;
      first_s1      <= take && first_due;
      flush_s1      <= stop || restart || (closing && !start);
      end_s1        <= stop || (closing && !start);
      discard       <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mark) begin
      freeze_stamp <= arm_stamp;
      freeze_post  <= post_count;
      freeze_wrap  <= arm_wrap;
    end
  end

  // Mark, cleared whenever the buffer is emptied. The late flag compares the
  // arm's slot with its freeze time one edge after the mark.
  always_ff @(posedge clk_core) begin
    if (!rst_n || start) begin
      marked        <= 1'b0;
      st_mark_stamp <= 48'd0;
      st_mark_ptr   <= 9'd0;
      st_mark_time  <= 48'd0;
      st_late       <= 1'b0;
    end else begin
      marked <= mark;
      if (mark) begin
        st_mark_stamp <= arm_stamp;
      end
      if (mark && state == CAPTURE) begin
        st_mark_ptr  <= st_wptr;
        st_mark_time <= ts_now;
      end
      if (marked) begin
        st_late <= late;
      end
    end
  end

  // The reported state leaves CAPTURE or ARMED only once the last line of the
  // capture has reached the SRAMs, so reads never meet a write.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_state <= IDLE;
    end else if (start) begin
      st_state <= state_next;
    end else if (mark && state == CAPTURE) begin
      st_state <= ARMED;
    end else if (tail_written && !capturing) begin
      st_state <= state;
    end
  end

  assign march_ready = st_state == IDLE && state == IDLE;

  // ==========================================================================
  // Line writes
  // ==========================================================================

  logic         load;
  logic         lane_write;
  logic [8:0]   lane_address;
  logic [255:0] lane_data;

  assign load = line_valid_s6 && !discard;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_write   <= 1'b0;
      tail_written <= 1'b0;
    end else begin
      lane_write   <= load;
      tail_written <= line_end_s6 && !discard;
    end
  end

  // Lane registers, placed in the channel between the SRAM pairs
  always_ff @(posedge clk_core) begin
    lane_address <= st_wptr;
    lane_data    <= line_s6;
  end

  // Write pointer
  always_ff @(posedge clk_core) begin
    if (!rst_n || start) begin
      st_wptr <= 9'd0;
      st_wrap <= 1'b0;
    end else if (load) begin
      st_wptr <= st_wptr + 9'd1;
      if (st_wptr == 9'd511) begin
        st_wrap <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // A read goes to the SRAM of its lane in the cycle it is requested, so that
  // the data can be registered at the macro pins and still leave on the
  // second edge.
  logic       read_open;
  logic [3:0] read_lane;
  logic [8:0] sram_address;

  always_comb begin
    read_open = (st_state == IDLE || st_state == FROZEN) && !march_enable && !lane_write;
    for (int k = 0; k < 4; k++) begin
      read_lane[k] = rd_req && read_open && rd_addr[1:0] == 2'(k);
    end
    sram_address = lane_write ? lane_address : rd_addr[10:2];
  end

  logic       read_s1;
  logic       read_s2;
  logic [1:0] lane_s1;
  logic [1:0] lane_s2;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_s1  <= 1'b0;
      read_s2  <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_s1  <= rd_req && read_open;
      read_s2  <= read_s1;
      rd_valid <= read_s2;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_s1 <= rd_addr[1:0];
    lane_s2 <= lane_s1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else if (read_s2) begin
      rd_data <= memory_data[64*lane_s2 +: 64];
    end
  end

  // ==========================================================================
  // SRAMs, lane k in SRAM k
  // ==========================================================================

  sram_512x64 u_sram0 (
    .clk          (clk_core),
    .enable       (lane_write || read_lane[0]),
    .write        (lane_write),
    .read         (read_lane[0]),
    .address      (sram_address),
    .write_data   (lane_data[63:0]),
    .read_data    (memory_data[63:0]),
    .bist_enable  (march_enable),
    .bist_access  (march_access),
    .bist_write   (march_write),
    .bist_read    (march_read),
    .bist_address (march_address),
    .bist_data    ({64{march_value}})
  );

  sram_512x64 u_sram1 (
    .clk          (clk_core),
    .enable       (lane_write || read_lane[1]),
    .write        (lane_write),
    .read         (read_lane[1]),
    .address      (sram_address),
    .write_data   (lane_data[127:64]),
    .read_data    (memory_data[127:64]),
    .bist_enable  (march_enable),
    .bist_access  (march_access),
    .bist_write   (march_write),
    .bist_read    (march_read),
    .bist_address (march_address),
    .bist_data    ({64{march_value}})
  );

  sram_512x64 u_sram2 (
    .clk          (clk_core),
    .enable       (lane_write || read_lane[2]),
    .write        (lane_write),
    .read         (read_lane[2]),
    .address      (sram_address),
    .write_data   (lane_data[191:128]),
    .read_data    (memory_data[191:128]),
    .bist_enable  (march_enable),
    .bist_access  (march_access),
    .bist_write   (march_write),
    .bist_read    (march_read),
    .bist_address (march_address),
    .bist_data    ({64{march_value}})
  );

  sram_512x64 u_sram3 (
    .clk          (clk_core),
    .enable       (lane_write || read_lane[3]),
    .write        (lane_write),
    .read         (read_lane[3]),
    .address      (sram_address),
    .write_data   (lane_data[255:192]),
    .read_data    (memory_data[255:192]),
    .bist_enable  (march_enable),
    .bist_access  (march_access),
    .bist_write   (march_write),
    .bist_read    (march_read),
    .bist_address (march_address),
    .bist_data    ({64{march_value}})
  );

endmodule
