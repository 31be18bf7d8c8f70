// Channel classifier
`include "mdf_defs.vh"

module classifier (
    input  wire                clk,
    input  wire                rst,

    input  wire                da_valid,
    output wire                da_ready,
    input  wire [`DESC_W-1:0]  da,
    input  wire                db_valid,
    output wire                db_ready,
    input  wire [`DESC_W-1:0]  db,

    // tracker events
    output wire                ev_valid,
    input  wire                ev_ready,
    output wire [`EV_W-1:0]    ev,

    // host-bound frames
    output wire                host_valid,
    input  wire                host_ready,
    output wire [`FH_W-1:0]    host_fh,
    output wire [15:0]         host_arr,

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

    assign da_ready   = 1'b0;
    assign db_ready   = 1'b0;
    assign ev_valid   = 1'b0;
    assign ev         = {`EV_W{1'b0}};
    assign host_valid = 1'b0;
    assign host_fh    = {`FH_W{1'b0}};
    assign host_arr   = 16'd0;
    assign st_valid   = 1'b0;
    assign st_id      = {`ST_W{1'b0}};
    assign st_amount  = {`ST_AMT_W{1'b0}};
    assign rb_rdata   = 32'd0;
    assign rb_rack    = 1'b0;

endmodule
