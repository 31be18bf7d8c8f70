// Feed port and classifier testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_feed;

    // clocks, feed B runs 100 ppm slow
    reg clk_core = 1'b0;
    reg rxc_a_free = 1'b0, rxc_b = 1'b0;
    reg run_a = 1'b1;
    wire rxc_a = rxc_a_free && run_a;

    always #4 clk_core = !clk_core;
    always #4.1 rxc_a_free = !rxc_a_free;
    always #4.0004 rxc_b = !rxc_b;

    reg rst_core = 1'b1, rst_rx_a = 1'b1, rst_rx_b = 1'b1;

    // time base
    reg [63:0] tick;
    reg [15:0] tick_gray;

    always @(posedge clk_core) begin
        if (rst_core) begin
            tick      <= 64'd0;
            tick_gray <= 16'd0;
        end else begin
            tick      <= tick + 64'd1;
            tick_gray <= tick[15:0] ^ (tick[15:0] >> 1);
        end
    end

    // receive inputs, either at the pins or after the DDR cells
    reg  [7:0] drive_a = 8'hDD, drive_b = 8'hDD;
    reg        dv_a = 1'b0, er_a = 1'b0, dv_b = 1'b0, er_b = 1'b0;
    wire       clk_rx_a, clk_rx_b;
    wire [7:0] rx_data_a, rx_data_b;
    wire       rx_dv_a, rx_er_a, rx_dv_b, rx_er_b;

`ifdef PINS
    reg [3:0] rxd_a = 4'hD, rxd_b = 4'hD;
    reg       ctl_a = 1'b0, ctl_b = 1'b0;

    rgmii_rx_phy phy_a (.rxc(rxc_a), .rxd(rxd_a), .rx_ctl(ctl_a),
                        .clk_rx(clk_rx_a), .rx_data(rx_data_a), .rx_dv(rx_dv_a), .rx_er(rx_er_a));
    rgmii_rx_phy phy_b (.rxc(rxc_b), .rxd(rxd_b), .rx_ctl(ctl_b),
                        .clk_rx(clk_rx_b), .rx_data(rx_data_b), .rx_dv(rx_dv_b), .rx_er(rx_er_b));
`else
    assign clk_rx_a  = rxc_a;
    assign clk_rx_b  = rxc_b;
    assign rx_data_a = drive_a;
    assign rx_dv_a   = dv_a;
    assign rx_er_a   = er_a;
    assign rx_data_b = drive_b;
    assign rx_dv_b   = dv_b;
    assign rx_er_b   = er_b;
