// Gap unit testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_gap_unit;

    `include "unit_check.svh"

    // clock, reset and time base
    reg        clk = 0;
    reg        rst = 1;
    reg [63:0] tick = 0;

    always #4 clk = ~clk;

    always @(posedge clk)
        tick <= rst ? 64'd0 : tick + 64'd1;

    // unit ports
    reg  [1:0]          feed_up = 2'b11;
    reg                 gap_valid = 0;
    reg  [1:0]          gap_op = 0;
    reg  [4:0]          gap_ch = 0;
    reg  [63:0]         gap_lo = 0, gap_hi = 0;
    reg                 htx_valid = 0;
    wire                htx_ready;
    reg  [`EW_W-1:0]    htx_word = 0;
    reg                 htx_feed = 0;
    wire [1:0]          ftx_we;
    wire [`EW_W-1:0]    ftx_word;
    reg  [19:0]         ftx_free;
    wire                st_valid;
    wire [`ST_W-1:0]    st_id;
    wire [`ST_AMT_W-1:0] st_amount;
    wire                st_lost;
    reg  [15:0]         rb_addr = 0;
    reg  [31:0]         rb_wdata = 0;
    reg                 rb_we = 0, rb_re = 0;
    wire [31:0]         rb_rdata;
    wire                rb_rack;

    wire                gap_room;

    gap_unit dut (
        .clk(clk), .rst(rst), .tick(tick), .feed_up(feed_up),
        .gap_valid(gap_valid), .gap_op(gap_op), .gap_ch(gap_ch), .gap_lo(gap_lo), .gap_hi(gap_hi),
        .gap_room(gap_room),
        .htx_valid(htx_valid), .htx_ready(htx_ready), .htx_word(htx_word), .htx_feed(htx_feed),
        .ftx_we(ftx_we), .ftx_word(ftx_word), .ftx_free(ftx_free),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount), .st_lost(st_lost),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // settings the testbench writes, mirrored for the expected frames
    reg [47:0] local_mac, gateway_mac;
    reg [31:0] local_ip;
    reg [31:0] server_ip   [0:31];
    reg [31:0] server_port [0:31];
    reg [79:0] session     [0:31];
    reg        primary     [0:31];

    // feed transmit FIFO models, 512 words each
    integer fifo_used [0:1];
    bit     fifo_block [0:1];

    always @(*) begin
        ftx_free[9:0]   = fifo_block[0] ? 10'd0 : 10'd512 - fifo_used[0];
        ftx_free[19:10] = fifo_block[1] ? 10'd0 : 10'd512 - fifo_used[1];
    end

    // Frames on each feed transmitter, collected word by word. A frame is
    // kept as up to 128 bytes with its feed, length and start tick.
    logic [1023:0] frame_bytes [$];
    integer        frame_feed  [$];
    integer        frame_len   [$];
    longint        frame_start [$];
    logic [1023:0] build_bytes [0:1];
    integer        build_len   [0:1];
    bit            in_frame    [0:1];
    longint        build_start [0:1];

    // statistics events
    logic [`ST_W-1:0]     stat_id     [$];
    logic [`ST_AMT_W-1:0] stat_amount [$];

    // cycles per word drained, 1 unless a case paces the transmitters at line rate
    integer drain_period = 1;
    integer drain_phase = 0;

    integer f;
    initial begin
        for (f = 0; f < 2; f = f + 1) begin
            fifo_used[f] = 0;
            fifo_block[f] = 0;
            in_frame[f] = 0;
            build_len[f] = 0;
        end
    end

    // A core reset flushes the transmit FIFOs, and a frame cut by it is lost.
    always @(posedge clk) begin
        for (f = 0; f < 2; f = f + 1) begin
            if (rst) begin
                fifo_used[f] = 0;
                in_frame[f] = 0;
            end

            // drain one word per drain_period cycles
            if (fifo_used[f] > 0 && !fifo_block[f] && drain_phase == 0)
                fifo_used[f] = fifo_used[f] - 1;

            if (ftx_we[f] && !rst) begin
                check(fifo_used[f] < 512 && !fifo_block[f],
                      $sformatf("word written to feed %0d transmit FIFO with no room", f));
                fifo_used[f] = fifo_used[f] + 1;
                collect(f, ftx_word);
            end
        end

        drain_phase = drain_phase + 1 >= drain_period ? 0 : drain_phase + 1;

        if (st_valid && !rst) begin
            stat_id.push_back(st_id);
            stat_amount.push_back(st_amount);
        end
    end

    // framing: sop opens a frame, eop closes it
    task automatic collect(input integer feed, input [`EW_W-1:0] word);
        integer b, count;
        if (word[`EW_SOP]) begin
            check(!in_frame[feed], $sformatf("feed %0d: frame started inside a frame", feed));
            in_frame[feed] = 1;
            build_len[feed] = 0;
            build_bytes[feed] = 0;
            build_start[feed] = tick;
        end else begin
            check(in_frame[feed], $sformatf("feed %0d: word outside a frame", feed));
        end
        count = (word[`EW_EOP] && word[`EW_LAST] != 0) ? word[`EW_LAST] : 16;
        for (b = 0; b < count; b = b + 1)
            if (build_len[feed] + b < 128)
                build_bytes[feed][8*(build_len[feed]+b) +: 8] = word[8*b +: 8];
        build_len[feed] = build_len[feed] + count;
        if (word[`EW_EOP]) begin
            in_frame[feed] = 0;
            frame_bytes.push_back(build_bytes[feed]);
            frame_feed.push_back(feed);
            frame_len.push_back(build_len[feed]);
            frame_start.push_back(build_start[feed]);
        end
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // register bus
    `include "register_bus.svh"


    function automatic [15:0] channel_reg(input integer ch, input integer offset);
        channel_reg = 16'h0100 + 32 * ch + offset;
    endfunction

    task automatic set_channel(input integer ch, input bit feed, input [31:0] retry);
        reg [79:0] name;
        name = {16'h4A49 ^ ch[15:0], 64'h4847464544434241};
        rb_write(channel_reg(ch, 0), {30'd0, feed, 1'b1});
        rb_write(channel_reg(ch, 5), name[31:0]);
        rb_write(channel_reg(ch, 6), name[63:32]);
        rb_write(channel_reg(ch, 7), {16'd0, name[79:64]});
        rb_write(channel_reg(ch, 10), retry);
        rb_write(channel_reg(ch, 13), 32'h0A640000 + ch);
        rb_write(channel_reg(ch, 14), {16'hC000 + ch[15:0], 16'd9000 + ch[15:0]});
        primary[ch] = feed;
        session[ch] = name;
        server_ip[ch] = 32'h0A640000 + ch;
        server_port[ch] = {16'hC000 + ch[15:0], 16'd9000 + ch[15:0]};
    endtask

    // a register write that the unit takes at the next rising edge, made at a falling edge
    task automatic rb_write_now(input [15:0] addr, input [31:0] data);
        rb_addr = addr;
        rb_wdata = data;
        rb_we = 1;
        @(negedge clk);
        rb_we = 0;
    endtask

    task automatic set_addresses();
        local_mac = 48'h02_11_22_33_44_55;
        gateway_mac = 48'h02_AA_BB_CC_DD_EE;
        local_ip = 32'h0A000001;
        rb_write(16'h0010, {16'd0, local_mac[47:32]});
        rb_write(16'h0011, local_mac[31:0]);
        rb_write(16'h0012, local_ip);
        rb_write(16'h0013, {16'd0, gateway_mac[47:32]});
        rb_write(16'h0014, gateway_mac[31:0]);
    endtask

    task automatic clear_settings();
        integer ch;
        local_mac = 0;
        gateway_mac = 0;
        local_ip = 0;
        for (ch = 0; ch < 32; ch = ch + 1) begin
            server_ip[ch] = 0;
            server_port[ch] = 0;
            session[ch] = 0;
            primary[ch] = 0;
        end
    endtask

    // one operation every 64 cycles, about the packet rate of both feeds
    task automatic gap_spaced(input [1:0] op, input integer ch, input [63:0] lo, input [63:0] hi);
        gap(op, ch, lo, hi);
        idle(62);
    endtask

    task automatic gap(input [1:0] op, input integer ch, input [63:0] lo, input [63:0] hi);
        @(negedge clk);
        gap_valid = 1;
        gap_op = op;
        gap_ch = ch;
        gap_lo = lo;
        gap_hi = hi;
        @(negedge clk);
        gap_valid = 0;
    endtask

    // one's complement sum of 16-bit big-endian words
    function automatic [31:0] add_words(input [31:0] sum, input logic [1023:0] bytes, input integer first, input integer count);
        integer k;
        for (k = first; k < first + count; k = k + 2)
            sum = sum + {bytes[8*k +: 8], bytes[8*(k+1) +: 8]};
        add_words = sum;
    endfunction

    function automatic [15:0] fold(input [31:0] sum);
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        fold = sum[15:0];
    endfunction

    // MoldUDP64 request frame, built from scratch
    function automatic logic [1023:0] request_frame(input integer ch, input [63:0] seq, input [15:0] count);
        logic [1023:0] bytes;
        reg   [31:0]   sum;
        reg   [15:0]   value;
        integer k;
        bytes = 0;
        for (k = 0; k < 6; k = k + 1) begin
            bytes[8*k +: 8]     = gateway_mac[8*(5-k) +: 8];
            bytes[8*(6+k) +: 8] = local_mac[8*(5-k) +: 8];
        end
        bytes[8*12 +: 16] = {8'h00, 8'h08};
        bytes[8*14 +: 8]  = 8'h45;
        bytes[8*16 +: 16] = {8'd48, 8'd0};
        bytes[8*20 +: 8]  = 8'h40;
        bytes[8*22 +: 8]  = 8'd64;
        bytes[8*23 +: 8]  = 8'd17;
        for (k = 0; k < 4; k = k + 1) begin
            bytes[8*(26+k) +: 8] = local_ip[8*(3-k) +: 8];
            bytes[8*(30+k) +: 8] = server_ip[ch][8*(3-k) +: 8];
        end
        bytes[8*34 +: 8] = server_port[ch][31:24];
        bytes[8*35 +: 8] = server_port[ch][23:16];
        bytes[8*36 +: 8] = server_port[ch][15:8];
        bytes[8*37 +: 8] = server_port[ch][7:0];
        bytes[8*39 +: 8] = 8'd28;
        for (k = 0; k < 10; k = k + 1)
            bytes[8*(42+k) +: 8] = session[ch][8*k +: 8];
        for (k = 0; k < 8; k = k + 1)
            bytes[8*(52+k) +: 8] = seq[8*(7-k) +: 8];
        bytes[8*60 +: 8] = count[15:8];
        bytes[8*61 +: 8] = count[7:0];

        // header checksum
        value = ~fold(add_words(0, bytes, 14, 20));
        bytes[8*24 +: 8] = value[15:8];
        bytes[8*25 +: 8] = value[7:0];

        // UDP checksum with the pseudo-header, a zero sent as 0xFFFF
        sum = add_words(0, bytes, 26, 8) + 32'd17 + 32'd28;
        sum = add_words(sum, bytes, 34, 28);
        value = ~fold(sum);
        if (value == 0)
            value = 16'hFFFF;
        bytes[8*40 +: 8] = value[15:8];
        bytes[8*41 +: 8] = value[7:0];
        request_frame = bytes;
    endfunction

    // expected requests of a case, in order of sending per feed
    integer want_feed  [$];
    integer want_ch    [$];
    longint want_seq   [$];
    integer want_count [$];
    integer checked_frames = 0;
    integer checked_stats = 0;

    task automatic expect_request(input integer feed, input integer ch, input [63:0] seq, input integer count);
        want_feed.push_back(feed);
        want_ch.push_back(ch);
        want_seq.push_back(seq);
        want_count.push_back(count);
    endtask

    function automatic integer frames_since(input integer mark);
        frames_since = frame_bytes.size() - mark;
    endfunction

    // wait for a number of new frames, with a limit in cycles
    task automatic wait_frames(input integer mark, input integer count, input integer limit);
        integer n;
        for (n = 0; n < limit && frames_since(mark) < count; n = n + 1)
            @(posedge clk);
    endtask

    // compare frame number index with a request
    // Only the cases on the frame itself compare the UDP checksum, so that
    // the other cases show their own property.
    bit with_checksum = 0;

    task automatic check_request(input integer index, input integer feed, input integer ch, input [63:0] seq, input integer count);
        logic [1023:0] want, got;
        string what;
        what = $sformatf("request ch %0d seq %0d count %0d", ch, seq, count);
        want = request_frame(ch, seq, count[15:0]);
        if (index >= frame_bytes.size()) begin
            check(0, {what, " never sent"});
            return;
        end
        got = frame_bytes[index];
        check_eq(frame_feed[index], feed, {what, ": feed"});
        check_eq(frame_len[index], 62, {what, ": frame length"});
        check_eq(got[8*40-1:0], want[8*40-1:0], {what, ": bytes 0 to 39"});
        check_eq(got[8*62-1:8*42], want[8*62-1:8*42], {what, ": bytes 42 to 61"});
        if (with_checksum)
            check_eq({got[8*40 +: 8], got[8*41 +: 8]}, {want[8*40 +: 8], want[8*41 +: 8]}, {what, ": UDP checksum"});
    endtask

    // every frame sent in a case is counted in the statistics
    task automatic check_stats(input integer mark, input integer stat_mark);
        integer k, ch, feed, count, s, found;
        logic [`ST_W-1:0] id;
        bit used [$];
        logic [1023:0] bytes;
        idle(20);
        for (s = stat_mark; s < stat_id.size(); s = s + 1)
            used.push_back(0);
        for (k = mark; k < frame_bytes.size(); k = k + 1) begin
            feed = frame_feed[k];
            bytes = frame_bytes[k];
            if (frame_len[k] == 62 && bytes[8*23 +: 8] == 17) begin
                ch = -1;
                for (s = 0; s < 32; s = s + 1)
                    if (bytes[8*37 +: 8] == server_port[s][7:0] && bytes[8*36 +: 8] == server_port[s][15:8]
                        && server_port[s] != 0)
                        ch = s;
                count = {bytes[8*60 +: 8], bytes[8*61 +: 8]};
                if (ch >= 0) begin
                    id = {`ST_GRP_CH, ch[4:0], 4'd12};
                    found = 0;
                    for (s = stat_mark; s < stat_id.size() && !found; s = s + 1)
                        if (!used[s - stat_mark] && stat_id[s] == id && stat_amount[s] == count) begin
                            used[s - stat_mark] = 1;
                            found = 1;
                        end
                    check(found, $sformatf("no channel %0d request event of %0d messages", ch, count));
                end
                id = {`ST_GRP_FEED, 4'd0, feed[0], 4'd8};
            end else begin
                id = {`ST_GRP_FEED, 4'd0, feed[0], 4'd9};
            end
            found = 0;
            for (s = stat_mark; s < stat_id.size() && !found; s = s + 1)
                if (!used[s - stat_mark] && stat_id[s] == id) begin
                    used[s - stat_mark] = 1;
                    found = 1;
                end
            check(found, $sformatf("no feed %0d event 0x%03h for frame %0d", feed, id, k));
        end
        for (s = stat_mark; s < stat_id.size(); s = s + 1)
            check(used[s - stat_mark], $sformatf("statistics event 0x%03h amount %0d matches no frame", stat_id[s], stat_amount[s]));
    endtask

    // channel of a request frame, or -1
    function automatic integer frame_channel(input integer index);
        logic [1023:0] bytes;
        integer s;
        bytes = frame_bytes[index];
        frame_channel = -1;
        if (frame_len[index] == 62 && bytes[8*23 +: 8] == 17)
            for (s = 0; s < 32; s = s + 1)
                if ({bytes[8*36 +: 8], bytes[8*37 +: 8]} == server_port[s][15:0] && server_port[s] != 0)
                    frame_channel = s;
    endfunction

    // ranges a channel must retry in one round, and nothing else
    longint range_lo [$];
    longint range_hi [$];

    task automatic expected_clear();
        range_lo.delete();
        range_hi.delete();
    endtask

    task automatic expected_add(input longint lo, input longint hi);
        range_lo.push_back(lo);
        range_hi.push_back(hi);
    endtask

    // gaps 1000 + 20k to 1010 + 20k from k = first, and the trailing range
    task automatic expected_ranges(input integer first);
        integer k;
        expected_clear();
        for (k = first; k < 48; k = k + 1)
            expected_add(1000 + 20 * k, 1010 + 20 * k);
        expected_add(1960, 2110);
    endtask

    task automatic check_round(input integer mark, input integer ch);
        integer k, r, hit;
        longint seq, count;
        logic [1023:0] bytes;
        integer seen [$];
        for (r = 0; r < range_lo.size(); r = r + 1)
            seen.push_back(0);
        for (k = mark; k < frame_bytes.size(); k = k + 1) begin
            if (frame_channel(k) != ch)
                continue;
            bytes = frame_bytes[k];
            seq = {bytes[8*52 +: 8], bytes[8*53 +: 8], bytes[8*54 +: 8], bytes[8*55 +: 8],
                   bytes[8*56 +: 8], bytes[8*57 +: 8], bytes[8*58 +: 8], bytes[8*59 +: 8]};
            count = {bytes[8*60 +: 8], bytes[8*61 +: 8]};
            hit = 0;
            for (r = 0; r < range_lo.size(); r = r + 1)
                if (seq == range_lo[r] && count == range_hi[r] - range_lo[r]) begin
                    seen[r] = seen[r] + 1;
                    hit = 1;
                    check_request(k, primary[ch], ch, seq, count);
                end
            check(hit, $sformatf("channel %0d request %0d+%0d is of no open range", ch, seq, count));
        end
        for (r = 0; r < range_lo.size(); r = r + 1)
            check(seen[r] > 0, $sformatf("channel %0d range %0d to %0d not retried", ch, range_lo[r], range_hi[r]));
        $display("INFO %0d ns: channel %0d, %0d ranges retried", $time, ch, range_lo.size());
    endtask

    // first requests of a channel in the order given, retries between them taken as such
    task automatic check_first(input integer mark, input integer ch);
        integer k, r, next;
        longint seq, count;
        logic [1023:0] bytes;
        next = 0;
        for (k = mark; k < frame_bytes.size(); k = k + 1) begin
            if (frame_channel(k) != ch)
                continue;
            bytes = frame_bytes[k];
            seq = {bytes[8*52 +: 8], bytes[8*53 +: 8], bytes[8*54 +: 8], bytes[8*55 +: 8],
                   bytes[8*56 +: 8], bytes[8*57 +: 8], bytes[8*58 +: 8], bytes[8*59 +: 8]};
            count = {bytes[8*60 +: 8], bytes[8*61 +: 8]};
            if (next < range_lo.size() && seq == range_lo[next] && count == range_hi[next] - range_lo[next]) begin
                check_request(k, primary[ch], ch, seq, count);
                next = next + 1;
            end else begin
                for (r = 0; r < next && !(seq >= range_lo[r] && seq < range_hi[r]); r = r + 1)
                    ;
                check(r < next, $sformatf("channel %0d request %0d+%0d before its open", ch, seq, count));
            end
        end
        check_eq(next, range_lo.size(), $sformatf("first requests of channel %0d", ch));
    endtask

    function automatic integer lost_events(input integer stat_mark);
        integer k;
        lost_events = 0;
        for (k = stat_mark; k < stat_id.size(); k = k + 1)
            if (stat_id[k] == {`ST_GRP_GLOB, 5'd0, 4'd5})
                lost_events = lost_events + 1;
    endfunction

    // host frame of words for one feed, presented with bubbles
    task automatic send_host(input bit feed, input integer length, input integer seed, input bit bubbles);
        integer words, w, b;
        logic [`EW_W-1:0] word;
        words = (length + 15) / 16;
        for (w = 0; w < words; w = w + 1) begin
            word = 0;
            for (b = 0; b < 16; b = b + 1)
                word[8*b +: 8] = seed + 16 * w + b;
            word[`EW_SOP] = (w == 0);
            word[`EW_EOP] = (w == words - 1);
            word[`EW_LAST] = (w == words - 1) ? length % 16 : 0;
            word[`EW_META] = 10'h040;
            @(negedge clk);
            htx_valid = 1;
            htx_word = word;
            htx_feed = feed;
            @(posedge clk);
            while (!htx_ready)
                @(posedge clk);
            @(negedge clk);
            htx_valid = 0;
            if (bubbles)
                repeat (3) @(negedge clk);
        end
    endtask

    function automatic logic [1023:0] host_bytes(input integer length, input integer seed);
        integer b;
        host_bytes = 0;
        for (b = 0; b < length; b = b + 1)
            host_bytes[8*b +: 8] = seed + b;
    endfunction

    // a retry interval of 1,000 and a scan of about 1,300 cycles fit a round
    localparam ROUND = 3000;

    // A lap of the scan with the 80 ranges of the bound, and the longest walk.
    localparam SCAN_LAP = 1450;
    localparam MAX_WALK = 67;

    // test cases
    logic [31:0] value;
    bit          answered;
    integer      mark, stat_mark, k, n;
    integer      case_mark, case_stat_mark;
    longint      first;
    logic [1023:0] held;

    task automatic begin_frames();
        mark = frame_bytes.size();
        stat_mark = stat_id.size();
    endtask

    // walks started and pushes into a full queue, seen inside the unit
    integer walks = 0;
    integer full_pushes = 0;
    integer most_queued = 0;

    always @(posedge clk) begin
        if (!rst && dut.state == 4'd1)
            walks = walks + 1;
        if (!rst && dut.op_write && dut.op_full)
            full_pushes = full_pushes + 1;
        if (dut.op_count > most_queued)
            most_queued = dut.op_count;
    end

    // compare each written mark count with the marks of its channel's ranges
    // The count and the entry changes land on the same edge, so the check
    // reads both at the falling edge after it.
    bit         mark_written = 0;
    logic [4:0] mark_written_ch;

    always @(posedge clk) begin
        mark_written    <= !rst && dut.mark_we;
        mark_written_ch <= dut.mark_ch;
    end

    always @(negedge clk) begin : mark_check
        integer e, ch, count, channels;
        logic [63:0] entries;
        if (mark_written && !rst) begin
            entries = dut.chan_mem[mark_written_ch];
            count = 0;
            for (e = 0; e < 64; e = e + 1)
                if (entries[e] && dut.due_mem[{mark_written_ch[4:2], e[5:0]}][32])
                    count = count + 1;
            check_eq(dut.mark_count[mark_written_ch], count, $sformatf("mark count of channel %0d", mark_written_ch));
            channels = 0;
            for (ch = 0; ch < 32; ch = ch + 1)
                if (dut.mark_count[ch] != 0)
                    channels = channels + 1;
            check_eq(dut.marked_channels, channels, "channels with marks");
        end
    end

    // The tracker sees gap_room two registers late and its operation reaches
    // the unit eight registers after the event is taken.
    localparam ROOM_DELAY = 2;
    localparam ISSUE_DELAY = 8;

    // first request of a channel since a mark, as cycles after a tick, or -1
    function automatic integer request_delay(input integer from, input integer ch, input longint since);
        integer k;
        request_delay = -1;
        for (k = from; k < frame_bytes.size() && request_delay < 0; k = k + 1)
            if (frame_channel(k) == ch)
                request_delay = frame_start[k] - since;
    endfunction

    task automatic core_reset(input integer cycles);
        @(negedge clk);
        rst = 1;
        repeat (cycles) @(negedge clk);
        rst = 0;
    endtask

    initial begin
        clear_settings();
        feed_up = 2'b11;
        repeat (400) @(negedge clk);
        rst = 0;
        repeat (2) @(negedge clk);

        // registers the unit answers, and those it must leave alone
        case_begin("registers");
        rb_write(channel_reg(3, 10), 32'h0001_2345);
        rb_write(channel_reg(3, 13), 32'hC0A8_0102);
        rb_write(channel_reg(31, 14), 32'hBEEF_1234);
        rb_read(channel_reg(3, 10), value, answered);
        check(answered, "CH_RETRY of channel 3 not answered");
        check_eq(value, 32'h0001_2345, "CH_RETRY of channel 3");
        rb_read(channel_reg(3, 13), value, answered);
        check_eq(value, 32'hC0A8_0102, "CH_SERVER_IP of channel 3");
        rb_read(channel_reg(31, 14), value, answered);
        check_eq(value, 32'hBEEF_1234, "CH_SERVER_PORT of channel 31");
        rb_read(channel_reg(30, 14), value, answered);
        check(answered && value == 0, "CH_SERVER_PORT of channel 30 not zero");
        rb_read(channel_reg(3, 0), value, answered);
        check(!answered, "gap unit answered CH_CTRL");
        rb_read(channel_reg(3, 5), value, answered);
        check(!answered, "gap unit answered CH_SESSION_0");
        rb_read(16'h0012, value, answered);
        check(!answered, "gap unit answered LOCAL_IP");
        rb_read(16'h1000, value, answered);
        check(!answered, "gap unit answered a statistics register");
        case_end();

        // one request with every field of the frame
        case_begin("request_frame");
        with_checksum = 1;
        set_addresses();
        set_channel(5, 0, 0);
        begin_frames();
        gap(`GAP_OPEN, 5, 64'h0000_0001_0000_03E8, 64'h0000_0001_0000_03F2);
        first = tick;
        wait_frames(mark, 1, 200);
        check_request(mark, 0, 5, 64'h0000_0001_0000_03E8, 10);
        if (frames_since(mark) > 0)
            check(frame_start[mark] - first <= 64, $sformatf("request sent %0d cycles after the open", frame_start[mark] - first));
        idle(10000);
        check_eq(frames_since(mark), 1, "frames sent for one open with CH_RETRY zero");
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 5, 0, 0);
        case_end();

        // session chosen so that the computed UDP checksum is zero
        case_begin("udp_checksum_ffff");
        set_channel(6, 0, 0);
        begin
            logic [1023:0] probe;
            reg   [31:0]   sum;
            reg   [15:0]   word;
            session[6][79:64] = 0;
            probe = request_frame(6, 64'd777, 16'd3);
            sum = add_words(0, probe, 26, 8) + 32'd17 + 32'd28;
            sum = add_words(sum, probe, 34, 6) + add_words(0, probe, 42, 20);
            word = 16'hFFFF - fold(sum);
            session[6][79:64] = {word[7:0], word[15:8]};
            rb_write(channel_reg(6, 7), {16'd0, word[7:0], word[15:8]});
            probe = request_frame(6, 64'd777, 16'd3);
            check_eq({probe[8*40 +: 8], probe[8*41 +: 8]}, 16'hFFFF, "testbench checksum of the chosen session");
        end
        begin_frames();
        gap(`GAP_OPEN, 6, 64'd777, 64'd780);
        wait_frames(mark, 1, 200);
        check_request(mark, 0, 6, 64'd777, 3);
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 6, 0, 0);
        with_checksum = 0;
        case_end();

        // retries every CH_RETRY cycles, within the sweep time
        case_begin("retry_timing");
        set_channel(7, 1, 3000);
        begin_frames();
        gap(`GAP_OPEN, 7, 64'd5000, 64'd5100);
        wait_frames(mark, 4, 4 * (3000 + 4096) + 200);
        for (k = 0; k < 4; k = k + 1)
            check_request(mark + k, 1, 7, 64'd5000, 100);
        for (k = 1; k < 4 && mark + k < frame_start.size(); k = k + 1) begin
            n = frame_start[mark + k] - frame_start[mark + k - 1];
            check(n >= 3000 - 4 && n <= 3000 + 4096, $sformatf("retry %0d came %0d cycles after the request before", k, n));
        end
        gap(`GAP_CLOSE, 7, 0, 0);
        idle(10);
        begin_frames();
        idle(3000 + 4096 + 100);
        check_eq(frames_since(mark), 0, "requests after the close");
        case_end();

        // fills cut the front, the back and the middle, then a close
        case_begin("fill_cuts");
        set_channel(8, 0, 2000);
        begin_frames();
        gap(`GAP_OPEN, 8, 64'd100, 64'd200);
        wait_frames(mark, 1, 200);
        check_request(mark, 0, 8, 64'd100, 100);

        gap(`GAP_FILL, 8, 64'd100, 64'd120);
        begin_frames();
        wait_frames(mark, 1, 2000 + 4096 + 100);
        check_request(mark, 0, 8, 64'd120, 80);
        check_eq(frames_since(mark), 1, "requests after the front cut");

        gap(`GAP_FILL, 8, 64'd180, 64'd200);
        begin_frames();
        wait_frames(mark, 1, 2000 + 4096 + 100);
        check_request(mark, 0, 8, 64'd120, 60);

        gap(`GAP_FILL, 8, 64'd140, 64'd150);
        begin_frames();
        wait_frames(mark, 2, 2000 + 4096 + 100);
        idle(50);
        check_eq(frames_since(mark), 2, "requests after the middle cut");
        if (frames_since(mark) >= 2) begin
            held = frame_bytes[mark];
            k = (held[8*59 +: 8] == 8'd120) ? 0 : 1;
            check_request(mark + k, 0, 8, 64'd120, 20);
            check_request(mark + 1 - k, 0, 8, 64'd150, 30);
        end

        gap(`GAP_FILL, 8, 64'd300, 64'd400);
        gap(`GAP_FILL, 8, 64'd150, 64'd180);
        begin_frames();
        wait_frames(mark, 1, 2000 + 4096 + 100);
        idle(50);
        check_eq(frames_since(mark), 1, "requests after the second range was filled whole");
        check_request(mark, 0, 8, 64'd120, 20);

        gap(`GAP_CLOSE, 8, 0, 0);
        idle(10);
        begin_frames();
        idle(2 * (2000 + 4096));
        check_eq(frames_since(mark), 0, "requests after the close");
        case_end();

        // a long range goes out as requests of at most 65,535 messages
        case_begin("split_65535");
        set_channel(9, 0, 32'd100_000_000);
        begin_frames();
        gap(`GAP_OPEN, 9, 64'd1, 64'd200_001);
        wait_frames(mark, 4, 500);
        idle(100);
        check_eq(frames_since(mark), 4, "requests for 200,000 messages");
        check_request(mark + 0, 0, 9, 64'd1, 65535);
        check_request(mark + 1, 0, 9, 64'd65536, 65535);
        check_request(mark + 2, 0, 9, 64'd131071, 65535);
        check_request(mark + 3, 0, 9, 64'd196606, 3395);
        check_stats(mark, stat_mark);

        begin_frames();
        gap(`GAP_OPEN, 9, 64'h1_0000_0000, 64'h1_0000_0000 + 17 * 65535 + 5);
        wait_frames(mark, 17, 2000);
        idle(100);
        check_eq(frames_since(mark), 16, "requests for 17 x 65,535 + 5 messages");
        for (k = 0; k < 16; k = k + 1)
            check_request(mark + k, 0, 9, 64'h1_0000_0000 + k * 65535, 65535);
        case_end();

        // the primary feed, or the other while it is down
        case_begin("feed_choice");
        set_channel(10, 0, 32'd100_000_000);
        set_channel(11, 1, 32'd100_000_000);
        for (n = 0; n < 3; n = n + 1) begin
            feed_up = (n == 0) ? 2'b11 : (n == 1) ? 2'b01 : 2'b10;
            idle(5);
            begin_frames();
            gap(`GAP_OPEN, 10, 64'd1000 + 10 * n, 64'd1005 + 10 * n);
            wait_frames(mark, 1, 200);
            gap(`GAP_OPEN, 11, 64'd2000 + 10 * n, 64'd2005 + 10 * n);
            wait_frames(mark, 2, 200);
            check_request(mark, feed_up[0] ? 0 : 1, 10, 64'd1000 + 10 * n, 5);
            check_request(mark + 1, feed_up[1] ? 1 : 0, 11, 64'd2000 + 10 * n, 5);
            check_stats(mark, stat_mark);
        end

        // both down: the request waits and is counted when sent
        feed_up = 2'b00;
        idle(5);
        begin_frames();
        gap(`GAP_OPEN, 10, 64'd3000, 64'd3003);
        idle(500);
        check_eq(frames_since(mark), 0, "requests sent with both feeds down");
        check_eq(stat_id.size() - stat_mark, 0, "statistics events with both feeds down");
        feed_up = 2'b10;
        wait_frames(mark, 1, 200);

        // compare the checksum too, because the builder repeats its last
        // step for as long as both feeds are down
        with_checksum = 1;
        check_request(mark, 1, 10, 64'd3000, 3);
        with_checksum = 0;
        check_stats(mark, stat_mark);
        feed_up = 2'b11;
        gap(`GAP_CLOSE, 10, 0, 0);
        gap(`GAP_CLOSE, 11, 0, 0);
        case_end();

        // a waiting request goes ahead of a waiting host frame
        case_begin("host_behind_request");
        set_channel(12, 0, 32'd100_000_000);
        fifo_block[0] = 1;
        begin_frames();
        fork
            send_host(0, 70, 8'h30, 0);
            begin
                idle(3);
                gap(`GAP_OPEN, 12, 64'd40, 64'd42);
                idle(100);
                check_eq(frames_since(mark), 0, "frames sent into a full FIFO");
                fifo_block[0] = 0;
            end
        join
        wait_frames(mark, 2, 300);
        check_request(mark, 0, 12, 64'd40, 2);
        if (frames_since(mark) >= 2) begin
            check_eq(frame_feed[mark + 1], 0, "host frame feed");
            check_eq(frame_len[mark + 1], 70, "host frame length");
            check_eq(frame_bytes[mark + 1], host_bytes(70, 8'h30), "host frame bytes");
        end

        // a request never cuts into a host frame already started
        fork
            send_host(0, 120, 8'h50, 1);
            begin
                idle(6);
                gap(`GAP_OPEN, 12, 64'd60, 64'd61);
            end
        join
        wait_frames(mark, 4, 300);
        check_eq(frames_since(mark), 4, "frames after the second host frame");
        if (frames_since(mark) >= 4) begin
            check_eq(frame_len[mark + 2], 120, "host frame length");
            check_eq(frame_bytes[mark + 2], host_bytes(120, 8'h50), "host frame bytes");
            check_request(mark + 3, 0, 12, 64'd60, 1);
        end

        // host frame on the other feed
        send_host(1, 64, 8'h70, 0);
        wait_frames(mark, 5, 300);
        if (frames_since(mark) >= 5) begin
            check_eq(frame_feed[mark + 4], 1, "host frame feed");
            check_eq(frame_bytes[mark + 4], host_bytes(64, 8'h70), "host frame bytes");
        end
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 12, 0, 0);
        case_end();

        // one channel with 48 held packets behind 49 gaps, its bank full to the bound of 52
        case_begin("held_48_gaps_49");
        for (k = 12; k < 16; k = k + 1)
            set_channel(k, 0, 1000);
        begin_frames();
        case_mark = mark;
        case_stat_mark = stat_mark;
        for (k = 0; k < 48; k = k + 1)
            gap_spaced(`GAP_OPEN, 13, 64'd1000 + 20 * k, 64'd1010 + 20 * k);

        // hold overflows and a heartbeat beyond R extend the trailing range
        gap_spaced(`GAP_OPEN, 13, 64'd1960, 64'd2010);
        gap_spaced(`GAP_OPEN, 13, 64'd2010, 64'd2100);
        gap_spaced(`GAP_OPEN, 13, 64'd2100, 64'd2110);
        for (k = 12; k < 16; k = k + 1)
            if (k != 13)
                gap_spaced(`GAP_OPEN, k, 64'd500, 64'd600);
        idle(ROUND);

        // first requests in order, among the retries of ranges already open
        expected_clear();
        for (k = 0; k < 48; k = k + 1)
            expected_add(1000 + 20 * k, 1010 + 20 * k);
        expected_add(1960, 2010);
        expected_add(2010, 2100);
        expected_add(2100, 2110);
        check_first(mark, 13);
        expected_clear();
        expected_add(500, 600);
        for (k = 12; k < 16; k = k + 1)
            if (k != 13)
                check_first(mark, k);
        check_stats(mark, stat_mark);

        // close the window 48 times with a silent server, each closure cutting
        // the lowest gap and releasing the packet behind it, and check the
        // retries after every fourth
        for (n = 0; n <= 48; n = n + 4) begin
            expected_ranges(n);
            begin_frames();
            idle(ROUND);
            check_round(mark, 13);
            for (k = n; k < n + 4 && k < 48; k = k + 1) begin
                gap_spaced(`GAP_FILL, 13, 64'd1000 + 20 * k, 64'd1010 + 20 * k);
                gap_spaced(`GAP_FILL, 13, 64'd1010 + 20 * k, 64'd1020 + 20 * k);
            end
            idle(100);
        end
        gap(`GAP_CLOSE, 13, 0, 0);
        idle(100);
        begin_frames();
        idle(ROUND);
        expected_clear();
        check_round(mark, 13);
        for (k = 12; k < 16; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);

        // every request of the case counted, and no operation lost
        idle(200);
        check_stats(case_mark, case_stat_mark);
        case_end();

        // opens merge with the ranges they touch or overlap, and fills split them
        case_begin("merge_and_split");
        set_channel(20, 1, 5000);
        begin_frames();
        gap(`GAP_OPEN, 20, 64'd100, 64'd110);
        first = tick;
        idle(1000);
        gap(`GAP_OPEN, 20, 64'd120, 64'd130);
        gap(`GAP_OPEN, 20, 64'd110, 64'd120);
        wait_frames(mark, 3, 200);
        check_request(mark, 1, 20, 64'd100, 10);
        check_request(mark + 1, 1, 20, 64'd120, 10);
        check_request(mark + 2, 1, 20, 64'd110, 10);

        // the merged range falls due with its earliest part
        wait_frames(mark, 4, 5000 + 4096 + 200);
        check_request(mark + 3, 1, 20, 64'd100, 30);
        if (frames_since(mark) >= 4) begin
            n = frame_start[mark + 3] - first;
            check(n >= 5000 - 4 && n <= 5000 + 4096, $sformatf("merged range retried %0d cycles after its first part", n));
        end

        // a reopening at E overlaps the range and is merged too
        begin_frames();
        gap(`GAP_OPEN, 20, 64'd95, 64'd140);
        wait_frames(mark, 1, 200);
        check_request(mark, 1, 20, 64'd95, 45);
        gap(`GAP_FILL, 20, 64'd100, 64'd130);
        idle(20);
        expected_clear();
        expected_add(95, 100);
        expected_add(130, 140);
        begin_frames();
        idle(5000 + 4096 + 100);
        check_round(mark, 20);
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 20, 0, 0);
        case_end();

        // a bank of 64 entries taken by four channels: the 65th range is requested once and counted
        case_begin("bank_full");
        for (k = 16; k < 20; k = k + 1)
            set_channel(k, 0, 6000);
        begin_frames();
        for (k = 0; k < 64; k = k + 1)
            gap_spaced(`GAP_OPEN, 16 + k / 16, 64'd10000 + 100 * (k % 16), 64'd10050 + 100 * (k % 16));
        gap_spaced(`GAP_OPEN, 16, 64'd20000, 64'd20010);
        wait_frames(mark, 65, 2000);
        idle(50);
        check_eq(frames_since(mark), 65, "requests for 65 ranges");
        check_request(mark + 64, 0, 16, 64'd20000, 10);
        check_eq(lost_events(stat_mark), 1, "lost operation events for the 65th range");

        // a fill that needs a new entry leaves the range whole
        gap(`GAP_FILL, 16, 64'd10010, 64'd10020);
        idle(200);
        check_eq(lost_events(stat_mark), 2, "lost operation events after the split");
        expected_clear();
        for (k = 0; k < 16; k = k + 1)
            expected_add(10000 + 100 * k, 10050 + 100 * k);
        begin_frames();
        idle(6000 + 4096 + 200);
        check_round(mark, 16);
        for (k = 16; k < 20; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);

        // let retries already queued for the builder leave before the next case
        idle(1000);
        case_end();

        // a burst of opens: each is requested
        case_begin("operation_burst");
        for (k = 14; k < 18; k = k + 1)
            set_channel(k, 0, 32'd100_000_000);
        begin_frames();
        for (k = 0; k < 40; k = k + 1) begin
            @(negedge clk);
            gap_valid = 1;
            gap_op = `GAP_OPEN;
            gap_ch = 14 + (k % 4);
            gap_lo = 64'd500 + 10 * k;
            gap_hi = 64'd505 + 10 * k;
        end
        @(negedge clk);
        gap_valid = 0;
        idle(2000);
        n = 0;
        for (k = stat_mark; k < stat_id.size(); k = k + 1)
            if (stat_id[k] == {`ST_GRP_GLOB, 5'd0, 4'd5})
                n = n + stat_amount[k];
        check_eq(frames_since(mark), 40, "requests for 40 opens");
        check_eq(n, 0, "lost operations for 40 opens");
        for (k = 14; k < 18; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);
        case_end();

        // fills of an advancing channel merge while the unit walks its 40
        // ranges, and opens of other channels between them go out at once
        case_begin("fill_chain_merged");
        for (k = 24; k < 28; k = k + 1)
            set_channel(k, 0, 4000);
        for (k = 0; k < 40; k = k + 1)
            gap_spaced(`GAP_OPEN, 24, 64'd1000 + 20 * k, 64'd1010 + 20 * k);
        idle(200);
        begin_frames();
        n = walks;
        begin
            longint open_tick [0:2];
            integer delay;
            for (k = 0; k < 60; k = k + 1) begin
                gap(`GAP_FILL, 24, 64'd1000 + k, 64'd1001 + k);
                if (k % 20 == 10) begin
                    open_tick[k / 20] = tick;
                    gap(`GAP_OPEN, 25 + k / 20, 64'd300, 64'd310);
                end
                idle(42);
            end
            idle(300);
            $display("INFO %0d ns: 63 operations in %0d walks", $time, walks - n);
            check(walks - n < 63, $sformatf("%0d walks for 60 fills and 3 opens, none merged", walks - n));
            for (k = 0; k < 3; k = k + 1) begin
                delay = request_delay(mark, 25 + k, open_tick[k]);
                $display("INFO %0d ns: open of channel %0d requested after %0d cycles", $time, 25 + k, delay);
                check(delay >= 0 && delay <= 300, $sformatf("open of channel %0d requested after %0d cycles", 25 + k, delay));
            end
        end

        // the fills cut the three lowest ranges and nothing else
        expected_clear();
        for (k = 3; k < 40; k = k + 1)
            expected_add(1000 + 20 * k, 1010 + 20 * k);
        begin_frames();
        idle(4000 + ROUND);
        check_round(mark, 24);
        for (k = 24; k < 28; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);
        idle(200);
        case_end();

        // operations at one per cycle, taken only while gap_room is high as
        // the tracker sees it, fill the queue to its margin and none is lost
        case_begin("operation_back_pressure");
        for (k = 24; k < 26; k = k + 1)
            set_channel(k, 0, 32'd100_000_000);
        for (k = 0; k < 40; k = k + 1)
            gap_spaced(`GAP_OPEN, 24, 64'd1000 + 20 * k, 64'd1010 + 20 * k);
        idle(200);
        begin_frames();
        full_pushes = 0;
        most_queued = 0;
        begin
            bit [ROOM_DELAY-1:0]  room_seen;
            bit [ISSUE_DELAY-1:0] issue_valid;
            longint issue_lo [0:ISSUE_DELAY-1];
            integer taken, held_cycles;
            longint open_tick;
            room_seen = 0;
            issue_valid = 0;
            taken = 0;
            held_cycles = 0;
            while (taken < 600 || issue_valid != 0) begin
                @(negedge clk);

                // present the oldest operation, a fill that continues none
                gap_valid = issue_valid[ISSUE_DELAY-1];
                gap_op = `GAP_FILL;
                gap_ch = 24;
                gap_lo = issue_lo[ISSUE_DELAY-1];
                gap_hi = issue_lo[ISSUE_DELAY-1] + 1;
                for (k = ISSUE_DELAY - 1; k > 0; k = k - 1) begin
                    issue_valid[k] = issue_valid[k-1];
                    issue_lo[k] = issue_lo[k-1];
                end

                // take an event if the room seen allows it
                issue_valid[0] = taken < 600 && room_seen[ROOM_DELAY-1];
                issue_lo[0] = 64'd100000 + 2 * taken;
                if (taken < 600 && !room_seen[ROOM_DELAY-1])
                    held_cycles = held_cycles + 1;
                if (issue_valid[0])
                    taken = taken + 1;
                for (k = ROOM_DELAY - 1; k > 0; k = k - 1)
                    room_seen[k] = room_seen[k-1];
                room_seen[0] = gap_room;
            end
            @(negedge clk);
            gap_valid = 0;
            $display("INFO %0d ns: 600 operations taken, %0d cycles held, %0d queued at most", $time, held_cycles, most_queued);
            check(held_cycles > 0, "gap_room never held the operations back");
            check(most_queued >= 490, $sformatf("queue reached only %0d entries", most_queued));
            check_eq(full_pushes, 0, "pushes into a full queue");

            // drain, then an open of another channel goes out at once
            for (n = 0; n < 50000 && !(dut.op_empty && !dut.op_write && !dut.pend_valid && dut.state == 4'd0); n = n + 1)
                @(negedge clk);
            check(n < 50000, "queue not drained within 50,000 cycles");
            open_tick = tick;
            gap(`GAP_OPEN, 25, 64'd300, 64'd310);
            idle(200);
            n = request_delay(mark, 25, open_tick);
            check(n >= 0 && n <= 100, $sformatf("open after the drain requested after %0d cycles", n));
        end
        check_eq(lost_events(stat_mark), 0, "lost operation events");
        for (k = 24; k < 26; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);
        idle(200);
        case_end();

        // Opens at the 42-cycle spacing of both feeds full of minimum frames,
        // each a new one-message range, with the transmitters draining a
        // 64-byte request in its 84-cycle wire slot. Once gap_room has fallen,
        // the opens must still be taken at the unit's rate of one per 67
        // cycles or better, as "Gap operation queue" states.
        case_begin("open_rate_at_line_rate");
        for (k = 0; k < 32; k = k + 1)
            set_channel(k, 0, 32'd100_000_000);
        idle(200);
        drain_period = 21;
        begin_frames();
        full_pushes = 0;
        most_queued = 0;
        begin
            bit [ROOM_DELAY-1:0]  room_seen;
            integer taken, cycle, low_at, taken_at_low;
            room_seen = 0;
            taken = 0;
            low_at = -1;
            taken_at_low = 0;
            for (cycle = 0; low_at < 0 ? cycle < 80000 : cycle < low_at + 8040; cycle = cycle + 1) begin
                @(negedge clk);
                gap_valid = 0;
                if (cycle % 42 == 0 && room_seen[ROOM_DELAY-1]) begin
                    gap_valid = 1;
                    gap_op = `GAP_OPEN;
                    gap_ch = taken % 32;
                    gap_lo = 64'd1000 + 4 * (taken / 32);
                    gap_hi = 64'd1001 + 4 * (taken / 32);
                    taken = taken + 1;
                end
                if (!gap_room && low_at < 0) begin
                    low_at = cycle;
                    taken_at_low = taken;
                end
                for (k = ROOM_DELAY - 1; k > 0; k = k - 1)
                    room_seen[k] = room_seen[k-1];
                room_seen[0] = gap_room;
            end
            @(negedge clk);
            gap_valid = 0;
            $display("INFO %0d ns: %0d opens taken, gap_room low at cycle %0d, %0d taken in the 8,040 cycles after, %0d queued at most, %0d requests sent",
                     $time, taken, low_at, taken - taken_at_low, most_queued, frames_since(mark));
            check(low_at < 0 || taken - taken_at_low >= 8040 / 67,
                  $sformatf("%0d opens taken in 8,040 cycles after gap_room fell, fewer than one per 67 cycles", taken - taken_at_low));
            check_eq(full_pushes, 0, "pushes into a full queue");
        end

        // drain at full speed and clear the channels
        drain_period = 1;
        for (n = 0; n < 200000 && !(dut.op_empty && !dut.op_write && !dut.pend_valid && dut.state == 4'd0); n = n + 1)
            @(negedge clk);
        for (k = 0; k < 32; k = k + 1)
            gap(`GAP_CLOSE, k, 0, 0);
        idle(2000);
        case_end();

        // opens while the request queue is full are taken at once and kept
        // deferred, and with CH_RETRY zero each deferred range is still sent
        // exactly once, after cuts, a split and a merge
        case_begin("deferred_open_retry_zero");
        set_channel(22, 0, 0);
        idle(200);
        fifo_block[0] = 1;
        begin_frames();
        most_queued = 0;
        for (k = 0; k < 24; k = k + 1)
            gap_spaced(`GAP_OPEN, 22, 64'd100 + 10 * k, 64'd105 + 10 * k);
        gap_spaced(`GAP_OPEN, 22, 64'd305, 64'd310);
        gap_spaced(`GAP_FILL, 22, 64'd330, 64'd332);
        gap_spaced(`GAP_FILL, 22, 64'd322, 64'd323);
        $display("INFO %0d ns: 25 opens and 2 fills with the transmitter blocked, %0d queued at most", $time, most_queued);
        check(most_queued <= 1, $sformatf("operations waited for the request queue, %0d queued", most_queued));
        check_eq(frames_since(mark), 0, "frames sent into a blocked FIFO");

        // release the transmitter and collect every request of the channel
        fifo_block[0] = 0;
        idle(20000);
        expected_clear();
        for (k = 0; k < 20; k = k + 1)
            expected_add(100 + 10 * k, 105 + 10 * k);
        expected_add(300, 315);
        expected_add(320, 322);
        expected_add(323, 325);
        expected_add(332, 335);
        begin
            integer seen [$];
            integer r, hit;
            longint seq, count;
            logic [1023:0] bytes;
            for (r = 0; r < range_lo.size(); r = r + 1)
                seen.push_back(0);
            for (k = mark; k < frame_bytes.size(); k = k + 1) begin
                bytes = frame_bytes[k];
                seq = {bytes[8*52 +: 8], bytes[8*53 +: 8], bytes[8*54 +: 8], bytes[8*55 +: 8],
                       bytes[8*56 +: 8], bytes[8*57 +: 8], bytes[8*58 +: 8], bytes[8*59 +: 8]};
                count = {bytes[8*60 +: 8], bytes[8*61 +: 8]};
                hit = 0;
                for (r = 0; r < range_lo.size(); r = r + 1)
                    if (seq == range_lo[r] && count == range_hi[r] - range_lo[r]) begin
                        seen[r] = seen[r] + 1;
                        hit = 1;
                        check_request(k, 0, 22, seq, count);
                    end
                check(hit, $sformatf("request %0d+%0d is of no expected range", seq, count));
            end
            for (r = 0; r < range_lo.size(); r = r + 1)
                check_eq(seen[r], 1, $sformatf("requests of range %0d to %0d", range_lo[r], range_hi[r]));
            $display("INFO %0d ns: %0d requests after the release", $time, frames_since(mark));
        end
        check_eq(lost_events(stat_mark), 0, "lost operation events");
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 22, 0, 0);
        idle(20);
        case_end();

        // Opens deferred behind a blocked transmitter, then fills of a
        // channel with 40 ranges at the 42-cycle spacing of both feeds, so
        // that an operation always waits when a walk ends. Once the request
        // queue runs empty, every deferred range must enter it within one
        // lap of the scan and one operation, while the fills go on.
        case_begin("deferred_behind_fills");
        set_channel(8, 0, 32'd100_000_000);
        set_channel(13, 0, 0);
        for (k = 0; k < 40; k = k + 1)
            gap_spaced(`GAP_OPEN, 8, 64'd100000 + 20 * k, 64'd100010 + 20 * k);
        idle(2000);
        fifo_block[0] = 1;
        begin_frames();
        for (k = 0; k < 24; k = k + 1)
            gap_spaced(`GAP_OPEN, 13, 64'd500 + 10 * k, 64'd505 + 10 * k);
        n = dut.mark_count[13];
        $display("INFO %0d ns: %0d of 24 opens deferred", $time, n);
        check(n > 0, "no open deferred behind the blocked transmitter");
        begin
            longint room_tick, last_push, fills_end;
            integer pushed, deferred;
            deferred = n;
            room_tick = -1;
            last_push = -1;
            fills_end = -1;
            pushed = 0;
            fork
                begin
                    for (k = 0; k < 250; k = k + 1) begin
                        gap(`GAP_FILL, 8, 64'd1 + k, 64'd2 + k);
                        idle(40);
                    end
                    fills_end = tick;
                end
                begin
                    idle(2000);
                    fifo_block[0] = 0;
                    while (!dut.job_empty)
                        @(posedge clk);
                    room_tick = tick;
                    while (fills_end < 0) begin
                        @(posedge clk);
                        if (dut.job_push && dut.job_ch == 5'd13 && dut.state == 4'd0) begin
                            pushed = pushed + 1;
                            last_push = tick;
                        end
                    end
                end
            join
            $display("INFO %0d ns: %0d deferred ranges queued, the last %0d cycles after the request queue ran empty, fills ended %0d cycles after it",
                     $time, pushed, last_push - room_tick, fills_end - room_tick);
            check_eq(pushed, deferred, "deferred ranges queued while the fills went on");
            check(last_push >= 0 && last_push - room_tick <= SCAN_LAP + MAX_WALK,
                  $sformatf("last deferred range queued %0d cycles after the request queue ran empty", last_push - room_tick));
        end

        // every range of channel 13 requested once, and the fills cut nothing
        idle(2000);
        expected_clear();
        for (k = 0; k < 24; k = k + 1)
            expected_add(500 + 10 * k, 505 + 10 * k);
        begin
            integer seen [$];
            integer r, hit;
            longint seq, count;
            logic [1023:0] bytes;
            for (r = 0; r < range_lo.size(); r = r + 1)
                seen.push_back(0);
            for (k = mark; k < frame_bytes.size(); k = k + 1) begin
                if (frame_channel(k) != 13)
                    continue;
                bytes = frame_bytes[k];
                seq = {bytes[8*52 +: 8], bytes[8*53 +: 8], bytes[8*54 +: 8], bytes[8*55 +: 8],
                       bytes[8*56 +: 8], bytes[8*57 +: 8], bytes[8*58 +: 8], bytes[8*59 +: 8]};
                count = {bytes[8*60 +: 8], bytes[8*61 +: 8]};
                hit = 0;
                for (r = 0; r < range_lo.size(); r = r + 1)
                    if (seq == range_lo[r] && count == range_hi[r] - range_lo[r]) begin
                        seen[r] = seen[r] + 1;
                        hit = 1;
                        check_request(k, 0, 13, seq, count);
                    end
                check(hit, $sformatf("request %0d+%0d is of no opened range", seq, count));
            end
            for (r = 0; r < range_lo.size(); r = r + 1)
                check_eq(seen[r], 1, $sformatf("requests of range %0d to %0d", range_lo[r], range_hi[r]));
        end
        check_eq(lost_events(stat_mark), 0, "lost operation events");
        check_stats(mark, stat_mark);
        gap(`GAP_CLOSE, 8, 0, 0);
        gap(`GAP_CLOSE, 13, 0, 0);
        idle(20);
        case_end();

        // CH_RETRY written at the edge where an operation or the scan reads it
        // The first write meets the end of S_START (state 1) of an open. Then
        // every visit of the scan to the range meets a write of 800 at the
        // end of S_SCAN_RETRY (state 11), and 6000 is written back after it,
        // so the spacing of the retries shows which value each one was given.
        case_begin("retry_write_at_read");
        set_channel(21, 0, 6000);
        begin_frames();
        gap(`GAP_OPEN, 21, 64'd700, 64'd710);
        for (n = 0; n < 64 && !(dut.state == 4'd1 && dut.cur_ch == 5'd21); n = n + 1)
            @(negedge clk);
        check(n < 64, "the open of channel 21 never reached S_START");
        rb_write_now(channel_reg(21, 10), 32'd1500);
        wait_frames(mark, 2, 6000 + 4096);
        check_eq(frames_since(mark), 2, "requests of the open within 10,096 cycles");
        for (k = mark; k < frame_bytes.size(); k = k + 1)
            check_request(k, 0, 21, 64'd700, 10);
        if (frames_since(mark) >= 2) begin
            n = frame_start[mark + 1] - frame_start[mark];
            check(n >= 1500 - 4 && n < 6000 - 4, $sformatf("first retry came %0d cycles after the request, not after 1,500", n));
        end

        rb_write(channel_reg(21, 10), 32'd6000);
        begin_frames();
        for (n = 0; n < 30000 && frames_since(mark) < 3; n = n + 1) begin
            @(negedge clk);
            if (dut.state == 4'd11 && dut.scan_ch == 5'd21) begin
                rb_write_now(channel_reg(21, 10), 32'd800);
                repeat (8) @(negedge clk);
                rb_write_now(channel_reg(21, 10), 32'd6000);
            end
        end
        check_eq(frames_since(mark), 3, "retries with writes at the scan's reads");
        for (k = mark; k < frame_bytes.size(); k = k + 1)
            check_request(k, 0, 21, 64'd700, 10);
        for (k = 1; k < 3 && mark + k < frame_start.size(); k = k + 1) begin
            n = frame_start[mark + k] - frame_start[mark + k - 1];
            check(n >= 800 - 4 && n < 6000 - 4, $sformatf("retry %0d came %0d cycles after the one before, not after 800", k, n));
        end
        gap(`GAP_CLOSE, 21, 0, 0);
        idle(20);
        case_end();

        // the statistics queue held full: every push beyond its 8 entries is reported lost
        // The pushes are forced as entries without items, so they make no event.
        case_begin("statistics_queue_full");
        idle(200);
        @(negedge clk);
        force dut.st_load = 1'b0;
        force dut.st_word = 25'd0;
        force dut.st_push = 1'b1;
        n = 0;
        repeat (12) begin
            @(negedge clk);
            n = n + st_lost;
        end
        force dut.st_push = 1'b0;
        repeat (3) begin
            @(negedge clk);
            n = n + st_lost;
        end
        release dut.st_push;
        release dut.st_word;
        release dut.st_load;
        idle(40);
        check_eq(n, 4, "pushes reported lost of 12 into 8 entries");
        check(dut.st_empty, "statistics queue empty after the forced entries");
        case_end();

        // core reset mid-traffic, then an open in the first cycle after it
        case_begin("reset_then_open");
        set_channel(18, 0, 200);
        gap(`GAP_OPEN, 18, 64'd1, 64'd100);
        idle(300);
        core_reset(400);
        clear_settings();
        begin_frames();
        gap_valid = 1;
        gap_op = `GAP_OPEN;
        gap_ch = 18;
        gap_lo = 64'd7;
        gap_hi = 64'd9;
        @(negedge clk);
        gap_valid = 0;
        wait_frames(mark, 1, 200);
        idle(1000);
        check(frames_since(mark) >= 1, "no request after the reset");
        for (k = mark; k < frame_bytes.size(); k = k + 1)
            check_request(k, 0, 18, 64'd7, 2);
        rb_read(channel_reg(18, 10), value, answered);
        check(answered && value == 0, "CH_RETRY not cleared by the core reset");
        case_end();

        tests_done();
    end

    // no frame words or events while in reset
    // Registered outputs still show the cycle before the reset on its first
    // edge, because every register is reset synchronously.
    reg rst_q = 1;

    always @(posedge clk) begin
        rst_q <= rst;
        if (rst && rst_q && case_name != "")
            check(ftx_we == 0 && !st_valid, "output while in reset");
    end

    initial begin
        #100ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
