// ============================================================================
// netsim_tb.sv: off and on cycle and memory test
// ============================================================================

`timescale 1ns/1ps

module netsim_tb;

  import tru_model::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_lnk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_lnk_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [127:0] probe_data [4];
  logic         probe_valid [4];
  logic [7:0]   lrx_data = '0;
  logic         lrx_valid = 1'b0;
  logic         up_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         pwr_good = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [28:0]  scan_in = '0;
  wire  [7:0]   ltx_data;
  wire          ltx_valid;
  wire  [63:0]  up_tdata;
  wire          up_tvalid;
  wire          up_tlast;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          pwr_off_req;
  wire  [28:0]  scan_out;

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
  // Tally
  // ==========================================================================

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("NETSIM FAIL %t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_core runs at +period_ns. clk_lnk and clk_ring run free at their
  // stated periods with a frequency offset (+lnk_ppm, +ring_ppm) and a first
  // edge (+lnk_phase_ns, +ring_phase_ns) of their own, each edge placed from
  // the clock's start so that the offset holds over the whole run.
  real core_period;
  real lnk_period;
  real ring_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    #0.4;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    real    ppm;
    real    start;
    longint half;
    if (!$value$plusargs("lnk_ppm=%f", ppm))
      ppm = 300.0;
    if (!$value$plusargs("lnk_phase_ns=%f", start))
      start = 2.9;
    lnk_period = 10.0 * (1.0 + ppm * 1.0e-6);
    half = 0;
    forever begin
      half++;
      #(start + half * lnk_period / 2.0 - $realtime) clk_lnk = ~clk_lnk;
    end
  end

  initial begin
    real    ppm;
    real    start;
    longint half;
    if (!$value$plusargs("ring_ppm=%f", ppm))
      ppm = -200.0;
    if (!$value$plusargs("ring_phase_ns=%f", start))
      start = 13.7;
    ring_period = 50.0 * (1.0 + ppm * 1.0e-6);
    half = 0;
    forever begin
      half++;
      #(start + half * ring_period / 2.0 - $realtime) clk_ring = ~clk_ring;
    end
  end

  longint core_edge;
  longint ring_edge;

  always @(posedge clk_core)
    core_edge++;

  always @(posedge clk_ring)
    ring_edge++;

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  logic [63:0] ring_shift;
  int          ring_count;
  logic [63:0] ring_reply [$];
  longint      ring_last_start = -100;
  int          ring_tag;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_shift = {ring_shift[55:0], ring_out_data};
      ring_count++;
      if (ring_count == 8) begin
        ring_reply.push_back(ring_shift);
        ring_count = 0;
      end
    end else begin
      ring_count = 0;
    end
  end

  task automatic ring_access(int op, int addr, int unsigned data, output logic [63:0] reply, output bit got);
    logic [63:0] frame;
    ring_tag = (ring_tag + 1) & 8'hFF;
    frame = ring_frame(op, 1'b0, 1'b0, 0, addr, data, ring_tag);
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
    got = 0;
    reply = '0;
    for (int cycle = 0; cycle < 400 && !got; cycle++) begin
      while (ring_reply.size() > 0 && !got) begin
        reply = ring_reply.pop_front();
        got = frame_tag(reply) == ring_tag;
      end
      if (!got)
        @(posedge clk_ring);
    end
  endtask

  task automatic reg_write(int addr, int unsigned data);
    logic [63:0] reply;
    bit got;
    ring_access(OP_WRITE, addr, data, reply, got);
    if (!got || !frame_done(reply) || frame_error(reply) || $isunknown(reply))
      fail($sformatf("ring write 0x%04h: reply %h", addr, reply));
  endtask

  task automatic reg_read(int addr, output int unsigned data);
    logic [63:0] reply;
    bit got;
    ring_access(OP_READ, addr, 0, reply, got);
    data = frame_data(reply);
    if (!got || !frame_done(reply) || frame_error(reply) || $isunknown(reply))
      fail($sformatf("ring read 0x%04h: reply %h", addr, reply));
  endtask

  task automatic reg_poll(int addr, int unsigned mask, int unsigned expected, int attempts, string what);
    int unsigned data;
    for (int i = 0; i < attempts; i++) begin
      reg_read(addr, data);
      if ((data & mask) == expected)
        return;
    end
    fail($sformatf("%s: 0x%04h reads 0x%08h, wanted 0x%08h under 0x%08h", what, addr, data, expected, mask));
  endtask

  // ==========================================================================
  // Board regulator
  // ==========================================================================

  always @(posedge clk_core) begin
    if (pwr_off_req === 1'b0 && !pwr_good) begin
      repeat (20) @(posedge clk_core);
      if (pwr_off_req === 1'b0)
        pwr_good <= 1'b1;
    end else if (pwr_off_req === 1'b1 && pwr_good) begin
      repeat (10) @(posedge clk_core);
      if (pwr_off_req === 1'b1)
        pwr_good <= 1'b0;
    end
  end

  // ==========================================================================
  // Probe streams and the reference model
  // ==========================================================================

  localparam logic [15:0] MARKER = 16'h5AA5;

  hub_clock     clock;
  slice_model   slices [4];
  bit           streaming;
  bit           stream_start;
  logic [127:0] forced_word;
  longint       forced_edge = -1;

  // Every edge changes a few groups chosen by the edge number, and group 15
  // never takes the marker's value outside the forced trigger word.
  function automatic logic [127:0] stream_word(int slice, longint cycle);
    logic [127:0] word;
    for (int g = 0; g < 16; g++)
      word[8*g +: 8] = ((cycle + g + slice) % 5 == 0) ? 8'(cycle * 7 + g * 13 + slice) : 8'(g * 17 + slice);
    for (int g = 0; g < 16; g++)
      if ((cycle + 3 * g) % 11 == 0)
        word[8*g +: 8] = 8'(cycle >> 2);
    if (word[127:120] == MARKER[15:8])
      word[127:120] = word[127:120] + 1;
    return word;
  endfunction

  always @(negedge clk_core) begin
    longint next_edge;
    next_edge = core_edge + 1;
    for (int s = 0; s < 4; s++) begin
      logic [127:0] word;
      word = stream_word(s, next_edge);
      if (next_edge == forced_edge && s == 0)
        word = forced_word;
      probe_valid[s] <= streaming;
      probe_data[s] <= streaming ? word : ~word;
      if (streaming)
        slices[s].add_word(next_edge, word, 0, stream_start);
    end
    stream_start = 0;
  end

  // ==========================================================================
  // Trigger link sender and upload collector
  // ==========================================================================

  task automatic link_send(logic [63:0] message);
    @(negedge clk_lnk);
    for (int b = 0; b < 8; b++) begin
      lrx_valid = 1'b1;
      lrx_data = message[63 - 8*b -: 8];
      @(negedge clk_lnk);
    end
    lrx_valid = 1'b0;
    lrx_data = 8'h00;
  endtask

  // Messages leaving on the link, whole and with a good CRC
  logic [63:0] ltx_shift;
  int          ltx_count;
  logic [63:0] ltx_messages [$];

  always @(posedge clk_lnk) begin
    if (ltx_valid === 1'b1) begin
      ltx_shift = {ltx_shift[55:0], ltx_data};
      ltx_count++;
      if (ltx_count == 8) begin
        ltx_messages.push_back(ltx_shift);
        ltx_count = 0;
      end
    end else begin
      ltx_count = 0;
    end
  end

  logic [63:0] up_beats [$];
  bit          up_last_seen;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && up_tvalid === 1'b1 && up_tready === 1'b1) begin
      up_beats.push_back(up_tdata);
      if (up_tlast === 1'b1)
        up_last_seen = 1;
    end
  end

  // ==========================================================================
  // Clamp and power sequence watch
  // ==========================================================================

  // The clamps' kept select gate, by its hierarchical name in the RTL and by
  // its escaped flat name in a netlist
  logic [3:0] clamp_pass;

`ifdef NETLIST
  assign clamp_pass = {dut.\u_clamp3.u_pass .X, dut.\u_clamp2.u_pass .X, dut.\u_clamp1.u_pass .X, dut.\u_clamp0.u_pass .X};
