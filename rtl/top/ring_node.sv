// ============================================================================
// ring_node.sv: register ring frame node on the ring clock
// ============================================================================

module ring_node (
    input  logic        clk,
    input  logic        rst_n,

    // Ring ports
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // Access request, held while req is high
    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,

    // Response, held by the core while ack is high
    input  logic        ack,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error,

    output logic        dropped
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        SEND
    } state_t;

    state_t     state;
    logic [7:0] in_data_q;
    logic       in_valid_q;
    logic [2:0] rx_count;
    logic       rx_keep;
    logic [2:0] tx_count;
    logic [7:0] frame [8];

    logic [1:0] frame_op;
    logic       frame_done;
    logic [3:0] frame_hop;
    logic       frame_access;
    logic       frame_mine;
    logic       store_byte;
    logic       frame_complete;
    logic       response;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data_q  <= '0;
            in_valid_q <= 1'b0;
        end else begin
            in_data_q  <= ring_in_data;
            in_valid_q <= ring_in_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Frame fields
    // ------------------------------------------------------------------------

    assign frame_op     = frame[0][7:6];
    assign frame_done   = frame[0][5];
    assign frame_hop    = frame[0][3:0];
    assign frame_access = (frame_op == OP_WRITE || frame_op == OP_READ) && !frame_done;
    assign frame_mine   = frame_access && frame_hop == 4'd0;

    assign req_write = frame_op == OP_WRITE;
    assign req_addr  = {frame[1], frame[2]};
    assign req_wdata = {frame[3], frame[4], frame[5], frame[6]};

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    // A frame is kept only if its first byte finds the node idle. The byte
    // count restarts whenever valid is low, so a frame cut short is lost.
    assign store_byte     = in_valid_q && state == IDLE && (rx_count == 3'd0 || rx_keep);
    assign frame_complete = store_byte && rx_count == 3'd7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_count <= '0;
            rx_keep  <= 1'b0;
            dropped  <= 1'b0;
        end else if (!in_valid_q) begin
            rx_count <= '0;
        end else begin
            rx_count <= rx_count + 3'd1;
            if (rx_count == 3'd0) begin
                rx_keep <= state == IDLE;
            end
            if (rx_count == 3'd0 && state != IDLE) begin
                dropped <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame store
    // ------------------------------------------------------------------------

    assign response = state == REQUEST && req && ack;

    always_ff @(posedge clk) begin
        if (store_byte) begin
            frame[rx_count] <= in_data_q;
        end

        // Hop count of a frame passing through
        if (frame_complete && frame_access && !frame_mine) begin
            frame[0][3:0] <= frame_hop - 4'd1;
        end

        // Done, error and read data of an executed frame. A read of an
        // unmapped address returns the frame's own data.
        if (response) begin
            frame[0][5] <= 1'b1;
            frame[0][4] <= rsp_error;
        end
        if (response && !req_write && !rsp_error) begin
            frame[3] <= rsp_rdata[31:24];
            frame[4] <= rsp_rdata[23:16];
            frame[5] <= rsp_rdata[15:8];
            frame[6] <= rsp_rdata[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Node sequence and core handshake
    // ------------------------------------------------------------------------

    // The request is raised only once ack is low, because a ring reset can
    // leave the core still acknowledging the access that was cut off.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            req      <= 1'b0;
            tx_count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    tx_count <= '0;
                    if (frame_complete && frame_mine) begin
                        state <= REQUEST;
                    end else if (frame_complete) begin
                        state <= SEND;
                    end
                end

                REQUEST: begin
                    if (!req && !ack) begin
                        req <= 1'b1;
                    end
                    if (response) begin
                        req   <= 1'b0;
                        state <= SEND;
                    end
                end

                SEND: begin
                    tx_count <= tx_count + 3'd1;
                    if (tx_count == 3'd7) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data  <= '0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_data  <= state == SEND ? frame[tx_count] : 8'h00;
            ring_out_valid <= state == SEND;
        end
    end

endmodule
