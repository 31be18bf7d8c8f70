// Tracker pipeline hazard cases
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_tracker_review;

    `include "unit_check.svh"

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg [63:0] tick = 64'd0;
    always @(posedge clk) tick <= rst ? 64'd0 : tick + 64'd1;

    reg  [1:0]        feed_up = 2'b11;
    reg               ev_valid = 1'b0;
    wire              ev_ready;
    reg  [`EV_W-1:0]  ev = {`EV_W{1'b0}};
    reg               slot_avail = 1'b0;
    reg  [5:0]        slot_id = 6'd0;
    wire              slot_take;
    wire              hold_valid, disp_valid, disp_rel, disp_drop, free_valid, free_feed;
    wire [`FH_W-1:0]  hold_fh, disp_fh;
    wire [5:0]        hold_slot;
    wire [4:0]        disp_ch, gap_ch;
    wire [15:0]       disp_arr;
    wire [6:0]        free_tag;
    wire              gap_valid, st_valid, rb_rack;
    wire [1:0]        gap_op;
    wire [63:0]       gap_lo, gap_hi;
    wire [31:0]       sess_flag, rb_rdata;
    wire [`ST_W-1:0]  st_id;
    wire [`ST_AMT_W-1:0] st_amount;
    reg  [15:0]       rb_addr = 16'd0;
    reg  [31:0]       rb_wdata = 32'd0;
    reg               rb_we = 1'b0, rb_re = 1'b0;

    reg               gap_room = 1'b1;

    tracker dut (
        .clk(clk), .rst(rst), .tick(tick), .feed_up(feed_up),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .slot_avail(slot_avail), .slot_id(slot_id), .slot_take(slot_take),
        .hold_valid(hold_valid), .hold_fh(hold_fh), .hold_slot(hold_slot),
        .disp_valid(disp_valid), .disp_fh(disp_fh), .disp_ch(disp_ch),
        .disp_rel(disp_rel), .disp_drop(disp_drop), .disp_arr(disp_arr),
        .free_valid(free_valid), .free_feed(free_feed), .free_tag(free_tag),
        .gap_valid(gap_valid), .gap_op(gap_op), .gap_ch(gap_ch), .gap_lo(gap_lo), .gap_hi(gap_hi),
        .gap_room(gap_room),
        .sess_flag(sess_flag),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    `include "ram_check.svh"

    // ------------------------------------------------------------------
    // Slot pool and replicator
    // ------------------------------------------------------------------

    reg [47:0] slot_busy = 48'd0;
    reg [47:0] slot_done = 48'd0;
    reg [47:0] slot_verdict = 48'd0;

    // Slots that an earlier case left in use are failed there and left out here.
    reg [47:0] slots_left = 48'd0;
    reg [7:0]  slot_owner [0:47];
    reg [2:0]  copy_timer [0:47];
    integer    slot_i;

    initial for (slot_i = 0; slot_i < 48; slot_i = slot_i + 1) copy_timer[slot_i] = 3'd0;

    // offer the lowest free slot
    always @(posedge clk) begin
        if (slot_take) begin
            check(slot_avail && !slot_busy[slot_id], $sformatf("slot %0d taken while not free", slot_id));
            slot_busy[slot_id] = 1'b1;
            slot_done[slot_id] = 1'b0;
            slot_verdict[slot_id] = 1'b0;
        end
        slot_avail <= 1'b0;
        for (slot_i = 47; slot_i >= 0; slot_i = slot_i - 1)
            if (!slot_busy[slot_i]) begin
                slot_avail <= 1'b1;
                slot_id    <= slot_i[5:0];
            end
    end

    // finish hold copies six cycles after the request
    always @(posedge clk) begin
        for (slot_i = 0; slot_i < 48; slot_i = slot_i + 1)
            if (copy_timer[slot_i] != 3'd0) begin
                copy_timer[slot_i] = copy_timer[slot_i] - 3'd1;
                if (copy_timer[slot_i] == 3'd0)
                    slot_done[slot_i] = 1'b1;
            end
        if (hold_valid) begin
            slot_owner[hold_slot] = hold_fh[`FH_ID];
            copy_timer[hold_slot] = 3'd6;
        end
    end

    // free a slot after its copy and its verdict
    always @(posedge clk) begin
        if (disp_valid && (disp_rel || disp_drop)) begin
            check(disp_fh[`FH_SRC] == `SRC_HOLD, "release or drop names a feed buffer");
            check(slot_busy[disp_fh[25:20]], $sformatf("verdict on free slot %0d", disp_fh[25:20]));
            check(!slot_verdict[disp_fh[25:20]], $sformatf("second verdict on slot %0d", disp_fh[25:20]));
            slot_verdict[disp_fh[25:20]] = 1'b1;
        end
        for (slot_i = 0; slot_i < 48; slot_i = slot_i + 1)
            if (slot_busy[slot_i] && slot_done[slot_i] && slot_verdict[slot_i]) begin
                slot_busy[slot_i] = 1'b0;
                slot_verdict[slot_i] = 1'b0;
            end
    end

    // ------------------------------------------------------------------
    // Deliveries, counters and gap operations
    // ------------------------------------------------------------------

    reg [4:0]  tag_ch   [0:127];
    reg [63:0] tag_seq  [0:127];
    reg [15:0] tag_cnt  [0:127];
    reg [6:0]  next_tag = 7'd0;

    reg [63:0] out_next  [0:31];
    reg        out_armed [0:31];
    reg [63:0] deliver_tick [0:31];
    integer    forwarded [0:31];
    integer    released  [0:31];
    integer    retired   [0:31];
    integer    lost_msgs [0:31];
    integer    counted   [0:32*16-1];
    integer    closures  [0:31];
    integer    lost_amount [0:31];
    reg        gap_seen;
    reg [63:0] gap_seen_lo, gap_seen_hi;
    reg [4:0]  gap_seen_ch;
    reg [4:0]  gap_watch_ch;

    // Counter numbers of the channel group
    localparam CNT_DUPLICATE = 1, CNT_STALE = 2, CNT_HELD = 4, CNT_OVERFLOW = 5, CNT_LOST = 6,
               CNT_SESSION = 7, CNT_BY_TIME = 10, CNT_BY_COUNT = 11, CNT_RELEASED = 14, CNT_FREED = 15;

    task automatic deliver(input [4:0] ch, input [63:0] seq, input [15:0] cnt);
        if (out_armed[ch]) begin
            check(seq >= out_next[ch], $sformatf("ch %0d: %0d delivered again (next %0d)", ch, seq, out_next[ch]));
            if (seq > out_next[ch])
                lost_msgs[ch] = lost_msgs[ch] - (seq - out_next[ch]);
        end
        if (cnt != 16'd0)
            out_next[ch] = seq + cnt;
        deliver_tick[ch] = tick;
    endtask

    always @(posedge clk) begin
        if (disp_valid && !disp_drop) begin
            if (disp_rel) begin
                released[disp_ch] = released[disp_ch] + 1;
                deliver(disp_ch, tag_seq[slot_owner[disp_fh[25:20]]], tag_cnt[slot_owner[disp_fh[25:20]]]);
            end else begin
                forwarded[disp_ch] = forwarded[disp_ch] + 1;
                deliver(disp_ch, tag_seq[disp_fh[26:20]], tag_cnt[disp_fh[26:20]]);
            end
        end
        if (disp_valid && disp_drop)
            retired[disp_ch] = retired[disp_ch] + 1;
        if (gap_valid && gap_op == `GAP_OPEN && gap_ch == gap_watch_ch && !gap_seen) begin
            gap_seen    = 1'b1;
            gap_seen_ch = gap_ch;
            gap_seen_lo = gap_lo;
            gap_seen_hi = gap_hi;
        end
        if (st_valid && st_id[10:9] == `ST_GRP_CH && st_id[3:0] == CNT_LOST) begin
            lost_msgs[st_id[8:4]] = lost_msgs[st_id[8:4]] + st_amount;
            lost_amount[st_id[8:4]] = lost_amount[st_id[8:4]] + st_amount;
        end
        if (st_valid && st_id[10:9] == `ST_GRP_CH)
            counted[st_id[8:0]] = counted[st_id[8:0]] + 1;
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_EXPIRE)
            closures[dut.trace_ev[`EV_CH]] = closures[dut.trace_ev[`EV_CH]] + 1;
    end

    function automatic integer count_of(input [4:0] ch, input integer which);
        count_of = counted[ch * 16 + which];
    endfunction

    // ------------------------------------------------------------------
    // Event takes and their spacing
    // ------------------------------------------------------------------

    // Stage A takes one event per cycle. Each take of the watched channel
    // within six cycles of the one before records the pair of kinds and
    // the spacing d (1 is consecutive cycles).
    localparam K_PACKET = 0, K_EXPIRE = 1, K_RELEASE = 2, K_REARM = 3;

    reg [4:0]  watch_ch = 5'd31;
    reg [63:0] last_take = 64'd0;
    integer    last_kind = -1;
    reg [6:0]  pair_d [0:3][0:3];
    reg [6:0]  pair_all [0:3][0:3];
    integer    take_ch, take_kind, pair_i, pair_j;

    task automatic pairs_clear();
        for (pair_i = 0; pair_i < 4; pair_i = pair_i + 1)
            for (pair_j = 0; pair_j < 4; pair_j = pair_j + 1)
                pair_d[pair_i][pair_j] = 7'd0;
        last_kind = -1;
    endtask

    function automatic string kind_name(input integer kind);
        case (kind)
            K_PACKET:  kind_name = "packet";
            K_EXPIRE:  kind_name = "expiry";
            K_RELEASE: kind_name = "probe";
            default:   kind_name = "re-arm";
        endcase
    endfunction

    always @(posedge clk) begin
        take_ch = -1;
        if (!rst && dut.take_ev) begin
            take_ch   = ev[`EV_CH];
            take_kind = K_PACKET;
        end else if (!rst && dut.take_int) begin
            take_ch   = dut.iq_head[4:0];
            take_kind = dut.iq_head[6:5];
        end
        if (take_ch == watch_ch) begin
            if (last_kind >= 0 && tick - last_take <= 64'd6) begin
                pair_d[last_kind][take_kind][tick - last_take] = 1'b1;
                pair_all[last_kind][take_kind][tick - last_take] = 1'b1;
                $display("INFO %0d ns: ch %0d %s %0d cycles behind %s", $time, take_ch,
                         kind_name(take_kind), tick - last_take, kind_name(last_kind));
            end
            last_take = tick;
            last_kind = take_kind;
        end
    end

    task automatic want_pairs(input integer first, input integer second, input [6:0] spacings);
        check((pair_d[first][second] & spacings) == spacings,
              $sformatf("%s behind %s reached at spacings %b of %b", kind_name(second), kind_name(first),
                        pair_d[first][second] & spacings, spacings));
    endtask

    // deepest internal queue, and the longest wait of a descriptor
    integer queue_peak = 0;
    integer wait_worst = 0;

    always @(posedge clk)
        if (!rst && dut.iq_count > queue_peak)
            queue_peak = dut.iq_count;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic idle(input integer cycles);
        repeat (cycles) @(posedge clk);
        #1;
    endtask

    task automatic reg_write(input [15:0] addr, input [31:0] data);
        rb_addr  = addr;
        rb_wdata = data;
        rb_we    = 1'b1;
        @(posedge clk);
        #1;
        rb_we    = 1'b0;
    endtask

    task automatic reg_read(input [15:0] addr, output [31:0] data);
        rb_addr = addr;
        rb_re   = 1'b1;
        @(posedge clk);
        #1;
        rb_re   = 1'b0;
        while (!rb_rack) begin
            @(posedge clk);
            #1;
        end
        data = rb_rdata;
    endtask

    function automatic [15:0] ch_reg(input [4:0] ch, input [4:0] offset);
        ch_reg = 16'h0100 + {6'd0, ch, 5'd0} + {11'd0, offset};
    endfunction

    task automatic read_expect(input [4:0] ch, output [63:0] value);
        reg [31:0] lo, hi;
        reg_read(ch_reg(ch, 15), lo);
        reg_read(ch_reg(ch, 16), hi);
        value = {hi, lo};
    endtask

    task automatic rearm(input [4:0] ch, input [63:0] expect_seq);
        reg_write(ch_reg(ch, 15), expect_seq[31:0]);
        reg_write(ch_reg(ch, 16), expect_seq[63:32]);
        reg_write(ch_reg(ch, 17), 32'd1);
        idle(60);
    endtask

    task automatic arm(input [4:0] ch, input [63:0] expect_seq, input [31:0] time_limit, input [31:0] count_limit);
        reg [63:0] value;
        integer k;
        reg_write(ch_reg(ch, 8), time_limit);
        reg_write(ch_reg(ch, 9), count_limit);
        rearm(ch, expect_seq);
        read_expect(ch, value);
        check_eq(value, expect_seq, $sformatf("ch %0d expected number after re-arm", ch));
        slots_left = slot_busy;
        out_next[ch]  = expect_seq;
        out_armed[ch] = 1'b1;
        lost_msgs[ch] = 0;
        forwarded[ch] = 0;
        released[ch]  = 0;
        retired[ch]   = 0;
        closures[ch]  = 0;
        lost_amount[ch] = 0;
        for (k = 0; k < 16; k = k + 1)
            counted[ch * 16 + k] = 0;
    endtask

    // present one descriptor and wait until it is taken
    reg [63:0] last_accept;
    reg        send_sess_ok = 1'b1;

    task automatic send(input [4:0] ch, input [63:0] seq, input [15:0] cnt, input feed_b, input answer);
        reg [6:0]  tag;
        reg [63:0] presented;
        tag = next_tag;
        next_tag = next_tag + 7'd1;
        tag_ch[tag]  = ch;
        tag_seq[tag] = seq;
        tag_cnt[tag] = cnt;
        ev = {`EV_W{1'b0}};
        ev[`FH_LEN]     = 11'd100;
        ev[`FH_ID]      = tag;
        ev[`FH_SRC]     = feed_b ? `SRC_FEED_B : `SRC_FEED_A;
        ev[`EV_CH]      = ch;
        ev[`EV_SEQ]     = seq;
        ev[`EV_CNT]     = cnt;
        ev[`EV_SESS_OK] = send_sess_ok;
        ev[`EV_ANSWER]  = answer;
        ev[`EV_KIND]    = `EVK_PACKET;
        ev[`EV_ARR]     = tick[15:0];
        ev_valid  = 1'b1;
        presented = tick;
        @(posedge clk);
        while (!ev_ready) @(posedge clk);
        last_accept = tick;
        if (last_accept - presented > wait_worst)
            wait_worst = last_accept - presented;
        #1;
        ev_valid = 1'b0;
    endtask

    // wait, then check that the channel's slots are back and its losses counted
    task automatic check_drained(input [4:0] ch, input string what);
        idle(40);
        check((slot_busy & ~slots_left) == 48'd0, $sformatf("%s: slots still in use 0x%012h", what, slot_busy & ~slots_left));
        check(lost_msgs[ch] == 0, $sformatf("%s: ch %0d skipped %0d messages more than it counted lost",
                                            what, ch, -lost_msgs[ch]));
    endtask

    // check every channel of an expiry burst, the queue peak and the longest
    // descriptor wait, then that each channel drained
    task automatic check_expiry_burst(input integer channels, input [63:0] expected, input by_time);
        reg [63:0] got;
        integer ch;
        for (ch = 0; ch < channels; ch = ch + 1) begin
            read_expect(ch[4:0], got);
            check_eq(got, expected, $sformatf("ch %0d expected number", ch));
            if (by_time)
                check_eq(count_of(ch[4:0], CNT_BY_TIME), 1, $sformatf("ch %0d windows closed by time", ch));
        end
        check(queue_peak < 16, $sformatf("internal queue reached %0d of 16", queue_peak));
        check(wait_worst <= 31, $sformatf("a descriptor waited %0d cycles, %0d ns over the budget's 545 ns",
                                          wait_worst, 8 * wait_worst));
        for (ch = 0; ch < channels; ch = ch + 1)
            check_drained(ch[4:0], $sformatf("expiry burst ch %0d", ch));
    endtask

    // channels closed up to a held packet and not yet released, requests
    // left waiting, and the tick of each release
    reg [31:0] storm_closed = 32'd0;
    reg [63:0] release_tick [0:31];
    integer    storm_peak = 0, probe_req_peak = 0, exp_req_peak = 0, storm_expiries = 0;

    function automatic integer ones(input [31:0] bits);
        integer i;
        ones = 0;
        for (i = 0; i < 32; i = i + 1)
            ones = ones + bits[i];
    endfunction

    always @(posedge clk) begin
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_EXPIRE)
            storm_closed[dut.trace_ev[`EV_CH]] = 1'b1;
        if (disp_valid && disp_rel) begin
            storm_closed[disp_ch] = 1'b0;
            release_tick[disp_ch] = tick;
        end
        if (!rst && dut.take_int && dut.iq_head[6:5] == 2'd1)
            storm_expiries = storm_expiries + 1;
        if (ones(storm_closed) > storm_peak)
            storm_peak = ones(storm_closed);
        if (ones(dut.probe_req) > probe_req_peak)
            probe_req_peak = ones(dut.probe_req);
        if (ones(dut.exp_req | (dut.expired & dut.win_bit)) > exp_req_peak)
            exp_req_peak = ones(dut.exp_req | (dut.expired & dut.win_bit));
    end

    // Hold packet 101 of every channel behind message 100, hold internal
    // events back with gap_room low, write limits that close every window
    // at once, and let go. Each channel must close once, count message 100
    // lost, release 101 and end with E at 102.
    task automatic expiry_storm(input integer channels, input by_count, input integer hold_back,
                                input integer pulses, input integer pulse_open);
        reg [63:0] got, low_tick, rise_tick, bound, last_release;
        integer ch, released_count, never_closed;

        // hold one packet on each channel
        for (ch = 0; ch < channels; ch = ch + 1)
            arm(ch[4:0], 64'd100, 32'd100000, by_count ? 32'd1 : 32'd1000);
        for (ch = 0; ch < channels; ch = ch + 1)
            send(ch[4:0], 64'd101, 16'd1, ch[0], 1'b0);
        idle(20);
        for (ch = 0; ch < channels; ch = ch + 1)
            check_eq(count_of(ch[4:0], CNT_HELD), 1, $sformatf("ch %0d packets held", ch));

        // close every window while internal events are held back
        gap_room = 1'b0;
        low_tick = tick;
        idle(12);
        for (ch = 0; ch < channels; ch = ch + 1) begin
            if (by_count)
                reg_write(ch_reg(ch[4:0], 5'd9), 32'd0);
            reg_write(ch_reg(ch[4:0], 5'd8), by_count ? 32'd40 : 32'd0);
        end
        storm_peak = 0;
        probe_req_peak = 0;
        exp_req_peak = 0;
        storm_expiries = 0;
        queue_peak = 0;
        idle(hold_back);

        // Let a few events through at a time, so that the closures taken
        // post their probes while the queue is full of expiries and the
        // probes wait as requests.
        for (ch = 0; ch < pulses; ch = ch + 1) begin
            gap_room = 1'b1;
            idle(pulse_open);
            gap_room = 1'b0;
            idle(30);
        end

        // let go and allow the bound
        gap_room = 1'b1;
        rise_tick = tick;

        // Each channel needs its closure, at most one expiry that waits for
        // the release, and the probe that releases, and internal events get
        // every other cycle at least (Event order). With 16 queued events
        // ahead and 20 cycles from a take to the dispatch of the probe that
        // it posts, every release is due by 2 * (3 * channels + 16) + 20.
        bound = 2 * (3 * channels + 16) + 20;
        idle(bound + 40);
        $display("INFO %0d ns: expiry storm of %0d (%0s): gap_room low %0d cycles, queue peak %0d, closed and unreleased peak %0d, probe requests peak %0d, expiry requests peak %0d, %0d expiries taken",
                 $time, channels, by_count ? "count" : "time", rise_tick - low_tick, queue_peak, storm_peak,
                 probe_req_peak, exp_req_peak, storm_expiries);

        // check every channel
        last_release = 64'd0;
        released_count = 0;
        never_closed = 0;
        for (ch = 0; ch < channels; ch = ch + 1) begin
            read_expect(ch[4:0], got);
            $display("INFO %0d ns: ch %0d: E %0d, %0d released, %0d lost events of %0d messages, %0d closures, %0d by time, %0d by count, released at %0d",
                     $time, ch, got, released[ch], count_of(ch[4:0], CNT_LOST), lost_amount[ch], closures[ch],
                     count_of(ch[4:0], CNT_BY_TIME), count_of(ch[4:0], CNT_BY_COUNT),
                     released[ch] == 0 ? -1 : $signed(release_tick[ch] - rise_tick));
            check_eq(got, 64'd102, $sformatf("ch %0d expected number", ch));
            check_eq(released[ch], 1, $sformatf("ch %0d held packets released", ch));
            check_eq(count_of(ch[4:0], CNT_LOST), 1, $sformatf("ch %0d lost events", ch));
            check_eq(lost_amount[ch], 1, $sformatf("ch %0d messages lost", ch));
            check_eq(closures[ch], 1, $sformatf("ch %0d closures", ch));
            if (closures[ch] == 0)
                never_closed = never_closed + 1;
            check_eq(count_of(ch[4:0], CNT_BY_TIME), by_count ? 0 : 1, $sformatf("ch %0d windows closed by time", ch));
            check_eq(count_of(ch[4:0], CNT_BY_COUNT), by_count ? 1 : 0, $sformatf("ch %0d windows closed by count", ch));
            if (released[ch] == 1) begin
                check(release_tick[ch] <= rise_tick + bound,
                      $sformatf("ch %0d released %0d cycles after gap_room rose, bound %0d", ch,
                                $signed(release_tick[ch] - rise_tick), bound));
                released_count = released_count + 1;
                if (release_tick[ch] > last_release)
                    last_release = release_tick[ch];
            end
        end
        $display("INFO %0d ns: expiry storm of %0d (%0s): %0d released, %0d closed and not released, %0d never closed, last release %0d cycles after gap_room rose, bound %0d",
                 $time, channels, by_count ? "count" : "time", released_count, ones(storm_closed), never_closed,
                 released_count == 0 ? 0 : $signed(last_release - rise_tick), bound);
        for (ch = 0; ch < channels; ch = ch + 1)
            check_drained(ch[4:0], $sformatf("expiry storm ch %0d", ch));

        // report whether a late release comes at all
        idle(20000);
        never_closed = 0;
        for (ch = 0; ch < channels; ch = ch + 1)
            if (closures[ch] == 0)
                never_closed = never_closed + 1;
        $display("INFO %0d ns: expiry storm of %0d (%0s): 20000 cycles later %0d closed and not released, %0d never closed",
                 $time, channels, by_count ? "count" : "time", ones(storm_closed), never_closed);

        // Re-arm every channel, which is posted ahead of expiries, so that a
        // storm left running cannot reach the next case.
        for (ch = 0; ch < channels; ch = ch + 1)
            reg_write(ch_reg(ch[4:0], 5'd8), 32'd100000);
        for (ch = 0; ch < channels; ch = ch + 1)
            rearm(ch[4:0], 64'd100);
        slots_left = slot_busy;
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    integer d, k, c, fill_at;
    reg [63:0] value, base, first_accept, lowest;
    reg [63:0] chunk;

    initial begin
        for (c = 0; c < 32; c = c + 1) begin
            out_next[c] = 64'd0;
            out_armed[c] = 1'b0;
            forwarded[c] = 0;
            released[c] = 0;
            retired[c] = 0;
            lost_msgs[c] = 0;
            closures[c] = 0;
            lost_amount[c] = 0;
        end
        for (c = 0; c < 32*16; c = c + 1)
            counted[c] = 0;
        pairs_clear();
        for (pair_i = 0; pair_i < 4; pair_i = pair_i + 1)
            for (pair_j = 0; pair_j < 4; pair_j = pair_j + 1)
                pair_all[pair_i][pair_j] = 7'd0;
        gap_seen = 1'b0;
        gap_watch_ch = 5'd31;
        idle(4);
        rst = 1'b0;
        idle(40);

        // A and B copies of an in-sequence packet: forwarded once at every spacing
        watch_ch = 5'd3;
        for (d = 1; d <= 6; d = d + 1) begin
            case_begin($sformatf("ab_copies_forwarded_once_d%0d", d));
            base = 64'd20000 + 100 * d;
            arm(5'd3, base, 32'd100000, 32'd1000);
            pairs_clear();
            send(5'd3, base, 16'd4, 1'b0, 1'b0);
            first_accept = last_accept;
            idle(d - 1);
            send(5'd3, base, 16'd4, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, d, "cycles between the A and B copies");
            idle(20);
            read_expect(5'd3, value);
            check_eq(value, base + 4, "expected number");
            check_eq(forwarded[3], 1, "copies forwarded");
            check_eq(count_of(3, CNT_STALE), 1, "copies dropped as stale");
            want_pairs(K_PACKET, K_PACKET, 7'd1 << d);
            check_drained(5'd3, "ab copies");
            case_end();
        end

        // A and B copies of an out-of-order packet: held once, so a count
        // limit of one message is not passed and nothing is counted lost
        watch_ch = 5'd2;
        for (d = 1; d <= 6; d = d + 1) begin
            case_begin($sformatf("ab_copies_held_once_d%0d", d));
            base = 64'd30000 + 100 * d;
            arm(5'd2, base, 32'd100000, 32'd1);
            pairs_clear();
            send(5'd2, base + 2, 16'd1, 1'b0, 1'b0);
            first_accept = last_accept;
            idle(d - 1);
            send(5'd2, base + 2, 16'd1, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, d, "cycles between the A and B copies");
            idle(20);
            check_eq(count_of(2, CNT_HELD), 1, "copies held");
            check_eq(count_of(2, CNT_DUPLICATE), 1, "copies dropped as duplicates");
            check_eq(count_of(2, CNT_BY_COUNT), 0, "windows closed by count");
            send(5'd2, base, 16'd2, 1'b0, 1'b1);
            idle(30);
            read_expect(5'd2, value);
            check_eq(value, base + 3, "expected number");
            check_eq(released[2], 1, "held packets released");
            check_eq(count_of(2, CNT_LOST), 0, "lost counts");
            want_pairs(K_PACKET, K_PACKET, 7'd1 << d);
            check_drained(5'd2, "ab held copies");
            case_end();
        end

        // A live packet at E taken around the probe that releases the packet
        // before it. The live packet must leave at once, by row 5 if the
        // probe went first, else by a hold and the release behind it.
        watch_ch = 5'd5;
        case_begin("live_packet_around_release");
        pairs_clear();
        for (k = 0; k <= 14; k = k + 1) begin
            base = 64'd40000 + 100 * k;
            arm(5'd5, base, 32'd100000, 32'd1000);
            send(5'd5, base + 2, 16'd1, 1'b0, 1'b0);
            idle(10);
            send(5'd5, base, 16'd2, 1'b1, 1'b0);
            idle(k);
            send(5'd5, base + 3, 16'd1, 1'b0, 1'b0);
            first_accept = last_accept;
            idle(30);
            read_expect(5'd5, value);
            check_eq(value, base + 4, $sformatf("expected number, live packet %0d cycles behind the forward", k + 1));
            check_eq(forwarded[5] + released[5], 3, $sformatf("packets delivered, live packet %0d cycles behind the forward", k + 1));
            check(deliver_tick[5] - first_accept <= 64'd20,
                  $sformatf("live packet left %0d cycles after it was taken", deliver_tick[5] - first_accept));
            check_drained(5'd5, $sformatf("live packet %0d cycles behind the forward", k + 1));
        end
        want_pairs(K_RELEASE, K_PACKET, 7'b111_1110);
        case_end();

        // A packet held while the free of a record that E passed waits in
        // the queue. The free must leave the new record, its range and the
        // window alone.
        watch_ch = 5'd6;
        case_begin("hold_beside_free_of_passed_record");
        pairs_clear();
        for (k = 0; k <= 12; k = k + 1) begin
            base = 64'd50000 + 100 * k;
            arm(5'd6, base, 32'd100000, 32'd1000);
            send(5'd6, base + 3, 16'd1, 1'b0, 1'b0);
            idle(10);
            send(5'd6, base, 16'd5, 1'b1, 1'b0);
            idle(k);
            send(5'd6, base + 7, 16'd1, 1'b0, 1'b0);
            idle(20);
            read_expect(5'd6, value);
            check_eq(value, base + 5, $sformatf("expected number, hold %0d cycles behind the forward", k + 1));
            check_eq(count_of(6, CNT_HELD), 2, "packets held");
            send(5'd6, base + 5, 16'd2, 1'b1, 1'b0);
            idle(30);
            read_expect(5'd6, value);
            check_eq(value, base + 8, $sformatf("expected number after the fill, hold %0d cycles behind the forward", k + 1));
            check_eq(released[6], 1, $sformatf("held packets released, hold %0d cycles behind the forward", k + 1));
            check_eq(count_of(6, CNT_FREED), 1, "passed records freed");
            check_drained(5'd6, $sformatf("hold %0d cycles behind the forward", k + 1));
        end
        want_pairs(K_RELEASE, K_PACKET, 7'b111_1110);
        case_end();

        // window expiry and the answer that fills the gap, in neighbouring cycles
        watch_ch = 5'd4;
        case_begin("expiry_beside_answer");
        pairs_clear();
        for (k = 30; k <= 64; k = k + 1) begin
            base = 64'd100 + 1000 * k;
            arm(5'd4, base, 32'd40, 32'd1000);
            send(5'd4, base + 1, 16'd1, 1'b0, 1'b0);
            idle(k);
            send(5'd4, base, 16'd1, 1'b0, 1'b1);
            idle(100);
            read_expect(5'd4, value);
            check_eq(value, base + 2, $sformatf("expected number, answer %0d cycles behind the hold", k + 1));
            check_eq(count_of(4, CNT_LOST) != 0, closures[4] != 0, "loss counted exactly when the window closed");
            check_drained(5'd4, $sformatf("answer %0d cycles behind the hold", k + 1));
        end
        want_pairs(K_EXPIRE, K_PACKET, 7'b111_1110);
        case_end();

        // An internal event may be taken two cycles behind a packet of its
        // channel, as Event order states. The sweeps above must have reached
        // two and four cycles for a probe and for an expiry.
        case_begin("internal_event_2_and_4_behind_packet");
        check((pair_all[K_PACKET][K_RELEASE] & 7'b001_0100) == 7'b001_0100,
              $sformatf("probe behind packet reached at spacings %b", pair_all[K_PACKET][K_RELEASE]));
        check((pair_all[K_PACKET][K_EXPIRE] & 7'b001_0100) == 7'b001_0100,
              $sformatf("expiry behind packet reached at spacings %b", pair_all[K_PACKET][K_EXPIRE]));
        case_end();

        // a packet of another session beside an in-sequence packet, both orders
        watch_ch = 5'd7;
        for (d = 1; d <= 6; d = d + 1) begin
            case_begin($sformatf("session_change_d%0d", d));
            base = 64'd60000 + 100 * d;
            arm(5'd7, base, 32'd100000, 32'd1000);
            pairs_clear();
            send_sess_ok = 1'b0;
            send(5'd7, base, 16'd3, 1'b0, 1'b0);
            send_sess_ok = 1'b1;
            idle(d - 1);
            send(5'd7, base, 16'd3, 1'b1, 1'b0);
            idle(d - 1);
            send_sess_ok = 1'b0;
            send(5'd7, base + 3, 16'd1, 1'b1, 1'b0);
            send_sess_ok = 1'b1;
            idle(d - 1);
            send(5'd7, base + 3, 16'd1, 1'b0, 1'b0);
            idle(20);
            read_expect(5'd7, value);
            check_eq(value, base + 4, "expected number");
            check_eq(forwarded[7], 2, "packets forwarded");
            check_eq(count_of(7, CNT_SESSION), 2, "session mismatches");
            want_pairs(K_PACKET, K_PACKET, 7'd1 << d);
            check_drained(5'd7, "session change");
            case_end();
        end

        // Expiries of 32 channels on consecutive cycles under a stream of
        // descriptors. No expiry may be lost, and a descriptor may wait no
        // longer than the 255 ns that the latency budget leaves over its 545 ns
        // (31 core cycles), although pad delays take part of that.
        case_begin("expiry_burst_32_channels");
        watch_ch = 5'd31;
        for (c = 0; c < 32; c = c + 1)
            arm(c[4:0], 64'd100, 32'd100, 32'd1000);
        queue_peak = 0;
        wait_worst = 0;
        for (c = 0; c < 32; c = c + 1)
            send(c[4:0], 64'd102, 16'd1, 1'b0, 1'b0);
        idle(60);
        for (k = 0; k < 90; k = k + 1)
            send(5'd31, 64'd50, 16'd1, 1'b1, 1'b0);
        idle(200);
        $display("INFO %0d ns: expiry burst of 32: internal queue peak %0d, longest descriptor wait %0d cycles",
                 $time, queue_peak, wait_worst);
        check_expiry_burst(32, 64'd103, 1'b1);
        case_end();

        // The same with every deadline in one cycle, and the stream on the
        // channels of the burst.
        case_begin("expiry_burst_32_channels_one_cycle");
        for (c = 0; c < 32; c = c + 1)
            arm(c[4:0], 64'd100, 32'd131 - c, 32'd1000);
        queue_peak = 0;
        wait_worst = 0;
        for (c = 0; c < 32; c = c + 1)
            send(c[4:0], 64'd102, 16'd1, 1'b0, 1'b0);
        idle(90);
        for (k = 0; k < 90; k = k + 1)
            send(k % 32, 64'd50, 16'd1, 1'b1, 1'b0);
        idle(200);
        $display("INFO %0d ns: expiry burst of 32 in one cycle: internal queue peak %0d, longest descriptor wait %0d cycles",
                 $time, queue_peak, wait_worst);
        check_expiry_burst(32, 64'd103, 1'b1);
        case_end();

        // the same with 16 channels of three held packets each
        case_begin("expiry_burst_16_channels_3_held");
        for (c = 0; c < 16; c = c + 1)
            arm(c[4:0], 64'd100, 32'd100, 32'd1000);
        queue_peak = 0;
        wait_worst = 0;
        for (c = 0; c < 16; c = c + 1) begin
            send(c[4:0], 64'd102, 16'd1, 1'b0, 1'b0);
            send(c[4:0], 64'd104, 16'd1, 1'b0, 1'b0);
            send(c[4:0], 64'd106, 16'd1, 1'b0, 1'b0);
        end
        idle(40);
        // keep the stream shorter than the 128 tags, which wrap
        for (k = 0; k < 70; k = k + 1)
            send(5'd16, 64'd0, 16'd1, 1'b1, 1'b0);
        idle(300);
        $display("INFO %0d ns: expiry burst of 16 x 3: internal queue peak %0d, longest descriptor wait %0d cycles",
                 $time, queue_peak, wait_worst);
        check_expiry_burst(16, 64'd107, 1'b0);
        case_end();

        // S = 5 + 2^34 beside a held record at 5: row 10, not a duplicate
        case_begin("far_packet_beside_record");
        arm(5'd9, 64'd1, 32'd100000, 32'd1000);
        send(5'd9, 64'd5, 16'd1, 1'b0, 1'b0);
        idle(10);
        gap_seen = 1'b0;
        gap_watch_ch = 5'd9;
        send(5'd9, 64'd5 + 64'h4_0000_0000, 16'd1, 1'b1, 1'b0);
        idle(20);
        check_eq(count_of(9, CNT_DUPLICATE), 0, "duplicates");
        check_eq(count_of(9, CNT_OVERFLOW), 1, "hold overflows");
        check_eq(count_of(9, CNT_HELD), 1, "packets held");
        check(gap_seen && gap_seen_lo == 64'd6 && gap_seen_hi == 64'd6 + 64'h4_0000_0000,
              $sformatf("gap opened up to S + C (seen %0d, %0d..%0d)", gap_seen, gap_seen_lo, gap_seen_hi));
        gap_watch_ch = 5'd31;
        rearm(5'd9, 64'd1);
        check_drained(5'd9, "far packet");
        case_end();

        // Records 10, 15 and 40, then packets 20 and 30. Packet 20 must be
        // released when E reaches it.
        watch_ch = 5'd10;
        for (d = 1; d <= 4; d = d + 1) begin
            case_begin($sformatf("record_rank_below_d%0d", d));
            arm(5'd10, 64'd5, 32'd100000, 32'd1000);
            pairs_clear();
            send(5'd10, 64'd10, 16'd5, 1'b0, 1'b0);
            send(5'd10, 64'd15, 16'd5, 1'b0, 1'b0);
            send(5'd10, 64'd40, 16'd1, 1'b0, 1'b0);
            idle(10);
            send(5'd10, 64'd20, 16'd10, 1'b0, 1'b0);
            idle(d - 1);
            send(5'd10, 64'd30, 16'd10, 1'b1, 1'b0);
            idle(10);
            send(5'd10, 64'd5, 16'd5, 1'b1, 1'b1);
            idle(60);
            read_expect(5'd10, value);
            check_eq(value, 64'd41, "expected number");
            check_eq(released[10], 5, "held packets released");
            check_eq(count_of(10, CNT_LOST), 0, "lost counts");
            want_pairs(K_PACKET, K_PACKET, 7'd1 << d);
            check_drained(5'd10, "record rank");
            case_end();
        end

        // A fill closes the window before its deadline. No expiry may follow,
        // and E never goes back.
        watch_ch = 5'd11;
        for (fill_at = 10; fill_at <= 90; fill_at = fill_at + 40) begin
            case_begin($sformatf("no_expiry_after_fill_%0d", fill_at));
            arm(5'd11, 64'd1000, 32'd100, 32'd1000);
            send(5'd11, 64'd1002, 16'd1, 1'b0, 1'b0);
            idle(fill_at);
            send(5'd11, 64'd1000, 16'd2, 1'b1, 1'b0);
            lowest = 64'd1000;
            for (k = 0; k < 20; k = k + 1) begin
                idle(10);
                read_expect(5'd11, value);
                check(value >= lowest, $sformatf("expected number went back from %0d to %0d", lowest, value));
                lowest = value;
            end
            check_eq(value, 64'd1003, "expected number");
            check_eq(closures[11], 0, "closures");
            check_eq(count_of(11, CNT_BY_TIME), 0, "windows closed by time");
            check_eq(count_of(11, CNT_LOST), 0, "lost counts");
            check_drained(5'd11, "no expiry after fill");
            case_end();
        end

        // the same with a heartbeat that announced the end of the gap
        case_begin("no_expiry_after_announced_fill");
        arm(5'd11, 64'd2000, 32'd100, 32'd1000);
        send(5'd11, 64'd2004, 16'd0, 1'b0, 1'b0);
        idle(50);
        send(5'd11, 64'd2000, 16'd4, 1'b1, 1'b0);
        lowest = 64'd2000;
        for (k = 0; k < 20; k = k + 1) begin
            idle(10);
            read_expect(5'd11, value);
            check(value >= lowest, $sformatf("expected number went back from %0d to %0d", lowest, value));
            lowest = value;
        end
        check_eq(value, 64'd2004, "expected number");
        check_eq(closures[11], 0, "closures");
        check_eq(count_of(11, CNT_LOST), 0, "lost counts");
        check_drained(5'd11, "no expiry after announced fill");
        case_end();

        // Closures of 32 windows at a time limit of zero while internal
        // events are held back and let through three cycles in 33 eight
        // times, then the same on 24 channels at a count limit of zero.
        case_begin("release_probes_under_expiry_storm");
        expiry_storm(32, 1'b0, 400, 8, 3);
        case_end();

        case_begin("release_probes_under_expiry_storm_count");
        expiry_storm(24, 1'b1, 400, 8, 3);
        case_end();

        tests_done();
    end

    // time-out
    initial begin
        #3000000;
        $display("CASE timeout FAIL");
        $display("DONE 0 cases, 1 failed");
        $finish(1);
    end

endmodule
