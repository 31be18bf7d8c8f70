// Simulation models of the ECP5 cells used at the pins
`timescale 1ns/1ps

// Q0 is the bit of a rising edge and Q1 the bit of the falling edge after it,
// both given out at the next rising edge
module IDDRX1F (input wire D, input wire SCLK, input wire RST, output reg Q0, output reg Q1);
    reg rise;
    reg fall;
    always @(posedge SCLK) rise <= D;
    always @(negedge SCLK) fall <= D;
    always @(posedge SCLK) begin
        Q0 <= rise;
        Q1 <= fall;
    end
endmodule

module ODDRX1F (input wire SCLK, input wire RST, input wire D0, input wire D1, output wire Q);
    reg d0_q, d1_q;
    always @(posedge SCLK) begin
        d0_q <= D0;
        d1_q <= D1;
    end
    assign Q = SCLK ? d0_q : d1_q;
endmodule

module DCCA (input wire CLKI, input wire CE, output wire CLKO);
    assign CLKO = CLKI & CE;
endmodule

// Clocks of the transmit PLL at 125 MHz with CLKOS 2 ns late
module EHXPLLL #(
    parameter CLKI_DIV = 1, parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8, parameter CLKOS_DIV = 8, parameter CLKOS2_DIV = 8, parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0, parameter CLKOS_CPHASE = 0, parameter CLKOS2_CPHASE = 0, parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0, parameter CLKOS_FPHASE = 0, parameter CLKOS2_FPHASE = 0, parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP", parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED",
    parameter STDBY_ENABLE = "DISABLED", parameter DPHASE_SOURCE = "DISABLED",
    parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD"
) (
    input wire CLKI, input wire CLKFB, input wire RST, input wire STDBY, input wire PHASESEL0, input wire PHASESEL1,
    input wire PHASEDIR, input wire PHASESTEP, input wire PHASELOADREG, input wire PLLWAKESYNC,
    input wire ENCLKOP, input wire ENCLKOS, input wire ENCLKOS2, input wire ENCLKOS3,
    output reg CLKOP, output reg CLKOS, output reg CLKOS2, output wire CLKOS3, output wire CLKINTFB,
    output reg LOCK, output wire INTLOCK, output wire REFCLK
);
    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        LOCK = 1'b0;
        #1000 LOCK = 1'b1;
    end
    always #4 CLKOP = ~CLKOP;
    always @(CLKOP) CLKOS <= #2 CLKOP;
    always @(CLKOP) CLKOS2 <= #0.5 CLKOP;
    assign CLKOS3 = 1'b0;
    assign CLKINTFB = 1'b0;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
endmodule
