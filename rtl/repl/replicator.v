// Replicator and copy bus
`include "mdf_defs.vh"

module replicator (
    input  wire                clk,
    input  wire                rst,

    // dispatch from the tracker
    input  wire                disp_valid,
    input  wire [`FH_W-1:0]    disp_fh,
    input  wire [4:0]          disp_ch,
    input  wire                disp_rel,
    input  wire                disp_drop,
    input  wire [15:0]         disp_arr,

    // hold copies from the tracker
    input  wire                hold_valid,
    input  wire [`FH_W-1:0]    hold_fh,
    input  wire [5:0]          hold_slot,

    // host-bound frames from the classifier
    input  wire                host_valid,
    output wire                host_ready,
    input  wire [`FH_W-1:0]    host_fh,
    input  wire [15:0]         host_arr,

    // feed buffers
    output wire                fa_rd_en,
    output wire [8:0]          fa_rd_addr,
    input  wire [127:0]        fa_rd_data,
    output wire                fb_rd_en,
    output wire [8:0]          fb_rd_addr,
    input  wire [127:0]        fb_rd_data,
    output wire                fa_free_valid,
    output wire [6:0]          fa_free_tag,
    output wire                fb_free_valid,
    output wire [6:0]          fb_free_tag,

    // slot pool, allocation port 1 and frees
    input  wire                slot_avail,
    input  wire [5:0]          slot_id,
    output wire                slot_take,
    output wire                slot_free_valid,
    output wire [5:0]          slot_free_id,

    // egress FIFOs
    output wire [`NPORT-1:0]   eg_we,
    output wire [`EW_W-1:0]    eg_word,
    input  wire [`NPORT*10-1:0] eg_free,
    input  wire [`NPORT-1:0]   port_idle,

    // host receive FIFO
    output wire                hr_we,
    output wire [`EW_W-1:0]    hr_word,
    input  wire [10:0]         hr_free,
    input  wire                hr_online,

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

    assign host_ready      = 1'b0;
    assign fa_rd_en        = 1'b0;
    assign fa_rd_addr      = 9'd0;
    assign fb_rd_en        = 1'b0;
    assign fb_rd_addr      = 9'd0;
    assign fa_free_valid   = 1'b0;
    assign fa_free_tag     = 7'd0;
    assign fb_free_valid   = 1'b0;
    assign fb_free_tag     = 7'd0;
    assign slot_take       = 1'b0;
    assign slot_free_valid = 1'b0;
    assign slot_free_id    = 6'd0;
    assign eg_we           = {`NPORT{1'b0}};
    assign eg_word         = {`EW_W{1'b0}};
    assign hr_we           = 1'b0;
    assign hr_word         = {`EW_W{1'b0}};
    assign st_valid        = 1'b0;
    assign st_id           = {`ST_W{1'b0}};
    assign st_amount       = {`ST_AMT_W{1'b0}};
    assign rb_rdata        = 32'd0;
    assign rb_rack         = 1'b0;

endmodule
