// Feed port
`include "mdf_defs.vh"

module feed_port #(
    parameter FEED = 0
) (
    // receive domain, after the DDR input cells
    input  wire                clk_rx,
    input  wire                rst_rx,
    input  wire [7:0]          rx_data,
    input  wire                rx_dv,
    input  wire                rx_er,

    input  wire                clk_core,
    input  wire                rst_core,
    input  wire [15:0]         tick_gray,

    // descriptors
    output wire                desc_valid,
    input  wire                desc_ready,
    output wire [`DESC_W-1:0]  desc,

    // feed buffer read, data two cycles after the address
    input  wire                buf_rd_en,
    input  wire [8:0]          buf_rd_addr,
    output wire [127:0]        buf_rd_data,

    // frees by tag: 0 from the tracker, 1 from the replicator
    input  wire                free0_valid,
    input  wire [6:0]          free0_tag,
    input  wire                free1_valid,
    input  wire [6:0]          free1_tag,

    output wire                feed_up,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount
);

    assign desc_valid  = 1'b0;
    assign desc        = {`DESC_W{1'b0}};
    assign buf_rd_data = 128'd0;
    assign feed_up     = 1'b0;
    assign st_valid    = 1'b0;
    assign st_id       = {`ST_W{1'b0}};
    assign st_amount   = {`ST_AMT_W{1'b0}};

endmodule
