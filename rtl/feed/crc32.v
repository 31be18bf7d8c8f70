// Ethernet CRC-32 byte step
module crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // reflected polynomial, data LSB first
    function [31:0] step;
        input [31:0] crc;
        input [7:0]  octet;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ octet[i]) ? 32'hEDB88320 : 32'd0);
            step = c;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
