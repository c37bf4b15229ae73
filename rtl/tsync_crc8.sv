// CRC-8 (polynomial 0x07) of one 32-bit word, most significant bit first.
module tsync_crc8 (
    input  logic [7:0]  crc_in,
    input  logic [31:0] data,
    output logic [7:0]  crc_out
);

    logic [7:0] crc;
    logic       feedback;

    always_comb begin
        crc = crc_in;
        feedback = 1'b0;
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            feedback = crc[7] ^ data[bit_index];
            crc = {crc[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
        end
        crc_out = crc;
    end

endmodule
