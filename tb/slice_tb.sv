// ============================================================================
// slice_tb.sv: read acceptance and memory test of one capture slice
// ============================================================================

`timescale 1ns/1ps

module slice_tb;

  localparam int ST_IDLE    = 0;
  localparam int ST_CAPTURE = 1;
  localparam int ST_ARMED   = 2;
  localparam int ST_FROZEN  = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] prb_data = '0;
  logic         prb_valid = 1'b0;
  logic [47:0]  ts_now = 48'd1000;
  logic         trg_arm = 1'b0;
  logic [47:0]  trg_stamp = '0;
  logic         ctl_run = 1'b0;
  logic         ctl_rearm = 1'b0;
  logic         rd_req = 1'b0;
  logic [10:0]  rd_addr = '0;
  logic         bist_start = 1'b0;
  wire          trg_hit;
  wire  [63:0]  rd_data;
  wire          rd_valid;
  wire  [1:0]   st_state;
  wire  [8:0]   st_wptr;
  wire          st_wrap;
  wire          st_late;
  wire  [47:0]  st_mark_stamp;
  wire  [8:0]   st_mark_ptr;
  wire  [47:0]  st_mark_time;
  wire          bist_done;
  wire          bist_fail;
  wire  [4:0]   scan_out;

  tru_slice dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .prb_data      (prb_data),
    .prb_valid     (prb_valid),
    .ts_now        (ts_now),
    .ts_epoch      (2'd0),
    .trg_arm       (trg_arm),
    .trg_stamp     (trg_stamp),
    .trg_hit       (trg_hit),
    .ctl_run       (ctl_run),
    .ctl_rearm     (ctl_rearm),
    .ctl_restart   (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .st_state      (st_state),
    .st_wptr       (st_wptr),
    .st_wrap       (st_wrap),
    .st_late       (st_late),
    .st_mark_stamp (st_mark_stamp),
    .st_mark_ptr   (st_mark_ptr),
    .st_mark_time  (st_mark_time),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock, hub time and tally
  // ==========================================================================

  real period_ns;
  int  errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    ts_now <= ts_now + 48'd1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL [%0t] %s", $time, message);
  endfunction

  task automatic edges(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_state(int state, int limit, string what);
    for (int i = 0; i < limit && st_state !== 2'(state); i++)
      @(negedge clk_core);
    if (st_state !== 2'(state))
      fail($sformatf("%s: st_state %0d after %0d cycles", what, st_state, limit));
  endtask

  // ==========================================================================
  // Read acceptance
  // ==========================================================================

  // A request is sampled at a rising edge and its data leaves at the second
  // rising edge after it, so rd_valid is judged at the third. A request is
  // answered exactly when st_state showed IDLE or FROZEN as it was made,
  // except that the first cycle showing IDLE after a rearm may refuse it.
  logic [2:0] asked;
  logic [2:0] open;
  logic [2:0] either;
  logic [1:0] previous_state;
  bit         rearm_pending;
  int         answered;
  int         refused;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && asked[2]) begin
      if (rd_valid === 1'b1)
        answered++;
      else
        refused++;
      if (!either[2] && rd_valid !== open[2])
        fail($sformatf("read %s in a state that should %s it", rd_valid === 1'b1 ? "answered" : "refused",
                       open[2] ? "answer" : "refuse"));
    end else if (rst_n === 1'b1 && rd_valid !== 1'b0) begin
      fail("rd_valid without a request");
    end
    asked = {asked[1:0], rd_req === 1'b1};
    open = {open[1:0], st_state === 2'(ST_IDLE) || st_state === 2'(ST_FROZEN)};
    either = {either[1:0], rearm_pending && st_state === 2'(ST_IDLE) && previous_state !== 2'(ST_IDLE)};
    if (st_state === 2'(ST_IDLE) && previous_state !== 2'(ST_IDLE))
      rearm_pending = 0;
    previous_state = st_state;
  end

  // Requests walk through the lines and lanes
  bit walk;

  always @(negedge clk_core)
    if (walk)
      rd_addr <= rd_addr + 11'd37;

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // A test started at the next edge must set bist_done exactly 5,124 edges
  // later, with bist_fail as expected
  task automatic memory_test(string what, logic expected_fail = 1'b0);
    int count;
    bist_start = 1'b1;
    edges(1);
    bist_start = 1'b0;
    count = 0;
    while (bist_done !== 1'b1 && count < 6000) begin
      edges(1);
      count++;
    end
    if (count != 5124 || bist_fail !== expected_fail)
      fail($sformatf("%s: bist_done %b after %0d edges, bist_fail %b", what, bist_done, count, bist_fail));
  endtask

  // A one-edge reset in a test, with a new test requested at the next edge.
  // The reset falls around the first read of the third element, which
  // expects the word that the second element wrote, the opposite of the
  // last word read.
  task automatic memory_test_reset();
    for (int lead = 1536; lead <= 1538; lead++) begin
      bist_start = 1'b1;
      edges(1);
      bist_start = 1'b0;
      edges(lead - 1);
      rst_n = 1'b0;
      edges(1);
      rst_n = 1'b1;
      if (bist_done !== 1'b0 || bist_fail !== 1'b0 || st_state !== 2'(ST_IDLE))
        fail($sformatf("reset %0d edges into a memory test: done %b, fail %b, state %0d", lead, bist_done,
                       bist_fail, st_state));
      memory_test($sformatf("memory test after a reset %0d edges into the one before", lead));
    end
  endtask

  // One stuck array bit at a time, held by stuck_cell below. Each buffer
  // SRAM is tested alone, so that a fault hidden in one of them is not
  // covered by a fail of another.
  int stuck_sram = -1;
  int stuck_word;
  int stuck_index;
  bit stuck_value;

  task automatic memory_test_stuck_bits();
    int word  [4] = '{5, 511, 300, 0};
    int index [4] = '{0, 63, 37, 12};
    bit value [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    for (int sram = 0; sram < 4; sram++) begin
      stuck_word = word[sram];
      stuck_index = index[sram];
      stuck_value = value[sram];
      stuck_sram = sram;
      edges(1);
      memory_test($sformatf("memory test with bit %0d of word %0d of SRAM %0d stuck at %0d", index[sram],
                            word[sram], sram, value[sram]), 1'b1);
      stuck_sram = -1;
    end
    memory_test("memory test after the stuck bits are released");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  longint first_time;
  string  test_name;

  initial begin
    if ($value$plusargs("test=%s", test_name) && test_name != "reads")
      fail({"no run named ", test_name});
    asked = '0;
    open = '0;
    either = '0;
    previous_state = '0;
    rearm_pending = 0;
    edges(20);
    rst_n = 1'b1;
    edges(4);

    // idle: every read answered
    rd_req = 1'b1;
    walk = 1;
    edges(20);

    // capture of a word that changes every cycle: reads refused
    ctl_run = 1'b1;
    prb_valid = 1'b1;
    first_time = ts_now;
    fork
      forever begin
        @(negedge clk_core);
        prb_data = {4{ts_now[31:0] * 32'h9E37_79B1}};
      end
    join_none
    wait_state(ST_CAPTURE, 10, "capture after ctl_run");
    edges(120);

    // arm at once, freeze 40 cycles later (post-trigger count 0)
    trg_stamp = ts_now + 40;
    trg_arm = 1'b1;
    edges(1);
    trg_arm = 1'b0;
    wait_state(ST_ARMED, 4, "armed after trg_arm");
    wait_state(ST_FROZEN, 60, "frozen after the freeze time");
    edges(60);

    // line 0 starts with the key record of the first word
    rd_req = 1'b0;
    walk = 0;
    edges(4);
    rd_addr = 11'd0;
    rd_req = 1'b1;
    edges(1);
    rd_req = 1'b0;
    edges(2);
    if (rd_valid !== 1'b1 || rd_data[47:0] !== first_time[47:0] || rd_data[54:48] !== 7'b110_0000)
      fail($sformatf("line 0 header 0x%016h, valid %b, wanted time 0x%0h with start and key at offset 0", rd_data,
                     rd_valid, first_time));

    // Reads of one lane in consecutive cycles return what single reads do
    begin
      logic [63:0] single [8][4];
      for (int line = 0; line < 8; line++)
        for (int lane = 0; lane < 4; lane++) begin
          rd_addr = {9'(line), 2'(lane)};
          rd_req = 1'b1;
          edges(1);
          rd_req = 1'b0;
          edges(2);
          single[line][lane] = rd_data;
        end
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 11; i++) begin
          if (i >= 3 && rd_data !== single[i - 3][lane])
            fail($sformatf("lane %0d of line %0d read in consecutive cycles 0x%016h, alone 0x%016h", lane, i - 3,
                           rd_data, single[i - 3][lane]));
          rd_addr = {9'(i < 8 ? i : 0), 2'(lane)};
          rd_req = i < 8;
          edges(1);
        end
    end
    rd_req = 1'b1;
    walk = 1;

    // rearm with run high: capture again, reads refused
    ctl_rearm = 1'b1;
    edges(1);
    ctl_rearm = 1'b0;
    wait_state(ST_CAPTURE, 2, "capture after a rearm");
    edges(60);

    // rearm with run low: idle, reads answered again
    ctl_run = 1'b0;
    ctl_rearm = 1'b1;
    rearm_pending = 1;
    edges(1);
    ctl_rearm = 1'b0;
    wait_state(ST_IDLE, 12, "idle after a rearm with ctl_run low");
    edges(50);
    rd_req = 1'b0;
    edges(4);

    // memory test cut by a reset
    memory_test_reset();

    // memory test of a faulty array
    memory_test_stuck_bits();

    $display("FIGURE reads_answered %0d", answered);
    $display("FIGURE reads_refused %0d", refused);
    if (answered < 100 || refused < 100)
      fail($sformatf("%0d reads answered and %0d refused, at least 100 of each wanted", answered, refused));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #600us;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// ============================================================================
// Stuck cell in one buffer SRAM
// ============================================================================

// The array bit that slice_tb names is written at every falling edge while
// slice_tb.stuck_sram names this SRAM. Verilator cannot force an element of
// an unpacked array, and the SRAM samples only on rising edges, so every
// access sees the stuck value. The cell is bound to the macro type and finds
// its SRAM by its instance path, because sign-off flattens the slice for its
// mutants and the path above the macro then differs.
module stuck_cell;

  function automatic bit in_path(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  int sram;

  initial begin
    sram = -1;
    for (int i = 0; i < 4; i++)
      if (in_path($sformatf("%m"), $sformatf("u_sram%0d", i)))
        sram = i;
  end

  always @(negedge slice_tb.clk_core)
    if (sram >= 0 && sram == slice_tb.stuck_sram)
      i_SRAM_1P_behavioral_bm_bist.memory[slice_tb.stuck_word][slice_tb.stuck_index] = slice_tb.stuck_value;

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist stuck_cell u_stuck_cell ();
