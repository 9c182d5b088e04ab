// ============================================================================
// tru_tb.sv: self-checking testbench of the hub
// ============================================================================

`timescale 1ns/1ps

// The bench class below lies in the compilation unit's scope, which a
// `timescale directive does not reach (IEEE 1800-2017, 3.14.2.3): without
// these two declarations its delays take the simulator's default precision,
// and one that rounds to 1 ns moves every planned hold and phase step
// (37.5 ns of hold became 38 ns). run() checks the precision at its start.
timeunit 1ns;
timeprecision 1ps;

import tru_model::*;

// ============================================================================
// Bench signals
// ============================================================================

interface tru_bench_if;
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
  logic [7:0]   ltx_data;
  logic         ltx_valid;
  logic [63:0]  up_tdata;
  logic         up_tvalid;
  logic         up_tlast;
  logic         up_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         pwr_good;
  logic         pwr_off_req;
  logic         scan_en;
  logic         test_mode;
  logic [28:0]  scan_in;
  logic [28:0]  scan_out;

  // clock stops, held low
  logic         core_hold;
  logic         lnk_hold;

  // periods of the free-running clocks in this run, in ns
  real          lnk_period;
  real          ring_period;
endinterface

// ============================================================================
// Sequences and checks
// ============================================================================

// The runs live in a class, so that each task is compiled once rather than
// copied into every place that calls it.
class tru_bench;

  virtual tru_bench_if vif;
  real core_period;

  // ==========================================================================
  // Run settings and result tally
  // ==========================================================================

  string   test_name;
  int      seed;
  int      errors;
  rng      random;
  localparam int HUB = 5;
  localparam int OTHER_HUB = 3;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%0t] %s", $time, message);
  endfunction

  function void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function void check_value(longint seen, longint expected, string what);
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  task finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and edge count
  // ==========================================================================

  longint core_edge;
  real    edge_time [$];
  longint ring_edge;
  real    ring_time [2];
  real    link_time [2];

  // Wake just after a core edge, once the edge count has moved on
  task tick();
    @(posedge vif.clk_core);
    #0.01;
  endtask

  task wait_core(int cycles);
    repeat (cycles) tick();
  endtask

  function real time_of_edge(longint cycle);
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
  localparam int PROBE_BURST  = 4;

  hub_clock     clock;
  slice_model   slices [4];
  int           probe_mode [4];
  bit           probe_log [4];
  bit           probe_start [4];
  int           probe_segment;
  int           change_permille [4];
  int           valid_permille [4];
  int           burst_words [4];
  logic [127:0] probe_last [4];
  logic [127:0] logged_last [4];
  logic [127:0] forced_word [longint];
  bit           log_unchanged;
  int           forced_slice [longint];

  // Groups 15 and 14 hold 0x5A and 0xA5 only in a forced trigger word
  localparam logic [15:0] MARKER = 16'h5AA5;

  // Every group changes at every edge, and groups 0 and 1 together name the
  // edge modulo 65,536, so a comparator on them picks exactly one word.
  // Groups 15 and 14 would form the marker at one edge in 65,536 for each
  // slice, so group 14 is moved by two there, which still changes it at
  // both neighbouring edges.
  function logic [127:0] full_word(int slice, longint cycle);
    logic [127:0] word;
    longint high;
    high = cycle >> 8;
    for (int g = 0; g < 16; g++)
      word[8*g +: 8] = cycle + high * (g + 1) + g * 29 + slice * 71;
    if (word[127:112] == MARKER)
      word[119:112] = word[119:112] + 8'd2;
    return word;
  endfunction

  function logic [127:0] random_word(int slice, logic [127:0] previous);
    logic [127:0] word;
    word = previous;
    for (int g = 0; g < 16; g++)
      if (random.chance(change_permille[slice]))
        word[8*g +: 8] = word[8*g +: 8] + 1 + random.below(255);
    if (word[127:112] == MARKER)
      word[119:112] = word[119:112] + 1;
    return word;
  endfunction

  task streams(int mode, bit log_words);
    for (int s = 0; s < 4; s++) begin
      probe_mode[s] = mode;
      probe_log[s] = log_words;
    end
  endtask

  // Stop the streams, wait for the last word to pass, and start logging a new
  // capture from the next valid word
  task streams_off();
    streams(PROBE_OFF, 0);
    wait_core(2);
  endtask

  task streams_start(int mode, bit restart_model);
    tick();
    for (int s = 0; s < 4; s++) begin
      if (restart_model)
        slices[s].clear();
      probe_start[s] = 1;
      probe_mode[s] = mode;
      probe_log[s] = 1;
    end
  endtask

  function void force_word(int slice, longint cycle, logic [127:0] word);
    forced_word[cycle] = word;
    forced_slice[cycle] = slice;
  endfunction

  function logic [127:0] marker_word(int slice);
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

  task ring_send(logic [63:0] frame);
    while (ring_edge - ring_last_start < 26)
      @(negedge vif.clk_ring);
    @(negedge vif.clk_ring);
    ring_last_start = ring_edge;
    for (int b = 0; b < 8; b++) begin
      vif.ring_in_valid = 1'b1;
      vif.ring_in_data = frame[63 - 8*b -: 8];
      @(negedge vif.clk_ring);
    end
    vif.ring_in_valid = 1'b0;
    vif.ring_in_data = 8'h00;
  endtask

  // Wait for the frame with a tag to come round
  task ring_receive(int tag, int timeout, output logic [63:0] frame, output bit got);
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
        @(posedge vif.clk_ring);
    end
  endtask

  logic [63:0] ring_job_frame;
  int          ring_job_timeout;
  bit          ring_job_pending;
  logic [63:0] ring_job_reply;
  bit          ring_job_got;

  task ring_transact(logic [63:0] frame, int timeout, output logic [63:0] reply, output bit got);
    while (ring_job_pending)
      @(posedge vif.clk_ring);
    ring_job_frame = frame;
    ring_job_timeout = timeout;
    ring_job_pending = 1;
    while (ring_job_pending)
      @(posedge vif.clk_ring);
    reply = ring_job_reply;
    got = ring_job_got;
  endtask

  task ring_access(int op, int hop, int addr, int unsigned data, bit done,
                             output logic [63:0] reply, output bit got);
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_transact(ring_frame(op, done, 1'b0, hop, addr, data, ring_tag), 400, reply, got);
  endtask

  task reg_write(int addr, int unsigned data);
    logic [63:0] reply;
    bit got;
    ring_access(OP_WRITE, 0, addr, data, 1'b0, reply, got);
    if (!got)
      fail($sformatf("ring write 0x%04h: no frame came back", addr));
    else if (!frame_done(reply) || frame_error(reply) || frame_op(reply) != OP_WRITE ||
             frame_addr(reply) != addr || frame_data(reply) != data || frame_hop(reply) != 0)
      fail($sformatf("ring write 0x%04h data 0x%08h: reply 0x%016h", addr, data, reply));
  endtask

  task reg_read(int addr, output int unsigned data);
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

  task reg_expect(int addr, int unsigned expected, string what);
    int unsigned data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s (0x%04h): expected 0x%08h, read 0x%08h", what, addr, expected, data));
  endtask

  task reg_read48(int addr, output longint value);
    int unsigned low;
    int unsigned high;
    reg_read(addr, low);
    reg_read(addr + 1, high);
    value = {high[15:0], low};
  endtask

  // Armed stamp, with the whole ARM_HI word for its source fields
  task read_arm(output longint stamp, output int unsigned high);
    int unsigned low;
    reg_read(REG_ARM_LO, low);
    reg_read(REG_ARM_HI, high);
    stamp = {high[15:0], low};
  endtask

  function void check_arm_high(int unsigned seen, int unsigned expected, string what);
    if (seen != expected)
      fail($sformatf("%s: ARM_HI expected 0x%08h (source %0d, local %0d), read 0x%08h (source %0d, local %0d)",
                     what, expected, expected[19:16], expected[20], seen, seen[19:16], seen[20]));
  endfunction

  // Read a register until the masked value matches
  task reg_poll(int addr, int unsigned mask, int unsigned expected, int attempts, string what,
                          output int unsigned data);
    for (int i = 0; i < attempts; i++) begin
      reg_read(addr, data);
      if ((data & mask) == expected)
        return;
    end
    fail($sformatf("%s: 0x%04h read 0x%08h, wanted 0x%08h under mask 0x%08h", what, addr, data,
                   expected, mask));
  endtask

  function int unsigned all_states(int state);
    return {state[1:0], state[1:0], state[1:0], state[1:0]};
  endfunction

  task wait_states(int state, int attempts, string what);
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

  task read_slice_status(int slice, output slice_status_t status);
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

  // Send messages back to back; the edge count of each last beat is returned
  task link_send(logic [63:0] messages [$], logic [63:0] corrupt [$], output longint last_edge [$],
                           input int cut_after = 8);
    last_edge.delete();
    foreach (messages[m]) begin
      logic [63:0] message;
      message = messages[m];
      if (m < corrupt.size())
        message = message ^ corrupt[m];
      for (int b = 0; b < 8; b++) begin
        @(negedge vif.clk_lnk);
        if (b >= cut_after) begin
          vif.lrx_valid = 1'b0;
          break;
        end
        vif.lrx_valid = 1'b1;
        vif.lrx_data = message[63 - 8*b -: 8];
      end
      @(posedge vif.clk_lnk);
      last_edge.push_back(core_edge);
    end
    @(negedge vif.clk_lnk);
    vif.lrx_valid = 1'b0;
    vif.lrx_data = 8'h00;
  endtask

  task link_send_one(logic [63:0] message, output longint last_edge);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    messages.push_back(message);
    link_send(messages, corrupt, edges);
    last_edge = edges[0];
  endtask

  // Next message seen on the transmit side, within a number of link cycles
  task ltx_take(int timeout, output logic [63:0] message, output bit got);
    got = 0;
    message = 0;
    for (int cycle = 0; cycle <= timeout; cycle++) begin
      if (ltx_next < ltx_messages.size()) begin
        message = ltx_messages[ltx_next];
        ltx_next++;
        got = 1;
        return;
      end
      @(posedge vif.clk_lnk);
    end
  endtask

  task ltx_expect(logic [63:0] expected, int timeout, string what);
    logic [63:0] message;
    bit got;
    ltx_take(timeout, message, got);
    if (!got)
      fail($sformatf("%s: nothing sent on the link, expected %s", what, msg_text(expected)));
    else if (message != expected)
      fail($sformatf("%s: sent %s, expected %s", what, msg_text(message), msg_text(expected)));
  endtask

  task ltx_expect_none(int cycles, string what);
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

  longint      packet_first_edge;
  longint      packet_last_edge;

  // Collect one packet, up to its last beat
  task collect_packet(int timeout, output logic [63:0] beats [$], output bit complete);
    beats.delete();
    complete = 0;
    for (int cycle = 0; cycle < timeout; cycle++) begin
      while (up_beats.size() > 0) begin
        if (beats.size() == 0)
          packet_first_edge = up_edges[0];
        packet_last_edge = up_edges[0];
        beats.push_back(up_beats.pop_front());
        void'(up_edges.pop_front());
        if (up_lasts.pop_front()) begin
          complete = 1;
          return;
        end
      end
      tick();
    end
  endtask

  // ==========================================================================
  // Power regulator
  // ==========================================================================

  bit regulator_auto;

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  longint core_release_edge;

  task apply_resets();
    vif.rst_core_n = 1'b0;
    vif.rst_lnk_n = 1'b0;
    vif.rst_ring_n = 1'b0;
    repeat (4) @(posedge vif.clk_ring);
    @(negedge vif.clk_lnk);
    vif.rst_lnk_n = 1'b1;
    @(negedge vif.clk_ring);
    vif.rst_ring_n = 1'b1;
    @(negedge vif.clk_core);
    vif.rst_core_n = 1'b1;
    core_release_edge = core_edge;
    repeat (4) @(posedge vif.clk_ring);
  endtask

  task power_up();
    int unsigned data;
    reg_write(REG_PWR_CTRL, 1);
    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 40, "sequencer reaches ON", data);
    check(data[4] == 0, "clamps closed in ON");
    check(data[3] == 1, "PWR_STATUS.pwr_good low in ON");
  endtask

  task bring_up(bit powered);
    apply_resets();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_HUB_ID, HUB);
    if (powered)
      power_up();
  endtask

  task write_post(int count);
    for (int s = 0; s < 4; s++)
      reg_write(master_addr(s, CFG_POST), count);
  endtask

  // Comparator 0 of a slice on one 32-bit word of the probe
  task comparator(int slice, int word, int unsigned value, int unsigned mask, bit enable);
    reg_write(master_addr(slice, word), value);
    reg_write(master_addr(slice, 4 + word), mask);
    reg_write(master_addr(slice, CFG_ENABLES), enable);
  endtask

  task start_run();
    reg_write(REG_CAP_CTRL, CAP_RUN);
    wait_states(ST_CAPTURE, 10, "slices capture after CAP_CTRL.run");
  endtask

  task rearm();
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
  task predict(bit frozen [4], int hub_epoch, bit check_status);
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
  function void compare_packet(logic [63:0] seen [$], bit abort_allowed, string what);
    compare_records(seen, expected_records, abort_allowed, what);
  endfunction

  function void compare_records(logic [63:0] seen [$], record_t records [$], bit abort_allowed, string what);
    logic [63:0] expected [$];
    int          owner [$];
    int          limit;
    packet_beats(records, 1'b0, expected, owner);
    limit = seen.size() < expected.size() ? seen.size() : expected.size();
    for (int i = 0; i < limit; i++)
      if (seen[i] != expected[i]) begin
        if (abort_allowed && i == seen.size() - 1 && seen[i][0] == 1'b1) begin
          // The abort trailer closes the packet at a record boundary
          check(owner[i] != owner[i - 1] || i == 0 || owner[i] < 0,
                $sformatf("%s: abort trailer inside a record at beat %0d", what, i));
          if (i > 0 && owner[i] >= 0)
            check(owner[i] != owner[i - 1], $sformatf("%s: aborted inside record %0d", what, owner[i]));
          check_value(seen[i], trailer_beat(owner[i] < 0 ? records.size() : owner[i], 1'b1),
                      $sformatf("%s: abort trailer", what));
          return;
        end
        if (owner[i] >= 0)
          fail($sformatf("%s: beat %0d of %0d differs, expected 0x%016h, seen 0x%016h, in record %0d (%s)",
                         what, i, expected.size(), expected[i], seen[i], owner[i],
                         record_text(records[owner[i]])));
        else
          fail($sformatf("%s: trailer beat %0d differs, expected 0x%016h, seen 0x%016h", what, i,
                         expected[i], seen[i]));
        return;
      end
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d beats seen, %0d expected (%0d records)", what, seen.size(), expected.size(),
                     records.size()));
  endfunction

  // Every group's value rebuilt from the upload agrees with the probe word
  // once a full record has been seen, and that happens within 32 lines.
  function void rebuild_check(int slice, int segment, string what);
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

  // Core cycles that the drain of the predicted packet may take: up to 16 a
  // record in the merger, with every beat waiting for up_tready
  function int drain_budget();
    logic [63:0] beats [$];
    int          owner [$];
    int          ready;
    packet_beats(expected_records, 1'b0, beats, owner);
    ready = ready_mode == READY_ALWAYS ? 1000 : ready_permille;
    return 16 * expected_records.size() + beats.size() * 1000 / ready + 2000;
  endfunction

  // Packet as seen against the records uploaded by the merger
  task drain_and_compare(int timeout, string what);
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
  task calibrate_from_mark(int segment, longint trigger_edge, output slice_status_t status [4]);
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
  task model_selftest();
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

  task run_workload();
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
    int unsigned   high;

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
    read_arm(ts_read, high);
    check_value(ts_read, stamp, "ARM_LO/HI after the received trigger");
    check_arm_high(high, arm_high(stamp, OTHER_HUB, 0), "received trigger");
    ltx_expect_none(20, "no message originated for a received trigger");

    // full-rate capture with a local trigger on slice 2
    streams_off();
    write_post(POST);
    rearm();
    start_edge = core_edge + 600;
    trigger_edge = start_edge + LEAD;
    data = full_word(2, trigger_edge);
    comparator(2, 0, data & 'hFFFF, 'hFFFF, 1'b1);
    while (core_edge < start_edge - 2)
      tick();
    streams_start(PROBE_FULL, 1);
    check_value(slices[0].log.size() == 0 ? core_edge + 1 : slices[0].log[0].cycle, start_edge,
                "first logged cycle");
    $display("FIGURE capture_start_ns %0d", longint'($realtime));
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
    $display("FIGURE drain_cycles_per_record %0.2f",
             real'(packet_last_edge - packet_first_edge) / real'(expected_records.size()));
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
  // Packet decoding and calibration
  // ==========================================================================

  // Records of an upload packet as seen, without its trailer
  function void decode_packet(logic [63:0] beats [$], ref record_t records [$]);
    int index;
    records.delete();
    index = 0;
    while (index < beats.size() - 1) begin
      record_t    record;
      logic [7:0] stream [$];
      int         length;
      record.time_stamp = beats[index][47:0];
      record.epoch = beats[index][61:60];
      record.slice = beats[index][63:62];
      record.word = 0;
      index++;
      if (index >= beats.size() - 1)
        break;
      record.mask = beats[index][15:0];
      length = 2 + popcount16(record.mask);
      for (int b = 0; b < length; b++)
        stream.push_back(beats[index + b / 8][8 * (b % 8) +: 8]);
      index += (length + 7) / 8;
      begin
        int position;
        position = 2;
        for (int g = 0; g < 16; g++)
          if (record.mask[g]) begin
            record.word[8*g +: 8] = stream[position];
            position++;
          end
      end
      records.push_back(record);
    end
  endfunction

  // The first record of a segment in the packet is the segment's first logged word
  function bit calibrate_from_packet(ref record_t records [$], input int segment, input int slice);
    longint first_edge;
    first_edge = -1;
    foreach (slices[slice].log[i])
      if (slices[slice].log[i].segment == segment) begin
        first_edge = slices[slice].log[i].cycle;
        break;
      end
    foreach (records[i])
      if (records[i].slice == slice && records[i].epoch == clock.epoch[segment] && first_edge >= 0) begin
        clock.calibrate(segment, records[i].time_stamp, first_edge);
        return 1;
      end
    fail($sformatf("no record of slice %0d in epoch %0d to time segment %0d", slice, clock.epoch[segment], segment));
    return 0;
  endfunction

  task ring_send_now(logic [63:0] frame, int bytes);
    @(negedge vif.clk_ring);
    ring_last_start = ring_edge;
    for (int b = 0; b < bytes; b++) begin
      vif.ring_in_valid = 1'b1;
      vif.ring_in_data = frame[63 - 8*b -: 8];
      @(negedge vif.clk_ring);
    end
    vif.ring_in_valid = 1'b0;
    vif.ring_in_data = 8'h00;
  endtask

  task freeze_on_marker(int slice, int lead, int post, int segment, output longint trigger_edge,
                                  output slice_status_t status [4]);
    trigger_edge = core_edge + lead;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(slice, trigger_edge, marker_word(slice));
    wait_states(ST_FROZEN, 40, "slices freeze after the trigger word");
    for (int s = 0; s < 4; s++)
      slices[s].cut(trigger_edge + post);
    calibrate_from_mark(segment, trigger_edge, status);
  endtask

  // ==========================================================================
  // Run: random change patterns
  // ==========================================================================

  task run_random();
    localparam longint HIGH_TIME = 48'h0800_0010_0000;
    int            post;
    int            trigger_slice;
    int            segment;
    longint        trigger_edge;
    slice_status_t status [4];
    bit            frozen [4];
    int            densities [6] = '{20, 60, 150, 400, 800, 1000};
    int            valids [3] = '{400, 800, 1000};
    bring_up(1);

    // A received re-epoch moves the hub time to bits 43 and 20 set, so that
    // record times and gaps use the high time bits
    link_expect_forward(link_message(MSG_REEPOCH, 1, OTHER_HUB, HIGH_TIME), "re-epoch to a high hub time");
    segment = clock.add_segment(1);
    probe_segment = segment;
    reg_expect(REG_EPOCH, 1, "EPOCH after a re-epoch to a high hub time");
    post = 100 + random.below(300);
    trigger_slice = random.below(4);
    write_post(post);
    comparator(trigger_slice, 3, {MARKER, 16'h0000}, 32'hFFFF_0000, 1'b1);
    start_run();
    for (int s = 0; s < 4; s++) begin
      change_permille[s] = 1000;
      valid_permille[s] = 1000;
    end
    streams_start(PROBE_RANDOM, 1);
    for (int phase = 0; phase < 8; phase++) begin
      for (int s = 0; s < 4; s++) begin
        change_permille[s] = densities[random.below(6)];
        valid_permille[s] = valids[random.below(3)];
      end
      wait_core(150 + random.below(350));
    end
    freeze_on_marker(trigger_slice, 5, post, segment, trigger_edge, status);
    streams(PROBE_RANDOM, 0);
    check(status[0].mark_stamp >= HIGH_TIME && status[0].mark_stamp < HIGH_TIME + 'h10_0000,
          $sformatf("mark stamp %0h not on the high hub time", status[0].mark_stamp));
    for (int s = 0; s < 4; s++) begin
      frozen[s] = 1;
      note($sformatf("slice %0d: %0d words logged", s, slices[s].log.size()));
    end
    ready_mode = READY_RANDOM;
    ready_permille = 700;
    predict(frozen, 1, 1);
    for (int s = 0; s < 4; s++)
      note($sformatf("slice %0d: %0d lines written, wrap %0d", s, slices[s].lines_written, slices[s].wrap));
    drain_and_compare(drain_budget(), "random upload");
    for (int s = 0; s < 4; s++)
      rebuild_check(s, segment, "random");
    carry_windows(trigger_slice, post);
  endtask

  // The slice judges a gap across a carry out of bit 16 from the high time
  // bits that differ. Received re-epochs place three carries inside short
  // windows of one capture: into bit 17 alone, through bits 17 to 27, and
  // through bits 17 to 47. At each carry two slices record a word at every
  // edge across it and two stop some edges before it. Every write pointer is
  // read while the partial lines are still open, because a gap wrongly taken
  // as long flushes a line early and leaves the upload itself unchanged.
  task carry_windows(int trigger_slice, int post);
    localparam int CARRIES = 3;

    // The re-epoch loads the hub time about 7 edges after its last beat, so
    // LEAD puts the carry near edge 33 of a window that starts START edges
    // after that beat.
    localparam int START = 40;
    localparam int LEAD = 67;
    localparam int EARLIEST = 22;
    localparam int LATEST = 44;

    // A key record and 63 one-group records fill 13 lines and 23 bytes, so a
    // line flushed early anywhere from EARLIEST to LATEST leaves one line more
    // at the read. The 11 words of a slice that stops hold 22 bytes open.
    localparam int THROUGH_WORDS = 64;
    localparam int BEFORE_WORDS = 11;

    longint        carry [CARRIES] = '{48'h0000_0006_0000, 48'h0000_0800_0000, 48'h8000_0000_0000};
    bit [3:0]      through [CARRIES] = '{4'b0011, 4'b1100, 4'b0101};
    int            segment [CARRIES];
    longint        start_edge [CARRIES];
    longint        read_edge [CARRIES];
    int unsigned   wptr [CARRIES][4];
    longint        beat_edge;
    longint        trigger_edge;
    logic [63:0]   message;
    logic [63:0]   seen [$];
    record_t       records [$];
    bit            got;
    bit            complete;
    bit            frozen [4];
    streams_off();
    rearm();

    // trigger copies of the first capture go unchecked
    ltx_next = ltx_messages.size();

    // one window for each carry
    for (int w = 0; w < CARRIES; w++) begin
      int epoch;
      epoch = (2 + w) % 4;
      streams_off();
      link_send_one(link_message(MSG_REEPOCH, epoch, OTHER_HUB, carry[w] - LEAD), beat_edge);
      segment[w] = clock.add_segment(epoch);
      while (core_edge < beat_edge + START)
        tick();
      probe_segment = segment[w];
      for (int s = 0; s < 4; s++)
        burst_words[s] = through[w][s] ? THROUGH_WORDS : BEFORE_WORDS;
      streams_start(PROBE_BURST, w == 0);
      start_edge[w] = core_edge + 1;
      wait_core(THROUGH_WORDS + 20);
      read_edge[w] = core_edge;
      for (int s = 0; s < 4; s++)
        reg_read(status_addr(s, SST_WPTR), wptr[w][s]);
      ltx_take(200, message, got);
      check(got && msg_crc_good(message) && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == epoch &&
            msg_source(message) == OTHER_HUB, $sformatf("re-epoch below carry %0d forwarded as %s", w, msg_text(message)));
    end

    // freeze, drain and time each window from its first record
    streams(PROBE_OFF, 1);
    trigger_edge = core_edge + 5;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(trigger_slice, trigger_edge, marker_word(trigger_slice));
    wait_states(ST_FROZEN, 40, "slices freeze after the carry windows");
    streams(PROBE_OFF, 0);
    for (int s = 0; s < 4; s++) begin
      slices[s].cut(trigger_edge + post);
      frozen[s] = 1;
    end
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    collect_packet(40000, seen, complete);
    check(complete, $sformatf("carry upload: packet not finished (%0d beats)", seen.size()));
    decode_packet(seen, records);
    for (int w = 0; w < CARRIES; w++)
      void'(calibrate_from_packet(records, segment[w], 0));
    predict(frozen, 0, 1);
    compare_packet(seen, 1'b0, "carry upload");
    note($sformatf("carry upload: %0d beats, %0d records compared", seen.size(), expected_records.size()));

    // every carry inside its window, and the lines written by then
    for (int w = 0; w < CARRIES; w++) begin
      longint carry_edge;
      carry_edge = clock.edge_of(carry[w], segment[w]);
      note($sformatf("carry %0d: hub time 0x%012h at edge %0d of the window", w, carry[w], carry_edge - start_edge[w]));
      check(carry_edge - start_edge[w] >= EARLIEST && carry_edge - start_edge[w] <= LATEST,
            $sformatf("hub time 0x%012h reached at edge %0d of its window, outside edges %0d to %0d", carry[w],
                      carry_edge - start_edge[w], EARLIEST, LATEST));
      for (int s = 0; s < 4; s++)
        check_value(wptr[w][s], slices[s].lines_open_by_edge(clock, read_edge[w], segment[w]) % LINES,
                    $sformatf("slice %0d write pointer after the carry to 0x%012h", s, carry[w]));
    end
  endtask

  // ==========================================================================
  // Run: quiet gap
  // ==========================================================================

  // Two full-change words leave line 1 holding only the tail of the second
  // record. After a gap longer than the delta, full-change words run until
  // exactly 513 lines are written, so line 1 is the oldest line when the
  // buffer freezes and the merger must skip it. Slices 1 and 3 change one
  // group a word after the gap instead, because a key record differs from
  // a full-change record only in its line header, and the key that falls
  // due 32 lines after the last one must show in the upload.
  task run_quiet();
    localparam int POST = 100;
    localparam longint GAP = 66600;
    longint        first_edge;
    longint        resume_edge;
    longint        trigger_edge;
    int            words;
    int unsigned   data;
    slice_status_t status [4];
    bit            frozen [4];
    bring_up(1);
    write_post(POST);
    start_run();
    streams_start(PROBE_FULL, 1);
    first_edge = core_edge + 1;
    while (core_edge < first_edge + 1)
      tick();
    streams(PROBE_HOLD, 1);
    resume_edge = first_edge + 1 + GAP;

    // plan the run length on a scratch model
    words = 0;
    for (int count = 600; count < 640 && words == 0; count++) begin
      slice_model plan;
      hub_clock   times;
      plan = new(0);
      times = new();
      plan.add_word(first_edge, full_word(0, first_edge), 0, 1);
      plan.add_word(first_edge + 1, full_word(0, first_edge + 1), 0, 0);
      for (int k = 0; k < count; k++)
        plan.add_word(resume_edge + k, full_word(0, resume_edge + k), 0, 0);
      plan.cut(resume_edge + count - 1);
      plan.build(times);
      if (plan.lines_written == 513 && plan.lines[1][53] == 1'b0)
        words = count;
    end
    check(words > 0, "quiet run: no run length gives 513 lines");
    trigger_edge = resume_edge + words - 1 - POST;
    data = full_word(0, trigger_edge);
    check(data[15:0] != full_word(0, first_edge) && data[15:0] != full_word(0, first_edge + 1),
          "quiet run: trigger word is not unique");
    comparator(0, 0, data & 'hFFFF, 'hFFFF, 1'b1);

    // line 0 written, line 1 open until the delta saturates
    wait_core(100);
    for (int s = 0; s < 4; s++)
      reg_expect(status_addr(s, SST_WPTR), 1, $sformatf("slice %0d write pointer before the quiet flush", s));
    while (core_edge < first_edge + 1 + QUIET + 20)
      tick();
    for (int s = 0; s < 4; s++)
      reg_expect(status_addr(s, SST_WPTR), 2, $sformatf("slice %0d write pointer after the quiet flush", s));
    check(core_edge < resume_edge, "quiet run: write pointers read after the gap ended");
    while (core_edge < resume_edge - 1)
      tick();
    streams(PROBE_FULL, 1);
    for (int s = 1; s < 4; s += 2) begin
      burst_words[s] = 1 << 30;
      probe_mode[s] = PROBE_BURST;
    end
    wait_states(ST_FROZEN, 60, "slices freeze after the quiet gap");
    for (int s = 0; s < 4; s++) begin
      slices[s].cut(trigger_edge + POST);
      frozen[s] = 1;
    end
    calibrate_from_mark(0, trigger_edge, status);
    streams(PROBE_FULL, 0);
    predict(frozen, 0, 1);
    check(slices[0].wrap && slices[0].wptr == 1 && slices[0].lines[1][53] == 1'b0,
          $sformatf("quiet run: oldest line of slice 0 is not a tail-only line (%0d lines, %0d words, trigger at %0d, first %0d, resume %0d, log %0d to %0d)",
                    slices[0].lines_written, words, trigger_edge, first_edge, resume_edge, slices[0].log[0].cycle,
                    slices[0].log[slices[0].log.size() - 1].cycle));
    drain_and_compare(40000, "quiet upload");
  endtask

  // ==========================================================================
  // Run: upload back-pressure
  // ==========================================================================

  task run_axi();
    localparam int POST = 100;
    bit          frozen [4];
    int unsigned data;
    logic [63:0] seen [$];
    bit          complete;
    bring_up(1);
    write_post(POST);
    start_run();
    capture_on_slice3(POST);
    ready_mode = READY_BURSTY;
    ready_permille = 500;
    for (int s = 0; s < 4; s++)
      frozen[s] = 1;
    predict(frozen, 0, 1);

    // While the drain runs, a second drain, run low and a test request are
    // written. The drain goes on, every slice stays frozen, no test starts
    // and exactly one packet is sent.
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    reg_write(REG_CAP_CTRL, CAP_DRAIN);
    reg_write(REG_CAP_CTRL, CAP_BIST);
    reg_read(REG_CAP_STATUS, data);
    check_value(data & 'h6FF, 'h200 | all_states(ST_FROZEN), "CAP_STATUS after requests written in a drain");
    reg_write(REG_CAP_CTRL, CAP_RUN);
    collect_packet(60000, seen, complete);
    check(complete, "upload under back-pressure: packet not finished");
    compare_packet(seen, 1'b0, "upload under back-pressure");
    wait_core(300);
    check(up_beats.size() == 0, "a second packet after a drain written in a drain");
    reg_read(REG_CAP_STATUS, data);
    check_value(data & 'h6FF, 'h400 | all_states(ST_FROZEN), "CAP_STATUS after the drain");
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a test request in a drain");
    streams_off();
    drain_cut_by_rearm(0);

    // a second window, drained while a new capture replaces it
    capture_on_slice3(POST);
    streams(PROBE_FULL, 0);
    predict(frozen, 0, 1);
    drain_cut_by_rearm(1);
  endtask

  // Full change on every slice from 600 cycles on, frozen by a comparator of
  // slice 3 on the word 260 cycles after the start
  task capture_on_slice3(int post);
    localparam int LEAD = 260;
    longint        trigger_edge;
    longint        start_edge;
    slice_status_t status [4];
    int unsigned   data;
    start_edge = core_edge + 600;
    trigger_edge = start_edge + LEAD;
    data = full_word(3, trigger_edge);
    comparator(3, 0, data & 'hFFFF, 'hFFFF, 1'b1);
    while (core_edge < start_edge - 2)
      tick();
    streams_start(PROBE_FULL, 1);
    wait_states(ST_FROZEN, 40, "slices freeze on the local trigger");
    for (int s = 0; s < 4; s++)
      slices[s].cut(trigger_edge + post);
    calibrate_from_mark(0, trigger_edge, status);
  endtask

  // The buffers are drained again with the upload stalled, and a rearm in
  // the drain takes every slice out of FROZEN. The merger drops each slice
  // at its last whole record, so the packet holds a head of each slice's
  // records in merge order, every byte as the model has it, and a trailer
  // that counts them. With refreeze set, the upload stays stalled until the
  // output FIFO is full and the merger has stopped reading, and the slices
  // capture over the old window and freeze again before it resumes.
  task drain_cut_by_rearm(bit refreeze);
    logic [63:0] seen [$];
    record_t     records [$];
    record_t     sent [$];
    int          taken [4];
    int          listed [4];
    bit          complete;
    longint      beat_edge;
    ready_mode = READY_RANDOM;
    ready_permille = 0;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    if (refreeze)
      wait_core(4000);
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_REARM);
    if (refreeze) begin
      wait_core(600);
      link_send_one(link_message(MSG_TRIGGER, 0, OTHER_HUB, clock.hub(core_edge, 0) + 20), beat_edge);
      wait_states(ST_FROZEN, 20, "slices freeze again during the stalled drain");
    end
    ready_mode = READY_ALWAYS;
    collect_packet(20000, seen, complete);
    check(complete, "drain cut by a rearm: packet not finished");
    if (!complete)
      return;

    // Records that the packet should hold
    decode_packet(seen, records);
    taken = '{0, 0, 0, 0};
    foreach (records[i])
      taken[records[i].slice]++;
    listed = '{0, 0, 0, 0};
    foreach (expected_records[k]) begin
      int slice;
      slice = expected_records[k].slice;
      if (listed[slice] < taken[slice])
        sent.push_back(expected_records[k]);
      listed[slice]++;
    end
    check(records.size() < expected_records.size() / 2,
          $sformatf("drain cut by a rearm: %0d of %0d records uploaded", records.size(), expected_records.size()));
    note($sformatf("drain cut by a rearm: %0d, %0d, %0d and %0d records of the slices uploaded", taken[0], taken[1],
                   taken[2], taken[3]));

    compare_records(seen, sent, 1'b0, "drain cut by a rearm");
    if (!refreeze)
      wait_states(ST_CAPTURE, 10, "slices capture after the rearm");
  endtask

  // ==========================================================================
  // Run: memory test
  // ==========================================================================

  // Core edges from the take of a test request to the take of the first
  // BIST_STATUS read that sees the top done bit, as found on this RTL
  localparam int DONE_LEAD = 5127;
  localparam int DONE_ATTEMPTS = 6;

  // Ring frame taken by the register file at a planned core edge. The first
  // slot that is taken at or after that edge is chosen, and clk_core is held
  // for the whole periods in between while the frame goes out, so that the
  // request keeps its phase and is taken at the planned edge. The hold ends
  // long before the request rises, 9.5 ring periods after the first byte.
  // The slot is chosen 0.5 ns clear of the core edges, so that the period
  // measured for the hold, which may be 1 ps off, cannot bring the request
  // within the planning margin.
  task ring_take_at(longint take, logic [63:0] frame, output bit placed);
    real    start;
    real    period;
    longint planned;
    placed = 0;
    planned = -1;
    for (int move = 0; move < 8 && planned < take; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 2; choice < 80 && planned < take; choice++) begin
        start = ring_start_choice(choice);
        planned = core_edge_past(start + 9.5 * vif.ring_period, 0.5);
        if (planned >= 0)
          planned += 2;
      end

      // slots near the planned edge all within the margin: move the phase
      if (planned > take + 8)
        planned = -1;
    end
    if (planned < take)
      return;
    period = core_edge_at(core_edge) - core_edge_at(core_edge - 1);
    fork
      begin
        ring_wait_before(start);
        ring_send_now(frame, 8);
      end
      begin
        while ($realtime < start + 1.0)
          tick();
        if (planned > take)
          core_pause((planned - take) * period);
      end
    join
    placed = ring_take_edge(start) == take;
  endtask

  // A memory test requested by a ring write, and BIST_STATUS read by a frame
  // taken a given number of core edges after the write
  task timed_bist_status(int offset, output int unsigned data);
    real         start;
    longint      request_take;
    logic [63:0] reply;
    bit          placed;
    bit          got;
    request_take = -1;
    for (int move = 0; move < 3 && request_take < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && request_take < 0; choice++) begin
        start = ring_start_choice(choice);
        request_take = ring_take_edge(start);
      end
    end
    check(request_take >= 0, "no ring slot places the test request");
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_wait_before(start);
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_CAP_CTRL, CAP_BIST, ring_tag), 8);
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "timed test request not acknowledged");

    // status read at its planned edge
    while (core_edge < request_take + offset - 300)
      tick();
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_take_at(request_take + offset, ring_frame(OP_READ, 0, 0, 0, REG_BIST_STATUS, 0, ring_tag), placed);
    check(placed, $sformatf("no ring slot places the BIST_STATUS read %0d edges after the request", offset));
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "timed BIST_STATUS read not answered");
    data = frame_data(reply) & 'h3FF;
    note($sformatf("BIST_STATUS 0x%03h read %0d edges after the test request", data, offset));
  endtask

  // The slices take the test request one cycle after the top SRAMs, and
  // every test sets its done bit 5,124 edges after its start, so the slice
  // done bits follow the top's by exactly one edge. The read moves by one
  // edge a test until it meets the top done bit, because the edge at which
  // the top starts after the write is not specified.
  task bist_done_order();
    int unsigned seen [int];
    int          offset;
    int          first;
    offset = DONE_LEAD - 1;
    first = 0;
    for (int attempt = 0; attempt < DONE_ATTEMPTS && first == 0; attempt++) begin
      timed_bist_status(offset, seen[offset]);
      if (seen[offset][8] && seen.exists(offset - 1))
        first = offset;
      else if (seen[offset][8])
        offset--;
      else if (seen.exists(offset + 1))
        first = offset + 1;
      else
        offset++;
    end
    if (first == 0) begin
      fail($sformatf("top done bit not met in %0d timed reads", DONE_ATTEMPTS));
      return;
    end
    if (!seen.exists(first + 1))
      timed_bist_status(first + 1, seen[first + 1]);
    check_value(seen[first - 1], 0, "BIST_STATUS one edge before the top done bit is seen");
    check_value(seen[first], 'h100, "BIST_STATUS when the top done bit is first seen");
    check_value(seen[first + 1], 'h10F, "BIST_STATUS one edge after the top done bit is seen");
  endtask

  task run_bist();
    localparam int BIST_CYCLES = 5120;
    int unsigned   data;
    longint        start_edge;
    longint        second_edge;
    logic [63:0]   seen [$];
    bit            complete;
    longint        trigger_edge;
    slice_status_t status [4];
    bit            frozen [4];
    bring_up(1);
    wait_states(ST_IDLE, 2, "slices idle before the memory test");
    start_edge = core_edge;
    reg_write(REG_CAP_CTRL, CAP_BIST);
    reg_write(REG_CAP_CTRL, CAP_RUN);

    // rearm, drain and a second test request while the test runs
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_REARM);
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    second_edge = core_edge;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_BIST);
    check(core_edge - start_edge < BIST_CYCLES, "requests not written during the memory test");
    for (int poll = 0; poll < 80; poll++) begin
      reg_read(REG_BIST_STATUS, data);
      if (core_edge - start_edge < BIST_CYCLES)
        check_value(data & 'h10F, 0, $sformatf("BIST_STATUS done bits %0d cycles after the start", core_edge - start_edge));
      if ((data & 'h10F) == 'h10F)
        break;
    end
    check_value(data & 'h10F, 'h10F, "memory test finishes");
    check_value(data & 'h2F0, 0, "memory test fail bits");
    check(core_edge < second_edge + BIST_CYCLES,
          $sformatf("memory test restarted by a second request: done seen %0d cycles after it", core_edge - second_edge));

    // the rise of run and the rearm during the test were lost, and the drain
    // request was ignored
    wait_core(20);
    reg_read(REG_CAP_STATUS, data);
    check_value(data & 'hFF, 0, "slice states after run and rearm written during the memory test");
    check_value(data & 'hE00, 0, "CAP_STATUS drain bits after a drain written during the memory test");
    check(up_beats.size() == 0, "upload packet after a drain written during the memory test");
    reg_write(REG_CAP_CTRL, 0);

    // done bits of the slices and the top
    bist_done_order();

    // Power-down in a test. The top finishes its own, and the slices' test
    // is lost with their supply.
    reg_write(REG_CAP_CTRL, CAP_BIST);
    wait_core(600);
    reg_write(REG_PWR_CTRL, 0);
    reg_poll(REG_BIST_STATUS, 'h100, 'h100, 60, "top memory test after a power-down in the test", data);
    check_value(data & 'h3FF, 'h100, "BIST_STATUS after a power-down in the test");
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, "sequencer off after a power-down in the test", data);
    power_up();
    reg_expect(REG_BIST_STATUS, 'h100, "BIST_STATUS after the power-up that follows");

    // a capture after the test
    write_post(60);
    comparator(1, 3, {MARKER, 16'h0000}, 32'hFFFF_0000, 1'b1);
    start_run();
    for (int s = 0; s < 4; s++) begin
      change_permille[s] = 300;
      valid_permille[s] = 900;
    end
    streams_start(PROBE_RANDOM, 1);
    wait_core(150);

    // A test request while capturing runs on the top SRAMs alone. The probes
    // hold still meanwhile, to keep the window short.
    for (int s = 0; s < 4; s++)
      change_permille[s] = 0;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_BIST);
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a test request while capturing");
    reg_poll(REG_BIST_STATUS, 'h100, 'h100, 60, "top memory test while capturing", data);
    check_value(data & 'h3FF, 'h100, "BIST_STATUS after a test while capturing");
    wait_states(ST_CAPTURE, 1, "slices capture through a test request");
    for (int s = 0; s < 4; s++)
      change_permille[s] = 300;
    wait_core(150);
    freeze_on_marker(1, 5, 60, 0, trigger_edge, status);
    streams(PROBE_RANDOM, 0);
    for (int s = 0; s < 4; s++)
      frozen[s] = 1;
    predict(frozen, 0, 1);

    // drain and test requested together: the drain runs and no test starts
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN | CAP_BIST);
    reg_expect(REG_BIST_STATUS, 'h100, "BIST_STATUS after drain and test written together");
    collect_packet(20000, seen, complete);
    check(complete, "upload after the memory test: packet not finished");
    compare_packet(seen, 1'b0, "upload after the memory test");
    reg_expect(REG_BIST_STATUS, 'h100, "BIST_STATUS after the drain");

    // A post-trigger count of 7 puts the freeze time one or two edges after
    // the edge that registers the arm, so the arm is not late. The trigger
    // word is chosen so that the low two bits of its stamp take every value,
    // because the freeze compare carries out of them differently for each.
    write_post(7);
    for (int phase = 0; phase < 4; phase++) begin
      int lead;
      streams_off();
      rearm();
      streams_start(PROBE_FULL, 1);
      wait_core(40);
      lead = 5;
      while (clock.hub(core_edge + lead, 0) % 4 != phase)
        lead++;
      freeze_on_marker(1, lead, 7, 0, trigger_edge, status);
      streams(PROBE_FULL, 0);
      for (int s = 0; s < 4; s++)
        check(status[s].late == 0, $sformatf("slice %0d late after a post-trigger count of 7", s));
      predict(frozen, 0, 1);
      drain_and_compare(20000, $sformatf("upload of a window of 7 words after a stamp of %0d modulo 4", phase));
    end

    // Each comparator word alone: a mask on one 32-bit word picks exactly
    // one full-change word, so the arm carries that word's stamp only if
    // the value and mask words both reached the slice. Every comparator of
    // every slice is tried, and the slices take different words, so that
    // every word of every comparator is tried once. A write to another
    // comparator after the enable must leave the tried one as it is.
    reg_write(master_addr(1, CFG_ENABLES), 0);
    reg_write(master_addr(1, 7), 0);
    for (int step = 0; step < 4 * NUM_TRIGGERS; step++) begin
      int           slice;
      int           unit;
      int           word;
      longint       hit_edge;
      logic [127:0] target;
      slice = step % 4;
      unit = step / 4;
      word = (slice + 2 * unit) % 4;
      if (step == 0)
        write_post(2000);
      rearm();
      streams(PROBE_FULL, 0);
      hit_edge = core_edge + 1000;
      target = full_word(slice, hit_edge);
      reg_write(master_addr(slice, 8 * unit + word), target[32 * word +: 32]);
      reg_write(master_addr(slice, 8 * unit + 4 + word), 32'hFFFF_FFFF);
      reg_write(master_addr(slice, CFG_ENABLES), 1 << unit);
      if (NUM_TRIGGERS > 1)
        reg_write(master_addr(slice, 8 * ((unit + 1) % NUM_TRIGGERS) + word), 32'hFFFF_FFFF);
      check(core_edge < hit_edge, $sformatf("slice %0d comparator %0d written after its word", slice, unit));
      while (core_edge < hit_edge + 20)
        tick();
      expect_armed(clock.hub(hit_edge, 0), HUB, 1, $sformatf("slice %0d comparator %0d on word %0d", slice, unit, word));

      // A post-trigger count written while armed waits for the next arm
      if (step == 0) begin
        write_post(60000);
        check(core_edge < hit_edge + 2000, "post-trigger count written after the freeze time");
        wait_states(ST_FROZEN, 20, "slices freeze at the window of their arm");
      end
      reg_write(master_addr(slice, CFG_ENABLES), 0);
      reg_write(master_addr(slice, 8 * unit + 4 + word), 0);
    end
    streams_off();
  endtask

  // ==========================================================================
  // Run: register ring
  // ==========================================================================

  task ring_expect_frame(logic [63:0] frame, bit mapped, int unsigned read_value, string what);
    logic [63:0] reply;
    bit got;
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame[7:0] = ring_tag;
    ring_transact(frame, 400, reply, got);
    if (!got)
      fail($sformatf("%s: frame 0x%016h did not come back", what, frame));
    else
      check_value(reply, ring_expected(frame, mapped, read_value), what);
  endtask

  task run_ring();
    localparam int RELOAD_LEAD = 10;
    longint      good_edge;
    longint      take;
    longint      reply_edge;
    longint      acknowledged;
    real         start;
    int          latency;
    int unsigned reset_value;
    int unsigned writable;
    int unsigned data;
    int          unmapped [$] = '{'h0012, 'h003F, 'h0047, 'h0200, 'h8000, 'hFFFF};
    logic [63:0] reply;
    bit          got;

    // Frame spacing alone, for design copies whose crossings take longer
    if ($test$plusargs("spacing_only")) begin
      note($sformatf("frame spacing part alone, %0d ring cycles", ring_spacing));
      frame_spacing();
      return;
    end
    apply_resets();

    // Master words past the last comparator and past the post count
    if (NUM_TRIGGERS < 4) begin
      unmapped.push_back(master_addr(0, CFG_WORDS));
      unmapped.push_back(master_addr(2, 'h1F));
    end
    unmapped.push_back(master_addr(1, CFG_POST + 1));
    unmapped.push_back(master_addr(3, 'h3F));

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (int addr = 0; addr < 'h12; addr++)
      if (rw_register(addr, reset_value, writable))
        reg_expect(addr, reset_value, $sformatf("reset value of register 0x%04h", addr));
    reg_expect(REG_PWR_STATUS, 'h10, "PWR_STATUS after reset");
    reg_expect(REG_CAP_STATUS, 0, "CAP_STATUS after reset");
    reg_expect(REG_ARM_LO, 0, "ARM_LO after reset");
    reg_expect(REG_ARM_HI, 0, "ARM_HI after reset");
    reg_expect(REG_EPOCH, 0, "EPOCH after reset");
    reg_expect(REG_LINK_ERR, 0, "LINK_ERR after reset");
    reg_expect(REG_LINK_RETURNS, 0, "LINK_RETURNS after reset");
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after reset");
    reg_expect(REG_RING_STATUS, 0, "RING_STATUS after reset");
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 7; w++)
        reg_expect(status_addr(s, w), 0, $sformatf("slice %0d status word %0d with the clamps closed", s, w));
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < CFG_WORDS; w++)
        reg_expect(master_addr(s, w), 0, $sformatf("slice %0d configuration word %0d reset", s, w));
      reg_expect(master_addr(s, CFG_ENABLES), 0, $sformatf("slice %0d enables reset", s));
      reg_expect(master_addr(s, CFG_POST), 0, $sformatf("slice %0d post count reset", s));
    end

    // read back
    reg_write(REG_HUB_ID, 'hA);
    reg_expect(REG_HUB_ID, 'hA, "HUB_ID read back");
    reg_write(REG_LINK_CTRL, 7);
    reg_expect(REG_LINK_CTRL, 7, "LINK_CTRL read back");
    reg_write(REG_LINK_CTRL, 2);
    reg_write(REG_LINK_DELAY, 'hBEEF);
    reg_expect(REG_LINK_DELAY, 'hBEEF, "LINK_DELAY read back");
    reg_write(REG_LINK_DELAY, 0);
    reg_write(REG_CAP_CTRL, CAP_RUN);
    reg_expect(REG_CAP_CTRL, CAP_RUN, "CAP_CTRL.run read back");
    reg_write(REG_CAP_CTRL, 0);
    reg_expect(REG_CAP_CTRL, 0, "CAP_CTRL cleared");
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < CFG_WORDS; w++)
        reg_write(master_addr(s, w), 32'hC0DE_0000 ^ (s << 12) ^ (w * 32'h0101_0111));
      reg_write(master_addr(s, CFG_ENABLES), ~(32'd1 << s));
      reg_write(master_addr(s, CFG_POST), 32'h8765_4320 + s);
    end
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < CFG_WORDS; w++)
        reg_expect(master_addr(s, w), 32'hC0DE_0000 ^ (s << 12) ^ (w * 32'h0101_0111),
                   $sformatf("slice %0d configuration word %0d read back", s, w));
      reg_expect(master_addr(s, CFG_ENABLES), ~(32'd1 << s) & ((32'd1 << NUM_TRIGGERS) - 1),
                 $sformatf("slice %0d enables read back", s));
      reg_expect(master_addr(s, CFG_POST), 32'h8765_4320 + s, $sformatf("slice %0d post count read back", s));
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_EPOCH, 3);
    reg_expect(REG_EPOCH, 0, "EPOCH after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ring_expect_frame(ring_frame(OP_READ, 0, 0, 0, unmapped[i], 32'h1234_5678, 0), 0, 0,
                        $sformatf("read of unmapped 0x%04h", unmapped[i]));
      ring_expect_frame(ring_frame(OP_WRITE, 0, 0, 0, unmapped[i], 32'h1234_5678, 0), 0, 0,
                        $sformatf("write of unmapped 0x%04h", unmapped[i]));
    end

    // frames for other hubs pass with their hop count decremented
    for (int hop = 1; hop < 16; hop += 3) begin
      ring_expect_frame(ring_frame(OP_WRITE, 0, 0, hop, REG_HUB_ID, 9, 0), 1, 0,
                        $sformatf("write for the hub %0d along", hop));
      ring_expect_frame(ring_frame(OP_READ, 0, 0, hop, REG_ID, 32'hAAAA_5555, 0), 1, 0,
                        $sformatf("read for the hub %0d along", hop));
    end
    ring_expect_frame(ring_frame(OP_WRITE, 1, 0, 0, REG_HUB_ID, 9, 0), 1, 0, "write already done");
    ring_expect_frame(ring_frame(OP_READ, 1, 1, 0, REG_ID, 32'h0BAD_0BAD, 0), 1, 0, "read already done");
    ring_expect_frame(ring_frame(OP_NONE, 0, 0, 0, REG_HUB_ID, 9, 0), 1, 0, "frame with op 0");
    ring_expect_frame(ring_frame(OP_RSVD, 0, 0, 0, REG_HUB_ID, 9, 0), 1, 0, "frame with op 3");
    ring_expect_frame(ring_frame(OP_READ, 0, 0, 0, REG_HUB_ID, 0, 0), 1, 'hA, "read of HUB_ID");

    // a frame that arrives while the node holds one is dropped
    reg_expect(REG_RING_STATUS, 0, "RING_STATUS before a drop");
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_send_now(ring_frame(OP_READ, 0, 0, 0, REG_ID, 0, ring_tag), 8);
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_HUB_ID, 'hC, ring_tag ^ 8'h80), 8);
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_data(reply) == ID_VALUE && frame_done(reply), "first of two close frames");
    ring_receive(ring_tag ^ 8'h80, 100, reply, got);
    check(!got, "frame sent while the node was busy came back");
    reg_expect(REG_HUB_ID, 'hA, "HUB_ID after a dropped write");
    reg_expect(REG_RING_STATUS, 1, "RING_STATUS.dropped after a drop");
    check(ring_partial == 0, "partial frame on ring_out");

    // the master copy reaches the slices at power-up
    reg_write(REG_HUB_ID, HUB);
    for (int s = 0; s < 4; s++)
      reg_write(master_addr(s, CFG_ENABLES), 0);
    for (int w = 4; w < 8; w++)
      reg_write(master_addr(0, w), 0);

    // A ring write of the enables that the reload also writes, taken by the
    // register file RELOAD_LEAD cycles into RELOAD (pwr_good, 3 cycles to
    // RESET, 16 in RESET), and placed from the measured clock edges. The
    // held write is acknowledged at the next edge, as any access that does
    // not wait for the master copy, and reaches the slice once the reload
    // has ended.
    regulator_auto = 0;
    reg_write(REG_PWR_CTRL, 1);
    while (vif.pwr_off_req !== 1'b0)
      tick();
    ring_reply_latency(latency);
    take = -1;
    for (int move = 0; move < 3 && take < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && take < 0; choice++) begin
        start = ring_start_choice(choice);
        take = ring_take_edge(start);
        if (take >= 0 && take - RELOAD_LEAD - 16 - 3 <= core_edge + 2)
          take = -1;
      end
    end
    check(take >= 0, "no ring slot places the enables write in RELOAD");
    good_edge = take - RELOAD_LEAD - 16 - 3;
    ring_tag = (ring_tag + 1) & 8'hFF;
    fork
      begin
        ring_wait_before(start);
        ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, master_addr(0, CFG_ENABLES), 1, ring_tag), 8);
      end
      begin
        while (core_edge < good_edge - 1)
          tick();
        @(negedge vif.clk_core);
        vif.pwr_good = 1'b1;
        check_value(core_edge + 1, good_edge, "core edge that sees pwr_good rise");
      end
    join
    ring_receive_edge(ring_tag, 200, reply, got, reply_edge);
    check(got && frame_done(reply) && !frame_error(reply), "enables written during RELOAD not acknowledged");
    acknowledged = core_edge_past(ring_edge_at(reply_edge - latency - 1), 0.0);
    note($sformatf("enables written during RELOAD: taken at edge %0d, pwr_good seen at %0d, acknowledged after %0d",
                   take, good_edge, acknowledged));
    check(acknowledged <= take + 1 && core_edge_past(ring_edge_at(reply_edge - latency), 0.0) > take + 1,
          $sformatf("enables written during RELOAD acknowledged between edges %0d and %0d after the edge that took it",
                    acknowledged - take, core_edge_past(ring_edge_at(reply_edge - latency), 0.0) - take));
    regulator_auto = 1;
    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 10, "sequencer reaches ON", data);
    for (int s = 0; s < 4; s++)
      reg_expect(master_addr(s, CFG_POST), 32'h8765_4320 + s, $sformatf("slice %0d post count after power-up", s));
    reg_expect(master_addr(0, CFG_ENABLES), 1, "slice 0 enables written during RELOAD");

    // Comparator 0 of slice 0 has mask 0, so it arms on the first word only
    // if the ring's enable reached the slice after the reload's.
    reg_write(REG_CAP_CTRL, CAP_RUN);
    streams(PROBE_FULL, 0);
    wait_core(40);
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == 1, "comparator enabled during RELOAD does not arm");
    streams(PROBE_OFF, 0);
    reg_write(REG_CAP_CTRL, 0);

    // frames at the shortest spacing
    frame_spacing();
  endtask

  // ==========================================================================
  // Ring access across a core reset
  // ==========================================================================

  // rst_core_n is asserted after the execution edge of an access, in one of
  // the intervals that the ring edges after it mark out: interval 0 ends at
  // the first ring edge after the execution edge, and interval n lies between
  // ring edges n and n + 1. The assertion keeps 1 ns from the interval's ends
  // and 0.3 ns from any core edge.
  task reset_after_execute(logic [63:0] frame, int interval, real fraction, real hold,
                           output logic [63:0] sent, output logic [63:0] reply, output bit got);
    real    start;
    real    execute_time;
    real    low;
    real    high;
    real    at;
    longint execute;
    longint first_ring;
    longint near;
    got = 0;
    reply = 0;
    execute = -1;
    for (int move = 0; move < 4 && execute < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && execute < 0; choice++) begin
        start = ring_start_choice(choice);
        execute = ring_take_edge(start);
        if (execute >= 0) begin
          execute++;
          execute_time = core_edge_at(execute);
          first_ring = ring_edge_past(execute_time);
          if (first_ring < 0 || (interval == 0 && ring_edge_at(first_ring) - execute_time < 4.0))
            execute = -1;
        end
      end
    end
    if (execute < 0) begin
      fail("no ring slot places a core reset after an execution edge");
      return;
    end

    low = interval == 0 ? execute_time : ring_edge_at(first_ring + interval - 1);
    high = ring_edge_at(first_ring + interval);
    at = low + 1.0 + fraction * (high - low - 2.0);
    near = core_edge_past(at, 0.0);
    if (core_edge_at(near) - at < 0.3)
      at -= 0.5;
    else if (at - core_edge_at(near - 1) < 0.3)
      at += 0.5;

    ring_tag = (ring_tag + 1) & 8'hFF;
    sent = frame;
    sent[7:0] = ring_tag;
    fork
      begin
        ring_wait_before(start);
        ring_send_now(sent, 8);
      end
      begin
        #(at - $realtime);
        vif.rst_core_n = 1'b0;
        #(hold);
        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b1;
      end
    join
    check(time_of_edge(execute) > execute_time - 0.01 && time_of_edge(execute) < execute_time + 0.01,
          $sformatf("execution edge %0d at %0.3f ns, planned at %0.3f ns", execute, time_of_edge(execute),
                    execute_time));
    ring_receive(ring_tag, 200, reply, got);
  endtask

  // An ID read, an unmapped read and a LINK_DELAY write, each with rst_core_n
  // asserted in each interval up to the fourth ring edge after its execution
  // edge, early and late in the interval. Every read must come back with its
  // own result. A write is executed again after the reset only when the
  // reset came before the first ring edge, so that the node never saw its
  // acknowledge. The writes hold the reset for 100 ns or more, because a
  // shorter reset can end before the node has dropped a request that it has
  // already answered.
  task core_reset_sweep();
    localparam int UNMAPPED = 'h0012;
    real         fractions [2] = '{0.2, 0.8};
    real         holds [5] = '{60.0, 90.0, 120.0, 150.0, 180.0};
    int          attempt;
    logic [63:0] frame;
    logic [63:0] sent;
    logic [63:0] reply;
    bit          got;
    int unsigned data;
    string       what;
    attempt = 0;
    for (int interval = 0; interval < 4; interval++) begin
      for (int f = 0; f < 2; f++) begin
        what = $sformatf("core reset in interval %0d after the execution edge, at %0.1f", interval, fractions[f]);

        // read of ID
        frame = ring_frame(OP_READ, 0, 0, 0, REG_ID, 32'hA5A5_0F0F, 0);
        reset_after_execute(frame, interval, fractions[f], holds[attempt % 5], sent, reply, got);
        if (!got)
          fail($sformatf("ID read, %s, held %0.0f ns: no reply", what, holds[attempt % 5]));
        else
          check_value(reply, ring_expected(sent, 1, ID_VALUE),
                      $sformatf("ID read, %s, held %0.0f ns", what, holds[attempt % 5]));
        attempt++;

        // read of an unmapped address
        frame = ring_frame(OP_READ, 0, 0, 0, UNMAPPED, 32'h1234_5678, 0);
        reset_after_execute(frame, interval, fractions[f], holds[attempt % 5], sent, reply, got);
        if (!got)
          fail($sformatf("unmapped read, %s, held %0.0f ns: no reply", what, holds[attempt % 5]));
        else
          check_value(reply, ring_expected(sent, 0, 0),
                      $sformatf("unmapped read, %s, held %0.0f ns", what, holds[attempt % 5]));
        attempt++;

        // write of LINK_DELAY
        data = 'h100 * (interval + 1) + f + 1;
        frame = ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_DELAY, data, 0);
        reset_after_execute(frame, interval, fractions[f], 100.0 + 50.0 * f, sent, reply, got);
        if (!got)
          fail($sformatf("LINK_DELAY write, %s: no reply", what));
        else
          check_value(reply, ring_expected(sent, 1, 0), $sformatf("LINK_DELAY write, %s", what));
        reg_expect(REG_LINK_DELAY, interval == 0 ? data : 0,
                   $sformatf("LINK_DELAY after its write, %s", what));
      end
    end
    reg_expect(REG_RING_STATUS, 0, "RING_STATUS after the core resets");
  endtask

  // ==========================================================================
  // Frame spacing
  // ==========================================================================

  // Shortest frame spacing that the ring master may keep, in ring cycles
  int ring_spacing;
  localparam int SHORT_POST    = 16;

  // Call as ring_send_now returns from a frame: the next frame starts
  // ring_spacing ring cycles after it
  task ring_send_spaced(logic [63:0] frame);
    longint first_start;
    first_start = ring_last_start;
    repeat (ring_spacing - 9) @(negedge vif.clk_ring);
    ring_send_now(frame, 8);
    check_value(ring_last_start - first_start, ring_spacing, "ring cycles between two frame starts");
  endtask

  // A master access taken at each core edge of one turn of the master copy,
  // so that one of them waits longest for its word, each followed at the
  // spacing by a read of ID or by a frame for the next hub along
  task spacing_sweep(bit write, string state_name);
    localparam int TURN = 8 * NUM_TRIGGERS + 2;
    longint      base;
    longint      take;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] reply;
    bit          placed;
    bit          got;
    int unsigned value;
    string       what;
    base = core_edge;
    for (int phase = 0; phase < TURN; phase++) begin
      what = $sformatf("master %s in %s at phase %0d", write ? "write" : "read", state_name, phase);
      take = core_edge + 160;
      while ((take - base) % TURN != phase)
        take++;
      value = write ? 32'h0000_0100 + phase : 32'h5A5A_0000;
      ring_tag = (ring_tag + 1) & 8'hFF;
      first = ring_frame(write ? OP_WRITE : OP_READ, 0, 0, 0, master_addr(write ? 1 : 2, 5),
                         write ? value : 0, ring_tag);
      ring_tag = (ring_tag + 1) & 8'hFF;
      if (phase % 2 == 0)
        second = ring_frame(OP_READ, 0, 0, 0, REG_ID, 0, ring_tag);
      else
        second = ring_frame(OP_READ, 0, 0, 1, REG_ID, 32'h0BAD_CAFE, ring_tag);
      ring_take_at(take, first, placed);
      check(placed, $sformatf("%s: not taken at the planned core edge", what));
      ring_send_spaced(second);
      ring_receive(frame_tag(first), 200, reply, got);
      if (!got)
        fail($sformatf("%s: no reply", what));
      else
        check_value(reply, ring_expected(first, 1, value), what);
      ring_receive(frame_tag(second), 100, reply, got);
      if (!got)
        fail($sformatf("%s: the frame %0d ring cycles after it was lost", what, ring_spacing));
      else
        check_value(reply, ring_expected(second, 1, ID_VALUE),
                    $sformatf("%s: the frame %0d ring cycles after it", what, ring_spacing));
    end
    reg_expect(REG_RING_STATUS, 0, $sformatf("RING_STATUS after the master %ss in %s", write ? "write" : "read",
                                             state_name));
  endtask

  // A write of slice 0's post-trigger count that could execute a given number
  // of core edges after the edge that sees pwr_good rise (RESET is entered 3
  // edges and RELOAD 19 edges after it), and a read of ID at the spacing. The
  // count is then checked in the slice: slice 0 must stay ARMED on its long
  // count after a hit that freezes slice 1 on the short one.
  task held_write_attempt(int distance);
    int unsigned post;
    real         start;
    longint      take;
    longint      good_edge;
    logic [63:0] write_frame;
    logic [63:0] read_frame;
    logic [63:0] reply;
    bit          got;
    int unsigned data;
    string       what;
    what = $sformatf("post count written %0d edges after pwr_good", distance);
    post = 32'h0001_0000 + distance;
    reg_write(master_addr(0, CFG_POST), SHORT_POST);
    reg_write(REG_PWR_CTRL, 1);
    while (vif.pwr_off_req !== 1'b0)
      tick();

    take = -1;
    for (int move = 0; move < 3 && take < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && take < 0; choice++) begin
        start = ring_start_choice(choice);
        take = ring_take_edge(start);
        if (take >= 0 && take + 1 - distance <= core_edge + 2)
          take = -1;
      end
    end
    if (take < 0) begin
      fail($sformatf("%s: no ring slot places the write", what));
      return;
    end
    good_edge = take + 1 - distance;

    ring_tag = (ring_tag + 1) & 8'hFF;
    write_frame = ring_frame(OP_WRITE, 0, 0, 0, master_addr(0, CFG_POST), post, ring_tag);
    ring_tag = (ring_tag + 1) & 8'hFF;
    read_frame = ring_frame(OP_READ, 0, 0, 0, REG_ID, 0, ring_tag);
    fork
      begin
        ring_wait_before(start);
        ring_send_now(write_frame, 8);
        ring_send_spaced(read_frame);
      end
      begin
        while (core_edge < good_edge - 1)
          tick();
        @(negedge vif.clk_core);
        vif.pwr_good = 1'b1;
        check_value(core_edge + 1, good_edge, $sformatf("%s: core edge that sees pwr_good rise", what));
      end
    join
    ring_receive(frame_tag(write_frame), 200, reply, got);
    if (!got)
      fail($sformatf("%s: no reply to the write", what));
    else
      check_value(reply, ring_expected(write_frame, 1, 0), what);
    ring_receive(frame_tag(read_frame), 100, reply, got);
    if (!got)
      fail($sformatf("%s: ID read %0d ring cycles after the write was lost", what, ring_spacing));
    else
      check_value(reply, ring_expected(read_frame, 1, ID_VALUE),
                  $sformatf("%s: ID read %0d ring cycles after the write", what, ring_spacing));
    regulator_auto = 1;
    reg_expect(REG_RING_STATUS, 0, $sformatf("%s: RING_STATUS", what));
    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 10, $sformatf("%s: sequencer reaches ON", what), data);
    reg_expect(master_addr(0, CFG_POST), post, $sformatf("%s: master copy", what));

    // the count in the slice
    reg_write(REG_CAP_CTRL, CAP_RUN);
    streams(PROBE_FULL, 0);
    wait_core(40);
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == 1 && data[1:0] == ST_ARMED && data[3:2] == ST_FROZEN,
          $sformatf("%s: CAP_STATUS 0x%03h, slice 0 not ARMED on the written count", what, data));
    streams(PROBE_OFF, 0);
    reg_write(REG_CAP_CTRL, 0);

    reg_write(REG_PWR_CTRL, 0);
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, $sformatf("%s: sequencer reaches OFF", what), data);
    while (vif.pwr_good !== 1'b0)
      tick();
    regulator_auto = 0;
  endtask

  // Every register and RING_STATUS.dropped start from reset
  task frame_spacing();
    int distances [] = '{18, 20, 21, 22, 23, 24, 25, 35, 50, 65, 80};
    apply_resets();
    reg_write(REG_HUB_ID, HUB);
    comparator(0, 0, 0, 0, 1'b1);
    for (int s = 1; s < 4; s++)
      reg_write(master_addr(s, CFG_POST), SHORT_POST);
    reg_write(master_addr(2, 5), 32'h5A5A_0000);

    spacing_sweep(1'b1, "OFF");
    while (vif.pwr_good !== 1'b0)
      tick();
    regulator_auto = 0;
    foreach (distances[i])
      held_write_attempt(distances[i]);
    regulator_auto = 1;
    power_up();
    spacing_sweep(1'b0, "ON");
    spacing_sweep(1'b1, "ON");
  endtask

  // ==========================================================================
  // Run: trigger link
  // ==========================================================================

  task link_expect_forward(logic [63:0] message, string what);
    longint last_edge;
    link_send_one(message, last_edge);
    ltx_expect(message, 60, what);
  endtask

  task expect_armed(longint stamp, int source, bit local_flag, string what);
    int unsigned data;
    int unsigned high;
    longint      armed;
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == 1, {what, ": CAP_STATUS.armed clear"});
    read_arm(armed, high);
    check_value(armed, stamp, {what, ": armed stamp"});
    check_arm_high(high, arm_high(stamp, source, local_flag), what);
  endtask

  task expect_unarmed(string what);
    int unsigned data;
    int unsigned high;
    longint      armed;
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == 0, {what, ": CAP_STATUS.armed set"});
    read_arm(armed, high);
    check_value(armed, 0, {what, ": armed stamp"});
    check_arm_high(high, 0, what);
  endtask

  task run_link();
    logic [63:0]   messages [$];
    logic [63:0]   corrupt [$];
    longint        edges [$];
    longint        last_edge;
    longint        estimate;
    longint        received;
    longint        local_stamp;
    longint        local_edge;
    longint        later_edge;
    longint        mark_time [4];
    int unsigned   data;
    slice_status_t status;
    real           gap;
    int unsigned   high;
    int            meeting;

    // forwarding while the slices are off
    bring_up(0);
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0012_3456), "trigger forwarded while off");
    link_expect_forward(link_message(2, 1, 7, 48'hFEDC_BA98_7654), "type 2 forwarded");
    link_expect_forward(link_message(3, 2, 0, 48'h0000_0000_0001), "type 3 forwarded");
    expect_unarmed("trigger while off");

    // forwarding while on and idle, where nothing arms
    power_up();
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0100), "trigger forwarded while idle");
    expect_unarmed("trigger while idle");

    // CRC error and framing error
    messages.push_back(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0200));
    corrupt.push_back(64'h0000_0100_0000_0000);
    link_send(messages, corrupt, edges);
    ltx_expect_none(60, "message with a CRC error");
    corrupt.delete();
    link_send(messages, corrupt, edges, 5);
    ltx_expect_none(60, "message cut after five beats");
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0300), "message after a cut one");
    reg_read(REG_LINK_ERR, data);
    check_value(data[7:0], 1, "LINK_ERR CRC errors");
    check_value(data[15:8], 1, "LINK_ERR framing errors");
    check_value(data[23:16], 0, "LINK_ERR transmit drops");

    // received before local: the earlier local stamp re-arms and originates.
    // The 28 status reads before the local word take about 5,000 cycles on
    // the ring, so the received stamp and the window lie beyond them.
    write_post(10000);
    start_run();
    streams(PROBE_FULL, 0);
    link_expect_forward(link_message(MSG_TRIGGER, 2, OTHER_HUB, 48'h0000_0000_0400), "trigger of epoch 2");
    link_expect_forward(link_message(MSG_TRIGGER, 1, OTHER_HUB, 48'h0000_0000_0400), "trigger of epoch 1");
    expect_unarmed("triggers of other epochs");
    reg_read48(REG_TS_LO, estimate);
    received = estimate + 10000;
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, received), "received trigger forwarded");
    expect_armed(received, OTHER_HUB, 0, "received trigger");
    ltx_expect_none(10, "no message originated for a received trigger");
    for (int s = 0; s < 4; s++) begin
      read_slice_status(s, status);
      mark_time[s] = status.mark_time;
      check_value(status.state, ST_ARMED, $sformatf("slice %0d armed", s));
    end
    local_edge = core_edge + 1500;
    later_edge = local_edge + 300;
    comparator(1, 0, full_word(1, local_edge) & 'hFFFF, 'hFFFF, 1'b1);
    comparator(0, 0, full_word(0, later_edge) & 'hFFFF, 'hFFFF, 1'b1);
    while (core_edge < later_edge + 20)
      tick();
    read_arm(local_stamp, high);
    check_arm_high(high, arm_high(local_stamp, HUB, 1), "local trigger after a received one");
    clock.calibrate(0, local_stamp, local_edge);
    check(local_stamp < received && local_stamp > estimate,
          $sformatf("local trigger at edge %0d does not re-arm: armed stamp 0x%0h, received stamp 0x%0h, estimate 0x%0h",
                    local_edge, local_stamp, received, estimate));
    ltx_expect(link_message(MSG_TRIGGER, 0, HUB, local_stamp), 200, "originated trigger, copy 0");
    ltx_expect(link_message(MSG_TRIGGER, 0, HUB, local_stamp), 20, "originated trigger, copy 1");
    gap = ltx_time[ltx_next - 1] - ltx_time[ltx_next - 2];
    check(gap > 79.0 && gap < 81.0, $sformatf("copies %0.1f ns apart, not back to back", gap));
    ltx_expect_none(100, "no message for a later local hit");
    for (int s = 0; s < 4; s++) begin
      read_slice_status(s, status);
      check_value(status.mark_stamp, local_stamp, $sformatf("slice %0d mark stamp replaced", s));
      check_value(status.mark_time, mark_time[s], $sformatf("slice %0d mark time kept", s));
    end

    // equal, later and earlier received stamps
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp), "equal stamp forwarded");
    expect_armed(local_stamp, HUB, 1, "equal received stamp");
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp + 10), "later stamp forwarded");
    expect_armed(local_stamp, HUB, 1, "later received stamp");
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp - 5), "earlier stamp forwarded");
    expect_armed(local_stamp - 5, OTHER_HUB, 0, "earlier received stamp");
    ltx_expect_none(10, "no message originated for received stamps");

    // own messages come back
    messages.delete();
    messages.push_back(link_message(MSG_TRIGGER, 0, HUB, local_stamp));
    messages.push_back(link_message(MSG_TRIGGER, 0, HUB, local_stamp));
    link_send(messages, corrupt, edges);
    ltx_expect_none(60, "own messages returned");
    reg_expect(REG_LINK_RETURNS, 2, "LINK_RETURNS");
    expect_armed(local_stamp - 5, OTHER_HUB, 0, "own messages returned");

    // an own message with an earlier stamp is counted and does nothing else
    reg_read(REG_CAP_STATUS, data);
    check_value(data[7:0], all_states(ST_ARMED), "slice states before an earlier own message");
    messages.delete();
    messages.push_back(link_message(MSG_TRIGGER, 0, HUB, local_stamp - 50));
    link_send(messages, corrupt, edges);
    ltx_expect_none(60, "earlier own message returned");
    reg_expect(REG_LINK_RETURNS, 3, "LINK_RETURNS after an earlier own message");
    expect_armed(local_stamp - 5, OTHER_HUB, 0, "earlier own message returned");

    // local before received, with three copies
    write_post(3000);
    reg_write(REG_LINK_CTRL, 3);
    reg_write(master_addr(0, CFG_ENABLES), 0);
    reg_write(master_addr(1, CFG_ENABLES), 0);
    rearm();
    expect_unarmed("after rearm");
    local_edge = core_edge + 800;
    comparator(2, 0, full_word(2, local_edge) & 'hFFFF, 'hFFFF, 1'b1);
    while (core_edge < local_edge + 20)
      tick();
    local_stamp = clock.hub(local_edge, 0);
    expect_armed(local_stamp, HUB, 1, "local trigger");
    for (int copy = 0; copy < 3; copy++)
      ltx_expect(link_message(MSG_TRIGGER, 0, HUB, local_stamp), 200, $sformatf("originated trigger, copy %0d of 3", copy));
    gap = ltx_time[ltx_next - 1] - ltx_time[ltx_next - 3];
    check(gap > 159.0 && gap < 161.0, $sformatf("three copies over %0.1f ns, not back to back", gap));
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp + 20), "later stamp after a local arm");
    expect_armed(local_stamp, HUB, 1, "later stamp after a local arm");

    // two copies from another hub, back to back
    messages.delete();
    messages.push_back(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp - 3));
    messages.push_back(link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp - 3));
    link_send(messages, corrupt, edges);
    ltx_expect(messages[0], 60, "first copy forwarded");
    ltx_expect(messages[1], 60, "second copy forwarded");
    expect_armed(local_stamp - 3, OTHER_HUB, 0, "copies from another hub");
    ltx_expect_none(10, "no message originated for received copies");

    // forwarding while frozen
    wait_states(ST_FROZEN, 40, "slices freeze");
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0010), "trigger forwarded while frozen");
    expect_armed(local_stamp - 3, OTHER_HUB, 0, "trigger while frozen");

    // a freeze time that wraps past 2^48 has already passed
    write_post('h200);
    rearm();
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'hFFFF_FFFF_FF00), "trigger whose freeze time wraps");
    wait_states(ST_FROZEN, 40, "slices freeze at once when the freeze time wraps");
    reg_read(REG_CAP_STATUS, data);
    check_value(data[15:12], 'hF, "late flags after an arm whose freeze time wraps");
    reg_read(REG_LINK_ERR, data);
    check_value(data, 32'h0000_0101, "LINK_ERR at the end");
    check(ltx_fragments == 0, "cut message on ltx");

    // requests that meet in one cycle
    reg_write(REG_LINK_CTRL, 1);
    write_post('h200);
    trigger_sweeps();
    clear_sweep(meeting);
    freeze_sweep(meeting);
    check(ltx_fragments == 0, "cut message on ltx after the meeting sweeps");
  endtask

  // ==========================================================================
  // Meeting sweeps
  // ==========================================================================

  // The ports cannot name the cycle in which two requests reach the hub, so
  // each case is repeated with one request moved by one cycle at a time,
  // across the cycle in which they meet. The other request is a link message
  // or a ring frame started at a planned edge of its own clock. Its crossing
  // takes a fixed number of core edges from the first core edge after the
  // link edge that writes it into the receive FIFO, or after the ring edge
  // that raises its request. That core edge is predicted from the measured
  // edges of the clocks, so the distance between the two requests at the hub
  // moves by exactly one cycle per attempt at any ratio and phase.

  localparam int  LOCAL_LEAD   = -1;
  localparam int  CLEAR_LEAD   = 0;
  localparam int  FREEZE_LEAD  = 4;
  localparam int  SWEEP        = 4;
  localparam real SWEEP_AHEAD  = 3000.0;
  localparam real SWEEP_MARGIN = 0.5;

  // Core edge n, past or predicted from the last two edges
  function real edge_at(longint n);
    if (n <= core_edge)
      return edge_time[n - 1];
    return edge_time[core_edge - 1] + (n - core_edge) * (edge_time[core_edge - 1] - edge_time[core_edge - 2]);
  endfunction

  // Index of the first core edge after a time
  function longint edge_after(real at);
    longint cycle;
    cycle = core_edge;
    while (cycle > 1 && edge_at(cycle - 1) > at)
      cycle--;
    while (edge_at(cycle) <= at)
      cycle++;
    return cycle;
  endfunction

  // First core edge after a crossing edge, or 0 where a core edge lies within
  // the margin of it
  function longint crossing_edge(real at);
    longint cycle;
    cycle = edge_after(at);
    if (edge_at(cycle) - at < SWEEP_MARGIN || at - edge_at(cycle - 1) < SWEEP_MARGIN)
      return 0;
    return cycle;
  endfunction

  // Messages sent on the link within a number of link cycles
  task ltx_gather(int cycles, output logic [63:0] messages [$]);
    logic [63:0] message;
    bit          got;
    messages.delete();
    forever begin
      ltx_take(cycles, message, got);
      if (!got)
        return;
      messages.push_back(message);
    end
  endtask

  // Falling edge of clk_lnk or clk_ring, some time ahead, at which a message
  // or frame starts, and the first core edge after the edge of the same
  // clock at which it crosses. Where four edges in turn cross within the
  // margin of a core edge, clk_core is held for 2 ns and the plan is made
  // again. Near a clk_core period of 50/6 ns the ring edges keep their phase
  // to clk_core for many microseconds, and only the hold moves them apart.
  task crossing_plan(real last_rise, real period, real delay, real ahead, output real start, output longint base);
    forever begin
      start = last_rise + period * ($ceil(($realtime + ahead - last_rise) / period) + 0.5);
      for (int step = 0; step < 4; step++) begin
        base = crossing_edge(start + delay);
        if (base != 0)
          return;
        start += period;
      end
      core_pause(2.0);
    end
  endtask

  // A link message enters the receive FIFO at the link edge 8.5 periods
  // after its first beat is driven
  task link_plan(real ahead, output real start, output longint base);
    crossing_plan(link_time[1], vif.lnk_period, 8.5 * vif.lnk_period, ahead, start, base);
  endtask

  // First beat driven at a planned link falling edge
  task link_send_at(logic [63:0] message, real start, string what);
    longint last_edge;
    do
      @(negedge vif.clk_lnk);
    while ($realtime + 1.5 * vif.lnk_period < start);
    check($realtime + vif.lnk_period - start < 0.1 && start - $realtime - vif.lnk_period < 0.1,
          {what, ": message planned too late for its link edge"});
    link_send_one(message, last_edge);
  endtask

  // A local hit on slice 2 and a received trigger whose stamp is the local
  // stamp plus delta
  task trigger_meeting(int delta, int offset, output longint armed, output longint mark_time,
                       output bit originated, output bit forward_first, output int unsigned fields);
    real          start;
    longint       base;
    longint       word_edge;
    longint       local_stamp;
    logic [63:0]  message;
    logic [63:0]  sent [$];
    streams_off();
    rearm();
    streams(PROBE_FULL, 0);
    link_plan(SWEEP_AHEAD, start, base);
    word_edge = base + LOCAL_LEAD + offset;
    local_stamp = clock.hub(word_edge, 0);
    reg_write(master_addr(2, 0), full_word(2, word_edge) & 'hFFFF);
    message = link_message(MSG_TRIGGER, 0, OTHER_HUB, local_stamp + delta);
    link_send_at(message, start, "meeting sweep");
    ltx_gather(100, sent);
    originated = 0;
    forward_first = sent.size() > 0 && sent[0] == message;
    foreach (sent[i])
      if (sent[i] == link_message(MSG_TRIGGER, 0, HUB, local_stamp))
        originated = 1;
      else if (sent[i] != message)
        fail($sformatf("meeting sweep: unexpected message %s", msg_text(sent[i])));
    read_arm(armed, fields);
    fields = fields >> 16;
    reg_read48(status_addr(0, SST_MARK_TIME), mark_time);
    armed -= local_stamp;
    mark_time -= local_stamp;
  endtask

  // A ring frame raises its request at the ring edge 9.5 periods after its
  // first byte is driven
  task timed_rearm_plan(output real start, output longint base);
    crossing_plan(ring_time[1], vif.ring_period, 9.5 * vif.ring_period, SWEEP_AHEAD, start, base);
  endtask

  task timed_rearm(real start);
    logic [63:0] reply;
    bit          got;
    while (ring_edge - ring_last_start < 26)
      @(negedge vif.clk_ring);
    do
      @(negedge vif.clk_ring);
    while ($realtime + 1.5 * vif.ring_period < start);
    check($realtime + vif.ring_period - start < 0.1 && start - $realtime - vif.ring_period < 0.1,
          "meeting sweep: ring busy when the rearm was due");
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_CAP_CTRL, CAP_RUN | CAP_REARM, ring_tag), 8);
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "meeting sweep: timed rearm not acknowledged");
  endtask

  // A rearm swept across a local trigger. A trigger before the clear arms
  // and originates a message, and the clear then takes the armed stamp. One
  // in the same cycle must do neither, and one after it arms. The sweep must
  // show exactly one attempt of the middle kind, between the other two, and
  // returns its offset.
  task clear_sweep(output int meeting);
    string  kinds;
    string  expected;
    int     middle;
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      real          start;
      longint       base;
      longint       word_edge;
      logic [63:0]  sent [$];
      bit           originated;
      int unsigned  data;
      streams_off();
      rearm();
      streams(PROBE_FULL, 0);
      timed_rearm_plan(start, base);
      word_edge = base + CLEAR_LEAD + offset;
      reg_write(master_addr(2, 0), full_word(2, word_edge) & 'hFFFF);
      timed_rearm(start);
      ltx_gather(100, sent);
      originated = 0;
      foreach (sent[i])
        if (sent[i] == link_message(MSG_TRIGGER, 0, HUB, clock.hub(word_edge, 0)))
          originated = 1;
        else
          fail($sformatf("clear sweep: unexpected message %s", msg_text(sent[i])));
      reg_read(REG_CAP_STATUS, data);
      if (!data[8] && originated)
        kinds = {kinds, "b"};
      else if (!data[8] && !originated)
        kinds = {kinds, "m"};
      else if (data[8] && originated)
        kinds = {kinds, "a"};
      else
        kinds = {kinds, "?"};
    end
    note($sformatf("clear sweep: %s (b before the clear, m meeting it, a after it)", kinds));
    middle = -1;
    for (int i = 0; i < kinds.len(); i++)
      if (kinds[i] == "m" && middle < 0)
        middle = i;
    expected = "";
    for (int i = 0; i < kinds.len(); i++)
      expected = {expected, i < middle ? "b" : i == middle ? "m" : "a"};
    check(middle > 0 && middle < kinds.len() - 1 && kinds == expected,
          $sformatf("clear sweep: outcomes %s, expected one meeting between triggers before and after the clear", kinds));
    meeting = middle > 0 ? middle - SWEEP : 0;
  endtask

  // A rearm swept across the freeze edge of an armed window. Whatever the
  // order, the rearm must leave every slice capturing with an empty buffer,
  // no mark, no late flag and the hub unarmed. The ports do not show which
  // attempt met the freeze edge, so the sweep is centred on the rearm's
  // latency as the clear sweep found it.
  task freeze_sweep(int meeting);
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      real          start;
      longint       base;
      longint       freeze_edge;
      int unsigned  data;
      streams_off();
      rearm();
      streams(PROBE_FULL, 0);
      timed_rearm_plan(start, base);
      freeze_edge = base + FREEZE_LEAD + meeting + offset;
      link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, clock.hub(freeze_edge, 0) - 'h200),
                          "trigger for the freeze sweep");
      timed_rearm(start);
      wait_core(20);
      reg_read(REG_CAP_STATUS, data);
      check_value(data & 'hF1FF, all_states(ST_CAPTURE),
                  $sformatf("CAP_STATUS after a rearm %0d cycles from the freeze edge", -offset));
      reg_expect(status_addr(1, SST_MARK_STAMP), 0, $sformatf("slice 1 mark after a rearm %0d cycles from the freeze edge",
                                                             -offset));
    end
  endtask

  // A local trigger and a received one are swept across each other at three
  // stamp orders. With the local stamp earlier the mark time keeps its
  // distance to the local stamp until the received trigger comes first,
  // which finds the last offset at which the local one is not later, the
  // cycle in which both reach the hub. There the forwarded message must leave
  // before the originated one, the earlier stamp must win, and an equal pair
  // must count as received, so that no message is originated.
  task trigger_sweeps();
    longint armed [3][2*SWEEP+1];
    longint mark [3][2*SWEEP+1];
    bit     originated [3][2*SWEEP+1];
    bit     forward_first [3][2*SWEEP+1];
    int unsigned fields [3][2*SWEEP+1];
    int     meet;
    for (int order = 0; order < 3; order++)
      for (int offset = -SWEEP; offset <= SWEEP; offset++)
        trigger_meeting(1 - order, offset, armed[order][offset + SWEEP], mark[order][offset + SWEEP],
                        originated[order][offset + SWEEP], forward_first[order][offset + SWEEP],
                        fields[order][offset + SWEEP]);
    meet = 0;
    while (meet < 2 * SWEEP && mark[0][meet + 1] == mark[0][0])
      meet++;
    note($sformatf("meeting sweep: local and received triggers meet at offset %0d", meet - SWEEP));
    check(meet > 0 && meet < 2 * SWEEP, "meeting sweep: the triggers never meet inside the sweep");
    for (int i = 0; i <= 2 * SWEEP; i++) begin
      string at;
      at = $sformatf("meeting sweep at offset %0d, %0d from the meeting", i - SWEEP, i - meet);
      check_value(armed[0][i], 0, {at, ": armed stamp with the local stamp earlier"});
      check(originated[0][i], {at, ": no message originated with the local stamp earlier"});
      check(forward_first[0][i] == (i >= meet), {at, ": order of the forwarded and originated messages"});
      check_value(mark[0][i], mark[0][0] - (i > meet ? i - meet : 0), {at, ": mark time after the local stamp"});
      check_value(armed[1][i], 0, {at, ": armed stamp with equal stamps"});
      check(originated[1][i] == (i < meet), {at, ": equal stamps and the messages originated"});
      check_value(armed[2][i], -1, {at, ": armed stamp with the received stamp earlier"});
      check(originated[2][i] == (i < meet), {at, ": received stamp earlier and the messages originated"});
      check_arm_high(fields[0][i] << 16, arm_high(0, HUB, 1), {at, ", local stamp earlier"});
      check_arm_high(fields[1][i] << 16, arm_high(0, i < meet ? HUB : OTHER_HUB, i < meet), {at, ", equal stamps"});
      check_arm_high(fields[2][i] << 16, arm_high(0, OTHER_HUB, 0), {at, ", received stamp earlier"});
    end
  endtask

  // ==========================================================================
  // Crossing plans
  // ==========================================================================

  // A request that crosses into clk_core is placed from the measured edge
  // times of both clocks. A synchroniser takes exactly two edges in
  // simulation, so the core edge that sees a crossing is known whenever no
  // core edge lies within PLAN_MARGIN of the edge that launches it.

  localparam real PLAN_MARGIN = 0.2;

  // Core edge n, past or predicted from the last period
  function real core_edge_at(longint n);
    real period;
    if (n <= core_edge)
      return edge_time[n - 1];
    period = edge_time[core_edge - 1] - edge_time[core_edge - 2];
    return edge_time[core_edge - 1] + (n - core_edge) * period;
  endfunction

  // First core edge after a time, or -1 where a core edge lies within the margin
  function longint core_edge_past(real at, real margin = PLAN_MARGIN);
    longint n;
    n = core_edge;
    while (n > 2 && core_edge_at(n - 1) > at)
      n--;
    while (core_edge_at(n) <= at)
      n++;
    if (core_edge_at(n) - at < margin || (n > 1 && at - core_edge_at(n - 1) < margin))
      return -1;
    return n;
  endfunction

  // Rising edge k of clk_ring, past or predicted
  function real ring_edge_at(longint k);
    return ring_time[1] + (k - ring_edge) * vif.ring_period;
  endfunction

  // First ring edge after a time, or -1 where one lies within the margin
  function longint ring_edge_past(real at);
    longint k;
    k = ring_edge + longint'($ceil((at - ring_time[1]) / vif.ring_period));
    while (ring_edge_at(k) <= at)
      k++;
    if (ring_edge_at(k) - at < PLAN_MARGIN || at - ring_edge_at(k - 1) < PLAN_MARGIN)
      return -1;
    return k;
  endfunction

  // Falling ring edge number choice among those at which a new frame may
  // start, at least 26 ring cycles after the last one
  function real ring_start_choice(int choice);
    longint k;
    k = ring_edge;
    if (k < ring_last_start + 27)
      k = ring_last_start + 27;
    while (ring_edge_at(k) + vif.ring_period / 2.0 < $realtime + 0.1)
      k++;
    return ring_edge_at(k + choice) + vif.ring_period / 2.0;
  endfunction

  // Core edge at which the register file takes a frame started at a falling
  // ring edge: the request rises at the second ring edge after the one that
  // takes the last byte, and the access is taken at the third core edge
  // after that
  function longint ring_take_edge(real start);
    longint first;
    first = core_edge_past(start + 9.5 * vif.ring_period);
    return first < 0 ? -1 : first + 2;
  endfunction

  // Core edge that takes message number index of a burst whose first beat is
  // driven at a falling link edge: the third after the link edge that writes
  // it into the receive FIFO
  function longint link_take_edge(real start, int index);
    longint first;
    first = core_edge_past(start + (8 * index + 8.5) * vif.lnk_period);
    return first < 0 ? -1 : first + 2;
  endfunction

  // Falling link edge from which a burst's first message is taken at a given
  // core edge, or -1 where no link edge fits
  function real link_start_for(longint take);
    real low;
    real high;
    real entry;
    low = core_edge_at(take - 3) + PLAN_MARGIN;
    high = core_edge_at(take - 2) - PLAN_MARGIN;
    entry = link_time[1] + vif.lnk_period * $ceil((low - link_time[1]) / vif.lnk_period);
    if (entry > high)
      return -1.0;
    return entry - 8.5 * vif.lnk_period;
  endfunction

  // Where the edges as they run cannot place a plan, clk_core or clk_lnk is
  // held low to move its phase against the other clocks, and the plan is
  // made again. The two holds differ in length, so that one of each also
  // moves clk_lnk against clk_ring. Nothing may be in flight across the
  // clock that is held.
  task phase_move(bit core_clock);
    if (core_clock) begin
      vif.core_hold = 1'b1;
      @(negedge vif.clk_core);
      #1.3;
      vif.core_hold = 1'b0;
      wait_core(3);
    end else begin
      vif.lnk_hold = 1'b1;
      @(negedge vif.clk_lnk);
      #2.9;
      vif.lnk_hold = 1'b0;
      repeat (2) @(posedge vif.clk_lnk);
      #0.01;
    end
  endtask

  // Return at the falling edge before a planned one, so that the next falling
  // edge is the planned one
  task ring_wait_before(real start);
    while ($realtime + vif.ring_period < start - 0.1)
      @(negedge vif.clk_ring);
    check(start - $realtime > 0.1 && start - $realtime < vif.ring_period + 0.1,
          $sformatf("ring frame planned at %0.3f ns reached at %0.3f ns", start, $realtime));
  endtask

  task link_wait_before(real start);
    while ($realtime + vif.lnk_period < start - 0.1)
      @(negedge vif.clk_lnk);
    check(start - $realtime > 0.1 && start - $realtime < vif.lnk_period + 0.1,
          $sformatf("link burst planned at %0.3f ns reached at %0.3f ns", start, $realtime));
  endtask

  // Wait for the frame with a tag, and give the ring edge that took its last byte
  task ring_receive_edge(int tag, int timeout, output logic [63:0] frame, output bit got, output longint last_edge);
    got = 0;
    frame = 0;
    last_edge = -1;
    for (int cycle = 0; cycle < timeout && !got; cycle++) begin
      foreach (ring_frames[i])
        if (frame_tag(ring_frames[i]) == tag) begin
          frame = ring_frames[i];
          ring_frames.delete(i);
          got = 1;
          break;
        end
      if (got && cycle == 0)
        fail($sformatf("ring frame with tag %0d came back before it was awaited", tag));
      if (got)
        last_edge = ring_edge;
      else begin
        @(posedge vif.clk_ring);
        #0.01;
      end
    end
  endtask

  // Ring edges from the acknowledge of an access to the last byte of its
  // reply. A HUB_ID write is executed, and acknowledged, at the core edge
  // after the one that takes it.
  task ring_reply_latency(output int latency);
    real         start;
    longint      take;
    longint      seen;
    longint      last_edge;
    logic [63:0] reply;
    bit          got;
    seen = -1;
    for (int move = 0; move < 3 && seen < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && seen < 0; choice++) begin
        start = ring_start_choice(choice);
        take = ring_take_edge(start);
        if (take >= 0)
          seen = ring_edge_past(core_edge_at(take + 1));
      end
    end
    check(seen >= 0, "no ring slot places the acknowledge clear of a ring edge");
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_wait_before(start);
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_HUB_ID, HUB, ring_tag), 8);
    ring_receive_edge(ring_tag, 200, reply, got, last_edge);
    check(got && frame_done(reply) && !frame_error(reply), "HUB_ID write for the reply latency not acknowledged");
    latency = last_edge - seen;
    note($sformatf("ring reply: last byte %0d ring edges after the edge that sees the acknowledge", latency));
  endtask

  // ==========================================================================
  // Run: re-epoch
  // ==========================================================================

  // Originated re-epoch copies, whose stamps lie within a window of hub time
  task expect_reepoch_copies(int copies, int epoch, longint low, longint high, string what);
    for (int copy = 0; copy < copies; copy++) begin
      logic [63:0] message;
      bit          got;
      ltx_take(400, message, got);
      if (!got) begin
        fail($sformatf("%s: copy %0d not sent", what, copy));
        return;
      end
      check(msg_crc_good(message) && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == epoch &&
            msg_source(message) == HUB, $sformatf("%s: copy %0d is %s", what, copy, msg_text(message)));
      check(msg_stamp(message) >= low && msg_stamp(message) <= high,
            $sformatf("%s: copy %0d stamp %0d outside %0d to %0d", what, copy, msg_stamp(message), low, high));
    end
  endtask

  // REEPOCH sweep
  // The fourteen attempts leave the hub in epoch 2, so that the window's
  // records of epoch 0 and of the last epoch keep their epoch age in the
  // upload.
  localparam int REEPOCH_FIRST    = -3;
  localparam int REEPOCH_ATTEMPTS = 14;
  localparam int REEPOCH_BURST    = 3;

  task run_reepoch();
    localparam int     POST = 300;
    localparam int     DELAY = 100;
    localparam longint TIME1 = 48'h0000_0100_0000;
    localparam longint TIME2 = 48'h0000_0000_2000;
    localparam longint TIME3 = 48'h0000_0200_0000;
    localparam longint TIME4 = 48'h0000_0300_0000;
    localparam longint TIME5 = 48'h0000_0040_0000;
    localparam longint TIME6 = 48'h0000_0500_0000;
    localparam int     WINDOW = 24000;
    localparam int     BURST = REEPOCH_BURST;
    logic [63:0]   burst [$];
    longint        burst_take [REEPOCH_ATTEMPTS][BURST];
    longint        load_after [REEPOCH_ATTEMPTS];
    longint        value;
    longint        last_value;
    longint        chained;
    logic [63:0]   corrupt [$];
    longint        edges [$];
    logic [63:0]   reply;
    longint        mark_stamp [4];
    int            hub_epoch;
    int            segment [7];
    longint        write_low [6];
    longint        write_high [6];
    longint        trigger_edge;
    longint        beat_edge;
    longint        resend_edge;
    longint        stamp;
    longint        armed;
    logic [63:0]   forwarded [2];
    logic [63:0]   originated [2];
    logic [63:0]   message;
    logic [63:0]   seen [$];
    record_t       records [$];
    bit            got;
    bit            complete;
    bit            frozen [4];
    int unsigned   data;
    int unsigned   high;
    slice_status_t status [4];
    bring_up(1);
    reg_write(REG_LINK_DELAY, DELAY);

    // while idle
    write_low[1] = core_edge;
    reg_write(REG_REEPOCH, TIME1);
    write_high[1] = core_edge;
    segment[1] = clock.add_segment(1);
    probe_segment = segment[1];
    reg_expect(REG_EPOCH, 1, "EPOCH after a re-epoch while idle");
    expect_reepoch_copies(2, 1, TIME1, TIME1 + write_high[1] - write_low[1], "re-epoch while idle");

    // while capturing: time goes back
    write_post(POST);
    comparator(0, 3, {MARKER, 16'h0000}, 32'hFFFF_0000, 1'b1);
    start_run();
    streams_start(PROBE_FULL, 1);
    wait_core(100);
    streams_off();
    write_low[2] = core_edge;
    reg_write(REG_REEPOCH, TIME2);
    write_high[2] = core_edge;
    segment[2] = clock.add_segment(2);
    expect_reepoch_copies(2, 2, TIME2, TIME2 + write_high[2] - write_low[2], "re-epoch while capturing");
    wait_core(30);
    probe_segment = segment[2];
    streams_start(PROBE_FULL, 0);
    wait_core(80);

    // while armed: a received re-epoch moves time forward
    trigger_edge = core_edge + 20;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(0, trigger_edge, marker_word(0));
    while (core_edge < trigger_edge + 14)
      tick();
    streams_off();
    for (int copy = 0; copy < 2; copy++) begin
      ltx_take(200, originated[copy], got);
      check(got && msg_crc_good(originated[copy]) && msg_kind(originated[copy]) == MSG_TRIGGER &&
            msg_epoch(originated[copy]) == 2 && msg_source(originated[copy]) == HUB,
            $sformatf("trigger copy %0d in epoch 2 is %s", copy, msg_text(originated[copy])));
    end
    link_send_one(link_message(MSG_REEPOCH, 3, OTHER_HUB, TIME3), beat_edge);
    segment[3] = clock.add_segment(3);
    ltx_take(60, forwarded[0], got);
    check(got, "received re-epoch not forwarded");
    wait_core(40);
    probe_segment = segment[3];
    streams_start(PROBE_FULL, 0);

    // the same re-epoch again is forwarded and not applied
    wait_core(60);
    link_send_one(link_message(MSG_REEPOCH, 3, OTHER_HUB, TIME3), resend_edge);
    ltx_take(60, forwarded[1], got);
    check(got, "resent re-epoch not forwarded");
    wait_states(ST_FROZEN, 40, "slices freeze after the re-epochs");
    for (int s = 0; s < 4; s++) begin
      slices[s].cut(trigger_edge + POST);
      frozen[s] = 1;
      read_slice_status(s, status[s]);
    end
    reg_expect(REG_EPOCH, 3, "EPOCH after a resent re-epoch");
    read_arm(armed, high);
    streams(PROBE_FULL, 0);

    // while draining
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    for (int cycle = 0; cycle < 20000 && up_beats.size() < 40; cycle++)
      tick();
    write_low[4] = core_edge;
    reg_write(REG_REEPOCH, TIME4);
    write_high[4] = core_edge;
    segment[4] = clock.add_segment(0);
    probe_segment = segment[4];
    collect_packet(40000, seen, complete);
    check(complete, "packet not finished after a re-epoch while draining");
    reg_expect(REG_EPOCH, 0, "EPOCH after a re-epoch while draining");
    expect_reepoch_copies(2, 0, TIME4, TIME4 + write_high[4] - write_low[4], "re-epoch while draining");

    // time each segment from its first record, then compare the packet
    decode_packet(seen, records);
    for (int k = 1; k <= 3; k++)
      void'(calibrate_from_packet(records, segment[k], 0));
    predict(frozen, 3, 0);
    compare_packet(seen, 1'b0, "upload across three epochs");
    check(write_low[1] <= TIME1 - clock.offset[segment[1]] && TIME1 - clock.offset[segment[1]] <= write_high[1],
          "epoch 1 time does not start from the REEPOCH write");
    check(write_low[2] <= TIME2 - clock.offset[segment[2]] && TIME2 - clock.offset[segment[2]] <= write_high[2],
          "epoch 2 time does not start from the REEPOCH write");
    check(TIME3 + DELAY - clock.offset[segment[3]] >= beat_edge &&
          TIME3 + DELAY - clock.offset[segment[3]] <= beat_edge + 12,
          $sformatf("received re-epoch loaded at edge %0d, last beat at %0d, with LINK_DELAY %0d",
                    TIME3 + DELAY - clock.offset[segment[3]], beat_edge, DELAY));

    // forwarded re-epochs carry the hub time when they were queued
    for (int k = 0; k < 2; k++) begin
      longint low;
      longint high;
      longint sent;
      longint beat;
      beat = k == 0 ? beat_edge : resend_edge;
      sent = msg_stamp(forwarded[k]);
      check(msg_crc_good(forwarded[k]) && msg_kind(forwarded[k]) == MSG_REEPOCH && msg_epoch(forwarded[k]) == 3 &&
            msg_source(forwarded[k]) == OTHER_HUB, $sformatf("forwarded re-epoch %0d is %s", k, msg_text(forwarded[k])));
      low = clock.hub(beat, segment[3]);
      high = clock.hub(beat + 20, segment[3]);
      if (k == 0 && sent < low)
        check(sent >= clock.hub(beat, segment[2]) && sent <= clock.hub(beat + 20, segment[2]),
              $sformatf("forwarded re-epoch stamp %0d is neither hub time", sent));
      else
        check(sent >= low && sent <= high, $sformatf("forwarded re-epoch %0d stamp %0d outside %0d to %0d", k, sent,
                                                   low, high));
    end

    // the armed stamp was converted and the window kept
    for (int copy = 0; copy < 2; copy++)
      check_value(msg_stamp(originated[copy]), clock.hub(trigger_edge, segment[2]), "stamp of the trigger in epoch 2");
    stamp = clock.hub(trigger_edge, segment[3]);
    check_value(armed, stamp, "armed stamp converted by the re-epoch");
    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm converted by a received re-epoch");
    for (int s = 0; s < 4; s++) begin
      check_value(status[s].mark_stamp, stamp, $sformatf("slice %0d mark stamp converted", s));
      check(status[s].mark_time > clock.hub(trigger_edge, segment[2]) &&
            status[s].mark_time <= clock.hub(trigger_edge + 10, segment[2]),
            $sformatf("slice %0d mark time %0d not kept from epoch 2", s, status[s].mark_time));
    end

    // stamps of the previous epoch are converted, older ones ignored. The
    // window must outlast the nine ring accesses before the last message.
    write_post(5000);
    rearm();
    streams(PROBE_FULL, 0);
    trigger_edge = core_edge + 40;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(0, trigger_edge, marker_word(0));
    wait_core(40);
    read_arm(stamp, high);
    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm in epoch 0");
    clock.calibrate(segment[4], stamp, trigger_edge);
    for (int copy = 0; copy < 2; copy++)
      ltx_expect(link_message(MSG_TRIGGER, 0, HUB, stamp), 200, "originated trigger in epoch 0");
    link_expect_forward(link_message(MSG_TRIGGER, 2, OTHER_HUB, stamp - 1000), "trigger two epochs old");
    expect_armed(stamp, HUB, 1, "trigger two epochs old");
    link_expect_forward(link_message(MSG_TRIGGER, 1, OTHER_HUB, 1), "trigger of a later epoch");
    expect_armed(stamp, HUB, 1, "trigger of a later epoch");
    link_expect_forward(link_message(MSG_TRIGGER, 3, OTHER_HUB,
                                     stamp - 5 - (clock.offset[segment[4]] - clock.offset[segment[3]])),
                        "trigger of the previous epoch");
    expect_armed(stamp - 5, OTHER_HUB, 0, "trigger of the previous epoch, converted");

    // REEPOCH writes while armed, each meeting a burst of received triggers.
    // Each attempt is placed from the measured clock edges, so that the core
    // takes the burst's first message a chosen number of edges after it
    // takes the write, one edge more at each attempt and over more than a
    // message period. The armed stamp that each re-epoch converts gives the
    // edge at which the hub time took the written value. The rearm first
    // drops the held stamp of epoch 1, which would otherwise arm at the
    // first of them.
    streams_off();
    write_post(WINDOW);
    rearm();
    for (int s = 0; s < 4; s++) begin
      change_permille[s] = 3;
      valid_permille[s] = 1000;
    end
    streams_start(PROBE_RANDOM, 1);
    trigger_edge = core_edge + 100;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(0, trigger_edge, marker_word(0));
    wait_core(20);
    expect_armed(clock.hub(trigger_edge, segment[4]), HUB, 1, "marker word before the REEPOCH writes");
    for (int copy = 0; copy < 2; copy++)
      ltx_expect(link_message(MSG_TRIGGER, 0, HUB, clock.hub(trigger_edge, segment[4])), 200,
                 "originated trigger before the REEPOCH writes");
    streams_off();
    hub_epoch = 0;
    armed = clock.hub(trigger_edge, segment[4]);
    for (int attempt = 0; attempt < REEPOCH_ATTEMPTS; attempt++) begin
      real    ring_start;
      real    link_start;
      longint take;
      int     forwards;
      int     copies;

      // plan, within the next two microseconds
      value = TIME5 + attempt * 48'h1_0000;
      ring_start = -1.0;
      for (int move = 0; move < 12 && ring_start < 0.0; move++) begin
        if (move > 0)
          phase_move(move % 2 == 1);
        for (int choice = 0; choice < 40 && ring_start < 0.0; choice++) begin
          real start;
          bit  placed;
          start = ring_start_choice(choice);
          take = ring_take_edge(start);
          if (take < 0)
            continue;
          link_start = link_start_for(take + REEPOCH_FIRST + attempt);
          placed = link_start > $realtime + vif.lnk_period;
          for (int m = 0; m < BURST && placed; m++) begin
            burst_take[attempt][m] = link_take_edge(link_start, m) - take;
            placed = link_take_edge(link_start, m) >= 0;
          end
          if (placed)
            ring_start = start;
        end
      end
      if (ring_start < 0.0) begin
        fail($sformatf("REEPOCH write %0d: no ring and link edges place the burst %0d edges after the write", attempt,
                       REEPOCH_FIRST + attempt));
        break;
      end
      check_value(burst_take[attempt][0], REEPOCH_FIRST + attempt, $sformatf("REEPOCH write %0d: planned distance", attempt));

      // write and burst
      burst.delete();
      for (int m = 0; m < BURST; m++)
        burst.push_back(link_message(MSG_TRIGGER, hub_epoch, OTHER_HUB, armed + 100 + m));
      ring_tag = (ring_tag + 1) & 8'hFF;
      write_low[5] = core_edge;
      fork
        begin
          ring_wait_before(ring_start);
          ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_REEPOCH, value, ring_tag), 8);
        end
        begin
          link_wait_before(link_start);
          link_send(burst, corrupt, edges);
        end
      join
      ring_receive(ring_tag, 200, reply, got);
      write_high[5] = core_edge;
      check(got && frame_done(reply) && !frame_error(reply), "REEPOCH write during a burst not acknowledged");
      hub_epoch = (hub_epoch + 1) % 4;
      segment[5] = clock.add_segment(hub_epoch);
      last_value = value;

      // every trigger forwarded in order, and both re-epoch copies sent
      forwards = 0;
      copies = 0;
      forever begin
        ltx_take(300, message, got);
        if (!got)
          break;
        if (forwards < BURST && message == burst[forwards])
          forwards++;
        else if (msg_crc_good(message) && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == hub_epoch &&
                 msg_source(message) == HUB && msg_stamp(message) >= value &&
                 msg_stamp(message) <= value + write_high[5] - write_low[5])
          copies++;
        else
          fail($sformatf("message after REEPOCH write %0d during a burst: %s", attempt, msg_text(message)));
      end
      check(forwards == BURST && copies == 2,
            $sformatf("REEPOCH write %0d during a burst: %0d of %0d triggers forwarded, %0d of 2 copies", attempt,
                      forwards, BURST, copies));

      // the converted stamp times the new segment, and so the load
      read_arm(armed, high);
      clock.calibrate(segment[5], armed, trigger_edge);
      load_after[attempt] = clock.edge_of(value, segment[5]) - take;
    end
    reepoch_meeting(burst_take, load_after);

    // The probes change again for the last 2,000 cycles of the window only,
    // to keep the drain short.
    note($sformatf("REEPOCH writes took %0d cycles", core_edge - trigger_edge));
    check(core_edge < trigger_edge + WINDOW - 3000,
          $sformatf("REEPOCH writes took %0d cycles of a window of %0d", core_edge - trigger_edge, WINDOW));
    while (core_edge < trigger_edge + WINDOW - 2000)
      tick();
    probe_segment = segment[5];
    streams_start(PROBE_RANDOM, 0);
    reg_expect(REG_EPOCH, hub_epoch, "EPOCH after REEPOCH writes while armed");
    wait_states(ST_FROZEN, 40, "slices freeze after REEPOCH writes while armed");
    for (int s = 0; s < 4; s++) begin
      slices[s].cut(trigger_edge + WINDOW);
      reg_read48(status_addr(s, SST_MARK_STAMP), mark_stamp[s]);
    end
    streams(PROBE_RANDOM, 0);

    // a received re-epoch while draining leaves the frozen buffers alone
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    for (int cycle = 0; cycle < 20000 && up_beats.size() < 40; cycle++)
      tick();
    link_send_one(link_message(MSG_REEPOCH, (hub_epoch + 1) % 4, OTHER_HUB, TIME6), beat_edge);
    segment[6] = clock.add_segment((hub_epoch + 1) % 4);
    ltx_take(60, message, got);
    check(got && msg_crc_good(message) && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == (hub_epoch + 1) % 4 &&
          msg_source(message) == OTHER_HUB, $sformatf("re-epoch received while draining forwarded as %s",
                                                      msg_text(message)));
    collect_packet(40000, seen, complete);
    check(complete, "packet not finished after a received re-epoch while draining");
    reg_expect(REG_EPOCH, (hub_epoch + 1) % 4, "EPOCH after a re-epoch received while draining");
    decode_packet(seen, records);
    chained = clock.offset[segment[5]];
    void'(calibrate_from_packet(records, segment[5], 0));
    check_value(clock.offset[segment[5]], chained, "hub time offset from the upload against the converted stamps");
    predict(frozen, hub_epoch, 0);
    compare_packet(seen, 1'b0, "upload across REEPOCH writes while armed and a received re-epoch");
    check(write_low[5] <= last_value - clock.offset[segment[5]] &&
          last_value - clock.offset[segment[5]] <= write_high[5],
          "hub time does not start from the last REEPOCH write");
    stamp = clock.hub(trigger_edge, segment[5]);
    check_value(armed, stamp, "armed stamp converted by a REEPOCH write");
    check_arm_high(high, arm_high(stamp, HUB, 1), "local arm converted by REEPOCH writes");
    for (int s = 0; s < 4; s++)
      check_value(mark_stamp[s], stamp, $sformatf("slice %0d mark stamp converted by a REEPOCH write", s));
  endtask

  // ==========================================================================
  // Run: source of the armed stamp
  // ==========================================================================

  arm_model arming;

  task expect_arming(string what);
    int unsigned data;
    int unsigned low;
    int unsigned high;
    reg_read(REG_CAP_STATUS, data);
    check(data[8] == arming.armed, $sformatf("%s: CAP_STATUS.armed reads %0d", what, data[8]));
    reg_read(REG_ARM_LO, low);
    reg_read(REG_ARM_HI, high);
    check_value(low, arming.arm_lo(), {what, ": ARM_LO"});
    check_arm_high(high, arming.arm_hi(), what);
  endtask

  // A hit on comparator 0 of slice 2, whose mask and enable are already set.
  // The first hit of a time segment calibrates it.
  task local_arm(int hub_id, int segment, string what, output longint hit_edge);
    longint      stamp;
    int unsigned high;
    hit_edge = core_edge + 400;
    reg_write(master_addr(2, 0), full_word(2, hit_edge) & 'hFFFF);
    check(core_edge < hit_edge - 20, {what, ": comparator written too late"});
    while (core_edge < hit_edge + 20)
      tick();
    if (!clock.known[segment]) begin
      read_arm(stamp, high);
      clock.calibrate(segment, stamp, hit_edge);
    end
    stamp = clock.hub(hit_edge, segment);
    if (arming.local_trigger(stamp, hub_id))
      for (int copy = 0; copy < 2; copy++)
        ltx_expect(link_message(MSG_TRIGGER, arming.epoch, hub_id, stamp), 200, $sformatf("%s: copy %0d", what, copy));
    else
      ltx_expect_none(60, {what, ": message originated"});
    expect_arming(what);
  endtask

  task receive(int epoch, int source, longint stamp, string what);
    link_expect_forward(link_message(MSG_TRIGGER, epoch, source, stamp), {what, ": forward"});
    arming.received(epoch, source, stamp);
    expect_arming(what);
  endtask

  task clear_arming(string what);
    rearm();
    arming.clear();
    expect_arming(what);
  endtask

  // One attempt of a meeting sweep against the model, with the local stamp
  // as 0. The distance is that of the local trigger after the received one.
  task meeting_attempt(int delta, int offset, int distance, string what, output longint mark_time);
    longint      armed;
    bit          originated;
    bit          forward_first;
    int unsigned fields;
    bit          local_armed;
    trigger_meeting(delta, offset, armed, mark_time, originated, forward_first, fields);
    arming.clear();
    if (distance < 0) begin
      local_armed = arming.local_trigger(0, HUB);
      arming.received(0, OTHER_HUB, delta);
    end else if (distance == 0) begin
      local_armed = arming.both(0, HUB, 0, OTHER_HUB, delta);
    end else begin
      arming.received(0, OTHER_HUB, delta);
      local_armed = arming.local_trigger(0, HUB);
    end
    check_value(armed, arming.stamp, {what, ": armed stamp after the local one"});
    check(originated == local_armed, $sformatf("%s: message originated %0d", what, originated));
    check_arm_high(fields << 16, arming.arm_hi() & 'hFFFF_0000, what);
  endtask

  // --------------------------------------------------------------------------
  // Sweeps at one edge
  // --------------------------------------------------------------------------

  // A ring access is executed at the fourth core edge after its request
  // rises (interface 7.2), so its edge is placed from the ring and core
  // clocks alone. A local arm and a power-down clear come at edges that the
  // specification does not give, so each sweep moves them by one core edge
  // per attempt and finds the meeting from the outcomes.
  localparam int ARM_LEAD    = 4;
  localparam int POWER_LEAD  = 3;
  localparam int HELD_LEAD   = 0;
  localparam int EDGE_SWEEP  = 2;
  localparam int SOURCE_SEEN = 'hC;
  localparam int HELD_SOURCE = 'h7;
  localparam int NEXT_HUB    = 'hA;

  localparam longint AHEAD_STAMP = 50000;

  int arm_latency;
  int clear_latency;
  int held_gap;
  bit held_known;

  // Ring frame start at a falling ring edge at least 3 us ahead, and the
  // core edge that executes its access
  task access_plan(output real start, output longint execute_edge);
    real    period;
    longint first;
    period = vif.ring_period;
    for (int attempt = 0; attempt < 8; attempt++) begin
      start = ring_time[1] + period / 2.0 + period * $ceil(($realtime + 3000.0 - ring_time[1] - period / 2.0) / period);
      first = core_edge_after(start + 9.5 * period);
      if (first > 0) begin
        execute_edge = first + 3;
        return;
      end
      core_pause(2.5);
    end
    fail("no clock phase places a ring access");
    execute_edge = -1;
  endtask

  task access_at(logic [63:0] frame, real start, output logic [63:0] reply);
    bit got;
    while (ring_edge - ring_last_start < 26)
      @(negedge vif.clk_ring);
    check($realtime + vif.ring_period / 2.0 < start, "timed access: ring busy when it was due");
    while ($realtime + vif.ring_period / 2.0 < start)
      @(negedge vif.clk_ring);
    check($realtime > start - 0.1 && $realtime < start + 0.1, "timed access: frame not at its planned edge");
    ring_bytes(frame);
    ring_receive(frame_tag(frame), 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "timed access not acknowledged");
  endtask

  function logic [63:0] timed_frame(int op, int addr, int unsigned data);
    ring_tag = (ring_tag + 1) & 8'hFF;
    return ring_frame(op, 0, 0, 0, addr, data, ring_tag);
  endfunction

  // The hub armed by a received stamp well after the local one to come
  task arm_received(int epoch, longint after_stamp, string what);
    streams_off();
    rearm();
    arming.clear();
    streams(PROBE_FULL, 0);
    receive(epoch, SOURCE_SEEN, after_stamp + AHEAD_STAMP, what);
  endtask

  // Messages sent after a local trigger: one copy of its own, whose source
  // may be either number when HUB_ID was written around it
  task expect_local_copy(longint stamp, int source, int other_source, string what);
    logic [63:0] sent [$];
    int          copies;
    ltx_gather(100, sent);
    copies = 0;
    foreach (sent[i])
      if (sent[i] == link_message(MSG_TRIGGER, arming.epoch, source, stamp) ||
          sent[i] == link_message(MSG_TRIGGER, arming.epoch, other_source, stamp))
        copies++;
      else
        fail($sformatf("%s: unexpected message %s", what, msg_text(sent[i])));
    check(copies == 1, $sformatf("%s: %0d copies of the local trigger", what, copies));
  endtask

  // An ARM_HI read swept across a local arm that replaces a received stamp.
  // The first attempt whose read returns the received stamp's word is the
  // one executed at the arm's edge, which gives the arm latency from the
  // word's edge.
  task arm_read_sweep();
    longint      word_edge [2*EDGE_SWEEP+1];
    longint      read_edge [2*EDGE_SWEEP+1];
    int unsigned seen [2*EDGE_SWEEP+1];
    int unsigned prior [2*EDGE_SWEEP+1];
    int unsigned later [2*EDGE_SWEEP+1];
    string       kinds;
    int          meet;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      real         start;
      logic [63:0] reply;
      longint      stamp;
      string       what;
      what = $sformatf("ARM_HI read at arm offset %0d", i - EDGE_SWEEP);
      arm_received(0, clock.hub(core_edge, 0), {what, ": received stamp"});
      prior[i] = arming.arm_hi();
      access_plan(start, read_edge[i]);
      word_edge[i] = read_edge[i] - ARM_LEAD + i - EDGE_SWEEP;
      reg_write(master_addr(2, 0), full_word(2, word_edge[i]) & 'hFFFF);
      check(core_edge < word_edge[i] - 20, {what, ": comparator written too late"});
      access_at(timed_frame(OP_READ, REG_ARM_HI, 0), start, reply);
      seen[i] = frame_data(reply);
      stamp = clock.hub(word_edge[i], 0);
      expect_local_copy(stamp, HUB, HUB, what);
      void'(arming.local_trigger(stamp, HUB));
      later[i] = arming.arm_hi();
      expect_arming(what);
      kinds = {kinds, seen[i] == prior[i] ? "b" : seen[i] == later[i] ? "a" : "?"};
    end
    meet = 0;
    while (meet <= 2 * EDGE_SWEEP && seen[meet] != prior[meet])
      meet++;
    note($sformatf("armsource: ARM_HI reads %s across a local arm (b before it, a after it)", kinds));
    check(meet > 0 && meet <= 2 * EDGE_SWEEP, "armsource: the ARM_HI read never meets the arm inside the sweep");
    arm_latency = meet <= 2 * EDGE_SWEEP ? read_edge[meet] - word_edge[meet] : ARM_LEAD;
    note($sformatf("armsource: a local arm %0d core edges after its word", arm_latency));
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++)
      check_arm_high(seen[i], read_at_edge(read_edge[i], word_edge[i] + arm_latency, prior[i], later[i]),
                     $sformatf("ARM_HI read %0d edges after the word of a local arm",
                               read_edge[i] - word_edge[i]));
  endtask

  // A HUB_ID write swept across a local arm, placed by the arm latency
  task hub_id_sweep();
    string kinds;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      real         start;
      logic [63:0] reply;
      longint      stamp;
      longint      word_edge;
      longint      write_edge;
      int          source;
      string       what;
      arm_received(0, clock.hub(core_edge, 0), "received stamp before a HUB_ID write");
      access_plan(start, write_edge);
      word_edge = write_edge - ARM_LEAD + i - EDGE_SWEEP;
      what = $sformatf("HUB_ID written %0d edges after the word of a local arm", write_edge - word_edge);
      reg_write(master_addr(2, 0), full_word(2, word_edge) & 'hFFFF);
      check(core_edge < word_edge - 20, {what, ": comparator written too late"});
      access_at(timed_frame(OP_WRITE, REG_HUB_ID, NEXT_HUB), start, reply);
      stamp = clock.hub(word_edge, 0);
      expect_local_copy(stamp, HUB, NEXT_HUB, what);
      source = arm_hub_id(write_edge, word_edge + arm_latency, HUB, NEXT_HUB);
      void'(arming.local_trigger(stamp, source));
      expect_arming(what);
      reg_write(REG_HUB_ID, HUB);
      kinds = {kinds, source == HUB ? "o" : "n"};
    end
    note($sformatf("armsource: HUB_ID sweep expects %s (o the old number, n the new one)", kinds));
  endtask

  // A rearm swept across a local trigger. The one attempt that neither arms
  // nor originates is the meeting, and there ARM_HI reads 0.
  task rearm_sweep();
    bit          originated [2*EDGE_SWEEP+1];
    int unsigned armed [2*EDGE_SWEEP+1];
    int unsigned low [2*EDGE_SWEEP+1];
    int unsigned high [2*EDGE_SWEEP+1];
    longint      stamp [2*EDGE_SWEEP+1];
    string       kinds;
    int          meet;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      real          start;
      longint       base;
      longint       word_edge;
      logic [63:0]  sent [$];
      streams_off();
      rearm();
      streams(PROBE_FULL, 0);
      timed_rearm_plan(start, base);
      word_edge = base + CLEAR_LEAD + i - EDGE_SWEEP;
      stamp[i] = clock.hub(word_edge, 0);
      reg_write(master_addr(2, 0), full_word(2, word_edge) & 'hFFFF);
      timed_rearm(start);
      ltx_gather(100, sent);
      originated[i] = 0;
      foreach (sent[j])
        if (sent[j] == link_message(MSG_TRIGGER, 0, HUB, stamp[i]))
          originated[i] = 1;
        else
          fail($sformatf("rearm sweep: unexpected message %s", msg_text(sent[j])));
      reg_read(REG_CAP_STATUS, armed[i]);
      reg_read(REG_ARM_LO, low[i]);
      reg_read(REG_ARM_HI, high[i]);
      kinds = {kinds, originated[i] ? (armed[i][8] ? "a" : "b") : (armed[i][8] ? "?" : "m")};
    end
    note($sformatf("armsource: rearm sweep %s (b before the clear, m meeting it, a after it)", kinds));
    meet = 0;
    while (meet <= 2 * EDGE_SWEEP && originated[meet])
      meet++;
    check(meet > 0 && meet < 2 * EDGE_SWEEP, "armsource: the rearm never meets the local trigger inside the sweep");
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      string what;
      bit    local_armed;
      what = $sformatf("rearm at local trigger offset %0d, %0d from the meeting", i - EDGE_SWEEP, i - meet);
      arming.clear();
      local_armed = 0;
      if (i < meet) begin
        local_armed = arming.local_trigger(stamp[i], HUB);
        arming.clear();
      end else if (i > meet) begin
        local_armed = arming.local_trigger(stamp[i], HUB);
      end
      check(originated[i] == local_armed, $sformatf("%s: message originated %0d", what, originated[i]));
      check(armed[i][8] == arming.armed, $sformatf("%s: CAP_STATUS.armed reads %0d", what, armed[i][8]));
      check_value(low[i], arming.arm_lo(), {what, ": ARM_LO"});
      check_arm_high(high[i], arming.arm_hi(), what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Held stamp released against a local trigger
  // --------------------------------------------------------------------------

  typedef struct {
    int          epoch;
    int          segment;
    longint      local_stamp;
    longint      held_stamp;
    longint      offset;
    bit          originated;
    int unsigned status;
    int unsigned low;
    int unsigned high;
  } held_attempt_t;

  int time_segment;

  // A held stamp of the next epoch and a local trigger on a word at an
  // offset from the first core edge after the re-epoch message enters the
  // receive FIFO. The core edges from that one on are fixed, so the local
  // stamp in the new time base is the re-epoch's time plus a constant, which
  // a first attempt measures with the word well after the release.
  task held_attempt(longint delta, int offset, longint new_time, output held_attempt_t result);
    real         start;
    longint      base;
    longint      word_edge;
    logic [63:0] sent [$];
    int          copies;
    int          reepochs;
    streams_off();
    rearm();
    streams(PROBE_FULL, 0);
    result.epoch = (arming.epoch + 1) & 3;
    link_plan(4000.0, start, base);
    word_edge = held_known ? base + HELD_LEAD + offset : base + 40;
    result.local_stamp = new_time + held_gap + word_edge - base;
    result.held_stamp = held_known ? result.local_stamp + delta : new_time + 100000;
    result.segment = clock.add_segment(result.epoch);
    clock.calibrate(result.segment, new_time + held_gap, base);
    result.offset = clock.known[time_segment] ? clock.offset[result.segment] - clock.offset[time_segment] : 0;
    link_expect_forward(link_message(MSG_TRIGGER, result.epoch, HELD_SOURCE, result.held_stamp), "held stamp: forward");
    reg_write(master_addr(2, 0), full_word(2, word_edge) & 'hFFFF);
    check(core_edge < word_edge - 20, "held stamp: comparator written too late");
    link_send_at(link_message(MSG_REEPOCH, result.epoch, OTHER_HUB, new_time), start, "held stamp");
    ltx_gather(150, sent);
    reg_read(REG_CAP_STATUS, result.status);
    reg_read(REG_ARM_LO, result.low);
    reg_read(REG_ARM_HI, result.high);
    if (!held_known) begin
      held_gap = {result.high[15:0], result.low} - new_time - (word_edge - base);
      held_known = 1;
      clock.calibrate(result.segment, new_time + held_gap, base);
      result.local_stamp = new_time + held_gap + word_edge - base;
      note($sformatf("armsource: a word %0d edges after the re-epoch entry has hub time 0x%0h + %0d",
                     word_edge - base, new_time, held_gap + word_edge - base));
    end
    copies = 0;
    reepochs = 0;
    foreach (sent[i])
      if (msg_kind(sent[i]) == MSG_REEPOCH && msg_epoch(sent[i]) == result.epoch && msg_source(sent[i]) == OTHER_HUB)
        reepochs++;
      else if (sent[i] == link_message(MSG_TRIGGER, result.epoch, HUB, result.local_stamp) ||
               sent[i] == link_message(MSG_TRIGGER, arming.epoch, HUB, result.local_stamp - result.offset))
        copies++;
      else
        fail($sformatf("held stamp: unexpected message %s", msg_text(sent[i])));
    check(reepochs == 1, $sformatf("held stamp: re-epoch forwarded %0d times", reepochs));
    check(copies <= 1, $sformatf("held stamp: %0d copies of the local trigger", copies));
    result.originated = copies > 0;
    time_segment = result.segment;
  endtask

  // An attempt against the model, with the local candidate's order against
  // the release
  function void held_check(held_attempt_t result, int order, string what);
    bit local_armed;
    arming.clear();
    arming.received(result.epoch, HELD_SOURCE, result.held_stamp);
    local_armed = arming.release_meets_local(result.epoch, result.offset, result.local_stamp, HUB, order);
    check(result.originated == local_armed, $sformatf("%s: message originated %0d", what, result.originated));
    check(result.status[8] == arming.armed, $sformatf("%s: CAP_STATUS.armed reads %0d", what, result.status[8]));
    check_value(result.low, arming.arm_lo(), {what, ": ARM_LO"});
    check_arm_high(result.high, arming.arm_hi(), what);
  endfunction

  // Three stamp orders swept across the release. With the held stamp
  // earlier, a local trigger that comes first arms and originates, and the
  // first attempt that originates nothing is the meeting. Equal stamps must
  // change there too, and an earlier local stamp must win in every attempt.
  task held_sweeps(longint first_time);
    held_attempt_t results [2*EDGE_SWEEP+1];
    held_attempt_t result;
    string         kinds;
    int            first_epoch;
    int            meet;
    longint        new_time;
    new_time = first_time;
    reg_write(REG_LINK_CTRL, 1);
    held_known = 0;
    held_attempt(0, 0, new_time, result);
    held_check(result, 1, "released stamp, then an earlier local trigger");
    first_epoch = arming.epoch;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      new_time += 48'h0001_0000_0000;
      held_attempt(-1, i - EDGE_SWEEP, new_time, results[i]);
      arming.epoch = results[i].epoch;
      kinds = {kinds, results[i].originated ? "y" : "n"};
    end
    note($sformatf("armsource: held stamp earlier, local trigger originated %s", kinds));
    meet = 0;
    while (meet <= 2 * EDGE_SWEEP && results[meet].originated)
      meet++;
    check(meet > 0 && meet <= 2 * EDGE_SWEEP, "armsource: the local trigger never meets the release inside the sweep");
    arming.epoch = first_epoch;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++)
      held_check(results[i], i - meet, $sformatf("held stamp earlier, local trigger %0d cycles after the release",
                                                   i - meet));
    for (int delta = 0; delta <= 1; delta++)
      for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
        string order;
        order = delta == 0 ? "equal stamps" : "local stamp earlier";
        new_time += 48'h0001_0000_0000;
        held_attempt(delta, i - EDGE_SWEEP, new_time, result);
        held_check(result, i - meet, $sformatf("%s, local trigger %0d cycles after the release", order, i - meet));
      end
    reg_write(REG_LINK_CTRL, 2);
  endtask

  // --------------------------------------------------------------------------
  // Power-down against a local trigger and an ARM_HI read
  // --------------------------------------------------------------------------

  task drop_power_good(longint sample_edge);
    check(core_edge < sample_edge - 1, "power-down: pwr_good fall planned too late");
    while (core_edge < sample_edge - 1)
      tick();
    @(negedge vif.clk_core);
    vif.pwr_good = 1'b0;
  endtask

  task restore_power();
    int unsigned data;
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, "sequencer reaches OFF after pwr_good fell", data);
    reg_write(REG_PWR_CTRL, 0);
    regulator_auto = 1;
    power_up();
  endtask

  // A fall of pwr_good swept across a local trigger. The first attempt that
  // originates nothing meets the clear, which gives the clear's edge from
  // the fall, and there ARM_HI reads 0.
  task power_sweep();
    bit          originated [2*EDGE_SWEEP+1];
    longint      word_edge [2*EDGE_SWEEP+1];
    longint      fall_edge [2*EDGE_SWEEP+1];
    longint      stamp [2*EDGE_SWEEP+1];
    int unsigned status [2*EDGE_SWEEP+1];
    int unsigned low [2*EDGE_SWEEP+1];
    int unsigned high [2*EDGE_SWEEP+1];
    string       kinds;
    int          meet;
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      logic [63:0] sent [$];
      streams_off();
      rearm();
      streams(PROBE_FULL, 0);
      fall_edge[i] = core_edge + 400;
      word_edge[i] = fall_edge[i] + POWER_LEAD - arm_latency + i - EDGE_SWEEP;
      stamp[i] = clock.hub(word_edge[i], time_segment);
      reg_write(master_addr(2, 0), full_word(2, word_edge[i]) & 'hFFFF);
      check(core_edge < word_edge[i] - 20, "power sweep: comparator written too late");
      regulator_auto = 0;
      drop_power_good(fall_edge[i]);
      ltx_gather(100, sent);
      originated[i] = 0;
      foreach (sent[j])
        if (sent[j] == link_message(MSG_TRIGGER, arming.epoch, HUB, stamp[i]))
          originated[i] = 1;
        else
          fail($sformatf("power sweep: unexpected message %s", msg_text(sent[j])));
      reg_read(REG_CAP_STATUS, status[i]);
      reg_read(REG_ARM_LO, low[i]);
      reg_read(REG_ARM_HI, high[i]);
      restore_power();
      kinds = {kinds, originated[i] ? "b" : "m"};
    end
    note($sformatf("armsource: power-down sweep %s (b trigger before the clear, m at or after it)", kinds));
    meet = 0;
    while (meet <= 2 * EDGE_SWEEP && originated[meet])
      meet++;
    check(meet > 0 && meet <= 2 * EDGE_SWEEP, "armsource: the power-down never meets the local trigger inside the sweep");
    clear_latency = meet <= 2 * EDGE_SWEEP ? word_edge[meet] + arm_latency - fall_edge[meet] : POWER_LEAD;
    note($sformatf("armsource: power-down clears %0d core edges after the fall of pwr_good", clear_latency));
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      string what;
      bit    local_armed;
      what = $sformatf("power-down and a local arm %0d edges after its clear",
                       word_edge[i] + arm_latency - fall_edge[i] - clear_latency);
      arming.clear();
      local_armed = 0;
      if (word_edge[i] + arm_latency < fall_edge[i] + clear_latency)
        local_armed = arming.local_trigger(stamp[i], HUB);
      arming.clear();
      check(originated[i] == local_armed, $sformatf("%s: message originated %0d", what, originated[i]));
      check(status[i][8] == arming.armed, $sformatf("%s: CAP_STATUS.armed reads %0d", what, status[i][8]));
      check_value(low[i], arming.arm_lo(), {what, ": ARM_LO"});
      check_arm_high(high[i], arming.arm_hi(), what);
    end
  endtask

  // An ARM_HI read swept across the clear of a power-down, placed by the
  // clear latency
  task power_read_sweep();
    for (int i = 0; i <= 2 * EDGE_SWEEP; i++) begin
      real         start;
      logic [63:0] reply;
      longint      read_edge;
      longint      fall_edge;
      int unsigned prior;
      string       what;
      arm_received(arming.epoch, clock.hub(core_edge, time_segment), "received stamp before a power-down");
      prior = arming.arm_hi();
      access_plan(start, read_edge);
      fall_edge = read_edge - clear_latency + i - EDGE_SWEEP;
      what = $sformatf("ARM_HI read %0d edges after a power-down's clear", read_edge - fall_edge - clear_latency);
      regulator_auto = 0;
      fork
        access_at(timed_frame(OP_READ, REG_ARM_HI, 0), start, reply);
        drop_power_good(fall_edge);
      join
      check_arm_high(frame_data(reply), read_at_edge(read_edge, fall_edge + clear_latency, prior, 0), what);
      arming.clear();
      expect_arming({what, ", after the power-down"});
      restore_power();
    end
  endtask

  task run_armsource();
    localparam int     POST = 'h10_0000;
    localparam int     NEW_HUB = 'hA;
    localparam longint AHEAD = 50000;
    localparam longint TIME1 = 48'h0000_0100_0000;
    localparam longint TIME2 = 48'h0003_0000_0000;
    localparam longint TIME3 = 48'h8421_0000_0000;
    localparam int     TRIES = 2;
    longint      hit_edge;
    longint      stamp;
    longint      now;
    longint      converted;
    longint      write_low;
    longint      write_high;
    longint      read_edge;
    longint      beat_edge;
    longint      offset;
    longint      mark [2*TRIES+1];
    longint      mark_time;
    int          meet;
    int          segment;
    int unsigned high;
    int unsigned data;
    logic [63:0] message;
    bit          got;

    // ID of revision 2, checked at bring-up, and nothing armed
    bring_up(1);
    arming = new();
    expect_arming("after reset");
    write_post(POST);
    comparator(2, 0, full_word(2, 0) & 'hFFFF, 'hFFFF, 1'b1);
    start_run();
    streams(PROBE_FULL, 0);

    // a local arm keeps the HUB_ID of its cycle
    local_arm(HUB, 0, "local arm", hit_edge);
    reg_write(REG_HUB_ID, NEW_HUB);
    expect_arming("HUB_ID written after a local arm");
    clear_arming("rearm after a local arm");
    local_arm(NEW_HUB, 0, "local arm after the HUB_ID write", hit_edge);
    reg_write(REG_HUB_ID, HUB);

    // received stamps of the hub's epoch, and local ones against them
    clear_arming("rearm after a second local arm");
    reg_read48(REG_TS_LO, now);
    stamp = now + AHEAD;
    receive(0, 'hC, stamp, "received trigger");
    receive(0, 'h9, stamp + 10, "later received stamp");
    receive(0, 'h6, stamp, "equal received stamp");
    receive(0, 'hD, stamp - 20, "earlier received stamp");
    local_arm(HUB, 0, "earlier local stamp", hit_edge);
    receive(0, 'h1, clock.hub(hit_edge, 0) - 3, "earlier received stamp after a local arm");
    local_arm(HUB, 0, "later local stamp", hit_edge);

    // Local and received candidates in one cycle. The mark time with the
    // local stamp earlier finds the meeting, as in the link run's sweep.
    reg_write(REG_LINK_CTRL, 1);
    for (int attempt = -TRIES; attempt <= TRIES; attempt++)
      meeting_attempt(1, attempt, 0, $sformatf("local stamp earlier at offset %0d", attempt), mark[attempt + TRIES]);
    meet = 0;
    while (meet < 2 * TRIES && mark[meet + 1] == mark[0])
      meet++;
    note($sformatf("armsource: local and received triggers meet at offset %0d", meet - TRIES));
    check(meet > 0 && meet < 2 * TRIES, "armsource: the triggers never meet inside the sweep");
    meeting_attempt(0, meet - TRIES, 0, "equal stamps in one cycle", mark_time);
    meeting_attempt(0, meet - TRIES - 1, -1, "equal stamps, local one cycle earlier", mark_time);
    meeting_attempt(-1, meet - TRIES, 0, "received stamp earlier in one cycle", mark_time);

    // ARM_HI reads, HUB_ID writes and rearms at the edge of a local arm
    arm_read_sweep();
    hub_id_sweep();
    rearm_sweep();
    reg_write(REG_LINK_CTRL, 2);

    // a REEPOCH write converts a local arm and keeps its source
    clear_arming("rearm after the meetings");
    local_arm(HUB, 0, "local arm before a REEPOCH write", hit_edge);
    streams_off();
    write_low = core_edge;
    reg_write(REG_REEPOCH, TIME1);
    write_high = core_edge;
    segment = clock.add_segment(1);
    expect_reepoch_copies(2, 1, TIME1, TIME1 + write_high - write_low, "REEPOCH write while armed");
    read_arm(converted, high);
    clock.calibrate(segment, converted, hit_edge);
    check(write_low <= TIME1 - clock.offset[segment] && TIME1 - clock.offset[segment] <= write_high,
          $sformatf("local arm converted to 0x%0h, which puts the REEPOCH write outside its access", converted));
    arming.reepoch(1, clock.offset[segment] - clock.offset[0]);
    expect_arming("local arm after a REEPOCH write");

    // a received trigger of the previous epoch is converted
    clear_arming("rearm in epoch 1");
    receive(0, 'hB, clock.hub(core_edge, 0) + AHEAD, "received trigger of the previous epoch");
    clear_arming("rearm after a received arm");

    // The earliest held stamp of epoch 2 keeps its source and arms at the
    // re-epoch. Two more messages follow it so that its source has left the
    // receive FIFO by then. The hub is not armed at the re-epoch, so the
    // offset given to the model is taken from the last beat and is not used
    // again.
    receive(2, 'hE, TIME2 + AHEAD, "held stamp");
    receive(2, 'h7, TIME2 + AHEAD - 5, "earlier held stamp");
    receive(2, 'h2, TIME2 + AHEAD - 5, "equal held stamp");
    receive(2, 'h1, TIME2 + AHEAD + 10, "later held stamp");
    link_expect_forward(link_message(MSG_TRIGGER, 2, 'h8, TIME2 + AHEAD + 20), "second later held stamp");
    arming.received(2, 'h8, TIME2 + AHEAD + 20);
    link_expect_forward(link_message(MSG_TRIGGER, 3, 'hF, TIME2), "trigger two epochs ahead");
    arming.received(3, 'hF, TIME2);
    link_send_one(link_message(MSG_REEPOCH, 2, OTHER_HUB, TIME2), beat_edge);
    ltx_take(60, message, got);
    check(got && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == 2 && msg_source(message) == OTHER_HUB,
          "re-epoch to epoch 2 not forwarded");
    arming.reepoch(2, TIME2 - clock.hub(beat_edge, segment));
    expect_arming("held stamp released by its re-epoch");

    // A received re-epoch converts the released stamp and keeps its source.
    // The hub time at the load lies between a read before the message and
    // the twelfth edge after its last beat.
    read_edge = core_edge;
    reg_read48(REG_TS_LO, now);
    link_send_one(link_message(MSG_REEPOCH, 3, 'h4, TIME3), beat_edge);
    ltx_take(60, message, got);
    check(got && msg_kind(message) == MSG_REEPOCH && msg_epoch(message) == 3 && msg_source(message) == 'h4,
          "re-epoch to epoch 3 not forwarded");
    read_arm(converted, high);
    offset = converted - arming.stamp;
    check(TIME3 - offset >= now - 4 && TIME3 - offset <= now + beat_edge + 12 - read_edge,
          $sformatf("held arm converted to 0x%0h, not by a load of 0x%0h after hub time 0x%0h", converted, TIME3, now));
    arming.reepoch(3, offset);
    expect_arming("released stamp after a received re-epoch");

    // released held stamps against local triggers
    time_segment = clock.add_segment(arming.epoch);
    held_sweeps(48'h0100_0000_0000);

    // power-down clears the stamp and its source
    reg_write(REG_PWR_CTRL, 0);
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, "sequencer reaches OFF", data);
    arming.clear();
    expect_arming("power-down");

    // power-down against a local trigger and an ARM_HI read
    power_up();
    power_sweep();
    power_read_sweep();

    // capture restarted by run, and clears before re-epochs
    restart_steps();
  endtask

  // ==========================================================================
  // Armsource steps: capture restarted by CAP_CTRL.run, clears and re-epochs
  // ==========================================================================

  localparam int     RESTART_POST = 60;
  localparam longint RESTART_TIME = 48'h0000_4000_0000;

  int restart_epoch;

  // A marker word on one slice, picked by comparator 0 of every slice
  task marker_hit(int slice, output longint hit_edge);
    hit_edge = core_edge + 20;
    while (core_edge < hit_edge - 2)
      tick();
    force_word(slice, hit_edge, marker_word(slice));
    while (core_edge < hit_edge + 20)
      tick();
  endtask

  // A hit that must arm the hub and every capturing slice, checked against
  // the mark stamp of one of them
  task arm_again(int slice, int unsigned armed_status, int marked, string what);
    longint      hit_edge;
    longint      mark;
    int unsigned data;
    marker_hit(slice, hit_edge);
    reg_poll(REG_CAP_STATUS, 'h1FF, armed_status, 10, {what, ": hub and slices armed"}, data);
    if ((data & 'h1FF) != armed_status)
      return;
    reg_read48(status_addr(marked, SST_MARK_STAMP), mark);
    expect_armed(mark, HUB, 1, what);
  endtask

  // A received re-epoch to the next epoch, applied by the hub
  task restart_reepoch(string what);
    longint last_edge;
    restart_epoch = (restart_epoch + 1) & 3;
    link_send_one(link_message(MSG_REEPOCH, restart_epoch, OTHER_HUB, RESTART_TIME * (restart_epoch + 1)),
                  last_edge);
    wait_core(30);
    reg_expect(REG_EPOCH, restart_epoch, {what, ": EPOCH"});
  endtask

  task local_armed(string what);
    longint      hit_edge;
    int unsigned data;
    marker_hit(2, hit_edge);
    reg_poll(REG_CAP_STATUS, 'h1FF, 'h100 | all_states(ST_ARMED), 10, {what, ": hub and slices armed"}, data);
  endtask

  // The hub is armed before CAP_CTRL.run falls, and in the capture that the
  // next rise starts the only valid probe word is a marker on slice 0,
  // moved by one core edge an attempt across the edge at which the slices
  // register the rise. The marker must arm the hub and the slices exactly
  // when it is recorded, which the write pointer shows once run falls again.
  localparam int FIRST_LEAD  = 1;
  localparam int FIRST_SWEEP = 3;

  task first_word_sweep();
    string kinds;
    int    changes;
    streams_off();
    reg_write(REG_CAP_CTRL, 0);
    wait_states(ST_IDLE, 10, "restart: slices idle before the first-word sweep");
    for (int i = -FIRST_SWEEP; i <= FIRST_SWEEP; i++) begin
      real         start;
      longint      take;
      int unsigned data;
      int unsigned wptr;
      bit          recorded;
      reg_write(REG_CAP_CTRL, CAP_RUN);
      wait_states(ST_CAPTURE, 10, "restart: slices capture before a first-word attempt");
      local_armed("restart: local arm before a first-word attempt");
      reg_write(REG_CAP_CTRL, 0);
      wait_states(ST_IDLE, 10, "restart: slices idle before a first-word attempt");
      slot_plan(start, take);
      force_word(0, take + 1 + FIRST_LEAD + i, marker_word(0));
      write_at(start, REG_CAP_CTRL, CAP_RUN);
      reg_read(REG_CAP_STATUS, data);
      reg_write(REG_CAP_CTRL, 0);
      wait_states(ST_IDLE, 10, "restart: slices idle after a first-word attempt");
      reg_read(status_addr(0, SST_WPTR), wptr);
      recorded = wptr[8:0] != 0;
      check((data & 'h1FF) == (recorded ? 'h1AA : all_states(ST_CAPTURE)),
            $sformatf("restart: marker %0d edges after the run write: recorded %0d, CAP_STATUS 0x%03h",
                      FIRST_LEAD + i, recorded, data & 'h1FF));
      kinds = {kinds, recorded ? "r" : "-"};
    end
    note($sformatf("restart: first-word sweep %s (r marker recorded)", kinds));
    changes = 0;
    for (int i = 1; i <= 2 * FIRST_SWEEP; i++)
      if (kinds[i] != kinds[i - 1])
        changes++;
    check(kinds[0] == "-" && kinds[2 * FIRST_SWEEP] == "r" && changes == 1,
          $sformatf("restart: the rise of CAP_CTRL.run does not fall once inside the first-word sweep (%s)", kinds));
  endtask

  task restart_steps();
    longint        hit_edge;
    longint        trigger_edge;
    int unsigned   data;
    slice_status_t status [4];
    bit            frozen [4];

    // Comparator 0 of every slice on the marker alone. Slice 2's mask on
    // word 0 is left from the steps before.
    reg_read(REG_EPOCH, data);
    restart_epoch = data & 3;
    reg_write(master_addr(2, 4), 0);
    for (int s = 0; s < 4; s++) begin
      comparator(s, 3, {MARKER, 16'h0000}, 32'hFFFF_0000, 1'b1);
      change_permille[s] = 20;
      valid_permille[s] = 1000;
      frozen[s] = 1;
    end

    // armed capture ended by CAP_CTRL.run low
    write_post(100000);
    rearm();
    streams(PROBE_RANDOM, 0);
    marker_hit(1, hit_edge);
    reg_poll(REG_CAP_STATUS, 'h1FF, 'h100 | all_states(ST_ARMED), 10, "restart: armed by a hit on slice 1", data);
    reg_write(REG_CAP_CTRL, 0);
    wait_states(ST_IDLE, 10, "restart: slices idle after CAP_CTRL.run fell");
    expect_unarmed("restart: every slice idle after CAP_CTRL.run fell");

    // Capture started by CAP_CTRL.run alone. A hit on slice 0 arms the hub
    // and every slice freezes 60 cycles after its stamp, against the model.
    write_post(RESTART_POST);
    streams_off();
    start_run();
    probe_segment = clock.add_segment(restart_epoch);
    streams_start(PROBE_RANDOM, 1);
    wait_core(100);
    trigger_edge = core_edge + 5;
    while (core_edge < trigger_edge - 2)
      tick();
    force_word(0, trigger_edge, marker_word(0));
    reg_poll(REG_CAP_STATUS, 'hFF, all_states(ST_FROZEN), 20,
             "restart: slices freeze on a hit after CAP_CTRL.run rose", data);
    if ((data & 'hFF) == all_states(ST_FROZEN)) begin
      for (int s = 0; s < 4; s++)
        slices[s].cut(trigger_edge + RESTART_POST);
      calibrate_from_mark(probe_segment, trigger_edge, status);
      expect_armed(status[0].mark_stamp, HUB, 1, "restart: hit after CAP_CTRL.run rose");
      streams(PROBE_RANDOM, 0);
      predict(frozen, restart_epoch, 1);
      drain_and_compare(20000, "restart: window after CAP_CTRL.run rose");
    end

    // slice 0 frozen and the others idle after CAP_CTRL.run fell
    streams_off();
    for (int s = 1; s < 4; s++)
      reg_write(master_addr(s, CFG_POST), 100000);
    rearm();
    streams(PROBE_RANDOM, 0);
    marker_hit(2, hit_edge);
    reg_poll(REG_CAP_STATUS, 'h1FF, 'h1AB, 20, "restart: slice 0 frozen and the others armed", data);
    reg_write(REG_CAP_CTRL, 0);
    reg_poll(REG_CAP_STATUS, 'hFF, 'h03, 10, "restart: slice 0 frozen and the others idle", data);
    expect_unarmed("restart: slice 0 frozen and the others idle");
    reg_write(REG_CAP_CTRL, CAP_RUN);
    reg_poll(REG_CAP_STATUS, 'hFF, 'h57, 10, "restart: slices 1 to 3 capture beside frozen slice 0", data);
    arm_again(3, 'h1AB, 1, "restart: hit beside frozen slice 0");

    // rearm, then a received re-epoch and a REEPOCH write
    reg_write(master_addr(0, CFG_POST), 100000);
    streams_off();
    rearm();
    streams(PROBE_RANDOM, 0);
    local_armed("restart: local arm before a rearm");
    rearm();
    expect_unarmed("restart: rearm after a local arm");
    restart_reepoch("restart: received re-epoch after a rearm");
    expect_unarmed("restart: received re-epoch after a rearm");
    local_armed("restart: local arm before a second rearm");
    rearm();
    reg_write(REG_REEPOCH, RESTART_TIME * 8);
    restart_epoch = (restart_epoch + 1) & 3;
    wait_core(60);
    reg_expect(REG_EPOCH, restart_epoch, "restart: EPOCH after a REEPOCH write");
    expect_unarmed("restart: REEPOCH write after a rearm");
    arm_again(2, 'h1AA, 0, "restart: local arm after a rearm and re-epochs");

    // run low, then a received re-epoch while every slice is idle
    streams_off();
    rearm();
    streams(PROBE_RANDOM, 0);
    local_armed("restart: local arm before CAP_CTRL.run fell");
    reg_write(REG_CAP_CTRL, 0);
    wait_states(ST_IDLE, 10, "restart: slices idle before a re-epoch");
    restart_reepoch("restart: received re-epoch while idle");
    expect_unarmed("restart: received re-epoch while idle");
    reg_write(REG_CAP_CTRL, CAP_RUN);
    wait_states(ST_CAPTURE, 10, "restart: slices capture after the re-epoch");
    arm_again(2, 'h1AA, 0, "restart: local arm after a re-epoch while idle");

    // power-down, then a received re-epoch while off
    streams_off();
    rearm();
    streams(PROBE_RANDOM, 0);
    local_armed("restart: local arm before a power-down");
    reg_write(REG_PWR_CTRL, 0);
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, "restart: sequencer reaches OFF", data);
    expect_unarmed("restart: power-down after a local arm");
    restart_reepoch("restart: received re-epoch after a power-down");
    expect_unarmed("restart: received re-epoch after a power-down");
    power_up();
    wait_states(ST_CAPTURE, 10, "restart: slices capture after power-up");
    expect_unarmed("restart: power-up after a re-epoch");
    arm_again(2, 'h1AA, 0, "restart: local arm after a power-down and a re-epoch");

    // a hit on the first recorded word
    first_word_sweep();
  endtask

  // ==========================================================================
  // Power steps: power-down across the trailer
  // ==========================================================================

  // The power-down write is executed this many core edges before the
  // trailer edge T, first to last, and T is measured from a first drain of
  // the same window.
  localparam int TRAILER_FIRST = 9;
  localparam int TRAILER_LAST  = 3;
  localparam int TRAILER_WORDS = 40;

  // First ring slot clear of the core edges, and the core edge that takes
  // a frame sent there
  task slot_plan(output real start, output longint take);
    take = -1;
    for (int move = 0; move < 3 && take < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && take < 0; choice++) begin
        start = ring_start_choice(choice);
        take = ring_take_edge(start);
      end
    end
    check(take >= 0, "no ring slot places a timed write");
  endtask

  task write_at(real start, int addr, int unsigned data);
    logic [63:0] reply;
    bit          got;
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_wait_before(start);
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, addr, data, ring_tag), 8);
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), $sformatf("timed write of 0x%04h not acknowledged", addr));
  endtask

  task write_timed(int addr, int unsigned data, output longint take);
    real start;
    slot_plan(start, take);
    write_at(start, addr, data);
  endtask

  // One attempt: a new window, drained whole and then again with a
  // power-down. The second packet must be the first, or a head of it at a
  // record boundary with an abort trailer, and CAP_STATUS.aborted must
  // agree with the trailer.
  task trailer_attempt(int lead, output bit abort_bit);
    logic [127:0] marker;
    longint      take;
    longint      length;
    logic [63:0] whole [$];
    logic [63:0] cut [$];
    logic [63:0] reply;
    record_t     records [$];
    bit          complete;
    bit          placed;
    bit          got;
    int unsigned data;
    string       what;
    what = $sformatf("trailer: power-down executed at T-%0d", lead);
    abort_bit = 0;

    // The probes are idle apart from one fixed sequence of words, so that
    // every attempt drains the same window in the same number of edges.
    // Where the trailer's formation lies before T depends on the records
    // still in the output FIFO, and so on the window.
    streams_off();
    rearm();
    for (int i = 0; i < 4 * TRAILER_WORDS; i++)
      force_word(i % 4, core_edge + 20 + i, full_word(i % 4, 1000 + i / 4));
    marker = full_word(0, 1000 + TRAILER_WORDS);
    marker[127:112] = MARKER;
    force_word(0, core_edge + 20 + 4 * TRAILER_WORDS, marker);
    wait_states(ST_FROZEN, 20, {what, ": slices freeze"});

    // first drain gives T
    write_timed(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN, take);
    collect_packet(40000, whole, complete);
    check(complete && whole.size() > 0 && whole[whole.size() - 1][0] == 1'b0, {what, ": first packet not whole"});
    length = packet_last_edge - take - 1;
    check(length > 400, $sformatf("%s: trailer %0d edges after the drain write, too close for a second access",
                                  what, length));
    if (!complete || length <= 400)
      return;

    // second drain with the power-down
    write_timed(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN, take);
    while (core_edge < take + length - lead - 300)
      tick();
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_take_at(take + length - lead, ring_frame(OP_WRITE, 0, 0, 0, REG_PWR_CTRL, 0, ring_tag), placed);
    check(placed, {what, ": no ring slot places the power-down"});
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), {what, ": power-down write not acknowledged"});
    collect_packet(40000, cut, complete);
    check(complete && cut.size() > 0, {what, ": second packet not closed"});
    if (!complete || cut.size() == 0)
      return;
    abort_bit = cut[cut.size() - 1][0];
    if (abort_bit) begin
      decode_packet(cut, records);
      for (int i = 0; i + 1 < cut.size(); i++)
        if (i >= whole.size() - 1 || cut[i] != whole[i]) begin
          fail($sformatf("%s: aborted packet differs from the whole one at beat %0d", what, i));
          break;
        end
      check_value(cut[cut.size() - 1], trailer_beat(records.size(), 1'b1), {what, ": abort trailer"});
    end else begin
      check(cut.size() == whole.size(), $sformatf("%s: %0d beats with trailer abort 0, %0d in the whole packet", what,
                                                  cut.size(), whole.size()));
      foreach (cut[i])
        if (i < whole.size() && cut[i] != whole[i]) begin
          fail($sformatf("%s: packet with trailer abort 0 differs from the whole one at beat %0d", what, i));
          break;
        end
      check_value(packet_last_edge - take - 1, length, {what, ": trailer edge of the second drain"});
    end
    note($sformatf("%s: %0d beats, trailer %0d edges after the drain write", what, whole.size(), length));
    reg_read(REG_CAP_STATUS, data);
    check(data[11] == abort_bit, $sformatf("%s: CAP_STATUS.aborted %0d with trailer abort %0d", what, data[11],
                                           abort_bit));
    check(data[10] == 1, {what, ": CAP_STATUS.drain_done clear"});
    reg_poll(REG_PWR_STATUS, 'h7, PWR_OFF, 10, {what, ": sequencer reaches OFF"}, data);
    power_up();
  endtask

  task trailer_sweep();
    bit    abort_bit [$];
    string kinds;
    int    changes;
    for (int lead = TRAILER_FIRST; lead >= TRAILER_LAST; lead--) begin
      bit aborted;
      trailer_attempt(lead, aborted);
      abort_bit.push_back(aborted);
      kinds = {kinds, aborted ? "a" : "w"};
    end
    note($sformatf("trailer: power-down at T-%0d to T-%0d gives %s (a abort trailer, w whole packet)",
                   TRAILER_FIRST, TRAILER_LAST, kinds));
    changes = 0;
    for (int i = 1; i < abort_bit.size(); i++)
      if (abort_bit[i] != abort_bit[i - 1])
        changes++;
    check(abort_bit[0] == 1 && abort_bit[abort_bit.size() - 1] == 0 && changes == 1,
          $sformatf("trailer: the sweep does not cross the trailer's formation once (%s)", kinds));
  endtask

  // A received message that the core takes at one distance from the REEPOCH
  // write, and at that distance only, delays the load of the hub time by one
  // edge, because the message is taken first. The sweep must show that
  // distance with the distances just before and after it, where the load
  // keeps its edge.

  task reepoch_meeting(longint distance [REEPOCH_ATTEMPTS][REEPOCH_BURST], longint load_after [REEPOCH_ATTEMPTS]);
    longint base;
    longint low;
    longint high;
    longint meet;
    bit     found;
    string  loads;
    base = load_after[0];
    low = distance[0][0];
    high = distance[0][0];
    foreach (load_after[a]) begin
      if (load_after[a] < base)
        base = load_after[a];
      for (int m = 0; m < REEPOCH_BURST; m++) begin
        if (distance[a][m] < low)
          low = distance[a][m];
        if (distance[a][m] > high)
          high = distance[a][m];
      end
    end
    loads = "";
    foreach (load_after[a])
      loads = {loads, load_after[a] == base ? "0" : load_after[a] == base + 1 ? "1" : "?"};

    // the one distance that explains every delayed load
    found = 0;
    for (longint d = low + 1; d < high && !found; d++) begin
      bit fits;
      bit seen;
      fits = 1;
      seen = 0;
      foreach (load_after[a]) begin
        bit at;
        at = 0;
        for (int m = 0; m < REEPOCH_BURST; m++)
          if (distance[a][m] == d)
            at = 1;
        seen |= at;
        if ((load_after[a] == base + 1) != at)
          fits = 0;
      end
      if (fits && seen) begin
        found = 1;
        meet = d;
      end
    end
    note($sformatf("REEPOCH sweep: loads %s edges late at first distances %0d to %0d, meeting at distance %0d",
                   loads, distance[0][0], distance[REEPOCH_ATTEMPTS - 1][0], found ? meet : 0));
    foreach (load_after[a])
      check(load_after[a] == base || load_after[a] == base + 1,
            $sformatf("REEPOCH write %0d: hub time loaded %0d edges after the write, the others %0d or one later", a,
                      load_after[a], base));
    check(found, $sformatf("REEPOCH sweep: no message distance explains the delayed loads (%s)", loads));
    if (!found)
      return;

    // a message just before and just after the meeting leaves the load on time
    for (int side = -1; side <= 1; side += 2) begin
      bit reached;
      reached = 0;
      foreach (load_after[a])
        for (int m = 0; m < REEPOCH_BURST; m++)
          if (distance[a][m] == meet + side && load_after[a] == base)
            reached = 1;
      check(reached, $sformatf("REEPOCH sweep: no message %s the meeting at distance %0d",
                               side < 0 ? "just before" : "just after", meet));
    end
  endtask

  // ==========================================================================
  // Run: power sequence
  // ==========================================================================

  longint off_request_fall;
  longint off_request_rise;
  longint power_good_rise;

  // A PWR_STATUS read taken by the register file RELOAD_LEAD cycles into
  // RELOAD, placed from the measured clock edges as the ring run's enables
  // write is. The reload's 26 writes keep the sequencer there for longer.
  task power_up_read_in_reload();
    localparam int RELOAD_LEAD = 10;
    longint      good_edge;
    longint      take;
    real         start;
    logic [63:0] reply;
    bit          got;
    int unsigned data;
    regulator_auto = 0;
    reg_write(REG_PWR_CTRL, 1);
    while (vif.pwr_off_req !== 1'b0)
      tick();
    take = -1;
    for (int move = 0; move < 3 && take < 0; move++) begin
      if (move > 0)
        phase_move(1'b1);
      for (int choice = 0; choice < 20 && take < 0; choice++) begin
        start = ring_start_choice(choice);
        take = ring_take_edge(start);
        if (take >= 0 && take - RELOAD_LEAD - 16 - 3 <= core_edge + 2)
          take = -1;
      end
    end
    check(take >= 0, "no ring slot places the PWR_STATUS read in RELOAD");
    good_edge = take - RELOAD_LEAD - 16 - 3;
    ring_tag = (ring_tag + 1) & 8'hFF;
    fork
      begin
        ring_wait_before(start);
        ring_send_now(ring_frame(OP_READ, 0, 0, 0, REG_PWR_STATUS, 0, ring_tag), 8);
      end
      begin
        while (core_edge < good_edge - 1)
          tick();
        @(negedge vif.clk_core);
        vif.pwr_good = 1'b1;
        check_value(core_edge + 1, good_edge, "core edge that sees pwr_good rise before the PWR_STATUS read");
      end
    join
    ring_receive(ring_tag, 200, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "PWR_STATUS read during RELOAD not answered");
    check_value(frame_data(reply) & 'h3F, 'h18 | PWR_RELOAD, "PWR_STATUS read during RELOAD");
    regulator_auto = 1;
    reg_poll(REG_PWR_STATUS, 'h7, PWR_ON, 10, "sequencer reaches ON", data);
  endtask
  // packet limit of the sparse window, below the output FIFO's 512 beats
  localparam int SPARSE_BEATS = 400;

  task run_power();
    longint        request_edge;
    longint        on_edge;
    longint        trigger_edge;
    longint        first_edge;
    longint        armed;
    int unsigned   data;
    int unsigned   high;
    int            previous;
    slice_status_t status [4];
    bit            frozen [4];
    logic [63:0]   seen [$];
    record_t       records [$];
    bit            complete;
    apply_resets();
    reg_write(REG_HUB_ID, HUB);
    check(vif.pwr_off_req === 1'b1, "vif.pwr_off_req low in OFF");
    reg_expect(REG_PWR_STATUS, 'h10, "PWR_STATUS in OFF");

    // a trigger while off is forwarded and does not arm
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0040), "trigger forwarded while off");
    expect_unarmed("trigger while off");

    // comparator 0 of slice 0 enabled in the master copy, the rest at reset
    comparator(0, 3, {MARKER, 16'h0000}, 32'hFFFF_0000, 1'b1);
    write_post(150);
    reg_write(REG_CAP_CTRL, CAP_RUN);
    for (int s = 0; s < 4; s++) begin
      change_permille[s] = 300;
      valid_permille[s] = 900;
      probe_log[s] = 1;
      probe_mode[s] = PROBE_RANDOM;
    end
    log_unchanged = 1;

    // power-up with the probes running
    request_edge = core_edge;
    reg_write(REG_PWR_CTRL, 1);
    previous = PWR_OFF;
    on_edge = 0;
    for (int poll = 0; poll < 40 && on_edge == 0; poll++) begin
      reg_read(REG_PWR_STATUS, data);
      check(data[2:0] >= previous && data[2:0] <= PWR_ON, $sformatf("power state %0d after %0d", data[2:0], previous));
      check(data[4] == (data[2:0] != PWR_ON), $sformatf("clamp bit %0d in power state %0d", data[4], data[2:0]));
      previous = data[2:0];
      if (data[2:0] == PWR_ON)
        on_edge = core_edge;
    end
    check(on_edge > 0, "sequencer does not reach ON");
    check(off_request_fall > request_edge, "vif.pwr_off_req does not fall at power-up");
    check(power_good_rise > off_request_fall, "vif.pwr_good did not rise after the off request fell");
    note($sformatf("vif.pwr_off_req fell %0d cycles after the request was sent; ON seen %0d cycles after vif.pwr_good",
                   off_request_fall - request_edge, on_edge - power_good_rise));
    wait_states(ST_CAPTURE, 4, "slices capture after power-up with run set");
    expect_unarmed("no early hit after power-up");

    // the first trigger word arms with its own stamp
    freeze_on_marker(0, 30, 150, 0, trigger_edge, status);
    read_arm(armed, high);
    check_value(armed, status[0].mark_stamp, "armed stamp is the trigger word's");
    check_arm_high(high, arm_high(armed, HUB, 1), "trigger word after power-up");
    for (int s = 0; s < 4; s++)
      frozen[s] = 1;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    collect_packet(60000, seen, complete);
    check(complete, "packet after power-up not finished");

    // the capture began at the first record uploaded
    decode_packet(seen, records);
    for (int s = 0; s < 4; s++) begin
      first_edge = -1;
      foreach (records[i])
        if (records[i].slice == s) begin
          first_edge = clock.edge_of(records[i].time_stamp, 0);
          break;
        end
      while (slices[s].log.size() > 0 && slices[s].log[0].cycle < first_edge)
        void'(slices[s].log.pop_front());
      if (first_edge < 0 || slices[s].log.size() == 0 || slices[s].log[0].cycle != first_edge)
        fail($sformatf("slice %0d: first record at edge %0d is no word presented", s, first_edge));
      else begin
        slices[s].log[0].start = 1;
        check(first_edge > power_good_rise && first_edge <= on_edge,
              $sformatf("slice %0d capture starts at edge %0d, outside power-up (%0d to %0d)", s, first_edge,
                        power_good_rise, on_edge));
      end
    end
    log_unchanged = 0;
    predict(frozen, 0, 0);
    compare_packet(seen, 1'b0, "upload of the capture through power-up");

    // power-down in the middle of a drain
    streams_off();
    rearm();
    streams_start(PROBE_RANDOM, 1);
    wait_core(300);
    freeze_on_marker(0, 5, 150, 0, trigger_edge, status);
    streams(PROBE_RANDOM, 0);
    predict(frozen, 0, 0);
    ready_mode = READY_RANDOM;
    ready_permille = 300;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    for (int cycle = 0; cycle < 20000 && up_beats.size() < 30; cycle++)
      tick();
    reg_write(REG_PWR_CTRL, 0);
    collect_packet(20000, seen, complete);
    check(complete, "aborted packet not closed");
    check(seen.size() > 0 && seen[seen.size() - 1][0] == 1'b1, "last beat of an aborted drain has no abort flag");
    compare_packet(seen, 1'b1, "aborted upload");
    wait_core(20);
    check(vif.pwr_off_req === 1'b1, "vif.pwr_off_req after power-down");
    reg_read(REG_PWR_STATUS, data);
    check_value(data & 'h17, 'h10, "PWR_STATUS after power-down");
    reg_read(REG_CAP_STATUS, data);
    check(data[11] == 1, "CAP_STATUS.aborted after power-down mid-drain");
    expect_unarmed("power-down clears the armed stamp");

    // trigger while off, then power-up: nothing armed, slices reset
    ltx_next = ltx_messages.size();
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, clock.hub(core_edge, 0) + 500),
                        "trigger forwarded after power-down");
    expect_unarmed("trigger after power-down");
    power_up_read_in_reload();
    expect_unarmed("power-up after a trigger while off");
    for (int s = 0; s < 4; s++) begin
      slice_status_t fresh;
      read_slice_status(s, fresh);
      check(fresh.mark_stamp == 0 && fresh.mark_time == 0 && fresh.late == 0,
            $sformatf("slice %0d status not reset by power-up", s));
    end

    // normal capture after power-up
    streams_off();
    rearm();
    streams_start(PROBE_RANDOM, 1);
    wait_core(200);
    freeze_on_marker(0, 5, 150, 0, trigger_edge, status);
    streams(PROBE_RANDOM, 0);
    ready_mode = READY_ALWAYS;
    predict(frozen, 0, 1);
    drain_and_compare(20000, "upload after a power cycle");

    // Power-down once the trailer is formed. A sparse window fits the output
    // FIFO, the upload stalls until the merger has read every record, and the
    // packet then leaves whole with abort 0. At a change rate of 10 per mille
    // the window came to 413 beats in the netlist runs, so it is 5 here.
    streams_off();
    rearm();
    for (int s = 0; s < 4; s++)
      change_permille[s] = 5;
    streams_start(PROBE_RANDOM, 1);
    wait_core(200);
    freeze_on_marker(0, 5, 150, 0, trigger_edge, status);
    streams(PROBE_RANDOM, 0);
    predict(frozen, 0, 1);
    begin
      logic [63:0] planned [$];
      int          owner [$];
      packet_beats(expected_records, 1'b0, planned, owner);
      check(planned.size() < SPARSE_BEATS,
            $sformatf("sparse window of %0d beats does not fit the output FIFO", planned.size()));
      note($sformatf("sparse window: %0d records in %0d beats", expected_records.size(), planned.size()));
    end
    ready_mode = READY_RANDOM;
    ready_permille = 0;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    wait_core(16 * expected_records.size() + 200);
    reg_read(REG_CAP_STATUS, data);
    check(data[9] == 1 && up_beats.size() == 0, "drain not held by the stalled upload");
    reg_write(REG_PWR_CTRL, 0);
    ready_mode = READY_ALWAYS;
    collect_packet(20000, seen, complete);
    check(complete, "packet after a power-down behind the trailer not finished");
    compare_packet(seen, 1'b0, "upload with a power-down behind the trailer");
    reg_read(REG_CAP_STATUS, data);
    check(data[11] == 0 && data[10] == 1, "CAP_STATUS after a power-down behind the trailer");
    power_up();
    streams_off();
    rearm();

    // power-down swept across the trailer edge
    trailer_sweep();
    streams_off();
    rearm();

    // vif.pwr_good lost while on
    regulator_auto = 0;
    @(negedge vif.clk_core);
    vif.pwr_good = 1'b0;
    wait_core(40);
    check(vif.pwr_off_req === 1'b1, "vif.pwr_off_req after vif.pwr_good fell");
    reg_read(REG_PWR_STATUS, data);
    check_value(data & 'h37, 'h30, "PWR_STATUS after vif.pwr_good fell");
  endtask

  // The record count of a random window depends on where the run's clocks
  // leave the random sequence. This task runs while the next logged streams
  // do and holds every word before the packet could reach SPARSE_BEATS,
  // counting a record that could be a key record as four beats.
  task sparse_window();
    int beats;
    int bytes [4];
    int counted [4];

    // trailer and marker
    beats = 1 + 4;
    for (int s = 0; s < 4; s++) begin
      bytes[s] = 0;
      counted[s] = 0;
    end

    while (!probe_log[0])
      tick();
    while (probe_log[0]) begin
      // records logged since the last edge
      for (int s = 0; s < 4; s++)
        for (int i = counted[s]; i < slices[s].log.size(); i++) begin
          int groups;
          groups = 16;
          if (i > 0 && !slices[s].log[i].start) begin
            groups = 0;
            for (int g = 0; g < 16; g++)
              if (slices[s].log[i].word[8*g +: 8] != slices[s].log[i - 1].word[8*g +: 8])
                groups++;
          end
          if (bytes[s] >= (KEY_LINES - 2) * LINE_BYTES)
            groups = 16;
          beats += 1 + (2 + groups + 7) / 8;
          bytes[s] += 4 + groups;
          counted[s] = i + 1;
        end

      // room for one more record per slice
      if (beats + 4 * 4 >= SPARSE_BEATS)
        for (int s = 0; s < 4; s++)
          probe_mode[s] = PROBE_HOLD;
      tick();
    end
  endtask

  // ==========================================================================
  // Run: resets of one domain
  // ==========================================================================

  // The cycle of a forward's push into the transmit FIFO is not specified,
  // so rst_lnk_n is asserted between the n-th and the next core edge after
  // the message's entry, for n = 1 to 8, and at least one attempt must drop.
  // At n = 1 the message has not crossed and is lost with the receive FIFO.
  localparam int DROP_ATTEMPTS = 8;

  task reset_forward_drops();
    logic [63:0] message;
    longint      last_edge;
    int unsigned data;
    int unsigned drops;
    int          sent;
    int          dropped;
    string       leads;
    dropped = 0;
    leads = "";
    reg_read(REG_LINK_ERR, data);
    drops = data[23:16];
    for (int lead = 1; lead <= DROP_ATTEMPTS; lead++) begin
      message = link_message(MSG_TRIGGER, 3, OTHER_HUB, 48'h0000_0000_5000 + lead);
      sent = ltx_messages.size();
      link_send_one(message, last_edge);

      // entry edge, then the reset between two core edges
      @(posedge vif.clk_lnk);
      repeat (lead) @(posedge vif.clk_core);
      @(negedge vif.clk_core);
      vif.rst_lnk_n = 1'b0;
      repeat (3) @(negedge vif.clk_lnk);
      vif.rst_lnk_n = 1'b1;
      repeat (4) @(posedge vif.clk_lnk);
      wait_core(4);

      reg_read(REG_LINK_ERR, data);
      check(data[23:16] <= drops + 1,
            $sformatf("link reset %0d core edges after an entry: %0d drops counted for one forward", lead,
                      data[23:16] - drops));
      if (lead == 1)
        check(data[23:16] == drops && ltx_messages.size() == sent,
              "link reset one core edge after an entry: the message was not lost with the receive FIFO");
      if (data[23:16] > drops) begin
        dropped++;
        leads = {leads, $sformatf(" %0d", lead)};
        check(ltx_messages.size() == sent,
              $sformatf("link reset %0d core edges after an entry: the forward was counted as dropped and sent",
                        lead));
      end
      drops = data[23:16];
    end
    check(dropped > 0, $sformatf("no transmit drop counted in %0d link resets across a forward", DROP_ATTEMPTS));
    note($sformatf("link resets across a forward: %0d of %0d dropped, at core edges%s", dropped, DROP_ATTEMPTS,
                   leads));
    ltx_next = ltx_messages.size();
  endtask

  // A LINK_DELAY write meets rst_core_n after the core has executed it,
  // either before the node can have seen the acknowledge, when it must be
  // executed again, or once the reply has started, when it must not. The
  // core executes at the fourth core edge after the request rises and the
  // node samples the acknowledge at ring edges, so the first reset is placed
  // after the fifth core edge and before the next ring edge.
  task core_reset_across_ack(bit after_reply, int unsigned data);
    logic [63:0] reply;
    bit          got;
    longint      request_edge;
    while (ring_edge - ring_last_start < 26)
      @(negedge vif.clk_ring);
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_DELAY, data, ring_tag), 8);

    if (after_reply) begin
      for (int cycle = 0; cycle < 100 && vif.ring_out_valid !== 1'b1; cycle++)
        @(posedge vif.clk_ring);
      if (vif.ring_out_valid !== 1'b1) begin
        fail("core reset after a reply: no reply started on ring_out");
        return;
      end
    end else begin
      // request edge, then five core edges
      request_edge = ring_edge + 2;
      repeat (2) @(posedge vif.clk_ring);
      repeat (5) @(posedge vif.clk_core);
      @(negedge vif.clk_core);
      if (ring_edge != request_edge || ring_time[1] + vif.ring_period - $realtime < 0.5) begin
        fail("core reset across an acknowledge: a ring edge comes before the reset");
        return;
      end
    end
    vif.rst_core_n = 1'b0;

    repeat (4) @(negedge vif.clk_ring);
    @(negedge vif.clk_core);
    vif.rst_core_n = 1'b1;
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply),
          $sformatf("write with a core reset across its acknowledge not answered (reply 0x%016h)", reply));
    if (after_reply)
      reg_expect(REG_LINK_DELAY, 0, "write whose reply had started before a core reset, executed again");
    else
      reg_expect(REG_LINK_DELAY, data, "write executed just before a core reset, not executed again");
  endtask

  // ==========================================================================
  // Link framing after a link reset
  // ==========================================================================

  // The upstream hub goes on sending through this hub's link reset. The
  // traffic is built so that the eight bytes across the boundary of A and B,
  // from byte offset of A on, are a good trigger of the hub's epoch from hub
  // 7 with a stamp 5,000 cycles back, and the first beat after the release
  // is byte offset of A. Beat i is taken at the clk_lnk edge that follows the
  // (i + 1)-th falling edge of the traffic, and the third rising edge after
  // the port's release is the first that the receiver acts on.
  localparam real FRAMING_PHASES [3] = '{0.2, 0.45, 0.8};

  function automatic logic [63:0] straddle_first(logic [63:0] window, int offset);
    logic [63:0] message;
    for (int b = 1; b < 8; b++)
      message[63 - 8*b -: 8] = b < offset ? 8'h5A + b : window[63 - 8*(b - offset) -: 8];
    for (int value = 0; value < 256; value++) begin
      message[63:56] = value;
      if (crc8(message[63:8]) == message[7:0])
        return message;
    end
    return 64'h0;
  endfunction

  function automatic logic [63:0] straddle_second(logic [63:0] window, int offset);
    logic [63:0] message;
    for (int b = 0; b < 7; b++)
      message[63 - 8*b -: 8] = b < offset ? window[63 - 8*(8 - offset + b) -: 8] : 8'hA5 ^ b;
    message[7:0] = crc8(message[63:8]);
    return message;
  endfunction

  task framing_attempt(int offset, real phase, int epoch);
    logic [63:0] traffic [5];
    logic [63:0] window;
    longint      ts;
    int          sent;
    string       what;
    what = $sformatf("link reset with the first beat at byte %0d of a message, release phase %.2f", offset, phase);
    reg_read48(REG_TS_LO, ts);
    window = link_message(MSG_TRIGGER, epoch, 7, ts - 5000);
    traffic[0] = link_message(2, epoch, OTHER_HUB, 48'h0000_0000_7000 + offset);
    traffic[1] = straddle_first(window, offset);
    traffic[2] = straddle_second(window, offset);
    traffic[3] = link_message(2, epoch, OTHER_HUB, 48'h0000_0000_7100 + offset);
    traffic[4] = link_message(2, epoch, OTHER_HUB, 48'h0000_0000_7200 + offset);
    if (!msg_crc_good(traffic[1]) || !msg_crc_good(traffic[2])) begin
      fail({what, ": no pair of messages with good CRCs straddles the window"});
      return;
    end
    sent = ltx_messages.size();

    fork
      for (int i = 0; i < 40; i++) begin
        @(negedge vif.clk_lnk);
        vif.lrx_valid = 1'b1;
        vif.lrx_data = traffic[i / 8][63 - 8*(i % 8) -: 8];
      end
      begin
        repeat (2) @(negedge vif.clk_lnk);
        vif.rst_lnk_n = 1'b0;
        repeat (4 + offset) @(negedge vif.clk_lnk);
        @(posedge vif.clk_lnk);
        #(phase * vif.lnk_period);
        vif.rst_lnk_n = 1'b1;
      end
    join
    @(negedge vif.clk_lnk);
    vif.lrx_valid = 1'b0;
    vif.lrx_data = 8'h00;

    repeat (40) @(posedge vif.clk_lnk);
    for (int m = sent; m < ltx_messages.size(); m++)
      check(ltx_messages[m] != window, {what, ": the window across the boundary was forwarded"});
    ltx_next = ltx_messages.size();
    expect_unarmed(what);
  endtask

  // The first beat after the release, with lrx_valid low before it, starts a
  // message.
  task framing_first_beat(real phase, int epoch);
    logic [63:0] message;
    longint      last_edge;
    message = link_message(MSG_TRIGGER, (epoch + 1) % 4, OTHER_HUB, 48'h0000_0000_7300);
    @(negedge vif.clk_lnk);
    vif.rst_lnk_n = 1'b0;
    repeat (3) @(negedge vif.clk_lnk);
    @(posedge vif.clk_lnk);
    #(phase * vif.lnk_period);
    vif.rst_lnk_n = 1'b1;
    repeat (2) @(posedge vif.clk_lnk);
    ltx_next = ltx_messages.size();
    link_send_one(message, last_edge);
    ltx_expect(message, 60, $sformatf("message at the first beat after a link reset, release phase %.2f", phase));
  endtask

  task framing_after_link_reset();
    int unsigned data;
    write_post(100000);
    rearm();
    reg_read(REG_EPOCH, data);
    for (int offset = 1; offset <= 7; offset++)
      foreach (FRAMING_PHASES[p])
        framing_attempt(offset, FRAMING_PHASES[p], data[1:0]);
    foreach (FRAMING_PHASES[p])
      framing_first_beat(FRAMING_PHASES[p], data[1:0]);
  endtask

  // A short core reset while clk_lnk is stopped. The link sides of both
  // FIFOs still hold the pointers of the messages below, so the core sides
  // must stay in reset until clk_lnk runs and the link sides have been seen
  // in reset, or they take those pointers and send the messages again.
  task core_reset_link_stopped();
    logic [63:0] message;
    for (int m = 0; m < 3; m++) begin
      message = link_message(MSG_TRIGGER, 2, OTHER_HUB, 48'h0000_0000_7400 + m);
      link_expect_forward(message, "forward before a core reset with clk_lnk stopped");
    end
    repeat (20) @(posedge vif.clk_lnk);
    ltx_next = ltx_messages.size();

    vif.lnk_hold = 1'b1;
    @(negedge vif.clk_lnk);
    @(negedge vif.clk_core);
    vif.rst_core_n = 1'b0;
    repeat (2) @(negedge vif.clk_core);
    vif.rst_core_n = 1'b1;
    wait_core(40);
    vif.lnk_hold = 1'b0;

    ltx_expect_none(200, "message forwarded again after a core reset with clk_lnk stopped");
    link_expect_forward(link_message(MSG_TRIGGER, 2, OTHER_HUB, 48'h0000_0000_7500),
                        "forwarding after a core reset with clk_lnk stopped");
  endtask

  task run_resets();
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    logic [63:0] reply;
    logic [63:0] frame;
    bit          got;
    int unsigned data;
    int unsigned drops_before;
    longint      ts;
    longint      release_edge;
    bring_up(1);
    reg_write(REG_LINK_CTRL, 3);
    start_run();
    streams(PROBE_FULL, 0);

    // ring reset in the middle of a frame; the core keeps its state
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame = ring_frame(OP_WRITE, 0, 0, 0, REG_HUB_ID, 'hE, ring_tag);
    fork
      ring_send_now(frame, 8);
      begin
        repeat (5) @(negedge vif.clk_ring);
        vif.rst_ring_n = 1'b0;
      end
    join
    repeat (4) @(negedge vif.clk_ring);
    vif.rst_ring_n = 1'b1;
    repeat (2) @(posedge vif.clk_ring);
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_send_now(ring_frame(OP_READ, 0, 0, 0, REG_HUB_ID, 0, ring_tag), 8);
    ring_receive(ring_tag, 200, reply, got);
    check(got, "frame in the first ring cycle after reset lost");
    check_value(frame_data(reply), HUB, "HUB_ID after a ring reset");
    ring_receive(ring_tag - 1, 1, reply, got);
    check(!got, "frame cut by a ring reset came back");
    wait_states(ST_CAPTURE, 2, "capture continues through a ring reset");

    // link reset while a message is sent
    for (int m = 0; m < 3; m++)
      messages.push_back(link_message(MSG_TRIGGER, 1, OTHER_HUB, 48'h0000_0000_1000 + m));
    fork
      link_send(messages, corrupt, edges);
      begin
        do
          @(posedge vif.clk_lnk);
        while (!(vif.ltx_valid === 1'b1 && ltx_count == 3));
        @(negedge vif.clk_lnk);
        vif.rst_lnk_n = 1'b0;
      end
    join
    ltx_next = ltx_messages.size();
    check(ltx_fragments == 1, $sformatf("%0d cut messages on ltx after a link reset", ltx_fragments));
    link_send(messages, corrupt, edges);
    reg_read(REG_LINK_ERR, data);
    drops_before = data[23:16];
    reg_write(REG_REEPOCH, 48'h0000_0000_4000);
    check(vif.ltx_valid === 1'b0, "vif.ltx_valid during link reset");
    @(negedge vif.clk_lnk);
    vif.rst_lnk_n = 1'b1;
    repeat (2) @(posedge vif.clk_lnk);
    messages.delete();
    messages.push_back(link_message(MSG_TRIGGER, 2, OTHER_HUB, 48'h0000_0000_2000));
    link_send(messages, corrupt, edges);
    // Originated copies wait for the link to leave reset, so every copy is
    // sent and none adds to the drops that the cut forwards left.
    begin
      int forwarded_count;
      int copies_sent;
      logic [63:0] message;
      forwarded_count = 0;
      copies_sent = 0;
      forever begin
        ltx_take(300, message, got);
        if (!got)
          break;
        if (message == messages[0])
          forwarded_count++;
        else if (msg_crc_good(message) && msg_kind(message) == MSG_REEPOCH && msg_source(message) == HUB &&
                 msg_epoch(message) == 1)
          copies_sent++;
        else
          fail($sformatf("message after a link reset: %s", msg_text(message)));
      end
      check_value(forwarded_count, 1, "message in the first link cycle after reset, times forwarded");
      reg_read(REG_LINK_ERR, data);
      check(data[23:16] == drops_before && copies_sent == 3,
            $sformatf("re-epoch copies: %0d dropped and %0d sent, of 3", data[23:16] - drops_before, copies_sent));
    end
    reg_expect(REG_EPOCH, 1, "EPOCH after a re-epoch during link reset");

    // link reset in mid-traffic
    framing_after_link_reset();

    // forwards pushed while the link is in reset
    reset_forward_drops();

    // core reset with a register write in flight
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame = ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_DELAY, 'h55, ring_tag);
    fork
      ring_send_now(frame, 8);
      begin
        repeat (4) @(negedge vif.clk_ring);
        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b0;
      end
    join
    ring_receive(ring_tag, 30, reply, got);
    check(!got, "register write acknowledged during core reset");
    check(vif.pwr_off_req === 1'b1, "vif.pwr_off_req during core reset");
    @(negedge vif.clk_core);
    vif.rst_core_n = 1'b1;
    release_edge = core_edge;
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "register write held over core reset");
    reg_expect(REG_LINK_DELAY, 'h55, "write executed after core reset");
    reg_expect(REG_HUB_ID, 0, "HUB_ID after core reset");
    reg_expect(REG_LINK_CTRL, 2, "LINK_CTRL after core reset");
    reg_expect(REG_EPOCH, 0, "EPOCH after core reset");
    reg_expect(REG_CAP_CTRL, 0, "CAP_CTRL after core reset");
    reg_expect(master_addr(2, CFG_POST), 0, "master configuration after core reset");
    reg_read(REG_PWR_STATUS, data);
    check_value(data & 'h17, 'h10, "PWR_STATUS after core reset");
    check(vif.pwr_off_req === 1'b1, "vif.pwr_off_req after core reset");
    reg_read48(REG_TS_LO, ts);
    check(ts >= 0 && ts <= core_edge - release_edge, $sformatf("hub time %0d after core reset", ts));
    link_expect_forward(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_3000), "forwarding after core reset");
    reg_expect(REG_LINK_RETURNS, 0, "LINK_RETURNS after core reset");

    // core reset across the acknowledge of a write
    core_reset_across_ack(1'b0, 'h66);
    core_reset_across_ack(1'b1, 'h77);

    // core reset after the execution edge of reads and writes
    core_reset_sweep();

    // core reset with clk_lnk stopped
    core_reset_link_stopped();
  endtask

  // ==========================================================================
  // Run: link counter clears
  // ==========================================================================

  // A write to LINK_ERR or LINK_RETURNS clears at the fifth core edge after
  // its ring request rises, and a link event is counted four (errors) or
  // five (own messages) core edges after it enters the receive FIFO. Both
  // are placed from predicted edge times, so each meeting is made in one
  // attempt. Where an edge falls within the margin of a crossing, clk_core
  // or clk_lnk is held once, for the time that moves the crossing to the
  // middle of its period, while the ring frame goes out.

  localparam real EDGE_MARGIN   = 0.5;
  localparam int  CLEAR_EDGE    = 5;
  localparam int  ERROR_EDGE    = 4;
  localparam int  RETURN_EDGE   = 5;
  localparam int  OVERFLOW_EDGE = 3;

  link_counters counters;

  // Core edge n, past or predicted from the last two edges
  function real core_time(longint n);
    real period;
    if (n <= core_edge)
      return edge_time[n - 1];
    period = edge_time[core_edge - 1] - edge_time[core_edge - 2];
    return edge_time[core_edge - 1] + (n - core_edge) * period;
  endfunction

  function longint next_core_edge(real at);
    longint n;
    n = core_edge;
    while (n > 2 && core_time(n) > at)
      n--;
    while (core_time(n) <= at)
      n++;
    return n;
  endfunction

  // First core edge after a time, or -1 where an edge lies within the margin
  function longint core_edge_after(real at);
    longint n;
    n = next_core_edge(at);
    if (core_time(n) - at < EDGE_MARGIN || at - core_time(n - 1) < EDGE_MARGIN)
      return -1;
    return n;
  endfunction

  // Link edge at or after a time, predicted from the last one
  function real link_edge_from(real at);
    return link_time[1] + vif.lnk_period * $ceil((at - link_time[1]) / vif.lnk_period);
  endfunction

  // First link edge inside a window, or -1
  function real link_edge_between(real low, real high);
    real at;
    at = link_edge_from(low + EDGE_MARGIN);
    return at <= high - EDGE_MARGIN ? at : -1.0;
  endfunction

  task core_pause(real length);
    vif.core_hold = 1'b1;
    @(negedge vif.clk_core);
    #(length);
    vif.core_hold = 1'b0;
    wait_core(2);
  endtask

  task link_pause(real length);
    vif.lnk_hold = 1'b1;
    @(negedge vif.clk_lnk);
    #(length);
    vif.lnk_hold = 1'b0;
    repeat (2) @(posedge vif.clk_lnk);
    #0.01;
  endtask

  // Each hold is sized from the prediction and made while the frame goes
  // out. A fixed hold before a later ring slot can leave the phase where it
  // was (2.5 ns and 50 ns cancel at a core period near 7.92 ns).
  task core_place(real at);
    real period;
    real phase;
    if (core_edge_after(at) >= 0)
      return;
    period = core_time(core_edge) - core_time(core_edge - 1);
    phase = at - core_time(next_core_edge(at) - 1);
    core_pause(phase < period / 2.0 ? phase + period / 2.0 : phase - period / 2.0);
  endtask

  task link_place(real low, real high);
    real middle;
    if (link_edge_between(low, high) >= 0.0)
      return;
    middle = (low + high) / 2.0;
    link_pause(middle - link_edge_from(middle) + vif.lnk_period);
  endtask

  // A ring request clear of the core edges, and a link edge inside the core
  // period that starts a number of edges after the request's first edge.
  // Either is -1 where no phase places it.
  task place_meeting(real request, int after, output longint first_edge, output real link_edge);
    core_place(request);
    first_edge = core_edge_after(request);
    link_edge = -1.0;
    if (first_edge < 0)
      return;
    link_place(core_time(first_edge + after), core_time(first_edge + after + 1));
    link_edge = link_edge_between(core_time(first_edge + after), core_time(first_edge + after + 1));
  endtask

  // Ring edge at which a frame may start, and the time at which the request
  // of a frame started there rises. The last byte is taken 7.5 ring periods
  // after the first is driven, and the request rises two edges later.
  task ring_slot(output real request);
    while (ring_edge - ring_last_start < 26)
      @(negedge vif.clk_ring);
    @(negedge vif.clk_ring);
    request = $realtime + 9.5 * vif.ring_period;
  endtask

  // Frame from the ring edge that the caller waited for
  task ring_bytes(logic [63:0] frame);
    ring_last_start = ring_edge;
    for (int b = 0; b < 8; b++) begin
      vif.ring_in_valid = 1'b1;
      vif.ring_in_data = frame[63 - 8*b -: 8];
      @(negedge vif.clk_ring);
    end
    vif.ring_in_valid = 1'b0;
    vif.ring_in_data = 8'h00;
  endtask

  // A message, cut after a number of beats or whole at 8, that enters the
  // receive FIFO at the link edge of a given time
  task link_send_entering(logic [63:0] message, int beats, real entry);
    real         period;
    real         first;
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    period = vif.lnk_period;
    first = entry - period * (beats < 8 ? beats + 1.5 : 8.5);
    do
      @(negedge vif.clk_lnk);
    while ($realtime < first - period - 0.1);
    check($realtime < first - period + 0.1, "link message planned too late for its entry edge");
    messages.push_back(message);
    link_send(messages, corrupt, edges, beats);
  endtask

  // One event of a field: a CRC error, a message cut after three beats or a
  // message of this hub's own
  function logic [63:0] event_message(int field, output int beats);
    beats = field == LINK_FRAMING ? 3 : 8;
    case (field)
      LINK_CRC:      return link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0E00) ^ 64'h1;
      LINK_RETURNED: return link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0E00);
      default:       return link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0E00);
    endcase
  endfunction

  // Let the last message enter the receive FIFO and the core take it
  task link_settle();
    repeat (2) @(posedge vif.clk_lnk);
    wait_core(6);
  endtask

  task link_event(int field);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    int          beats;
    messages.push_back(event_message(field, beats));
    link_send(messages, corrupt, edges, beats);
    counters.add(field);
  endtask

  task expect_counters(string what);
    reg_expect(REG_LINK_ERR, counters.value(REG_LINK_ERR), {what, ": LINK_ERR"});
    reg_expect(REG_LINK_RETURNS, counters.value(REG_LINK_RETURNS), {what, ": LINK_RETURNS"});
  endtask

  task counters_write(int addr, int unsigned data, string what);
    reg_write(addr, data);
    counters.write(addr, data);
    expect_counters(what);
  endtask

  // A clear and the count of a link event, offset core edges after it
  task clear_meeting(int addr, int unsigned data, int field, int offset, string what);
    real         request;
    real         entry;
    longint      first_edge;
    logic [63:0] message;
    logic [63:0] reply;
    int          beats;
    int          count_after;
    bit          got;
    message = event_message(field, beats);
    count_after = field == LINK_RETURNED ? RETURN_EDGE : ERROR_EDGE;
    link_settle();
    ring_slot(request);
    ring_tag = (ring_tag + 1) & 8'hFF;
    fork
      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, addr, data, ring_tag));
      begin
        place_meeting(request, CLEAR_EDGE - 1 + offset - count_after, first_edge, entry);
        if (entry >= 0.0)
          link_send_entering(message, beats, entry);
      end
    join
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
    if (entry < 0.0) begin
      fail({what, ": no clock phase places the meeting"});
      counters.write(addr, data);
    end else if (offset < 0) begin
      counters.add(field);
      counters.write(addr, data);
    end else begin
      counters.write(addr, data);
      counters.add(field);
    end
    expect_counters(what);
  endtask

  // Messages of this hub's own while clk_core is held: four fill the receive
  // FIFO and every further one overflows it
  task overflow_burst(int messages_sent = 5);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    for (int m = 0; m < messages_sent; m++)
      messages.push_back(link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0F00 + m));
    link_send(messages, corrupt, edges);
    repeat (2) @(posedge vif.clk_lnk);
    for (int m = 0; m < 4; m++)
      counters.add(LINK_RETURNED);
  endtask

  task overflow(int messages_sent = 5);
    link_settle();
    vif.core_hold = 1'b1;
    @(negedge vif.clk_core);
    overflow_burst(messages_sent);
    vif.core_hold = 1'b0;
    counters.add(LINK_OVERFLOW);
    wait_core(10);
  endtask

  // An overflow that waited for the previous change to come back can set the
  // flag once more just after a clear, so a second clear is allowed before
  // the flag must read 0 and stay clear.
  task overflow_clear(string what);
    int unsigned data;
    reg_write(REG_LINK_ERR, 32'h0100_0000);
    counters.write(REG_LINK_ERR, 32'h0100_0000);
    reg_read(REG_LINK_ERR, data);
    check_value(data & 32'h00FF_FFFF, counters.value(REG_LINK_ERR), {what, ": LINK_ERR counts after the clear"});
    if (data[24]) begin
      note({what, ": flag set again after the first clear"});
      reg_write(REG_LINK_ERR, 32'h0100_0000);
    end
    expect_counters({what, ": flag cleared"});
    expect_counters({what, ": flag still clear"});
  endtask

  task stopped_overflows(int messages_sent);
    string what;
    what = $sformatf("%0d messages into a stopped clk_core", messages_sent);
    overflow(messages_sent);
    expect_counters({what, ": flag set"});
    overflow_clear(what);
  endtask

  // Own messages back to back while clk_core gives one edge per few message
  // periods. The core takes at most one message at each edge, so the own
  // messages counted can be bounded but not predicted, and are read.
  task slow_core_overflows(int messages_sent, int messages_per_edge);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    longint      burst_edges;
    real         gap;
    int unsigned data;
    int unsigned taken;
    bit          sending;
    string       what;
    what = $sformatf("%0d messages with one clk_core edge per %0d message periods", messages_sent,
                     messages_per_edge);
    for (int m = 0; m < messages_sent; m++)
      messages.push_back(link_message(MSG_TRIGGER, 0, HUB, 48'h0000_0000_0C00 + m));
    link_settle();
    gap = messages_per_edge * 8.0 * vif.lnk_period - (core_time(core_edge) - core_time(core_edge - 1));
    vif.core_hold = 1'b1;
    @(negedge vif.clk_core);
    sending = 1'b1;
    fork
      begin
        link_send(messages, corrupt, edges);
        repeat (2) @(posedge vif.clk_lnk);
        sending = 1'b0;
      end
      while (sending) begin
        #(gap);
        vif.core_hold = 1'b0;
        @(posedge vif.clk_core);
        vif.core_hold = 1'b1;
        @(negedge vif.clk_core);
      end
    join
    vif.core_hold = 1'b0;
    burst_edges = edges[messages_sent - 1] - edges[0] + 1;
    check(messages_sent - 4 - burst_edges >= 2, $sformatf("%s: %0d core edges leave fewer than two overflows",
                                                         what, burst_edges));
    wait_core(10);
    reg_read(REG_LINK_RETURNS, data);
    taken = data - counters.count[LINK_RETURNED];
    check(taken >= 4 && taken <= 4 + burst_edges,
          $sformatf("%s: %0d own messages counted, expected 4 to %0d", what, taken, 4 + burst_edges));
    note($sformatf("%s: %0d own messages counted in %0d core edges", what, taken, burst_edges));
    counters.count[LINK_RETURNED] = data;
    counters.add(LINK_OVERFLOW);
    expect_counters({what, ": flag set"});
    overflow_clear(what);
  endtask

  // Seven messages into a stopped clk_core: the fifth changes the toggle and
  // the sixth and seventh wait as one change until the first has come back
  // on clk_lnk. With clk_lnk held after the burst, that cannot happen, so a
  // clear holds until clk_lnk restarts and the waiting change sets the flag.
  task waiting_overflow();
    string what;
    what = "7 messages into a stopped clk_core, clk_lnk held after them";
    link_settle();
    vif.core_hold = 1'b1;
    @(negedge vif.clk_core);
    overflow_burst(7);
    vif.lnk_hold = 1'b1;
    @(negedge vif.clk_lnk);
    vif.core_hold = 1'b0;
    counters.add(LINK_OVERFLOW);
    wait_core(10);
    expect_counters({what, ": flag set"});
    counters_write(REG_LINK_ERR, 32'h0100_0000, {what, ": flag cleared with an overflow waiting"});
    wait_core(20);
    expect_counters({what, ": flag still clear while clk_lnk is held"});

    vif.lnk_hold = 1'b0;
    repeat (4) @(posedge vif.clk_lnk);
    wait_core(10);
    counters.add(LINK_OVERFLOW);
    expect_counters({what, ": waiting overflow sets the flag after clk_lnk restarts"});
    counters_write(REG_LINK_ERR, 32'h0100_0000, {what, ": flag cleared after the waiting overflow"});
    expect_counters({what, ": flag still clear with nothing waiting"});
  endtask

  // A clear of the overflow flag whose request rises a number of core edges
  // before clk_core is held for an overflow. The flag is set at the third
  // core edge after the restart, which counts from the overflow's entry.
  task overflow_meeting(int stop_after, string what);
    real         request;
    longint      first_edge;
    longint      set_edge;
    logic [63:0] reply;
    bit          got;
    link_settle();
    ring_slot(request);
    ring_tag = (ring_tag + 1) & 8'hFF;
    fork
      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'h0100_0000, ring_tag));
      begin
        core_place(request);
        first_edge = core_edge_after(request);
        if (first_edge >= 0) begin
          while (core_edge < first_edge + stop_after - 1)
            tick();
          vif.core_hold = 1'b1;
          @(negedge vif.clk_core);
          overflow_burst();
          vif.core_hold = 1'b0;
        end
      end
    join
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
    set_edge = first_edge + stop_after - 1 + OVERFLOW_EDGE;
    if (first_edge < 0) begin
      fail({what, ": no clock phase places the meeting"});
      counters.write(REG_LINK_ERR, 32'h0100_0000);
    end else if (set_edge < first_edge + CLEAR_EDGE - 1) begin
      counters.add(LINK_OVERFLOW);
      counters.write(REG_LINK_ERR, 32'h0100_0000);
    end else begin
      counters.write(REG_LINK_ERR, 32'h0100_0000);
      counters.add(LINK_OVERFLOW);
    end
    expect_counters(what);
  endtask

  // A trigger from another hub, with rst_lnk_n asserted between two core
  // edges after its entry. A forward that the core pushes while the link is
  // in reset is dropped and counted, but the cycle of the push is not
  // specified, so the reset moves by one core edge per attempt. The link
  // leaves reset after each attempt.
  task link_drops(string what);
    longint      last_edge;
    longint      entry_edge;
    int unsigned data;
    int unsigned drops;
    drops = counters.count[LINK_DROPS];
    for (int lead = 1; lead <= 6; lead++) begin
      link_settle();
      link_send_one(link_message(MSG_TRIGGER, 0, OTHER_HUB, 48'h0000_0000_0D00 + lead), last_edge);
      entry_edge = next_core_edge(link_time[1] + vif.lnk_period);
      while (core_edge < entry_edge + lead - 1)
        tick();
      #((core_time(core_edge) + core_time(core_edge + 1)) / 2.0 - $realtime);
      vif.rst_lnk_n = 1'b0;
      repeat (3) @(negedge vif.clk_lnk);
      vif.rst_lnk_n = 1'b1;
    end
    link_settle();
    reg_read(REG_LINK_ERR, data);
    check(data[23:16] > drops, $sformatf("%s: transmit drops %0d, none counted in six link resets", what, data[23:16]));
    note($sformatf("%s: %0d transmit drops", what, data[23:16] - drops));
    counters.count[LINK_DROPS] = data[23:16];
    counters.count[LINK_OVERFLOW] = 0;
    check_value(data, counters.value(REG_LINK_ERR), {what, ": LINK_ERR after the link resets"});
  endtask

  task link_reset_assert();
    @(negedge vif.clk_lnk);
    vif.rst_lnk_n = 1'b0;
    counters.count[LINK_OVERFLOW] = 0;
    repeat (3) @(negedge vif.clk_lnk);
  endtask

  // Release of rst_lnk_n such that the first core edge after the link
  // synchroniser releases is a given core edge after the request of a write
  task link_release_meeting(int addr, int unsigned data, int after, string what);
    real         request;
    real         release_time;
    real         period;
    longint      first_edge;
    logic [63:0] reply;
    bit          got;
    ring_slot(request);
    ring_tag = (ring_tag + 1) & 8'hFF;
    period = vif.lnk_period;
    fork
      ring_bytes(ring_frame(OP_WRITE, 0, 0, 0, addr, data, ring_tag));
      begin
        place_meeting(request, after - 2, first_edge, release_time);
        if (release_time >= 0.0) begin
          do
            @(negedge vif.clk_lnk);
          while ($realtime < release_time - 1.5 * period - 0.1);
          check($realtime < release_time - 1.5 * period + 0.1, {what, ": link reset release planned too late"});
        end
        vif.rst_lnk_n = 1'b1;
      end
    join
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), {what, ": write not acknowledged"});
    if (release_time < 0.0)
      fail({what, ": no clock phase places the meeting"});
    counters.write(addr, data);
    expect_counters(what);
  endtask

  task saturate(int field);
    logic [63:0] messages [$];
    logic [63:0] corrupt [$];
    longint      edges [$];
    int          beats;
    messages.push_back(event_message(field, beats));
    for (int m = 1; m < 256; m++)
      messages.push_back(messages[0]);
    link_send(messages, corrupt, edges, field == LINK_FRAMING ? 1 : beats);
    for (int m = 0; m < 256; m++)
      counters.add(field);
    wait_core(10);
    expect_counters($sformatf("%s saturated", field_name(field)));
    counters_write(REG_LINK_ERR, 32'd1 << (field_low(field) + 7),
                   $sformatf("saturated %s cleared", field_name(field)));
    link_event(field);
    wait_core(10);
    expect_counters($sformatf("%s counting again after the clear", field_name(field)));
  endtask

  task run_linkclear();
    int          counter_registers [2] = '{REG_LINK_ERR, REG_LINK_RETURNS};
    int          meeting_fields [3] = '{LINK_CRC, LINK_FRAMING, LINK_RETURNED};
    logic [63:0] frame;
    logic [63:0] reply;
    bit          got;
    counters = new();
    bring_up(0);
    expect_counters("after reset");

    // counts of every kind
    for (int m = 0; m < 2; m++)
      link_event(LINK_CRC);
    for (int m = 0; m < 3; m++)
      link_event(LINK_FRAMING);
    for (int m = 0; m < 2; m++)
      link_event(LINK_RETURNED);
    wait_core(10);
    expect_counters("two CRC errors, three framing errors and two own messages");

    // overflow flag set with clk_core held, then cleared
    overflow();
    expect_counters("receive overflow");
    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared");

    // A link reset keeps the counts and clears the flag. A clear in the reset
    // completes, and one at the first core edge after the synchroniser
    // releases clears the counts kept. The flag's toggle is odd when the
    // reset starts, so a toggle that returned to 0 on one side only would
    // set the flag after it.
    link_drops("first link resets");
    overflow();
    link_reset_assert();
    expect_counters("link reset with the flag set");
    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared while rst_lnk_n is asserted");
    link_release_meeting(REG_LINK_ERR, 32'hFFFF_FFFF, CLEAR_EDGE,
                         "LINK_ERR cleared at the first core edge after the link reset");

    link_event(LINK_CRC);
    link_event(LINK_FRAMING);
    link_drops("second link resets");
    overflow();
    link_reset_assert();
    counters_write(REG_LINK_ERR, 32'h0100_FF00, "framing errors and flag cleared while rst_lnk_n is asserted");
    link_release_meeting(REG_LINK_ERR, 32'h0000_00FF, CLEAR_EDGE - 1,
                         "CRC errors cleared by a write executed at the first core edge after the link reset");
    wait_core(20);
    expect_counters("overflow flag after the link reset");

    // write-one-to-clear encoding, with all five fields counting
    for (int m = 0; m < 3; m++)
      link_event(LINK_CRC);
    for (int m = 0; m < 2; m++)
      link_event(LINK_FRAMING);
    overflow();
    expect_counters("every field counting");
    foreach (counter_registers[i]) begin
      int unsigned clearing;
      void'(rw1c_register(counter_registers[i], clearing));
      counters_write(counter_registers[i], 0, $sformatf("0x%04h written with zeros", counter_registers[i]));
      counters_write(counter_registers[i], ~clearing, $sformatf("0x%04h written outside its fields",
                                                               counter_registers[i]));
    end
    counters_write(REG_LINK_ERR, 32'h0000_0040, "CRC errors cleared by bit 6");
    counters_write(REG_LINK_ERR, 32'h0000_2000, "framing errors cleared by bit 13");
    counters_write(REG_LINK_ERR, 32'h0004_0000, "transmit drops cleared by bit 18");
    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared by bit 24");
    counters_write(REG_LINK_RETURNS, 32'h0000_0100, "LINK_RETURNS cleared by bit 8");

    // a clear and an increment of the same field, one edge apart and at one edge
    foreach (meeting_fields[i]) begin
      int field;
      field = meeting_fields[i];
      for (int offset = -1; offset <= 1; offset++) begin
        link_event(field);
        wait_core(10);
        clear_meeting(field_register(field), 32'd1 << (field_low(field) + (offset + 1) * (field_width(field) / 3)),
                      field, offset, $sformatf("%s counted %0d core edges after their clear", field_name(field), offset));
      end
    end

    // a clear of one field while another counts
    link_event(LINK_CRC);
    link_event(LINK_FRAMING);
    link_event(LINK_RETURNED);
    wait_core(10);
    clear_meeting(REG_LINK_ERR, 32'h0000_0001, LINK_FRAMING, 0, "CRC errors cleared while a framing error counts");
    clear_meeting(REG_LINK_ERR, 32'h0000_0100, LINK_CRC, 0, "framing errors cleared while a CRC error counts");
    clear_meeting(REG_LINK_RETURNS, 32'h0000_0001, LINK_CRC, 0, "LINK_RETURNS cleared while a CRC error counts");
    link_event(LINK_RETURNED);
    wait_core(10);
    clear_meeting(REG_LINK_ERR, 32'hFFFF_FFFF, LINK_RETURNED, 0, "LINK_ERR cleared while an own message counts");

    // overflow flag set one edge before its clear, at it and one edge after
    overflow_meeting(1, "overflow flag set one core edge before its clear");
    overflow_meeting(2, "overflow flag set at the edge of its clear");
    overflow_meeting(3, "overflow flag set one core edge after its clear");

    // one to four overflows in one clk_core stop
    for (int messages_sent = 5; messages_sent <= 8; messages_sent++)
      stopped_overflows(messages_sent);

    // overflows while clk_core runs far slower than clk_lnk
    slow_core_overflows(12, 3);
    slow_core_overflows(16, 2);

    // an overflow that waited sets the flag again after a clear
    waiting_overflow();

    // clear with clk_lnk stopped
    vif.lnk_hold = 1'b1;
    @(negedge vif.clk_lnk);
    wait_core(20);
    counters_write(REG_LINK_ERR, 32'h0100_0000, "overflow flag cleared while clk_lnk is stopped");
    vif.lnk_hold = 1'b0;
    wait_core(20);
    expect_counters("overflow flag after clk_lnk restarts");

    // saturated counters clear and count again
    saturate(LINK_FRAMING);
    saturate(LINK_CRC);

    // clear in a frame that starts at the first ring edge after a ring reset
    link_event(LINK_CRC);
    link_event(LINK_FRAMING);
    wait_core(10);
    @(negedge vif.clk_ring);
    vif.rst_ring_n = 1'b0;
    repeat (4) @(negedge vif.clk_ring);
    vif.rst_ring_n = 1'b1;
    repeat (2) @(posedge vif.clk_ring);
    ring_tag = (ring_tag + 1) & 8'hFF;
    ring_send_now(ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'hFFFF_FFFF, ring_tag), 8);
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "LINK_ERR write in the first ring cycle after reset lost");
    counters.write(REG_LINK_ERR, 32'hFFFF_FFFF);
    expect_counters("LINK_ERR cleared by the first frame after a ring reset");

    // clear whose request is high when the core reset ends
    link_event(LINK_CRC);
    link_event(LINK_RETURNED);
    wait_core(10);
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame = ring_frame(OP_WRITE, 0, 0, 0, REG_LINK_ERR, 32'hFFFF_FFFF, ring_tag);
    fork
      ring_send_now(frame, 8);
      begin
        repeat (4) @(negedge vif.clk_ring);
        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b0;
      end
    join
    repeat (4) @(posedge vif.clk_ring);
    ring_receive(ring_tag, 1, reply, got);
    check(!got, "LINK_ERR write acknowledged during core reset");
    @(negedge vif.clk_core);
    vif.rst_core_n = 1'b1;
    ring_receive(ring_tag, 100, reply, got);
    check(got && frame_done(reply) && !frame_error(reply), "LINK_ERR write held over core reset not acknowledged");
    counters.reset();
    expect_counters("LINK_ERR write executed after a core reset");
    reg_write(REG_HUB_ID, HUB);
    link_event(LINK_CRC);
    link_event(LINK_RETURNED);
    wait_core(10);
    expect_counters("counting after a core reset");
  endtask

  // ==========================================================================
  // Edge handlers, called by the bench top
  // ==========================================================================

  // Power-on reset
  // A simulator applies a reset that is low from the start only at the first
  // edge of its clock, and flops behind a reset synchroniser that starts low
  // do the same. The monitors therefore judge a domain's outputs only from
  // the edge after the first one that sees its reset low.
  bit core_reset_acted;
  bit lnk_reset_acted;
  bit ring_reset_acted;

  function void core_rise();
    core_edge++;
    edge_time.push_back($realtime);
    if (!core_reset_acted) begin
      core_reset_acted = vif.rst_core_n === 1'b0;
      return;
    end

    // upload monitor
    if (up_held && vif.rst_core_n === 1'b1) begin
      if (vif.up_tvalid !== 1'b1 || vif.up_tdata !== up_held_data || vif.up_tlast !== up_held_last)
        fail($sformatf("upload beat 0x%016h changed or withdrew while up_tready was low (now valid %b data 0x%016h)",
                       up_held_data, vif.up_tvalid, vif.up_tdata));
    end
    up_held = 0;
    if (vif.rst_core_n === 1'b1 && vif.up_tvalid === 1'b1) begin
      if (vif.up_tready === 1'b1) begin
        up_beats.push_back(vif.up_tdata);
        up_lasts.push_back(vif.up_tlast);
        up_edges.push_back(core_edge);
      end else begin
        up_held = 1;
        up_held_data = vif.up_tdata;
        up_held_last = vif.up_tlast;
      end
    end
    if (vif.rst_core_n !== 1'b1 && vif.up_tvalid === 1'b1)
      fail("vif.up_tvalid high during core reset");

    // power monitor
    if (vif.pwr_off_req === 1'b0 && off_request_rise >= off_request_fall)
      off_request_fall = core_edge;
    if (vif.pwr_off_req === 1'b1 && off_request_fall > off_request_rise)
      off_request_rise = core_edge;
    if (vif.pwr_good && power_good_rise < off_request_fall)
      power_good_rise = core_edge;
  endfunction

  function void core_fall();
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
        PROBE_BURST: begin
          if (burst_words[s] > 0) begin
            word[7:0] = word[7:0] + 8'd1;
            burst_words[s]--;
          end
          valid = 1'b1;
        end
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
      vif.probe_valid[s] = valid;
      vif.probe_data[s] = valid ? word : ~probe_last[s] ^ {4{random.next()}};

      // Unchanged words add nothing to the model unless they start a capture
      if (valid && probe_log[s] && (probe_start[s] || log_unchanged || word != logged_last[s])) begin
        slices[s].add_word(next_edge, word, probe_segment, probe_start[s]);
        probe_start[s] = 0;
        logged_last[s] = word;
      end
    end

    // upload ready
    case (ready_mode)
      READY_RANDOM:
        vif.up_tready = random.chance(ready_permille);
      READY_BURSTY: begin
        if (ready_stall > 0) begin
          ready_stall--;
          vif.up_tready = 1'b0;
        end else if (random.chance(4)) begin
          ready_stall = 100 + random.below(500);
          vif.up_tready = 1'b0;
        end else begin
          vif.up_tready = random.chance(ready_permille);
        end
      end
      default:
        vif.up_tready = 1'b1;
    endcase
  endfunction

  function void ring_rise();
    ring_edge++;
    ring_time = '{ring_time[1], $realtime};
    if (!ring_reset_acted) begin
      ring_reset_acted = vif.rst_ring_n === 1'b0;
      return;
    end
    if (vif.ring_out_valid === 1'b1) begin
      ring_shift = {ring_shift[55:0], vif.ring_out_data};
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
  endfunction

  function void link_rise();
    link_time = '{link_time[1], $realtime};
    if (!lnk_reset_acted) begin
      lnk_reset_acted = vif.rst_lnk_n === 1'b0;
      return;
    end
    if (vif.ltx_valid === 1'b1) begin
      ltx_shift = {ltx_shift[55:0], vif.ltx_data};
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
  endfunction

  // One process drives the ring, so that the many register accesses share
  // its code.
  task ring_server();
    forever begin
      @(negedge vif.clk_ring);
      if (ring_job_pending) begin
        ring_send(ring_job_frame);
        ring_receive(frame_tag(ring_job_frame), ring_job_timeout, ring_job_reply, ring_job_got);
        ring_job_pending = 0;
      end
    end
  endtask

  task regulator();
    forever begin
      @(posedge vif.clk_core);
      if (regulator_auto) begin
        if (vif.pwr_off_req === 1'b0 && !vif.pwr_good) begin
          repeat (20) @(posedge vif.clk_core);
          if (regulator_auto && vif.pwr_off_req === 1'b0)
            vif.pwr_good = 1'b1;
        end else if (vif.pwr_off_req === 1'b1 && vif.pwr_good) begin
          repeat (10) @(posedge vif.clk_core);
          if (regulator_auto && vif.pwr_off_req === 1'b1)
            vif.pwr_good = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  function new(virtual tru_bench_if bus);
    vif = bus;
  endfunction

  // The plans hold clocks for fractions of a nanosecond: a delay of 1 ps and
  // the 1.3 ns of a core phase step must take exactly that long
  task delay_precision();
    realtime start;
    start = $realtime;
    #0.001;
    check($realtime - start > 0.0005 && $realtime - start < 0.0015,
          $sformatf("a delay of 0.001 ns took %.4f ns: bench delays are rounded", $realtime - start));
    start = $realtime;
    #1.3;
    check($realtime - start > 1.2995 && $realtime - start < 1.3005,
          $sformatf("a delay of 1.3 ns took %.4f ns: bench delays are rounded", $realtime - start));
  endtask

  task run();
    errors = 0;
    core_edge = 0;
    ring_edge = 0;
    ring_last_start = -100;
    ring_tag = 0;
    ring_count = 0;
    ring_partial = 0;
    ltx_next = 0;
    ltx_count = 0;
    ltx_fragments = 0;
    up_held = 0;
    core_reset_acted = 0;
    lnk_reset_acted = 0;
    ring_reset_acted = 0;
    regulator_auto = 1;
    ready_mode = READY_ALWAYS;
    ready_permille = 1000;
    ready_stall = 0;
    probe_segment = 0;
    log_unchanged = 0;
    off_request_fall = 0;
    off_request_rise = 0;
    power_good_rise = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("ring_spacing=%d", ring_spacing))
      ring_spacing = 27;
    random = new(seed);
    clock = new();
    // in a thread of its own, so that the ports are driven at time 0
    fork
      delay_precision();
    join_none
    for (int s = 0; s < 4; s++) begin
      slices[s] = new(s);
      probe_mode[s] = PROBE_OFF;
      probe_log[s] = 0;
      probe_start[s] = 0;
      probe_last[s] = 0;
      logged_last[s] = 0;
      change_permille[s] = 1000;
      valid_permille[s] = 1000;
      burst_words[s] = 0;
      vif.probe_data[s] = 0;
      vif.probe_valid[s] = 0;
    end
    vif.rst_core_n = 1'b0;
    vif.rst_lnk_n = 1'b0;
    vif.rst_ring_n = 1'b0;
    vif.lrx_data = 0;
    vif.lrx_valid = 0;
    vif.ring_in_data = 0;
    vif.ring_in_valid = 0;
    vif.up_tready = 1'b1;
    vif.pwr_good = 1'b0;
    vif.scan_en = 1'b0;
    vif.test_mode = 1'b0;
    vif.scan_in = 0;
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    model_selftest();
    case (test_name)
      "workload": run_workload();
      "random":   run_random();
      "quiet":    run_quiet();
      "axi":      run_axi();
      "bist":     run_bist();
      "ring":     run_ring();
      "link":     run_link();
      "reepoch":  run_reepoch();
      "power":    run_power();
      "resets":   run_resets();
      "linkclear": run_linkclear();
      "armsource": run_armsource();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  endtask

  task watchdog();
    real limit;
    limit = test_name inside {"power", "armsource"} ? 2000.0 :
            test_name inside {"quiet", "bist", "link", "random", "ring"} ? 1500.0 : 800.0;
    #(limit * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit));
    finish_bench();
  endtask

endclass

// ============================================================================
// Bench top
// ============================================================================

module tru_tb;

  tru_bench_if bus ();
  tru_bench    bench;
  real         core_period;

  // DUT outputs
  logic [7:0]  dut_ltx_data;
  logic        dut_ltx_valid;
  logic [63:0] dut_up_tdata;
  logic        dut_up_tvalid;
  logic        dut_up_tlast;
  logic [7:0]  dut_ring_out_data;
  logic        dut_ring_out_valid;
  logic        dut_pwr_off_req;
  logic [28:0] dut_scan_out;

  tru_top dut (
    .clk_core       (bus.clk_core),
    .clk_lnk        (bus.clk_lnk),
    .clk_ring       (bus.clk_ring),
    .rst_core_n     (bus.rst_core_n),
    .rst_lnk_n      (bus.rst_lnk_n),
    .rst_ring_n     (bus.rst_ring_n),
    .prb0_data      (bus.probe_data[0]),
    .prb0_valid     (bus.probe_valid[0]),
    .prb1_data      (bus.probe_data[1]),
    .prb1_valid     (bus.probe_valid[1]),
    .prb2_data      (bus.probe_data[2]),
    .prb2_valid     (bus.probe_valid[2]),
    .prb3_data      (bus.probe_data[3]),
    .prb3_valid     (bus.probe_valid[3]),
    .lrx_data       (bus.lrx_data),
    .lrx_valid      (bus.lrx_valid),
    .ltx_data       (dut_ltx_data),
    .ltx_valid      (dut_ltx_valid),
    .up_tdata       (dut_up_tdata),
    .up_tvalid      (dut_up_tvalid),
    .up_tlast       (dut_up_tlast),
    .up_tready      (bus.up_tready),
    .ring_in_data   (bus.ring_in_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_out_data  (dut_ring_out_data),
    .ring_out_valid (dut_ring_out_valid),
    .pwr_good       (bus.pwr_good),
    .pwr_off_req    (dut_pwr_off_req),
    .scan_en        (bus.scan_en),
    .test_mode      (bus.test_mode),
    .scan_in        (bus.scan_in),
    .scan_out       (dut_scan_out)
  );

  // Each output is copied into the interface only when it changes. Verilator
  // raises an interface member's trigger at every write, changed or not, so a
  // port wired straight to a member re-runs its own driver until the NBA
  // region gives up.
  always_comb
    if (bus.ltx_data !== dut_ltx_data)
      bus.ltx_data = dut_ltx_data;

  always_comb
    if (bus.ltx_valid !== dut_ltx_valid)
      bus.ltx_valid = dut_ltx_valid;

  always_comb
    if (bus.up_tdata !== dut_up_tdata)
      bus.up_tdata = dut_up_tdata;

  always_comb
    if (bus.up_tvalid !== dut_up_tvalid)
      bus.up_tvalid = dut_up_tvalid;

  always_comb
    if (bus.up_tlast !== dut_up_tlast)
      bus.up_tlast = dut_up_tlast;

  always_comb
    if (bus.ring_out_data !== dut_ring_out_data)
      bus.ring_out_data = dut_ring_out_data;

  always_comb
    if (bus.ring_out_valid !== dut_ring_out_valid)
      bus.ring_out_valid = dut_ring_out_valid;

  always_comb
    if (bus.pwr_off_req !== dut_pwr_off_req)
      bus.pwr_off_req = dut_pwr_off_req;

  always_comb
    if (bus.scan_out !== dut_scan_out)
      bus.scan_out = dut_scan_out;

  // The clocks start at unrelated phases so that no two edge trains line up.
  // A hold stops a clock low after its next falling edge, and the clock
  // rises half a period after the hold is released, so a hold also moves
  // the clock's phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    bus.core_hold = 1'b0;
    bus.clk_core = 1'b0;
    #0.4;
    forever begin
      #(core_period / 2.0) bus.clk_core = 1'b1;
      #(core_period / 2.0) bus.clk_core = 1'b0;
      wait (!bus.core_hold);
    end
  end

  // clk_lnk and clk_ring run free at their stated periods (10 ns and 50 ns)
  // with a small frequency offset of each run's own, so that their phase to
  // clk_core walks through every relation during a run. Each edge is placed
  // at its exact time from the clock's start (rounded to 1 ps), so the offset
  // holds over any length of run. +lnk_ppm, +ring_ppm, +lnk_phase_ns and
  // +ring_phase_ns override a run's offsets and first edges.
  function automatic void clock_plan(string test, output real lnk_ppm, output real ring_ppm);
    case (test)
      "workload":  begin lnk_ppm =    0.0; ring_ppm =    0.0; end
      "random":    begin lnk_ppm =  300.0; ring_ppm = -200.0; end
      "link":      begin lnk_ppm = -350.0; ring_ppm =  250.0; end
      "reepoch":   begin lnk_ppm =  400.0; ring_ppm = -300.0; end
      "ring":      begin lnk_ppm = -250.0; ring_ppm =  350.0; end
      "power":     begin lnk_ppm =  250.0; ring_ppm =  400.0; end
      "resets":    begin lnk_ppm = -400.0; ring_ppm = -250.0; end
      "axi":       begin lnk_ppm =  350.0; ring_ppm =  300.0; end
      "bist":      begin lnk_ppm = -300.0; ring_ppm = -350.0; end
      "quiet":     begin lnk_ppm =  200.0; ring_ppm = -400.0; end
      "linkclear": begin lnk_ppm = -200.0; ring_ppm =  200.0; end
      default:     begin lnk_ppm =  450.0; ring_ppm = -450.0; end
    endcase
  endfunction

  real lnk_ppm, ring_ppm, lnk_phase, ring_phase;
  string clock_test;

  initial begin
    if (!$value$plusargs("test=%s", clock_test))
      clock_test = "workload";
    clock_plan(clock_test, lnk_ppm, ring_ppm);
    void'($value$plusargs("lnk_ppm=%f", lnk_ppm));
    void'($value$plusargs("ring_ppm=%f", ring_ppm));
    if (!$value$plusargs("lnk_phase_ns=%f", lnk_phase))
      lnk_phase = 2.9;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 13.7;
    bus.lnk_period = 10.0 * (1.0 + lnk_ppm * 1.0e-6);
    bus.ring_period = 50.0 * (1.0 + ring_ppm * 1.0e-6);
    $display("[%0t] clk_lnk %0.6f ns (%0.0f ppm), clk_ring %0.6f ns (%0.0f ppm)",
             $time, bus.lnk_period, lnk_ppm, bus.ring_period, ring_ppm);
  end

  initial begin
    real    start;
    longint half;
    bus.lnk_hold = 1'b0;
    bus.clk_lnk = 1'b0;
    #0;
    #(lnk_phase);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * bus.lnk_period / 2.0 - $realtime) bus.clk_lnk = 1'b1;
      half++;
      #(start + half * bus.lnk_period / 2.0 - $realtime) bus.clk_lnk = 1'b0;
      if (bus.lnk_hold) begin
        wait (!bus.lnk_hold);
        start = $realtime;
        half = 0;
      end
    end
  end

  initial begin
    real    start;
    longint half;
    bus.clk_ring = 1'b0;
    #0;
    #(ring_phase);
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + half * bus.ring_period / 2.0 - $realtime) bus.clk_ring = ~bus.clk_ring;
    end
  end

  initial begin
    bench = new(bus);
    fork
      bench.ring_server();
      bench.regulator();
      bench.watchdog();
    join_none
    bench.run();
  end

  always @(posedge bus.clk_core)
    bench.core_rise();

  always @(negedge bus.clk_core)
    bench.core_fall();

  always @(posedge bus.clk_ring)
    bench.ring_rise();

  always @(posedge bus.clk_lnk)
    bench.link_rise();

endmodule
