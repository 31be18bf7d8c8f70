// Subscriber port
`include "mdf_defs.vh"

module sub_port #(
    parameter PORT    = 0,
    parameter REWRITE = 1
) (
    input  wire                clk_core,
    input  wire                rst_core,
    input  wire                wr_en,
    input  wire [`EW_W-1:0]    wr_word,
    output wire [9:0]          wr_free,
    output wire                idle,

    input  wire                clk_tx,
    input  wire                rst_tx,
    input  wire [15:0]         tick_gray,
    output wire [7:0]          txd,
    output wire                tx_en,
    output wire                tx_er,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    assign wr_free  = 10'd0;
    assign idle     = 1'b0;
    assign txd      = 8'd0;
    assign tx_en    = 1'b0;
    assign tx_er    = 1'b0;
    assign rb_rdata = 32'd0;
    assign rb_rack  = 1'b0;

endmodule
