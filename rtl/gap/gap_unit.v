// Gap-range banks and request builder
`include "mdf_defs.vh"

module gap_unit (
    input  wire                clk,
    input  wire                rst,
    input  wire [63:0]         tick,
    input  wire [1:0]          feed_up,

    input  wire                gap_valid,
    input  wire [1:0]          gap_op,
    input  wire [4:0]          gap_ch,
    input  wire [63:0]         gap_lo,
    input  wire [63:0]         gap_hi,

    // host frames for a feed transmitter
    input  wire                htx_valid,
    output wire                htx_ready,
    input  wire [`EW_W-1:0]    htx_word,
    input  wire                htx_feed,

    // feed transmit FIFOs, index 0 feed A
    output wire [1:0]          ftx_we,
    output wire [`EW_W-1:0]    ftx_word,
    input  wire [19:0]         ftx_free,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    assign htx_ready = 1'b0;
    assign ftx_we    = 2'd0;
    assign ftx_word  = {`EW_W{1'b0}};
    assign st_valid  = 1'b0;
    assign st_id     = {`ST_W{1'b0}};
    assign st_amount = {`ST_AMT_W{1'b0}};
    assign rb_rdata  = 32'd0;
    assign rb_rack   = 1'b0;

endmodule
