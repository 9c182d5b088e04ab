// ============================================================================
// merge_reader.sv: shared buffer reader and record parser
// ============================================================================

module merge_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       start,
  input  logic             stop,
  input  logic [3:0]       frozen,
  input  logic [3:0][8:0]  wptr,
  input  logic [3:0]       wrap,
  output logic [3:0]       rd_req,
  output logic [3:0][10:0] rd_addr,
  input  logic [3:0][63:0] rd_data,
  input  logic [3:0]       rd_valid,
  input  logic [3:0]       pop,
  output logic             idle,
  output logic [3:0]       done,
  output logic [3:0]       head_valid,
  output logic [3:0][47:0] head_time,
  output logic [3:0][1:0]  head_epoch,
  output logic             beat_valid,
  output logic             beat_last,
  output logic             beat_drop,
  output logic [63:0]      beat_data
);

  typedef enum logic [1:0] {
    FETCH,
    HEADER,
    KEY_LOW,
    KEY_HIGH
  } kind_t;

  // ==========================================================================
  // Slice cursors
  // ==========================================================================

  // Each slice keeps the position of its next record, the fields of the
  // line it lies in, and the key of that record once it has been parsed.
  logic [3:0][8:0]  line;
  logic [3:0][4:0]  byte_pos;
  logic [3:0][9:0]  lines_left;
  logic [3:0]       active;
  logic [3:0]       syncing;
  logic [3:0]       line_known;
  logic [3:0]       fresh;
  logic [3:0][4:0]  line_count;
  logic [3:0][4:0]  head_groups;
  logic [3:0][15:0] head_mask;

  assign done = ~active & ~head_valid;

  // ==========================================================================
  // Read bursts
  // ==========================================================================

  // A burst reads one slice. After a pop it fetches the record's data lanes
  // and then the lanes holding the next record's mask and delta. A lane
  // number k counts data lanes from lane 1 of the burst's base line.
  logic        burst;
  logic [1:0]  slice;
  logic [2:0]  fetch_left;
  logic [2:0]  fetch_lane;
  logic [1:0]  fetch_index;
  logic [8:0]  fetch_line;
  logic        header_left;
  logic [1:0]  key_left;
  logic [1:0]  key_lane;
  logic [8:0]  key_line;
  logic        issue;
  kind_t       issue_kind;
  logic [8:0]  issue_line;
  logic [1:0]  issue_lane;
  logic [2:0]  issue_k;
  logic [1:0]  line_step;
  logic        issue_last;
  logic [3:0]  reads_left;

  assign issue = burst && !stop;
  assign reads_left = 4'(fetch_left) + 4'(header_left) + 4'(key_left);
  assign issue_last = reads_left == 4'd1;

  always_comb begin
    issue_k = '0;
    issue_kind = FETCH;
    if (fetch_left != 3'd0) begin
      issue_k = fetch_lane;
    end else if (header_left) begin
      issue_kind = HEADER;
    end else begin
      issue_kind = (key_left == 2'd2) ? KEY_LOW : KEY_HIGH;
      issue_k = {1'b0, key_lane};
    end
    line_step = 2'(issue_k >= 3'd3) + 2'(issue_k >= 3'd6);
  end

  always_comb begin
    if (issue_kind == FETCH) begin
      issue_line = fetch_line + 9'(line_step);
    end else begin
      issue_line = key_line + 9'(line_step);
    end
    if (issue_kind == HEADER) begin
      issue_lane = 2'd0;
    end else begin
      issue_lane = 2'(issue_k - {line_step, 1'b0} - 3'(line_step)) + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rd_req[s] <= issue && (slice == 2'(s));
      end
    end
  end

  // One address bus serves all slices, and only the served one sees rd_req.
  logic [10:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= {issue_line, issue_lane};
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rd_addr[s] = address_q;
    end
  end

  // ==========================================================================
  // Return pipeline
  // ==========================================================================

  // The request leaves one edge after the issue decision and the slice
  // launches its data at the second edge after taking it, so returns are
  // captured four cycles after the decision and processed one cycle later
  // from data_q.
  logic [4:0] tag_valid;
  kind_t      tag_kind [5];
  logic [1:0] tag_index [5];
  logic [63:0] data_q;
  logic [63:0] prev_q;
  logic        data_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= issue_kind;
    tag_index[0] <= fetch_index;
    for (int i = 1; i < 5; i++) begin
      tag_kind[i] <= tag_kind[i - 1];
      tag_index[i] <= tag_index[i - 1];
    end
  end

  // Returns from a slice that has left FROZEN since the drain started count
  // as refused, even once it freezes again, because its buffer then holds
  // another window. A stalled upload can keep the merger from reading the
  // slice in between.
  logic [3:0] left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          left[s] <= 1'b0;
        end else if (!frozen[s]) begin
          left[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      data_q <= rd_data[slice];
      data_ok <= rd_valid[slice] && !left[slice];
    end
    if (tag_valid[4]) begin
      prev_q <= data_q;
    end
  end

  // ==========================================================================
  // Byte funnel and record fields
  // ==========================================================================

  logic [2:0]  fetch_offset;
  logic [4:0]  emit_groups;
  logic [1:0]  emit_final;
  logic [15:0] emit_mask;
  logic [2:0]  offset;
  logic [63:0] aligned;
  logic [15:0] mask;
  logic [15:0] delta;
  logic [4:0]  groups;
  logic [5:0]  record_end;

  assign offset = (tag_kind[4] == FETCH) ? fetch_offset : byte_pos[slice][2:0];
  assign aligned = 64'({data_q, prev_q} >> {offset, 3'b000});
  assign mask = aligned[15:0];
  assign delta = aligned[31:16];

  always_comb begin
    groups = '0;
    for (int g = 0; g < 16; g++) begin
      groups = groups + 5'(mask[g]);
    end
  end

  assign record_end = 6'(byte_pos[slice]) + 6'(groups) + 6'd4;

  // Data beat j holds data bytes 8j to 8j+7 of mask and groups. The first
  // takes the mask from the key, because the funnel starts after the delta.
  logic [63:0] beat;
  logic [63:0] keep;
  logic [1:0]  beat_index;

  assign beat_index = tag_index[4] - 2'd1;

  always_comb begin
    beat = aligned;
    if (beat_index == 2'd0) begin
      beat[15:0] = emit_mask;
    end
    for (int k = 0; k < 8; k++) begin
      keep[8*k +: 8] = ({beat_index, 3'(k)} < (emit_groups + 5'd2)) ? 8'hff : 8'h00;
    end
  end

  // ==========================================================================
  // Cursor and key updates
  // ==========================================================================

  logic        returned;
  logic        lost;
  logic        stopped;
  logic        header_start;
  logic [4:0]  header_offset;
  logic [1:0]  winner;
  logic        selected;
  logic [5:0]  next_pos;
  logic        next_cross;
  logic [3:0]  need_key;
  logic [1:0]  key_slice;
  logic        last_tag;
  logic [1:0]  data_beats;
  logic [4:0]  fetch_start;

  assign returned = tag_valid[4];
  assign header_start = data_q[53];
  assign header_offset = data_q[52:48];
  assign need_key = active & ~head_valid;
  assign selected = |pop;
  assign last_tag = (tag_valid[3:0] == 4'd0) && !burst;
  assign idle = !burst && (tag_valid == 5'd0);

  always_comb begin
    winner = '0;
    for (int s = 3; s >= 0; s--) begin
      if (pop[s]) begin
        winner = 2'(s);
      end
    end
    key_slice = '0;
    for (int s = 3; s >= 0; s--) begin
      if (need_key[s]) begin
        key_slice = 2'(s);
      end
    end
  end

  // Position of the record after the popped one
  assign next_pos = 6'(byte_pos[winner]) + 6'(head_groups[winner]) + 6'd4;
  assign next_cross = next_pos >= 6'd24;
  assign data_beats = 2'd1 + 2'(head_groups[winner] >= 5'd7) + 2'(head_groups[winner] >= 5'd15);
  assign fetch_start = byte_pos[winner] + 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 1'b0;
      slice <= '0;
      fetch_left <= '0;
      header_left <= 1'b0;
      key_left <= '0;
      active <= '0;
      head_valid <= '0;
      syncing <= '0;
      line_known <= '0;
      fresh <= '0;
      line <= '0;
      byte_pos <= '0;
      lines_left <= '0;
      line_count <= '0;
      head_time <= '0;
      head_epoch <= '0;
      head_groups <= '0;
      head_mask <= '0;
      fetch_lane <= '0;
      fetch_index <= '0;
      fetch_line <= '0;
      fetch_offset <= '0;
      key_lane <= '0;
      key_line <= '0;
      emit_groups <= '0;
      emit_mask <= '0;
      emit_final <= '0;
      lost <= 1'b0;
      stopped <= 1'b0;
    end else begin

      // Drain start
      if (start != 4'd0) begin
        stopped <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          line[s] <= wrap[s] ? wptr[s] : 9'd0;
          lines_left[s] <= wrap[s] ? 10'd512 : {1'b0, wptr[s]};
          byte_pos[s] <= '0;
          active[s] <= wrap[s] || (wptr[s] != 9'd0);
          head_valid[s] <= 1'b0;
          syncing[s] <= 1'b1;
          line_known[s] <= 1'b0;
          fresh[s] <= 1'b0;
        end
      end

      // Burst issue
      if (issue) begin
        if (fetch_left != 3'd0) begin
          fetch_left <= fetch_left - 3'd1;
          fetch_lane <= fetch_lane + 3'd1;
          fetch_index <= fetch_index + 2'd1;
        end else if (header_left) begin
          header_left <= 1'b0;
        end else begin
          key_left <= key_left - 2'd1;
          key_lane <= key_lane + 2'd1;
        end
        if (issue_last) begin
          burst <= 1'b0;
        end
      end

      // Pop: fetch the record, then read the next one's key
      if (selected) begin
        burst <= 1'b1;
        lost <= 1'b0;
        slice <= winner;
        head_valid[winner] <= 1'b0;
        fetch_left <= 3'(data_beats) + 3'd1;
        fetch_lane <= 3'(fetch_start[4:3]);
        fetch_index <= '0;
        fetch_line <= line[winner];
        fetch_offset <= fetch_start[2:0];
        emit_groups <= head_groups[winner];
        emit_mask <= head_mask[winner];
        emit_final <= data_beats;
        if (next_cross) begin
          line[winner] <= line[winner] + 9'd1;
          lines_left[winner] <= lines_left[winner] - 10'd1;
          byte_pos[winner] <= 5'(next_pos - 6'd24);
          line_known[winner] <= 1'b0;
          fresh[winner] <= 1'b1;
          key_line <= line[winner] + 9'd1;
          key_lane <= 2'(5'(next_pos - 6'd24) >> 3);
        end else begin
          byte_pos[winner] <= next_pos[4:0];
          key_line <= line[winner];
          key_lane <= 2'(next_pos[4:3]);
        end
        if (next_cross && (lines_left[winner] == 10'd1)) begin
          active[winner] <= 1'b0;
          header_left <= 1'b0;
          key_left <= '0;
        end else begin
          header_left <= next_cross;
          key_left <= 2'd2;
        end
      end else if (idle && (need_key != 4'd0)) begin
        burst <= 1'b1;
        lost <= 1'b0;
        slice <= key_slice;
        fetch_left <= '0;
        header_left <= !line_known[key_slice];
        key_left <= syncing[key_slice] ? 2'd0 : 2'd2;
        key_line <= line[key_slice];
        key_lane <= 2'(byte_pos[key_slice][4:3]);
      end

      // Abort: no more reads, and returns still in flight are ignored
      if (stop) begin
        stopped <= 1'b1;
        burst <= 1'b0;
        fetch_left <= '0;
        header_left <= 1'b0;
        key_left <= '0;
        active <= '0;
        head_valid <= '0;
      end

      // A slice that stops answering has left FROZEN and is dropped
      if (returned && !data_ok) begin
        lost <= 1'b1;
      end
      if (returned && !stopped && (last_tag || (tag_kind[4] == KEY_HIGH)) && (lost || !data_ok)) begin
        active[slice] <= 1'b0;
      end

      // Returned header
      if (returned && data_ok && !stopped && (tag_kind[4] == HEADER)) begin
        line_count[slice] <= data_q[59:55];
        head_epoch[slice] <= data_q[61:60];
        line_known[slice] <= 1'b1;
        if (syncing[slice] && header_start) begin
          byte_pos[slice] <= header_offset;
          syncing[slice] <= 1'b0;
          fresh[slice] <= 1'b1;
          head_time[slice] <= data_q[47:0];
        end else if (syncing[slice]) begin
          line[slice] <= line[slice] + 9'd1;
          lines_left[slice] <= lines_left[slice] - 10'd1;
          line_known[slice] <= 1'b0;
          if (lines_left[slice] == 10'd1) begin
            active[slice] <= 1'b0;
          end
        end else begin
          head_time[slice] <= data_q[47:0];
        end
      end

      // Returned key: skip padding, drop a record cut off by the buffer end
      if (returned && data_ok && !lost && !stopped && (tag_kind[4] == KEY_HIGH)) begin
        if (byte_pos[slice] >= line_count[slice]) begin
          line[slice] <= line[slice] + 9'd1;
          lines_left[slice] <= lines_left[slice] - 10'd1;
          line_known[slice] <= 1'b0;
          syncing[slice] <= 1'b1;
          if (lines_left[slice] == 10'd1) begin
            active[slice] <= 1'b0;
          end
        end else if ((record_end > 6'd24) && (lines_left[slice] == 10'd1)) begin
          active[slice] <= 1'b0;
        end else begin
          head_valid[slice] <= 1'b1;
          head_groups[slice] <= groups;
          head_mask[slice] <= mask;
          fresh[slice] <= 1'b0;
          if (!fresh[slice]) begin
            head_time[slice] <= head_time[slice] + {32'd0, delta};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Beats to the output FIFO
  // ==========================================================================

  logic fetch_beat;
  logic fetch_final;
  logic fetch_whole;

  assign fetch_beat = returned && !stopped && (tag_kind[4] == FETCH) && (tag_index[4] != 2'd0);
  assign fetch_final = fetch_beat && (tag_index[4] == emit_final);

  // A record is closed only when every lane of it came back. If the slice
  // refused one, the record's last beat is replaced by a drop, which takes
  // the beats already in the output FIFO back out.
  assign fetch_whole = !lost && data_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_drop <= 1'b0;
    end else begin
      beat_valid <= !stop && (selected || (fetch_beat && (fetch_whole || !fetch_final)));
      beat_last <= !stop && fetch_final && fetch_whole;
      beat_drop <= !stop && fetch_final && !fetch_whole;
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      beat_data <= {winner, head_epoch[winner], 12'd0, head_time[winner]};
    end else begin
      beat_data <= beat & keep;
    end
  end

endmodule
