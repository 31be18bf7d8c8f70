// Statistics counters
`include "mdf_defs.vh"

module stats #(
    parameter NSRC = 7
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire [NSRC-1:0]             st_valid,
    input  wire [NSRC*`ST_W-1:0]       st_id,
    input  wire [NSRC*`ST_AMT_W-1:0]   st_amount,

    input  wire [15:0]                 rb_addr,
    input  wire [31:0]                 rb_wdata,
    input  wire                        rb_we,
    input  wire                        rb_re,
    output wire [31:0]                 rb_rdata,
    output wire                        rb_rack
);

    assign rb_rdata = 32'd0;
    assign rb_rack  = 1'b0;

endmodule
