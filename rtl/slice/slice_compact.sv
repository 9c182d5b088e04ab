// ============================================================================
// slice_compact.sv: changed-group compaction network
// ============================================================================

module slice_compact (
  input  logic         clk_core,
  input  logic [127:0] word_s1,
  input  logic [15:0]  mask_s1,
  output logic [127:0] word_s3,
  output logic [15:0]  mask_s3,
  output logic [127:0] packed_s3,
  output logic [4:0]   count_s3
);

  // Unchanged groups at or below each group, as a parallel prefix sum
  logic [4:0] unchanged [5][16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      unchanged[0][g] = {4'd0, !mask_s1[g]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < 16; g++) begin
        if (g >= (1 << level)) begin
          unchanged[level+1][g] = unchanged[level][g] + unchanged[level][g-(1<<level)];
        end else begin
          unchanged[level+1][g] = unchanged[level][g];
        end
      end
    end
  end

  // Stage 2 registers
  logic [127:0] word_s2;
  logic [15:0]  mask_s2;
  logic [3:0]   shift_s2 [16];
  logic [4:0]   count_s2;

  always_ff @(posedge clk_core) begin
    word_s2     <= word_s1;
    mask_s2     <= mask_s1;
    shift_s2[0] <= 4'd0;
    for (int g = 1; g < 16; g++) begin
      shift_s2[g] <= unchanged[4][g-1][3:0];
    end
    count_s2 <= 5'd16 - unchanged[4][15];
  end

  // Each changed group moves down by its count of unchanged groups below,
  // one bit of the count per level, lowest bit first. Taken in this order no
  // two groups ever meet on one byte.
  logic [7:0] slot     [5][16];
  logic       occupied [5][16];
  logic [3:0] distance [5][16];
  logic       stay;
  logic       arrive;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      slot[0][g]     = word_s2[8*g +: 8];
      occupied[0][g] = mask_s2[g];
      distance[0][g] = shift_s2[g];
    end
    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < 16; g++) begin
        stay   = occupied[level][g] && !distance[level][g][level];
        arrive = 1'b0;
        if (g + (1 << level) < 16) begin
          arrive = occupied[level][g+(1<<level)] && distance[level][g+(1<<level)][level];
        end
        occupied[level+1][g] = stay || arrive;
        if (stay) begin
          slot[level+1][g]     = slot[level][g];
          distance[level+1][g] = distance[level][g];
        end else if (arrive) begin
          slot[level+1][g]     = slot[level][g+(1<<level)];
          distance[level+1][g] = distance[level][g+(1<<level)];
        end else begin
          slot[level+1][g]     = 8'd0;
          distance[level+1][g] = 4'd0;
        end
      end
    end
  end

  // Stage 3 registers
  always_ff @(posedge clk_core) begin
    word_s3  <= word_s2;
    mask_s3  <= mask_s2;
    count_s3 <= count_s2;
    for (int g = 0; g < 16; g++) begin
      packed_s3[8*g +: 8] <= slot[4][g];
    end
  end

endmodule
