// ============================================================================
// slice_trigger.sv: value-and-mask trigger comparators
// ============================================================================

module slice_trigger #(
  parameter int NUM_TRIGGERS = 3
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic [127:0]                  word_s0,
  input  logic                          take_s1,
  input  logic [NUM_TRIGGERS*128-1:0]   compare_value,
  input  logic [NUM_TRIGGERS*128-1:0]   compare_mask,
  input  logic [NUM_TRIGGERS-1:0]       compare_enable,
  output logic                          trg_hit
);

  // Group terms
  logic [15:0] term [NUM_TRIGGERS];

  always_comb begin
    for (int k = 0; k < NUM_TRIGGERS; k++) begin
      for (int g = 0; g < 16; g++) begin
        term[k][g] = ((word_s0[8*g +: 8] ^ compare_value[128*k+8*g +: 8]) & compare_mask[128*k+8*g +: 8]) == 8'd0;
      end
    end
  end

  // Stage 1: terms and the enable that goes with the same word
  logic [15:0]             term_s1 [NUM_TRIGGERS];
  logic [NUM_TRIGGERS-1:0] enable_s1;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < NUM_TRIGGERS; k++) begin
      term_s1[k] <= term[k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enable_s1 <= '0;
    end else begin
      enable_s1 <= compare_enable;
    end
  end

  // Stage 2: any comparator on a word taken by the capture
  logic hit;

  always_comb begin
    hit = 1'b0;
    for (int k = 0; k < NUM_TRIGGERS; k++) begin
      hit = hit || (enable_s1[k] && term_s1[k] == 16'hFFFF);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      trg_hit <= 1'b0;
    end else begin
      trg_hit <= take_s1 && hit;
    end
  end

endmodule