`endif

    // units
    wire               da_valid, da_ready, db_valid, db_ready;
    wire [`DESC_W-1:0] da, db;
    reg                fa_rd_en = 1'b0;
    reg  [8:0]         fa_rd_addr = 9'd0;
    wire [127:0]       fa_rd_data, fb_rd_data;
    reg                free0_valid = 1'b0, free0_feed = 1'b0;
    reg  [6:0]         free0_tag = 7'd0;
    reg                fa_free_valid = 1'b0, fb_free_valid = 1'b0;
    reg  [6:0]         fa_free_tag = 7'd0, fb_free_tag = 7'd0;
    wire [1:0]         feed_up;
    wire               st_valid_a, st_valid_b, st_valid_c;
    wire [`ST_W-1:0]   st_id_a, st_id_b, st_id_c;
    wire [15:0]        st_amt_a, st_amt_b, st_amt_c;

    feed_port #(.FEED(0)) feed_a (
        .clk_rx(clk_rx_a), .rst_rx(rst_rx_a),
        .rx_data(rx_data_a), .rx_dv(rx_dv_a), .rx_er(rx_er_a),
        .clk_core(clk_core), .rst_core(rst_core), .tick_gray(tick_gray),
        .desc_valid(da_valid), .desc_ready(da_ready), .desc(da),
        .buf_rd_en(fa_rd_en), .buf_rd_addr(fa_rd_addr), .buf_rd_data(fa_rd_data),
        .free0_valid(free0_valid && !free0_feed), .free0_tag(free0_tag),
        .free1_valid(fa_free_valid), .free1_tag(fa_free_tag),
        .feed_up(feed_up[0]),
        .st_valid(st_valid_a), .st_id(st_id_a), .st_amount(st_amt_a), .st_ready(1'b1)
    );

    feed_port #(.FEED(1)) feed_b (
        .clk_rx(clk_rx_b), .rst_rx(rst_rx_b),
        .rx_data(rx_data_b), .rx_dv(rx_dv_b), .rx_er(rx_er_b),
        .clk_core(clk_core), .rst_core(rst_core), .tick_gray(tick_gray),
        .desc_valid(db_valid), .desc_ready(db_ready), .desc(db),
        .buf_rd_en(1'b0), .buf_rd_addr(9'd0), .buf_rd_data(fb_rd_data),
        .free0_valid(free0_valid && free0_feed), .free0_tag(free0_tag),
        .free1_valid(fb_free_valid), .free1_tag(fb_free_tag),
        .feed_up(feed_up[1]),
        .st_valid(st_valid_b), .st_id(st_id_b), .st_amount(st_amt_b), .st_ready(1'b1)
    );

    wire             ev_valid;
    reg              ev_ready = 1'b1;
    wire [`EV_W-1:0] ev;
    wire             host_valid;
    reg              host_ready = 1'b1;
    wire [`FH_W-1:0] host_fh;
    wire [15:0]      host_arr;
    reg  [15:0]      rb_addr = 16'd0;
    reg  [31:0]      rb_wdata = 32'd0;
    reg              rb_we = 1'b0, rb_re = 1'b0;
    wire [31:0]      rb_rdata;
    wire             rb_rack;

    classifier classify (
        .clk(clk_core), .rst(rst_core),
        .da_valid(da_valid), .da_ready(da_ready), .da(da),
        .db_valid(db_valid), .db_ready(db_ready), .db(db),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .st_valid(st_valid_c), .st_id(st_id_c), .st_amount(st_amt_c),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // ------------------------------------------------------------------
    // checking

    integer errors = 0;
    integer checks = 0;

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            $display("tb_feed: FAIL at %0t ns: %0s", $time, text);
        end
    endtask

    task pass(input [8*80-1:0] text);
        begin
            checks = checks + 1;
            $display("tb_feed:   ok %0s", text);
        end
    endtask

    // monitors
    integer     desc_count = 0, ev_count = 0, host_count = 0;
    reg [2:0]   last_kind;
    reg         last_desc_b;
    reg [`EV_W-1:0] last_ev;
    reg [`FH_W-1:0] last_host;
    integer     stat [0:2][0:15];
    integer     si, sj;

    initial
        for (si = 0; si < 3; si = si + 1)
            for (sj = 0; sj < 16; sj = sj + 1)
                stat[si][sj] = 0;

    always @(posedge clk_core) begin
        if (da_valid && da_ready) begin
            desc_count  = desc_count + 1;
            last_kind   = da[`DESC_KIND];
            last_desc_b = 1'b0;
        end
        if (db_valid && db_ready) begin
            desc_count  = desc_count + 1;
            last_kind   = db[`DESC_KIND];
            last_desc_b = 1'b1;
        end
        if (ev_valid && ev_ready) begin
            ev_count = ev_count + 1;
            last_ev  = ev;
        end
        if (host_valid && host_ready) begin
            host_count = host_count + 1;
            last_host  = host_fh;
        end
        if (st_valid_a) stat[0][st_id_a[3:0]] = stat[0][st_id_a[3:0]] + 1;
        if (st_valid_b) stat[1][st_id_b[3:0]] = stat[1][st_id_b[3:0]] + 1;
        if (st_valid_c) stat[st_id_c[4]][st_id_c[3:0]] = stat[st_id_c[4]][st_id_c[3:0]] + 1;
        if (st_valid_a && st_id_a[10:4] != 7'b01_00000) fail("feed A statistics identifier");
        if (st_valid_b && st_id_b[10:4] != 7'b01_00001) fail("feed B statistics identifier");
    end

    // free every frame a few cycles after it leaves the classifier
    reg [7:0] ev_delay = 8'd0, host_delay = 8'd0;
    reg [`FH_W-1:0] ev_hold, host_hold;

    reg hold_frees = 1'b0;

    always @(posedge clk_core) begin
        ev_delay      <= {ev_delay[6:0], ev_valid && ev_ready};
        host_delay    <= {host_delay[6:0], host_valid && host_ready};
        if (ev_valid && ev_ready) ev_hold <= ev[`EV_FH];
        if (host_valid && host_ready) host_hold <= host_fh;
        if (!hold_frees) begin
            free0_valid <= ev_delay[5];
            free0_feed  <= ev_hold[`FH_SRC] == `SRC_FEED_B;
            free0_tag   <= ev_hold[`FH_ID];
        end
        fa_free_valid <= host_delay[3] && host_hold[`FH_SRC] == `SRC_FEED_A;
        fb_free_valid <= host_delay[3] && host_hold[`FH_SRC] == `SRC_FEED_B;
        fa_free_tag   <= host_hold[`FH_ID];
        fb_free_tag   <= host_hold[`FH_ID];
    end

    // ------------------------------------------------------------------
    // frame building

    reg [7:0] build [0:2047];
    integer   build_len;
    reg [7:0] payload [0:1499];
    integer   n;

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  octet;
        integer b;
        begin
            crc_step = crc;
            for (b = 0; b < 8; b = b + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ octet[b]) ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    function [15:0] fold;
        input [31:0] sum;
        reg   [31:0] s;
        begin
            s = (sum & 32'hFFFF) + (sum >> 16);
            s = (s & 32'hFFFF) + (s >> 16);
            fold = s[15:0];
        end
    endfunction

    // sum of 16-bit words over build[from..to-1]
    function [31:0] word_sum;
        input integer from, to;
        integer p;
        begin
            word_sum = 0;
            for (p = from; p < to; p = p + 1)
                word_sum = word_sum + (((p - from) % 2 == 0) ? {build[p], 8'd0} : {8'd0, build[p]});
        end
    endfunction

    // Ethernet II, IPv4 and UDP around payload[0..plen-1]
    task make_udp(input [31:0] dst_ip, input [15:0] dst_port, input integer plen, input udp_sum);
        integer total, p;
        reg [31:0] sum;
        begin
            total = 28 + plen;
            build[0] = 8'h01; build[1] = 8'h00; build[2] = 8'h5E;
            build[3] = {1'b0, dst_ip[22:16]}; build[4] = dst_ip[15:8]; build[5] = dst_ip[7:0];
            build[6] = 8'h02; build[7] = 8'h11; build[8] = 8'h22; build[9] = 8'h33; build[10] = 8'h44; build[11] = 8'h55;
            build[12] = 8'h08; build[13] = 8'h00;
            build[14] = 8'h45; build[15] = 8'h00; build[16] = total[15:8]; build[17] = total[7:0];
            build[18] = 8'h00; build[19] = 8'h00; build[20] = 8'h40; build[21] = 8'h00;
            build[22] = 8'd64; build[23] = 8'd17; build[24] = 8'h00; build[25] = 8'h00;
            build[26] = 8'd10; build[27] = 8'd0; build[28] = 8'd0; build[29] = 8'd7;
            build[30] = dst_ip[31:24]; build[31] = dst_ip[23:16]; build[32] = dst_ip[15:8]; build[33] = dst_ip[7:0];
            build[34] = 8'h30; build[35] = 8'h39; build[36] = dst_port[15:8]; build[37] = dst_port[7:0];
            build[38] = (plen + 8) >> 8; build[39] = (plen + 8) & 8'hFF; build[40] = 8'h00; build[41] = 8'h00;
            for (p = 0; p < plen; p = p + 1)
                build[42 + p] = payload[p];
            build_len = 42 + plen;
            sum = word_sum(14, 34);
            {build[24], build[25]} = ~fold(sum);
            if (udp_sum) begin
                if (plen % 2 == 1)
                    build[42 + plen] = 8'h00;
                sum = word_sum(26, 34) + 17 + plen + 8 + word_sum(34, 42 + plen + (plen % 2));
                {build[40], build[41]} = ~fold(sum) == 16'd0 ? 16'hFFFF : ~fold(sum);
            end
            while (build_len < 60) begin
                build[build_len] = 8'h00;
                build_len = build_len + 1;
            end
        end
    endtask

    // MoldUDP64 header with count messages of 6 bytes
    task make_mold(input [79:0] session, input [63:0] seq, input [15:0] count, output integer plen);
        integer p, m;
        begin
            for (p = 0; p < 10; p = p + 1)
                payload[p] = session[79 - 8*p -: 8];
            for (p = 0; p < 8; p = p + 1)
                payload[10 + p] = seq[63 - 8*p -: 8];
            payload[18] = count[15:8];
            payload[19] = count[7:0];
            plen = 20;
            for (m = 0; m < count && count != 16'hFFFF; m = m + 1) begin
                payload[plen] = 8'h00; payload[plen+1] = 8'h04;
                payload[plen+2] = "A"; payload[plen+3] = m[7:0]; payload[plen+4] = 8'h5A; payload[plen+5] = 8'hA5;
                plen = plen + 6;
            end
        end
    endtask

    task make_arp;
        integer p;
        begin
            for (p = 0; p < 6; p = p + 1) build[p] = 8'hFF;
            build[6] = 8'h02; build[7] = 8'h11; build[8] = 8'h22; build[9] = 8'h33; build[10] = 8'h44; build[11] = 8'h55;
            build[12] = 8'h08; build[13] = 8'h06;
            for (p = 14; p < 60; p = p + 1) build[p] = p[7:0];
            build_len = 60;
        end
    endtask

    // ------------------------------------------------------------------
    // receive drivers

    reg [7:0] wire_a [0:2047];
    reg [7:0] wire_b [0:2047];
    integer   wire_len_a = 0, wire_len_b = 0, err_at_a = -1, err_at_b = -1;
    reg       pend_a = 1'b0, pend_b = 1'b0;
    reg       link_a = 1'b1;

    // preamble, SFD, frame and FCS, optionally with a corrupted FCS
    task queue(input feed, input bad_fcs, input integer err_byte);
        reg [31:0] crc;
        integer p;
        begin
            crc = 32'hFFFFFFFF;
            for (p = 0; p < build_len; p = p + 1)
                crc = crc_step(crc, build[p]);
            crc = ~crc ^ (bad_fcs ? 32'h00000100 : 32'd0);
            for (p = 0; p < 8; p = p + 1) begin
                if (feed) wire_b[p] = p == 7 ? 8'hD5 : 8'h55;
                else      wire_a[p] = p == 7 ? 8'hD5 : 8'h55;
            end
            for (p = 0; p < build_len + 4; p = p + 1) begin
                if (feed) wire_b[8 + p] = p < build_len ? build[p] : crc[8*(p - build_len) +: 8];
                else      wire_a[8 + p] = p < build_len ? build[p] : crc[8*(p - build_len) +: 8];
            end
            if (feed) begin
                wire_len_b = build_len + 12;
                err_at_b   = err_byte < 0 ? -1 : err_byte + 8;
                pend_b     = 1'b1;
            end else begin
                wire_len_a = build_len + 12;
                err_at_a   = err_byte < 0 ? -1 : err_byte + 8;
                pend_a     = 1'b1;
            end
        end
    endtask

    // one receive cycle: low nibble before the rising edge, high nibble before the falling edge
    task cycle_a(input [7:0] octet, input dv, input er);
        begin
            @(negedge rxc_a_free);
            #1;
`ifdef PINS
            rxd_a = octet[3:0];
            ctl_a = dv;
`else
            drive_a = octet;
            dv_a    = dv;
            er_a    = er;
`endif
            @(posedge rxc_a_free);
            #1;
`ifdef PINS
            rxd_a = octet[7:4];
            ctl_a = dv ^ er;
`endif
        end
    endtask

    task cycle_b(input [7:0] octet, input dv, input er);
        begin
            @(negedge rxc_b);
            #1;
`ifdef PINS
            rxd_b = octet[3:0];
            ctl_b = dv;
`else
            drive_b = octet;
            dv_b    = dv;
            er_b    = er;
`endif
            @(posedge rxc_b);
            #1;
`ifdef PINS
            rxd_b = octet[7:4];
            ctl_b = dv ^ er;
`endif
        end
    endtask

    integer pa, pb;

    // in-band status between frames: 1000 Mb/s, full duplex, link
    always begin
        if (pend_a) begin
            for (pa = 0; pa < wire_len_a; pa = pa + 1)
                cycle_a(wire_a[pa], 1'b1, pa == err_at_a);
            for (pa = 0; pa < 12; pa = pa + 1)
                cycle_a({2{1'b1, 2'b10, link_a}}, 1'b0, 1'b0);
            pend_a = 1'b0;
        end else begin
            cycle_a({2{1'b1, 2'b10, link_a}}, 1'b0, 1'b0);
        end
    end

    always begin
        if (pend_b) begin
            for (pb = 0; pb < wire_len_b; pb = pb + 1)
                cycle_b(wire_b[pb], 1'b1, pb == err_at_b);
            for (pb = 0; pb < 12; pb = pb + 1)
                cycle_b(8'hDD, 1'b0, 1'b0);
            pend_b = 1'b0;
        end else begin
            cycle_b(8'hDD, 1'b0, 1'b0);
        end
    end

    // ------------------------------------------------------------------
    // register bus

    task reg_write(input [15:0] addr, input [31:0] data);
        begin
            @(posedge clk_core);
            rb_addr <= addr; rb_wdata <= data; rb_we <= 1'b1;
            @(posedge clk_core);
            rb_we <= 1'b0;
            repeat (16) @(posedge clk_core);
        end
    endtask

    task reg_read(input [15:0] addr, output [31:0] data);
        integer wait_cycles;
        begin
            @(posedge clk_core);
            rb_addr <= addr; rb_re <= 1'b1;
            @(posedge clk_core);
            rb_re <= 1'b0;
            wait_cycles = 0;
            while (!rb_rack && wait_cycles < 9) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_rack) begin
                fail("register read not answered within 8 cycles");
                data = 32'hDEADBEEF;
            end else begin
                data = rb_rdata;
            end
        end
    endtask

    task check_reg(input [15:0] addr, input [31:0] expected);
        reg [31:0] value;
        begin
            reg_read(addr, value);
            if (value !== expected) begin
                $display("tb_feed: register 0x%04h read 0x%08h, expected 0x%08h", addr, value, expected);
                fail("register readback");
            end else begin
                pass("register readback");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // frame cases

    localparam OUT_NONE = 0, OUT_EVENT = 1, OUT_HOST = 2;

    // send the frame in build[], wait and check what came out
    task run_frame(input [8*40-1:0] name, input feed, input bad_fcs, input integer err_byte,
                   input [2:0] kind, input integer out, input [4:0] ch, input answer,
                   input [63:0] seq, input [15:0] cnt, input eos, input sess_ok);
        integer d0, e0, h0;
        begin
            d0 = desc_count; e0 = ev_count; h0 = host_count;
            $display("tb_feed: sending %0s on feed %s, %0d bytes", name, feed ? "B" : "A", build_len + 4);
            queue(feed, bad_fcs, err_byte);
            wait (!(feed ? pend_b : pend_a));
            repeat (60) @(posedge clk_core);
            if (desc_count != d0 + 1) fail("no descriptor");
            else if (last_kind != kind || last_desc_b != feed) begin
                $display("tb_feed: descriptor kind %0d from feed %0d, expected %0d", last_kind, last_desc_b, kind);
                fail("descriptor kind");
            end else pass("descriptor kind");
            if (ev_count != e0 + (out == OUT_EVENT)) fail("event count");
            if (host_count != h0 + (out == OUT_HOST)) fail("host count");
            if (out == OUT_EVENT && ev_count == e0 + 1) begin
                if (last_ev[`EV_CH] !== ch || last_ev[`EV_ANSWER] !== answer || last_ev[`EV_SEQ] !== seq ||
                    last_ev[`EV_CNT] !== cnt || last_ev[`EV_EOS] !== eos || last_ev[`EV_SESS_OK] !== sess_ok ||
                    last_ev[`EV_KIND] !== `EVK_PACKET || last_ev[28:27] !== {1'b0, feed} ||
                    last_ev[`FH_LEN] !== build_len) begin
                    $display("tb_feed: event ch %0d answer %0d seq %h cnt %0d eos %0d sess_ok %0d src %0d len %0d",
                             last_ev[`EV_CH], last_ev[`EV_ANSWER], last_ev[`EV_SEQ], last_ev[`EV_CNT],
                             last_ev[`EV_EOS], last_ev[`EV_SESS_OK], last_ev[28:27], last_ev[`FH_LEN]);
                    fail("event fields");
                end else pass("event fields");
            end
            if (out == OUT_HOST && host_count == h0 + 1) begin
                if (host_fh[`FH_LEN] !== build_len || host_fh[28:27] !== {1'b0, feed}) fail("host handle");
                else pass("host handle");
            end
        end
    endtask

    // compare the stored frame with what was sent
    task check_buffer(input [8:0] addr);
        integer w, b;
        reg ok;
        begin
            ok = 1'b1;
            for (w = 0; w < (build_len + 15) / 16; w = w + 1) begin
                @(posedge clk_core);
                fa_rd_en <= 1'b1; fa_rd_addr <= addr + w;
                @(posedge clk_core);
                fa_rd_en <= 1'b0;
                @(posedge clk_core);
                #1;
                for (b = 0; b < 16 && 16*w + b < build_len; b = b + 1)
                    if (fa_rd_data[8*b +: 8] !== build[16*w + b])
                        ok = 1'b0;
            end
            if (ok) pass("stored frame matches");
            else fail("stored frame differs");
        end
    endtask

    // ------------------------------------------------------------------
    // sequence

    localparam [79:0] SESSION = "ABCDEFGHIJ";
    localparam [31:0] GROUP0  = 32'hEF010101;
    localparam [31:0] GROUP5  = 32'hEF010105;
    localparam [31:0] LOCAL   = 32'h0A000063;
    integer plen, k;
    integer timeout;
    reg [31:0] value;

    initial begin
        $display("tb_feed: start");
        // the reset controller holds a core reset for 320 cycles
        repeat (320) @(posedge clk_core);
        rst_core <= 1'b0;
        @(posedge rxc_a_free) rst_rx_a <= 1'b0;
        @(posedge rxc_b) rst_rx_b <= 1'b0;

        // registers
        check_reg(16'h0100 + 3, 32'h0212080A);
        check_reg(16'h0100 + 4, 32'hFFFF0A00);
        reg_write(16'h0012, LOCAL);
        reg_write(16'h0100 + 1, GROUP0);
        reg_write(16'h0100 + 2, {16'd27000, 16'd5000});
        reg_write(16'h0100 + 5, 32'h44434241);
        reg_write(16'h0100 + 6, 32'h48474645);
        reg_write(16'h0100 + 7, 32'h00004A49);
        reg_write(16'h0100 + 0, 32'h1);
        reg_write(16'h0100 + 32*5 + 1, GROUP5);
        reg_write(16'h0100 + 32*5 + 2, {16'd27005, 16'd5005});
        reg_write(16'h0100 + 32*5 + 0, 32'h1);
        reg_write(16'h0100 + 32*3 + 1, LOCAL);
        reg_write(16'h0100 + 32*3 + 2, {16'd27003, 16'd27000});
        reg_write(16'h0100 + 32*3 + 0, 32'h1);
        reg_write(16'h0100 + 32*7 + 1, LOCAL);
        reg_write(16'h0100 + 32*7 + 2, {16'd27007, 16'd27007});
        reg_write(16'h0100 + 32*7 + 0, 32'h3);
        check_reg(16'h0100 + 2, {16'd27000, 16'd5000});
        check_reg(16'h0100 + 3, 32'h0212080A);
        check_reg(16'h0100 + 7, 32'h00004A49);
        check_reg(16'h0100 + 32*5 + 4, 32'hFFFF0A00);

        // wait for both feeds
        $display("tb_feed: waiting for the feeds to come up");
        timeout = 0;
        while (feed_up !== 2'b11 && timeout < 40000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        if (feed_up !== 2'b11) fail("feeds did not come up");
        else pass("feeds up");

        // frames
        make_mold(SESSION, 64'h1122334455667788, 16'd3, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        run_frame("channel 0 packet", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'h1122334455667788, 16'd3, 1'b0, 1'b1);
        check_buffer(last_ev[`FH_ADDR]);

        make_mold("ZZZZZZZZZZ", 64'd900, 16'd0, plen);
        make_udp(GROUP5, 16'd5005, plen, 1'b0);
        run_frame("channel 5 heartbeat, other session", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd5, 1'b0, 64'd900, 16'd0, 1'b0, 1'b0);

        make_mold(SESSION, 64'd77, 16'hFFFF, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        run_frame("end of session", 1'b1, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd77, 16'd0, 1'b1, 1'b1);

        make_mold(SESSION, 64'd1000, 16'd2, plen);
        make_udp(LOCAL, 16'd27005, plen, 1'b1);
        run_frame("answer for channel 5", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd5, 1'b1, 64'd1000, 16'd2, 1'b0, 1'b0);

        // key order: lower channel first, channel key before answer key
        make_mold(SESSION, 64'd2000, 16'd1, plen);
        make_udp(LOCAL, 16'd27000, plen, 1'b1);
        run_frame("answer key of 0 against channel key of 3", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b1, 64'd2000, 16'd1, 1'b0, 1'b1);
        make_udp(LOCAL, 16'd27003, plen, 1'b1);
        run_frame("answer key of 3", 1'b1, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd3, 1'b1, 64'd2000, 16'd1, 1'b0, 1'b0);
        make_udp(LOCAL, 16'd27007, plen, 1'b1);
        run_frame("both keys of 7", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd7, 1'b0, 64'd2000, 16'd1, 1'b0, 1'b0);
        check_reg(16'h0100 + 32*7 + 0, 32'h3);

        make_mold(SESSION, 64'd5, 16'd40, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        run_frame("long packet", 1'b1, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd5, 16'd40, 1'b0, 1'b1);

        make_mold(SESSION, 64'd5, 16'd1, plen);
        make_udp(GROUP0, 16'd6000, plen, 1'b1);
        run_frame("unmatched port", 1'b0, 1'b0, -1, `KIND_UDP, OUT_HOST, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        make_arp;
        run_frame("ARP request", 1'b0, 1'b0, -1, `KIND_HOST, OUT_HOST, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        make_mold(SESSION, 64'd6, 16'd1, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        run_frame("bad FCS", 1'b0, 1'b1, -1, `KIND_FCS, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);
        run_frame("RX_ER in frame", 1'b0, 1'b0, 30, `KIND_FCS, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        build[25] = build[25] ^ 8'h01;
        run_frame("bad header checksum", 1'b0, 1'b0, -1, `KIND_IPUDP, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);
        build[25] = build[25] ^ 8'h01;
        build[50] = build[50] ^ 8'h01;
        run_frame("bad UDP checksum", 1'b0, 1'b0, -1, `KIND_IPUDP, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        build_len = 40;
        run_frame("runt", 1'b0, 1'b0, -1, `KIND_LENGTH, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        make_mold(SESSION, 64'd8, 16'd1, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        build[17] = build[17] + 8'd2;
        run_frame("IPv4 length past the frame", 1'b0, 1'b0, -1, `KIND_IPUDP, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        make_mold(SESSION, 64'd9, 16'd1, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        build[20] = 8'h20;
        build[24] = 8'h00; build[25] = 8'h00;
        {build[24], build[25]} = ~fold(word_sum(14, 34));
        run_frame("fragment", 1'b1, 1'b0, -1, `KIND_HOST, OUT_HOST, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        // fill the buffer with frames that are never freed
        ev_ready = 1'b1;
        make_mold(SESSION, 64'd10, 16'd240, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        $display("tb_feed: holding frees back, %0d words per frame", (build_len + 15) / 16);
        hold_frees = 1'b1;
        @(posedge clk_core) free0_valid <= 1'b0;
        for (k = 0; k < 5; k = k + 1)
            run_frame("buffer filler", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd10, 16'd240, 1'b0, 1'b1);
        run_frame("no room", 1'b0, 1'b0, -1, `KIND_OVERRUN, OUT_NONE, 5'd0, 1'b0, 64'd0, 16'd0, 1'b0, 1'b0);

        // release the held frames by tag, newest first, and one tag that is not held
        for (k = 0; k < 6; k = k + 1) begin
            @(posedge clk_core);
            free0_valid <= 1'b1; free0_feed <= 1'b0; free0_tag <= last_ev[`FH_ID] - k[6:0];
            @(posedge clk_core);
            free0_valid <= 1'b0;
        end
        hold_frees = 1'b0;
        repeat (600) @(posedge clk_core);
        run_frame("after frees", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd10, 16'd240, 1'b0, 1'b1);

        // feed loss and rejoin
        $display("tb_feed: stopping the feed A clock for 2 us");
        @(negedge rxc_a_free) run_a = 1'b0;
        #2000;
        if (feed_up[0] !== 1'b0) fail("feed A still up without a clock");
        else pass("feed A down after clock loss");
        if (stat[0][7] != 1) fail("link down not counted");
        else pass("link down counted");
        @(negedge rxc_a_free) run_a = 1'b1;

        make_mold(SESSION, 64'd11, 16'd1, plen);
        make_udp(GROUP0, 16'd5000, plen, 1'b1);
        run_frame("feed B while A is down", 1'b1, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd11, 16'd1, 1'b0, 1'b1);

        timeout = 0;
        while (feed_up[0] !== 1'b1 && timeout < 40000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        if (feed_up[0] !== 1'b1) fail("feed A did not rejoin");
        else $display("tb_feed:   ok feed A rejoined after %0d cycles", timeout);
        run_frame("after rejoin", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd11, 16'd1, 1'b0, 1'b1);

        // receive reset in mid-frame
        $display("tb_feed: receive reset of feed A in mid-frame");
        queue(1'b0, 1'b0, -1);
        #300;
        @(posedge rxc_a_free) rst_rx_a <= 1'b1;
        #3000;
        @(posedge rxc_a_free) rst_rx_a <= 1'b0;
        wait (!pend_a);
        timeout = 0;
        while (feed_up[0] !== 1'b1 && timeout < 40000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        if (feed_up[0] !== 1'b1) fail("feed A did not rejoin after its reset");
        else pass("feed A rejoined after its reset");
        run_frame("after receive reset", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd11, 16'd1, 1'b0, 1'b1);

        // in-band link status
        $display("tb_feed: in-band link down on feed A");
        link_a = 1'b0;
        #1000;
        if (feed_up[0] !== 1'b0) fail("feed A up with the in-band link down");
        else pass("feed A down on in-band link down");
        link_a = 1'b1;
        timeout = 0;
        while (feed_up[0] !== 1'b1 && timeout < 40000) begin
            @(posedge clk_core);
            timeout = timeout + 1;
        end
        if (feed_up[0] !== 1'b1) fail("feed A did not rejoin after link up");
        else pass("feed A rejoined after link up");
        run_frame("after link up", 1'b0, 1'b0, -1, `KIND_UDP, OUT_EVENT, 5'd0, 1'b0, 64'd11, 16'd1, 1'b0, 1'b1);

        // tracker stall: two frames wait, a register read still answers
        $display("tb_feed: tracker not ready for 2 frames");
        ev_ready = 1'b0;
        k = ev_count;
        queue(1'b0, 1'b0, -1);
        wait (!pend_a);
        make_mold(SESSION, 64'd12, 16'd2, plen);
        make_udp(GROUP5, 16'd5005, plen, 1'b1);
        queue(1'b1, 1'b0, -1);
        wait (!pend_b);
        repeat (60) @(posedge clk_core);
        if (ev_count != k || !ev_valid || ev[`EV_CH] !== 5'd0) fail("event not held while the tracker stalls");
        else pass("event held while the tracker stalls");
        check_reg(16'h0100 + 32*5 + 2, {16'd27005, 16'd5005});
        @(posedge clk_core);
        ev_ready <= 1'b1;
        repeat (20) @(posedge clk_core);
        if (ev_count != k + 2 || last_ev[`EV_CH] !== 5'd5 || last_ev[`EV_SEQ] !== 64'd12 || last_ev[28:27] !== 2'd1)
            fail("events after the stall");
        else pass("events after the stall");

        // statistics
        if (stat[0][0] != 24 || stat[1][0] != 6) begin
            $display("tb_feed: frames counted A %0d B %0d", stat[0][0], stat[1][0]);
            fail("frame counters");
        end else pass("frame counters");
        if (stat[0][1] != 2 || stat[0][2] != 3 || stat[0][3] != 1 || stat[0][4] != 1 || stat[0][5] != 1 ||
            stat[1][5] != 1 || stat[0][10] != 1 || stat[0][7] != 3) begin
            $display("tb_feed: A fcs %0d ipudp %0d length %0d overflow %0d host %0d unmatched %0d link %0d, B host %0d",
                     stat[0][1], stat[0][2], stat[0][3], stat[0][4], stat[0][5], stat[0][10], stat[0][7], stat[1][5]);
            fail("error counters");
        end else pass("error counters");

        if (errors == 0) $display("tb_feed: PASS, %0d checks", checks);
        else $display("tb_feed: FAIL, %0d errors, %0d checks passed", errors, checks);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("tb_feed: FAIL, time-out");
        $finish;
    end

endmodule
