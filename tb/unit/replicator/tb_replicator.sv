// Replicator testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_replicator;

    `include "unit_check.svh"

    reg clk = 0;
    reg rst = 1;

    always #4 clk = ~clk;

    // unit ports
    reg                   disp_valid = 0, disp_rel = 0, disp_drop = 0;
    reg  [`FH_W-1:0]      disp_fh = 0;
    reg  [4:0]            disp_ch = 0;
    reg  [15:0]           disp_arr = 0;
    reg                   hold_valid = 0;
    reg  [`FH_W-1:0]      hold_fh = 0;
    reg  [5:0]            hold_slot = 0;
    reg                   host_valid = 0;
    wire                  host_ready;
    reg  [`FH_W-1:0]      host_fh = 0;
    reg  [15:0]           host_arr = 0;
    wire                  fa_rd_en, fb_rd_en;
    wire [8:0]            fa_rd_addr, fb_rd_addr;
    reg  [127:0]          fa_rd_data, fb_rd_data;
    wire                  fa_free_valid, fb_free_valid;
    wire [6:0]            fa_free_tag, fb_free_tag;
    reg                   slot_avail = 0;
    reg  [5:0]            slot_id = 0;
    wire                  slot_take;
    wire                  slot_free_valid;
    wire [5:0]            slot_free_id;
    wire [`NPORT-1:0]     eg_we;
    wire [`EW_W-1:0]      eg_word;
    reg  [`NPORT*10-1:0]  eg_free;
    reg  [`NPORT-1:0]     port_idle;
    wire                  hr_we;
    wire [`EW_W-1:0]      hr_word;
    reg  [10:0]           hr_free = 11'd512;
    reg                   hr_online = 1;
    wire                  st_valid;
    wire [`ST_W-1:0]      st_id;
    wire [`ST_AMT_W-1:0]  st_amount;
    reg  [15:0]           rb_addr = 0;
    reg  [31:0]           rb_wdata = 0;
    reg                   rb_we = 0, rb_re = 0;
    wire [31:0]           rb_rdata;
    wire                  rb_rack;

    replicator dut (
        .clk(clk), .rst(rst),
        .disp_valid(disp_valid), .disp_fh(disp_fh), .disp_ch(disp_ch),
        .disp_rel(disp_rel), .disp_drop(disp_drop), .disp_arr(disp_arr),
        .hold_valid(hold_valid), .hold_fh(hold_fh), .hold_slot(hold_slot),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .fa_rd_en(fa_rd_en), .fa_rd_addr(fa_rd_addr), .fa_rd_data(fa_rd_data),
        .fb_rd_en(fb_rd_en), .fb_rd_addr(fb_rd_addr), .fb_rd_data(fb_rd_data),
        .fa_free_valid(fa_free_valid), .fa_free_tag(fa_free_tag),
        .fb_free_valid(fb_free_valid), .fb_free_tag(fb_free_tag),
        .slot_avail(slot_avail), .slot_id(slot_id), .slot_take(slot_take),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .eg_we(eg_we), .eg_word(eg_word), .eg_free(eg_free), .port_idle(port_idle),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount), .st_ready(1'b1),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // frames known to the testbench, by number
    localparam NFRAMES = 1024;
    byte unsigned frame_data [0:NFRAMES-1][0:1599];
    integer       frame_len  [0:NFRAMES-1];
    integer       frame_feed [0:NFRAMES-1];
    integer       frame_tag  [0:NFRAMES-1];
    integer       frame_ch   [0:NFRAMES-1];
    integer       frame_arr  [0:NFRAMES-1];
    integer       frame_addr [0:NFRAMES-1];
    integer       frames = 0;

    // feed buffers, data two cycles after the address
    reg [127:0] feed_mem [0:1][0:511];
    reg [127:0] fa_q, fb_q;

    always @(posedge clk) begin
        fa_q <= fa_rd_en ? feed_mem[0][fa_rd_addr] : 128'hx;
        fb_q <= fb_rd_en ? feed_mem[1][fb_rd_addr] : 128'hx;
        fa_rd_data <= fa_q;
        fb_rd_data <= fb_q;
    end

    // tag and buffer space of each feed
    integer next_tag [0:1];
    integer next_addr [0:1];
    integer tag_frame [0:1][0:127];
    integer frees_seen = 0;

    initial begin
        next_tag[0] = 0;
        next_tag[1] = 0;
        next_addr[0] = 0;
        next_addr[1] = 0;
        for (int t = 0; t < 128; t = t + 1) begin
            tag_frame[0][t] = -1;
            tag_frame[1][t] = -1;
        end
    end

    // each tag is freed exactly once
    always @(posedge clk) begin
        if (!rst && fa_free_valid) free_tag(0, fa_free_tag);
        if (!rst && fb_free_valid) free_tag(1, fb_free_tag);
    end

    task automatic free_tag(input integer feed, input integer tag);
        check(tag_frame[feed][tag] >= 0, $sformatf("feed %0d tag %0d freed but not in use", feed, tag));
        tag_frame[feed][tag] = -1;
        frees_seen = frees_seen + 1;
    endtask

    // hold slots: the testbench takes for the tracker, the unit on port 1
    bit     slot_used [0:47];
    integer slots_taken = 0;

    initial
        for (int s = 0; s < 48; s = s + 1)
            slot_used[s] = 0;

    always @(posedge clk) begin
        integer s;
        if (!rst) begin
            if (slot_take && slot_avail) begin
                check(!slot_used[slot_id], $sformatf("slot %0d taken twice", slot_id));
                slot_used[slot_id] = 1;
                slots_taken = slots_taken + 1;
            end
            if (slot_free_valid) begin
                check(slot_used[slot_free_id], $sformatf("slot %0d freed but not in use", slot_free_id));
                slot_used[slot_free_id] = 0;
            end
        end
        slot_avail <= 0;
        for (s = 47; s >= 0; s = s - 1)
            if (!slot_used[s] && !(slot_take && slot_avail && slot_id == s)) begin
                slot_avail <= !rst;
                slot_id <= s;
            end
    end

    function automatic integer slots_in_use();
        slots_in_use = 0;
        for (int s = 0; s < 48; s = s + 1)
            slots_in_use = slots_in_use + slot_used[s];
    endfunction

    // Egress FIFO models behind the two bus registers of the top level, with
    // a registered free count like the real FIFO's.
    integer fifo_used [0:11];
    bit     force_idle = 0;
    integer drain_period [0:11];
    integer drain_count [0:11];
    reg [`NPORT-1:0] we_q1, we_q2;
    reg [`EW_W-1:0]  word_q1, word_q2;

    initial
        for (int p = 0; p < 12; p = p + 1) begin
            fifo_used[p] = 0;
            drain_period[p] = 16;
            drain_count[p] = 0;
        end

    always @(posedge clk) begin
        integer p;
        we_q1 <= rst ? 0 : eg_we;
        we_q2 <= rst ? 0 : we_q1;
        word_q1 <= eg_word;
        word_q2 <= word_q1;
        for (p = 0; p < 12; p = p + 1) begin
            if (we_q2[p]) begin
                check(fifo_used[p] < 512, $sformatf("port %0d egress FIFO overflow", p));
                fifo_used[p] = fifo_used[p] + 1;
                port_word(p, word_q2);
            end
            drain_count[p] = drain_count[p] + 1;
            if (fifo_used[p] > 0 && drain_count[p] >= drain_period[p]) begin
                fifo_used[p] = fifo_used[p] - 1;
                drain_count[p] = 0;
            end
            eg_free[p*10 +: 10] <= 512 - fifo_used[p];
            port_idle[p] <= force_idle || (fifo_used[p] == 0 && !we_q1[p] && !we_q2[p]);
        end
    end

    // expected frames per port as frame numbers; some may be dropped
    integer want_ring [0:11][0:1023];
    integer want_head [0:11];
    integer want_tail [0:11];
    reg [11:0] may_drop [0:NFRAMES-1];
    integer received  [0:11];
    byte unsigned got_bytes [0:11][0:1599];
    integer got_len [0:11];
    bit     got_open [0:11];
    integer got_first_meta [0:11];
    integer got_meta1 [0:11], got_meta2 [0:11];

    initial
        for (int p = 0; p < 12; p = p + 1) begin
            received[p] = 0;
            got_open[p] = 0;
            got_len[p] = 0;
            want_head[p] = 0;
            want_tail[p] = 0;
        end

    function automatic integer want_size(input integer p);
        want_size = want_tail[p] - want_head[p];
    endfunction

    task automatic want_push(input integer p, input integer f);
        want_ring[p][want_tail[p] % 1024] = f;
        want_tail[p] = want_tail[p] + 1;
    endtask

    function automatic integer want_pop(input integer p);
        want_pop = want_ring[p][want_head[p] % 1024];
        want_head[p] = want_head[p] + 1;
    endfunction

    function automatic integer want_at(input integer p, input integer k);
        want_at = want_ring[p][(want_head[p] + k) % 1024];
    endfunction

    // a released frame starts only with room for itself and 96 words more
    bit     released  [0:NFRAMES-1];

    // cycles from a dispatch to the third word in the egress FIFOs of idle ports
    integer cycle = 0;
    integer dispatch_cycle [0:NFRAMES-1];
    integer third_word_cycle [0:NFRAMES-1];
    integer start_checks = 0;

    always @(posedge clk)
        cycle <= cycle + 1;
    integer reserve_checks = 0;

    task automatic port_word(input integer p, input [`EW_W-1:0] word);
        integer b, count, f;
        if (word[`EW_SOP]) begin
            check(!got_open[p], $sformatf("port %0d: first word inside a frame", p));
            got_open[p] = 1;
            got_len[p] = 0;
            got_first_meta[p] = word[`EW_META];
        end else
            check(got_open[p], $sformatf("port %0d: word outside a frame", p));
        if (got_len[p] == 16) got_meta1[p] = word[`EW_META];
        if (got_len[p] == 32) begin
            got_meta2[p] = word[`EW_META];

            // the frame number sits in bytes 42 and 43, in this third word
            f = {word[8*10 +: 8], word[8*11 +: 8]};
            if (case_name == "fanout" && f < NFRAMES) begin
                start_checks = start_checks + 1;
                check(cycle - dispatch_cycle[f] <= 19,
                      $sformatf("port %0d frame %0d: third word written %0d cycles after the dispatch", p, f, cycle - dispatch_cycle[f]));
                if (third_word_cycle[f] < 0)
                    third_word_cycle[f] = cycle;
                else
                    check(cycle == third_word_cycle[f],
                          $sformatf("port %0d frame %0d: third word %0d cycles after the first port's", p, f, cycle - third_word_cycle[f]));
            end
            if (f < NFRAMES && released[f]) begin
                reserve_checks = reserve_checks + 1;
                check(512 - (fifo_used[p] - 3) >= (frame_len[f] + 15) / 16 + 96,
                      $sformatf("port %0d: released frame %0d started with %0d words free", p, f, 512 - (fifo_used[p] - 3)));
            end
        end
        count = (word[`EW_EOP] && word[`EW_LAST] != 0) ? word[`EW_LAST] : 16;
        for (b = 0; b < count; b = b + 1)
            if (got_len[p] + b < 1600)
                got_bytes[p][got_len[p] + b] = word[8*b +: 8];
        got_len[p] = got_len[p] + count;
        if (word[`EW_EOP]) begin
            got_open[p] = 0;
            port_frame(p);
        end
    endtask

    // channel settings
    reg [11:0] subscribe [0:31];
    reg [31:0] out_ports [0:31];
    reg        enabled [0:11];

    initial
        for (int c = 0; c < 32; c = c + 1) begin
            subscribe[c] = 0;
            out_ports[c] = 0;
        end

    // compare a frame that reached a port with the next one it should get
    byte unsigned want [0:1599];

    task automatic port_frame(input integer p);
        integer f, k, mismatches, first_bad;
        string what;
        received[p] = received[p] + 1;
        f = -1;
        while (want_size(p) > 0 && f < 0) begin
            f = want_pop(p);
            if (may_drop[f][p] && (frame_len[f] != got_len[p] || {got_bytes[p][42], got_bytes[p][43]} != (f & 16'hFFFF)))
                f = -1;
        end
        what = $sformatf("port %0d frame %0d", p, f);
        if (f < 0) begin
            check(0, $sformatf("port %0d: frame of %0d bytes not expected", p, got_len[p]));
            return;
        end
        check_eq(got_len[p], frame_len[f], {what, " length"});
        rewritten(f);
        mismatches = 0;
        first_bad = -1;
        for (k = 0; k < frame_len[f]; k = k + 1)
            if (got_bytes[p][k] != want[k]) begin
                mismatches = mismatches + 1;
                if (first_bad < 0)
                    first_bad = k;
            end
        check(mismatches == 0, $sformatf("%s: %0d bytes differ, first is byte %0d", what, mismatches, first_bad));
        check_eq(got_first_meta[p] & 10'h07F, {3'b000, released[f], frame_ch[f][4:0]}, {what, " word 0 meta"});
        check_eq(got_meta1[p], frame_arr[f] & 10'h3FF, {what, " word 1 meta"});
        check_eq(got_meta2[p], (frame_arr[f] >> 10) & 10'h03F, {what, " word 2 meta"});
    endtask

    // UDP ports from CH_OUT_PORTS and the checksum from scratch
    task automatic rewritten(input integer f);
        integer k, udp_len;
        reg [31:0] sum;
        reg [15:0] value;
        for (k = 0; k < frame_len[f]; k = k + 1)
            want[k] = frame_data[f][k];
        {want[34], want[35]} = out_ports[frame_ch[f]][15:0];
        {want[36], want[37]} = out_ports[frame_ch[f]][31:16];
        if (want[40] != 0 || want[41] != 0) begin
            udp_len = {want[38], want[39]};
            want[40] = 0;
            want[41] = 0;
            sum = 17 + udp_len;
            for (k = 26; k < 34; k = k + 2)
                sum = sum + {want[k], want[k + 1]};
            for (k = 34; k < 34 + udp_len; k = k + 2)
                sum = sum + {want[k], (k + 1 < 34 + udp_len) ? want[k + 1] : 8'd0};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            value = ~sum[15:0];
            if (value == 0)
                value = 16'hFFFF;
            {want[40], want[41]} = value;
        end
    endtask

    // Whether a frame of this many words at addr would overwrite a frame that
    // still holds its tag. Space comes back out of order here, so the
    // allocation waits as the real buffer would.
    function automatic bit ring_busy(input integer feed, input integer addr, input integer words);
        integer other, offset;
        ring_busy = 0;
        for (int t = 0; t < 128; t = t + 1) begin
            other = tag_frame[feed][t];
            if (other >= 0) begin
                offset = (frame_addr[other] - addr + 512) % 512;
                if (offset < words || (512 - offset) % 512 < (frame_len[other] + 15) / 16)
                    ring_busy = 1;
            end
        end
    endfunction

    // build a UDP frame in a feed buffer; the frame number sits in payload bytes 0 and 1
    task automatic new_frame(input integer feed, input integer length, input integer ch, output integer f);
        integer k, w, tag, addr, udp_len;
        reg [31:0] sum;
        reg [127:0] word;
        f = frames % NFRAMES;
        frames = frames + 1;
        tag = next_tag[feed];
        while (tag_frame[feed][tag] >= 0 || ring_busy(feed, next_addr[feed], (length + 15) / 16)) begin
            @(negedge clk);
        end
        next_tag[feed] = (tag + 1) % 128;
        addr = next_addr[feed];
        next_addr[feed] = (addr + (length + 15) / 16) % 512;
        frame_addr[f] = addr;
        tag_frame[feed][tag] = f;
        frame_len[f] = length;
        frame_feed[f] = feed;
        frame_tag[f] = tag;
        frame_ch[f] = ch;
        frame_arr[f] = $urandom & 16'hFFFF;
        may_drop[f] = 0;
        released[f] = 0;
        for (k = 0; k < length; k = k + 1)
            frame_data[f][k] = (f * 3 + k * 7) & 255;
        {frame_data[f][12], frame_data[f][13]} = 16'h0800;
        frame_data[f][14] = 8'h45;
        {frame_data[f][16], frame_data[f][17]} = length - 14;
        frame_data[f][23] = 8'd17;
        udp_len = length - 34;
        {frame_data[f][38], frame_data[f][39]} = udp_len;
        {frame_data[f][42], frame_data[f][43]} = f;
        frame_data[f][40] = 0;
        frame_data[f][41] = 0;
        if (f % 7 != 0) begin
            sum = 17 + udp_len;
            for (k = 26; k < 34 + udp_len; k = k + 2)
                sum = sum + {frame_data[f][k], (k + 1 < 34 + udp_len) ? frame_data[f][k + 1] : 8'd0};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            {frame_data[f][40], frame_data[f][41]} = (~sum[15:0] == 0) ? 16'hFFFF : ~sum[15:0];
        end
        for (w = 0; w < (length + 15) / 16; w = w + 1) begin
            word = {4{32'hDEADBEEF}};
            for (k = 0; k < 16; k = k + 1)
                if (16 * w + k < length)
                    word[8*k +: 8] = frame_data[f][16 * w + k];
            feed_mem[feed][(addr + w) % 512] = word;
        end
    endtask

    function automatic [31:0] handle(input integer f);
        handle = 0;
        handle[`FH_LEN] = frame_len[f];
        handle[`FH_ADDR] = frame_addr[f];
        handle[`FH_ID] = frame_tag[f];
        handle[`FH_SRC] = frame_feed[f];
    endfunction

    // dispatch a live frame to a channel's subscribed, enabled ports
    bit dispatch_now = 0;

    task automatic dispatch(input integer f, input bit drop, input [11:0] lag_ok);
        integer p;
        if (!dispatch_now)
            @(negedge clk);
        disp_valid = 1;
        disp_fh = handle(f);
        disp_ch = frame_ch[f];
        disp_rel = 0;
        disp_drop = drop;
        disp_arr = frame_arr[f];
        may_drop[f] = lag_ok;
        third_word_cycle[f] = -1;
        if (!drop)
            for (p = 0; p < 12; p = p + 1)
                if (subscribe[frame_ch[f]][p] && enabled[p])
                    want_push(p, f);
        @(negedge clk);
        dispatch_cycle[f] = cycle - 1;
        disp_valid = 0;
        disp_drop = 0;
    endtask

    task automatic send_frame(input integer feed, input integer length, input integer ch, input bit drop, input [11:0] lag_ok);
        integer f;
        new_frame(feed, length, ch, f);
        dispatch(f, drop, lag_ok);
    endtask

    // hold a frame for the tracker in a slot the testbench takes, then release it
    integer frame_slot [0:NFRAMES-1];

    task automatic hold_frame(input integer f);
        integer slot;
        slot = -1;
        for (int s = 0; s < 47 && slot < 0; s = s + 1)
            if (!slot_used[47 - s])
                slot = 47 - s;
        check(slot >= 0, "no slot left for a hold");
        slot_used[slot] = 1;
        frame_slot[f] = slot;
        @(negedge clk);
        hold_valid = 1;
        hold_fh = handle(f);
        hold_slot = slot;
        @(negedge clk);
        hold_valid = 0;
    endtask

    task automatic release_frame(input integer f);
        integer p;
        @(negedge clk);
        disp_valid = 1;
        disp_fh = 0;
        disp_fh[`FH_LEN] = frame_len[f];
        disp_fh[`FH_ID] = frame_slot[f];
        disp_fh[`FH_SRC] = `SRC_HOLD;
        disp_ch = frame_ch[f];
        disp_rel = 1;
        disp_drop = 0;
        disp_arr = frame_arr[f];
        released[f] = 1;
        for (p = 0; p < 12; p = p + 1)
            if (subscribe[frame_ch[f]][p] && enabled[p])
                want_push(p, f);
        @(negedge clk);
        disp_valid = 0;
        disp_rel = 0;
    endtask

    // host receive FIFO: 2,048 words, drained by the testbench
    integer host_used = 0, host_words = 0, host_frames = 0, host_len = 0;
    bit     host_open = 0;
    reg [31:0] host_hash;
    string  host_seen [$];

    always @(posedge clk) begin
        integer count;
        if (!rst && hr_we) begin
            check(host_used < 2048, "host receive FIFO overflow");
            host_used = host_used + 1;
            if (hr_word[`EW_SOP]) begin
                check(!host_open, "host frame word with sop inside a frame");
                check((hr_word[`EW_META] & 10'h040) != 0, "host flag not set in word 0");
                host_open = 1;
                host_len = 0;
                host_hash = {29'd0, hr_word[`EW_META] >> 7};
            end
            count = (hr_word[`EW_EOP] && hr_word[`EW_LAST] != 0) ? hr_word[`EW_LAST] : 16;
            for (int b = 0; b < count; b = b + 1)
                host_hash = host_hash * 31 + hr_word[8*b +: 8];
            host_len = host_len + count;
            if (hr_word[`EW_EOP]) begin
                host_open = 0;
                host_seen.push_back($sformatf("%0d %08h", host_len, host_hash));
            end
        end
        if (host_used > 0 && ($urandom % 4) == 0)
            host_used = host_used - 1;
        hr_free <= (2048 - host_used) > 2047 ? 11'd2047 : 2048 - host_used;
    end

    function automatic [31:0] host_hash_of(input integer f);
        host_hash_of = frame_feed[f];
        for (int b = 0; b < frame_len[f]; b = b + 1)
            host_hash_of = host_hash_of * 31 + frame_data[f][b];
    endfunction

    task automatic send_host(input integer feed, input integer length, output integer f);
        integer n;
        new_frame(feed, length, 0, f);
        @(negedge clk);
        host_valid = 1;
        host_fh = handle(f);
        host_arr = frame_arr[f];
        n = 0;
        @(posedge clk);
        while (!host_ready && n < 10000) begin
            @(posedge clk);
            n = n + 1;
        end
        check(host_ready, "host frame never taken");
        @(negedge clk);
        host_valid = 0;
    endtask

    // register bus
    task automatic rb_write(input [15:0] addr, input [31:0] data);
        @(negedge clk);
        rb_addr = addr;
        rb_wdata = data;
        rb_we = 1;
        @(negedge clk);
        rb_we = 0;
    endtask

    integer read_cycles;

    task automatic rb_read(input [15:0] addr, output [31:0] data, output bit answered);
        integer n;
        @(negedge clk);
        rb_addr = addr;
        rb_re = 1;
        @(negedge clk);
        rb_re = 0;
        answered = 0;
        data = 0;
        for (n = 0; n < 16 && !answered; n = n + 1) begin
            if (rb_rack) begin
                answered = 1;
                data = rb_rdata;
                check(n < 8, $sformatf("read of 0x%04h answered after %0d cycles", addr, n + 1));
                read_cycles = n + 1;
            end
            @(negedge clk);
        end
    endtask

    always @(posedge clk)
        if (!rb_rack && rb_rdata != 0)
            check(0, $sformatf("rb_rdata 0x%h without rb_rack", rb_rdata));

    task automatic set_channel(input integer ch, input [11:0] ports, input [31:0] udp_ports);
        rb_write(16'h0100 + 32 * ch + 11, ports);
        rb_write(16'h0100 + 32 * ch + 12, udp_ports);
        subscribe[ch] = ports;
        out_ports[ch] = udp_ports;
    endtask

    task automatic set_port(input integer p, input bit on, input integer lag);
        rb_write(16'h0800 + 16 * p, on);
        rb_write(16'h0800 + 16 * p + 7, lag);
        enabled[p] = on;
    endtask

    // statistics
    integer stat_count [0:2047];

    initial
        for (int k = 0; k < 2048; k = k + 1)
            stat_count[k] = 0;

    always @(posedge clk)
        if (!rst && st_valid)
            stat_count[st_id] = stat_count[st_id] + 1;

    // wait until every port has what it should and every tag is back
    // Slots left over by an earlier case are counted once, in that case.
    integer slot_baseline = 0;

    task automatic settle(input string what, input integer limit);
        integer n, p, waiting, tags;
        for (n = 0; n < limit; n = n + 1) begin
            waiting = 0;
            for (p = 0; p < 12; p = p + 1)
                for (int k = 0; k < want_size(p); k = k + 1)
                    if (!may_drop[want_at(p, k)][p])
                        waiting = waiting + 1;
            tags = 0;
            for (int t = 0; t < 128; t = t + 1)
                tags = tags + (tag_frame[0][t] >= 0) + (tag_frame[1][t] >= 0);
            if (waiting == 0 && tags == 0 && slots_in_use() == slot_baseline)
                n = limit;
            @(negedge clk);
        end
        repeat (300) @(negedge clk);
        for (p = 0; p < 12; p = p + 1) begin
            waiting = 0;
            for (int k = 0; k < want_size(p); k = k + 1)
                if (!may_drop[want_at(p, k)][p])
                    waiting = waiting + 1;
            check(waiting == 0, $sformatf("%s: port %0d still waits for %0d frames", what, p, waiting));
            want_head[p] = want_tail[p];
        end
        tags = 0;
        for (int t = 0; t < 128; t = t + 1)
            tags = tags + (tag_frame[0][t] >= 0) + (tag_frame[1][t] >= 0);
        check(tags == 0, $sformatf("%s: %0d feed buffer tags never freed", what, tags));
        check(slots_in_use() == slot_baseline, $sformatf("%s: %0d hold slots never freed", what, slots_in_use() - slot_baseline));
        slot_baseline = slots_in_use();
    endtask

    // tracker holds pushed into an empty FIFO in the cycle before a hold start
    integer meets = 0;
    bit     meet_next = 0;

    always @(posedge clk) begin
        if (!rst && meet_next && dut.hold_act)
            meets = meets + 1;
        meet_next <= dut.hold_fifo_t_empty && dut.h0_valid && !dut.hold_fifo_i_empty;
    end


    // Copy-bus turns against the bound of the specification: from a turn of a
    // stream, or from its start, its j-th next turn comes within
    // (24 + 15j) x 20/19 cycles. Every grant of every case is checked.
    integer grant_at [0:14][0:127];
    integer grant_count [0:14];
    integer stream_start [0:14];
    integer bound_checks = 0, bound_margin = 1000000;

    initial
        for (int e = 0; e < 15; e = e + 1)
            grant_count[e] = 0;

    task automatic grant_bound(input integer e, input integer since, input integer j, input string what);
        integer limit;
        limit = (24 + 15 * j) * 20;
        bound_checks = bound_checks + 1;
        if ((limit - (cycle - since) * 19) / 19 < bound_margin)
            bound_margin = (limit - (cycle - since) * 19) / 19;
        if ((cycle - since) * 19 > limit)
            check(0, $sformatf("stream %0d: turn %0d after %s came %0d cycles later, bound %0d",
                               e, j, what, cycle - since, limit / 19));
    endtask

    always @(posedge clk) begin
        integer e, k;
        if (rst) begin
            for (e = 0; e < 15; e = e + 1)
                grant_count[e] = 0;
        end else
            for (e = 0; e < 15; e = e + 1) begin
                if (dut.start_q_hot[e]) begin
                    stream_start[e] = cycle + 1;
                    grant_count[e] = 0;
                end else if (dut.b1_hot[e]) begin
                    k = grant_count[e];
                    grant_bound(e, stream_start[e], k + 1, "its start");
                    for (int i = 0; i < k && i < 128; i = i + 1)
                        grant_bound(e, grant_at[e][i], k - i, "an earlier turn");
                    if (k < 128)
                        grant_at[e][k] = cycle;
                    grant_count[e] = k + 1;
                end
            end
    end

    // Three flags are registered from the next values of their terms, and
    // must equal the terms in every cycle.
    always @(posedge clk)
        if (!rst) begin
            if (dut.q_pop_go !== (dut.q_idle && !dut.q_repeat))
                check(0, $sformatf("q_pop_go is %b, q_idle and q_repeat give %b", dut.q_pop_go, dut.q_idle && !dut.q_repeat));
            if (dut.prio_waiting_any !== |dut.prio_waiting)
                check(0, $sformatf("prio_waiting_any is %b with waiting streams %h", dut.prio_waiting_any, dut.prio_waiting));
            if (dut.w_hold_done && dut.w_hold_dispatched !== |(dut.dispatched & dut.w_hold_hot))
                check(0, $sformatf("w_hold_dispatched is %b, the dispatched flag of the slot %b",
                                   dut.w_hold_dispatched, |(dut.dispatched & dut.w_hold_hot)));
        end

    // Flag an unknown start, pop, release or busy flag. An unknown busy flag
    // never clears, so the port would stall for good.
    always @(posedge clk)
        if (!rst && ^{dut.busy, dut.queue_pop, dut.release_mask, dut.start_q_valid, dut.start_q_hot, dut.q_act} === 1'bx)
            check(0, $sformatf("unknown control flag: busy %b, queue pop %b, release %b, start %b %b",
                               dut.busy, dut.queue_pop, dut.release_mask, dut.start_q_valid, dut.start_q_hot));

    // queued starts per port
    integer queued_starts [0:11];

    initial
        for (int p = 0; p < 12; p = p + 1)
            queued_starts[p] = 0;

    always @(posedge clk)
        if (!rst)
            for (int p = 0; p < 12; p = p + 1)
                if (dut.queue_pop[p] === 1'b1)
                    queued_starts[p] = queued_starts[p] + 1;

    // words and waiting cycles per stream, priority turns, host starts
    bit     measure = 0;
    integer words_of [0:14], waiting_of [0:14];
    integer prio_turns = 0, tokens_low = 10;
    integer host_head_wait = 0, host_head_worst = 0;

    always @(posedge clk) begin
        if (!rst && measure) begin
            for (int e = 0; e < 15; e = e + 1) begin
                if (dut.b1_hot[e])
                    words_of[e] = words_of[e] + 1;
                if (dut.active[e])
                    waiting_of[e] = waiting_of[e] + 1;
            end
            if (dut.start_q_took)
                prio_turns = prio_turns + 1;
            if (dut.tokens < tokens_low)
                tokens_low = dut.tokens;
        end
        // cycles a host frame waits at the head for its start
        if (!rst && dut.hb_valid && !dut.host_act && dut.host_free && dut.host_fits)
            host_head_wait = host_head_wait + 1;
        else
            host_head_wait = 0;
        if (host_head_wait > host_head_worst)
            host_head_worst = host_head_wait;
    end

    task automatic measure_begin();
        for (int e = 0; e < 15; e = e + 1) begin
            words_of[e] = 0;
            waiting_of[e] = 0;
        end
        prio_turns = 0;
        tokens_low = 10;
        measure = 1;
    endtask

    // Report each stream's words against the share of the specification,
    // (125 - 6.25)/15 M words/s while it waits. A stream that waits through
    // whole runs loses at most 24 x 20/19 cycles per run to the bound's
    // constant, so the share is asserted on the long streams only.
    task automatic measure_report(input string what, input integer from, input integer to);
        integer e, window;
        real    rate;
        measure = 0;
        window = cycle - from;
        for (e = from; e <= to; e = e + 1) begin
            rate = waiting_of[e] == 0 ? 0.0 : 125.0 * words_of[e] / waiting_of[e];
            $display("INFO %0d ns: %s: stream %0d moved %0d words in %0d waiting cycles, %.2f M words/s",
                     $time, what, e, words_of[e], waiting_of[e], rate);
        end
    endtask

    // Host frames that hold a feed buffer tag, the drop register left out.
    // The head keeps a started frame for one more cycle.
    integer host_tags_worst = 0;

    always @(posedge clk) begin
        integer held;
        held = (dut.hb_valid && !dut.host_act_prev) + dut.hn_valid + (dut.active[14] || dut.start_q_hot[14]);
        if (!rst && held > host_tags_worst)
            host_tags_worst = held;
    end

    // Hold the core in reset for 40 cycles and forget what was in flight.
    // Ports, channels and slots come back cleared, as the unit's own are.
    task automatic core_reset();
        rst = 1;
        repeat (40) @(negedge clk);
        check(eg_we == 0 && !hr_we && !fa_free_valid && !fb_free_valid, "output during the reset");
        for (int p = 0; p < 12; p = p + 1) begin
            want_head[p] = want_tail[p];
            fifo_used[p] = 0;
            got_open[p] = 0;
            enabled[p] = 0;
        end
        for (int t = 0; t < 128; t = t + 1) begin
            tag_frame[0][t] = -1;
            tag_frame[1][t] = -1;
        end
        for (int s = 0; s < 48; s = s + 1)
            slot_used[s] = 0;
        slot_baseline = 0;
        for (int c = 0; c < 32; c = c + 1)
            subscribe[c] = 0;
        rst = 0;
    endtask

    // keep a live frame going on each port that has finished its copy
    bit     mix_run = 0;
    integer mix_len [0:11];
    integer mix_state [0:11];

    task automatic mix_dispatches();
        integer p, pick, turn;
        for (p = 0; p < 12; p = p + 1)
            mix_state[p] = 0;
        turn = 0;
        while (mix_run) begin
            pick = -1;
            for (p = 0; p < 12; p = p + 1) begin
                if (mix_state[p] == 1 && dut.busy[p])
                    mix_state[p] = 2;
                if (mix_state[p] == 2 && !dut.busy[p])
                    mix_state[p] = 0;
            end
            for (p = 0; p < 12 && pick < 0; p = p + 1)
                if (mix_state[(turn + p) % 12] == 0 && !dut.busy[(turn + p) % 12] && dut.queue_empty[(turn + p) % 12])
                    pick = (turn + p) % 12;
            if (pick >= 0) begin
                mix_state[pick] = 1;
                turn = pick + 1;
                send_frame(0, mix_len[pick], 12 + pick, 0, 0);
            end else
                @(negedge clk);
        end
    endtask

    integer n, p, f, count_before, slow_before, dropped, tags;
    integer waited;
    integer held_list [0:47], host_list [0:3];
    integer held_count, host_sent, mix_from, window, hold_f, host_f;
    reg [31:0] value;
    bit answered;

    initial begin
        for (p = 0; p < 12; p = p + 1)
            enabled[p] = 0;
        repeat (20) @(negedge clk);
        rst = 0;
        repeat (20) @(negedge clk);

        // subscription and output ports read back
        case_begin("registers");
        set_channel(3, 12'b1000_0010_0101, 32'h1234_5678);
        set_channel(31, 12'hFFF, 32'hAAAA_5555);
        rb_read(16'h0100 + 32 * 3 + 11, value, answered);
        check(answered && value == 12'b1000_0010_0101, $sformatf("CH_SUBSCRIBE of channel 3 is 0x%h", value));
        check(answered && read_cycles <= 2, $sformatf("CH_SUBSCRIBE answered after %0d cycles", read_cycles));
        rb_read(16'h0100 + 32 * 31 + 12, value, answered);
        check(answered && value == 32'hAAAA_5555, $sformatf("CH_OUT_PORTS of channel 31 is 0x%h", value));
        check(answered && read_cycles <= 2, $sformatf("CH_OUT_PORTS answered after %0d cycles", read_cycles));
        rb_read(16'h0100 + 32 * 3 + 10, value, answered);
        check(!answered, "CH_RETRY answered by the replicator");
        rb_read(16'h0800, value, answered);
        check(!answered, "PORT_CTRL answered by the replicator");
        for (p = 0; p < 12; p = p + 1)
            set_port(p, 1, 16);
        case_end();

        // direct copies to the subscribed ports, in order, rewritten
        case_begin("fanout");
        set_channel(3, 12'b1000_0010_0101, 32'h1234_5678);
        set_channel(4, 12'b0000_0000_0010, 32'h0F0F_F0F0);
        for (n = 0; n < 30; n = n + 1) begin
            send_frame(n % 2, (n == 0) ? 60 : (n == 1) ? 1514 : 60 + ($urandom % 500), (n % 5 == 4) ? 4 : 3, 0, 0);
            repeat (150) @(negedge clk);
        end
        settle("fanout", 20000);
        check(received[0] >= 24 && received[1] >= 6, $sformatf("ports 0 and 1 got %0d and %0d frames", received[0], received[1]));
        check(stat_count[{`ST_GRP_PORT, 5'd0, 4'd0}] >= 24, "port 0 frame copied events");
        check(start_checks >= 30, $sformatf("only %0d idle-port starts timed", start_checks));
        case_end();

        // a disabled port and a dropped dispatch get nothing
        case_begin("disabled_and_drop");
        set_port(2, 0, 16);
        for (n = 0; n < 10; n = n + 1) begin
            send_frame(n % 2, 100 + n, 3, n % 3 == 0, 0);
            repeat (100) @(negedge clk);
        end
        count_before = received[2];
        settle("disabled port", 20000);
        check_eq(received[2], count_before, "frames to the disabled port");
        set_port(2, 1, 16);
        case_end();

        // a slow port lags: hold copies, then lag drops beyond PORT_LAG_LIMIT
        case_begin("lagging_port");
        set_port(5, 1, 4);
        set_channel(6, 12'b0000_0010_0001, 32'h5555_6666);
        drain_period[5] = 400;
        count_before = received[0];
        slow_before = received[5];
        // Frames leave one port-time apart, so port 0 keeps up at line rate.
        for (n = 0; n < 30; n = n + 1) begin
            send_frame(n % 2, 200 + 10 * n, 6, 0, 12'b0000_0010_0000);
            repeat (16 * (200 + 10 * n + 15) / 16 + 40) @(negedge clk);
        end
        repeat (200) @(negedge clk);
        drain_period[5] = 16;
        settle("lagging port", 30000);
        dropped = stat_count[{`ST_GRP_PORT, 5'd5, 4'd1}] + stat_count[{`ST_GRP_PORT, 5'd5, 4'd2}];
        check_eq(received[0] - count_before, 30, "frames to the fast port");
        check_eq(received[5] - slow_before + dropped, 30, "frames to the slow port plus its drops");
        check(dropped > 0, "no lag or slot drop counted for the slow port");
        check(stat_count[{`ST_GRP_PORT, 5'd5, 4'd5}] > 0, "no copy through a hold slot counted");
        check(slots_taken > 0, "no hold slot taken");
        set_port(5, 1, 16);
        case_end();

        // released frames keep 96 words free, and a live frame behind them goes straight in
        case_begin("release_reserve");
        set_channel(8, 12'b0000_0000_0001, 32'h7777_8888);
        drain_period[0] = 64;
        count_before = stat_count[{`ST_GRP_PORT, 5'd0, 4'd4}];
        // Six frames of 63 words fill 378 of the 416 words a burst may take,
        // so the queue empties and the live frame finds port 0 ready.
        for (n = 0; n < 6; n = n + 1) begin
            new_frame(n % 2, 1000, 8, f);
            frame_addr[f] = (next_addr[n % 2] + 512 - (1000 + 15) / 16) % 512;
            hold_frame(f);
            held_list[n] = f;
        end
        repeat (2000) @(negedge clk);
        for (n = 0; n < 6; n = n + 1)
            release_frame(held_list[n]);
        repeat (1500) @(negedge clk);
        send_frame(0, 1000, 8, 0, 0);
        repeat (600) @(negedge clk);
        check_eq(stat_count[{`ST_GRP_PORT, 5'd0, 4'd4}] - count_before, 1, "direct copies to port 0 behind the burst");
        drain_period[0] = 16;
        settle("release reserve", 60000);
        check(reserve_checks >= 6, $sformatf("only %0d released frames checked for the reserve", reserve_checks));
        case_end();

        // host frames: copied while the FIFO is online, freed and counted when not
        case_begin("host_copies");
        host_seen.delete();
        count_before = stat_count[{`ST_GRP_FEED, 5'd0, 4'd6}] + stat_count[{`ST_GRP_FEED, 5'd1, 4'd6}]
                     + stat_count[{`ST_GRP_GLOB, 5'd0, 4'd1}];
        send_host(0, 300, host_list[0]);
        send_host(1, 60, host_list[1]);
        repeat (500) @(negedge clk);
        hr_online = 0;
        send_host(0, 200, host_list[2]);
        repeat (200) @(negedge clk);
        hr_online = 1;
        settle("host copies", 5000);
        check_eq(host_seen.size(), 2, "host frames copied");
        if (host_seen.size() >= 2) begin
            check(host_seen[0] == $sformatf("%0d %08h", 300, host_hash_of(host_list[0])), {"first host frame ", host_seen[0]});
            check(host_seen[1] == $sformatf("%0d %08h", 60, host_hash_of(host_list[1])), {"second host frame ", host_seen[1]});
        end
        check_eq(stat_count[{`ST_GRP_FEED, 5'd0, 4'd6}] + stat_count[{`ST_GRP_FEED, 5'd1, 4'd6}]
                 + stat_count[{`ST_GRP_GLOB, 5'd0, 4'd1}] - count_before, 1, "host frames counted as dropped");
        case_end();

        // A tracker hold enters its empty FIFO in the cycle before a hold
        // copy of a lagging frame starts. The start must take the tracker
        // hold, whose request reaches the start through a bypass.
        case_begin("hold_push_meets_start");
        set_channel(9, 12'b0000_0000_0001, 32'h2468_ACE0);
        meets = 0;
        for (n = 0; n < 6; n = n + 1) begin
            send_frame(0, 1500, 9, 0, 0);
            send_frame(1, 200 + n, 9, 0, 0);
            new_frame(1, 300 + n, 9, f);
            frame_addr[f] = (next_addr[1] + 512 - (300 + n + 15) / 16) % 512;
            repeat (n) @(negedge clk);
            hold_frame(f);
            repeat (400) @(negedge clk);
            release_frame(f);
            settle("hold push meets start", 20000);
        end
        check(meets > 0, "no tracker hold met a hold start");
        $display("INFO %0d ns: hold_push_meets_start: %0d pushes met a hold start", $time, meets);
        case_end();

        // Every stream waits: eleven ports with 32-word frames, one with
        // 4-word frames, both hold copy streams and the host copy. Every port
        // shows idle, so each live start asks for a priority turn and the
        // tokens run out.
        case_begin("worst_mix");
        for (p = 0; p < 12; p = p + 1) begin
            set_channel(12 + p, 12'd1 << p, 32'h2000_0000 + p);
            mix_len[p] = (p == 11) ? 60 : 500;
        end
        set_channel(24, 12'b0000_0000_0001, 32'h3333_4444);
        force_idle = 1;
        host_seen.delete();
        held_count = 0;
        host_sent = 0;
        mix_run = 1;
        fork
            mix_dispatches();
            begin
                repeat (500) @(negedge clk);
                measure_begin();
                mix_from = cycle;
                repeat (4000) @(negedge clk);
                window = cycle - mix_from;
                measure_report("worst mix", 0, 14);
                mix_run = 0;
            end
            while (mix_run) begin
                if (dut.hold_fifo_t_empty && held_count < 40) begin
                    new_frame(1, 500, 24, hold_f);
                    held_list[held_count] = hold_f;
                    hold_frame(hold_f);
                    held_count = held_count + 1;
                    repeat (20) @(negedge clk);
                end else
                    @(negedge clk);
            end
            while (mix_run) begin
                if (!(dut.hb_valid && (dut.hn_valid || !dut.host_free)) && !dut.dq_valid) begin
                    send_host(1, 500, host_f);
                    host_sent = host_sent + 1;
                end else
                    @(negedge clk);
            end
        join
        force_idle = 0;
        $display("INFO %0d ns: worst mix: %0d priority turns in %0d cycles, fewest tokens %0d, %0d holds, %0d host frames",
                 $time, prio_turns, window, tokens_low, held_count, host_sent);
        check(prio_turns <= 4 + (window + 39) / 40, $sformatf("%0d priority turns in %0d cycles", prio_turns, window));
        check(tokens_low == 0 && prio_turns >= window / 40 - 4, "priority turns did not reach the token rate");
        for (n = 0; n < 15; n = n + 1) begin
            check(waiting_of[n] > window / 2, $sformatf("stream %0d waited only %0d cycles", n, waiting_of[n]));
            check(words_of[n] * 16 >= waiting_of[n], $sformatf("stream %0d moved %0d words in %0d cycles, under one in 16",
                                                              n, words_of[n], waiting_of[n]));
        end

        // The hold and host streams wait through the whole window, so their
        // words meet the bound with its constant once, 15k >= 19W/20 - 24.
        for (n = 12; n < 15; n = n + 1)
            check(300 * words_of[n] >= 19 * waiting_of[n] - 480,
                  $sformatf("stream %0d moved %0d words in %0d cycles, under the share", n, words_of[n], waiting_of[n]));
        repeat (2000) @(negedge clk);
        for (n = 0; n < held_count; n = n + 1)
            release_frame(held_list[n]);
        settle("worst mix", 60000);
        check_eq(host_seen.size(), host_sent, "host frames copied");
        $display("INFO %0d ns: worst mix: %0d turns checked against the bound, least margin %0d cycles",
                 $time, bound_checks, bound_margin);
        case_end();

        // The host copy keeps its turn under full load: twelve ports and both
        // hold streams busy, host frames of 95 words back to back.
        case_begin("host_turn");
        for (p = 0; p < 12; p = p + 1)
            mix_len[p] = 500;
        host_seen.delete();
        held_count = 0;
        host_sent = 0;
        host_head_worst = 0;
        mix_run = 1;
        fork
            mix_dispatches();
            begin
                repeat (300) @(negedge clk);
                measure_begin();
                mix_from = cycle;
                repeat (6000) @(negedge clk);
                window = cycle - mix_from;
                measure_report("host turn", 12, 14);
                mix_run = 0;
            end
            while (mix_run) begin
                if (dut.hold_fifo_t_empty && held_count < 40) begin
                    new_frame(1, 500, 24, hold_f);
                    held_list[held_count] = hold_f;
                    hold_frame(hold_f);
                    held_count = held_count + 1;
                    repeat (20) @(negedge clk);
                end else
                    @(negedge clk);
            end
            while (mix_run) begin
                if (!(dut.hb_valid && (dut.hn_valid || !dut.host_free)) && !dut.dq_valid) begin
                    send_host(1, 1514, host_f);
                    host_sent = host_sent + 1;
                end else
                    @(negedge clk);
            end
        join
        $display("INFO %0d ns: host turn: %0d host frames, longest wait at the head %0d cycles",
                 $time, host_sent, host_head_worst);
        check(waiting_of[14] > window * 9 / 10, $sformatf("host copy waited only %0d of %0d cycles", waiting_of[14], window));
        check(words_of[14] * 16 >= waiting_of[14], $sformatf("host copy moved %0d words in %0d cycles, under one in 16",
                                                            words_of[14], waiting_of[14]));
        check(host_head_worst <= 20, $sformatf("host frame waited %0d cycles at the head", host_head_worst));
        repeat (2000) @(negedge clk);
        for (n = 0; n < held_count; n = n + 1)
            release_frame(held_list[n]);
        settle("host turn", 60000);
        check_eq(host_seen.size(), host_sent, "host frames copied");
        case_end();

        // At most two host frames wait: the one being copied and the next.
        // Two more offered behind them are freed at once and counted.
        case_begin("host_two_waiting");
        host_seen.delete();
        host_tags_worst = 0;
        count_before = stat_count[{`ST_GRP_FEED, 5'd1, 4'd6}];
        mix_run = 1;
        fork
            mix_dispatches();
            begin
                repeat (200) @(negedge clk);
                for (n = 0; n < 4; n = n + 1)
                    send_host(1, 1000, host_list[n]);
                repeat (40) @(negedge clk);
                tags = 0;
                for (int t = 0; t < 128; t = t + 1)
                    for (n = 0; n < 4; n = n + 1)
                        if (tag_frame[1][t] == host_list[n])
                            tags = tags + 1;
                check_eq(tags, 2, "host frames holding feed tags after the offers");
                repeat (3000) @(negedge clk);
                mix_run = 0;
            end
        join
        settle("host two waiting", 30000);
        check_eq(host_seen.size(), 2, "host frames copied");
        if (host_seen.size() >= 2) begin
            check(host_seen[0] == $sformatf("%0d %08h", 1000, host_hash_of(host_list[0])), {"first host frame ", host_seen[0]});
            check(host_seen[1] == $sformatf("%0d %08h", 1000, host_hash_of(host_list[1])), {"second host frame ", host_seen[1]});
        end
        check_eq(stat_count[{`ST_GRP_FEED, 5'd1, 4'd6}] - count_before, 2, "host frames counted as dropped");
        check(host_tags_worst <= 2, $sformatf("%0d host frames waited at once", host_tags_worst));
        case_end();

        // a core reset mid-traffic, then a dispatch in the first cycle after it
        case_begin("reset_mid_traffic");
        for (n = 0; n < 5; n = n + 1)
            send_frame(n % 2, 1000, 3, 0, 12'hFFF);
        repeat (40) @(negedge clk);
        core_reset();
        dispatch_now = 1;
        send_frame(0, 100, 3, 0, 0);
        dispatch_now = 0;
        settle("after the reset", 2000);
        for (p = 0; p < 12; p = p + 1)
            set_port(p, 1, 16);
        set_channel(3, 12'b0000_0000_0001, 32'h0102_0304);
        send_frame(1, 300, 3, 0, 0);
        settle("after the reset with settings", 5000);
        case_end();

        // CH_OUT_PORTS written at the edge where the copy bus reads the ports
        // The write is driven while the third word of a frame of channel 9
        // is in stage C, so the unit takes it at the edge that moves the word
        // into B2, where its ports are read, and the frame must carry the new
        // ports.
        case_begin("out_ports_write_at_read");
        set_channel(9, 12'b0000_0000_0011, 32'h1111_2222);
        count_before = received[0] + received[1];
        for (n = 0; n < 4; n = n + 1) begin
            send_frame(n % 2, 200 + 40 * n, 9, 0, 0);
            for (waited = 0; waited < 100 && !(dut.c_valid && dut.c_word == 7'd2 && dut.c_table[45:41] == 5'd9);
                 waited = waited + 1)
                @(negedge clk);
            check(waited < 100, "third word of the frame of channel 9 never reached stage C");
            rb_addr = 16'h0100 + 32 * 9 + 12;
            rb_wdata = 32'h3300_4400 + n;
            rb_we = 1;
            out_ports[9] = rb_wdata;
            @(negedge clk);
            rb_we = 0;
            settle("out_ports_write_at_read", 5000);
        end
        check_eq(received[0] + received[1] - count_before, 8, "frames of channel 9 received");
        case_end();

        `include "hold_race_cases.svh"

        tests_done();
    end

    initial begin
        #50ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