`else
  assign clamp_pass = {dut.u_clamp3.u_pass.X, dut.u_clamp2.u_pass.X, dut.u_clamp1.u_pass.X, dut.u_clamp0.u_pass.X};
`endif

  int clamp_bits;
  int clamp_bad;

  function automatic void clamp_bit(logic value, string name);
    clamp_bits++;
    if (value !== 1'b0) begin
      clamp_bad++;
      if (clamp_bad <= 10)
        fail($sformatf("clamp output %s is %b while the slices are off", name, value));
    end
  endfunction

  function automatic void clamp_vector(logic [185:0] value, string name);
    for (int i = 0; i < 186; i++)
      clamp_bit(value[i], $sformatf("%s bit %0d", name, i));
  endfunction

  `define CLAMP_OUTPUTS(n) {dut.u_clamp``n``.trg_hit, dut.u_clamp``n``.rd_data, dut.u_clamp``n``.rd_valid, \
    dut.u_clamp``n``.st_state, dut.u_clamp``n``.st_wptr, dut.u_clamp``n``.st_wrap, dut.u_clamp``n``.st_late, \
    dut.u_clamp``n``.st_mark_stamp, dut.u_clamp``n``.st_mark_ptr, dut.u_clamp``n``.st_mark_time, \
    dut.u_clamp``n``.bist_done, dut.u_clamp``n``.bist_fail}

  // Every clamp output is 0 and every top output is known, at every edge
  // while the slices are off.
  bit off_watch;
  int off_samples;
  int scan_out_unknown;

  always @(negedge clk_core) begin
    if (off_watch) begin
      off_samples++;
`ifdef NETLIST
      `include "clamp_nets.svh"
`else
      clamp_vector(`CLAMP_OUTPUTS(0), "u_clamp0");
      clamp_vector(`CLAMP_OUTPUTS(1), "u_clamp1");
      clamp_vector(`CLAMP_OUTPUTS(2), "u_clamp2");
      clamp_vector(`CLAMP_OUTPUTS(3), "u_clamp3");
`endif
      check(!$isunknown({ltx_data, ltx_valid}), "ltx_* unknown while the slices are off");
      check(!$isunknown({up_tdata, up_tvalid, up_tlast}), "up_* unknown while the slices are off");
      check(!$isunknown({ring_out_data, ring_out_valid}), "ring_out_* unknown while the slices are off");
      check(!$isunknown(pwr_off_req), "pwr_off_req unknown while the slices are off");
      if ($isunknown(scan_out)) begin
        if (scan_out_unknown == 0)
          fail($sformatf("scan_out is %b while the slices are off", scan_out));
        scan_out_unknown++;
      end
      check(clamp_pass === 4'b0000, $sformatf("clamps open while the slices are off (%b)", clamp_pass));
    end
  end

  // Order of the sequencer's steps at the slice pins
  longint last_config_edge;
  longint release_edge;
  int     reset_clock_edges;
  logic   previous_pass;

  always @(posedge clk_core) begin
    if (dut.u_slice0.cfg_we === 1'b1)
      last_config_edge = core_edge;
    if (clamp_pass[0] === 1'b1 && previous_pass !== 1'b1)
      release_edge = core_edge - 1;
    previous_pass = clamp_pass[0];
  end

  always @(posedge dut.u_slice0.clk_core)
    if (dut.u_slice0.rst_n === 1'b0)
      reset_clock_edges++;

  bit order_watch;

  always @(posedge pwr_off_req) begin
    if (order_watch) begin
      check(clamp_pass === 4'b0000, "off request raised with a clamp open");
      check(dut.u_slice0.clk_core === 1'b0, "off request raised with the slice clock high");
    end
  end

  // ==========================================================================
  // Buffer contents against the model
  // ==========================================================================

  // The kit's SRAM model keeps its words in an array, which the bench reads
  // by the macro's name in the RTL or in the slice netlist.
  function automatic logic [63:0] sram_word(int slice, int lane, int address);
    logic [63:0] word;
    case (4'(4 * slice + lane))
`ifdef NETLIST
      4'h0: word = dut.u_slice0.\u_buffer.u_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h1: word = dut.u_slice0.\u_buffer.u_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h2: word = dut.u_slice0.\u_buffer.u_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h3: word = dut.u_slice0.\u_buffer.u_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h4: word = dut.u_slice1.\u_buffer.u_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h5: word = dut.u_slice1.\u_buffer.u_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h6: word = dut.u_slice1.\u_buffer.u_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h7: word = dut.u_slice1.\u_buffer.u_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h8: word = dut.u_slice2.\u_buffer.u_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h9: word = dut.u_slice2.\u_buffer.u_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'ha: word = dut.u_slice2.\u_buffer.u_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hb: word = dut.u_slice2.\u_buffer.u_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hc: word = dut.u_slice3.\u_buffer.u_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hd: word = dut.u_slice3.\u_buffer.u_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'he: word = dut.u_slice3.\u_buffer.u_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hf: word = dut.u_slice3.\u_buffer.u_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
`else
      4'h0: word = dut.u_slice0.u_buffer.u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h1: word = dut.u_slice0.u_buffer.u_sram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h2: word = dut.u_slice0.u_buffer.u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h3: word = dut.u_slice0.u_buffer.u_sram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h4: word = dut.u_slice1.u_buffer.u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h5: word = dut.u_slice1.u_buffer.u_sram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h6: word = dut.u_slice1.u_buffer.u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h7: word = dut.u_slice1.u_buffer.u_sram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h8: word = dut.u_slice2.u_buffer.u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'h9: word = dut.u_slice2.u_buffer.u_sram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'ha: word = dut.u_slice2.u_buffer.u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hb: word = dut.u_slice2.u_buffer.u_sram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hc: word = dut.u_slice3.u_buffer.u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hd: word = dut.u_slice3.u_buffer.u_sram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'he: word = dut.u_slice3.u_buffer.u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4'hf: word = dut.u_slice3.u_buffer.u_sram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
`endif
      default: word = 'x;
    endcase
    return word;
  endfunction

  // Every line written since capture started, lane by lane
  task automatic compare_buffers(string what);
    int lines;
    int differ;
    lines = 0;
    differ = 0;
    for (int s = 0; s < 4; s++) begin
      int count;
      count = slices[s].wrap ? LINES : slices[s].wptr;
      for (int line = 0; line < count; line++)
        for (int lane = 0; lane < 4; lane++) begin
          logic [63:0] word;
          word = sram_word(s, lane, line);
          lines += lane == 0;
          if (word !== slices[s].lines[line][64*lane +: 64]) begin
            differ++;
            if (differ <= 5)
              fail($sformatf("%s: slice %0d line %0d lane %0d holds %h, model %h", what, s, line, lane, word,
                             slices[s].lines[line][64*lane +: 64]));
          end
        end
    end
    $display("FIGURE %s_buffer_lines %0d", what, lines);
    $display("FIGURE %s_buffer_words_differing %0d", what, differ);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic apply_resets();
    #1;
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
    repeat (4) @(posedge clk_ring);
    order_watch = 1;
  endtask

  task automatic power_up(string what);
    reset_clock_edges = 0;
    reg_write(REG_PWR_CTRL, 1);
    reg_poll(REG_PWR_STATUS, 'h1F, PWR_ON | 'h08, 40, what);
    check(reset_clock_edges >= 16, $sformatf("%s: %0d slice clock edges in reset, 16 wanted", what,
                                             reset_clock_edges));
    check(release_edge - last_config_edge >= 4,
          $sformatf("%s: clamps released %0d cycles after the last configuration write, at least 4 wanted", what,
                    release_edge - last_config_edge));
    $display("FIGURE %s_release_after_config_cycles %0d", what, release_edge - last_config_edge);
    $display("FIGURE %s_reset_clock_edges %0d", what, reset_clock_edges);
  endtask

  task automatic power_down(string what);
    reg_write(REG_PWR_CTRL, 0);
    reg_poll(REG_PWR_STATUS, 'h1F, PWR_OFF | 'h10, 40, what);
    check(pwr_off_req === 1'b1, $sformatf("%s: no off request", what));
  endtask

  // Every slice output port goes unknown, as a slice without supply drives
  `define FORCE_SLICE(n) \
    force dut.u_slice``n``.trg_hit = 1'bx; \
    force dut.u_slice``n``.rd_data = 'x; \
    force dut.u_slice``n``.rd_valid = 1'bx; \
    force dut.u_slice``n``.st_state = 'x; \
    force dut.u_slice``n``.st_wptr = 'x; \
    force dut.u_slice``n``.st_wrap = 1'bx; \
    force dut.u_slice``n``.st_late = 1'bx; \
    force dut.u_slice``n``.st_mark_stamp = 'x; \
    force dut.u_slice``n``.st_mark_ptr = 'x; \
    force dut.u_slice``n``.st_mark_time = 'x; \
    force dut.u_slice``n``.bist_done = 1'bx; \
    force dut.u_slice``n``.bist_fail = 1'bx; \
    force dut.u_slice``n``.scan_out = 'x;

  `define RELEASE_SLICE(n) \
    release dut.u_slice``n``.trg_hit; \
    release dut.u_slice``n``.rd_data; \
    release dut.u_slice``n``.rd_valid; \
    release dut.u_slice``n``.st_state; \
    release dut.u_slice``n``.st_wptr; \
    release dut.u_slice``n``.st_wrap; \
    release dut.u_slice``n``.st_late; \
    release dut.u_slice``n``.st_mark_stamp; \
    release dut.u_slice``n``.st_mark_ptr; \
    release dut.u_slice``n``.st_mark_time; \
    release dut.u_slice``n``.bist_done; \
    release dut.u_slice``n``.bist_fail; \
    release dut.u_slice``n``.scan_out;

  // Capture with slice 0's comparator on the marker, freeze, drain and compare
  // the packet beat by beat with the model.
  task automatic capture_and_compare(int post, string what);
    logic [63:0] expected [$];
    int          owner [$];
    record_t     per_slice [4][$];
    record_t     merged [$];
    string       problem;
    int unsigned low;
    int unsigned high;
    longint      trigger_edge;

    reg_write(REG_CAP_CTRL, CAP_RUN);
    reg_poll(REG_CAP_STATUS, 'hFF, 'h55, 10, {what, ": slices capture"});
    for (int s = 0; s < 4; s++)
      slices[s].clear();
    @(negedge clk_core);
    stream_start = 1;
    streaming = 1;
    repeat (700) @(posedge clk_core);

    trigger_edge = core_edge + 4;
    forced_word = stream_word(0, trigger_edge);
    forced_word[127:112] = MARKER;
    forced_edge = trigger_edge;
    reg_poll(REG_CAP_STATUS, 'hFF, 'hFF, 60, {what, ": slices freeze"});
    streaming = 0;

    reg_read(status_addr(0, SST_MARK_STAMP), low);
    reg_read(status_addr(0, SST_MARK_STAMP + 1), high);
    clock.calibrate(0, {high[15:0], low}, trigger_edge);
    for (int s = 0; s < 4; s++) begin
      slices[s].cut(trigger_edge + post);
      slices[s].build(clock);
      void'(slices[s].parse(per_slice[s], problem));
      check(problem == "", $sformatf("%s: model of slice %0d: %s", what, s, problem));
    end
    compare_buffers(what);
    merge(per_slice, 0, merged);
    packet_beats(merged, 1'b0, expected, owner);

    up_beats.delete();
    up_last_seen = 0;
    reg_write(REG_CAP_CTRL, CAP_RUN | CAP_DRAIN);
    for (int cycle = 0; cycle < 200000 && !up_last_seen; cycle++)
      @(posedge clk_core);
    check(up_last_seen, {what, ": upload packet not finished"});
    check(up_beats.size() == expected.size(), $sformatf("%s: %0d beats uploaded, model %0d", what,
                                                        up_beats.size(), expected.size()));
    for (int i = 0; i < up_beats.size() && i < expected.size(); i++)
      if (up_beats[i] !== expected[i]) begin
        fail($sformatf("%s: beat %0d is %h, model %h", what, i, up_beats[i], expected[i]));
        break;
      end
    $display("FIGURE %s_records %0d", what, merged.size());
    $display("FIGURE %s_beats %0d", what, up_beats.size());
    reg_write(REG_CAP_CTRL, 0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  localparam int POST = 120;
  localparam int OFF_CYCLES = 4000;

  task automatic run_clamp();
    int unsigned data;
    longint      start_edge;

    // Configuration in the master copy only, reloaded at power-up
    apply_resets();
    reg_write(REG_HUB_ID, 5);
    reg_write(master_addr(0, 8 * (NUM_TRIGGERS - 1) + 3), {MARKER, 16'h0000});
    reg_write(master_addr(0, 8 * (NUM_TRIGGERS - 1) + 7), 32'hFFFF_0000);
    reg_write(master_addr(0, CFG_ENABLES), 1 << (NUM_TRIGGERS - 1));
    for (int s = 0; s < 4; s++)
      reg_write(master_addr(s, CFG_POST), POST);

    power_up("first_power_up");
    capture_and_compare(POST, "capture_before_off");

    // Off, with every slice output unknown
    power_down("power_down");
    @(negedge clk_core);
    `FORCE_SLICE(0)
    `FORCE_SLICE(1)
    `FORCE_SLICE(2)
    `FORCE_SLICE(3)
    off_watch = 1;
    start_edge = core_edge;
    reg_write(REG_CAP_CTRL, CAP_RUN);
    streaming = 1;
    ltx_messages.delete();
    for (int i = 0; i < 6; i++) begin
      link_send(link_message(MSG_TRIGGER, 0, 3, 48'd400 + 48'(i)));
      repeat (300) @(posedge clk_core);
      reg_read(REG_CAP_STATUS, data);
      check(data[8] == 0, "armed while the slices are off");
      check(data[7:0] == 0, $sformatf("slice states read 0x%02h while the slices are off", data[7:0]));
      reg_read(REG_ARM_LO, data);
      check(data == 0, $sformatf("armed stamp 0x%08h while the slices are off", data));
    end
    reg_read(status_addr(0, SST_MARK_STAMP), data);
    check(data == 0, "slice status reads nonzero while the slices are off");

    // Received triggers are still forwarded, unchanged
    check(ltx_messages.size() == 6, $sformatf("%0d of 6 triggers forwarded while the slices are off",
                                              ltx_messages.size()));
    foreach (ltx_messages[i])
      check(ltx_messages[i] === link_message(MSG_TRIGGER, 0, 3, 48'd400 + 48'(i)),
            $sformatf("forwarded message %0d is %h", i, ltx_messages[i]));
    $display("FIGURE off_triggers_forwarded %0d", ltx_messages.size());
    while (core_edge - start_edge < OFF_CYCLES)
      @(posedge clk_core);
    streaming = 0;
    reg_write(REG_CAP_CTRL, 0);
    off_watch = 0;
    $display("FIGURE off_cycles %0d", core_edge - start_edge);
    $display("FIGURE off_clamp_bits_checked %0d", clamp_bits);
    $display("FIGURE off_clamp_bits_bad %0d", clamp_bad);
    $display("FIGURE off_scan_out_unknown_cycles %0d", scan_out_unknown);
    `RELEASE_SLICE(0)
    `RELEASE_SLICE(1)
    `RELEASE_SLICE(2)
    `RELEASE_SLICE(3)

    // On again, reloaded from the master copy
    power_up("second_power_up");
    capture_and_compare(POST, "capture_after_reload");
  endtask

  task automatic run_bist();
    int unsigned data;
    apply_resets();
    power_up("bist_power_up");
    reg_write(REG_CAP_CTRL, CAP_BIST);
    reg_poll(REG_BIST_STATUS, 'h10F, 'h10F, 400, "memory test done in every slice and the top");
    reg_read(REG_BIST_STATUS, data);
    $display("FIGURE bist_status 0x%03h", data);
    check(data[7:4] == 0, $sformatf("memory test fails in slices %b", data[7:4]));
    check(data[9] == 0, "memory test fails in the top");
  endtask

  initial begin
    string test;
    $timeformat(-9, 3, " ns", 12);
    clock = new();
    for (int s = 0; s < 4; s++) begin
      probe_data[s] = '0;
      probe_valid[s] = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      slices[s] = new(s);
    if (!$value$plusargs("test=%s", test))
      test = "clamp";
    case (test)
      "clamp": run_clamp();
      "bist":  run_bist();
      default: fail({"unknown test ", test});
    endcase
    $display("FIGURE netsim_errors %0d", errors);
    if (errors == 0) begin
      $display("NETSIM PASS");
    end else begin
      $error("NETSIM FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("NETSIM FAIL: watchdog");
    $finish;
  end

endmodule
