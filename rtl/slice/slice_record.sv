// ============================================================================
// slice_record.sv: time delta, key records and line accounting
// ============================================================================

module slice_record (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         discard,

  // Slot tags at stage 1
  input  logic         take_s1,
  input  logic         first_s1,
  input  logic         flush_s1,
  input  logic         end_s1,
  input  logic [15:0]  mask_s1,
  input  logic [47:0]  time_s1,
  input  logic [1:0]   epoch_s1,

  // Groups at stage 3
  input  logic [127:0] word_s3,
  input  logic [15:0]  mask_s3,
  input  logic [127:0] packed_s3,
  input  logic [4:0]   count_s3,

  // Record and its place in the line at stage 4
  output logic         record_s4,
  output logic [159:0] bytes_s4,
  output logic [47:0]  time_s4,
  output logic [1:0]   epoch_s4,
  output logic         key_s4,
  output logic [4:0]   offset_s4,
  output logic         split_s4,
  output logic         flush_s4,
  output logic [4:0]   fill_s4,
  output logic         end_s4
);

  localparam int LINE_BYTES = 24;
  localparam int KEY_LINES  = 32;

  // --------------------------------------------------------------------------
  // Stage 2: slot tags and the two candidate gaps
  // --------------------------------------------------------------------------

  // The gap to the last record is taken both from the slot ahead, in case it
  // turns out a record, and from the last record before it. Stage 3 only
  // chooses, so its loop holds no 48-bit subtraction.
  logic        record_s2;
  logic        first_s2;
  logic        flush_s2;
  logic        end_s2;
  logic [47:0] time_s2;
  logic [1:0]  epoch_s2;
  logic [47:0] last_time;
  logic [15:0] ahead_gap;
  logic [15:0] last_gap;
  logic [15:0] ahead_delta_s2;
  logic [15:0] last_delta_s2;
  logic        ahead_long_s2;
  logic        last_long_s2;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_s2 <= 1'b0;
      first_s2  <= 1'b0;
      flush_s2  <= 1'b0;
      end_s2    <= 1'b0;
    end else begin
      record_s2 <= take_s1 && (mask_s1 != 16'd0 || first_s1);
      first_s2  <= take_s1 && first_s1;
      flush_s2  <= flush_s1;
      end_s2    <= end_s1;
    end
  end

  // (now - last) mod 2^48 >= 0xFFFF without a 48-bit carry chain. The low
  // 17 bits are subtracted, and the high bits of the difference are zero when
  // they are equal, or when now is last + 1 and the low part borrows. That
  // increment is recognised bit by bit: the bits that differ form a run from
  // bit 0, below whose top last holds ones.
  function automatic logic long_gap_of(input logic [47:0] now, input logic [47:0] last);
    logic [17:0] low;
    logic [30:0] differ;
    logic        same;
    logic        next;
    logic        high_zero;
    low    = {1'b0, now[16:0]} - {1'b0, last[16:0]};
    differ = now[47:17] ^ last[47:17];
    same   = differ == 31'd0;
    next   = differ[0];
    for (int i = 0; i < 30; i++) begin
      next = next && (differ[i] || !differ[i+1]) && ((last[17+i] && differ[i]) == differ[i+1]);
    end
    high_zero = low[17] ? next : same;
    return !high_zero || low[16] || low[15:0] == 16'hFFFF;
  endfunction

  always_comb begin
    ahead_gap = time_s1[15:0] - time_s2[15:0];
    last_gap  = time_s1[15:0] - last_time[15:0];
  end

  always_ff @(posedge clk_core) begin
    time_s2        <= time_s1;
    epoch_s2       <= epoch_s1;
    ahead_delta_s2 <= ahead_gap;
    last_delta_s2  <= last_gap;
    ahead_long_s2  <= long_gap_of(time_s1, time_s2);
    last_long_s2   <= long_gap_of(time_s1, last_time);
  end

  // --------------------------------------------------------------------------
  // Stage 3: time delta and quiet flush
  // --------------------------------------------------------------------------

  logic        record_s3;
  logic        first_s3;
  logic        break_s3;
  logic        end_s3;
  logic [15:0] delta_s3;
  logic [47:0] time_s3;
  logic [1:0]  epoch_s3;
  logic        waiting;
  logic        long_gap;
  logic [15:0] gap;
  logic        quiet;

  always_comb begin
    long_gap = record_s3 ? ahead_long_s2 : last_long_s2;
    gap      = record_s3 ? ahead_delta_s2 : last_delta_s2;
    quiet    = !record_s2 && waiting && long_gap;
  end

  // A saturated record, a restart and the end of a capture all close the
  // partial line before the slot's own record is placed.
  always_ff @(posedge clk_core) begin
    if (!rst_n || discard) begin
      record_s3 <= 1'b0;
      first_s3  <= 1'b0;
      break_s3  <= 1'b0;
      end_s3    <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      record_s3 <= record_s2;
      first_s3  <= first_s2;
      break_s3  <= flush_s2 || quiet || (record_s2 && (first_s2 || long_gap));
      end_s3    <= end_s2;
      waiting   <= record_s2 || (waiting && !quiet && !flush_s2);
    end
  end

  always_ff @(posedge clk_core) begin
    delta_s3 <= (first_s2 || long_gap) ? 16'hFFFF : gap;
    time_s3  <= time_s2;
    epoch_s3 <= epoch_s2;
    if (record_s2) begin
      last_time <= time_s2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: key decision, record bytes and line accounting
  // --------------------------------------------------------------------------

  logic [4:0]   fill;
  logic [5:0]   lines;
  logic         key_due;
  logic         key_on_flush;
  logic         emit_partial;
  logic         key;
  logic [4:0]   offset;
  logic [5:0]   plain_total;
  logic [5:0]   key_total;
  logic         plain_split;
  logic         key_split;
  logic         split;
  logic [5:0]   lines_one;
  logic [5:0]   lines_two;
  logic [4:0]   fill_next;
  logic [5:0]   lines_next;
  logic [15:0]  mask_field;
  logic [127:0] payload;

  // Lines counts the lines written since the one in which the last key record
  // started, that line included, and stops at 32. The key and plain cases are
  // worked out side by side and chosen last, and the two ways a key falls due
  // are registered with the count, to keep this loop short.
  always_comb begin
    emit_partial = break_s3 && fill != 5'd0;
    key          = record_s3 && (first_s3 || key_due || (key_on_flush && break_s3));
    offset       = break_s3 ? 5'd0 : fill;
    plain_total  = {1'b0, offset} + {1'b0, count_s3} + 6'd4;
    key_total    = {1'b0, offset} + 6'd20;
    plain_split  = plain_total >= 6'(LINE_BYTES);
    key_split    = key_total >= 6'(LINE_BYTES);
    split        = key ? key_split : plain_split;
    lines_one    = lines == 6'(KEY_LINES) ? lines : lines + 6'd1;
    lines_two    = lines >= 6'(KEY_LINES - 1) ? 6'(KEY_LINES) : lines + 6'd2;

    if (!record_s3) begin
      fill_next = offset;
    end else if (key && key_split) begin
      fill_next = 5'(key_total - 6'(LINE_BYTES));
    end else if (key) begin
      fill_next = key_total[4:0];
    end else if (plain_split) begin
      fill_next = 5'(plain_total - 6'(LINE_BYTES));
    end else begin
      fill_next = plain_total[4:0];
    end

    if (key) begin
      lines_next = {5'd0, key_split};
    end else if (record_s3 && plain_split && emit_partial) begin
      lines_next = lines_two;
    end else if ((record_s3 && plain_split) || emit_partial) begin
      lines_next = lines_one;
    end else begin
      lines_next = lines;
    end

    mask_field = key ? 16'hFFFF : mask_s3;
    payload    = key ? word_s3 : packed_s3;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || discard) begin
      fill         <= 5'd0;
      lines        <= 6'd0;
      key_due      <= 1'b0;
      key_on_flush <= 1'b0;
      record_s4    <= 1'b0;
      flush_s4     <= 1'b0;
      end_s4       <= 1'b0;
    end else begin
      fill         <= fill_next;
      lines        <= lines_next;
      key_due      <= lines_next == 6'(KEY_LINES);
      key_on_flush <= lines_next == 6'(KEY_LINES - 1) && fill_next != 5'd0;
      record_s4    <= record_s3;
      flush_s4     <= emit_partial;
      end_s4       <= end_s3;
    end
  end

  always_ff @(posedge clk_core) begin
    bytes_s4  <= {payload, delta_s3, mask_field};
    time_s4   <= time_s3;
    epoch_s4  <= epoch_s3;
    key_s4    <= key;
    offset_s4 <= offset;
    split_s4  <= split;
    fill_s4   <= fill;
  end

endmodule
