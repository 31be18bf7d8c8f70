// Hold slot pool
module slot_pool (
    input  wire       clk,
    input  wire       rst,

    output wire       avail0,
    output wire [5:0] slot0,
    input  wire       take0,

    output wire       avail1,
    output wire [5:0] slot1,
    input  wire       take1,

    input  wire       free_valid,
    input  wire [5:0] free_slot
);

    assign avail0 = 1'b0;
    assign slot0  = 6'd0;
    assign avail1 = 1'b0;
    assign slot1  = 6'd0;

endmodule
