// ============================================================================
// link_crc.sv: CRC-8 (0x07) update by one byte
// ============================================================================

module link_crc (
    input  logic [7:0] crc_in,
    input  logic [7:0] data,
    output logic [7:0] crc_out
);

    localparam logic [7:0] POLY = 8'h07;

    // Most significant bit first, no reflection
    always_comb begin
        crc_out = crc_in;
        for (int i = 7; i >= 0; i--) begin
            if (crc_out[7] ^ data[i]) begin
                crc_out = {crc_out[6:0], 1'b0} ^ POLY;
            end else begin
                crc_out = {crc_out[6:0], 1'b0};
            end
        end
    end

endmodule
