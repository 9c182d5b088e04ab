// ============================================================================
// reload.sv: slice configuration rewrite after power-up
// ============================================================================

module reload #(
    parameter int NUM_TRIGGERS = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             reload_start,
    output logic             reload_done,

    // Master copy read port
    output logic [5:0]       master_addr,
    input  logic [3:0][31:0] master_data,

    // Write-through from the register file
    input  logic [3:0]       wt_we,
    input  logic [5:0]       wt_addr,
    input  logic [31:0]      wt_wdata,

    // Slice configuration bus
    output logic [3:0]       cfg_we,
    output logic [7:0]       cfg_addr,
    output logic [3:0][31:0] cfg_wdata
);

    localparam logic [5:0] LAST_STEP   = 6'(8 * NUM_TRIGGERS + 1);
    localparam logic [5:0] ADDR_ENABLE = 6'h20;
    localparam logic [5:0] ADDR_POST   = 6'h21;

    logic       busy;
    logic [5:0] step;
    logic       last_write;

    // ------------------------------------------------------------------------
    // Word sequence
    // ------------------------------------------------------------------------

    // The post count goes first and the enables last, so that no comparator
    // is enabled while its value or mask still holds the reset value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            step        <= '0;
            master_addr <= ADDR_POST;
        end else if (reload_start) begin
            busy        <= 1'b1;
            step        <= '0;
            master_addr <= ADDR_POST;
        end else if (busy) begin
            step <= step + 6'd1;
            if (step == LAST_STEP) begin
                busy        <= 1'b0;
                master_addr <= ADDR_POST;
            end else if (step == LAST_STEP - 6'd1) begin
                master_addr <= ADDR_ENABLE;
            end else begin
                master_addr <= step;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write  <= 1'b0;
            reload_done <= 1'b0;
        end else begin
            last_write  <= busy && step == LAST_STEP && !reload_start;
            reload_done <= last_write;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_we   <= '0;
            cfg_addr <= '0;
        end else if (busy) begin
            cfg_we   <= 4'b1111;
            cfg_addr <= {2'b00, master_addr};
        end else begin
            cfg_we   <= wt_we;
            cfg_addr <= {2'b00, wt_addr};
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            cfg_wdata[s] <= busy ? master_data[s] : wt_wdata;
        end
    end

endmodule
