// DP16KD model testbench
`timescale 1ns/1ps

module dp16kd_tb;

    reg clk = 0;
    always #4 clk = ~clk;

    integer checks = 0;
    integer errors = 0;
    integer plant = 0;

    task check(input [35:0] seen, input [35:0] want, input [127:0] what);
        begin
            checks = checks + 1;
            if (seen !== want) begin
                errors = errors + 1;
                if (errors <= 8)
                    $display("dp16kd_tb: ERROR %0s read %h, expected %h at %0t", what, seen, want, $time);
            end
        end
    endtask

    // 36-bit pseudo dual port, as yosys maps a 512 x 36 memory
    reg  [35:0] wide_in = 0;
    reg  [8:0]  wide_waddr = 0, wide_raddr = 0;
    reg  [3:0]  wide_be = 0;
    reg         wide_ce = 0;
    wire [35:0] wide_out;

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) wide (
        .CLKA(clk), .CEA(wide_ce), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wide_waddr[8]), .ADA12(wide_waddr[7]), .ADA11(wide_waddr[6]), .ADA10(wide_waddr[5]),
        .ADA9(wide_waddr[4]), .ADA8(wide_waddr[3]), .ADA7(wide_waddr[2]), .ADA6(wide_waddr[1]),
        .ADA5(wide_waddr[0]), .ADA4(1'b0), .ADA3(wide_be[3]), .ADA2(wide_be[2]), .ADA1(wide_be[1]),
        .ADA0(wide_be[0]),
        .DIA17(wide_in[17]), .DIA16(wide_in[16]), .DIA15(wide_in[15]), .DIA14(wide_in[14]), .DIA13(wide_in[13]),
        .DIA12(wide_in[12]), .DIA11(wide_in[11]), .DIA10(wide_in[10]), .DIA9(wide_in[9]), .DIA8(wide_in[8]),
        .DIA7(wide_in[7]), .DIA6(wide_in[6]), .DIA5(wide_in[5]), .DIA4(wide_in[4]), .DIA3(wide_in[3]),
        .DIA2(wide_in[2]), .DIA1(wide_in[1]), .DIA0(wide_in[0]),
        .DIB17(wide_in[35]), .DIB16(wide_in[34]), .DIB15(wide_in[33]), .DIB14(wide_in[32]), .DIB13(wide_in[31]),
        .DIB12(wide_in[30]), .DIB11(wide_in[29]), .DIB10(wide_in[28]), .DIB9(wide_in[27]), .DIB8(wide_in[26]),
        .DIB7(wide_in[25]), .DIB6(wide_in[24]), .DIB5(wide_in[23]), .DIB4(wide_in[22]), .DIB3(wide_in[21]),
        .DIB2(wide_in[20]), .DIB1(wide_in[19]), .DIB0(wide_in[18]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(wide_raddr[8]), .ADB12(wide_raddr[7]), .ADB11(wide_raddr[6]), .ADB10(wide_raddr[5]),
        .ADB9(wide_raddr[4]), .ADB8(wide_raddr[3]), .ADB7(wide_raddr[2]), .ADB6(wide_raddr[1]),
        .ADB5(wide_raddr[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
        .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
        .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]), .DOA5(wide_out[5]),
        .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]), .DOA1(wide_out[1]), .DOA0(wide_out[0]),
        .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
        .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
        .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]), .DOB5(wide_out[23]),
        .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]), .DOB1(wide_out[19]), .DOB0(wide_out[18])
    );

    // the same with the output register of the read port
    wire [35:0] registered_out;

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) wide_registered (
        .CLKA(clk), .CEA(wide_ce), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wide_waddr[8]), .ADA12(wide_waddr[7]), .ADA11(wide_waddr[6]), .ADA10(wide_waddr[5]),
        .ADA9(wide_waddr[4]), .ADA8(wide_waddr[3]), .ADA7(wide_waddr[2]), .ADA6(wide_waddr[1]),
        .ADA5(wide_waddr[0]), .ADA4(1'b0), .ADA3(wide_be[3]), .ADA2(wide_be[2]), .ADA1(wide_be[1]),
        .ADA0(wide_be[0]),
        .DIA17(wide_in[17]), .DIA16(wide_in[16]), .DIA15(wide_in[15]), .DIA14(wide_in[14]), .DIA13(wide_in[13]),
        .DIA12(wide_in[12]), .DIA11(wide_in[11]), .DIA10(wide_in[10]), .DIA9(wide_in[9]), .DIA8(wide_in[8]),
        .DIA7(wide_in[7]), .DIA6(wide_in[6]), .DIA5(wide_in[5]), .DIA4(wide_in[4]), .DIA3(wide_in[3]),
        .DIA2(wide_in[2]), .DIA1(wide_in[1]), .DIA0(wide_in[0]),
        .DIB17(wide_in[35]), .DIB16(wide_in[34]), .DIB15(wide_in[33]), .DIB14(wide_in[32]), .DIB13(wide_in[31]),
        .DIB12(wide_in[30]), .DIB11(wide_in[29]), .DIB10(wide_in[28]), .DIB9(wide_in[27]), .DIB8(wide_in[26]),
        .DIB7(wide_in[25]), .DIB6(wide_in[24]), .DIB5(wide_in[23]), .DIB4(wide_in[22]), .DIB3(wide_in[21]),
        .DIB2(wide_in[20]), .DIB1(wide_in[19]), .DIB0(wide_in[18]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(wide_raddr[8]), .ADB12(wide_raddr[7]), .ADB11(wide_raddr[6]), .ADB10(wide_raddr[5]),
        .ADB9(wide_raddr[4]), .ADB8(wide_raddr[3]), .ADB7(wide_raddr[2]), .ADB6(wide_raddr[1]),
        .ADB5(wide_raddr[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOA17(registered_out[17]), .DOA16(registered_out[16]), .DOA15(registered_out[15]), .DOA14(registered_out[14]),
        .DOA13(registered_out[13]), .DOA12(registered_out[12]), .DOA11(registered_out[11]), .DOA10(registered_out[10]),
        .DOA9(registered_out[9]), .DOA8(registered_out[8]), .DOA7(registered_out[7]), .DOA6(registered_out[6]), .DOA5(registered_out[5]),
        .DOA4(registered_out[4]), .DOA3(registered_out[3]), .DOA2(registered_out[2]), .DOA1(registered_out[1]), .DOA0(registered_out[0]),
        .DOB17(registered_out[35]), .DOB16(registered_out[34]), .DOB15(registered_out[33]), .DOB14(registered_out[32]),
        .DOB13(registered_out[31]), .DOB12(registered_out[30]), .DOB11(registered_out[29]), .DOB10(registered_out[28]),
        .DOB9(registered_out[27]), .DOB8(registered_out[26]), .DOB7(registered_out[25]), .DOB6(registered_out[24]), .DOB5(registered_out[23]),
        .DOB4(registered_out[22]), .DOB3(registered_out[21]), .DOB2(registered_out[20]), .DOB1(registered_out[19]), .DOB0(registered_out[18])
    );

    // 18-bit true dual port, port A NORMAL and port B WRITETHROUGH
    reg  [17:0] a_in = 0, b_in = 0;
    reg  [9:0]  a_addr = 0, b_addr = 0;
    reg  [1:0]  a_be = 0, b_be = 0;
    reg         a_we = 0, b_we = 0, a_rst = 0;
    wire [17:0] a_out, b_out;

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"),
             .INITVAL_00({16{20'h0_0000}} | 320'h3_FFFF)) narrow (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_we), .RSTA(a_rst), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(a_addr[9]), .ADA12(a_addr[8]), .ADA11(a_addr[7]), .ADA10(a_addr[6]), .ADA9(a_addr[5]),
        .ADA8(a_addr[4]), .ADA7(a_addr[3]), .ADA6(a_addr[2]), .ADA5(a_addr[1]), .ADA4(a_addr[0]),
        .ADA3(1'b0), .ADA2(1'b0), .ADA1(a_be[1]), .ADA0(a_be[0]),
        .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]),
        .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]),
        .DIA7(a_in[7]), .DIA6(a_in[6]), .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]),
        .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(b_we), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(b_addr[9]), .ADB12(b_addr[8]), .ADB11(b_addr[7]), .ADB10(b_addr[6]), .ADB9(b_addr[5]),
        .ADB8(b_addr[4]), .ADB7(b_addr[3]), .ADB6(b_addr[2]), .ADB5(b_addr[1]), .ADB4(b_addr[0]),
        .ADB3(1'b0), .ADB2(1'b0), .ADB1(b_be[1]), .ADB0(b_be[0]),
        .DIB17(b_in[17]), .DIB16(b_in[16]), .DIB15(b_in[15]), .DIB14(b_in[14]), .DIB13(b_in[13]),
        .DIB12(b_in[12]), .DIB11(b_in[11]), .DIB10(b_in[10]), .DIB9(b_in[9]), .DIB8(b_in[8]),
        .DIB7(b_in[7]), .DIB6(b_in[6]), .DIB5(b_in[5]), .DIB4(b_in[4]), .DIB3(b_in[3]),
        .DIB2(b_in[2]), .DIB1(b_in[1]), .DIB0(b_in[0]),
        .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
        .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]),
        .DOA7(a_out[7]), .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]),
        .DOA2(a_out[2]), .DOA1(a_out[1]), .DOA0(a_out[0]),
        .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
        .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]),
        .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]),
        .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
    );

    reg [35:0] wide_ref [0:511];
    reg [17:0] narrow_ref [0:1023];
    reg [17:0] held;
    integer i;

    initial begin
        if ($test$plusargs("plant"))
            plant = 1;
        for (i = 0; i < 512; i = i + 1)
            wide_ref[i] = 36'd0;
        for (i = 0; i < 1024; i = i + 1)
            narrow_ref[i] = i == 0 ? 18'h3FFFF : 18'd0;

        // fill the wide memory with random byte enables
        $display("dp16kd_tb: 36-bit writes with byte enables");
        for (i = 0; i < 2000; i = i + 1) begin
            @(negedge clk);
            wide_ce    = 1;
            wide_waddr = $random;
            wide_be    = $random;
            wide_in    = {$random, $random};
            if (wide_be[0]) wide_ref[wide_waddr][8:0]   = wide_in[8:0];
            if (wide_be[1]) wide_ref[wide_waddr][17:9]  = wide_in[17:9];
            if (wide_be[2]) wide_ref[wide_waddr][26:18] = wide_in[26:18];
            if (wide_be[3]) wide_ref[wide_waddr][35:27] = wide_in[35:27];
        end
        @(negedge clk);
        wide_ce = 0;
        if (plant)
            wide_ref[5] = ~wide_ref[5];

        // read every wide word back
        $display("dp16kd_tb: 36-bit reads");
        for (i = 0; i < 512; i = i + 1) begin
            @(negedge clk);
            wide_raddr = i;
            @(negedge clk);
            check(wide_out, wide_ref[i], "wide read");
        end

        // read again through the output register, one cycle later
        $display("dp16kd_tb: 36-bit reads through the output register");
        for (i = 0; i < 512; i = i + 1) begin
            @(negedge clk);
            wide_raddr = i;
            @(negedge clk);
            held = registered_out[17:0];
            @(negedge clk);
            check(registered_out, wide_ref[i], "registered read");
            check({18'd0, held}, {18'd0, wide_ref[(i + 511) % 512][17:0]}, "registered read one cycle early");
        end

        // initial value, then writes on both narrow ports
        $display("dp16kd_tb: 18-bit initial value, write modes and reset");
        @(negedge clk);
        a_addr = 0;
        @(negedge clk);
        check(a_out, narrow_ref[0], "INITVAL");
        for (i = 0; i < 1000; i = i + 1) begin
            @(negedge clk);
            a_we = 1;
            a_addr = $random;
            a_be = $random;
            a_in = $random;
            b_we = 1;
            b_addr = a_addr ^ 10'd1;
            b_be = 2'b11;
            b_in = $random;
            held = a_out;
            @(negedge clk);
            check(a_out, held, "NORMAL write keeps DO");
            check(b_out, b_in, "WRITETHROUGH write shows DI");
            if (a_be[0]) narrow_ref[a_addr][8:0]  = a_in[8:0];
            if (a_be[1]) narrow_ref[a_addr][17:9] = a_in[17:9];
            narrow_ref[b_addr] = b_in;
        end
        a_we = 0;
        b_we = 0;
        for (i = 0; i < 1024; i = i + 1) begin
            @(negedge clk);
            a_addr = i;
            b_addr = 1023 - i;
            @(negedge clk);
            check(a_out, narrow_ref[i], "port A read");
            check(b_out, narrow_ref[1023 - i], "port B read");
        end
        @(negedge clk);
        a_rst = 1;
        @(negedge clk);
        a_rst = 0;
        check(a_out, 18'd0, "read reset");

        if (errors == 0)
            $display("dp16kd_tb: PASS %0d checks", checks);
        else
            $display("dp16kd_tb: FAIL %0d of %0d checks", errors, checks);
        $finish;
    end

endmodule
