// Asynchronous FIFO with reset handshake
module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk_w,
    input  wire                  rst_w,
    input  wire                  w_en,
    input  wire [WIDTH-1:0]      w_data,
    output wire                  w_full,
    output wire [DEPTH_LOG2:0]   w_free,
    output wire                  w_ready,

    input  wire                  clk_r,
    input  wire                  rst_r,
    input  wire                  r_en,
    output wire [WIDTH-1:0]      r_data,
    output wire                  r_empty,
    output wire                  r_ready
);

    assign w_full  = 1'b1;
    assign w_free  = {(DEPTH_LOG2+1){1'b0}};
    assign w_ready = 1'b0;
    assign r_data  = {WIDTH{1'b0}};
    assign r_empty = 1'b1;
    assign r_ready = 1'b0;

endmodule
