// ============================================================================
// tru_tb.sv: self-checking testbench of the hub
// ============================================================================

`timescale 1ns/1ps

module tru_tb;

  import tru_model::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core;
  logic         clk_lnk;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_lnk_n;
  logic         rst_ring_n;
  logic [127:0] probe_data [4];
  logic         probe_valid [4];
  logic [7:0]   lrx_data;
  logic         lrx_valid;
  wire  [7:0]   ltx_data;
  wire          ltx_valid;
  wire  [63:0]  up_tdata;
  wire          up_tvalid;
  wire          up_tlast;
  logic         up_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         pwr_good;
  wire          pwr_off_req;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  tru_top dut (
    .clk_core       (clk_core),
    .clk_lnk        (clk_lnk),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_lnk_n      (rst_lnk_n),
    .rst_ring_n     (rst_ring_n),
    .prb0_data      (probe_data[0]),
    .prb0_valid     (probe_valid[0]),
    .prb1_data      (probe_data[1]),
    .prb1_valid     (probe_valid[1]),
    .prb2_data      (probe_data[2]),
    .prb2_valid     (probe_valid[2]),
    .prb3_data      (probe_data[3]),
    .prb3_valid     (probe_valid[3]),
    .lrx_data       (lrx_data),
    .lrx_valid      (lrx_valid),
    .ltx_data       (ltx_data),
    .ltx_valid      (ltx_valid),
    .up_tdata       (up_tdata),
    .up_tvalid      (up_tvalid),
    .up_tlast       (up_tlast),
    .up_tready      (up_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pwr_good       (pwr_good),
    .pwr_off_req    (pwr_off_req),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and result tally
  // ==========================================================================

  string   test_name;
  int      seed;
  real     core_period;
  int      errors;
  rng      random;
  localparam int HUB = 5;
  localparam int OTHER_HUB = 3;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%0t] %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(longint seen, longint expected, string what);
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and edge count
  // ==========================================================================

  // The clocks start at unrelated phases so that no two edge trains line up.
  initial begin
    clk_core = 1'b0;
    #0.4;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_lnk = 1'b0;
    #2.9;
    forever #5.0 clk_lnk = ~clk_lnk;
  end

  initial begin
    clk_ring = 1'b0;
    #13.7;
    forever #25.0 clk_ring = ~clk_ring;
  end

  longint core_edge;
  real    edge_time [$];
  longint ring_edge;

  always @(posedge clk_core) begin
    core_edge++;
    edge_time.push_back($realtime);
  end

  always @(posedge clk_ring)
    ring_edge++;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic real time_of_edge(longint cycle);
    if (cycle < 1 || cycle > edge_time.size())
      return 0.0;
    return edge_time[cycle - 1];
  endfunction

  // ==========================================================================
  // Probe streams
  // ==========================================================================

  localparam int PROBE_OFF    = 0;
  localparam int PROBE_FULL   = 1;
  localparam int PROBE_RANDOM = 2;
  localparam int PROBE_HOLD   = 3;

  hub_clock     clock;
  slice_model   slices [4];
  int           probe_mode [4];
  bit           probe_log [4];
  bit           probe_start [4];
  int           probe_segment;
  int           change_permille [4];
  int           valid_permille [4];
  logic [127:0] probe_last [4];
  logic [127:0] logged_last [4];
  logic [127:0] forced_word [longint];
  int           forced_slice [longint];

  // Every group changes at every edge, and groups 0 and 1 together name the
  // edge modulo 65,536, so a comparator on them picks exactly one word.
  function automatic logic [127:0] full_word(int slice, longint cycle);
    logic [127:0] word;
    longint high;
    high = cycle >> 8;
    for (int g = 0; g < 16; g++)
      word[8*g +: 8] = cycle + high * (g + 1) + g * 29 + slice * 71;
    return word;
  endfunction

  // Groups 15 and 14 hold 0x5A and 0xA5 only in a forced trigger word
  localparam logic [15:0] MARKER = 16'h5AA5;

  function automatic logic [127:0] random_word(int slice, logic [127:0] previous);
    logic [127:0] word;
    word = previous;
    for (int g = 0; g < 16; g++)
      if (random.chance(change_permille[slice]))
        word[8*g +: 8] = word[8*g +: 8] + 1 + random.below(255);
    if (word[127:112] == MARKER)
      word[119:112] = word[119:112] + 1;
    return word;
  endfunction

  always @(negedge clk_core) begin
    longint next_edge;
    next_edge = core_edge + 1;
    for (int s = 0; s < 4; s++) begin
      logic [127:0] word;
      logic         valid;
      word = probe_last[s];
      valid = 1'b0;
      case (probe_mode[s])
        PROBE_FULL: begin
          word = full_word(s, next_edge);
          valid = 1'b1;
        end
        PROBE_RANDOM: begin
          if (random.chance(valid_permille[s])) begin
            word = random_word(s, probe_last[s]);
            valid = 1'b1;
          end
        end
        PROBE_HOLD:
          valid = 1'b1;
        default:
          valid = 1'b0;
      endcase
      if (forced_word.exists(next_edge) && forced_slice[next_edge] == s) begin
        word = forced_word[next_edge];
        valid = 1'b1;
      end
      if (valid)
        probe_last[s] = word;

      // Invalid cycles carry junk, which the slice must not compare
      probe_valid[s] <= valid;
      probe_data[s] <= valid ? word : ~probe_last[s] ^ {4{random.next()}};

      // Unchanged words add nothing to the model unless they start a capture
      if (valid && probe_log[s] && (probe_start[s] || word != logged_last[s])) begin
        slices[s].add_word(next_edge, word, probe_segment, probe_start[s]);
        probe_start[s] = 0;
        logged_last[s] = word;
      end
    end
  end

  task automatic streams(int mode, bit log_words);
    for (int s = 0; s < 4; s++) begin
      probe_mode[s] = mode;
      probe_log[s] = log_words;
    end
  endtask

  // Stop the streams, wait for the last word to pass, and start logging a new
  // capture from the next valid word
  task automatic streams_off();
    streams(PROBE_OFF, 0);
    wait_core(2);
  endtask

  task automatic streams_start(int mode, bit restart_model);
    @(posedge clk_core);
    for (int s = 0; s < 4; s++) begin
      if (restart_model)
        slices[s].clear();
      probe_start[s] = 1;
      probe_mode[s] = mode;
      probe_log[s] = 1;
    end
  endtask

  function automatic void force_word(int slice, longint cycle, logic [127:0] word);
    forced_word[cycle] = word;
    forced_slice[cycle] = slice;
  endfunction

  function automatic logic [127:0] marker_word(int slice);
    logic [127:0] word;
    word = probe_last[slice];
    word[8*0 +: 8] = word[8*0 +: 8] + 8'h33;
    word[127:112] = MARKER;
    return word;
  endfunction

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [63:0] ring_frames [$];
  longint      ring_frame_edge [$];
  int          ring_count;
  logic [63:0] ring_shift;
  int          ring_partial;
  longint      ring_last_start;
  int          ring_tag;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_shift = {ring_shift[55:0], ring_out_data};
      ring_count++;
      if (ring_count == 8) begin
        ring_frames.push_back(ring_shift);
        ring_frame_edge.push_back(ring_edge);
        ring_count = 0;
      end
    end else begin
      if (ring_count != 0)
        ring_partial++;
      ring_count = 0;
    end
  end

  task automatic ring_send(logic [63:0] frame);
    while (ring_edge - ring_last_start < 26)
      @(negedge clk_ring);
    @(negedge clk_ring);
    ring_last_start = ring_edge;
    for (int b = 0; b < 8; b++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 8*b -: 8];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Wait for the frame with a tag to come round
  task automatic ring_receive(int tag, int timeout, output logic [63:0] frame, output bit got);
    got = 0;
    frame = 0;
    for (int cycle = 0; cycle < timeout && !got; cycle++) begin
      foreach (ring_frames[i])
        if (frame_tag(ring_frames[i]) == tag) begin
          frame = ring_frames[i];
          ring_frames.delete(i);
          got = 1;
          break;
        end
      if (!got)
        @(posedge clk_ring);
    end
  endtask

  task automatic ring_access(int op, int hop, int addr, int unsigned data, bit done,
                             output logic [63:0] reply, output bit got);
    logic [63:0] frame;
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame = ring_frame(op, done, 1'b0, hop, addr, data, ring_tag);
    ring_send(frame);
    ring_receive(ring_tag, 400, reply, got);
  endtask

  task automatic reg_write(int addr, int unsigned data);
    logic [63:0] reply;
    bit got;
    ring_access(OP_WRITE, 0, addr, data, 1'b0, reply, got);
    if (!got)
      fail($sformatf("ring write 0x%04h: no frame came back", addr));
    else if (!frame_done(reply) || frame_error(reply) || frame_op(reply) != OP_WRITE ||
             frame_addr(reply) != addr || frame_data(reply) != data || frame_hop(reply) != 0)
      fail($sformatf("ring write 0x%04h data 0x%08h: reply 0x%016h", addr, data, reply));
  endtask

  task automatic reg_read(int addr, output int unsigned data);
    logic [63:0] reply;
    bit got;
    ring_access(OP_READ, 0, addr, 0, 1'b0, reply, got);
    data = frame_data(reply);
    if (!got)
      fail($sformatf("ring read 0x%04h: no frame came back", addr));
    else if (!frame_done(reply) || frame_error(reply) || frame_op(reply) != OP_READ ||
             frame_addr(reply) != addr || frame_hop(reply) != 0)
      fail($sformatf("ring read 0x%04h: reply 0x%016h", addr, reply));
  endtask

  task automatic reg_expect(int addr, int unsigned expected, string what);
    int unsigned data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s (0x%04h): expected 0x%08h, read 0x%08h", what, addr, expected, data));
  endtask

  task automatic reg_read48(int addr, output longint value);
    int unsigned low;
    int unsigned high;
    reg_read(addr, low);
    reg_read(addr + 1, high);
    value = {high[15:0], low};
  endtask

  // Read a register until the masked value matches
  task automatic reg_poll(int addr, int unsigned mask, int unsigned expected, int attempts, string what,
                          output int unsigned data);
    for (int i = 0; i < attempts; i++) begin
      reg_read(addr, data);
      if ((data & mask) == expected)
        return;
    end
    fail($sformatf("%s: 0x%04h read 0x%08h, wanted 0x%08h under mask 0x%08h", what, addr, data,
                   expected, mask));
  endtask

  function automatic int unsigned all_states(int state);
    return {state[1:0], state[1:0], state[1:0], state[1:0]};
  endfunction

  task automatic wait_states(int state, int attempts, string what);
    int unsigned data;
    reg_poll(REG_CAP_STATUS, 'hFF, all_states(state), attempts, what, data);
  endtask

  typedef struct {
    int     state;
    bit     wrap;
    bit     late;
    int     wptr;
    int     mark_ptr;
    longint mark_stamp;
    longint mark_time;
  } slice_status_t;

  task automatic read_slice_status(int slice, output slice_status_t status);
    int unsigned word;
    reg_read(status_addr(slice, SST_STATE), word);
    status.state = word[1:0];
    status.wrap = word[2];
    status.late = word[3];
    reg_read(status_addr(slice, SST_WPTR), word);
    status.wptr = word[8:0];
    reg_read(status_addr(slice, SST_MARK_PTR), word);
    status.mark_ptr = word[8:0];
    reg_read48(status_addr(slice, SST_MARK_STAMP), status.mark_stamp);
    reg_read48(status_addr(slice, SST_MARK_TIME), status.mark_time);
  endtask

  // ==========================================================================
  // Trigger link: the other hubs of the ring
  // ==========================================================================

  logic [63:0] ltx_messages [$];
  real         ltx_time [$];
  int          ltx_fragments;
  int          ltx_count;
  logic [63:0] ltx_shift;
  int          ltx_next;

  always @(posedge clk_lnk) begin
    if (ltx_valid === 1'b1) begin
      ltx_shift = {ltx_shift[55:0], ltx_data};
      ltx_count++;
      if (ltx_count == 8) begin
        ltx_messages.push_back(ltx_shift);
        ltx_time.push_back($realtime);
        ltx_count = 0;
      end
    end else begin
      if (ltx_count != 0)
        ltx_fragments++;
      ltx_count = 0;
    end
  end

  // Send messages back to back; the edge count of each last beat is returned
  task automatic link_send(logic [63:0] messages [$], logic [63:0] corrupt [$], output longint last_edge [$],
                           input int cut_after = 8);
    last_edge.delete();
    foreach (messages[m]) begin
      logic [63:0] message;
      message = messages[m];
      if (m < corrupt.size())
        message = message ^ corrupt[m];
      for (int b = 0; b < 8; b++) begin
        @(negedge clk_lnk);
        if (b >= cut_after) begin
          lrx_valid = 1'b0;
          break;
        end
        lrx_valid = 1'b1;
        lrx_data = message[63 - 8*b -: 8];
      end
      @(posedge clk_lnk);
      last_edge.push_back(core_edge);
    end
    @(negedge clk_lnk);
    lrx_valid = 1'b0;
    lrx_data = 8'h00;
  endtask

  task automatic link_send_one(logic [63:0] message, output longint last_edge);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    messages.push_back(message);
    link_send(messages, corrupt, edges);
    last_edge = edges[0];
  endtask

  // Next message seen on the transmit side, within a number of link cycles
  task automatic ltx_take(int timeout, output logic [63:0] message, output bit got);
    got = 0;
    message = 0;
    for (int cycle = 0; cycle <= timeout; cycle++) begin
      if (ltx_next < ltx_messages.size()) begin
        message = ltx_messages[ltx_next];
        ltx_next++;
        got = 1;
        return;
      end
      @(posedge clk_lnk);
    end
  endtask

  task automatic ltx_expect(logic [63:0] expected, int timeout, string what);
    logic [63:0] message;
    bit got;
    ltx_take(timeout, message, got);
    if (!got)
      fail($sformatf("%s: nothing sent on the link, expected %s", what, msg_text(expected)));
    else if (message != expected)
      fail($sformatf("%s: sent %s, expected %s", what, msg_text(message), msg_text(expected)));
  endtask

  task automatic ltx_expect_none(int cycles, string what);
    logic [63:0] message;
    bit got;
    ltx_take(cycles, message, got);
    if (got)
      fail($sformatf("%s: unexpected message %s", what, msg_text(message)));
  endtask

  // ==========================================================================
  // Upload port
  // ==========================================================================

  logic [63:0] up_beats [$];
  bit          up_lasts [$];
  longint      up_edges [$];
  bit          up_held;
  logic [63:0] up_held_data;
  bit          up_held_last;
  int          ready_mode;
  int          ready_permille;
  int          ready_stall;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  always @(posedge clk_core) begin
    if (up_held && rst_core_n === 1'b1) begin
      if (up_tvalid !== 1'b1 || up_tdata !== up_held_data || up_tlast !== up_held_last)
        fail($sformatf("upload beat 0x%016h changed or withdrew while up_tready was low (now valid %b data 0x%016h)",
                       up_held_data, up_tvalid, up_tdata));
    end
    up_held = 0;
    if (rst_core_n === 1'b1 && up_tvalid === 1'b1) begin
      if (up_tready === 1'b1) begin
        up_beats.push_back(up_tdata);
        up_lasts.push_back(up_tlast);
        up_edges.push_back(core_edge);
      end else begin
        up_held = 1;
        up_held_data = up_tdata;
        up_held_last = up_tlast;
      end
    end
    if (rst_core_n !== 1'b1 && up_tvalid === 1'b1)
      fail("up_tvalid high during core reset");
  end

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_RANDOM:
        up_tready <= random.chance(ready_permille);
      READY_BURSTY: begin
        if (ready_stall > 0) begin
          ready_stall--;
          up_tready <= 1'b0;
        end else if (random.chance(4)) begin
          ready_stall = 100 + random.below(500);
          up_tready <= 1'b0;
        end else begin
          up_tready <= random.chance(ready_permille);
        end
      end
      default:
        up_tready <= 1'b1;
    endcase
  end

  // Collect one packet, up to its last beat
  task automatic collect_packet(int timeout, output logic [63:0] beats [$], output bit complete);
    beats.delete();
    complete = 0;
    for (int cycle = 0; cycle < timeout; cycle++) begin
      while (up_beats.size() > 0) begin
        beats.push_back(up_beats.pop_front());
        void'(up_edges.pop_front());
        if (up_lasts.pop_front()) begin
          complete = 1;
          return;
        end
      end
      @(posedge clk_core);
    end
  endtask

  // ==========================================================================
  // Power regulator
  // ==========================================================================

  bit regulator_auto;

  always @(posedge clk_core) begin
    if (regulator_auto) begin
      if (pwr_off_req === 1'b0 && !pwr_good) begin
        repeat (20) @(posedge clk_core);
        if (regulator_auto && pwr_off_req === 1'b0)
          pwr_good <= 1'b1;
      end else if (pwr_off_req === 1'b1 && pwr_good) begin
        repeat (10) @(posedge clk_core);
        if (regulator_auto && pwr_off_req === 1'b1)
          pwr_good <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  longint core_release_edge;

  task automatic apply_resets();
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_lnk);
    rst_lnk_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic power_up();
    int unsigned data;
    reg_write(REG_PWR_CTRL, 1);
    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 40, "sequencer reaches ON", data);
    check(data[4] == 0, "clamps closed in ON");
    check(data[3] == 1, "PWR_STATUS.pwr_good low in ON");
  endtask

  task automatic bring_up(bit powered);
    apply_resets();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_HUB_ID, HUB);
    if (powered)
      power_up();
  endtask

  task automatic write_post(int count);
    for (int s = 0; s < 4; s++)
      reg_write(master_addr(s, CFG_POST), count);
  endtask

  // Comparator 0 of a slice on one 32-bit word of the probe
  task automatic comparator(int slice, int word, int unsigned value, int unsigned mask, bit enable);
    reg_write(master_addr(slice, word), value);
    reg_write(master_addr(slice, 4 + word), mask);
    reg_write(master_addr(slice, CFG_ENABLES), enable);
  endtask

  task automatic start_run();
    reg_write(REG_CAP_CTRL, CAP_RUN);
    wait_states(ST_CAPTURE, 10, "slices capture after CAP_CTRL.run");
  endtask

  task automatic rearm();
    int unsigned data;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_REARM);
    wait_states(ST_CAPTURE, 10, "slices capture after CAP_CTRL.rearm");
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == 0, "CAP_STATUS.armed clear after rearm");
  endtask

  // ==========================================================================
  // Model comparison
  // ==========================================================================

  record_t expected_records [$];

  // Pack the frozen buffers, check their status, and predict the packet
  task automatic predict(bit frozen [4], int hub_epoch, bit check_status);
    record_t per_slice [4][$];
    string   problem;
    for (int s = 0; s < 4; s++) begin
      slices[s].build(clock);
      if (!frozen[s])
        continue;
      void'(slices[s].parse(per_slice[s], problem));
      check(problem == "", $sformatf("model slice %0d: %s", s, problem));
      if (check_status) begin
        slice_status_t status;
        read_slice_status(s, status);
        check_value(status.state, ST_FROZEN, $sformatf("slice %0d state", s));
        check_value(status.wptr, slices[s].wptr, $sformatf("slice %0d write pointer", s));
        check_value(status.wrap, slices[s].wrap, $sformatf("slice %0d wrap flag", s));
      end
    end
    expected_records.delete();
    merge(per_slice, hub_epoch, expected_records);
  endtask

  // Compare an upload packet beat by beat with the prediction
  function automatic void compare_packet(logic [63:0] seen [$], bit abort_allowed, string what);
    logic [63:0] expected [$];
    int          owner [$];
    int          limit;
    packet_beats(expected_records, 1'b0, expected, owner);
    limit = seen.size() < expected.size() ? seen.size() : expected.size();
    for (int i = 0; i < limit; i++)
      if (seen[i] != expected[i]) begin
        if (abort_allowed && i == seen.size() - 1 && seen[i][0] == 1'b1) begin
          // The abort trailer closes the packet at a record boundary
          check(owner[i] != owner[i - 1] || i == 0 || owner[i] < 0,
                $sformatf("%s: abort trailer inside a record at beat %0d", what, i));
          if (i > 0 && owner[i] >= 0)
            check(owner[i] != owner[i - 1], $sformatf("%s: aborted inside record %0d", what, owner[i]));
          check_value(seen[i], trailer_beat(owner[i] < 0 ? expected_records.size() : owner[i], 1'b1),
                      $sformatf("%s: abort trailer", what));
          return;
        end
        if (owner[i] >= 0)
          fail($sformatf("%s: beat %0d of %0d differs, expected 0x%016h, seen 0x%016h, in record %0d (%s)",
                         what, i, expected.size(), expected[i], seen[i], owner[i],
                         record_text(expected_records[owner[i]])));
        else
          fail($sformatf("%s: trailer beat %0d differs, expected 0x%016h, seen 0x%016h", what, i,
                         expected[i], seen[i]));
        return;
      end
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d beats seen, %0d expected (%0d records)", what, seen.size(), expected.size(),
                     expected_records.size()));
  endfunction

  // Every group's value rebuilt from the upload agrees with the probe word
  // once a full record has been seen, and that happens within 32 lines.
  function automatic void rebuild_check(int slice, int segment, string what);
    logic [127:0] value;
    logic [15:0]  known;
    logic [127:0] word_at [longint];
    int           bytes;
    int           checked;
    bit           complete;
    foreach (slices[slice].log[i])
      word_at[slices[slice].log[i].cycle] = slices[slice].log[i].word;
    value = 0;
    known = 0;
    bytes = 0;
    checked = 0;
    complete = 0;
    foreach (expected_records[i]) begin
      record_t record;
      longint  cycle;
      record = expected_records[i];
      if (record.slice != slice)
        continue;
      cycle = clock.edge_of(record.time_stamp, segment);
      if (!word_at.exists(cycle)) begin
        fail($sformatf("%s: slice %0d record at time %0d matches no word presented", what, slice,
                       record.time_stamp));
        return;
      end
      for (int g = 0; g < 16; g++)
        if (record.mask[g]) begin
          value[8*g +: 8] = record.word[8*g +: 8];
          known[g] = 1;
        end
      if (!complete)
        bytes += 4 + popcount16(record.mask);
      if (known == 16'hFFFF) begin
        complete = 1;
        if (value != word_at[cycle]) begin
          fail($sformatf("%s: slice %0d rebuilt word at time %0d is 0x%032h, presented 0x%032h", what, slice,
                         record.time_stamp, value, word_at[cycle]));
          return;
        end
        checked++;
      end
    end
    check(complete, $sformatf("%s: slice %0d never holds every group", what, slice));
    check(bytes <= (KEY_LINES + 1) * LINE_BYTES,
          $sformatf("%s: slice %0d needs %0d bytes to know every group", what, slice, bytes));
    note($sformatf("%s: slice %0d rebuilt %0d words from the upload", what, slice, checked));
  endfunction

  // Packet as seen against the records uploaded by the merger
  task automatic drain_and_compare(int timeout, string what);
    logic [63:0] seen [$];
    bit complete;
    int unsigned data;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    collect_packet(timeout, seen, complete);
    check(complete, $sformatf("%s: packet not finished after %0d cycles (%0d beats)", what, timeout, seen.size()));
    compare_packet(seen, 1'b0, what);
    reg_read(REG_CAP_STATUS, data);
    check(data[10] == 1, $sformatf("%s: CAP_STATUS.drain_done clear after the packet", what));
    check(data[9] == 0, $sformatf("%s: CAP_STATUS.draining still set after the packet", what));
    note($sformatf("%s: %0d beats, %0d records compared", what, seen.size(), expected_records.size()));
  endtask

  // Calibrate a segment from the local trigger that marked every slice
  task automatic calibrate_from_mark(int segment, longint trigger_edge, output slice_status_t status [4]);
    for (int s = 0; s < 4; s++)
      read_slice_status(s, status[s]);
    clock.calibrate(segment, status[0].mark_stamp, trigger_edge);
    for (int s = 1; s < 4; s++)
      check_value(status[s].mark_stamp, status[0].mark_stamp, $sformatf("slice %0d mark stamp", s));
  endtask

  // ==========================================================================
  // Model self-check on a hand-worked case
  // ==========================================================================

  // Three words at edges 10, 11 and 13 with hub time = edge + 1000, epoch 2:
  // a 20-byte key record, a 6-byte record (groups 0 and 5) and a 5-byte record
  // (group 15). Line 0 holds the key record and the first 4 bytes of the
  // second; line 1 holds its 2 group bytes and then the third record.
  task automatic model_selftest();
    slice_model   model;
    hub_clock     times;
    record_t      records [$];
    string        problem;
    logic [63:0]  beats [$];
    int           owner [$];
    logic [127:0] word;
    check_value(crc8({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37}), 8'h78, "CRC-8 of \"1234567\"");
    times = new();
    times.epoch[0] = 2;
    times.calibrate(0, 1010, 10);
    model = new(1);
    model.add_word(10, 0, 0, 1);
    word = 0;
    word[7:0] = 8'h11;
    word[47:40] = 8'h55;
    model.add_word(11, word, 0, 0);
    model.add_word(12, word, 0, 0);
    word[127:120] = 8'hF0;
    model.add_word(13, word, 0, 0);
    model.cut(13);
    model.build(times);
    check_value(model.wptr, 2, "model self-check: lines");
    check_value(model.lines[0][63:0], 64'h2C60_0000_0000_03F2, "model self-check: line 0 header");
    check_value(model.lines[0][255:224], 32'h0001_0021, "model self-check: line 0 last bytes");
    check_value(model.lines[1][63:0], 64'h23A2_0000_0000_03F5, "model self-check: line 1 header");
    check_value(model.lines[1][119:64], 56'hF0_0002_8000_5511, "model self-check: line 1 bytes");
    void'(model.parse(records, problem));
    check(problem == "", {"model self-check: ", problem});
    check_value(records.size(), 3, "model self-check: records");
    packet_beats(records, 1'b0, beats, owner);
    check_value(beats.size(), 9, "model self-check: beats");
    check_value(beats[4], 64'h6000_0000_0000_03F3, "model self-check: record header");
    check_value(beats[5], 64'h0000_0000_5511_0021, "model self-check: record data");
    check_value(beats[8], 64'h0000_0000_0000_0300, "model self-check: trailer");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    localparam int POST_RECEIVED = 120;
    localparam int LEAD = 900;
    localparam int POST = 300;
    int unsigned   data;
    longint        stamp;
    longint        ts_read;
    longint        ts_edge_low;
    longint        ts_edge_high;
    longint        beat_edge;
    longint        trigger_edge;
    longint        start_edge;
    slice_status_t received [4];
    slice_status_t status [4];
    bit            frozen [4];
    longint        arm_latency;
    longint        mark_latency;
    int            rate;
    logic [63:0]   message;
    bit            got;

    bring_up(1);
    write_post(POST_RECEIVED);
    start_run();
    streams(PROBE_FULL, 0);
    wait_core(100);

    // received trigger, for the arm latency
    ts_edge_low = core_edge;
    reg_read48(REG_TS_LO, ts_read);
    ts_edge_high = core_edge;
    stamp = ts_read + 250;
    link_send_one(link_message(MSG_TRIGGER, 0, OTHER_HUB, stamp), beat_edge);
    ltx_expect(link_message(MSG_TRIGGER, 0, OTHER_HUB, stamp), 40, "received trigger forwarded");
    wait_states(ST_FROZEN, 20, "slices freeze on the received trigger");
    for (int s = 0; s < 4; s++) begin
      read_slice_status(s, received[s]);
      check_value(received[s].mark_stamp, stamp, $sformatf("slice %0d mark stamp of the received trigger", s));
    end
    reg_read48(REG_ARM_LO, ts_read);
    check_value(ts_read, stamp, "ARM_LO/HI after the received trigger");
    ltx_expect_none(20, "no message originated for a received trigger");

    // full-rate capture with a local trigger on slice 2
    streams_off();
    write_post(POST);
    rearm();
    start_edge = core_edge + 40;
    trigger_edge = start_edge + LEAD;
    data = full_word(2, trigger_edge);
    comparator(2, 0, data & 'hFFFF, 'hFFFF, 1'b1);
    while (core_edge < start_edge - 1)
      @(posedge clk_core);
    streams_start(PROBE_FULL, 1);
    check_value(slices[0].log.size() == 0 ? core_edge + 1 : slices[0].log[0].cycle, start_edge,
                "first logged cycle");
    $display("FIGURE capture_start_ns %0d", longint'(time_of_edge(start_edge) + 0.5));
    wait_states(ST_FROZEN, 60, "slices freeze on the local trigger");
    for (int s = 0; s < 4; s++)
      slices[s].cut(trigger_edge + POST);
    $display("FIGURE capture_end_ns %0d", longint'(time_of_edge(trigger_edge + POST) + 0.5));
    calibrate_from_mark(0, trigger_edge, status);

    // hub time counts from the core reset release
    check(clock.offset[0] <= -core_release_edge && clock.offset[0] >= -core_release_edge - 8,
          $sformatf("hub time offset %0d against the core reset release at cycle %0d", clock.offset[0],
                    core_release_edge));
    check(ts_read >= 0, "TS read");

    // latencies
    mark_latency = 0;
    arm_latency = 0;
    for (int s = 0; s < 4; s++) begin
      if (status[s].mark_time - status[s].mark_stamp > mark_latency)
        mark_latency = status[s].mark_time - status[s].mark_stamp;
      if (received[s].mark_time - clock.hub(beat_edge, 0) > arm_latency)
        arm_latency = received[s].mark_time - clock.hub(beat_edge, 0);
      check(status[s].late == 0, $sformatf("slice %0d late flag", s));
    end
    check(mark_latency >= 1, "mark time after the trigger stamp");

    // originated trigger, sent twice back to back
    for (int copy = 0; copy < 2; copy++)
      ltx_expect(link_message(MSG_TRIGGER, 0, HUB, status[0].mark_stamp), 400,
                 $sformatf("originated trigger copy %0d", copy));
    check(ltx_messages.size() < 4 || ltx_time[ltx_messages.size() - 1] - ltx_time[ltx_messages.size() - 2] < 81.0,
          "trigger copies back to back");

    // drain with the probes still changing
    streams(PROBE_FULL, 0);
    for (int s = 0; s < 4; s++)
      frozen[s] = 1;
    predict(frozen, 0, 1);
    for (int s = 0; s < 4; s++) begin
      longint lines_before;
      longint lines_after;
      lines_before = slices[s].lines_by_edge(clock, trigger_edge - 16);
      lines_after = slices[s].lines_by_edge(clock, trigger_edge + mark_latency);
      check(((status[s].mark_ptr - lines_before) & 511) <= ((lines_after - lines_before) & 511),
            $sformatf("slice %0d mark pointer %0d outside lines %0d to %0d", s, status[s].mark_ptr, lines_before % 512,
                      lines_after % 512));
    end
    predict(frozen, 0, 0);
    $display("FIGURE drain_start_ns %0d", longint'($realtime));
    drain_and_compare(40000, "workload upload");
    $display("FIGURE drain_end_ns %0d", longint'($realtime));
    for (int s = 0; s < 4; s++)
      rebuild_check(s, 0, "workload");

    // words recorded per word offered over the window that survived
    rate = 1000;
    for (int s = 0; s < 4; s++) begin
      longint first;
      longint last;
      int     count;
      first = -1;
      last = -1;
      count = 0;
      foreach (expected_records[i])
        if (expected_records[i].slice == s) begin
          if (first < 0)
            first = expected_records[i].time_stamp;
          last = expected_records[i].time_stamp;
          count++;
        end
      if (first >= 0 && count * 1000 / (last - first + 1) < rate)
        rate = count * 1000 / (last - first + 1);
    end
    $display("FIGURE capture_rate_permille %0d", rate);
    $display("FIGURE mark_latency_cycles %0d", mark_latency);
    $display("FIGURE arm_latency_cycles %0d", arm_latency);
    check(mark_latency <= 8, $sformatf("mark latency %0d above 8 cycles", mark_latency));
    check(arm_latency <= 11, $sformatf("arm latency %0d above 11 cycles", arm_latency));
    check(rate >= 1000, $sformatf("capture rate %0d below 1000 per mille", rate));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  real watchdog_us;

  initial begin
    errors = 0;
    core_edge = 0;
    ring_edge = 0;
    ring_last_start = -100;
    ring_tag = 0;
    ltx_next = 0;
    regulator_auto = 1;
    ready_mode = READY_ALWAYS;
    ready_permille = 1000;
    ready_stall = 0;
    probe_segment = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    random = new(seed);
    clock = new();
    for (int s = 0; s < 4; s++) begin
      slices[s] = new(s);
      probe_mode[s] = PROBE_OFF;
      probe_log[s] = 0;
      probe_start[s] = 0;
      probe_last[s] = 0;
      logged_last[s] = 0;
      change_permille[s] = 1000;
      valid_permille[s] = 1000;
      probe_data[s] = 0;
      probe_valid[s] = 0;
    end
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    lrx_data = 0;
    lrx_valid = 0;
    ring_in_data = 0;
    ring_in_valid = 0;
    up_tready = 1'b1;
    pwr_good = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 0;
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    model_selftest();
    watchdog_us = test_name == "quiet" ? 1500.0 : 800.0;
    case (test_name)
      "workload": run_workload();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

endmodule
