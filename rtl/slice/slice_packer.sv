// ============================================================================
// slice_packer.sv: record rotate into the line window and line emit
// ============================================================================

module slice_packer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         discard,

  // Record at stage 4
  input  logic         record_s4,
  input  logic [159:0] bytes_s4,
  input  logic [47:0]  time_s4,
  input  logic [1:0]   epoch_s4,
  input  logic         key_s4,
  input  logic [4:0]   offset_s4,
  input  logic         split_s4,
  input  logic         flush_s4,
  input  logic [4:0]   fill_s4,
  input  logic         end_s4,

  // Line at stage 6
  output logic         line_valid_s6,
  output logic [255:0] line_s6,
  output logic         line_end_s6
);

  // --------------------------------------------------------------------------
  // Stage 5: rotate within one line
  // --------------------------------------------------------------------------

  // The record is rotated left by its offset modulo 24 bytes. Bytes that land
  // at or above the offset continue the open line, and bytes that wrap below
  // it begin the next line.
  logic [191:0] rotate [6];

  always_comb begin
    rotate[0] = {32'd0, bytes_s4};
    for (int level = 0; level < 5; level++) begin
      if (offset_s4[level]) begin
        rotate[level+1] = (rotate[level] << (8 << level)) | (rotate[level] >> (192 - (8 << level)));
      end else begin
        rotate[level+1] = rotate[level];
      end
    end
  end

  logic [191:0] window_s5;
  logic         record_s5;
  logic [47:0]  time_s5;
  logic [1:0]   epoch_s5;
  logic         key_s5;
  logic [4:0]   offset_s5;
  logic         split_s5;
  logic         flush_s5;
  logic [4:0]   fill_s5;
  logic         end_s5;

  always_ff @(posedge clk_core) begin
    if (!rst_n || discard) begin
      record_s5 <= 1'b0;
      flush_s5  <= 1'b0;
      end_s5    <= 1'b0;
    end else begin
      record_s5 <= record_s4;
      flush_s5  <= flush_s4;
      end_s5    <= end_s4;
    end
  end

  always_ff @(posedge clk_core) begin
    window_s5 <= rotate[5];
    time_s5   <= time_s4;
    epoch_s5  <= epoch_s4;
    key_s5    <= key_s4;
    offset_s5 <= offset_s4;
    split_s5  <= split_s4;
    fill_s5   <= fill_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: merge into the open line and emit
  // --------------------------------------------------------------------------

  logic [191:0] open_bytes;
  logic         open_start;
  logic [47:0]  open_time;
  logic [4:0]   open_offset;
  logic         open_key;
  logic [1:0]   open_epoch;

  logic [191:0] low;
  logic [191:0] high;
  logic [191:0] merged;
  logic         emit;
  logic [191:0] out_bytes;
  logic         out_start;
  logic [47:0]  out_time;
  logic [4:0]   out_offset;
  logic         out_key;
  logic [4:0]   out_count;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      if (5'(b) >= offset_s5) begin
        low[8*b +: 8]  = window_s5[8*b +: 8];
        high[8*b +: 8] = 8'd0;
      end else begin
        low[8*b +: 8]  = 8'd0;
        high[8*b +: 8] = window_s5[8*b +: 8];
      end
    end
    merged = open_bytes | low;
    emit   = flush_s5 || (record_s5 && split_s5);

    // A flush writes the open line as it stands, a split writes it full
    if (flush_s5) begin
      out_bytes  = open_bytes;
      out_start  = open_start;
      out_time   = open_time;
      out_offset = open_offset;
      out_key    = open_key;
      out_count  = fill_s5;
    end else begin
      out_bytes  = merged;
      out_start  = 1'b1;
      out_time   = open_start ? open_time : time_s5;
      out_offset = open_start ? open_offset : offset_s5;
      out_key    = open_key || key_s5;
      out_count  = 5'd24;
    end
  end

  // Line header: time, offset, start, key, count, epoch
  always_ff @(posedge clk_core) begin
    if (emit) begin
      line_s6 <= {out_bytes, 2'b00, open_epoch, out_count, out_key, out_start, out_offset, out_time};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_valid_s6 <= 1'b0;
      line_end_s6   <= 1'b0;
    end else begin
      line_valid_s6 <= emit && !discard;
      line_end_s6   <= end_s5 && !discard;
    end
  end

  // A record at offset 0 opens a fresh line, so the open line needs no
  // clearing after a flush or a discard.
  always_ff @(posedge clk_core) begin
    if (record_s5) begin
      if (offset_s5 == 5'd0) begin
        open_bytes  <= low;
        open_start  <= 1'b1;
        open_time   <= time_s5;
        open_offset <= 5'd0;
        open_key    <= key_s5;
        open_epoch  <= epoch_s5;
      end else if (split_s5) begin
        open_bytes  <= high;
        open_start  <= 1'b0;
        open_time   <= 48'd0;
        open_offset <= 5'd0;
        open_key    <= 1'b0;
        open_epoch  <= epoch_s5;
      end else begin
        open_bytes <= merged;
        open_key   <= open_key || key_s5;
        if (!open_start) begin
          open_start  <= 1'b1;
          open_time   <= time_s5;
          open_offset <= offset_s5;
        end
      end
    end
  end

endmodule
