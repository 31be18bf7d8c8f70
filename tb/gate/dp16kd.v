// DP16KD block RAM model
`timescale 1ns/1ps

// The array is 1024 words of 18 bits. A 9-bit port addresses one half of a
// word, an 18-bit port a word and a 36-bit port an even and odd word pair,
// which is the layout that the yosys INIT slicing assumes. Ports of 1, 2 and
// 4 bits and output registers are not modelled and stop the simulation.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h0; parameter INITVAL_01 = 320'h0; parameter INITVAL_02 = 320'h0; parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0; parameter INITVAL_05 = 320'h0; parameter INITVAL_06 = 320'h0; parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0; parameter INITVAL_09 = 320'h0; parameter INITVAL_0A = 320'h0; parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0; parameter INITVAL_0D = 320'h0; parameter INITVAL_0E = 320'h0; parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0; parameter INITVAL_11 = 320'h0; parameter INITVAL_12 = 320'h0; parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0; parameter INITVAL_15 = 320'h0; parameter INITVAL_16 = 320'h0; parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0; parameter INITVAL_19 = 320'h0; parameter INITVAL_1A = 320'h0; parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0; parameter INITVAL_1D = 320'h0; parameter INITVAL_1E = 320'h0; parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0; parameter INITVAL_21 = 320'h0; parameter INITVAL_22 = 320'h0; parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0; parameter INITVAL_25 = 320'h0; parameter INITVAL_26 = 320'h0; parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0; parameter INITVAL_29 = 320'h0; parameter INITVAL_2A = 320'h0; parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0; parameter INITVAL_2D = 320'h0; parameter INITVAL_2E = 320'h0; parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0; parameter INITVAL_31 = 320'h0; parameter INITVAL_32 = 320'h0; parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0; parameter INITVAL_35 = 320'h0; parameter INITVAL_36 = 320'h0; parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0; parameter INITVAL_39 = 320'h0; parameter INITVAL_3A = 320'h0; parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0; parameter INITVAL_3D = 320'h0; parameter INITVAL_3E = 320'h0; parameter INITVAL_3F = 320'h0;

    localparam [64*320-1:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] words [0:1023];

    // load the initial contents, 18 bits in every 20
    integer n;
    initial begin
        for (n = 0; n < 1024; n = n + 1)
            words[n] = INIT_ALL[n*20 +: 18];
    end

    // refuse what the model does not cover
    initial begin
        if (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9 || DATA_WIDTH_A == 36 && DATA_WIDTH_B < 18) begin
            $display("DP16KD: ERROR %m data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $fatal(1);
        end
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" && (REGMODE_B != "OUTREG" || DATA_WIDTH_B == 36)) begin
            $display("DP16KD: ERROR %m output registers are modelled on port B alone, below 36 bits");
            $fatal(1);
        end
    end

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                          ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                          ADB4, ADB3, ADB2, ADB1, ADB0};

    // chip selects against their decode strings ("0bXYZ")
    function selected(input [39:0] decode, input [2:0] cs);
        selected = cs == {decode[16], decode[8], decode[0]};
    endfunction

    wire select_a = selected(CSDECODE_A, {CSA2, CSA1, CSA0});
    wire select_b = selected(CSDECODE_B, {CSB2, CSB1, CSB0});

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [17:0] out_wide = 18'd0;

    wire [9:0] word_a = addr_a[13:4];
    wire [9:0] word_b = addr_b[13:4];
    wire [9:0] even_a = {addr_a[13:5], 1'b0};
    wire [9:0] even_b = {addr_b[13:5], 1'b0};

    // port A writes, or the write half of the 36-bit mode
    always @(posedge clock_a) begin
        if (CEA && select_a && WEA) begin
            if (DATA_WIDTH_A == 36) begin
                if (ADA0) words[even_a][8:0]      <= data_a[8:0];
                if (ADA1) words[even_a][17:9]     <= data_a[17:9];
                if (ADA2) words[even_a + 1][8:0]  <= data_b[8:0];
                if (ADA3) words[even_a + 1][17:9] <= data_b[17:9];
            end else if (DATA_WIDTH_A == 18) begin
                if (ADA0) words[word_a][8:0]  <= data_a[8:0];
                if (ADA1) words[word_a][17:9] <= data_a[17:9];
            end else begin
                words[word_a][addr_a[3]*9 +: 9] <= data_a[8:0];
            end
            if (RSTA && RESETMODE == "SYNC" && DATA_WIDTH_A != 36)
                $display("DP16KD: ERROR %m write during read reset at %0t is not modelled", $time);
        end
    end

    // port B writes
    always @(posedge clock_b) begin
        if (CEB && select_b && WEB) begin
            if (DATA_WIDTH_B == 36) begin
                $display("DP16KD: ERROR %m write on the read port of the 36-bit mode at %0t", $time);
            end else if (DATA_WIDTH_B == 18) begin
                if (ADB0) words[word_b][8:0]  <= data_b[8:0];
                if (ADB1) words[word_b][17:9] <= data_b[17:9];
            end else begin
                words[word_b][addr_b[3]*9 +: 9] <= data_b[8:0];
            end
            if (RSTB && RESETMODE == "SYNC")
                $display("DP16KD: ERROR %m write during read reset at %0t is not modelled", $time);
        end
    end

    // read data before the write, and as written
    wire [17:0] stored_a  = DATA_WIDTH_A == 9 ? {9'd0, words[word_a][addr_a[3]*9 +: 9]} : words[word_a];
    wire [17:0] stored_b  = DATA_WIDTH_B == 9 ? {9'd0, words[word_b][addr_b[3]*9 +: 9]} : words[word_b];
    wire [17:0] written_a = DATA_WIDTH_A == 9 ? {9'd0, data_a[8:0]} :
                            {ADA1 ? data_a[17:9] : words[word_a][17:9], ADA0 ? data_a[8:0] : words[word_a][8:0]};
    wire [17:0] written_b = DATA_WIDTH_B == 9 ? {9'd0, data_b[8:0]} :
                            {ADB1 ? data_b[17:9] : words[word_b][17:9], ADB0 ? data_b[8:0] : words[word_b][8:0]};

    // Clear the outputs at once in the asynchronous reset mode and on the
    // clock edge in the synchronous one, in both cases whatever CE is.
    wire clear_a = RESETMODE == "ASYNC" && RSTA;
    wire clear_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clock_a or posedge clear_a) begin
        if (clear_a || RSTA)
            out_a <= 18'd0;
        else if (CEA && select_a && DATA_WIDTH_A != 36) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                out_a <= stored_a;
            else if (WRITEMODE_A == "WRITETHROUGH")
                out_a <= written_a;
        end
    end

    always @(posedge clock_b or posedge clear_b) begin
        if (clear_b || RSTB) begin
            out_b    <= 18'd0;
            out_wide <= 18'd0;
        end else if (CEB && select_b) begin
            if (DATA_WIDTH_B == 36) begin
                out_wide <= words[even_b];
                out_b    <= words[even_b + 1];
            end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                out_b <= stored_b;
            else if (WRITEMODE_B == "WRITETHROUGH")
                out_b <= written_b;
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_wide : out_a;
    // output register of port B, cleared by its reset like the latch
    reg [17:0] out_b_reg = 18'd0;

    always @(posedge clock_b or posedge clear_b) begin
        if (clear_b || RSTB)
            out_b_reg <= 18'd0;
        else if (OCEB)
            out_b_reg <= out_b;
    end

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b_reg : out_b;

endmodule
