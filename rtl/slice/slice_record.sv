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
  // Stage 2: slot tags
  // --------------------------------------------------------------------------

  logic        record_s2;
  logic        first_s2;
  logic        flush_s2;
  logic        end_s2;
  logic [47:0] time_s2;
  logic [1:0]  epoch_s2;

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

  always_ff @(posedge clk_core) begin
    time_s2  <= time_s1;
    epoch_s2 <= epoch_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: time delta and quiet flush
  // --------------------------------------------------------------------------

  logic [47:0] last_time;
  logic        waiting;
  logic [47:0] gap;
  logic        long_gap;
  logic        quiet;
  logic [15:0] delta;

  always_comb begin
    gap      = time_s2 - last_time;
    long_gap = gap >= 48'h0000_0000_FFFF;
    quiet    = !record_s2 && waiting && long_gap;
    delta    = (first_s2 || long_gap) ? 16'hFFFF : gap[15:0];
  end

  logic        record_s3;
  logic        first_s3;
  logic        break_s3;
  logic        end_s3;
  logic [15:0] delta_s3;
  logic [47:0] time_s3;
  logic [1:0]  epoch_s3;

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
      break_s3  <= flush_s2 || quiet || (record_s2 && delta == 16'hFFFF);
      end_s3    <= end_s2;
      waiting   <= record_s2 || (waiting && !quiet && !flush_s2);
    end
  end

  always_ff @(posedge clk_core) begin
    delta_s3 <= delta;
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
  logic         emit_partial;
  logic [5:0]   lines_flushed;
  logic         key;
  logic [4:0]   length;
  logic [4:0]   offset;
  logic [5:0]   total;
  logic         split;
  logic [4:0]   fill_next;
  logic [5:0]   lines_next;
  logic [15:0]  mask_field;
  logic [127:0] payload;

  // Lines counts the lines written since the one in which the last key record
  // started, that line included, and stops at 32.
  always_comb begin
    emit_partial  = break_s3 && fill != 5'd0;
    lines_flushed = lines;
    if (emit_partial && lines != 6'(KEY_LINES)) begin
      lines_flushed = lines + 6'd1;
    end
    key    = record_s3 && (first_s3 || lines_flushed == 6'(KEY_LINES));
    length = key ? 5'd20 : count_s3 + 5'd4;
    offset = break_s3 ? 5'd0 : fill;
    total  = {1'b0, offset} + {1'b0, length};
    split  = total >= 6'(LINE_BYTES);

    fill_next  = offset;
    lines_next = lines_flushed;
    if (record_s3 && split) begin
      fill_next = 5'(total - 6'(LINE_BYTES));
    end else if (record_s3) begin
      fill_next = total[4:0];
    end
    if (key) begin
      lines_next = {5'd0, split};
    end else if (record_s3 && split && lines_flushed != 6'(KEY_LINES)) begin
      lines_next = lines_flushed + 6'd1;
    end

    mask_field = key ? 16'hFFFF : mask_s3;
    payload    = key ? word_s3 : packed_s3;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || discard) begin
      fill      <= 5'd0;
      lines     <= 6'd0;
      record_s4 <= 1'b0;
      flush_s4  <= 1'b0;
      end_s4    <= 1'b0;
    end else begin
      fill      <= fill_next;
      lines     <= lines_next;
      record_s4 <= record_s3;
      flush_s4  <= emit_partial;
      end_s4    <= end_s3;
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
