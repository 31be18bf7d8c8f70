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
    // comes two cycles after the address, the second cycle in the block's
    // own output register. Reads never meet writes of the same slot,
    // because copies out of a slot wait for its hold copy to finish.
    genvar b, k;
    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
`ifdef SYNTHESIS
            // Instantiated with REGMODE_B set to OUTREG, which inference
            // never uses. Without it the read alone takes 4.26 ns on grade 8
            // and 5.05 ns on grade 7.
            wire [143:0] q_out;
            wire [143:0] wide_data = {16'd0, wr_data};

            for (k = 0; k < 8; k = k + 1) begin : block
                wire [17:0] write_data = wide_data[18*k +: 18];
                wire [13:0] write_addr = {wr_slot, wr_word, 4'b0011};
                wire [13:0] read_addr  = {rd_slot, rd_word, 4'b0000};

                DP16KD #(
                    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) ram (
                    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_bank[b]), .RSTA(1'b0),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .ADA0(write_addr[0]), .ADA1(write_addr[1]), .ADA2(write_addr[2]), .ADA3(write_addr[3]),
                    .ADA4(write_addr[4]), .ADA5(write_addr[5]), .ADA6(write_addr[6]), .ADA7(write_addr[7]),
                    .ADA8(write_addr[8]), .ADA9(write_addr[9]), .ADA10(write_addr[10]),
                    .ADA11(write_addr[11]), .ADA12(write_addr[12]), .ADA13(write_addr[13]),
                    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
                    .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
                    .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]),
                    .DIA11(write_data[11]), .DIA12(write_data[12]), .DIA13(write_data[13]),
                    .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]),
                    .DIA17(write_data[17]),
                    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .ADB0(read_addr[0]), .ADB1(read_addr[1]), .ADB2(read_addr[2]), .ADB3(read_addr[3]),
                    .ADB4(read_addr[4]), .ADB5(read_addr[5]), .ADB6(read_addr[6]), .ADB7(read_addr[7]),
                    .ADB8(read_addr[8]), .ADB9(read_addr[9]), .ADB10(read_addr[10]),
                    .ADB11(read_addr[11]), .ADB12(read_addr[12]), .ADB13(read_addr[13]),
                    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
                    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
                    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                    .DOB0(q_out[18*k + 0]), .DOB1(q_out[18*k + 1]), .DOB2(q_out[18*k + 2]),
                    .DOB3(q_out[18*k + 3]), .DOB4(q_out[18*k + 4]), .DOB5(q_out[18*k + 5]),
                    .DOB6(q_out[18*k + 6]), .DOB7(q_out[18*k + 7]), .DOB8(q_out[18*k + 8]),
                    .DOB9(q_out[18*k + 9]), .DOB10(q_out[18*k + 10]), .DOB11(q_out[18*k + 11]),
                    .DOB12(q_out[18*k + 12]), .DOB13(q_out[18*k + 13]), .DOB14(q_out[18*k + 14]),
                    .DOB15(q_out[18*k + 15]), .DOB16(q_out[18*k + 16]), .DOB17(q_out[18*k + 17])
                );
            end
`else
            (* no_rw_check *)
            reg [127:0] mem [0:1023];
            reg [127:0] q, q_out;

            always @(posedge clk)
                if (wr_bank[b])
                    mem[{wr_slot, wr_word}] <= wr_data;

            always @(posedge clk) begin
                q     <= mem[{rd_slot, rd_word}];
                q_out <= q;
            end
`endif

            // select the bank read two cycles ago
            reg read_q, read_q2;

            always @(posedge clk) begin
                read_q  <= rd_bank[b];
                read_q2 <= read_q;
            end

            assign bank_data[b] = q_out[127:0] & {128{read_q2}};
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
