// ============================================================================
// merge_reader.sv: buffer line reader and record parser
// ============================================================================

module merge_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,
  input  logic [8:0]   wptr,
  input  logic         wrap,
  output logic         rd_req,
  output logic [10:0]  rd_addr,
  input  logic [63:0]  rd_data,
  input  logic         rd_valid,
  input  logic         pop,
  output logic         done,
  output logic         head_valid,
  output logic [47:0]  head_time,
  output logic [1:0]   head_epoch,
  output logic [4:0]   head_groups,
  output logic [143:0] head_data
);

  localparam int WORDS = 4;
  localparam int HEADERS = 2;

  typedef enum logic [1:0] {
    IDLE,
    SYNC,
    PARSE,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [8:0] line;
  logic [1:0] lane;
  logic [9:0] lines_left;
  logic [1:0] header_flight;
  logic [2:0] word_flight;
  logic [1:0] header_count;
  logic [2:0] word_count;
  logic       header_room;
  logic       word_room;
  logic       issue_done;
  logic       issue;
  logic       reading;

  assign reading = (state == SYNC) || (state == PARSE);
  assign issue_done = lines_left == 10'd0;
  assign header_room = ({1'b0, header_count} + {1'b0, header_flight}) < 3'(HEADERS);
  assign word_room = ({1'b0, word_count} + {1'b0, word_flight}) < 4'(WORDS);
  assign issue = reading && !flush && !issue_done && ((lane == 2'd0) ? header_room : word_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      lane <= '0;
      lines_left <= '0;
    end else if (start) begin
      line <= wrap ? wptr : 9'd0;
      lane <= '0;
      lines_left <= wrap ? 10'd512 : {1'b0, wptr};
    end else if (flush) begin
      lines_left <= '0;
    end else if (issue) begin
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        line <= line + 9'd1;
        lines_left <= lines_left - 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_req <= issue;
      rd_addr <= {line, lane};
    end
  end

  // ==========================================================================
  // Returned lanes
  // ==========================================================================

  // Lanes come back in request order, so the lane number is counted here.
  logic [1:0] rx_lane;
  logic       arrive;
  logic       header_push;
  logic       word_push;
  logic       header_issue;
  logic       word_issue;

  assign arrive = rd_valid && (state != IDLE);
  assign header_push = arrive && (rx_lane == 2'd0);
  assign word_push = arrive && (rx_lane != 2'd0);
  assign header_issue = issue && (lane == 2'd0);
  assign word_issue = issue && (lane != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_lane <= '0;
      header_flight <= '0;
      word_flight <= '0;
    end else if (start || flush) begin
      rx_lane <= '0;
      header_flight <= '0;
      word_flight <= '0;
    end else begin
      if (arrive) begin
        rx_lane <= rx_lane + 2'd1;
      end
      header_flight <= header_flight + 2'(header_issue) - 2'(header_push);
      word_flight <= word_flight + 3'(word_issue) - 3'(word_push);
    end
  end

  // ==========================================================================
  // Word window and header queue
  // ==========================================================================

  logic [WORDS-1:0][63:0]   word_q;
  logic [WORDS-1:0][1:0]    word_lane;
  logic [HEADERS-1:0][60:0] header_q;
  logic [60:0]              line_header;
  logic                     fresh;
  logic                     slide;
  logic                     new_line;
  logic [2:0]               push_slot;
  logic                     header_pop;
  logic [1:0]               header_slot;

  // A word that enters slot 0 with lane 1 opens a new line
  assign push_slot = word_count - 3'(slide);
  assign new_line = (slide && (word_count >= 3'd2) && (word_lane[1] == 2'd1))
                  || (word_push && (rx_lane == 2'd1) && (push_slot == 3'd0));
  assign header_pop = new_line;
  assign header_slot = header_count - 2'(header_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (word_push && (push_slot == 3'(i))) begin
        word_q[i] <= rd_data;
        word_lane[i] <= rx_lane;
      end else if (slide && (i < WORDS - 1)) begin
        word_q[i] <= word_q[(i + 1) % WORDS];
        word_lane[i] <= word_lane[(i + 1) % WORDS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADERS; i++) begin
      if (header_push && (header_slot == 2'(i))) begin
        header_q[i] <= {rd_data[61:55], rd_data[53:0]};
      end else if (header_pop && (i < HEADERS - 1)) begin
        header_q[i] <= header_q[(i + 1) % HEADERS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      header_count <= '0;
      line_header <= '0;
    end else if (start || flush) begin
      word_count <= '0;
      header_count <= '0;
      line_header <= '0;
    end else begin
      word_count <= word_count + 3'(word_push) - 3'(slide);
      header_count <= header_count + 2'(header_push) - 2'(header_pop);
      if (new_line) begin
        line_header <= header_q[0];
      end
    end
  end

  // ==========================================================================
  // Record parser
  // ==========================================================================

  logic [2:0]   offset;
  logic [1:0]   chunk;
  logic [127:0] window;
  logic [63:0]  aligned;
  logic [15:0]  mask;
  logic [15:0]  delta;
  logic [4:0]   mask_groups;
  logic [4:0]   groups;
  logic [5:0]   length;
  logic [5:0]   remaining;
  logic         need_next;
  logic         last_chunk;
  logic [4:0]   position;
  logic         past_end;
  logic         have_words;
  logic         head_busy;
  logic         starved;
  logic         step;
  logic         sync_hit;

  // Header fields, with the key flag left out
  logic [47:0]  line_time;
  logic [4:0]   line_offset;
  logic         line_start;
  logic [4:0]   line_count;
  logic [1:0]   line_epoch;

  assign line_time = line_header[47:0];
  assign line_offset = line_header[52:48];
  assign line_start = line_header[53];
  assign line_count = line_header[58:54];
  assign line_epoch = line_header[60:59];

  // Byte funnel over two words
  assign window = {word_q[1], word_q[0]};
  assign aligned = 64'(window >> {offset, 3'b000});
  assign mask = aligned[15:0];
  assign delta = aligned[31:16];

  always_comb begin
    mask_groups = '0;
    for (int g = 0; g < 16; g++) begin
      mask_groups = mask_groups + 5'(mask[g]);
    end
  end

  // Record extent from the current word
  assign groups = (chunk == 2'd0) ? mask_groups : head_groups;
  assign length = 6'(groups) + 6'd4;
  assign remaining = 6'(offset) + length - {1'b0, chunk, 3'b000};
  assign need_next = remaining > 6'd8;
  assign last_chunk = (length - {1'b0, chunk, 3'b000}) <= 6'd8;

  // Padding after the valid bytes of a flushed line
  assign position = {word_lane[0] - 2'd1, offset};
  assign past_end = (chunk == 2'd0) && (position >= line_count);

  assign have_words = (word_count != 3'd0) && (!need_next || (word_count >= 3'd2));
  assign head_busy = head_valid && !pop;
  assign starved = issue_done && (header_flight == 2'd0) && (word_flight == 3'd0);
  assign sync_hit = fresh && line_start && ((word_lane[0] - 2'd1) == line_offset[4:3]);
  assign step = (state == PARSE) && !flush && have_words && !past_end && !((chunk == 2'd0) && head_busy);

  always_comb begin
    slide = 1'b0;
    if ((state == SYNC) && !flush && (word_count != 3'd0) && !sync_hit) begin
      slide = 1'b1;
    end else if (step) begin
      slide = !last_chunk || (remaining >= 6'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      offset <= '0;
      chunk <= '0;
      fresh <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
    end else if (start) begin
      state <= SYNC;
      offset <= '0;
      chunk <= '0;
      fresh <= 1'b0;
    end else begin
      case (state)
        SYNC: begin
          if ((word_count != 3'd0) && sync_hit) begin
            state <= PARSE;
            offset <= line_offset[2:0];
            chunk <= '0;
          end else if ((word_count == 3'd0) && starved) begin
            state <= FINISH;
          end
        end
        PARSE: begin
          if ((word_count != 3'd0) && past_end) begin
            state <= SYNC;
          end else if (step) begin
            if (last_chunk) begin
              chunk <= '0;
              offset <= remaining[2:0];
            end else begin
              chunk <= chunk + 2'd1;
            end
          end else if (!have_words && starved) begin
            // A record cut off by the end of the buffer is dropped
            state <= FINISH;
          end
        end
        default: begin
        end
      endcase

      if (new_line) begin
        fresh <= 1'b1;
      end else if (step && (chunk == 2'd0)) begin
        fresh <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Head record
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (start || flush) begin
      head_valid <= 1'b0;
    end else if (step && last_chunk) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // The time of the record just popped is the base for the next delta
  always_ff @(posedge clk) begin
    if (step && (chunk == 2'd0)) begin
      head_time <= fresh ? line_time : head_time + {32'd0, delta};
      head_epoch <= line_epoch;
      head_groups <= mask_groups;
      head_data[47:0] <= {aligned[63:32], aligned[15:0]};
    end
    if (step && (chunk == 2'd1)) begin
      head_data[111:48] <= aligned;
    end
    if (step && (chunk == 2'd2)) begin
      head_data[143:112] <= aligned[31:0];
    end
  end

  assign done = ((state == IDLE) || (state == FINISH)) && !head_valid;

endmodule
