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
    output reg                 idle,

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
    output wire                rb_rack,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,
    input  wire                st_ready
);

    // egress FIFO
    wire         write_run, read_hold, read_clear;
    wire         read_any, read_two, read_three;
    wire         read_en, read_pop;
    wire [1:0]   read_offset;
    wire [143:0] read_data;

    egress_fifo fifo (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(wr_en), .wr_word(wr_word), .wr_free(wr_free), .wr_run(write_run),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .rd_hold(read_hold), .rd_clear(read_clear),
        .rd_any(read_any), .rd_two(read_two), .rd_three(read_three),
        .rd_en(read_en), .rd_offset(read_offset), .rd_pop(read_pop), .rd_data(read_data)
    );

    // Register the bus copy once more at the port, so that the group's copy
    // reaches the decode below through no logic.
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_we, bus_re;

    pipe_reg #(.WIDTH(48)) bus_request (
        .clk(clk_core), .rst(1'b0), .d({rb_addr, rb_wdata}), .q({bus_addr, bus_wdata}));
    pipe_reg #(.WIDTH(2), .RESET(1)) bus_strobe (
        .clk(clk_core), .rst(rst_core), .d({rb_we, rb_re}), .q({bus_we, bus_re}));

    // port registers
    localparam [11:0] BLOCK = 12'h080 + PORT;

    reg        enable;
    reg [15:0] mac_dst_hi, mac_src_hi;
    reg [31:0] mac_dst_lo, mac_src_lo, ip_src, ip_dst, lag_limit;

    wire selected = bus_addr[15:4] == BLOCK;

    always @(posedge clk_core) begin
        if (rst_core) begin
            enable     <= 1'b0;
            mac_dst_hi <= 16'd0;
            mac_dst_lo <= 32'd0;
            mac_src_hi <= 16'd0;
            mac_src_lo <= 32'd0;
            ip_src     <= 32'd0;
            ip_dst     <= 32'd0;
            lag_limit  <= 32'd16;
        end else if (bus_we && selected) begin
            case (bus_addr[3:0])
                4'd0: enable     <= bus_wdata[0];
                4'd1: mac_dst_hi <= bus_wdata[15:0];
                4'd2: mac_dst_lo <= bus_wdata;
                4'd3: mac_src_hi <= bus_wdata[15:0];
                4'd4: mac_src_lo <= bus_wdata;
                4'd5: ip_src     <= bus_wdata;
                4'd6: ip_dst     <= bus_wdata;
                4'd7: lag_limit  <= bus_wdata;
                default: ;
            endcase
        end
    end

    // transmit MAC
    wire mac_idle, frame_start, underrun;

    // The addresses cross into clk_tx as quasi-static values. The MAC latches
    // them at each frame start, so they may only change while the port is
    // disabled and idle.
    tx_mac #(.REWRITE(REWRITE)) mac (
        .clk(clk_tx), .rst(read_hold),
        .avail_any(read_any), .avail_two(read_two), .avail_three(read_three),
        .rd_en(read_en), .rd_offset(read_offset), .rd_pop(read_pop), .rd_data(read_data),
        .mac_dst({mac_dst_hi, mac_dst_lo}), .mac_src({mac_src_hi, mac_src_lo}),
        .ip_src(ip_src), .ip_dst(ip_dst),
        .txd(txd), .tx_en(tx_en), .tx_er(tx_er),
        .idle(mac_idle), .frame_start(frame_start), .underrun(underrun)
    );

    // Count frames and underruns in four-bit Gray code and add them up in
    // clk_core. The core samples every cycle and a count moves at most once
    // per frame, so it never wraps between samples.
    reg  [3:0] frames_sent, frames_gray, underruns, underruns_gray;
    wire [3:0] frames_next    = frames_sent + 4'd1;
    wire [3:0] underruns_next = underruns + 4'd1;

    // clear with the FIFO pointers, while the core side is held
    always @(posedge clk_tx) begin
        if (read_clear) begin
            frames_sent    <= 4'd0;
            frames_gray    <= 4'd0;
            underruns      <= 4'd0;
            underruns_gray <= 4'd0;
        end else begin
            if (frame_start) begin
                frames_sent <= frames_next;
                frames_gray <= frames_next ^ (frames_next >> 1);
            end
            if (underrun) begin
                underruns      <= underruns_next;
                underruns_gray <= underruns_next ^ (underruns_next >> 1);
            end
        end
    end

    wire       write_hold = !write_run;
    wire       idle_seen;
    wire [3:0] frames_gray_seen, underruns_gray_seen;

    sync_bit idle_sync (.clk(clk_core), .rst(write_hold), .d(mac_idle), .q(idle_seen));
    sync_bit #(.WIDTH(4)) frames_sync (.clk(clk_core), .rst(write_hold), .d(frames_gray), .q(frames_gray_seen));
    sync_bit #(.WIDTH(4)) underruns_sync (.clk(clk_core), .rst(write_hold), .d(underruns_gray), .q(underruns_gray_seen));

    always @(posedge clk_core)
        idle <= idle_seen && write_run && !rst_core;

    reg [3:0]  frames_seen, frames_last, underruns_seen, underruns_last;
    reg [31:0] frames_total;
    reg [15:0] underruns_total;

    always @(posedge clk_core) begin
        if (write_hold) begin
            frames_seen    <= 4'd0;
            frames_last    <= 4'd0;
            underruns_seen <= 4'd0;
            underruns_last <= 4'd0;
        end else begin
            frames_seen    <= gray_to_binary(frames_gray_seen);
            frames_last    <= frames_seen;
            underruns_seen <= gray_to_binary(underruns_gray_seen);
            underruns_last <= underruns_seen;
        end
    end

    // totals cleared by a core reset only
    always @(posedge clk_core) begin
        if (rst_core) begin
            frames_total    <= 32'd0;
            underruns_total <= 16'd0;
        end else begin
            frames_total    <= frames_total + {28'd0, frames_seen - frames_last};
            underruns_total <= underruns_total + {12'd0, underruns_seen - underruns_last};
        end
    end

    // latency statistics, subscriber ports only
    wire [16:0] latency_max;
    wire        latency_clear = bus_we && selected && bus_addr[3:0] == 4'd11;

    generate
        if (REWRITE != 0) begin : latency
            port_latency #(.PORT(PORT)) measure (
                .clk_tx(clk_tx), .rst_tx(rst_tx), .hold_tx(read_hold), .clear_tx(read_clear),
                .tick_gray(tick_gray), .tx_en(tx_en),
                .rd_en(read_en), .rd_offset(read_offset), .rd_pop(read_pop), .rd_meta(read_data[`EW_META]),
                .clk_core(clk_core), .rst_core(rst_core), .hold_core(write_hold), .clear_max(latency_clear),
                .max_cycles(latency_max), .st_ready(st_ready),
                .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount)
            );
        end else begin : no_latency
            assign latency_max = 17'd0;
            assign st_valid    = 1'b0;
            assign st_id       = {`ST_W{1'b0}};
            assign st_amount   = {`ST_AMT_W{1'b0}};
        end
    endgenerate

    // register reads
    reg [31:0] read_value;
    reg        read_ack;

    always @(posedge clk_core) begin
        if (rst_core) begin
            read_value <= 32'd0;
            read_ack   <= 1'b0;
        end else begin
            read_ack   <= bus_re && selected;
            read_value <= 32'd0;
            if (bus_re && selected) begin
                case (bus_addr[3:0])
                    4'd0:  read_value <= {31'd0, enable};
                    4'd1:  read_value <= {16'd0, mac_dst_hi};
                    4'd2:  read_value <= mac_dst_lo;
                    4'd3:  read_value <= {16'd0, mac_src_hi};
                    4'd4:  read_value <= mac_src_lo;
                    4'd5:  read_value <= ip_src;
                    4'd6:  read_value <= ip_dst;
                    4'd7:  read_value <= lag_limit;
                    4'd8:  read_value <= {31'd0, idle};
                    4'd9:  read_value <= frames_total;
                    4'd10: read_value <= {16'd0, underruns_total};
                    4'd11: read_value <= latency_max[16] ? 32'hFFFFFFFF : {13'd0, latency_max[15:0], 3'd0};
                    default: ;
                endcase
            end
        end
    end

    assign rb_rdata = read_value;
    assign rb_rack  = read_ack;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
        end
    endfunction

endmodule
