// Replicator development testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_replicator;

    localparam NP      = `NPORT;
    localparam MAXF    = 4096;
    localparam RESERVE = 96;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer errors = 0;

    // ------------------------------------------------------------------
    // unit under test

    reg              disp_valid = 0, disp_rel = 0, disp_drop = 0;
    reg  [31:0]      disp_fh = 0;
    reg  [4:0]       disp_ch = 0;
    reg  [15:0]      disp_arr = 0;
    reg              hold_valid = 0;
    reg  [31:0]      hold_fh = 0;
    reg  [5:0]       hold_slot = 0;
    reg              host_valid = 0;
    wire             host_ready;
    reg  [31:0]      host_fh = 0;
    reg  [15:0]      host_arr = 0;
    wire             fa_rd_en, fb_rd_en;
    wire [8:0]       fa_rd_addr, fb_rd_addr;
    reg  [127:0]     fa_q1, fa_q2, fb_q1, fb_q2;
    wire             fa_free_valid, fb_free_valid;
    wire [6:0]       fa_free_tag, fb_free_tag;
    wire             avail0, avail1, take1;
    wire [5:0]       slot0, slot1;
    reg              take0 = 0;
    wire             slot_free_valid;
    wire [5:0]       slot_free_id;
    wire [NP-1:0]    eg_we;
    wire [143:0]     eg_word;
    reg  [NP*10-1:0] eg_free;
    reg  [NP-1:0]    port_idle;
    wire             hr_we;
    wire [143:0]     hr_word;
    reg  [10:0]      hr_free = 11'd1024;
    reg              hr_online = 1'b1;
    wire             st_valid;
    wire [10:0]      st_id;
    wire [15:0]      st_amount;
    reg  [15:0]      rb_addr = 0;
    reg  [31:0]      rb_wdata = 0;
    reg              rb_we = 0, rb_re = 0;
    wire [31:0]      rb_rdata;
    wire             rb_rack;

    replicator dut (
        .clk(clk), .rst(rst),
        .disp_valid(disp_valid), .disp_fh(disp_fh), .disp_ch(disp_ch),
        .disp_rel(disp_rel), .disp_drop(disp_drop), .disp_arr(disp_arr),
        .hold_valid(hold_valid), .hold_fh(hold_fh), .hold_slot(hold_slot),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .fa_rd_en(fa_rd_en), .fa_rd_addr(fa_rd_addr), .fa_rd_data(fa_q2),
        .fb_rd_en(fb_rd_en), .fb_rd_addr(fb_rd_addr), .fb_rd_data(fb_q2),
        .fa_free_valid(fa_free_valid), .fa_free_tag(fa_free_tag),
        .fb_free_valid(fb_free_valid), .fb_free_tag(fb_free_tag),
        .slot_avail(avail1), .slot_id(slot1), .slot_take(take1),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .eg_we(eg_we), .eg_word(eg_word), .eg_free(eg_free), .port_idle(port_idle),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online),
        .st_valid(st_valid), .st_id(st_id), .st_ready(1'b1), .st_amount(st_amount),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    slot_pool pool (
        .clk(clk), .rst(rst),
        .avail0(avail0), .slot0(slot0), .take0(take0),
        .avail1(avail1), .slot1(slot1), .take1(take1),
        .free_valid(slot_free_valid), .free_slot(slot_free_id)
    );

    // ------------------------------------------------------------------
    // feed buffers with two-cycle reads

    reg [127:0] fa_mem [0:511];
    reg [127:0] fb_mem [0:511];

    always @(posedge clk) begin
        fa_q1 <= fa_rd_en ? fa_mem[fa_rd_addr] : {4{32'hDEADBEEF}};
        fb_q1 <= fb_rd_en ? fb_mem[fb_rd_addr] : {4{32'hDEADBEEF}};
        fa_q2 <= fa_q1;
        fb_q2 <= fb_q1;
    end

    // ------------------------------------------------------------------
    // frames

    reg  [7:0]  frame_byte [0:MAXF*1536-1];
    integer     frame_len  [0:MAXF-1];
    integer     frame_ch   [0:MAXF-1];
    integer     frame_rel  [0:MAXF-1];
    integer     frame_arr  [0:MAXF-1];
    integer     frame_zero [0:MAXF-1];
    integer     frame_feed [0:MAXF-1];
    integer     frame_count = 0;

    // feed buffer allocation, in order like the real ring
    integer tag_live  [0:255];
    integer tag_base  [0:255];
    integer tag_words [0:255];
    integer tag_frame [0:255];
    integer alloc_ptr [0:1];
    integer oldest    [0:1];
    integer next_tag  [0:1];
    integer used      [0:1];
    integer feed_frees = 0;
    integer i, j, k, p;

    // handover cycle of each host frame still in a feed buffer
    integer host_given [0:255];
    integer host_hold_max = 0;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            tag_live[i]   = 0;
            host_given[i] = -1;
        end
        for (i = 0; i < 2; i = i + 1) begin
            alloc_ptr[i] = 0;
            oldest[i]    = 0;
            next_tag[i]  = 0;
            used[i]      = 0;
        end
    end

    function [15:0] fold;
        input [31:0] s;
        reg   [31:0] t;
        begin
            t    = (s & 32'hFFFF) + (s >> 16);
            t    = (t & 32'hFFFF) + (t >> 16);
            fold = t[15:0];
        end
    endfunction

    // UDP checksum over the pseudo-header and datagram of a stored frame
    function [15:0] udp_sum;
        input integer base;
        input integer len;
        integer b;
        reg [31:0] s;
        begin
            s = 0;
            for (b = 26; b < 34; b = b + 2)
                s = s + {frame_byte[base+b], frame_byte[base+b+1]};
            s = s + 17 + (len - 34);
            for (b = 34; b < len; b = b + 2)
                s = s + {frame_byte[base+b], (b + 1 < len) ? frame_byte[base+b+1] : 8'd0};
            udp_sum = fold(s);
        end
    endfunction

    // build a frame in a feed buffer and return its handle
    // automatic, because the host path case builds frames from two threads
    task automatic make_frame;
        input  integer feed;
        input  integer ch;
        input  integer len;
        input  integer zero_sum;
        output [31:0]  fh;
        output integer id;
        integer base, words, tag, b;
        reg [15:0] sum;
        begin
            id    = frame_count;
            frame_count = frame_count + 1;
            base  = id * 1536;
            words = (len + 15) / 16;

            // wait for ring space and a free tag
            b = 0;
            while (used[feed] + words > 480 || tag_live[feed*128 + next_tag[feed]]) begin
                @(negedge clk);
                b = b + 1;
                if (b == 100000) begin
                    $display("ERROR cycle %0d: feed %0d buffer never frees space (oldest tag %0d, frame %0d)",
                             cycle, feed, oldest[feed], tag_frame[feed*128 + oldest[feed]]);
                    errors = errors + 1;
                end
            end

            for (b = 0; b < len; b = b + 1)
                frame_byte[base+b] = (id * 37 + b * 11 + 5) & 8'hFF;
            frame_byte[base+12] = 8'h08;
            frame_byte[base+13] = 8'h00;
            frame_byte[base+14] = 8'h45;
            frame_byte[base+23] = 8'd17;
            frame_byte[base+38] = (len - 34) >> 8;
            frame_byte[base+39] = (len - 34) & 8'hFF;
            frame_byte[base+40] = 8'd0;
            frame_byte[base+41] = 8'd0;
            frame_byte[base+42] = id >> 8;
            frame_byte[base+43] = id & 8'hFF;
            if (!zero_sum) begin
                sum = ~udp_sum(base, len);
                if (sum == 16'd0)
                    sum = 16'hFFFF;
                frame_byte[base+40] = sum[15:8];
                frame_byte[base+41] = sum[7:0];
            end

            frame_len[id]  = len;
            frame_ch[id]   = ch;
            frame_zero[id] = zero_sum;
            frame_feed[id] = feed;
            frame_rel[id]  = 0;
            frame_arr[id]  = (id * 977) & 16'hFFFF;

            tag = next_tag[feed];
            next_tag[feed] = (tag + 1) % 128;
            tag_live[feed*128 + tag]  = 1;
            tag_base[feed*128 + tag]  = alloc_ptr[feed];
            tag_words[feed*128 + tag] = words;
            tag_frame[feed*128 + tag] = id;
            for (b = 0; b < words * 16; b = b + 1) begin
                if (feed == 0)
                    fa_mem[(alloc_ptr[feed] + b / 16) % 512][(b % 16)*8 +: 8] = b < len ? frame_byte[base+b] : 8'h00;
                else
                    fb_mem[(alloc_ptr[feed] + b / 16) % 512][(b % 16)*8 +: 8] = b < len ? frame_byte[base+b] : 8'h00;
            end
            alloc_ptr[feed] = (alloc_ptr[feed] + words) % 512;
            used[feed] = used[feed] + words;

            fh = {3'd0, feed[1:0], tag[6:0], tag_base[feed*128 + tag][8:0], len[10:0]};
        end
    endtask

    // Freed words are overwritten, so a copy that reads after the free fails
    // its content check.
    task free_tag;
        input integer feed;
        input integer tag;
        integer w;
        begin
            if (!tag_live[feed*128 + tag]) begin
                $display("ERROR cycle %0d: feed %0d tag %0d freed but not in use", cycle, feed, tag);
                errors = errors + 1;
            end else begin
                tag_live[feed*128 + tag] = 0;
                feed_frees = feed_frees + 1;
                if (host_given[feed*128 + tag] >= 0) begin
                    if (cycle - host_given[feed*128 + tag] > host_hold_max)
                        host_hold_max = cycle - host_given[feed*128 + tag];
                    host_given[feed*128 + tag] = -1;
                end
                for (w = 0; w < tag_words[feed*128 + tag]; w = w + 1)
                    if (feed == 0)
                        fa_mem[(tag_base[feed*128 + tag] + w) % 512] = {4{32'hBADC0DE0}};
                    else
                        fb_mem[(tag_base[feed*128 + tag] + w) % 512] = {4{32'hBADC0DE0}};
                while (oldest[feed] != next_tag[feed] && !tag_live[feed*128 + oldest[feed]]) begin
                    used[feed]   = used[feed] - tag_words[feed*128 + oldest[feed]];
                    oldest[feed] = (oldest[feed] + 1) % 128;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (fa_free_valid)
            free_tag(0, fa_free_tag);
        if (fb_free_valid)
            free_tag(1, fb_free_tag);
    end

    // ------------------------------------------------------------------
    // slots

    integer slots_taken = 0, slots_freed = 0;
    reg [47:0] slot_live = 48'd0;

    always @(posedge clk) begin
        if (!rst && avail0 && avail1 && slot0 == slot1) begin
            $display("ERROR cycle %0d: slot %0d offered on both pool ports", cycle, slot0);
            errors = errors + 1;
        end
        if (!rst && take1) begin
            if (slot_live[slot1]) begin
                $display("ERROR cycle %0d: slot %0d handed out while in use", cycle, slot1);
                errors = errors + 1;
            end
            slots_taken = slots_taken + 1;
            slot_live[slot1] = 1'b1;
        end
        if (!rst && slot_free_valid) begin
            if (!slot_live[slot_free_id]) begin
                $display("ERROR cycle %0d: slot %0d freed but not taken", cycle, slot_free_id);
                errors = errors + 1;
            end
            slot_live[slot_free_id] = 1'b0;
            slots_freed = slots_freed + 1;
        end
    end

    // ------------------------------------------------------------------
    // egress FIFOs behind two top-level registers

    reg [NP-1:0]  eg_we_q1, eg_we_q2;
    reg [143:0]   eg_word_q1, eg_word_q2;
    integer       occupancy [0:NP-1];
    integer       drain_period [0:NP-1];
    integer       drain_count [0:NP-1];

    integer expect_id [0:NP-1][0:MAXF-1];
    integer expect_wr [0:NP-1];
    integer expect_rd [0:NP-1];
    integer rx_frames [0:NP-1];
    integer rx_bytes  [0:NP-1];
    integer rx_skipped [0:NP-1];
    integer rx_released [0:NP-1];
    integer rx_word   [0:NP-1];
    reg [7:0] rx_buf  [0:NP-1][0:1535];
    reg [143:0] rx_first [0:NP-1];
    reg [143:0] rx_second [0:NP-1];
    reg [143:0] rx_third [0:NP-1];
    integer sop_cycle [0:NP-1];
    integer third_cycle [0:NP-1];
    integer reserve_checks = 0;
    integer disp_cycle [0:MAXF-1];
    integer start_latency_max = 0;

    initial begin
        for (p = 0; p < NP; p = p + 1) begin
            occupancy[p]    = 0;
            drain_period[p] = 16;
            drain_count[p]  = 0;
            expect_wr[p]    = 0;
            expect_rd[p]    = 0;
            rx_frames[p]    = 0;
            rx_bytes[p]     = 0;
            rx_skipped[p]   = 0;
            rx_released[p]  = 0;
            rx_word[p]      = 0;
        end
    end

    reg [31:0] out_ports_of [0:31];
    reg [11:0] subscribe_of [0:31];
    reg [NP-1:0] enabled = 0;

    // check one received frame against its original
    task check_frame;
        input integer port;
        integer id, n, b, base, words;
        reg [31:0] s;
        reg [15:0] recv_sum;
        begin
            id = {rx_buf[port][42], rx_buf[port][43]};
            n  = rx_word[port];
            if (id >= frame_count) begin
                $display("ERROR cycle %0d: port %0d received unknown frame %0d", cycle, port, id);
                errors = errors + 1;
            end else begin
                // skip frames that were dropped for this port
                while (expect_rd[port] < expect_wr[port] && expect_id[port][expect_rd[port]] != id) begin
                    rx_skipped[port] = rx_skipped[port] + 1;
                    expect_rd[port]  = expect_rd[port] + 1;
                end
                if (expect_rd[port] == expect_wr[port]) begin
                    $display("ERROR cycle %0d: port %0d frame %0d out of order or not expected", cycle, port, id);
                    errors = errors + 1;
                end else
                    expect_rd[port] = expect_rd[port] + 1;

                base  = id * 1536;
                words = (frame_len[id] + 15) / 16;
                if (n != words) begin
                    $display("ERROR cycle %0d: port %0d frame %0d has %0d words, expected %0d", cycle, port, id, n, words);
                    errors = errors + 1;
                end
                for (b = 0; b < frame_len[id]; b = b + 1)
                    if (!(b >= 34 && b < 38) && !(b == 40 || b == 41) && rx_buf[port][b] != frame_byte[base+b]) begin
                        $display("ERROR cycle %0d: port %0d frame %0d byte %0d is %h, expected %h", cycle, port, id, b, rx_buf[port][b], frame_byte[base+b]);
                        errors = errors + 1;
                        b = frame_len[id];
                    end
                if ({rx_buf[port][34], rx_buf[port][35], rx_buf[port][36], rx_buf[port][37]} !=
                    {out_ports_of[frame_ch[id]][15:0], out_ports_of[frame_ch[id]][31:16]}) begin
                    $display("ERROR cycle %0d: port %0d frame %0d UDP ports not rewritten", cycle, port, id);
                    errors = errors + 1;
                end
                recv_sum = {rx_buf[port][40], rx_buf[port][41]};
                if (frame_zero[id]) begin
                    if (recv_sum != 16'd0) begin
                        $display("ERROR cycle %0d: port %0d frame %0d zero checksum changed", cycle, port, id);
                        errors = errors + 1;
                    end
                end else begin
                    for (b = 0; b < frame_len[id]; b = b + 1)
                        frame_byte[MAXF*1536-1536+b] = rx_buf[port][b];
                    if (udp_sum(MAXF*1536-1536, frame_len[id]) != 16'hFFFF || recv_sum == 16'd0) begin
                        $display("ERROR cycle %0d: port %0d frame %0d UDP checksum %h wrong after rewrite", cycle, port, id, recv_sum);
                        errors = errors + 1;
                    end
                end
                // Bit 7 marks a direct copy from feed B. A feed B frame that went
                // through a slot shows zero, so either value passes for it.
                if (rx_first[port][143:134] != {2'd0, rx_first[port][141] && frame_feed[id] == 1 && !frame_rel[id],
                                                 1'b0, frame_rel[id][0], frame_ch[id][4:0]} ||
                    rx_second[port][143:134] != frame_arr[id][9:0] ||
                    rx_third[port][143:134] != {4'd0, frame_arr[id][15:10]}) begin
                    $display("ERROR cycle %0d: port %0d frame %0d meta wrong", cycle, port, id);
                    errors = errors + 1;
                end
                rx_frames[port] = rx_frames[port] + 1;
                if (frame_rel[id])
                    rx_released[port] = rx_released[port] + 1;
                rx_bytes[port]  = rx_bytes[port] + frame_len[id];
            end
        end
    endtask

    always @(posedge clk) begin
        eg_we_q1   <= rst ? {NP{1'b0}} : eg_we;
        eg_we_q2   <= rst ? {NP{1'b0}} : eg_we_q1;
        eg_word_q1 <= eg_word;
        eg_word_q2 <= eg_word_q1;
    end

    always @(posedge clk) begin
        for (p = 0; p < NP; p = p + 1) begin
            if (eg_we_q2[p]) begin
                if (occupancy[p] >= 512) begin
                    $display("ERROR cycle %0d: port %0d egress FIFO overflow", cycle, p);
                    errors = errors + 1;
                end
                occupancy[p] = occupancy[p] + 1;
                if (eg_word_q2[128]) begin
                    rx_word[p]   = 0;
                    sop_cycle[p] = cycle;
                    rx_first[p]  = eg_word_q2;
                    k = {eg_word_q2[127:120], 8'd0};
                end
                if (rx_word[p] == 1)
                    rx_second[p] = eg_word_q2;
                if (rx_word[p] == 2) begin
                    rx_third[p] = eg_word_q2;
                    third_cycle[p] = cycle;
                    // frame identity is in bytes 42 and 43, so check the reserve here
                    k = {eg_word_q2[87:80], eg_word_q2[95:88]};
                    if (k < frame_count && frame_rel[k] &&
                        512 - (occupancy[p] - 3) < (frame_len[k] + 15) / 16 + RESERVE) begin
                        $display("ERROR cycle %0d: port %0d released frame %0d admitted without reserve", cycle, p, k);
                        errors = errors + 1;
                    end
                    if (k < frame_count && frame_rel[k])
                        reserve_checks = reserve_checks + 1;
                end
                for (k = 0; k < 16; k = k + 1)
                    if (rx_word[p] < 96)
                        rx_buf[p][rx_word[p]*16 + k] = eg_word_q2[k*8 +: 8];
                rx_word[p] = rx_word[p] + 1;
                if (eg_word_q2[129])
                    check_frame(p);
            end

            // drain at the port's own rate
            drain_count[p] = drain_count[p] + 1;
            if (drain_count[p] >= drain_period[p] && occupancy[p] > 0) begin
                drain_count[p] = 0;
                occupancy[p]   = occupancy[p] - 1;
            end
            eg_free[p*10 +: 10] <= 512 - occupancy[p];
            port_idle[p]        <= occupancy[p] == 0;
        end
    end

    // ------------------------------------------------------------------
    // host receive FIFO

    integer host_rx = 0, host_words = 0;

    always @(posedge clk) begin
        if (hr_we) begin
            host_words = host_words + 1;
            if (hr_word[128] && hr_word[140] != 1'b1) begin
                $display("ERROR cycle %0d: host frame without host flag", cycle);
                errors = errors + 1;
            end
            if (hr_word[129])
                host_rx = host_rx + 1;
        end
    end

    // longest time host_ready stays low, and longest gap between the words
    // of one host frame
    integer ready_low = 0, ready_low_max = 0;
    integer host_gap = 0, host_gap_max = 0;
    reg     host_open = 1'b0;

    always @(posedge clk) begin
        if (!rst && !host_ready) begin
            ready_low = ready_low + 1;
            if (ready_low > ready_low_max)
                ready_low_max = ready_low;
        end else
            ready_low = 0;

        if (hr_we) begin
            if (host_open && host_gap > host_gap_max)
                host_gap_max = host_gap;
            host_gap  = 0;
            host_open = !hr_word[129];
        end else if (host_open)
            host_gap = host_gap + 1;
    end

    // ------------------------------------------------------------------
    // statistics

    integer st_count [0:3][0:31][0:15];
    integer st_sum   [0:3][0:31][0:15];

    initial
        for (i = 0; i < 4; i = i + 1)
            for (j = 0; j < 32; j = j + 1)
                for (k = 0; k < 16; k = k + 1) begin
                    st_count[i][j][k] = 0;
                    st_sum[i][j][k]   = 0;
                end

    always @(posedge clk)
        if (!rst && st_valid) begin
            st_count[st_id[10:9]][st_id[8:4]][st_id[3:0]] = st_count[st_id[10:9]][st_id[8:4]][st_id[3:0]] + 1;
            st_sum[st_id[10:9]][st_id[8:4]][st_id[3:0]]   = st_sum[st_id[10:9]][st_id[8:4]][st_id[3:0]] + st_amount;
        end

    // ------------------------------------------------------------------
    // tracker side

    task reg_write;
        input [15:0] addr;
        input [31:0] data;
        begin
            @(negedge clk);
            rb_addr  = addr;
            rb_wdata = data;
            rb_we    = 1'b1;
            @(negedge clk);
            rb_we    = 1'b0;
        end
    endtask

    task reg_check;
        input [15:0] addr;
        input [31:0] expected;
        integer wait_cycles;
        begin
            @(negedge clk);
            rb_addr = addr;
            rb_re   = 1'b1;
            @(negedge clk);
            rb_re   = 1'b0;
            wait_cycles = 0;
            while (!rb_rack && wait_cycles < 16) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_rack || rb_rdata !== expected) begin
                $display("ERROR: register %h read %h, expected %h", addr, rb_rdata, expected);
                errors = errors + 1;
            end
        end
    endtask

    task subscribe;
        input integer ch;
        input [11:0] ports;
        input [31:0] udp_ports;
        begin
            subscribe_of[ch] = ports;
            out_ports_of[ch] = udp_ports;
            reg_write(16'h0100 + ch * 32 + 11, {20'd0, ports});
            reg_write(16'h0100 + ch * 32 + 12, udp_ports);
        end
    endtask

    // record the ports that must see a frame, in dispatch order
    task expect_ports;
        input integer id;
        integer q;
        begin
            for (q = 0; q < NP; q = q + 1)
                if (subscribe_of[frame_ch[id]][q] && enabled[q]) begin
                    expect_id[q][expect_wr[q]] = id;
                    expect_wr[q] = expect_wr[q] + 1;
                end
        end
    endtask

    task dispatch;
        input [31:0]  fh;
        input integer id;
        input integer rel;
        input integer drop;
        begin
            @(negedge clk);
            frame_rel[id] = rel;
            disp_cycle[id] = cycle;
            if (!drop)
                expect_ports(id);
            disp_valid = 1'b1;
            disp_fh    = fh;
            disp_ch    = frame_ch[id];
            disp_rel   = rel;
            disp_drop  = drop;
            disp_arr   = frame_arr[id];
            @(negedge clk);
            disp_valid = 1'b0;
        end
    endtask

    // take a slot on pool port 0 and request its hold copy
    task hold_frame;
        input  [31:0] fh;
        output [5:0]  slot;
        begin
            @(negedge clk);
            while (!avail0)
                @(negedge clk);
            slot  = slot0;
            take0 = 1'b1;
            if (slot_live[slot0]) begin
                $display("ERROR cycle %0d: slot %0d handed out while in use", cycle, slot0);
                errors = errors + 1;
            end
            slot_live[slot0] = 1'b1;
            slots_taken = slots_taken + 1;
            hold_valid = 1'b1;
            hold_fh    = fh;
            hold_slot  = slot0;
            @(negedge clk);
            take0      = 1'b0;
            hold_valid = 1'b0;
        end
    endtask

    task live;
        input integer feed;
        input integer ch;
        input integer len;
        reg   [31:0]  fh;
        integer       id;
        begin
            make_frame(feed, ch, len, len % 3 == 0, fh, id);
            dispatch(fh, id, 0, 0);
        end
    endtask

    // hand a host frame to the replicator
    task host_send;
        input integer feed;
        input integer len;
        reg   [31:0]  host_handle;
        integer       host_id;
        begin
            make_frame(feed, 0, len, 0, host_handle, host_id);
            @(negedge clk);
            host_valid = 1'b1;
            host_fh    = host_handle;
            host_arr   = host_id;
            @(negedge clk);
            while (!host_ready)
                @(negedge clk);
            host_given[feed*128 + host_handle[26:20]] = cycle;
            host_valid = 1'b0;
        end
    endtask

    task idle;
        input integer n;
        integer c;
        begin
            for (c = 0; c < n; c = c + 1)
                @(negedge clk);
        end
    endtask

    // wait until every port has received what it will receive
    task settle;
        integer quiet, q, total, last_total;
        begin
            quiet = 0;
            last_total = -1;
            while (quiet < 3000) begin
                @(negedge clk);
                total = host_rx;
                for (q = 0; q < NP; q = q + 1)
                    total = total + rx_frames[q] + occupancy[q];
                if (total == last_total)
                    quiet = quiet + 1;
                else
                    quiet = 0;
                last_total = total;
            end
        end
    endtask

    task report;
        input [8*40-1:0] name;
        integer q, frames, skipped;
        begin
            frames = 0;
            skipped = 0;
            for (q = 0; q < NP; q = q + 1) begin
                frames  = frames + rx_frames[q];
                skipped = skipped + rx_skipped[q] + (expect_wr[q] - expect_rd[q]);
            end
            $display("[%0d] %0s: %0d frames received, %0d not delivered, %0d errors so far",
                     cycle, name, frames, skipped, errors);
        end
    endtask

    // ------------------------------------------------------------------
    // cases

    // drops counted so far on ports first to last
    function integer drops;
        input integer first;
        input integer last;
        integer q;
        begin
            drops = 0;
            for (q = first; q <= last; q = q + 1)
                drops = drops + st_count[2][q][1] + st_count[2][q][2];
        end
    endfunction

    reg [31:0] fh_list [0:63];
    integer    id_list [0:63];
    reg [5:0]  slot_list [0:63];
    reg [31:0] fh;
    integer    id, n, q, lat, len, fast_before, slow_before;
    integer    host_before, drops_before, busy_cycles, due_turns, window_start;
    reg [5:0]  slot;

    initial begin
        for (i = 0; i < 32; i = i + 1) begin
            subscribe_of[i] = 12'd0;
            out_ports_of[i] = 32'd0;
        end
        eg_free   = {NP{10'd512}};
        port_idle = {NP{1'b1}};

        idle(5);
        rst = 1'b0;
        $display("[%0d] reset released", cycle);

        // configuration
        for (q = 0; q < NP; q = q + 1)
            reg_write(16'h0800 + q * 16, 32'd1);
        enabled = {NP{1'b1}};
        subscribe(0, 12'hFFF, 32'h1388_0FA0);
        subscribe(1, 12'b1000_0000_0001, 32'h2000_1001);
        subscribe(2, 12'b0000_0000_0110, 32'hABCD_1234);
        subscribe(3, 12'b1000_0000_0000, 32'h0002_0001);
        subscribe(4, 12'b0000_0000_0001, 32'h7777_8888);
        reg_check(16'h0100 + 1 * 32 + 11, 32'h0000_0801);
        reg_check(16'h0100 + 2 * 32 + 12, 32'hABCD_1234);
        reg_check(16'h0100 + 9 * 32 + 11, 32'h0);
        $display("[%0d] configuration written and read back, %0d errors", cycle, errors);

        // direct copies to idle ports
        for (n = 0; n < 20; n = n + 1) begin
            live(n % 2, n % 3, 60 + n * 73);
            idle(40);
        end
        settle;
        report("direct copies to idle ports");

        // Start latency of an idle port: the first three words must be in the
        // egress FIFO within 20 core cycles of the dispatch.
        make_frame(0, 4, 200, 0, fh, id);
        dispatch(fh, id, 0, 0);
        while (rx_frames[0] == 0 || third_cycle[0] < disp_cycle[id])
            @(negedge clk);
        lat = third_cycle[0] - disp_cycle[id];
        $display("[%0d] idle port start: word 0 after %0d cycles, word 2 after %0d cycles", cycle,
                 sop_cycle[0] - disp_cycle[id], lat);
        if (lat > 20) begin
            $display("ERROR: idle port start latency %0d cycles", lat);
            errors = errors + 1;
        end
        settle;

        // one feed at line rate to every port: nothing may be dropped
        fast_before = drops(0, NP-1);
        for (n = 0; n < 150; n = n + 1) begin
            len = 60 + (n * 397) % 1455;
            live(n % 2, 0, len);
            idle(len + 20 - 2);
        end
        settle;
        report("line rate to all ports");
        if (drops(0, NP-1) != fast_before) begin
            $display("ERROR: %0d frames dropped at line rate", drops(0, NP-1) - fast_before);
            errors = errors + 1;
        end

        // the same with port 11 at a third of line rate: only port 11 drops
        drain_period[11] = 48;
        fast_before      = drops(0, NP-2);
        slow_before = drops(NP-1, NP-1);
        for (n = 0; n < 150; n = n + 1) begin
            len = 60 + (n * 397) % 1455;
            live(n % 2, 0, len);
            idle(len + 20 - 2);
        end
        settle;
        drain_period[11] = 16;
        report("line rate with port 11 slow");
        $display("[%0d] slow port 11 dropped %0d frames, ports 0 to 10 dropped %0d", cycle,
                 drops(NP-1, NP-1) - slow_before, drops(0, NP-2) - fast_before);
        if (drops(0, NP-2) != fast_before || drops(NP-1, NP-1) == slow_before) begin
            $display("ERROR: drops on the fast ports, or none on the slow port");
            errors = errors + 1;
        end

        // back-to-back dispatches to all ports: groups and hold slots
        for (n = 0; n < 40; n = n + 1)
            live(n % 2, 0, 64 + (n * 131) % 1400);
        settle;
        report("back-to-back to all ports");

        // hold then release in the next cycle (slot words-written rule)
        for (n = 0; n < 12; n = n + 1) begin
            make_frame(n % 2, 1 + n % 2, 1514 - n * 100, 0, fh, id);
            hold_frame(fh, slot);
            dispatch({3'd0, `SRC_HOLD, 1'b0, slot, 9'd0, fh[10:0]}, id, 1, 0);
            idle(3);
        end
        settle;
        report("release in the cycle after the hold");

        // release burst to two ports of unequal load
        drain_period[11] = 64;
        fast_before = rx_released[0];
        slow_before = rx_released[11];
        for (n = 0; n < 40; n = n + 1) begin
            make_frame(n % 2, 1, 1000, 0, fh_list[n], id_list[n]);
            hold_frame(fh_list[n], slot_list[n]);
        end
        idle(400);
        for (n = 0; n < 40; n = n + 1) begin
            @(negedge clk);
            frame_rel[id_list[n]] = 1;
            expect_ports(id_list[n]);
            disp_valid = 1'b1;
            disp_fh    = {3'd0, `SRC_HOLD, 1'b0, slot_list[n], 9'd0, fh_list[n][10:0]};
            disp_ch    = 1;
            disp_rel   = 1'b1;
            disp_drop  = 1'b0;
            disp_arr   = frame_arr[id_list[n]];
        end
        @(negedge clk);
        disp_valid = 1'b0;
        for (n = 0; n < 20; n = n + 1) begin
            live(0, 3, 300);
            idle(100);
        end
        $display("[%0d] release burst: port 0 has %0d frames, port 11 has %0d", cycle, rx_frames[0], rx_frames[11]);
        settle;
        drain_period[11] = 16;
        report("release burst to unequal ports");

        // a released frame is never dropped for lag, on either port
        if (rx_released[0] - fast_before != 40 || rx_released[11] - slow_before != 40) begin
            $display("ERROR: release burst of 40 gave port 0 %0d and port 11 %0d released frames",
                     rx_released[0] - fast_before, rx_released[11] - slow_before);
            errors = errors + 1;
        end

        // slow port with a small lag limit
        reg_write(16'h0800 + 2 * 16 + 7, 32'd2);
        drain_period[2] = 400;
        for (n = 0; n < 30; n = n + 1) begin
            live(n % 2, 2, 1200);
            idle(60);
        end

        // releases to the port while its live frames are over the limit
        fast_before = rx_released[2];
        for (n = 0; n < 3; n = n + 1) begin
            make_frame(n % 2, 2, 500, 0, fh, id);
            hold_frame(fh, slot);
            idle(100);
            dispatch({3'd0, `SRC_HOLD, 1'b0, slot, 9'd0, fh[10:0]}, id, 1, 0);
        end
        settle;
        drain_period[2] = 16;
        report("slow port with lag limit 2");
        if (rx_released[2] - fast_before != 3) begin
            $display("ERROR: port 2 over its lag limit got %0d of 3 released frames", rx_released[2] - fast_before);
            errors = errors + 1;
        end

        // slot exhaustion: the tracker side holds 46 slots
        drain_period[5] = 300;
        n = 0;
        while (avail0 && n < 46) begin
            make_frame(n % 2, 0, 64, 0, fh_list[n], id_list[n]);
            hold_frame(fh_list[n], slot_list[n]);
            n = n + 1;
        end
        $display("[%0d] slot exhaustion: %0d slots held on port 0", cycle, n);
        for (q = 0; q < 20; q = q + 1)
            live(q % 2, 0, 500);
        idle(2000);
        for (q = 0; q < n; q = q + 1)
            dispatch({3'd0, `SRC_HOLD, 1'b0, slot_list[q], 9'd0, fh_list[q][10:0]}, id_list[q], 0, 1);
        settle;
        drain_period[5] = 16;
        report("slot exhaustion and drops");

        // dropped dispatches of feed frames
        for (n = 0; n < 8; n = n + 1) begin
            make_frame(n % 2, 0, 100, 0, fh, id);
            dispatch(fh, id, 0, 1);
        end
        settle;
        report("dropped dispatches");

        // host frames online, then offline
        for (n = 0; n < 6; n = n + 1) begin
            make_frame(n % 2, 0, 80 + n * 200, 0, fh, id);
            @(negedge clk);
            host_valid = 1'b1;
            host_fh    = fh;
            host_arr   = n;
            @(negedge clk);
            while (!host_ready)
                @(negedge clk);
            host_valid = 1'b0;
            // go offline only once the third copy is in
            if (n == 2) begin
                q = 0;
                while (host_rx < 3 && q < 5000) begin
                    @(negedge clk);
                    q = q + 1;
                end
                hr_online = 1'b0;
            end
            idle(10);
        end
        hr_online = 1'b1;
        settle;
        $display("[%0d] host frames: %0d received, %0d dropped and counted", cycle, host_rx,
                 st_count[1][0][6] + st_count[1][1][6]);
        if (host_rx != 3 || st_count[1][0][6] + st_count[1][1][6] != 3) begin
            $display("ERROR: host frames received %0d, expected 3 and 3 dropped", host_rx);
            errors = errors + 1;
        end

        // Host path bound: twelve one-port channels with ports draining at
        // four times line rate keep the bus busy. Three host frames arrive
        // back to back. Two are copied with a turn in every round of the copy
        // bus, the third is dropped at once, and host_ready never stays low
        // for long.
        $display("[%0d] host path bound: saturating the copy bus", cycle);
        for (q = 0; q < NP; q = q + 1) begin
            subscribe(20 + q, 12'd1 << q, 32'h3000_0000 + q);
            drain_period[q] = 4;
        end
        host_before   = host_rx;
        drops_before  = st_count[1][0][6] + st_count[1][1][6];
        busy_cycles   = 0;
        due_turns     = 0;
        host_gap_max  = 0;
        host_hold_max = 0;
        ready_low_max = 0;
        window_start  = cycle;
        fork
            begin
                for (n = 0; n < 240; n = n + 1)
                    live(n % 2, 20 + n % NP, 1400 + (n * 7) % 100);
            end
            begin
                idle(3000);
                $display("[%0d] host path bound: three host frames of 1000 bytes", cycle);
                host_send(0, 1000);
                host_send(1, 1000);
                host_send(0, 1000);
            end
            begin
                while (cycle - window_start < 9000) begin
                    @(negedge clk);
                    if (dut.b1_valid)
                        busy_cycles = busy_cycles + 1;
                    if (dut.b1_hot[14])
                        due_turns = due_turns + 1;
                end
            end
        join
        settle;
        for (q = 0; q < NP; q = q + 1)
            drain_period[q] = 16;
        $display("[%0d] host path bound: bus busy %0d of 9000 cycles, %0d host turns", cycle, busy_cycles, due_turns);
        $display("[%0d] host path bound: %0d copied, %0d dropped, longest word gap %0d cycles, longest feed buffer hold %0d cycles, host_ready low at most %0d cycles",
                 cycle, host_rx - host_before, st_count[1][0][6] + st_count[1][1][6] - drops_before,
                 host_gap_max, host_hold_max, ready_low_max);
        if (busy_cycles < 8500) begin
            $display("ERROR: copy bus busy only %0d of 9000 cycles, the case does not load it", busy_cycles);
            errors = errors + 1;
        end
        if (host_rx - host_before != 2 || st_count[1][0][6] + st_count[1][1][6] - drops_before != 1) begin
            $display("ERROR: host frames copied %0d and dropped %0d, expected 2 and 1", host_rx - host_before,
                     st_count[1][0][6] + st_count[1][1][6] - drops_before);
            errors = errors + 1;
        end
        // the next turn comes within (24 + 15) x 20/19 cycles
        if (host_gap_max > 41) begin
            $display("ERROR: host copy went %0d cycles without the bus", host_gap_max);
            errors = errors + 1;
        end
        // two frames, each started within 20 cycles and copied within 1,526,
        // plus the pipeline
        if (host_hold_max > 2 * (20 + 1526) + 64) begin
            $display("ERROR: host frame held its feed buffer for %0d cycles", host_hold_max);
            errors = errors + 1;
        end
        if (ready_low_max > 4) begin
            $display("ERROR: host_ready low for %0d cycles", ready_low_max);
            errors = errors + 1;
        end
        report("host path bound");

        // end of run checks
        idle(200);
        for (q = 0; q < 2; q = q + 1)
            for (i = 0; i < 128; i = i + 1)
                if (tag_live[q*128 + i]) begin
                    $display("ERROR: feed %0d tag %0d never freed (frame %0d)", q, i, tag_frame[q*128 + i]);
                    errors = errors + 1;
                end
        if (slot_live != 48'd0 || slots_taken != slots_freed) begin
            $display("ERROR: slots taken %0d, freed %0d, still live %h", slots_taken, slots_freed, slot_live);
            errors = errors + 1;
        end
        for (q = 0; q < NP; q = q + 1) begin
            rx_skipped[q] = rx_skipped[q] + expect_wr[q] - expect_rd[q];
            if (st_count[2][q][0] != rx_frames[q] || st_sum[2][q][0] != rx_bytes[q] ||
                st_count[2][q][1] + st_count[2][q][2] != rx_skipped[q] ||
                st_count[2][q][4] + st_count[2][q][5] != rx_frames[q] ||
                st_count[2][q][3] != rx_released[q]) begin
                $display("ERROR: port %0d counters copied %0d (%0d bytes), drops %0d+%0d, direct %0d, hold %0d; received %0d (%0d bytes), missing %0d",
                         q, st_count[2][q][0], st_sum[2][q][0], st_count[2][q][1], st_count[2][q][2],
                         st_count[2][q][4], st_count[2][q][5], rx_frames[q], rx_bytes[q], rx_skipped[q]);
                errors = errors + 1;
            end
        end
        $display("[%0d] feed frees %0d, slots taken %0d and freed %0d, released frames checked for reserve %0d",
                 cycle, feed_frees, slots_taken, slots_freed, reserve_checks);
        for (q = 0; q < NP; q = q + 1)
            $display("  port %2d: received %4d, lag drops %3d, slot drops %3d, direct %4d, through a slot %4d, released %3d",
                     q, rx_frames[q], st_count[2][q][1], st_count[2][q][2], st_count[2][q][4],
                     st_count[2][q][5], st_count[2][q][3]);

        if (errors == 0)
            $display("PASS: replicator testbench, %0d frames built", frame_count);
        else
            $display("FAIL: replicator testbench, %0d errors", errors);
        $finish;
    end

    // hold requests must never meet a full FIFO
    always @(posedge clk)
        if (!rst && dut.h0_valid && dut.hold_fifo_t_full) begin
            $display("ERROR cycle %0d: hold request lost, request FIFO full", cycle);
            errors = errors + 1;
        end

    // Every port of a queued start must have that slot at the head of its
    // live queue, because the start search works on registered heads.
    genvar gp;
    generate
        for (gp = 0; gp < NP; gp = gp + 1) begin : head_check
            always @(posedge clk)
                if (!rst && dut.q_act && dut.q_group[gp] &&
                    (dut.port[gp].wr_ptr == dut.port[gp].rd_ptr ||
                     dut.port[gp].queue[dut.port[gp].rd_ptr] != dut.q5_slot)) begin
                    $display("ERROR cycle %0d: port %0d joined a start of slot %0d with another head", cycle, gp, dut.q5_slot);
                    errors = errors + 1;
                end
        end
    endgenerate

    // watchdog
    initial begin
        #50_000_000;
        $display("FAIL: time-out at cycle %0d", cycle);
        $display("  busy %h active %h hold_busy %h dispatched %h free_pending %h",
                 dut.busy, dut.active, dut.hold_busy, dut.dispatched, dut.free_pending);
        $display("  pool: fresh %0d ring %0d offers %0d/%0d spares %0d/%0d, slots taken %0d freed %0d",
                 pool.fresh, pool.ring_count, pool.offer0_ok, pool.offer1_ok, pool.spare0_ok, pool.spare1_ok,
                 slots_taken, slots_freed);
        for (q = 0; q < NP; q = q + 1)
            $display("  port %0d empty %0d room %0d occupancy %0d expected %0d received %0d",
                     q, dut.queue_empty[q], $signed(dut.room[q*11 +: 11]), occupancy[q], expect_wr[q], rx_frames[q]);
        $finish;
    end

endmodule
