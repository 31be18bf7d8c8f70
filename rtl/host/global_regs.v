// Global registers, time base and MDIO
`include "mdf_defs.vh"

module global_regs (
    input  wire                clk,
    input  wire                rst,

    input  wire                pps,
    output wire [63:0]         tick,
    output wire [15:0]         tick_gray,

    input  wire [1:0]          feed_up,
    input  wire                pll_locked,
    input  wire [31:0]         sess_flag,
    output wire                host_enable,

    output wire                mdc,
    output wire                mdio_out,
    output wire                mdio_oe,
    input  wire                mdio_in,
    output wire [4:0]          phy_reset,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    assign tick          = 64'd0;
    assign tick_gray     = 16'd0;
    assign host_enable   = 1'b0;
    assign mdc           = 1'b0;
    assign mdio_out      = 1'b0;
    assign mdio_oe       = 1'b0;
    assign phy_reset     = 5'h1F;
    assign rb_rdata      = 32'd0;
    assign rb_rack       = 1'b0;

endmodule
