// ============================================================================
// slice_config.sv: comparator and post-trigger configuration words
// ============================================================================

module slice_config #(
  parameter int NUM_TRIGGERS = 3
) (
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        cfg_we,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [NUM_TRIGGERS*128-1:0] compare_value,
  output logic [NUM_TRIGGERS*128-1:0] compare_mask,
  output logic [NUM_TRIGGERS-1:0]     compare_enable,
  output logic [31:0]                 post_count
);

  localparam logic [7:0] ENABLE_WORD = 8'h20;
  localparam logic [7:0] POST_WORD   = 8'h21;

  // Write request from the spine
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= cfg_we;
    end
  end

  always_ff @(posedge clk_core) begin
    address <= cfg_addr;
    data    <= cfg_wdata;
  end

  // Comparator k: value words at 8k + 0 to 3, mask words at 8k + 4 to 7
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      compare_value <= '0;
      compare_mask  <= '0;
    end else if (write) begin
      for (int k = 0; k < NUM_TRIGGERS; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (address == 8'(8 * k + i)) begin
            compare_value[128*k+32*i +: 32] <= data;
          end
          if (address == 8'(8 * k + 4 + i)) begin
            compare_mask[128*k+32*i +: 32] <= data;
          end
        end
      end
    end
  end

  // Enables and post-trigger count
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      compare_enable <= '0;
      post_count     <= 32'd0;
    end else if (write) begin
      if (address == ENABLE_WORD) begin
        compare_enable <= data[NUM_TRIGGERS-1:0];
      end
      if (address == POST_WORD) begin
        post_count <= data;
      end
    end
  end

endmodule
