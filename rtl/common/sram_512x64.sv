// ============================================================================
// sram_512x64.sv: 512 x 64 single-port SRAM with registered output
// ============================================================================

module sram_512x64 (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // Memory test port
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data
);

  logic [63:0] macro_data;

  // A_DLY is tied high as the macro's datasheet recommends, and the bit masks
  // are all ones because lines are always written whole.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The macro's clock-to-output leaves about 1.5 ns of the cycle at the slow
  // corner, so its outputs go straight into flip-flops with no reset or load
  // enable in front of them.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
