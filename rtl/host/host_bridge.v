// USB FIFO bridge
`include "mdf_defs.vh"

module host_bridge (
    input  wire                clk_bridge,
    input  wire                rst_bridge,
    input  wire [7:0]          ft_data_in,
    output wire [7:0]          ft_data_out,
    output wire                ft_data_oe,
    input  wire                ft_rxf_n,
    input  wire                ft_txe_n,
    output wire                ft_rd_n,
    output wire                ft_wr_n,
    output wire                ft_oe_n,

    // domain reset requests, bridge domain: 0 core, 1 tx, 2 rx A, 3 rx B, 4 bridge
    output wire [4:0]          dom_reset_req,

    input  wire                clk_core,
    input  wire                rst_core,

    // register bus master
    output wire [15:0]         rb_addr,
    output wire [31:0]         rb_wdata,
    output wire                rb_we,
    output wire                rb_re,
    input  wire [31:0]         rb_rdata,
    input  wire                rb_rack,

    // host receive FIFO, core side
    input  wire                hr_we,
    input  wire [`EW_W-1:0]    hr_word,
    output wire [10:0]         hr_free,
    output wire                hr_online,

    // host frames to a feed transmitter
    output wire                htx_valid,
    input  wire                htx_ready,
    output wire [`EW_W-1:0]    htx_word,
    output wire                htx_feed,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount
);

    assign dom_reset_req = 5'd0;
    assign ft_data_out = 8'd0;
    assign ft_data_oe  = 1'b0;
    assign ft_rd_n     = 1'b1;
    assign ft_wr_n     = 1'b1;
    assign ft_oe_n     = 1'b1;
    assign rb_addr     = 16'd0;
    assign rb_wdata    = 32'd0;
    assign rb_we       = 1'b0;
    assign rb_re       = 1'b0;
    assign hr_free     = 11'd0;
    assign hr_online   = 1'b0;
    assign htx_valid   = 1'b0;
    assign htx_word    = {`EW_W{1'b0}};
    assign htx_feed    = 1'b0;
    assign st_valid    = 1'b0;
    assign st_id       = {`ST_W{1'b0}};
    assign st_amount   = {`ST_AMT_W{1'b0}};

endmodule
