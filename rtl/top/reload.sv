// ============================================================================
// reload.sv: slice configuration rewrite after power-up
// ============================================================================

module reload #(
    parameter int NUM_TRIGGERS = 3
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             reload_start,
    output logic             reload_done,

    // Head of the master configuration loop
    input  logic [5:0]       head_index,
    input  logic [3:0][31:0] head_data,

    // Write-through from the register file
    input  logic [3:0]       wt_we,
    input  logic [5:0]       wt_addr,
    input  logic [31:0]      wt_wdata,

    // Slice configuration bus
    output logic [3:0]       cfg_we,
    output logic [7:0]       cfg_addr,
    output logic [3:0][31:0] cfg_wdata
);

    localparam logic [5:0] LAST_INDEX  = 6'(8 * NUM_TRIGGERS + 1);
    localparam logic [5:0] ADDR_ENABLE = 6'h20;
    localparam logic [5:0] ADDR_POST   = 6'h21;

    logic       pending;
    logic       streaming;
    logic       sending;
    logic       last_write;
    logic [5:0] head_addr;

    // ------------------------------------------------------------------------
    // Word sequence
    // ------------------------------------------------------------------------

    // The loop presents the post count at index 0, then the comparator words
    // and the enables last, so one full turn from index 0 is the reload order
    // and no comparator is enabled while its value or mask is still at reset.
    assign sending = pending ? head_index == 6'd0 : streaming;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= 1'b0;
            streaming <= 1'b0;
        end else if (reload_start) begin
            pending   <= 1'b1;
            streaming <= 1'b0;
        end else begin
            if (sending) begin
                pending <= 1'b0;
            end
            streaming <= sending && head_index != LAST_INDEX;
        end
    end

    always_comb begin
        if (head_index == 6'd0) begin
            head_addr = ADDR_POST;
        end else if (head_index == LAST_INDEX) begin
            head_addr = ADDR_ENABLE;
        end else begin
            head_addr = head_index - 6'd1;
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
            last_write  <= sending && head_index == LAST_INDEX && !reload_start;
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
        end else if (sending && !reload_start) begin
            cfg_we   <= 4'b1111;
            cfg_addr <= {2'b00, head_addr};
        end else begin
            cfg_we   <= wt_we;
            cfg_addr <= {2'b00, wt_addr};
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            cfg_wdata[s] <= sending ? head_data[s] : wt_wdata;
        end
    end

endmodule
