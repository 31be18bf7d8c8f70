// Simulation models of the ECP5 pad and delay cells
`timescale 1ns/1ps

module BB (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

// Synthesis turns each BB into this cell. The yosys model tests its tristate
// input against Z, which Verilator cannot build at a top-level pin.
/* verilator lint_off UNUSEDSIGNAL */
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : input_only
            assign O = B;
        end else begin : driven
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule
/* verilator lint_on UNUSEDSIGNAL */

// The delay is left out, because the testbenches keep their pin timing far
// from every sampling edge and the routed checks time the delay.
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule
/* verilator lint_on UNUSEDPARAM */
