// ============================================================================
// scansim_tb.sv: shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scansim_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 256;

  // Every clock port takes the 25 MHz test clock
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design in test mode
  // ==========================================================================

`ifdef SCAN_TOP
  tru_top dut (
    .clk_core       (clk),
    .clk_lnk        (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_lnk_n      (1'b1),
    .rst_ring_n     (1'b1),
    .prb0_data      (128'd0),
    .prb0_valid     (1'b0),
    .prb1_data      (128'd0),
    .prb1_valid     (1'b0),
    .prb2_data      (128'd0),
    .prb2_valid     (1'b0),
    .prb3_data      (128'd0),
    .prb3_valid     (1'b0),
    .lrx_data       (8'd0),
    .lrx_valid      (1'b0),
    .ltx_data       (),
    .ltx_valid      (),
    .up_tdata       (),
    .up_tvalid      (),
    .up_tlast       (),
    .up_tready      (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .pwr_good       (1'b1),
    .pwr_off_req    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  tru_slice dut (
    .clk_core      (clk),
    .rst_n         (1'b1),
    .prb_data      (128'd0),
    .prb_valid     (1'b0),
    .ts_now        (48'd0),
    .ts_epoch      (2'd0),
    .trg_arm       (1'b0),
    .trg_stamp     (48'd0),
    .trg_hit       (),
    .ctl_run       (1'b0),
    .ctl_rearm     (1'b0),
    .ctl_restart   (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .rd_req        (1'b0),
    .rd_addr       (11'd0),
    .rd_data       (),
    .rd_valid      (),
    .st_state      (),
    .st_wptr       (),
    .st_wrap       (),
    .st_late       (),
    .st_mark_stamp (),
    .st_mark_ptr   (),
    .st_mark_time  (),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A chain of length L shows the bit shifted in at edge k in the cycle
  // after edge k + L - 1, so each output is compared with the input L cycles
  // earlier, and with L - 1 and L + 1 to show that the length is exact.
  int   longest;
  logic pattern [CHAINS][];
  logic seen [CHAINS][];

  function automatic int matching_bits(int chain, int delay);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if (seen[chain][CHAIN_LENGTH[chain] + bit_index] === pattern[chain][CHAIN_LENGTH[chain] + bit_index - delay])
        count++;
    return count;
  endfunction

  initial begin
    int passed;
    int errors;

    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[longest + PATTERN_BITS + 2];
      seen[c] = new[longest + PATTERN_BITS + 2];
      for (int n = 0; n < longest + PATTERN_BITS + 2; n++)
        pattern[c][n] = $urandom_range(1, 0);
    end

    for (int n = 0; n < longest + PATTERN_BITS + 2; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        scan_in[c] = pattern[c][n];
      end
    end

    // Results by chain
    passed = 0;
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int exact;
      int shorter;
      int longer;
      exact = matching_bits(c, CHAIN_LENGTH[c]);
      shorter = matching_bits(c, CHAIN_LENGTH[c] - 1);
      longer = matching_bits(c, CHAIN_LENGTH[c] + 1);
      if (exact == PATTERN_BITS && shorter < PATTERN_BITS && longer < PATTERN_BITS) begin
        passed++;
        $display("chain %2d: %4d flops, %0d of %0d bits out after exactly that many cycles", c,
                 CHAIN_LENGTH[c], exact, PATTERN_BITS);
      end else begin
        errors++;
        $display("SCANSIM FAIL chain %0d: %4d flops, %0d of %0d bits at that length, %0d one shorter, %0d one longer",
                 c, CHAIN_LENGTH[c], exact, PATTERN_BITS, shorter, longer);
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (errors == 0) begin
      $display("SCANSIM PASS");
    end else begin
      $error("SCANSIM FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
