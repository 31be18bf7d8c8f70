// Hold buffer banks
module hold_buffer (
    input  wire         clk,

    input  wire [5:0]   wr_bank,
    input  wire [2:0]   wr_slot,
    input  wire [6:0]   wr_word,
    input  wire [127:0] wr_data,

    input  wire [5:0]   rd_bank,
    input  wire [2:0]   rd_slot,
    input  wire [6:0]   rd_word,
    output wire [127:0] rd_data
);

    wire [127:0] bank_data [0:5];

    // Six banks of eight slots, each bank eight blocks in their 1024x18
    // shape, so the read is an OR of six banks rather than twelve. Data
    // comes two cycles after the address. Reads never meet writes of the
    // same slot, because copies out of a slot wait for its hold copy to
    // finish.
    genvar b, k;
    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
            wire [143:0] write_data = {16'd0, wr_data};
            wire [143:0] read_data;

            for (k = 0; k < 8; k = k + 1) begin : block
                ram_1024x18 ram (
                    .clk(clk),
                    .write(wr_bank[b]), .write_addr({wr_slot, wr_word}), .write_data(write_data[18*k +: 18]),
                    .read_addr({rd_slot, rd_word}), .read_data(read_data[18*k +: 18])
                );
            end

            // select the bank read two cycles ago
            reg read_q, read_q2;

            always @(posedge clk) begin
                read_q  <= rd_bank[b];
                read_q2 <= read_q;
            end

            assign bank_data[b] = read_data[127:0] & {128{read_q2}};
        end
    endgenerate

    // combine banks
    reg [127:0] any_bank;
    integer     j;

    always @(*) begin
        any_bank = 128'd0;
        for (j = 0; j < 6; j = j + 1)
            any_bank = any_bank | bank_data[j];
    end

    assign rd_data = any_bank;

endmodule

// One block RAM, written on port A and read on port B
module ram_1024x18 (
    input  wire        clk,
    input  wire        write,
    input  wire [9:0]  write_addr,
    input  wire [17:0] write_data,
    input  wire [9:0]  read_addr,
    output wire [17:0] read_data
);

`ifdef SYNTHESIS
    // Instantiated with REGMODE_B set to OUTREG, which inference never
    // uses. Without it the read alone takes 4.26 ns on grade 8 and 5.05 ns
    // on grade 7.
    wire [13:0] addr_a = {write_addr, 4'b0011};
    wire [13:0] addr_b = {read_addr, 4'b0000};

    DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(addr_a[0]), .ADA1(addr_a[1]), .ADA2(addr_a[2]), .ADA3(addr_a[3]),
        .ADA4(addr_a[4]), .ADA5(addr_a[5]), .ADA6(addr_a[6]), .ADA7(addr_a[7]),
        .ADA8(addr_a[8]), .ADA9(addr_a[9]), .ADA10(addr_a[10]), .ADA11(addr_a[11]),
        .ADA12(addr_a[12]), .ADA13(addr_a[13]),
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
        .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
        .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
        .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]),
        .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(addr_b[0]), .ADB1(addr_b[1]), .ADB2(addr_b[2]), .ADB3(addr_b[3]),
        .ADB4(addr_b[4]), .ADB5(addr_b[5]), .ADB6(addr_b[6]), .ADB7(addr_b[7]),
        .ADB8(addr_b[8]), .ADB9(addr_b[9]), .ADB10(addr_b[10]), .ADB11(addr_b[11]),
        .ADB12(addr_b[12]), .ADB13(addr_b[13]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]),
        .DOB4(read_data[4]), .DOB5(read_data[5]), .DOB6(read_data[6]), .DOB7(read_data[7]),
        .DOB8(read_data[8]), .DOB9(read_data[9]), .DOB10(read_data[10]), .DOB11(read_data[11]),
        .DOB12(read_data[12]), .DOB13(read_data[13]), .DOB14(read_data[14]),
        .DOB15(read_data[15]), .DOB16(read_data[16]), .DOB17(read_data[17])
    );
`else
    (* no_rw_check *)
    reg [17:0] mem [0:1023];
    reg [17:0] latch, out;

    always @(posedge clk)
        if (write)
            mem[write_addr] <= write_data;

    always @(posedge clk) begin
        latch <= mem[read_addr];
        out   <= latch;
    end

    assign read_data = out;
`endif

endmodule
