// Sequence tracker and window arbiter
`include "mdf_defs.vh"

module tracker (
    input  wire                clk,
    input  wire                rst,
    input  wire [63:0]         tick,
    input  wire [1:0]          feed_up,

    input  wire                ev_valid,
    output wire                ev_ready,
    input  wire [`EV_W-1:0]    ev,

    // slot pool, allocation port 0
    input  wire                slot_avail,
    input  wire [5:0]          slot_id,
    output wire                slot_take,

    // hold copies
    output wire                hold_valid,
    output wire [`FH_W-1:0]    hold_fh,
    output wire [5:0]          hold_slot,

    // dispatch
    output wire                disp_valid,
    output wire [`FH_W-1:0]    disp_fh,
    output wire [4:0]          disp_ch,
    output wire                disp_rel,
    output wire                disp_drop,
    output wire [15:0]         disp_arr,

    // feed buffer frees
    output wire                free_valid,
    output wire                free_feed,
    output wire [6:0]          free_tag,

    // gap operations
    output wire                gap_valid,
    output wire [1:0]          gap_op,
    output wire [4:0]          gap_ch,
    output wire [63:0]         gap_lo,
    output wire [63:0]         gap_hi,

    output wire [31:0]         sess_flag,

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

    assign ev_ready   = 1'b0;
    assign slot_take  = 1'b0;
    assign hold_valid = 1'b0;
    assign hold_fh    = {`FH_W{1'b0}};
    assign hold_slot  = 6'd0;
    assign disp_valid = 1'b0;
    assign disp_fh    = {`FH_W{1'b0}};
    assign disp_ch    = 5'd0;
    assign disp_rel   = 1'b0;
    assign disp_drop  = 1'b0;
    assign disp_arr   = 16'd0;
    assign free_valid = 1'b0;
    assign free_feed  = 1'b0;
    assign free_tag   = 7'd0;
    assign gap_valid  = 1'b0;
    assign gap_op     = 2'd0;
    assign gap_ch     = 5'd0;
    assign gap_lo     = 64'd0;
    assign gap_hi     = 64'd0;
    assign sess_flag  = 32'd0;
    assign st_valid   = 1'b0;
    assign st_id      = {`ST_W{1'b0}};
    assign st_amount  = {`ST_AMT_W{1'b0}};
    assign rb_rdata   = 32'd0;
    assign rb_rack    = 1'b0;

endmodule
