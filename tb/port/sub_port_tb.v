// Subscriber port development testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module sub_port_tb;

    localparam PORT_RW   = 3;
    localparam PORT_FEED = 12;
    localparam QUEUE     = 64;

    // clocks, the transmit clock drifting against the core
    reg clk_core = 1'b0;
    reg clk_tx   = 1'b0;
    reg clk_tx90 = 1'b0;

    always #4 clk_core = ~clk_core;
    initial begin
        #1.3;
        forever #3.998 clk_tx = ~clk_tx;
    end
    always @(clk_tx) clk_tx90 <= #2 clk_tx;

    reg rst_core = 1'b1;
    reg rst_tx   = 1'b1;

    // time base, running unless a test holds it
    reg [15:0] tick        = 16'd0;
    reg [15:0] tick_gray   = 16'd0;
    reg        tick_frozen = 1'b0;

    always @(posedge clk_core) begin
        if (!tick_frozen)
            tick <= tick + 16'd1;
        tick_gray <= tick ^ (tick >> 1);
    end

    // register bus
    reg  [15:0] rb_addr  = 16'd0;
    reg  [31:0] rb_wdata = 32'd0;
    reg         rb_we    = 1'b0;
    reg         rb_re    = 1'b0;
    wire [31:0] rdata_rw, rdata_feed;
    wire        rack_rw, rack_feed;

    // copy bus sides
    reg              we_rw = 1'b0, we_feed = 1'b0;
    reg  [`EW_W-1:0] word_rw = 0, word_feed = 0;
    wire [9:0]       free_rw, free_feed;
    wire             idle_rw, idle_feed;
    wire [7:0]       txd8_rw, txd8_feed;
    wire             en_rw, er_rw, en_feed, er_feed;
    wire             txc_rw, ctl_rw, txc_feed, ctl_feed;
    wire [3:0]       txd_rw, txd_feed;
    wire             st_valid_rw, st_valid_feed;
    wire [`ST_W-1:0] st_id_rw, st_id_feed;
    wire [15:0]      st_amount_rw, st_amount_feed;

    sub_port #(.PORT(PORT_RW), .REWRITE(1)) dut_rw (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(we_rw), .wr_word(word_rw), .wr_free(free_rw), .idle(idle_rw),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(txd8_rw), .tx_en(en_rw), .tx_er(er_rw),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rdata_rw), .rb_rack(rack_rw),
        .st_valid(st_valid_rw), .st_id(st_id_rw), .st_amount(st_amount_rw), .st_ready(1'b1)
    );

    sub_port #(.PORT(PORT_FEED), .REWRITE(0)) dut_feed (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(we_feed), .wr_word(word_feed), .wr_free(free_feed), .idle(idle_feed),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .tick_gray(tick_gray),
        .txd(txd8_feed), .tx_en(en_feed), .tx_er(er_feed),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rdata_feed), .rb_rack(rack_feed),
        .st_valid(st_valid_feed), .st_id(st_id_feed), .st_amount(st_amount_feed), .st_ready(1'b1)
    );

    rgmii_tx_phy phy_rw (
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .txd_in(txd8_rw), .tx_en(en_rw), .tx_er(er_rw),
        .txc(txc_rw), .txd(txd_rw), .tx_ctl(ctl_rw)
    );

    rgmii_tx_phy phy_feed (
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .txd_in(txd8_feed), .tx_en(en_feed), .tx_er(er_feed),
        .txc(txc_feed), .txd(txd_feed), .tx_ctl(ctl_feed)
    );

    rgmii_monitor monitor_rw   (.txc(txc_rw),   .txd(txd_rw),   .tx_ctl(ctl_rw));
    rgmii_monitor monitor_feed (.txc(txc_feed), .txd(txd_feed), .tx_ctl(ctl_feed));

    wire [31:0] rb_rdata = rdata_rw | rdata_feed;
    wire        rb_rack  = rack_rw | rack_feed;

    // port addresses of the rewrite port
    reg [47:0] port_mac_dst, port_mac_src;
    reg [31:0] port_ip_src, port_ip_dst;

    integer errors = 0;
    integer checks = 0;

    // expected frames per port, a cut frame has length -1
    reg [7:0] expect_rw   [0:QUEUE*2048-1];
    reg [7:0] expect_feed [0:QUEUE*2048-1];
    integer   expect_len_rw   [0:QUEUE-1];
    integer   expect_len_feed [0:QUEUE-1];
    integer   head_rw = 0, tail_rw = 0, head_feed = 0, tail_feed = 0;
    integer   good_rw = 0, good_feed = 0, cut_rw = 0, cut_feed = 0;
    integer   exact_gap_rw = 0;
    integer   min_gap_rw = 1000, min_gap_feed = 1000;

    // frame under construction
    reg [7:0] frame [0:2047];
    reg [7:0] modified [0:2047];
    integer   frame_len;

    // ones' complement arithmetic
    function [15:0] add16;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] s;
        begin
            s = {1'b0, a} + {1'b0, b};
            add16 = s[15:0] + {15'd0, s[16]};
        end
    endfunction

    function [31:0] crc_step;
        input [31:0] value;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = value;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_step = c;
        end
    endfunction

    // checksums from scratch over the modified copy
    task ip_checksum;
        integer i;
        reg [15:0] s;
        begin
            modified[24] = 8'd0;
            modified[25] = 8'd0;
            s = 16'd0;
            for (i = 14; i < 34; i = i + 2)
                s = add16(s, {modified[i], modified[i+1]});
            modified[24] = ~s[15:8];
            modified[25] = ~s[7:0];
        end
    endtask

    task udp_sum;
        input  integer len;
        output [15:0]  s;
        integer i, udp_len;
        begin
            udp_len = len - 34;
            s = 16'd0;
            for (i = 26; i < 34; i = i + 2)
                s = add16(s, {modified[i], modified[i+1]});
            s = add16(s, 16'h0011);
            s = add16(s, udp_len[15:0]);
            for (i = 34; i < len; i = i + 2)
                s = add16(s, {modified[i], (i + 1 < len) ? modified[i+1] : 8'd0});
        end
    endtask

    task udp_checksum;
        input integer len;
        reg [15:0] s;
        begin
            modified[40] = 8'd0;
            modified[41] = 8'd0;
            udp_sum(len, s);
            s = ~s;
            if (s == 16'd0)
                s = 16'hFFFF;
            modified[40] = s[15:8];
            modified[41] = s[7:0];
        end
    endtask

    // build an IPv4 UDP frame in frame[]
    task build_udp;
        input integer len;
        input integer zero_udp;
        integer i, total, udp_len;
        begin
            frame_len = len;
            total     = len - 14;
            udp_len   = len - 34;
            for (i = 0; i < len; i = i + 1)
                frame[i] = $random;
            frame[12] = 8'h08;  frame[13] = 8'h00;
            frame[14] = 8'h45;  frame[15] = 8'h00;
            frame[16] = total[15:8];  frame[17] = total[7:0];
            frame[20] = 8'h40;  frame[21] = 8'h00;
            frame[22] = 8'd64;  frame[23] = 8'd17;
            frame[30] = 8'd239;
            frame[38] = udp_len[15:8];  frame[39] = udp_len[7:0];
            for (i = 0; i < len; i = i + 1)
                modified[i] = frame[i];
            ip_checksum;
            if (zero_udp) begin
                modified[40] = 8'd0;
                modified[41] = 8'd0;
            end else
                udp_checksum(len);
            for (i = 0; i < len; i = i + 1)
                frame[i] = modified[i];
        end
    endtask

    // rewrite into modified[] as the port should
    task rewrite_expected;
        integer i;
        reg keep_zero;
        begin
            for (i = 0; i < frame_len; i = i + 1)
                modified[i] = frame[i];
            for (i = 0; i < 6; i = i + 1) begin
                modified[i]     = port_mac_dst[47 - 8*i -: 8];
                modified[6 + i] = port_mac_src[47 - 8*i -: 8];
            end
            for (i = 0; i < 4; i = i + 1) begin
                modified[26 + i] = port_ip_src[31 - 8*i -: 8];
                modified[30 + i] = port_ip_dst[31 - 8*i -: 8];
            end
            keep_zero = frame[40] == 8'd0 && frame[41] == 8'd0;
            ip_checksum;
            if (!keep_zero)
                udp_checksum(frame_len);
        end
    endtask

    // queue modified[] as the next frame of a port, padded to 60 bytes
    task expect_frame;
        input integer feed;
        integer i, len;
        begin
            len = frame_len < 60 ? 60 : frame_len;
            for (i = 0; i < len; i = i + 1) begin
                if (feed) expect_feed[(tail_feed % QUEUE) * 2048 + i] = i < frame_len ? modified[i] : 8'd0;
                else      expect_rw[(tail_rw % QUEUE) * 2048 + i]     = i < frame_len ? modified[i] : 8'd0;
            end
            if (feed) begin
                expect_len_feed[tail_feed % QUEUE] = len;
                tail_feed = tail_feed + 1;
            end else begin
                expect_len_rw[tail_rw % QUEUE] = len;
                tail_rw = tail_rw + 1;
            end
        end
    endtask

    task expect_cut;
        input integer feed;
        begin
            if (feed) begin
                expect_len_feed[tail_feed % QUEUE] = -1;
                tail_feed = tail_feed + 1;
            end else begin
                expect_len_rw[tail_rw % QUEUE] = -1;
                tail_rw = tail_rw + 1;
            end
        end
    endtask

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            $display("%t FAIL %0s", $time, text);
        end
    endtask

    // write one word on the copy bus side
    task put_word;
        input integer feed;
        input [`EW_W-1:0] w;
        begin
            @(posedge clk_core);
            if (feed) begin
                we_feed   <= 1'b1;
                word_feed <= w;
            end else begin
                we_rw   <= 1'b1;
                word_rw <= w;
            end
            @(posedge clk_core);
            we_feed <= 1'b0;
            we_rw   <= 1'b0;
        end
    endtask

    // arrival time carried by the frames written next
    reg [15:0] arrival = 16'd0;

    function [`EW_W-1:0] make_word;
        input integer k;
        input integer len;
        integer b;
        reg [`EW_W-1:0] w;
        begin
            w = 0;
            for (b = 0; b < 16; b = b + 1)
                w[8*b +: 8] = (16*k + b < len) ? frame[16*k + b] : 8'd0;
            w[`EW_SOP]  = k == 0;
            w[`EW_EOP]  = 16*k + 16 >= len;
            w[`EW_LAST] = len % 16;
            if (k == 1)
                w[`EW_META] = arrival[9:0];
            if (k == 2)
                w[`EW_META] = {4'd0, arrival[15:10]};
            make_word = w;
        end
    endfunction

    // Write words first to last of frame[], as the replicator would: only
    // with room for the whole frame, one word per cycle.
    task write_words;
        input integer feed;
        input integer first;
        input integer last;
        integer k;
        begin
            @(posedge clk_core);
            while ((feed ? free_feed : free_rw) < last - first + 1)
                @(posedge clk_core);
            for (k = first; k <= last; k = k + 1) begin
                if (feed) begin
                    we_feed   <= 1'b1;
                    word_feed <= make_word(k, frame_len);
                end else begin
                    we_rw   <= 1'b1;
                    word_rw <= make_word(k, frame_len);
                end
                @(posedge clk_core);
            end
            we_feed <= 1'b0;
            we_rw   <= 1'b0;
        end
    endtask

    task write_frame;
        input integer feed;
        begin
            write_words(feed, 0, (frame_len + 15) / 16 - 1);
        end
    endtask

    // Drive the register bus on the falling edge. Verilator with --timing
    // can resume two posedge waits in one time step and lose a strobe.
    task rb_write;
        input [15:0] addr;
        input [31:0] data;
        begin
            @(negedge clk_core);
            rb_addr  = addr;
            rb_wdata = data;
            rb_we    = 1'b1;
            @(negedge clk_core);
            rb_we = 1'b0;
        end
    endtask

    task rb_check;
        input [15:0] addr;
        input [31:0] value;
        input integer answered;
        integer n;
        reg got;
        begin
            @(negedge clk_core);
            rb_addr = addr;
            rb_re   = 1'b1;
            @(negedge clk_core);
            rb_re = 1'b0;
            got = 1'b0;
            for (n = 0; n < 16 && !got; n = n + 1) begin
                if (n > 0)
                    @(negedge clk_core);
                if (rb_rack) begin
                    got = 1'b1;
                    checks = checks + 1;
                    if (rb_rdata !== value) begin
                        errors = errors + 1;
                        $display("%t FAIL register 0x%04h read 0x%08h, expected 0x%08h", $time, addr, rb_rdata, value);
                    end
                end
            end
            if (got != answered) begin
                errors = errors + 1;
                $display("%t FAIL register 0x%04h answered %0d, expected %0d", $time, addr, got, answered);
            end
        end
    endtask

    task rb_read;
        input  [15:0] addr;
        output [31:0] value;
        integer n;
        reg got;
        begin
            @(negedge clk_core);
            rb_addr = addr;
            rb_re   = 1'b1;
            @(negedge clk_core);
            rb_re = 1'b0;
            got   = 1'b0;
            value = 32'hDEAD_BEEF;
            for (n = 0; n < 16 && !got; n = n + 1) begin
                if (n > 0)
                    @(negedge clk_core);
                if (rb_rack) begin
                    got   = 1'b1;
                    value = rb_rdata;
                end
            end
            if (!got) begin
                errors = errors + 1;
                $display("%t FAIL register 0x%04h not answered", $time, addr);
            end
        end
    endtask

    task program_port;
        begin
            port_mac_dst = {$random, $random};
            port_mac_src = {$random, $random};
            port_ip_src  = $random;
            port_ip_dst  = $random;
            rb_write(16'h0800 + 16*PORT_RW + 1, {16'd0, port_mac_dst[47:32]});
            rb_write(16'h0800 + 16*PORT_RW + 2, port_mac_dst[31:0]);
            rb_write(16'h0800 + 16*PORT_RW + 3, {16'd0, port_mac_src[47:32]});
            rb_write(16'h0800 + 16*PORT_RW + 4, port_mac_src[31:0]);
            rb_write(16'h0800 + 16*PORT_RW + 5, port_ip_src);
            rb_write(16'h0800 + 16*PORT_RW + 6, port_ip_dst);
            rb_write(16'h0800 + 16*PORT_RW + 0, 32'd1);
        end
    endtask

    // check a decoded frame against the head of its queue
    task check_frame;
        input integer feed;
        integer i, n, expected_len, base, bad, gap;
        reg [31:0] crc;
        reg [7:0]  got_byte, want_byte;
        reg        had_error;
        begin
            n         = feed ? monitor_feed.length : monitor_rw.length;
            had_error = feed ? monitor_feed.had_error : monitor_rw.had_error;
            gap       = feed ? monitor_feed.gap : monitor_rw.gap;
            if (feed ? (head_feed == tail_feed) : (head_rw == tail_rw)) begin
                fail("frame sent with none expected");
            end else begin
                expected_len = feed ? expect_len_feed[head_feed % QUEUE] : expect_len_rw[head_rw % QUEUE];
                base         = feed ? (head_feed % QUEUE) * 2048 : (head_rw % QUEUE) * 2048;
                if (feed) head_feed = head_feed + 1; else head_rw = head_rw + 1;
                bad = 0;

                // preamble and SFD
                for (i = 0; i < 8 && i < n; i = i + 1) begin
                    got_byte = feed ? monitor_feed.buffer[i] : monitor_rw.buffer[i];
                    if (got_byte !== (i == 7 ? 8'hD5 : 8'h55))
                        bad = bad | 1;
                end

                // FCS over the data
                crc = 32'hFFFFFFFF;
                for (i = 8; i < n - 4; i = i + 1)
                    crc = crc_step(crc, feed ? monitor_feed.buffer[i] : monitor_rw.buffer[i]);
                for (i = 0; i < 4; i = i + 1) begin
                    got_byte = feed ? monitor_feed.buffer[n - 4 + i] : monitor_rw.buffer[n - 4 + i];
                    if (n < 12 || got_byte !== ~crc[8*i +: 8])
                        bad = bad | 2;
                end

                if (expected_len < 0) begin
                    if (bad == 0 && !had_error)
                        fail("frame expected cut arrived whole");
                    else begin
                        $display("%t port %0d: frame cut after %0d bytes as expected (tx_er %0d)",
                                 $time, feed ? PORT_FEED : PORT_RW, n, had_error);
                        if (feed) cut_feed = cut_feed + 1; else cut_rw = cut_rw + 1;
                    end
                end else begin
                    if (had_error)
                        bad = bad | 4;
                    if (n - 12 != expected_len)
                        bad = bad | 8;
                    for (i = 0; i < expected_len && i < n - 12; i = i + 1) begin
                        got_byte  = feed ? monitor_feed.buffer[8 + i] : monitor_rw.buffer[8 + i];
                        want_byte = feed ? expect_feed[base + i] : expect_rw[base + i];
                        if (got_byte !== want_byte) begin
                            if (!(bad & 16))
                                $display("%t   byte %0d is 0x%02h, expected 0x%02h", $time, i, got_byte, want_byte);
                            bad = bad | 16;
                        end
                    end
                    if (gap < 12)
                        bad = bad | 32;
                    checks = checks + 1;
                    if (bad != 0) begin
                        errors = errors + 1;
                        $display("%t FAIL port %0d frame of %0d bytes: code %0d (1 preamble, 2 FCS, 4 tx_er, 8 length, 16 data, 32 gap), gap %0d",
                                 $time, feed ? PORT_FEED : PORT_RW, expected_len, bad, gap);
                    end else begin
                        $display("%t port %0d: frame of %0d bytes good, gap before it %0d", $time,
                                 feed ? PORT_FEED : PORT_RW, expected_len, gap);
                        if (feed) good_feed = good_feed + 1; else good_rw = good_rw + 1;
                    end
                    if (feed) begin
                        if (gap < min_gap_feed) min_gap_feed = gap;
                    end else begin
                        if (gap < min_gap_rw) min_gap_rw = gap;
                        if (gap == 12) exact_gap_rw = exact_gap_rw + 1;
                    end
                end
            end
        end
    endtask

    always @(monitor_rw.done)   if ($time > 0) check_frame(0);
    always @(monitor_feed.done) if ($time > 0) check_frame(1);

    // sums settled before header byte 24 is looked up
    always @(posedge clk_tx) begin
        if (dut_rw.mac.state == 3'd2 && dut_rw.mac.position_ahead == 6'd24 && !dut_rw.mac.sums_ready) begin
            errors = errors + 1;
            $display("%t FAIL checksum pipeline not settled at header byte 24", $time);
        end
    end

    // no transfer accepted in reset
    reg rst_core_q = 1'b1;
    always @(posedge clk_core) begin
        rst_core_q <= rst_core;
        if (rst_core_q && (free_rw != 10'd0 || free_feed != 10'd0 || idle_rw || idle_feed)) begin
            errors = errors + 1;
            $display("%t FAIL wr_free or idle nonzero during core reset", $time);
        end
    end

    // frame starts since the last core reset
    integer starts_rw = 0;
    always @(posedge clk_tx) begin
        if (dut_rw.mac.frame_start && !dut_rw.fifo.rd_hold)
            starts_rw = starts_rw + 1;
    end

    task wait_idle;
        integer n;
        begin
            // idle lags a write by the two pointer and status crossings
            repeat (20) @(posedge clk_core);
            n = 0;
            while (!(idle_rw && idle_feed && !monitor_rw.active && !monitor_feed.active) && n < 200000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            repeat (40) @(posedge clk_core);
            if (n >= 200000)
                fail("ports never went idle");
        end
    endtask

    task check_queues;
        begin
            if (head_rw != tail_rw || head_feed != tail_feed) begin
                errors = errors + 1;
                $display("%t FAIL frames missing: port %0d %0d, port %0d %0d", $time,
                         PORT_RW, tail_rw - head_rw, PORT_FEED, tail_feed - head_feed);
                head_rw   = tail_rw;
                head_feed = tail_feed;
            end
        end
    endtask

    // latency events of both ports
    localparam [6:0] LAT_SOURCE = {2'd2, 5'd3};

    integer lat_counter [0:QUEUE-1];
    integer lat_amount  [0:QUEUE-1];
    integer lat_head = 0, lat_tail = 0;
    integer lat_checking = 0;
    integer lat_events = 0, lost_events = 0;
    integer last_amount = -1;
    integer wrong_latency = 0;

    always @(posedge clk_core) begin
        if (st_valid_feed)
            fail("feed transmitter gave a statistics event");
        if (st_valid_rw) begin
            if (st_id_rw[10:4] != LAT_SOURCE || st_id_rw[3:0] < 4'd8 || st_id_rw[3:0] > 4'd13) begin
                errors = errors + 1;
                $display("%t FAIL statistics identifier 0x%03h", $time, st_id_rw);
            end else if (st_id_rw[3:0] == 4'd13) begin
                lost_events = lost_events + 1;
                if (st_amount_rw != 16'd0)
                    fail("lost sample with a nonzero amount");
                $display("%t port %0d: latency sample lost", $time, PORT_RW);
            end else begin
                lat_events  = lat_events + 1;
                last_amount = st_amount_rw;
                if (lat_checking) begin
                    checks = checks + 1;
                    if (lat_head == lat_tail)
                        fail("latency event with none expected");
                    else begin
                        if (st_id_rw[3:0] != lat_counter[lat_head % QUEUE] || st_amount_rw != lat_amount[lat_head % QUEUE]) begin
                            errors = errors + 1;
                            $display("%t FAIL latency event counter %0d amount %0d, expected counter %0d amount %0d", $time,
                                     st_id_rw[3:0], st_amount_rw, lat_counter[lat_head % QUEUE], lat_amount[lat_head % QUEUE]);
                        end else
                            $display("%t port %0d: latency %0d ns in counter %0d as expected", $time, PORT_RW,
                                     st_amount_rw, st_id_rw[3:0]);
                        lat_head = lat_head + 1;
                    end
                end
            end
        end
    end

    // expect one sample of the given latency in cycles
    task expect_latency;
        input integer cycles;
        integer ns;
        begin
            ns = cycles * 8;
            lat_counter[lat_tail % QUEUE] = ns < 200 ? 8 : ns < 400 ? 9 : ns < 600 ? 10 : ns < 800 ? 11 : 12;
            lat_amount[lat_tail % QUEUE]  = (ns > 65535 ? 65535 : ns) + wrong_latency;
            lat_tail = lat_tail + 1;
            wrong_latency = 0;
        end
    endtask

    // hold the time base at a value
    task hold_tick;
        input [15:0] value;
        begin
            @(negedge clk_core);
            tick_frozen = 1'b1;
            tick        = value;
            repeat (8) @(posedge clk_core);
        end
    endtask

    // one frame with a held start time and a known arrival time
    task latency_frame;
        input [15:0] start;
        input integer cycles;
        begin
            hold_tick(start);
            arrival = start - cycles[15:0];
            build_udp(120, 0);
            rewrite_expected;
            expect_frame(0);
            expect_latency(cycles);
            write_frame(0);
            wait_idle;
        end
    endtask

    task check_latency_queue;
        begin
            if (lat_head != lat_tail) begin
                errors = errors + 1;
                $display("%t FAIL latency events missing: %0d", $time, lat_tail - lat_head);
                lat_head = lat_tail;
            end
        end
    endtask

    // events at least 16 cycles apart, so the merge always has room
    integer since_event = 1000;

    always @(posedge clk_core) begin
        if (st_valid_rw) begin
            if (since_event < 16) begin
                errors = errors + 1;
                $display("%t FAIL latency events %0d cycles apart", $time, since_event);
            end
            since_event = 1;
        end else if (since_event < 1000)
            since_event = since_event + 1;
    end

    // the held sample never moves while the core may read it
    reg [15:0] held_last;

    always @(posedge clk_core) begin
        if (dut_rw.latency.measure.request_seen != dut_rw.latency.measure.answer &&
            dut_rw.latency.measure.held !== held_last)
            fail("held latency sample changed while the core could read it");
        held_last <= dut_rw.latency.measure.held;
    end

    // test sequence
    integer i, k, t0, latency, max_ns, lost_before;
    reg [31:0] value;
    reg [15:0] tick_at_en, tick_at_pin;
    reg [15:0] s;

    initial begin
        $display("sub_port testbench: port %0d with rewrite, port %0d without", PORT_RW, PORT_FEED);
        repeat (5) @(posedge clk_core);
        @(posedge clk_tx) rst_tx <= 1'b0;
        @(posedge clk_core) rst_core <= 1'b0;
        repeat (20) @(posedge clk_core);

        // registers
        $display("-- registers");
        rb_check(16'h0800 + 16*PORT_RW + 7, 32'd16, 1);
        rb_check(16'h0800 + 16*PORT_FEED + 7, 32'd16, 1);
        rb_check(16'h0800 + 16*PORT_RW + 8, 32'd1, 1);
        rb_write(16'h0800 + 16*PORT_RW + 7, 32'hA5A5_0003);
        rb_check(16'h0800 + 16*PORT_RW + 7, 32'hA5A5_0003, 1);
        rb_write(16'h0800 + 16*PORT_RW + 1, 32'hFFFF_FFFF);
        rb_check(16'h0800 + 16*PORT_RW + 1, 32'h0000_FFFF, 1);
        rb_check(16'h0800 + 16*PORT_RW + 12, 32'd0, 1);
        rb_check(16'h0800 + 16*4 + 7, 32'd0, 0);
        program_port;
        rb_check(16'h0800 + 16*PORT_RW + 5, port_ip_src, 1);
        rb_check(16'h0800 + 16*PORT_RW + 0, 32'd1, 1);

        // start latency on an idle port
        $display("-- start latency");
        build_udp(200, 0);
        rewrite_expected;
        expect_frame(0);
        fork
            write_frame(0);
            begin
                repeat (4) @(posedge clk_core);
                t0 = $time;
                @(posedge en_rw);
                latency = $time - t0;
                $display("%t third word written to tx_en: %0d ns", $time, latency);
            end
        join
        wait_idle;

        // burst of frames back to back
        $display("-- burst with rewrite");
        exact_gap_rw = 0;
        for (i = 0; i < 8; i = i + 1) begin
            case (i)
                0: k = 60;
                1: k = 64;
                2: k = 1514;
                3: k = 61;
                4: k = 333;
                5: k = 97;
                6: k = 1000;
                default: k = 75;
            endcase
            build_udp(k, 0);
            rewrite_expected;
            expect_frame(0);
            write_frame(0);
        end
        wait_idle;
        check_queues;
        $display("%t frames of the burst with the minimum 12-byte gap: %0d of 7", $time, exact_gap_rw);
        if (exact_gap_rw < 7)
            fail("burst frames not back to back");

        // zero UDP checksum kept
        $display("-- zero UDP checksum");
        build_udp(120, 1);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;

        // computed zero sent as 0xFFFF
        $display("-- computed UDP checksum of zero");
        build_udp(150, 0);
        rewrite_expected;
        modified[148] = 8'd0;
        modified[149] = 8'd0;
        modified[40]  = 8'd0;
        modified[41]  = 8'd0;
        udp_sum(150, s);
        frame[148] = ~s[15:8];
        frame[149] = ~s[7:0];
        for (i = 0; i < 150; i = i + 1)
            modified[i] = frame[i];
        udp_checksum(150);
        frame[40] = modified[40];
        frame[41] = modified[41];
        rewrite_expected;
        $display("   expected UDP checksum 0x%02h%02h", modified[40], modified[41]);
        if ({modified[40], modified[41]} != 16'hFFFF)
            fail("testbench did not force a zero UDP checksum");
        expect_frame(0);
        write_frame(0);
        wait_idle;

        // feed transmitter, frames unchanged, short ones padded
        $display("-- feed transmitter without rewrite");
        for (i = 0; i < 5; i = i + 1) begin
            case (i)
                0: k = 42;
                1: k = 200;
                2: k = 60;
                3: k = 700;
                default: k = 59;
            endcase
            build_udp(k < 60 ? 60 : k, 0);
            frame_len = k;
            for (k = 0; k < frame_len; k = k + 1)
                modified[k] = frame[k];
            expect_frame(1);
            write_frame(1);
        end
        wait_idle;

        // a one-word and a two-word frame, each alone in the FIFO
        build_udp(60, 0);
        frame_len = 16;
        for (k = 0; k < 16; k = k + 1)
            modified[k] = frame[k];
        expect_frame(1);
        write_frame(1);
        wait_idle;
        build_udp(60, 0);
        frame_len = 30;
        for (k = 0; k < 30; k = k + 1)
            modified[k] = frame[k];
        expect_frame(1);
        write_frame(1);
        wait_idle;
        check_queues;

        // underrun: three words, a long pause, then the rest
        $display("-- underrun");
        build_udp(80, 0);
        expect_cut(0);
        write_words(0, 0, 2);
        repeat (300) @(posedge clk_core);
        write_words(0, 3, 4);
        build_udp(90, 0);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;
        check_queues;
        rb_check(16'h0800 + 16*PORT_RW + 10, 32'd1, 1);
        rb_check(16'h0800 + 16*PORT_RW + 9, starts_rw, 1);

        // a frame head followed by a new frame: cut, the next one lost
        $display("-- first word inside a frame");
        build_udp(200, 0);
        expect_cut(0);
        write_words(0, 0, 3);
        build_udp(100, 0);
        write_frame(0);
        build_udp(110, 0);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;
        check_queues;
        rb_check(16'h0800 + 16*PORT_RW + 10, 32'd2, 1);

        // transmit reset during a copy: the head is cut, the tail dropped
        $display("-- transmit reset during a copy");
        build_udp(1000, 0);
        expect_cut(0);
        fork
            for (k = 0; k < 63; k = k + 1) begin
                @(posedge clk_core);
                we_rw   <= 1'b1;
                word_rw <= make_word(k, 1000);
                @(posedge clk_core);
                we_rw <= 1'b0;
            end
            begin
                repeat (40) @(posedge clk_core);
                @(posedge clk_tx) rst_tx <= 1'b1;
                repeat (4) @(posedge clk_tx);
                rst_tx <= 1'b0;
            end
        join
        build_udp(100, 0);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;
        check_queues;

        // transmit reset in mid-frame: A is cut, B is flushed
        $display("-- transmit reset in mid-frame");
        build_udp(1514, 0);
        expect_cut(0);
        write_frame(0);
        build_udp(300, 0);
        write_frame(0);
        wait (monitor_rw.active && monitor_rw.length > 400);
        @(posedge clk_tx) rst_tx <= 1'b1;
        repeat (4) @(posedge clk_tx);
        rst_tx <= 1'b0;

        // a word written while the FIFO is held is dropped
        @(posedge clk_core);
        while (free_rw != 10'd0) @(posedge clk_core);
        build_udp(64, 0);
        we_rw   <= 1'b1;
        word_rw <= make_word(0, 64);
        @(posedge clk_core);
        we_rw <= 1'b0;

        // write C in the first cycle the FIFO offers room
        while (free_rw == 10'd0) @(posedge clk_core);
        build_udp(128, 0);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;
        check_queues;
        rb_check(16'h0800 + 16*PORT_RW + 9, starts_rw, 1);
        rb_check(16'h0800 + 16*PORT_RW + 10, 32'd2, 1);

        // the maximum holds a sample before the core reset
        rb_read(16'h0800 + 16*PORT_RW + 11, value);
        checks = checks + 1;
        $display("%t latency maximum before the core reset: %0d ns", $time, value);
        if (value == 32'd0 || value[2:0] != 3'd0)
            fail("latency maximum empty or not in whole cycles");

        // core reset in mid-frame, then an access in its first cycle
        $display("-- core reset in mid-frame");
        build_udp(1200, 0);
        expect_cut(0);
        write_frame(0);
        build_udp(66, 0);
        write_frame(0);
        wait (monitor_rw.active && monitor_rw.length > 300);
        @(posedge clk_core) rst_core <= 1'b1;
        repeat (3) @(posedge clk_core);
        rst_core  <= 1'b0;
        starts_rw  = 0;
        rb_write(16'h0800 + 16*PORT_RW + 6, 32'h0A0B0C0D);
        rb_check(16'h0800 + 16*PORT_RW + 6, 32'h0A0B0C0D, 1);
        rb_check(16'h0800 + 16*PORT_RW + 7, 32'd16, 1);
        rb_check(16'h0800 + 16*PORT_RW + 0, 32'd0, 1);
        rb_check(16'h0800 + 16*PORT_RW + 11, 32'd0, 1);
        program_port;
        build_udp(500, 0);
        rewrite_expected;
        expect_frame(0);
        write_frame(0);
        wait_idle;
        check_queues;
        rb_check(16'h0800 + 16*PORT_RW + 9, starts_rw, 1);
        rb_check(16'h0800 + 16*PORT_RW + 8, 32'd1, 1);
        rb_check(16'h0800 + 16*PORT_FEED + 8, 32'd1, 1);

        // latency against a held time base, one frame per bin edge
        $display("-- latency with a held time base");
        if ($test$plusargs("wrong_latency"))
            wrong_latency = 8;
        lat_checking = 1;
        rb_write(16'h0800 + 16*PORT_RW + 11, 32'h1234_5678);
        rb_check(16'h0800 + 16*PORT_RW + 11, 32'd0, 1);
        rb_check(16'h0800 + 16*PORT_FEED + 11, 32'd0, 1);
        max_ns = 0;
        for (i = 0; i < 12; i = i + 1) begin
            case (i)
                0:  k = 24;
                1:  k = 25;
                2:  k = 49;
                3:  k = 50;
                4:  k = 74;
                5:  k = 75;
                6:  k = 99;
                7:  k = 100;
                8:  k = 0;
                9:  k = 9000;
                10: k = 16;
                default: k = 60;
            endcase
            // frame 10 starts at 5 with an arrival time before the wrap
            latency_frame(i == 10 ? 16'd5 : 16'h4000 + 16'd777 * i[15:0], k);
            if (k * 8 > max_ns)
                max_ns = k * 8;
            if (i == 6) begin
                rb_check(16'h0800 + 16*PORT_RW + 11, 32'd792, 1);
                rb_write(16'h0800 + 16*PORT_RW + 11, 32'd0);
                rb_check(16'h0800 + 16*PORT_RW + 11, 32'd0, 1);
                max_ns = 0;
            end
        end
        check_latency_queue;
        rb_check(16'h0800 + 16*PORT_RW + 11, max_ns, 1);

        // lost samples: the core side stops taking them for six frames
        $display("-- latency samples lost");
        lost_before = lost_events;
        force dut_rw.latency.measure.sample_take = 1'b0;
        for (i = 0; i < 6; i = i + 1) begin
            hold_tick(16'h9000 + 16'd300 * i[15:0]);
            arrival = 16'h9000 + 16'd300 * i[15:0] - 16'd30 - i[15:0];
            build_udp(90, 0);
            rewrite_expected;
            expect_frame(0);
            if (i == 0)
                expect_latency(30);
            write_frame(0);
            wait_idle;
        end
        release dut_rw.latency.measure.sample_take;
        repeat (200) @(posedge clk_core);
        check_latency_queue;
        checks = checks + 1;
        $display("%t lost samples: %0d, expected 5", $time, lost_events - lost_before);
        if (lost_events - lost_before != 5)
            fail("lost sample count");
        check_queues;

        // a lost sample and a held one due in the same cycle
        $display("-- lost and held samples due together");
        lost_before = lost_events;
        force dut_rw.latency.measure.quiet = 1'b0;
        for (i = 0; i < 2; i = i + 1) begin
            hold_tick(16'hA000 + 16'd300 * i[15:0]);
            arrival = 16'hA000 + 16'd300 * i[15:0] - 16'd40;
            build_udp(90, 0);
            rewrite_expected;
            expect_frame(0);
            if (i == 0)
                expect_latency(40);
            write_frame(0);
            wait_idle;
        end
        release dut_rw.latency.measure.quiet;
        repeat (200) @(posedge clk_core);
        check_latency_queue;
        checks = checks + 1;
        $display("%t lost samples: %0d, expected 1", $time, lost_events - lost_before);
        if (lost_events - lost_before != 1)
            fail("lost sample count with both due");
        check_queues;

        // latency against the running time base
        $display("-- latency with a running time base");
        lat_checking = 0;
        @(negedge clk_core) tick_frozen = 1'b0;
        for (i = 0; i < 3; i = i + 1) begin
            arrival = tick - 16'd40;
            build_udp(300, 0);
            rewrite_expected;
            expect_frame(0);
            fork
                write_frame(0);
                begin
                    @(posedge en_rw);
                    tick_at_en = tick;
                    @(posedge ctl_rw);
                    tick_at_pin = tick;
                end
            join
            wait_idle;
            checks = checks + 1;
            $display("%t measured %0d ns, time base at TX_EN %0d ns and at TX_CTL %0d ns after the arrival time",
                     $time, last_amount, 8 * (tick_at_en - arrival), 8 * (tick_at_pin - arrival));
            // the transmit side sees the time base two or three cycles late
            if (last_amount < 8 * (tick_at_en - arrival - 16'd3) || last_amount > 8 * (tick_at_en - arrival - 16'd1))
                fail("latency against the running time base");
        end
        check_queues;

        // summary
        $display("latency: %0d samples, %0d lost", lat_events, lost_events);
        $display("port %0d: %0d good frames, %0d cut, minimum gap %0d", PORT_RW, good_rw, cut_rw, min_gap_rw);
        $display("port %0d: %0d good frames, %0d cut, minimum gap %0d", PORT_FEED, good_feed, cut_feed, min_gap_feed);
        if (errors == 0) begin
            $display("PASS: %0d checks", checks);
            $finish;
        end else begin
            $display("FAIL: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
    end

    // overall time limit
    initial begin
        #20_000_000;
        $display("FAIL: time limit reached");
        $fatal(1);
    end

endmodule
