// ============================================================================
// slice_bist.sv: March C- test of the four buffer SRAMs
// ============================================================================

module slice_bist (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         bist_start,
  input  logic         march_ready,
  input  logic [255:0] memory_data,
  output logic         march_enable,
  output logic         march_access,
  output logic         march_write,
  output logic         march_read,
  output logic [8:0]   march_address,
  output logic         march_value,
  output logic         bist_done,
  output logic         bist_fail
);

  // Elements, each over every address:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // The 0 and 1 data are the all-zero and all-one words.
  logic       issuing;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;

  logic       single;
  logic       descending;
  logic       write;
  logic       value;
  logic       step;
  logic       element_done;
  logic [2:0] element_next;

  always_comb begin
    single       = element == 3'd0 || element == 3'd5;
    descending   = element == 3'd3 || element == 3'd4;
    write        = element == 3'd0 || second;
    value        = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    step         = single || second;
    element_done = step && address == (descending ? 9'd0 : 9'd511);
    element_next = element + 3'd1;
  end

  // Sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      address <= 9'd0;
    end else if (bist_start && march_ready && !march_enable) begin
      issuing <= 1'b1;
      element <= 3'd0;
      second  <= 1'b0;
      address <= 9'd0;
    end else if (issuing) begin
      second <= !single && !second;
      if (element_done) begin
        issuing <= element != 3'd5;
        element <= element_next;
        address <= (element_next == 3'd3 || element_next == 3'd4) ? 9'd511 : 9'd0;
      end else if (step) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // Access registers at the SRAM test pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      march_access <= 1'b0;
      march_write  <= 1'b0;
      march_read   <= 1'b0;
    end else begin
      march_access <= issuing;
      march_write  <= issuing && write;
      march_read   <= issuing && !write;
    end
  end

  always_ff @(posedge clk_core) begin
    march_address <= address;
    march_value   <= value;
  end

  // Compare, two edges after the read reaches the SRAM pins
  logic check_s1;
  logic check_s2;
  logic expect_s1;
  logic expect_s2;
  logic mismatch;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_s1 <= 1'b0;
      check_s2 <= 1'b0;
    end else begin
      check_s1 <= march_read;
      check_s2 <= check_s1;
    end
  end

  always_ff @(posedge clk_core) begin
    expect_s1 <= march_value;
    expect_s2 <= expect_s1;
  end

  assign mismatch = check_s2 && memory_data != {256{expect_s2}};

  // Results and test enable
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      march_enable <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
    end else if (bist_start && march_ready && !march_enable) begin
      march_enable <= 1'b1;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
    end else if (march_enable) begin
      if (mismatch) begin
        bist_fail <= 1'b1;
      end
      if (!issuing && !march_access && !check_s1 && !check_s2) begin
        march_enable <= 1'b0;
        bist_done    <= 1'b1;
      end
    end
  end

endmodule
