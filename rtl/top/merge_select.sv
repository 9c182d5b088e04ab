// ============================================================================
// merge_select.sv: four-way epoch and timestamp compare
// ============================================================================

module merge_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [1:0]       epoch,
  input  logic [3:0]       done,
  input  logic [3:0]       head_valid,
  input  logic [3:0][47:0] head_time,
  input  logic [3:0][1:0]  head_epoch,
  output logic [3:0]       pop
);

  // Sort key: inverted epoch age above the time, so the smallest key wins
  logic [3:0][49:0] key;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      key[s] = {~(epoch - head_epoch[s]), head_time[s]};
    end
  end

  // ==========================================================================
  // Pairwise compare stage
  // ==========================================================================

  // first_q[a][b] (a < b) is set when slice a goes before slice b. A head
  // counts as settled once it has been compared unchanged for one cycle.
  logic [3:0][3:0] first_q;
  logic [3:0]      settled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      settled_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          first_q[a][b] <= (a < b) && (key[a] <= key[b]);
        end
      end
      settled_q <= head_valid & ~pop;
    end
  end

  // ==========================================================================
  // Winner
  // ==========================================================================

  logic [3:0] winner;
  logic       ready;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      winner[a] = settled_q[a];
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          winner[a] = winner[a] && (done[b] || first_q[a][b]);
        end else if (a > b) begin
          winner[a] = winner[a] && (done[b] || !first_q[b][a]);
        end
      end
    end
  end

  assign ready = &(done | settled_q);
  assign pop = (enable && ready) ? winner : 4'b0000;

endmodule
