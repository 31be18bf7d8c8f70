// Feed port testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_feed_port;

    `include "unit_check.svh"

    // core clock, and a receive clock 100 ppm slow that can be stopped
    reg  clk_core = 0;
    reg  clk_rx = 0;
    bit  rx_running = 1;

    always #4 clk_core = ~clk_core;

    initial begin
        #1.3;
        forever begin
            #4.0004;
            if (rx_running)
                clk_rx = ~clk_rx;
        end
    end

    reg rst_core = 1;
    reg rst_rx = 1;

    reg [15:0] tick = 0;
    reg [15:0] tick_gray = 0;

    always @(posedge clk_core) begin
        tick <= tick + 1;
        tick_gray <= (tick + 1) ^ ((tick + 1) >> 1);
    end

    reg  [7:0]           rx_data = 8'hDD;
    reg                  rx_dv = 0, rx_er = 0;
    wire                 desc_valid;
    reg                  desc_ready = 1;
    wire [`DESC_W-1:0]   desc;
    reg                  buf_rd_en = 0;
    reg  [8:0]           buf_rd_addr = 0;
    wire [127:0]         buf_rd_data;
    reg                  free0_valid = 0, free1_valid = 0;
    reg  [6:0]           free0_tag = 0, free1_tag = 0;
    wire                 feed_up;
    wire                 st_valid;
    wire [`ST_W-1:0]     st_id;
    wire [`ST_AMT_W-1:0] st_amount;
    reg                  st_ready = 0;

    feed_port #(.FEED(1)) dut (
        .clk_rx(clk_rx), .rst_rx(rst_rx), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .clk_core(clk_core), .rst_core(rst_core), .tick_gray(tick_gray),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .buf_rd_en(buf_rd_en), .buf_rd_addr(buf_rd_addr), .buf_rd_data(buf_rd_data),
        .free0_valid(free0_valid), .free0_tag(free0_tag),
        .free1_valid(free1_valid), .free1_tag(free1_tag),
        .feed_up(feed_up),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount), .st_ready(st_ready)
    );

    // frame under construction, without FCS
    byte unsigned fb [0:2199];
    integer       fb_len;

    // Expected descriptors in arrival order. A frame marked optional may be
    // missing, because it was sent while the feed was changing state.
    integer  want_kind     [$];
    integer  want_len      [$];
    integer  want_number   [$];
    bit      want_optional [$];
    reg [15:0] want_arr    [$];
    reg [255:0] want_payload [$];
    reg [127:0] want_words [$];
    integer  want_word_count [$];
    reg [127:0] want_masks [$];

    function automatic [31:0] sum_range(input [31:0] sum, input integer first, input integer count);
        integer k;
        for (k = first; k < first + count; k = k + 2)
            sum = sum + {fb[k], (k + 1 < first + count) ? fb[k + 1] : 8'd0};
        sum_range = sum;
    endfunction

    function automatic [15:0] fold(input [31:0] sum);
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        fold = sum[15:0];
    endfunction

    task automatic fix_ip_sum();
        reg [15:0] value;
        fb[24] = 0;
        fb[25] = 0;
        value = ~fold(sum_range(0, 14, 20));
        {fb[24], fb[25]} = value;
    endtask

    task automatic fix_udp_sum(input integer udp_len);
        reg [31:0] sum;
        reg [15:0] value;
        fb[40] = 0;
        fb[41] = 0;
        sum = sum_range(0, 26, 8) + 32'd17 + udp_len;
        sum = sum_range(sum, 34, udp_len);
        value = ~fold(sum);
        if (value == 0)
            value = 16'hFFFF;
        {fb[40], fb[41]} = value;
    endtask

    // a good IPv4 UDP frame; the frame number goes in the UDP port and payload
    task automatic make_udp(input integer length, input integer number, input bit zero_sum);
        integer k;
        fb_len = length;
        for (k = 0; k < length; k = k + 1)
            fb[k] = (number * 11 + k * 5) & 255;
        {fb[12], fb[13]} = 16'h0800;
        fb[14] = 8'h45;
        fb[15] = 8'h00;
        {fb[16], fb[17]} = length - 14;
        {fb[18], fb[19]} = number;
        {fb[20], fb[21]} = 16'h4000;
        fb[22] = 8'd64;
        fb[23] = 8'd17;
        {fb[30], fb[31], fb[32], fb[33]} = 32'hEF010000 + number;
        {fb[36], fb[37]} = number;
        {fb[38], fb[39]} = length - 34;
        {fb[42], fb[43]} = number;
        fix_ip_sum();
        if (zero_sum) begin
            fb[40] = 0;
            fb[41] = 0;
        end else
            fix_udp_sum(length - 34);
    endtask

    // in-band status while idle: link up, 1000 Mb/s, full duplex
    reg [7:0] link_status = 8'hDD;

    // send the frame buffer with preamble and FCS; the FCS can be spoiled and RX_ER set on one byte
    reg [15:0] last_byte_tick;
    bit        arr_pending = 0;

    task automatic send(input bit bad_fcs, input integer error_byte);
        reg [31:0] crc;
        integer k, b;
        crc = 32'hFFFFFFFF;
        for (k = 0; k < fb_len; k = k + 1)
            for (b = 0; b < 8; b = b + 1)
                crc = (crc[0] ^ fb[k][b]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        crc = ~crc;
        if (bad_fcs)
            crc = crc ^ 32'h0000_0100;
        for (k = 0; k < 8; k = k + 1) begin
            @(negedge clk_rx);
            rx_dv = 1;
            rx_er = 0;
            rx_data = (k == 7) ? 8'hD5 : 8'h55;
        end
        for (k = 0; k < fb_len + 4; k = k + 1) begin
            @(negedge clk_rx);
            rx_data = (k < fb_len) ? fb[k] : crc[8*(k - fb_len) +: 8];
            rx_er = (k == error_byte);
        end
        last_byte_tick = tick;
        if (arr_pending)
            want_arr[want_arr.size() - 1] = last_byte_tick;
        arr_pending = 0;
        @(negedge clk_rx);
        rx_dv = 0;
        rx_er = 0;
        rx_data = link_status;
        repeat (11) @(negedge clk_rx);
    endtask

    task automatic expect_frame(input integer kind, input bit optional, input integer number);
        reg [255:0] payload;
        reg [127:0] word, mask;
        integer k, w, ip_end;
        payload = 0;
        ip_end = 14 + {fb[16], fb[17]};
        for (k = 0; k < 32; k = k + 1)
            if (42 + k < fb_len && 42 + k < ip_end)
                payload[8*k +: 8] = fb[42 + k];
        want_kind.push_back(kind);
        want_len.push_back(fb_len);
        want_number.push_back(number);
        want_optional.push_back(optional);
        want_arr.push_back(0);
        arr_pending = 1;
        want_payload.push_back(payload);
        want_word_count.push_back((kind <= 1) ? (fb_len + 15) / 16 : 0);
        if (kind <= 1)
            for (w = 0; w < (fb_len + 15) / 16; w = w + 1) begin
                word = 0;
                mask = 0;
                for (k = 0; k < 16; k = k + 1)
                    if (16 * w + k < fb_len) begin
                        word[8*k +: 8] = fb[16 * w + k];
                        mask[8*k +: 8] = 8'hFF;
                    end
                want_words.push_back(word);
                want_masks.push_back(mask);
            end
    endtask

    task automatic drop_head();
        integer w, count;
        void'(want_kind.pop_front());
        void'(want_len.pop_front());
        void'(want_number.pop_front());
        void'(want_optional.pop_front());
        void'(want_arr.pop_front());
        void'(want_payload.pop_front());
        count = want_word_count.pop_front();
        for (w = 0; w < count; w = w + 1) begin
            void'(want_words.pop_front());
            void'(want_masks.pop_front());
        end
    endtask

    // descriptors: check, read the frame back, then free it
    bit     hold_frees = 0;
    bit     last_tag_valid = 0;
    integer last_tag = 0, last_addr = 0, last_words = 0;
    integer descriptors = 0;
    integer overruns_seen = 0;
    integer pending_tags [$];
    integer stat_counts [0:15];
    longint stat_bytes = 0;
    integer last_amount = 0;

    initial
        for (int k = 0; k < 16; k = k + 1)
            stat_counts[k] = 0;

    always @(posedge clk_core) begin
        if (!rst_core && desc_valid && desc_ready)
            take_descriptor(desc);
        if (!rst_core && st_valid) begin
            if (st_id[10:4] == {2'd1, 5'd1}) begin
                stat_counts[st_id[3:0]] = stat_counts[st_id[3:0]] + 1;
                if (st_id[3:0] == 0) begin
                    stat_bytes = stat_bytes + st_amount;
                    last_amount = st_amount;
                end
            end else
                check(0, $sformatf("statistics event 0x%03h not of feed 1", st_id));
        end
    end

    // statistics queue of this feed, drained one event in three cycles
    // The flag is registered and falls with three entries still free, as the
    // statistics unit does it, so an event is late only when the flag was low
    // in its own cycle and in the three before.
    localparam QUEUE_DEPTH = 16;
    localparam QUEUE_LIMIT = QUEUE_DEPTH - 3;

    integer   queue_count = 0, drain_phase = 0;
    integer   events_dropped = 0, events_late = 0, ready_low_cycles = 0, queue_peak = 0;
    reg [2:0] ready_before = 0;

    // pseudo-random runs of st_ready, one to sixteen cycles each
    bit       ready_random = 0;
    bit       ready_hold = 0;
    bit       ready_pattern = 1;
    reg [15:0] pattern_lfsr = 16'hACE1;
    integer   pattern_left = 0;

    always @(posedge clk_core) begin
        bit pop;
        if (rst_core) begin
            queue_count = 0;
            drain_phase = 0;
            ready_before <= 0;
            st_ready <= 0;
        end else begin
            pop = queue_count > 0 && drain_phase == 2;
            drain_phase = (drain_phase + 1) % 3;
            if (st_valid && !st_ready && ready_before == 0)
                events_late = events_late + 1;
            if (!st_ready)
                ready_low_cycles = ready_low_cycles + 1;
            if (st_valid && queue_count == QUEUE_DEPTH)
                events_dropped = events_dropped + 1;
            else if (st_valid)
                queue_count = queue_count + 1;
            if (queue_count > queue_peak)
                queue_peak = queue_count;
            if (pop)
                queue_count = queue_count - 1;

            if (ready_random && pattern_left == 0) begin
                ready_pattern = !ready_pattern;
                pattern_left = 1 + pattern_lfsr[3:0];
            end
            if (ready_random) begin
                pattern_left = pattern_left - 1;
                pattern_lfsr = {pattern_lfsr[14:0], pattern_lfsr[15] ^ pattern_lfsr[13] ^ pattern_lfsr[12] ^ pattern_lfsr[10]};
            end

            ready_before <= {ready_before[1:0], st_ready};
            st_ready <= !ready_hold && queue_count < QUEUE_LIMIT && (!ready_random || ready_pattern);
        end
    end

    // amounts of frame received events, in order, while a case lists them
    bit     keep_amounts = 0;
    integer got_amounts [$], want_amounts [$];

    always @(posedge clk_core)
        if (!rst_core && st_valid && keep_amounts && st_id == {2'd1, 5'd1, 4'd0})
            got_amounts.push_back(st_amount);

    // Tags and buffer addresses start again from zero once the feed has been
    // down. Frames committed before it went down keep their own sequence.
    always @(negedge feed_up)
        last_tag_valid = 0;

    always @(posedge feed_up) begin
        last_tag_valid = 1;
        last_tag = 127;
        last_addr = 0;
        last_words = 0;
    end

    // cases that only count events take descriptors without matching them
    bit loose = 0;

    task automatic take_descriptor(input [`DESC_W-1:0] got);
        integer kind;
        string what;
        descriptors = descriptors + 1;
        if (loose)
            return;
        what = $sformatf("descriptor %0d", descriptors);

        // skip optional frames that did not arrive
        while (want_kind.size() > 0 && want_optional[0] &&
               !(want_len[0] == got[`DESC_LEN] && want_kind[0] == got[`DESC_KIND]))
            drop_head();
        if (want_kind.size() == 0) begin
            check(0, $sformatf("%s not expected: kind %0d, length %0d", what, got[`DESC_KIND], got[`DESC_LEN]));
            return;
        end
        kind = want_kind[0];
        if (got[`DESC_KIND] == `KIND_OVERRUN)
            overruns_seen = overruns_seen + 1;
        check_eq(got[`DESC_KIND], kind, $sformatf("%s (frame %0d) kind", what, want_number[0]));
        // only the statistics amount of an overlong frame is specified
        if (want_len[0] < 2047)
            check_eq(got[`DESC_LEN], want_len[0], {what, " length"});
        if (kind == 0) begin
            check_eq(got[`DESC_DST_IP], 32'hEF010000 + want_number[0], {what, " dst_ip"});
            check_eq(got[`DESC_DPORT], want_number[0] & 16'hFFFF, {what, " dst_port"});
            check_eq(got[`DESC_PAYLOAD], want_payload[0], {what, " payload"});
        end
        check(got[`DESC_ARR] - want_arr[0] <= 16'd4 || want_arr[0] - got[`DESC_ARR] <= 16'd8,
              $sformatf("%s arr %0d, last byte sent at tick %0d", what, got[`DESC_ARR], want_arr[0]));
        // The core frees whatever the port says it stored, so a wrong kind
        // does not leave frames behind for the later cases.
        if (got[`DESC_KIND] <= 1) begin
            if (last_tag_valid) begin
                check_eq(got[`DESC_TAG], (last_tag + 1) % 128, {what, " tag"});
                check_eq(got[`DESC_ADDR], (last_addr + last_words) % 512, {what, " addr"});
            end
            last_tag_valid = 1;
            last_tag = got[`DESC_TAG];
            last_addr = got[`DESC_ADDR];
            last_words = (got[`DESC_LEN] + 15) / 16;
            read_addr.push_back(got[`DESC_ADDR]);
            read_count.push_back((kind <= 1) ? want_word_count[0] : 0);
            read_tag.push_back(got[`DESC_TAG]);
        end else if (kind <= 1) begin
            for (int w = 0; w < want_word_count[0]; w = w + 1) begin
                void'(want_words.pop_front());
                void'(want_masks.pop_front());
            end
            want_word_count[0] = 0;
        end
        drop_head_keep_words(kind);
    endtask

    // the words are taken by the read-back, everything else leaves here
    // bytes past the frame in its last word are not compared
    reg [127:0] read_words [$], read_masks [$];

    task automatic drop_head_keep_words(input integer kind);
        integer w, count;
        void'(want_kind.pop_front());
        void'(want_len.pop_front());
        void'(want_number.pop_front());
        void'(want_optional.pop_front());
        void'(want_arr.pop_front());
        void'(want_payload.pop_front());
        count = want_word_count.pop_front();
        for (w = 0; w < count; w = w + 1) begin
            read_words.push_back(want_words.pop_front());
            read_masks.push_back(want_masks.pop_front());
        end
    endtask

    // one reader reads every stored frame back, data two cycles after the address
    integer read_addr [$], read_count [$], read_tag [$];
    integer frees_done = 0;
    bit     use_free1 = 0;

    initial begin
        integer w, mismatches, addr, count, tag;
        reg [127:0] want, mask;
        forever begin
            @(negedge clk_core);
            if (read_addr.size() > 0 && !rst_core) begin
                addr = read_addr.pop_front();
                count = read_count.pop_front();
                tag = read_tag.pop_front();
                mismatches = 0;
                for (w = 0; w < count + 2; w = w + 1) begin
                    buf_rd_en = w < count;
                    buf_rd_addr = (addr + w) % 512;
                    if (w >= 2) begin
                        want = read_words.pop_front();
                        mask = read_masks.pop_front();
                        if ((buf_rd_data & mask) !== want)
                            mismatches = mismatches + 1;
                    end
                    @(negedge clk_core);
                end
                buf_rd_en = 0;
                check(mismatches == 0, $sformatf("tag %0d: %0d of %0d words differ in the feed buffer", tag, mismatches, count));
                while (hold_frees)
                    @(negedge clk_core);
                if (use_free1) begin
                    free1_valid = 1;
                    free1_tag = tag;
                end else begin
                    free0_valid = 1;
                    free0_tag = tag;
                end
                use_free1 = !use_free1;
                @(negedge clk_core);
                free0_valid = 0;
                free1_valid = 0;
                frees_done = frees_done + 1;
            end
        end
    end

    // wait for every expected descriptor
    task automatic settle(input string what);
        integer n;
        for (n = 0; n < 20000 && want_kind.size() > 0; n = n + 1)
            @(negedge clk_core);
        while (want_kind.size() > 0 && want_optional[0])
            drop_head();
        check_eq(want_kind.size(), 0, {what, ": frames without a descriptor"});
        repeat (100) @(negedge clk_core);
    endtask

    task automatic wait_up(input integer limit, output integer cycles);
        for (cycles = 0; cycles < limit && !feed_up; cycles = cycles + 1)
            @(posedge clk_core);
    endtask

    task automatic wait_down(input integer limit, output integer cycles);
        for (cycles = 0; cycles < limit && feed_up; cycles = cycles + 1)
            @(posedge clk_core);
    endtask

    integer n, k, cycles, number = 1, counted_before [0:15], descriptors_before;
    integer dropped_before, late_before, low_before;
    longint bytes_before, bytes_sent;

    task automatic snapshot();
        for (k = 0; k < 16; k = k + 1)
            counted_before[k] = stat_counts[k];
        descriptors_before = descriptors;
        dropped_before = events_dropped;
        late_before = events_late;
        low_before = ready_low_cycles;
        queue_peak = 0;
    endtask

    // wait until the queue is empty and no event has come for 200 cycles
    task automatic drain_events(input integer limit);
        integer quiet;
        quiet = 0;
        for (cycles = 0; cycles < limit && quiet < 200; cycles = cycles + 1) begin
            @(negedge clk_core);
            quiet = (st_valid || queue_count > 0) ? 0 : quiet + 1;
        end
    endtask

    task automatic check_queue(input string what);
        $display("INFO %0d ns: %s: statistics queue peak %0d of %0d, st_ready low for %0d cycles",
                 $time, what, queue_peak, QUEUE_DEPTH, ready_low_cycles - low_before);
        check_eq(events_dropped - dropped_before, 0, {what, ": events dropped by a full statistics queue"});
        check_eq(events_late - late_before, 0, {what, ": events given after st_ready had been low for four cycles"});
        check(ready_low_cycles > low_before, {what, ": st_ready never fell"});
    endtask

    // one frame of a kind, built by the testbench
    task automatic send_kind(input integer variant);
        integer want;
        make_udp(100 + (number % 50), number, 0);
        want = 0;
        case (variant)
            0: want = 0;
            1: begin {fb[12], fb[13]} = 16'h0806; want = 1; end
            2: begin {fb[12], fb[13]} = 16'h8100; want = 1; end
            3: begin fb[14] = 8'h46; fix_ip_sum(); want = 1; end
            4: begin {fb[20], fb[21]} = 16'h2000; fix_ip_sum(); want = 1; end
            5: begin fb[23] = 8'd6; fix_ip_sum(); want = 1; end
            6: begin fb[14] = 8'h55; fix_ip_sum(); want = 3; end
            7: begin fb[14] = 8'h44; fix_ip_sum(); want = 3; end
            8: begin fb[25] = fb[25] ^ 8'h01; want = 3; end
            9: begin {fb[16], fb[17]} = fb_len - 20; fix_ip_sum(); fix_udp_sum(fb_len - 40); want = 3; end
            10: begin {fb[38], fb[39]} = fb_len - 35; fix_udp_sum(fb_len - 34); want = 3; end
            11: begin fb[41] = fb[41] ^ 8'h10; want = 3; end
            12: begin make_udp(100 + (number % 50), number, 1); want = 0; end
            13: begin make_udp(59, number, 0); want = 4; end
            14: begin make_udp(1515, number, 0); want = 4; end
            15: begin make_udp(60, number, 0); want = 0; end
            16: begin
                    make_udp(60, number, 0);
                    {fb[16], fb[17]} = 16'd36;
                    {fb[38], fb[39]} = 16'd16;
                    fix_ip_sum();
                    fix_udp_sum(16);
                    want = 0;
                end
        endcase
        expect_frame(want, 0, number);
        send(0, -1);
        number = number + 1;
    endtask

    // send frames of 60 bytes with a bad FCS while the core takes no descriptor
    task automatic fill_fifo(input integer frames);
        integer f;
        snapshot();
        bytes_before = stat_bytes;
        loose = 1;
        desc_ready = 0;
        for (f = 0; f < frames; f = f + 1) begin
            make_udp(60, number, 0);
            send(1, -1);
            number = number + 1;
        end
        repeat (200) @(negedge clk_core);
    endtask

    // wait until every stored frame has been read back and freed, and the
    // free pointer has stepped across to the receive side
    task automatic wait_frees();
        integer n;
        for (n = 0; n < 20000 && (read_addr.size() > 0 || want_kind.size() > 0); n = n + 1)
            @(negedge clk_core);
        repeat (800) @(negedge clk_core);
    endtask

    // fill an empty feed buffer up to a given number of free words while the core takes no descriptor
    task automatic fill_buffer(input integer free_words);
        integer left, words;
        desc_ready = 0;
        left = 512 - free_words;
        while (left > 0) begin
            words = (left > 94) ? 94 : left;
            if (left - words > 0 && left - words < 4)
                words = left - 4;
            make_udp(16 * words, number, 0);
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
            left = left - words;
        end
    endtask

    // Send one frame straight behind the fill, then a 60-byte frame, and read
    // everything back. A frame that fits in the words left is stored, and
    // one that does not fit must not write its last word over the first
    // filler.
    integer probes_overrun, probes_length;

    task automatic probe_room(input integer free_words, input integer length);
        integer kind, words, left, overruns, reads;
        overruns = overruns_seen;
        reads = frees_done;
        fill_buffer(free_words);
        words = (length + 15) / 16;
        left = free_words;
        if (length > 1514) begin
            kind = `KIND_LENGTH;
            probes_length = probes_length + 1;
        end else if (words > free_words) begin
            kind = `KIND_OVERRUN;
            probes_overrun = probes_overrun + 1;
        end else begin
            kind = `KIND_UDP;
            left = free_words - words;
        end
        make_udp(length, number, 0);
        expect_frame(kind, 0, number);
        send(0, -1);
        number = number + 1;

        make_udp(60, number, 0);
        expect_frame((left >= 4) ? `KIND_UDP : `KIND_OVERRUN, 0, number);
        probes_overrun = probes_overrun + (left < 4);
        send(0, -1);
        number = number + 1;
        desc_ready = 1;
        settle($sformatf("%0d-byte frame with %0d words free", length, free_words));
        wait_frees();
        $display("INFO %0d ns: %0d-byte frame with %0d words free: %0d frames read back, %0d overflow descriptors",
                 $time, length, free_words, frees_done - reads, overruns_seen - overruns);
    endtask

    integer overruns_before, frees_before;

    // drop what a failed case left expected, once no read-back is in flight
    task automatic forget_expected();
        integer n;
        for (n = 0; n < 2000 && read_addr.size() > 0; n = n + 1)
            @(negedge clk_core);
        repeat (200) @(negedge clk_core);
        want_kind.delete();
        want_len.delete();
        want_number.delete();
        want_optional.delete();
        want_arr.delete();
        want_payload.delete();
        want_words.delete();
        want_masks.delete();
        want_word_count.delete();
        read_words.delete();
        read_masks.delete();
        last_tag_valid = 0;
    endtask

    // Stored frames wait in the descriptor FIFO, held there by desc_ready or
    // by st_ready, while the receive domain is reset between frames. Every
    // one of them must still come out, be read back and be counted.
    task automatic reset_behind_backlog(input bit by_ready);
        snapshot();
        bytes_before = stat_bytes;
        frees_before = frees_done;
        bytes_sent = 0;
        if (by_ready)
            ready_hold = 1;
        else
            desc_ready = 0;
        for (n = 0; n < 24; n = n + 1) begin
            make_udp(100 + 13 * n, number, 0);
            bytes_sent = bytes_sent + fb_len;
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
        end
        repeat (100) @(negedge clk_core);
        check(!desc_valid || !desc_ready, "descriptors not held back before the reset");

        // reset between frames
        @(negedge clk_rx);
        rst_rx = 1;
        wait_down(200, cycles);
        check(!feed_up, "feed not taken down by the receive reset");
        repeat (20) @(negedge clk_rx);
        rst_rx = 0;
        ready_hold = 0;
        desc_ready = 1;
        wait_up(20000, cycles);
        check(feed_up, "feed did not rejoin after the receive reset");
        for (n = 0; n < 2000 && want_kind.size() > 0; n = n + 1)
            @(negedge clk_core);
        check_eq(want_kind.size(), 0, "frames committed before the reset and not delivered after the rejoin");
        if (want_kind.size() > 0)
            forget_expected();

        // one frame after the rejoin
        make_udp(90, number, 0);
        bytes_sent = bytes_sent + fb_len;
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        settle("backlog across the receive reset");
        wait_frees();
        drain_events(20000);
        check_eq(stat_counts[0] - counted_before[0], 25, "frame received events");
        check_eq(stat_bytes - bytes_before, bytes_sent, "frame received amount");
        if (!by_ready)
            check_eq(stat_counts[7] - counted_before[7], 1, "link down events");
        check_eq(frees_done - frees_before, 25, "frames read back and freed");
        forget_expected();
    endtask

    initial begin
        repeat (20) @(negedge clk_core);
        rst_core = 0;
        rst_rx = 0;

        // the feed comes up after the clock has run steadily with link up
        case_begin("bring_up");
        check(!feed_up, "feed up straight after reset");
        wait_up(20000, cycles);
        check(feed_up, "feed never came up");
        check(cycles >= 16384, $sformatf("feed up after %0d core cycles, before 16,384", cycles));
        case_end();

        // a good frame of every length class, read back and freed
        case_begin("good_frames");
        snapshot();
        bytes_before = stat_bytes;
        bytes_sent = 0;
        for (n = 0; n < 20; n = n + 1) begin
            make_udp((n == 0) ? 60 : (n == 1) ? 1514 : 60 + ($urandom % 1455), number, n % 4 == 3);
            bytes_sent = bytes_sent + fb_len;
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
        end
        settle("good frames");
        check_eq(stat_counts[0] - counted_before[0], 20, "frame received events");
        check_eq(stat_bytes - bytes_before, bytes_sent, "frame received amount");
        check_eq(frees_done, 20, "frames read back and freed");
        case_end();

        // the kind table, step by step
        case_begin("kind_table");
        snapshot();
        for (n = 0; n <= 16; n = n + 1)
            send_kind(n);

        // length checked before the FCS, and RX_ER like a bad FCS
        make_udp(59, number, 0);
        expect_frame(4, 0, number);
        send(1, -1);
        number = number + 1;
        make_udp(200, number, 0);
        expect_frame(2, 0, number);
        send(1, -1);
        number = number + 1;
        make_udp(200, number, 0);
        expect_frame(2, 0, number);
        send(0, 77);
        number = number + 1;

        // a frame longer than 2,047 bytes with FCS is counted with its length held at 2,044
        make_udp(2100, number, 0);
        expect_frame(4, 0, number);
        want_len[want_len.size() - 1] = 2044;
        send(0, -1);
        number = number + 1;
        settle("kind table");
        check_eq(last_amount, 2044, "frame received amount of a 2,100-byte frame");
        check_eq(stat_counts[1] - counted_before[1], 2, "FCS error events");
        check_eq(stat_counts[2] - counted_before[2], 6, "IPv4 or UDP error events");
        check_eq(stat_counts[3] - counted_before[3], 4, "length error events");
        case_end();

        // descriptors wait while the core is not ready
        case_begin("descriptor_backpressure");
        desc_ready = 0;
        for (n = 0; n < 8; n = n + 1) begin
            make_udp(80, number, 0);
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
        end
        repeat (100) @(negedge clk_core);
        check_eq(want_kind.size(), 8, "frames decided while the core was not ready");
        desc_ready = 1;
        settle("back-pressure");
        case_end();

        // the receive clock stops: down in about 512 ns, back after 131 us steady
        case_begin("clock_loss");
        snapshot();
        @(negedge clk_rx);
        rx_running = 0;
        wait_down(200, cycles);
        check(!feed_up && cycles >= 48 && cycles <= 96, $sformatf("feed down %0d core cycles after the clock stopped", cycles));
        repeat (1000) @(negedge clk_core);
        rx_running = 1;
        wait_up(20000, cycles);
        check(feed_up && cycles >= 16384 && cycles <= 16384 + 200, $sformatf("feed up %0d core cycles after the clock returned", cycles));
        check_eq(stat_counts[7] - counted_before[7], 1, "link down events");
        make_udp(300, number, 0);
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        settle("after the clock loss");
        case_end();

        // in-band link down and up again with frames in flight
        case_begin("link_down_in_band");
        snapshot();
        link_status = 8'hDC;
        rx_data = link_status;
        wait_down(200, cycles);
        check(!feed_up, "feed still up with link down in band");
        make_udp(120, number, 0);
        send(0, -1);
        number = number + 1;
        repeat (200) @(negedge clk_core);
        link_status = 8'hDD;
        rx_data = link_status;
        fork
            wait_up(20000, cycles);
            for (n = 0; n < 40; n = n + 1) begin
                make_udp(200, number, 0);
                expect_frame(0, !feed_up || n < 2, number);
                send(0, -1);
                number = number + 1;
            end
        join
        check(feed_up, "feed not up again after link up");
        settle("after the link returned");
        check_eq(stat_counts[7] - counted_before[7], 1, "link down events");
        case_end();

        // receive reset in mid-frame: that frame is lost, the feed rejoins
        case_begin("rx_reset");
        fork
            begin
                make_udp(1000, number, 0);
                send(0, -1);
                number = number + 1;
            end
            begin
                repeat (300) @(negedge clk_rx);
                rst_rx = 1;
                wait_down(200, cycles);
                check(!feed_up, "feed not taken down by the receive reset");
                repeat (20) @(negedge clk_rx);
                rst_rx = 0;
            end
        join
        wait_up(20000, cycles);
        check(feed_up, "feed did not rejoin after the receive reset");
        make_udp(90, number, 0);
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        settle("after the receive reset");
        case_end();

        // core reset mid-traffic, then the feed comes up from scratch
        case_begin("core_reset");
        fork
            begin
                make_udp(1000, number, 0);
                send(0, -1);
                number = number + 1;
            end
            begin
                repeat (500) @(negedge clk_core);
                rst_core = 1;
                repeat (30) @(negedge clk_core);

                // free the first tags of the next epoch during the reset, which must be ignored
                for (k = 0; k < 8; k = k + 1) begin
                    free1_valid = 1;
                    free1_tag = k;
                    @(negedge clk_core);
                end
                free1_valid = 0;
                repeat (2) @(negedge clk_core);
                check(!desc_valid && !feed_up, "descriptor or feed up during the core reset");
                rst_core = 0;
            end
        join
        want_kind.delete();
        want_len.delete();
        want_number.delete();
        want_optional.delete();
        want_arr.delete();
        want_payload.delete();
        want_words.delete();
        want_masks.delete();
        want_word_count.delete();
        read_words.delete();
        read_masks.delete();
        read_addr.delete();
        read_count.delete();
        read_tag.delete();
        last_tag_valid = 0;
        check(!feed_up, "feed up right after the core reset");
        wait_up(20000, cycles);
        check(feed_up, "feed did not come up after the core reset");
        make_udp(90, number, 0);
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        settle("after the core reset");
        case_end();

        // no frees: a frame that finds no room becomes kind 5
        case_begin("buffer_overflow");
        snapshot();
        hold_frees = 1;

        // free the tags of the frames still to come, which are not outstanding and must be ignored
        for (k = 1; k <= 8; k = k + 1) begin
            @(negedge clk_core);
            free1_valid = 1;
            free1_tag = (last_tag + k) % 128;
        end
        @(negedge clk_core);
        free1_valid = 0;
        for (n = 0; n < 5; n = n + 1) begin
            make_udp(1514, number, 0);
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
        end
        make_udp(1514, number, 0);
        expect_frame(5, 0, number);
        send(0, -1);
        number = number + 1;
        make_udp(200, number, 0);
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        repeat (200) @(negedge clk_core);
        hold_frees = 0;
        repeat (500) @(negedge clk_core);
        make_udp(1514, number, 0);
        expect_frame(0, 0, number);
        send(0, -1);
        number = number + 1;
        settle("overflow");
        check_eq(stat_counts[4] - counted_before[4], 1, "buffer overflow events");
        case_end();

        // st_ready in random runs under good and bad frames at line rate
        case_begin("stats_ready_random");
        snapshot();
        ready_random = 1;
        keep_amounts = 1;
        got_amounts.delete();
        want_amounts.delete();
        for (n = 0; n < 240; n = n + 1) begin
            case (n % 4)
                0: send_kind(0);
                1: begin
                       make_udp(60 + ($urandom % 200), number, 0);
                       expect_frame(2, 0, number);
                       send(1, -1);
                       number = number + 1;
                   end
                2: send_kind(1);
                3: send_kind(8);
            endcase
            want_amounts.push_back(fb_len);
        end
        settle("random st_ready");
        drain_events(20000);
        ready_random = 0;
        keep_amounts = 0;
        check_queue("random st_ready");
        check_eq(got_amounts.size(), want_amounts.size(), "frame received events");
        n = 0;
        while (n < got_amounts.size() && n < want_amounts.size() && got_amounts[n] == want_amounts[n])
            n = n + 1;
        check(n == want_amounts.size() && n == got_amounts.size(),
              $sformatf("frame received amounts differ from event %0d on", n));
        check_eq(stat_counts[1] - counted_before[1], 60, "FCS error events");
        check_eq(stat_counts[2] - counted_before[2], 60, "IPv4 or UDP error events");
        check_eq(stat_counts[5] - counted_before[5], 60, "host-only frame events");
        for (k = 3; k < 16; k = k + 1)
            if (k != 5)
                check_eq(stat_counts[k] - counted_before[k], 0, $sformatf("counter %0d events", k));
        case_end();

        // Frames of 16n + 1 bytes whose last full word takes the last free
        // word, and their neighbours. The partial word must not be written.
        case_begin("buffer_full_tail_word");
        wait_frees();
        snapshot();
        overruns_before = overruns_seen;
        frees_before = frees_done;
        probes_overrun = 0;
        probes_length = 0;
        probe_room(4, 65);
        probe_room(4, 64);
        probe_room(4, 66);
        probe_room(5, 65);
        probe_room(6, 65);
        probe_room(5, 81);
        probe_room(17, 273);
        probe_room(18, 273);
        probe_room(94, 1505);
        check_eq(stat_counts[4] - counted_before[4], overruns_seen - overruns_before, "buffer overflow events");
        check_eq(overruns_seen - overruns_before, probes_overrun, "overflow descriptors");
        check_eq(stat_counts[0] - counted_before[0], (descriptors - descriptors_before), "frame received events");
        check_eq(frees_done - frees_before, (descriptors - descriptors_before) - (overruns_seen - overruns_before), "frames read back and freed");
        case_end();

        // Frames above 1,514 bytes against a full buffer, with the last full
        // word of the 95 that are written at most on the last free word
        case_begin("buffer_full_length_limit");
        wait_frees();
        snapshot();
        overruns_before = overruns_seen;
        probes_overrun = 0;
        probes_length = 0;
        probe_room(95, 1521);
        probe_room(96, 1521);
        probe_room(94, 1521);
        probe_room(95, 1520);
        probe_room(95, 1522);
        probe_room(95, 1515);
        probe_room(95, 1514);
        check_eq(stat_counts[3] - counted_before[3], probes_length, "length error events");
        check_eq(stat_counts[4] - counted_before[4], overruns_seen - overruns_before, "buffer overflow events");
        check_eq(overruns_seen - overruns_before, probes_overrun, "overflow descriptors");
        case_end();

        // receive reset with committed frames waiting for the core
        case_begin("rx_reset_backlog_not_popped");
        reset_behind_backlog(0);
        case_end();

        case_begin("rx_reset_backlog_ready_low");
        reset_behind_backlog(1);
        case_end();

        // Link loss while st_ready is low and descriptors wait. The link down
        // event becomes due in the cycle that st_ready lets the first
        // descriptor go, and both must be counted.
        case_begin("link_loss_ready_low");
        wait_frees();
        snapshot();
        ready_hold = 1;
        for (n = 0; n < 3; n = n + 1) begin
            make_udp(120, number, 0);
            expect_frame(0, 0, number);
            send(0, -1);
            number = number + 1;
        end
        repeat (100) @(negedge clk_core);
        link_status = 8'hDC;
        rx_data = link_status;
        wait_down(200, cycles);
        check(!feed_up, "feed still up with link down in band");
        repeat (50) @(negedge clk_core);
        ready_hold = 0;
        link_status = 8'hDD;
        rx_data = link_status;
        wait_up(20000, cycles);
        check(feed_up, "feed not up again after link up");
        settle("link loss with st_ready low");
        wait_frees();
        drain_events(20000);
        check_eq(stat_counts[0] - counted_before[0], 3, "frame received events");
        check_eq(stat_counts[7] - counted_before[7], 1, "link down events");
        case_end();

        // descriptors back up past the 512 of the FIFO: every frame is still counted
        case_begin("fifo_full_added_up");
        fill_fifo(530);
        desc_ready = 1;
        drain_events(20000);
        check_queue("backlog");
        check_eq(stat_counts[0] - counted_before[0], 530, "frame received events");
        check_eq(stat_bytes - bytes_before, 530 * 60, "frame received amount");
        check_eq(stat_counts[1] + stat_counts[4] - counted_before[1] - counted_before[4], 530, "FCS error and overflow events");
        check(stat_counts[4] - counted_before[4] >= 1, "no overflow events");
        case_end();

        // the same backlog across an in-band link loss
        case_begin("fifo_full_link_loss");
        fill_fifo(530);
        link_status = 8'hDC;
        rx_data = link_status;
        wait_down(200, cycles);
        check(!feed_up, "feed still up with link down in band");
        desc_ready = 1;
        drain_events(20000);
        link_status = 8'hDD;
        rx_data = link_status;
        wait_up(20000, cycles);
        check(feed_up, "feed not up again after link up");
        check_eq(stat_counts[0] - counted_before[0], 530, "frame received events");
        check_eq(stat_bytes - bytes_before, 530 * 60, "frame received amount");
        case_end();

        // The same backlog across a receive reset between frames. The frames
        // in the FIFO are committed and those that found it full are already
        // counted as lost, so all 530 must reach feed counter 0.
        case_begin("fifo_full_rx_reset");
        fill_fifo(530);
        @(negedge clk_rx);
        rst_rx = 1;
        wait_down(200, cycles);
        check(!feed_up, "feed not taken down by the receive reset");
        repeat (20) @(negedge clk_rx);
        rst_rx = 0;
        desc_ready = 1;
        wait_up(20000, cycles);
        check(feed_up, "feed did not rejoin after the receive reset");
        drain_events(20000);
        check_queue("backlog across a receive reset");
        check_eq(stat_counts[0] - counted_before[0], 530, "frame received events");
        check_eq(stat_bytes - bytes_before, 530 * 60, "frame received amount");
        check_eq(stat_counts[1] + stat_counts[4] - counted_before[1] - counted_before[4], 530, "FCS error and overflow events");
        check(stat_counts[4] - counted_before[4] >= 1, "no overflow events");
        check_eq(stat_counts[7] - counted_before[7], 1, "link down events");
        case_end();
        loose = 0;

        tests_done();
    end

    initial begin
        #10ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
