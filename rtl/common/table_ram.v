// Table block RAM
module table_ram #(
    parameter WIDTH  = 36,
    parameter OUTREG = 1
) (
    input  wire             clk,
    input  wire             write,
    input  wire [8:0]       write_addr,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read,
    input  wire [8:0]       read_addr,
    output wire [WIDTH-1:0] read_data
);

    // One DP16KD in its 512 x 36 mode, written on port A and read on port B.
    // It is instantiated because yosys does not infer the output register.
    // With OUTREG set the word comes two cycles after its address, 0.7 ns
    // after the clock, instead of one cycle and 4.3 ns. A read of the word
    // that port A writes in the same cycle is not defined, so every user
    // keeps such a read away or replaces its result.
`ifdef SYNTHESIS
    localparam MODE = OUTREG ? "OUTREG" : "NOREG";

    wire [35:0] data_in = {{(36 - WIDTH){1'b0}}, write_data};
    wire [35:0] data_out;
    wire [13:0] addr_a  = {write_addr, 1'b0, {4{write}}};
    wire [13:0] addr_b  = {read_addr, 5'd0};

    DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A(MODE), .REGMODE_B(MODE),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(addr_a[13]), .ADA12(addr_a[12]), .ADA11(addr_a[11]), .ADA10(addr_a[10]),
        .ADA9(addr_a[9]), .ADA8(addr_a[8]), .ADA7(addr_a[7]), .ADA6(addr_a[6]),
        .ADA5(addr_a[5]), .ADA4(addr_a[4]), .ADA3(addr_a[3]), .ADA2(addr_a[2]),
        .ADA1(addr_a[1]), .ADA0(addr_a[0]),
        .DIA0(data_in[0]), .DIB0(data_in[18]),
        .DIA1(data_in[1]), .DIB1(data_in[19]),
        .DIA2(data_in[2]), .DIB2(data_in[20]),
        .DIA3(data_in[3]), .DIB3(data_in[21]),
        .DIA4(data_in[4]), .DIB4(data_in[22]),
        .DIA5(data_in[5]), .DIB5(data_in[23]),
        .DIA6(data_in[6]), .DIB6(data_in[24]),
        .DIA7(data_in[7]), .DIB7(data_in[25]),
        .DIA8(data_in[8]), .DIB8(data_in[26]),
        .DIA9(data_in[9]), .DIB9(data_in[27]),
        .DIA10(data_in[10]), .DIB10(data_in[28]),
        .DIA11(data_in[11]), .DIB11(data_in[29]),
        .DIA12(data_in[12]), .DIB12(data_in[30]),
        .DIA13(data_in[13]), .DIB13(data_in[31]),
        .DIA14(data_in[14]), .DIB14(data_in[32]),
        .DIA15(data_in[15]), .DIB15(data_in[33]),
        .DIA16(data_in[16]), .DIB16(data_in[34]),
        .DIA17(data_in[17]), .DIB17(data_in[35]),
        .CLKB(clk), .CEB(read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(addr_b[13]), .ADB12(addr_b[12]), .ADB11(addr_b[11]), .ADB10(addr_b[10]),
        .ADB9(addr_b[9]), .ADB8(addr_b[8]), .ADB7(addr_b[7]), .ADB6(addr_b[6]),
        .ADB5(addr_b[5]), .ADB4(addr_b[4]), .ADB3(addr_b[3]), .ADB2(addr_b[2]),
        .ADB1(addr_b[1]), .ADB0(addr_b[0]),
        .DOA0(data_out[0]), .DOB0(data_out[18]),
        .DOA1(data_out[1]), .DOB1(data_out[19]),
        .DOA2(data_out[2]), .DOB2(data_out[20]),
        .DOA3(data_out[3]), .DOB3(data_out[21]),
        .DOA4(data_out[4]), .DOB4(data_out[22]),
        .DOA5(data_out[5]), .DOB5(data_out[23]),
        .DOA6(data_out[6]), .DOB6(data_out[24]),
        .DOA7(data_out[7]), .DOB7(data_out[25]),
        .DOA8(data_out[8]), .DOB8(data_out[26]),
        .DOA9(data_out[9]), .DOB9(data_out[27]),
        .DOA10(data_out[10]), .DOB10(data_out[28]),
        .DOA11(data_out[11]), .DOB11(data_out[29]),
        .DOA12(data_out[12]), .DOB12(data_out[30]),
        .DOA13(data_out[13]), .DOB13(data_out[31]),
        .DOA14(data_out[14]), .DOB14(data_out[32]),
        .DOA15(data_out[15]), .DOB15(data_out[33]),
        .DOA16(data_out[16]), .DOB16(data_out[34]),
        .DOA17(data_out[17]), .DOB17(data_out[35])
    );

    assign read_data = data_out[WIDTH-1:0];
`else
    reg [WIDTH-1:0] memory [0:511];
    reg [WIDTH-1:0] latch, out;

    always @(posedge clk) begin
        if (write)
            memory[write_addr] <= write_data;
        if (read)
            latch <= memory[read_addr];
        out <= latch;
    end

    assign read_data = OUTREG ? out : latch;
`endif

endmodule
