// Subscriber port testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_sub_port;

    `include "unit_check.svh"

    localparam PORT = 5;
    localparam [15:0] BASE = 16'h0800 + 16 * PORT;
    localparam [15:0] FEED_BASE = 16'h0800 + 16 * 12;

    // clocks: one frequency, the transmit clock shifted
    reg clk_core = 0;
    reg clk_tx = 0;

    always #4 clk_core = ~clk_core;

    initial begin
        #2.7;
        forever #4 clk_tx = ~clk_tx;
    end

    reg rst_core = 1;
    reg rst_tx = 1;

    // time base in Gray code
    reg [15:0] tick = 0;
    reg [15:0] tick_gray = 0;

    always @(posedge clk_core) begin
        tick <= tick + 1;
        tick_gray <= (tick + 1) ^ ((tick + 1) >> 1);
    end

    // units: a subscriber port and a feed transmitter without rewrite
    reg                wr_en = 0, feed_wr_en = 0;
    reg  [`EW_W-1:0]   wr_word = 0;
    wire [9:0]         wr_free, feed_wr_free;
    wire               idle, feed_idle;
    wire [7:0]         txd, feed_txd;
    wire               tx_en, tx_er, feed_tx_en, feed_tx_er;
    reg  [15:0]        rb_addr = 0;
    reg  [31:0]        rb_wdata = 0;
    reg                rb_we = 0, rb_re = 0;
    wire [31:0]        port_rdata, feed_rdata;
    wire               port_rack, feed_rack;
    wire [31:0]        rb_rdata = port_rdata | feed_rdata;
    wire               rb_rack = port_rack | feed_rack;

    sub_port #(.PORT(PORT), .REWRITE(1)) dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(wr_en), .wr_word(wr_word), .wr_free(wr_free), .idle(idle),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(txd), .tx_en(tx_en), .tx_er(tx_er),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(port_rdata), .rb_rack(port_rack), .st_ready(1'b1)
    );

    sub_port #(.PORT(12), .REWRITE(0)) feed_tx (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(feed_wr_en), .wr_word(wr_word), .wr_free(feed_wr_free), .idle(feed_idle),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(feed_txd), .tx_en(feed_tx_en), .tx_er(feed_tx_er),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(feed_rdata), .rb_rack(feed_rack), .st_ready(1'b1)
    );

    // frames written and not yet ended on the wire, and a frame being written
    integer frames_held = 0;
    bit     writing_frame = 0;

    // port settings as last written, for the expected frames
    reg [47:0] mac_dst = 0, mac_src = 0;
    reg [31:0] ip_src = 0, ip_dst = 0;

    // expected frames of each transmitter, as one byte stream and lengths
    // An expected frame is good (0), ends in an underrun with TX_ER (1), or
    // is cut by a reset (2) and then only must not look like a good frame.
    byte unsigned want_bytes_0 [$], want_bytes_1 [$];
    integer       want_len_0   [$], want_len_1   [$];
    integer       want_error_0 [$], want_error_1 [$];

    task automatic push_want(input integer unit, input byte unsigned value);
        if (unit == 0) want_bytes_0.push_back(value); else want_bytes_1.push_back(value);
    endtask

    task automatic push_frame(input integer unit, input integer length, input integer kind);
        if (unit == 0) begin
            want_len_0.push_back(length);
            want_error_0.push_back(kind);
        end else begin
            want_len_1.push_back(length);
            want_error_1.push_back(kind);
        end
    endtask

    function automatic integer frames_due(input integer unit);
        frames_due = (unit == 0) ? want_len_0.size() : want_len_1.size();
    endfunction

    function automatic byte unsigned pop_byte(input integer unit);
        pop_byte = (unit == 0) ? want_bytes_0.pop_front() : want_bytes_1.pop_front();
    endfunction

    function automatic integer pop_len(input integer unit);
        pop_len = (unit == 0) ? want_len_0.pop_front() : want_len_1.pop_front();
    endfunction

    function automatic integer pop_kind(input integer unit);
        pop_kind = (unit == 0) ? want_error_0.pop_front() : want_error_1.pop_front();
    endfunction

    // frame under construction by the testbench
    byte unsigned frame [0:1599];
    integer       frame_len;

    // one's complement sum of big-endian words of frame bytes
    function automatic [31:0] sum_bytes(input [31:0] sum, input integer first, input integer count);
        integer k;
        for (k = first; k < first + count; k = k + 2)
            sum = sum + {frame[k], (k + 1 < first + count) ? frame[k + 1] : 8'd0};
        sum_bytes = sum;
    endfunction

    function automatic [15:0] fold(input [31:0] sum);
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        fold = sum[15:0];
    endfunction

    // header and UDP checksums of the frame buffer, from scratch
    function automatic [15:0] ip_checksum();
        reg [7:0] hi, lo;
        hi = frame[24];
        lo = frame[25];
        frame[24] = 0;
        frame[25] = 0;
        ip_checksum = ~fold(sum_bytes(0, 14, 20));
        frame[24] = hi;
        frame[25] = lo;
    endfunction

    function automatic [15:0] udp_checksum();
        reg [7:0]  hi, lo;
        reg [31:0] sum;
        integer    udp_len;
        udp_len = {frame[38], frame[39]};
        hi = frame[40];
        lo = frame[41];
        frame[40] = 0;
        frame[41] = 0;
        sum = sum_bytes(0, 26, 8) + 32'd17 + udp_len;
        sum = sum_bytes(sum, 34, udp_len);
        udp_checksum = ~fold(sum);
        if (udp_checksum == 0)
            udp_checksum = 16'hFFFF;
        frame[40] = hi;
        frame[41] = lo;
    endfunction

    task automatic set_sums(input bit zero_udp);
        reg [15:0] value;
        value = ip_checksum();
        frame[24] = value[15:8];
        frame[25] = value[7:0];
        value = zero_udp ? 16'd0 : udp_checksum();
        frame[40] = value[15:8];
        frame[41] = value[7:0];
    endtask

    // an IPv4 UDP frame of length bytes without FCS
    task automatic make_frame(input integer length, input integer seed, input bit zero_udp);
        integer k;
        frame_len = length;
        for (k = 0; k < length; k = k + 1)
            frame[k] = (seed * 7 + k * 13) & 255;
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        frame[14] = 8'h45;
        frame[15] = 8'h00;
        {frame[16], frame[17]} = length - 14;
        frame[20] = 8'h40;
        frame[21] = 8'h00;
        frame[22] = 8'd31;
        frame[23] = 8'd17;
        {frame[38], frame[39]} = length - 34;
        set_sums(zero_udp);
    endtask

    // expected frame after rewrite: addresses, both sums from scratch, padding
    task automatic expect_frame(input integer unit, input bit rewrite, input integer error);
        byte unsigned saved [0:1599];
        integer k, length;
        reg [15:0] value;
        bit zero_udp;
        for (k = 0; k < frame_len; k = k + 1)
            saved[k] = frame[k];
        zero_udp = frame[40] == 0 && frame[41] == 0;
        if (rewrite) begin
            for (k = 0; k < 6; k = k + 1) begin
                frame[k]     = mac_dst[8*(5-k) +: 8];
                frame[6 + k] = mac_src[8*(5-k) +: 8];
            end
            for (k = 0; k < 4; k = k + 1) begin
                frame[26 + k] = ip_src[8*(3-k) +: 8];
                frame[30 + k] = ip_dst[8*(3-k) +: 8];
            end
            set_sums(zero_udp);
        end
        length = frame_len < 60 ? 60 : frame_len;
        for (k = 0; k < length; k = k + 1)
            push_want(unit, k < frame_len ? frame[k] : 8'd0);
        push_frame(unit, length, error);
        for (k = 0; k < frame_len; k = k + 1)
            frame[k] = saved[k];
    endtask

    // write the frame buffer into a FIFO, once it has room for all of it
    task automatic write_frame(input integer unit, input integer gap_after, input integer stall_word, input integer stall_cycles);
        integer words, w, b, n;
        logic [`EW_W-1:0] word;
        words = (frame_len + 15) / 16;
        n = 0;
        while ((unit == 0 ? wr_free : feed_wr_free) < words && n < 100000) begin
            @(negedge clk_core);
            n = n + 1;
        end
        check(n < 100000, "FIFO never had room for a frame");
        writing_frame = (unit == 0);
        for (w = 0; w < words; w = w + 1) begin
            if (w == stall_word)
                repeat (stall_cycles) @(negedge clk_core);
            word = 0;
            for (b = 0; b < 16; b = b + 1)
                word[8*b +: 8] = (16 * w + b < frame_len) ? frame[16 * w + b] : 8'hEE;
            word[`EW_SOP] = (w == 0);
            word[`EW_EOP] = (w == words - 1);
            word[`EW_LAST] = (w == words - 1) ? frame_len % 16 : 4'd0;
            word[`EW_META] = (w < 3) ? $urandom : 10'd0;
            @(negedge clk_core);
            wr_word = word;
            wr_en = (unit == 0);
            feed_wr_en = (unit == 1);
            @(negedge clk_core);
            wr_en = 0;
            feed_wr_en = 0;
        end
        writing_frame = 0;
        repeat (gap_after) @(negedge clk_core);
    endtask

    // register bus
    `define RB_CLOCK clk_core
    `include "register_bus.svh"

    task automatic read_reg(input [15:0] addr, output [31:0] data);
        bit answered;
        rb_read(addr, data, answered);
        check(answered, $sformatf("register 0x%04h not answered", addr));
    endtask

    task automatic set_addresses(input integer seed);
        mac_dst = 48'h0A_1B_2C_3D_4E_50 + seed;
        mac_src = 48'h02_00_5E_00_00_10 + seed;
        ip_src  = 32'hC0A8_0A01 + seed;
        ip_dst  = 32'hEF01_0203 + 256 * seed;
        rb_write(BASE + 1, {16'd0, mac_dst[47:32]});
        rb_write(BASE + 2, mac_dst[31:0]);
        rb_write(BASE + 3, {16'd0, mac_src[47:32]});
        rb_write(BASE + 4, mac_src[31:0]);
        rb_write(BASE + 5, ip_src);
        rb_write(BASE + 6, ip_dst);
    endtask

    // transmit monitors, one per transmitter
    integer frames_seen [0:1];
    integer gap_min     [0:1];
    longint last_end    [0:1];
    longint tx_cycle = 0;
    longint last_tx_activity = 0;

    initial begin
        frames_seen[0] = 0;
        frames_seen[1] = 0;
        gap_min[0] = 1000;
        gap_min[1] = 1000;
        last_end[0] = -100;
        last_end[1] = -100;
    end

    always @(posedge clk_tx) tx_cycle <= tx_cycle + 1;

    byte unsigned got [0:1][0:1599];
    integer       got_len [0:1];
    bit           got_er  [0:1];
    bit           active  [0:1];

    initial begin
        got_len[0] = 0;
        got_len[1] = 0;
        active[0] = 0;
        active[1] = 0;
    end

    always @(posedge clk_tx) begin
        monitor(0, txd, tx_en, tx_er);
        monitor(1, feed_txd, feed_tx_en, feed_tx_er);
        if (tx_en)
            last_tx_activity = tx_cycle;
    end

    task automatic monitor(input integer unit, input [7:0] data, input bit enable, input bit error);
        if (enable) begin
            if (!active[unit]) begin
                active[unit] = 1;
                got_len[unit] = 0;
                got_er[unit] = 0;
                if (case_name != "")
                    check(tx_cycle - last_end[unit] > 12,
                          $sformatf("unit %0d: inter-frame gap of %0d cycles", unit, tx_cycle - last_end[unit] - 1));
            end
            if (got_len[unit] < 1600)
                got[unit][got_len[unit]] = data;
            got_len[unit] = got_len[unit] + 1;
            got_er[unit] = got_er[unit] | error;
        end else if (active[unit]) begin
            active[unit] = 0;
            last_end[unit] = tx_cycle - 1;
            finish_frame(unit);
        end
    endtask

    // compare a frame on the wire with the next expected one
    task automatic finish_frame(input integer unit);
        integer k, length, mismatches, first_bad, kind;
        reg [31:0] crc;
        byte unsigned value, bad_value;
        string what;
        frames_seen[unit] = frames_seen[unit] + 1;
        if (unit == 0 && frames_held > 0)
            frames_held = frames_held - 1;
        what = $sformatf("unit %0d frame %0d", unit, frames_seen[unit]);
        if (frames_due(unit) == 0) begin
            check(0, {what, ": not expected"});
            return;
        end
        length = pop_len(unit);
        kind = pop_kind(unit);
        if (kind != 0) begin
            if (kind == 1)
                check(got_er[unit], {what, ": no TX_ER on an underrun"});
            else
                check(got_er[unit] || got_len[unit] < length + 12, {what, ": frame cut by a reset sent whole"});
            for (k = 0; k < length; k = k + 1)
                value = pop_byte(unit);
            return;
        end
        check(!got_er[unit], {what, ": TX_ER asserted"});

        // preamble and SFD
        mismatches = 0;
        for (k = 0; k < 7; k = k + 1)
            mismatches = mismatches + (got[unit][k] != 8'h55);
        check(mismatches == 0 && got[unit][7] == 8'hD5, {what, ": preamble or SFD"});
        check_eq(got_len[unit], length + 12, {what, ": bytes on the wire"});

        // frame bytes
        mismatches = 0;
        first_bad = -1;
        for (k = 0; k < length; k = k + 1) begin
            value = pop_byte(unit);
            if (got[unit][8 + k] != value) begin
                mismatches = mismatches + 1;
                if (first_bad < 0) begin
                    first_bad = k;
                    bad_value = value;
                end
            end
        end
        check(mismatches == 0, $sformatf("%s: %0d bytes differ, first is byte %0d, 0x%02h instead of 0x%02h",
                                         what, mismatches, first_bad, got[unit][8 + (first_bad < 0 ? 0 : first_bad)], bad_value));

        // FCS over the frame as sent
        crc = 32'hFFFFFFFF;
        for (k = 8; k < got_len[unit] - 4 && k < 1600; k = k + 1)
            crc = crc_byte(crc, got[unit][k]);
        crc = ~crc;
        check({got[unit][got_len[unit] - 1], got[unit][got_len[unit] - 2], got[unit][got_len[unit] - 3], got[unit][got_len[unit] - 4]} == crc,
              {what, ": FCS"});
    endtask

    function automatic [31:0] crc_byte(input [31:0] value, input [7:0] data);
        integer i;
        for (i = 0; i < 8; i = i + 1)
            value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        crc_byte = value;
    endfunction

    // wait until both transmitters have sent everything expected
    task automatic drain(input integer limit);
        integer n;
        for (n = 0; n < limit && (frames_due(0) != 0 || frames_due(1) != 0 || active[0] || active[1]); n = n + 1)
            @(posedge clk_tx);
        check(frames_due(0) == 0, $sformatf("%0d frames never sent by the port", frames_due(0)));
        check(frames_due(1) == 0, $sformatf("%0d frames never sent by the feed transmitter", frames_due(1)));
        repeat (40) @(posedge clk_tx);
    endtask

    // idle: must drop while a frame is held or sent, and rise once all is sent
    // A frame counts from its first word written to its end on the wire. The
    // checks pause for 200 cycles after a reset and while a frame is only
    // partly written, because a port that has ended a frame with TX_ER
    // discards the rest of it as it arrives and cannot start another.
    integer write_age = 1000;
    integer reset_age = 1000;
    reg     rst_core_q = 1;

    always @(posedge clk_core) begin
        write_age = wr_en ? 0 : write_age + 1;
        reset_age = (rst_core || rst_tx) ? 0 : reset_age + 1;
        if (rst_core || rst_tx)
            frames_held = 0;
        else if (wr_en && wr_word[`EW_SOP])
            frames_held = frames_held + 1;
        if (case_name != "" && reset_age > 200) begin
            if (write_age > 8 && (frames_held > 0 || active[0]))
                check(!idle, "idle while frames wait or are being sent");
            if (write_age > 40 && frames_held == 0 && !writing_frame && !active[0] && tx_cycle - last_end[0] > 12 + 8)
                check(idle, "not idle with the FIFO empty and the gap passed");
        end
    end

    // no room reported while the core side is in reset, from its second cycle
    always @(posedge clk_core) begin
        rst_core_q <= rst_core;
        if (case_name != "" && rst_core && rst_core_q)
            check(wr_free == 0, "wr_free nonzero during the core reset");
    end

    integer n, k, frames_before, lengths [0:9];
    reg [31:0] value, tx_frames_before, underruns_before;
    bit answered;

    initial begin
        lengths[0] = 60;  lengths[1] = 61;  lengths[2] = 64;  lengths[3] = 100; lengths[4] = 127;
        lengths[5] = 128; lengths[6] = 129; lengths[7] = 500; lengths[8] = 1000; lengths[9] = 1514;

        repeat (20) @(negedge clk_core);
        rst_core = 0;
        rst_tx = 0;
        repeat (50) @(negedge clk_core);

        // registers and their reset values
        case_begin("registers");
        read_reg(BASE + 7, value);
        check_eq(value, 16, "PORT_LAG_LIMIT after reset");
        read_reg(BASE + 0, value);
        check_eq(value, 0, "PORT_CTRL after reset");
        read_reg(BASE + 8, value);
        check_eq(value, 1, "PORT_STATUS after reset");
        rb_write(BASE + 0, 1);
        rb_write(BASE + 7, 32'd5);
        set_addresses(1);
        read_reg(BASE + 0, value);
        check_eq(value, 1, "PORT_CTRL");
        read_reg(BASE + 1, value);
        check_eq(value, mac_dst[47:32], "PORT_MAC_DST_HI");
        read_reg(BASE + 2, value);
        check_eq(value, mac_dst[31:0], "PORT_MAC_DST_LO");
        read_reg(BASE + 3, value);
        check_eq(value, mac_src[47:32], "PORT_MAC_SRC_HI");
        read_reg(BASE + 4, value);
        check_eq(value, mac_src[31:0], "PORT_MAC_SRC_LO");
        read_reg(BASE + 5, value);
        check_eq(value, ip_src, "PORT_IP_SRC");
        read_reg(BASE + 6, value);
        check_eq(value, ip_dst, "PORT_IP_DST");
        read_reg(BASE + 7, value);
        check_eq(value, 5, "PORT_LAG_LIMIT");
        rb_read(BASE - 16, value, answered);
        check(!answered, "register of the port below answered");
        rb_read(BASE + 16, value, answered);
        check(!answered, "register of the port above answered");
        case_end();

        // rewrite of addresses and both sums over every length class
        case_begin("rewrite_lengths");
        for (n = 0; n < 10; n = n + 1) begin
            make_frame(lengths[n], n, 0);
            expect_frame(0, 1, 0);
            write_frame(0, 0, -1, 0);
        end
        drain(20000);
        case_end();

        // a zero UDP checksum stays zero, a computed zero goes out as 0xFFFF
        case_begin("udp_checksum_rules");
        make_frame(80, 3, 1);
        expect_frame(0, 1, 0);
        write_frame(0, 0, -1, 0);
        make_frame(90, 4, 0);
        begin
            byte unsigned saved [0:1599];
            reg [31:0] sum;
            reg [15:0] word;
            for (k = 0; k < frame_len; k = k + 1)
                saved[k] = frame[k];
            for (k = 0; k < 4; k = k + 1) begin
                frame[26 + k] = ip_src[8*(3-k) +: 8];
                frame[30 + k] = ip_dst[8*(3-k) +: 8];
            end
            frame[42] = 0;
            frame[43] = 0;
            frame[40] = 0;
            frame[41] = 0;
            sum = sum_bytes(0, 26, 8) + 32'd17 + (frame_len - 34);
            sum = sum_bytes(sum, 34, frame_len - 34);
            word = 16'hFFFF - fold(sum);
            for (k = 0; k < frame_len; k = k + 1)
                frame[k] = saved[k];
            frame[42] = word[15:8];
            frame[43] = word[7:0];
            set_sums(0);
        end
        expect_frame(0, 1, 0);
        k = want_bytes_0.size() - 90;
        check(want_bytes_0[k + 40] == 8'hFF && want_bytes_0[k + 41] == 8'hFF, "testbench did not build a computed zero");
        write_frame(0, 0, -1, 0);
        drain(5000);
        case_end();

        // start on three words, or on the whole frame
        case_begin("start_rule");
        make_frame(200, 9, 0);
        expect_frame(0, 1, 0);
        frames_before = frames_seen[0];
        fork
            write_frame(0, 0, 2, 300);
            begin
                repeat (200) @(negedge clk_core);
                check(!active[0] && frames_seen[0] == frames_before, "started on two words of a long frame");
            end
        join
        drain(5000);

        // Only a feed transmitter can get a frame of under three words, and
        // it starts once the whole frame is in; padding brings it to 60 bytes.
        make_frame(30, 10, 0);
        expect_frame(1, 0, 0);
        write_frame(1, 0, -1, 0);
        drain(2000);
        case_end();

        // back-to-back frames: gap, order and FIFO room
        case_begin("fill_fifo");
        k = 512;
        for (n = 0; n < 40; n = n + 1) begin
            make_frame(lengths[$urandom % 10], 20 + n, n % 5 == 0);
            expect_frame(0, 1, 0);
            write_frame(0, 0, -1, 0);
            check(wr_free <= 512, $sformatf("wr_free %0d above 512", wr_free));
            if (wr_free < k)
                k = wr_free;
        end
        check(k < 96, $sformatf("FIFO never nearly full, lowest wr_free %0d", k));
        drain(100000);
        case_end();

        // a missing word ends the frame with TX_ER and is counted
        case_begin("underrun");
        read_reg(BASE + 10, value);
        check_eq(value, 0, "PORT_UNDERRUNS before");
        read_reg(BASE + 9, value);
        frames_before = value;
        make_frame(400, 30, 0);
        expect_frame(0, 1, 1);
        write_frame(0, 0, 3, 400);
        make_frame(100, 31, 0);
        expect_frame(0, 1, 0);
        write_frame(0, 0, -1, 0);
        drain(5000);
        read_reg(BASE + 10, value);
        check_eq(value, 1, "PORT_UNDERRUNS after one underrun");
        read_reg(BASE + 9, value);
        check_eq(value - frames_before, 2, "PORT_TX_FRAMES after two frames");
        case_end();

        // feed transmitter: no rewrite, padding and FCS
        case_begin("feed_transmitter");
        make_frame(62, 40, 0);
        expect_frame(1, 0, 0);
        write_frame(1, 0, -1, 0);
        make_frame(44, 41, 0);
        expect_frame(1, 0, 0);
        write_frame(1, 0, -1, 0);
        make_frame(300, 42, 0);
        expect_frame(1, 0, 0);
        write_frame(1, 0, -1, 0);
        drain(5000);
        read_reg(FEED_BASE + 9, value);
        check_eq(value, 4, "feed transmitter PORT_TX_FRAMES");
        case_end();

        // transmit reset mid-frame, then a frame as soon as there is room
        case_begin("tx_reset");
        read_reg(BASE + 9, tx_frames_before);
        read_reg(BASE + 10, underruns_before);
        make_frame(1000, 50, 0);
        expect_frame(0, 1, 2);
        write_frame(0, 0, -1, 0);
        repeat (150) @(posedge clk_tx);
        check(active[0], "frame not being sent when the reset came");
        @(negedge clk_tx);
        rst_tx = 1;
        repeat (20) @(negedge clk_tx);
        rst_tx = 0;
        make_frame(120, 51, 0);
        expect_frame(0, 1, 0);
        write_frame(0, 0, -1, 0);
        drain(5000);
        // the counts run on across a transmit reset, with the cut frame and the new one
        read_reg(BASE + 9, value);
        check_eq(value, tx_frames_before + 2, "PORT_TX_FRAMES after the transmit reset");
        read_reg(BASE + 10, value);
        check_eq(value, underruns_before, "PORT_UNDERRUNS after the transmit reset");
        case_end();

        // core reset mid-frame: registers cleared, FIFO flushed, first write after
        case_begin("core_reset");
        make_frame(1000, 60, 0);
        expect_frame(0, 1, 2);
        write_frame(0, 0, -1, 0);
        repeat (150) @(posedge clk_tx);
        @(negedge clk_core);
        rst_core = 1;
        repeat (20) @(negedge clk_core);
        rst_core = 0;
        mac_dst = 0;
        mac_src = 0;
        ip_src = 0;
        ip_dst = 0;
        make_frame(70, 61, 0);
        expect_frame(0, 1, 0);
        write_frame(0, 0, -1, 0);
        drain(5000);
        read_reg(BASE + 7, value);
        check_eq(value, 16, "PORT_LAG_LIMIT after the core reset");
        read_reg(BASE + 1, value);
        check_eq(value, 0, "PORT_MAC_DST_HI after the core reset");
        read_reg(BASE + 9, value);
        check_eq(value, 1, "PORT_TX_FRAMES after the core reset");
        read_reg(BASE + 10, value);
        check_eq(value, 0, "PORT_UNDERRUNS after the core reset");
        case_end();

        tests_done();
    end

    initial begin
        #20ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
