// ============================================================================
// top_bist.sv: March C- test of the upload FIFO SRAMs
// ============================================================================

module top_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_pulse,
  input  logic             drain_pulse,
  input  logic             draining,
  output logic             bist_busy,
  output logic             top_bist_done,
  output logic             top_bist_fail,
  output logic             bist_en,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_addr,
  output logic [63:0]      bist_wdata,
  input  logic [1:0][63:0] bist_rdata
);

  // Elements of one pass: up w(b); up r(b) w(~b); up r(~b) w(b);
  // down r(b) w(~b); down r(~b) w(b); up r(b). The all-one pass runs first,
  // so the all-zero pass leaves every word 0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       start;
  logic       pass;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       background;
  logic       element_end;
  logic       test_end;
  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       two_ops;
  logic       down;
  logic       invert_read;

  // Simultaneous pulses: the drain goes ahead and the test is not started
  assign start = bist_pulse && !drain_pulse && !draining && !bist_busy;

  // ==========================================================================
  // Element sequencer
  // ==========================================================================

  assign background = !pass;
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign invert_read = (element == 3'd2) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !second;
  assign op_write = (element == 3'd0) || second;
  assign op_value = (element == 3'd0) ? background : (background ^ invert_read ^ second);
  assign element_end = (address == 8'hff) && (!two_ops || second);
  assign test_end = element_end && (element == LAST_ELEMENT) && pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= address + 8'd1;
        if (element_end) begin
          if (element == LAST_ELEMENT) begin
            element <= '0;
            pass <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
      if (test_end) begin
        running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SRAM test port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= '0;
    end else begin
      bist_read <= running && op_read;
      bist_write <= running && op_write;
      bist_addr <= down ? ~address : address;
      bist_wdata <= {64{op_value}};
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data reaches the compare two cycles after the port register: one
  // in the macro and one in the output register at its pins.
  logic [2:0] expect_valid;
  logic [2:0] expect_value;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
      expect_value <= '0;
    end else begin
      expect_valid <= {expect_valid[1:0], running && op_read};
      expect_value <= {expect_value[1:0], op_value};
    end
  end

  assign mismatch = (bist_rdata[0] != {64{expect_value[2]}}) || (bist_rdata[1] != {64{expect_value[2]}});

  // ==========================================================================
  // Status
  // ==========================================================================

  logic in_flight;

  assign in_flight = running || (expect_valid != 3'd0) || bist_read || bist_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_en <= 1'b0;
      top_bist_done <= 1'b0;
      top_bist_fail <= 1'b0;
    end else if (start) begin
      bist_busy <= 1'b1;
      bist_en <= 1'b1;
      top_bist_done <= 1'b0;
      top_bist_fail <= 1'b0;
    end else if (bist_busy) begin
      if (expect_valid[2] && mismatch) begin
        top_bist_fail <= 1'b1;
      end
      if (!in_flight) begin
        bist_busy <= 1'b0;
        bist_en <= 1'b0;
        top_bist_done <= 1'b1;
      end
    end
  end

endmodule
