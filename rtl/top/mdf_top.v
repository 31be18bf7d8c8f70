// Fanout engine top level
`include "mdf_defs.vh"

module mdf_top #(
    parameter PHY_HOLD_LOG2 = 18
) (
    input  wire        clk25,
    input  wire        rst_n,
    input  wire        pps,

    // feed A
    input  wire        fa_rxc,
    input  wire [3:0]  fa_rxd,
    input  wire        fa_rx_ctl,
    output wire        fa_txc,
    output wire [3:0]  fa_txd,
    output wire        fa_tx_ctl,
    output wire        fa_phy_rst_n,

    // feed B
    input  wire        fb_rxc,
    input  wire [3:0]  fb_rxd,
    input  wire        fb_rx_ctl,
    output wire        fb_txc,
    output wire [3:0]  fb_txd,
    output wire        fb_tx_ctl,
    output wire        fb_phy_rst_n,

    output wire        mdc,
    inout  wire        mdio,

    // subscriber ports
    output wire [11:0] sp_txc,
    output wire [47:0] sp_txd,
    output wire [11:0] sp_tx_ctl,
    output wire [2:0]  sp_phy_rst_n,

    // USB FIFO bridge
    input  wire        ft_clk,
    inout  wire [7:0]  ft_data,
    input  wire        ft_rxf_n,
    input  wire        ft_txe_n,
    output wire        ft_rd_n,
    output wire        ft_wr_n,
    output wire        ft_oe_n
);

    // clocks
    wire clk_tx, clk_tx90, clk_core, pll_locked;
    wire clk_rx_a, clk_rx_b, clk_bridge;

    clock_gen clocks (
        .clk25(clk25), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .clk_core(clk_core), .locked(pll_locked)
    );

    assign clk_bridge = ft_clk;

    // resets
    wire [4:0] dom_reset_req;
    wire [4:0] rst_async;
    wire rst_core, rst_tx, rst_rx_a, rst_rx_b, rst_bridge;

    wire phy_hold;

    reset_ctrl #(.PHY_HOLD_LOG2(PHY_HOLD_LOG2)) resets (
        .clk25(clk25), .rst_n_pin(rst_n), .pll_locked(pll_locked), .req(dom_reset_req),
        .rst_async(rst_async), .phy_hold(phy_hold)
    );

    wire rst_core_local, rst_tx_local;

    reset_sync core_reset   (.clk(clk_core),   .rst_in(rst_async[0]), .rst_out(rst_core_local));
    reset_sync tx_reset     (.clk(clk_tx),     .rst_in(rst_async[1]), .rst_out(rst_tx_local));

    // carry the core and transmit resets on global networks, because each
    // reaches flip-flops on every side of the die
    DCCA core_reset_buffer (.CLKI(rst_core_local), .CE(1'b1), .CLKO(rst_core));
    DCCA tx_reset_buffer   (.CLKI(rst_tx_local),   .CE(1'b1), .CLKO(rst_tx));
    reset_sync rx_a_reset   (.clk(clk_rx_a),   .rst_in(rst_async[2]), .rst_out(rst_rx_a));
    reset_sync rx_b_reset   (.clk(clk_rx_b),   .rst_in(rst_async[3]), .rst_out(rst_rx_b));
    reset_sync bridge_reset (.clk(clk_bridge), .rst_in(rst_async[4]), .rst_out(rst_bridge));

    // register bus
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    wire        rb_we, rb_re;
    wire [31:0] rd_global, rd_class, rd_track, rd_gap, rd_repl, rd_stats;
    wire        ack_global, ack_class, ack_track, ack_gap, ack_repl, ack_stats;
    wire [31:0] rd_port [0:13];
    wire [13:0] ack_port;

    // register bus: one registered copy of the request for each group of
    // units, and one register on each group's answer
    // Group 0 holds the global registers, classifier and statistics, group 1
    // the tracker, gap unit and replicator, and groups 2 to 4 the ports of
    // banks 0, 1 and 4, with the feed transmitters in group 4. The bridge
    // waits 16 cycles for an answer, so the two registers leave it room.
    wire [15:0] grp_addr  [0:4];
    wire [31:0] grp_wdata [0:4];
    wire [4:0]  grp_we, grp_re;
    wire [31:0] grp_rdata [0:4];
    wire [4:0]  grp_rack;
    reg  [31:0] answer_rdata [0:4];
    reg  [4:0]  answer_rack;
    integer k;

    // bank group of a subscriber port or feed transmitter (12 and 13):
    // 0 for ports 0 to 4, 1 for ports 5 to 9, 2 for the rest
    function integer bank_group(input integer port);
        bank_group = port < 5 ? 0 : port < 10 ? 1 : 2;
    endfunction

    // collect the answers of each group
    always @(*) begin
        answer_rdata[0] = rd_global | rd_class | rd_stats;
        answer_rdata[1] = rd_track | rd_gap | rd_repl;
        answer_rdata[2] = 32'd0;
        answer_rdata[3] = 32'd0;
        answer_rdata[4] = 32'd0;
        for (k = 0; k < 14; k = k + 1)
            answer_rdata[2 + bank_group(k)] = answer_rdata[2 + bank_group(k)] | rd_port[k];
        answer_rack = {|ack_port[13:10], |ack_port[9:5], |ack_port[4:0],
                       ack_track | ack_gap | ack_repl, ack_global | ack_class | ack_stats};
    end

    genvar rg;
    generate
        for (rg = 0; rg < 5; rg = rg + 1) begin : bus_copy
            pipe_reg #(.WIDTH(48)) request (
                .clk(clk_core), .rst(1'b0), .d({rb_addr, rb_wdata}), .q({grp_addr[rg], grp_wdata[rg]}));
            pipe_reg #(.WIDTH(2), .RESET(1)) strobe (
                .clk(clk_core), .rst(rst_core), .d({rb_we, rb_re}), .q({grp_we[rg], grp_re[rg]}));
            pipe_reg #(.WIDTH(33), .RESET(1)) answer (
                .clk(clk_core), .rst(rst_core), .d({answer_rack[rg], answer_rdata[rg]}),
                .q({grp_rack[rg], grp_rdata[rg]}));
        end
    endgenerate

    wire [31:0] rb_rdata = grp_rdata[0] | grp_rdata[1] | grp_rdata[2] | grp_rdata[3] | grp_rdata[4];
    wire        rb_rack  = |grp_rack;

    // a second request register at each unit of groups 0 and 1 and at each
    // port group, so that no group copy drives a unit's write decode across
    // the die
    // Every unit sees a write after the same two registers. Units 0 to 2 are
    // the global registers, classifier and statistics, 3 to 5 the tracker,
    // gap unit and replicator, and 6 to 8 the port groups.
    wire [15:0] unit_addr  [0:8];
    wire [31:0] unit_wdata [0:8];
    wire [8:0]  unit_we, unit_re;

    genvar ru;
    generate
        for (ru = 0; ru < 9; ru = ru + 1) begin : bus_unit
            localparam integer GROUP = ru < 3 ? 0 : ru < 6 ? 1 : ru - 4;

            pipe_reg #(.WIDTH(48)) request (
                .clk(clk_core), .rst(1'b0), .d({grp_addr[GROUP], grp_wdata[GROUP]}),
                .q({unit_addr[ru], unit_wdata[ru]}));
            pipe_reg #(.WIDTH(2), .RESET(1)) strobe (
                .clk(clk_core), .rst(rst_core), .d({grp_we[GROUP], grp_re[GROUP]}),
                .q({unit_we[ru], unit_re[ru]}));
        end
    endgenerate

    // time base and global registers
    wire [63:0] tick;
    wire [15:0] tick_gray;
    wire [1:0]  feed_up;
    wire [31:0] sess_flag;
    wire        host_enable;
    wire        mdio_out, mdio_oe;
    wire [4:0]  phy_reset;

    global_regs globals (
        .clk(clk_core), .rst(rst_core),
        .pps(pps), .tick(tick), .tick_gray(tick_gray),
        .feed_up(feed_up), .pll_locked(pll_locked), .sess_flag(sess_flag),
        .host_enable(host_enable),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio), .phy_reset(phy_reset),
        .rb_addr(unit_addr[0]), .rb_wdata(unit_wdata[0]), .rb_we(unit_we[0]), .rb_re(unit_re[0]),
        .rb_rdata(rd_global), .rb_rack(ack_global)
    );

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // local copies of the time base for the tracker and the gap unit, which
    // compare it with deadlines every cycle
    // A copy lags by one cycle and still advances by one every cycle, and
    // each unit takes every time it uses from its own copy.
    wire [63:0] tick_track, tick_gap;

    pipe_reg #(.WIDTH(64)) tick_to_track (.clk(clk_core), .rst(1'b0), .d(tick), .q(tick_track));
    pipe_reg #(.WIDTH(64)) tick_to_gap   (.clk(clk_core), .rst(1'b0), .d(tick), .q(tick_gap));

    // PHY resets follow the register, the core reset and the power-up hold
    // Each output is a register of the oscillator domain, so that no pin sees
    // a glitch of the logic that joins the two domains.
    wire [4:0] phy_reset_sync;
    wire       rst_core_sync;
    reg  [4:0] phy_rst_n;

    sync_bit #(.WIDTH(6)) phy_reset_cells (
        .clk(clk25), .rst(1'b0), .d({rst_core, phy_reset}), .q({rst_core_sync, phy_reset_sync})
    );

    initial phy_rst_n = 5'd0;

    always @(posedge clk25)
        phy_rst_n <= ~(phy_reset_sync | {5{rst_core_sync | phy_hold}});

    assign {sp_phy_rst_n, fb_phy_rst_n, fa_phy_rst_n} = phy_rst_n;

    // feed ports
    wire [7:0] rx_data_a, rx_data_b;
    wire       rx_dv_a, rx_er_a, rx_dv_b, rx_er_b;

    rgmii_rx_phy rx_phy_a (
        .rxc(fa_rxc), .rxd(fa_rxd), .rx_ctl(fa_rx_ctl),
        .clk_rx(clk_rx_a), .rx_data(rx_data_a), .rx_dv(rx_dv_a), .rx_er(rx_er_a)
    );

    rgmii_rx_phy rx_phy_b (
        .rxc(fb_rxc), .rxd(fb_rxd), .rx_ctl(fb_rx_ctl),
        .clk_rx(clk_rx_b), .rx_data(rx_data_b), .rx_dv(rx_dv_b), .rx_er(rx_er_b)
    );

    wire               da_valid, da_ready, db_valid, db_ready;
    wire [`DESC_W-1:0] da, db;
    wire               fa_rd_en, fb_rd_en;
    wire [8:0]         fa_rd_addr, fb_rd_addr;
    wire [127:0]       fa_rd_data, fb_rd_data;
    wire               fa_free_valid, fb_free_valid;
    wire [1:0]         free_valid_at_feed;
    wire [6:0]         free_tag_at_feed [0:1];
    wire [6:0]         fa_free_tag, fb_free_tag;

    wire               st_valid_fa, st_valid_fb, st_valid_class, st_valid_track, st_valid_gap, st_valid_repl, st_valid_host;
    wire [`ST_W-1:0]   st_id_fa, st_id_fb, st_id_class, st_id_track, st_id_gap, st_id_repl, st_id_host;
    wire [`ST_AMT_W-1:0] st_amt_fa, st_amt_fb, st_amt_class, st_amt_track, st_amt_gap, st_amt_repl, st_amt_host;

    // the feed ports, the port merge and the replicator wait for room
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]           st_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                 repl_rec_lost, port_events_lost, gap_events_lost;

    feed_port #(.FEED(0)) feed_a (
        .clk_rx(clk_rx_a), .rst_rx(rst_rx_a),
        .rx_data(rx_data_a), .rx_dv(rx_dv_a), .rx_er(rx_er_a),
        .clk_core(clk_core), .rst_core(rst_core), .tick_gray(tick_gray),
        .desc_valid(da_valid), .desc_ready(da_ready), .desc(da),
        .buf_rd_en(fa_rd_en), .buf_rd_addr(fa_rd_addr), .buf_rd_data(fa_rd_data),
        .free0_valid(free_valid_at_feed[0]), .free0_tag(free_tag_at_feed[0]),
        .free1_valid(fa_free_valid), .free1_tag(fa_free_tag),
        .feed_up(feed_up[0]),
        .st_valid(st_valid_fa), .st_id(st_id_fa), .st_amount(st_amt_fa), .st_ready(st_ready[0])
    );

    feed_port #(.FEED(1)) feed_b (
        .clk_rx(clk_rx_b), .rst_rx(rst_rx_b),
        .rx_data(rx_data_b), .rx_dv(rx_dv_b), .rx_er(rx_er_b),
        .clk_core(clk_core), .rst_core(rst_core), .tick_gray(tick_gray),
        .desc_valid(db_valid), .desc_ready(db_ready), .desc(db),
        .buf_rd_en(fb_rd_en), .buf_rd_addr(fb_rd_addr), .buf_rd_data(fb_rd_data),
        .free0_valid(free_valid_at_feed[1]), .free0_tag(free_tag_at_feed[1]),
        .free1_valid(fb_free_valid), .free1_tag(fb_free_tag),
        .feed_up(feed_up[1]),
        .st_valid(st_valid_fb), .st_id(st_id_fb), .st_amount(st_amt_fb), .st_ready(st_ready[1])
    );

    // classifier
    wire             ev_valid, ev_ready;
    wire [`EV_W-1:0] ev;
    wire             host_valid, host_ready;
    wire [`FH_W-1:0] host_fh;
    wire [15:0]      host_arr;

    classifier classify (
        .clk(clk_core), .rst(rst_core),
        .da_valid(da_valid), .da_ready(da_ready), .da(da),
        .db_valid(db_valid), .db_ready(db_ready), .db(db),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .st_valid(st_valid_class), .st_id(st_id_class), .st_amount(st_amt_class),
        .rb_addr(unit_addr[1]), .rb_wdata(unit_wdata[1]), .rb_we(unit_we[1]), .rb_re(unit_re[1]),
        .rb_rdata(rd_class), .rb_rack(ack_class)
    );

    // tracker
    wire             avail0, avail1, take0, take1, slot_free_valid;
    wire [5:0]       slot0, slot1, slot_free_id;
    wire             hold_valid;
    wire [`FH_W-1:0] hold_fh;
    wire [5:0]       hold_slot;
    wire             disp_valid, disp_rel, disp_drop;
    wire [`FH_W-1:0] disp_fh;
    wire [4:0]       disp_ch;
    wire [15:0]      disp_arr;
    wire             gap_valid;
    wire [1:0]       gap_op;
    wire [4:0]       gap_ch;
    wire [63:0]      gap_lo, gap_hi;
    wire             gap_room;

    // tracker outputs before their registers at the consumers
    wire             track_hold_valid, track_disp_valid, track_disp_rel, track_disp_drop;
    wire [`FH_W-1:0] track_hold_fh, track_disp_fh;
    wire [5:0]       track_hold_slot;
    wire [4:0]       track_disp_ch;
    wire [15:0]      track_disp_arr;
    wire             track_free_valid, track_free_feed;
    wire [6:0]       track_free_tag;
    wire             track_gap_valid;
    wire [1:0]       track_gap_op;
    wire [4:0]       track_gap_ch;
    wire [63:0]      track_gap_lo, track_gap_hi;
    wire             track_gap_room;

    tracker track (
        .clk(clk_core), .rst(rst_core), .tick(tick_track), .feed_up(feed_up),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .slot_avail(avail0), .slot_id(slot0), .slot_take(take0),
        .hold_valid(track_hold_valid), .hold_fh(track_hold_fh), .hold_slot(track_hold_slot),
        .disp_valid(track_disp_valid), .disp_fh(track_disp_fh), .disp_ch(track_disp_ch),
        .disp_rel(track_disp_rel), .disp_drop(track_disp_drop), .disp_arr(track_disp_arr),
        .free_valid(track_free_valid), .free_feed(track_free_feed), .free_tag(track_free_tag),
        .gap_valid(track_gap_valid), .gap_op(track_gap_op), .gap_ch(track_gap_ch),
        .gap_lo(track_gap_lo), .gap_hi(track_gap_hi), .gap_room(track_gap_room),
        .sess_flag(sess_flag),
        .st_valid(st_valid_track), .st_id(st_id_track), .st_amount(st_amt_track),
        .rb_addr(unit_addr[3]), .rb_wdata(unit_wdata[3]), .rb_we(unit_we[3]), .rb_re(unit_re[3]),
        .rb_rdata(rd_track), .rb_rack(ack_track)
    );

    // register the tracker's outputs again at their consumers, so that the
    // tracker can be placed in one piece away from the replicator, the gap
    // unit and the feed buffers
    // None of these outputs has a ready, and each consumer sees all of its
    // inputs from the tracker one cycle later in the same order.

    pipe_reg #(.WIDTH(2), .RESET(1)) hold_dispatch_valid (
        .clk(clk_core), .rst(rst_core), .d({track_hold_valid, track_disp_valid}),
        .q({hold_valid, disp_valid}));
    pipe_reg #(.WIDTH(`FH_W + 6 + `FH_W + 5 + 2 + 16)) hold_dispatch (
        .clk(clk_core), .rst(1'b0),
        .d({track_hold_fh, track_hold_slot, track_disp_fh, track_disp_ch, track_disp_rel, track_disp_drop, track_disp_arr}),
        .q({hold_fh, hold_slot, disp_fh, disp_ch, disp_rel, disp_drop, disp_arr}));
    pipe_reg #(.WIDTH(1), .RESET(1)) gap_request_valid (
        .clk(clk_core), .rst(rst_core), .d(track_gap_valid), .q(gap_valid));
    pipe_reg #(.WIDTH(2 + 5 + 128)) gap_request (
        .clk(clk_core), .rst(1'b0), .d({track_gap_op, track_gap_ch, track_gap_lo, track_gap_hi}),
        .q({gap_op, gap_ch, gap_lo, gap_hi}));

    // The gap unit's room goes back to the tracker through a register of
    // its own, which the unit counts among the operations in flight.
    pipe_reg #(.WIDTH(1), .RESET(1)) gap_request_room (
        .clk(clk_core), .rst(rst_core), .d(gap_room), .q(track_gap_room));

    // one copy of the frees for each feed buffer, on its own side
    genvar fd;
    generate
        for (fd = 0; fd < 2; fd = fd + 1) begin : free_to_feed
            pipe_reg #(.WIDTH(1), .RESET(1)) valid (
                .clk(clk_core), .rst(rst_core), .d(track_free_valid && (track_free_feed == fd)),
                .q(free_valid_at_feed[fd]));
            pipe_reg #(.WIDTH(7)) tag (
                .clk(clk_core), .rst(1'b0), .d(track_free_tag), .q(free_tag_at_feed[fd]));
        end
    endgenerate

    slot_pool slots (
        .clk(clk_core), .rst(rst_core),
        .avail0(avail0), .slot0(slot0), .take0(take0),
        .avail1(avail1), .slot1(slot1), .take1(take1),
        .free_valid(slot_free_valid), .free_slot(slot_free_id)
    );

    // gap banks and feed transmitters
    wire             htx_valid, htx_ready, htx_feed;
    wire [`EW_W-1:0] htx_word;
    wire [1:0]       ftx_we;
    wire [`EW_W-1:0] ftx_word;
    wire [19:0]      ftx_free;

    gap_unit gaps (
        .clk(clk_core), .rst(rst_core), .tick(tick_gap), .feed_up(feed_up),
        .gap_valid(gap_valid), .gap_op(gap_op), .gap_ch(gap_ch), .gap_lo(gap_lo), .gap_hi(gap_hi), .gap_room(gap_room),
        .htx_valid(htx_valid), .htx_ready(htx_ready), .htx_word(htx_word), .htx_feed(htx_feed),
        .ftx_we(ftx_we), .ftx_word(ftx_word), .ftx_free(ftx_free),
        .st_valid(st_valid_gap), .st_id(st_id_gap), .st_amount(st_amt_gap), .st_lost(gap_events_lost),
        .rb_addr(unit_addr[4]), .rb_wdata(unit_wdata[4]), .rb_we(unit_we[4]), .rb_re(unit_re[4]),
        .rb_rdata(rd_gap), .rb_rack(ack_gap)
    );

    // replicator
    wire [`NPORT-1:0]    eg_we;
    wire [`EW_W-1:0]     eg_word;
    wire [`NPORT*10-1:0] eg_free;
    wire [`NPORT-1:0]    port_idle;
    wire                 hr_we, hr_online;
    wire [`EW_W-1:0]     hr_word;
    wire [10:0]          hr_free;

    replicator replicate (
        .clk(clk_core), .rst(rst_core),
        .disp_valid(disp_valid), .disp_fh(disp_fh), .disp_ch(disp_ch),
        .disp_rel(disp_rel), .disp_drop(disp_drop), .disp_arr(disp_arr),
        .hold_valid(hold_valid), .hold_fh(hold_fh), .hold_slot(hold_slot),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .fa_rd_en(fa_rd_en), .fa_rd_addr(fa_rd_addr), .fa_rd_data(fa_rd_data),
        .fb_rd_en(fb_rd_en), .fb_rd_addr(fb_rd_addr), .fb_rd_data(fb_rd_data),
        .fa_free_valid(fa_free_valid), .fa_free_tag(fa_free_tag),
        .fb_free_valid(fb_free_valid), .fb_free_tag(fb_free_tag),
        .slot_avail(avail1), .slot_id(slot1), .slot_take(take1),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .eg_we(eg_we), .eg_word(eg_word), .eg_free(eg_free), .port_idle(port_idle),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online && host_enable),
        .st_valid(st_valid_repl), .st_id(st_id_repl), .st_amount(st_amt_repl), .st_ready(st_ready[5]),
        .rec_lost(repl_rec_lost),
        .rb_addr(unit_addr[5]), .rb_wdata(unit_wdata[5]), .rb_we(unit_we[5]), .rb_re(unit_re[5]),
        .rb_rdata(rd_repl), .rb_rack(ack_repl)
    );

    // copy bus to the banks: two registers for every port, one chain for each
    // bank group, so that each chain can be placed toward its own side
    // Group 0 serves ports 0 to 4 (bank 0), group 1 ports 5 to 9 (bank 1) and
    // group 2 ports 10 and 11 (bank 4).
    wire [`NPORT-1:0] eg_we_q1   [0:2];
    wire [`NPORT-1:0] eg_we_q2   [0:2];
    wire [`EW_W-1:0]  eg_word_q1 [0:2];
    wire [`EW_W-1:0]  eg_word_q2 [0:2];

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : bus_group
            pipe_reg #(.WIDTH(`NPORT), .RESET(1)) we_first (
                .clk(clk_core), .rst(rst_core), .d(eg_we), .q(eg_we_q1[g]));
            pipe_reg #(.WIDTH(`NPORT), .RESET(1)) we_second (
                .clk(clk_core), .rst(rst_core), .d(eg_we_q1[g]), .q(eg_we_q2[g]));
            pipe_reg #(.WIDTH(`EW_W)) word_first (
                .clk(clk_core), .rst(1'b0), .d(eg_word), .q(eg_word_q1[g]));
            pipe_reg #(.WIDTH(`EW_W)) word_second (
                .clk(clk_core), .rst(1'b0), .d(eg_word_q1[g]), .q(eg_word_q2[g]));
        end
    endgenerate

    // subscriber ports
    wire [`NPORT-1:0]           st_valid_sub;
    wire [`NPORT*`ST_W-1:0]     st_id_sub;
    wire [`NPORT*`ST_AMT_W-1:0] st_amt_sub;
    wire [`NPORT-1:0]           st_ready_sub;

    genvar p;
    generate
        for (p = 0; p < `NPORT; p = p + 1) begin : port
            wire [7:0] txd8;
            wire       tx_en, tx_er;

            sub_port #(.PORT(p), .REWRITE(1)) sub (
                .clk_core(clk_core), .rst_core(rst_core),
                .wr_en(eg_we_q2[bank_group(p)][p]), .wr_word(eg_word_q2[bank_group(p)]),
                .wr_free(eg_free[p*10 +: 10]), .idle(port_idle[p]),
                .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
                .txd(txd8), .tx_en(tx_en), .tx_er(tx_er),
                .rb_addr(unit_addr[6 + bank_group(p)]), .rb_wdata(unit_wdata[6 + bank_group(p)]),
                .rb_we(unit_we[6 + bank_group(p)]), .rb_re(unit_re[6 + bank_group(p)]),
                .rb_rdata(rd_port[p]), .rb_rack(ack_port[p]),
                .st_valid(st_valid_sub[p]), .st_id(st_id_sub[p*`ST_W +: `ST_W]),
                .st_amount(st_amt_sub[p*`ST_AMT_W +: `ST_AMT_W]), .st_ready(st_ready_sub[p])
            );

            rgmii_tx_phy phy (
                .clk_tx(clk_tx), .clk_tx90(clk_tx90),
                .txd_in(txd8), .tx_en(tx_en), .tx_er(tx_er),
                .txc(sp_txc[p]), .txd(sp_txd[p*4 +: 4]), .tx_ctl(sp_tx_ctl[p])
            );
        end
    endgenerate

    // feed transmitters
    wire [7:0] ftxd_a, ftxd_b;
    wire       ftx_en_a, ftx_er_a, ftx_en_b, ftx_er_b;

    sub_port #(.PORT(12), .REWRITE(0)) feed_tx_a (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(ftx_we[0]), .wr_word(ftx_word), .wr_free(ftx_free[9:0]), .idle(),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(ftxd_a), .tx_en(ftx_en_a), .tx_er(ftx_er_a),
        .rb_addr(unit_addr[8]), .rb_wdata(unit_wdata[8]), .rb_we(unit_we[8]), .rb_re(unit_re[8]),
        .rb_rdata(rd_port[12]), .rb_rack(ack_port[12]),
        .st_valid(), .st_id(), .st_amount(), .st_ready(1'b1)
    );

    sub_port #(.PORT(13), .REWRITE(0)) feed_tx_b (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(ftx_we[1]), .wr_word(ftx_word), .wr_free(ftx_free[19:10]), .idle(),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(ftxd_b), .tx_en(ftx_en_b), .tx_er(ftx_er_b),
        .rb_addr(unit_addr[8]), .rb_wdata(unit_wdata[8]), .rb_we(unit_we[8]), .rb_re(unit_re[8]),
        .rb_rdata(rd_port[13]), .rb_rack(ack_port[13]),
        .st_valid(), .st_id(), .st_amount(), .st_ready(1'b1)
    );

    rgmii_tx_phy feed_phy_a (
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .txd_in(ftxd_a), .tx_en(ftx_en_a), .tx_er(ftx_er_a),
        .txc(fa_txc), .txd(fa_txd), .tx_ctl(fa_tx_ctl)
    );

    rgmii_tx_phy feed_phy_b (
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .txd_in(ftxd_b), .tx_en(ftx_en_b), .tx_er(ftx_er_b),
        .txc(fb_txc), .txd(fb_txd), .tx_ctl(fb_tx_ctl)
    );

    // host bridge
    wire [7:0] ft_data_in, ft_data_out, ft_data_t;

    // the testbench watches the bus enable
    /* verilator lint_off UNUSEDSIGNAL */
    wire       ft_data_oe;
    /* verilator lint_on UNUSEDSIGNAL */

    host_bridge #(.PIN_REGISTERS(1)) bridge (
        .clk_bridge(clk_bridge), .rst_bridge(rst_bridge),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe), .ft_data_t(ft_data_t),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .dom_reset_req(dom_reset_req),
        .clk_core(clk_core), .rst_core(rst_core),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online),
        .htx_valid(htx_valid), .htx_ready(htx_ready), .htx_word(htx_word), .htx_feed(htx_feed),
        .st_valid(st_valid_host), .st_id(st_id_host), .st_amount(st_amt_host)
    );

    // one pad cell per data pin, so that each takes its own tristate register
    genvar fb;
    generate
        for (fb = 0; fb < 8; fb = fb + 1) begin : ft_data_pad
            BB pad (.I(ft_data_out[fb]), .T(ft_data_t[fb]), .O(ft_data_in[fb]), .B(ft_data[fb]));
        end
    endgenerate

    // statistics
    wire                 st_valid_lat;
    wire [`ST_W-1:0]     st_id_lat;
    wire [`ST_AMT_W-1:0] st_amt_lat;

    stat_merge #(.N(`NPORT)) port_events (
        .clk(clk_core), .rst(rst_core),
        .in_valid(st_valid_sub), .in_id(st_id_sub), .in_amount(st_amt_sub), .in_ready(st_ready_sub),
        .st_ready(st_ready[7]),
        .st_valid(st_valid_lat), .st_id(st_id_lat), .st_amount(st_amt_lat), .overrun(port_events_lost)
    );

    // serve the replicator last, and give the tracker 512 entries
    stats #(.NSRC(8), .LOW(8'b0010_0000), .DEEP(8'b0000_1000), .NLOST(3)) counters (
        .clk(clk_core), .rst(rst_core), .st_ready(st_ready), .st_lost({gap_events_lost, port_events_lost, repl_rec_lost}),
        .st_valid({st_valid_lat, st_valid_host, st_valid_repl, st_valid_gap, st_valid_track, st_valid_class, st_valid_fb, st_valid_fa}),
        .st_id({st_id_lat, st_id_host, st_id_repl, st_id_gap, st_id_track, st_id_class, st_id_fb, st_id_fa}),
        .st_amount({st_amt_lat, st_amt_host, st_amt_repl, st_amt_gap, st_amt_track, st_amt_class, st_amt_fb, st_amt_fa}),
        .rb_addr(unit_addr[2]), .rb_wdata(unit_wdata[2]), .rb_we(unit_we[2]), .rb_re(unit_re[2]),
        .rb_rdata(rd_stats), .rb_rack(ack_stats)
    );

endmodule
