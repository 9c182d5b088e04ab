// ============================================================================
// slice_input.sv: probe word register and group compare
// ============================================================================

module slice_input (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] prb_data,
  input  logic         prb_valid,
  input  logic [47:0]  ts_now,
  input  logic [1:0]   ts_epoch,

  // Stage 0
  output logic [127:0] word_s0,
  output logic         valid_s0,
  output logic [47:0]  time_s0,

  // Stage 1
  output logic [127:0] word_s1,
  output logic [15:0]  mask_s1,
  output logic [47:0]  time_s1,
  output logic [1:0]   epoch_s1
);

  logic [1:0]   epoch_s0;
  logic [127:0] previous_word;
  logic [15:0]  mask;

  // Stage 0 registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= prb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    word_s0  <= prb_data;
    time_s0  <= ts_now;
    epoch_s0 <= ts_epoch;
  end

  // Group compare against the last valid word
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      mask[g] = word_s0[8*g +: 8] != previous_word[8*g +: 8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (valid_s0) begin
      previous_word <= word_s0;
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk_core) begin
    word_s1  <= word_s0;
    mask_s1  <= mask;
    time_s1  <= time_s0;
    epoch_s1 <= epoch_s0;
  end

endmodule
