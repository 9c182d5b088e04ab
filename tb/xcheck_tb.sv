// ============================================================================
// xcheck_tb.sv: four-state reset check of the hub
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Ports at idle
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_lnk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_lnk_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [127:0] probe_data = '0;
  logic         probe_valid = 1'b0;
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
    .prb0_data      (probe_data),
    .prb0_valid     (probe_valid),
    .prb1_data      (probe_data),
    .prb1_valid     (probe_valid),
    .prb2_data      (probe_data),
    .prb2_valid     (probe_valid),
    .prb3_data      (probe_data),
    .prb3_valid     (probe_valid),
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
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    real    ppm;
    real    start;
    longint half;
    if (!$value$plusargs("lnk_ppm=%f", ppm))
      ppm = 250.0;
    if (!$value$plusargs("lnk_phase_ns=%f", start))
      start = 0.0;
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
      ppm = -350.0;
    if (!$value$plusargs("ring_phase_ns=%f", start))
      start = 0.0;
    ring_period = 50.0 * (1.0 + ppm * 1.0e-6);
    half = 0;
    forever begin
      half++;
      #(start + half * ring_period / 2.0 - $realtime) clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  localparam int CHECK_CYCLES = 400;

  int  errors;
  int  checks;
  bit  checking;
  bit  released;

  // Each output is sampled just before the rising edge of its own clock. From
  // the release on, the registered outputs must also hold their reset values,
  // which a start from random state shows that the reset really sets.
  task automatic expect_known(string name, logic [31:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK FAIL %t: %s = %b", $realtime, name, value);
    end
  endtask

  task automatic expect_value(string name, logic value, logic expected);
    if (value !== expected) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK FAIL %t: %s = %b, reset value %b", $realtime, name, value, expected);
    end
  endtask

  // With test_mode low every chain's output is held at 0, which is what lets
  // the functional modes leave scan_out untimed: any other value fails.
  task automatic expect_low(string name, logic [28:0] value);
    if (value !== '0) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK FAIL %t: %s = %b, held at 0 with test_mode low", $realtime, name, value);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("pwr_off_req", 32'(pwr_off_req));
      expect_known("up_tvalid", 32'(up_tvalid));
      expect_known("up_tlast", 32'(up_tlast));
      expect_known("scan_out", 32'(scan_out));
      expect_low("scan_out", scan_out);
      expect_value("pwr_off_req", pwr_off_req, 1'b1);
      expect_value("up_tvalid", up_tvalid, 1'b0);
      expect_value("up_tlast", up_tlast, 1'b0);
    end
  end

  always @(negedge clk_lnk) begin
    if (checking) begin
      expect_known("ltx_valid", 32'(ltx_valid));
      expect_value("ltx_valid", ltx_valid, 1'b0);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      expect_known("ring_out_valid", 32'(ring_out_valid));
      expect_value("ring_out_valid", ring_out_valid, 1'b0);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    // Resets asserted, then released one domain at a time
    #1;
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    checking = 1'b1;
    @(negedge clk_lnk);
    rst_lnk_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    released = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("FIGURE xcheck_samples %0d", checks);
    $display("FIGURE xcheck_unknown %0d", errors);
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown or wrong outputs in %0d samples", errors, checks);
    end
    $finish;
  end

endmodule
