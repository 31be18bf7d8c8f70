// Tracker development testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_tracker;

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

    tracker dut (
        .clk(clk), .rst(rst), .tick(tick), .feed_up(feed_up),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .slot_avail(slot_avail), .slot_id(slot_id), .slot_take(slot_take),
        .hold_valid(hold_valid), .hold_fh(hold_fh), .hold_slot(hold_slot),
        .disp_valid(disp_valid), .disp_fh(disp_fh), .disp_ch(disp_ch),
        .disp_rel(disp_rel), .disp_drop(disp_drop), .disp_arr(disp_arr),
        .free_valid(free_valid), .free_feed(free_feed), .free_tag(free_tag),
        .gap_valid(gap_valid), .gap_op(gap_op), .gap_ch(gap_ch), .gap_lo(gap_lo), .gap_hi(gap_hi),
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
    reg [7:0]  slot_owner [0:47];
    integer    slot_i;

    // offer the lowest free slot, never the one taken last cycle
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

    // hold copies finish six cycles after the request
    reg [2:0] copy_timer [0:47];
    initial for (slot_i = 0; slot_i < 48; slot_i = slot_i + 1) copy_timer[slot_i] = 3'd0;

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

    // verdicts on held slots, then the slot is freed after its copy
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
    // Packets by tag, and what reaches the subscribers
    // ------------------------------------------------------------------

    reg [4:0]  tag_ch   [0:127];
    reg [63:0] tag_seq  [0:127];
    reg [15:0] tag_cnt  [0:127];
    reg [6:0]  next_tag = 7'd0;

    reg [63:0] out_next [0:31];
    reg        out_armed [0:31];
    integer    forwarded [0:31];
    integer    released  [0:31];
    integer    retired   [0:31];
    integer    lost_msgs [0:31];
    integer    counted   [0:32*16-1];
    reg        gap_seen;
    reg [31:0] sess_flag_seen = 32'd0;
    reg [1:0]  gap_seen_op;
    reg [63:0] gap_seen_lo, gap_seen_hi;
    reg [4:0]  gap_seen_ch;

    task automatic deliver(input [4:0] ch, input [63:0] seq, input [15:0] cnt);
        if (out_armed[ch]) begin
            check(seq >= out_next[ch], $sformatf("ch %0d: %0d delivered again (next %0d)", ch, seq, out_next[ch]));
            // The loss of a closure leaves through the statistics queue and
            // may follow the release behind it, so a jump is settled when
            // the case drains.
            if (seq > out_next[ch])
                lost_msgs[ch] = lost_msgs[ch] - (seq - out_next[ch]);
        end
        if (cnt != 16'd0)
            out_next[ch] = seq + cnt;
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
        if (gap_valid && gap_op == `GAP_OPEN && !gap_seen) begin
            gap_seen    = 1'b1;
            gap_seen_op = gap_op;
            gap_seen_ch = gap_ch;
            gap_seen_lo = gap_lo;
            gap_seen_hi = gap_hi;
        end
        sess_flag_seen = sess_flag_seen | sess_flag;
        if (st_valid && st_id[3:0] == 4'd6)
            lost_msgs[st_id[8:4]] = lost_msgs[st_id[8:4]] + st_amount;
        if (st_valid && st_id[10:9] == `ST_GRP_CH)
            counted[st_id[8:0]] = counted[st_id[8:0]] + 1;
    end

    // Every descriptor is decided a fixed number of cycles after it is
    // taken, whatever came before it, because the pipeline never stalls.
    localparam DECIDE_CYCLES = 5;
    reg [63:0] accept_tick [0:127];
    reg [63:0] last_accept;
    reg        send_sess_ok = 1'b1;

    always @(posedge clk) begin
        if (ev_valid && ev_ready) begin
            accept_tick[ev[`FH_ID]] = tick;
            last_accept = tick;
        end
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_PACKET)
            check(dut.trace_tick - accept_tick[dut.trace_ev[`FH_ID]] == DECIDE_CYCLES,
                  $sformatf("ch %0d seq %0d decided %0d cycles after it was taken", dut.trace_ev[`EV_CH],
                            dut.trace_ev[`EV_SEQ], dut.trace_tick - accept_tick[dut.trace_ev[`FH_ID]]));
    end

    // decision ticks of a re-arm's first discard and of one chosen packet
    reg [63:0] discard_tick, probe_tick;
    reg [6:0]  probe_tag;
    always @(posedge clk) begin
        if (disp_valid && disp_drop && disp_ch == 5'd9 && discard_tick == 64'd0 &&
            tag_seq[slot_owner[disp_fh[25:20]]] == 64'd1005)
            discard_tick = tick - 64'd1;
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_PACKET && dut.trace_ev[`FH_ID] == probe_tag)
            probe_tick = dut.trace_tick;
    end

    // decision ticks of closures, answers and holds, from the trace wires
    reg [63:0] closure_tick, answer_tick, hold_tick, first_closure_tick, forward_tick;
    always @(posedge clk) begin
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_EXPIRE)
            closure_tick = dut.trace_tick;
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_EXPIRE && first_closure_tick == 64'd0)
            first_closure_tick = dut.trace_tick;
        if (dut.trace_valid && dut.trace_ev[`EV_KIND] == `EVK_PACKET && dut.trace_ev[`EV_ANSWER])
            answer_tick = dut.trace_tick;
        if (slot_take)
            hold_tick = tick;
        if (disp_valid && !disp_rel && !disp_drop)
            forward_tick = tick - 64'd1;
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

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

    task automatic arm(input [4:0] ch, input [63:0] expect_seq, input [31:0] time_limit, input [31:0] count_limit);
        reg [31:0] word;
        reg_write(ch_reg(ch, 8), time_limit);
        reg_write(ch_reg(ch, 9), count_limit);
        reg_write(ch_reg(ch, 15), expect_seq[31:0]);
        reg_write(ch_reg(ch, 16), expect_seq[63:32]);
        reg_write(ch_reg(ch, 17), 32'd1);
        idle(12);
        reg_read(ch_reg(ch, 15), word);
        check_eq(word, expect_seq[31:0], $sformatf("ch %0d expected number after re-arm", ch));
        out_next[ch]  = expect_seq;
        out_armed[ch] = 1'b1;
        lost_msgs[ch] = 0;
        forwarded[ch] = 0;
        released[ch]  = 0;
        retired[ch]   = 0;
    endtask

    // present one descriptor and wait until it is taken
    // longest wait of a descriptor, in cycles
    reg [63:0] wait_worst = 64'd0;

    // posts of W kept as requests, and probes posted from them
    integer posts_kept = 0, probes_picked = 0;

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
        ev_valid = 1'b1;
        presented = tick;
        @(posedge clk);
        while (!ev_ready) @(posedge clk);
        if (tick - presented > wait_worst)
            wait_worst = tick - presented;
        #1;
        ev_valid = 1'b0;
    endtask

    // stimulus changes one time step after the rising edge
    task automatic idle(input integer cycles);
        repeat (cycles) @(posedge clk);
        #1;
    endtask

    task automatic read_expect(input [4:0] ch, output [63:0] value);
        reg [31:0] lo, hi;
        reg_read(ch_reg(ch, 15), lo);
        reg_read(ch_reg(ch, 16), hi);
        value = {hi, lo};
    endtask

    task automatic check_drained(input string what);
        integer ch;
        idle(40);
        check(slot_busy == 48'd0, $sformatf("%s: slots still in use 0x%012h", what, slot_busy));
        for (ch = 0; ch < 32; ch = ch + 1)
            if (out_armed[ch])
                check(lost_msgs[ch] >= 0, $sformatf("%s: ch %0d jumped %0d messages more than it counted lost",
                                                    what, ch, -lost_msgs[ch]));
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    integer spacing, offset, c, limit;
    reg [63:0] value, base, first_accept;
    integer    held_before, dup_before;
    reg [63:0] closure_delay [0:2];
    reg [63:0] write_tick, due;

    // reads in the table sweep after a core reset
    integer    sweep_phase, sweep_order, sweep_cycle, sweep_read;
    reg [31:0] sweep_word;
    string     sweep_name;
    reg [35:0] sweep_seen  [0:5];
    reg [35:0] sweep_stale [0:5];

    // A time limit written in one cycle is compared from the seventh cycle
    // after it.
    localparam LIMIT_CYCLES = 7;

    initial begin
        for (c = 0; c < 32; c = c + 1) begin
            out_next[c] = 64'd0;
            out_armed[c] = 1'b0;
            forwarded[c] = 0;
            released[c] = 0;
            retired[c] = 0;
            lost_msgs[c] = 0;
        end
        for (c = 0; c < 32*16; c = c + 1)
            counted[c] = 0;
        gap_seen = 1'b0;
        idle(4);
        rst = 1'b0;

        // the tracker writes its channel table for 32 cycles after reset
        check(!ev_ready, "descriptor refused right after reset");
        idle(40);

        // R1: A and B copies of one packet at every spacing
        for (spacing = 0; spacing <= 5; spacing = spacing + 1) begin
            case_begin($sformatf("r1_ab_spacing_%0d", spacing));
            base = 64'd5000 + 100 * spacing;
            arm(5'd3, base, 32'd1000, 32'd1000);
            send(5'd3, base, 16'd4, 1'b0, 1'b0);
            first_accept = last_accept;
            idle(spacing);
            send(5'd3, base, 16'd4, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, spacing + 1, "cycles between the A and B copies");
            idle(spacing);
            send(5'd3, base + 4, 16'd2, 1'b0, 1'b0);
            check_eq(last_accept - first_accept, 2 * spacing + 2, "cycles to the next packet");
            idle(20);
            read_expect(5'd3, value);
            check_eq(value, base + 6, "expected number");
            check_eq(forwarded[3], 2, "forwarded packets");
            check_drained("r1 spacing");
            case_end();
        end

        // R1: held copy released while the live copy arrives at every spacing
        for (spacing = 0; spacing <= 5; spacing = spacing + 1) begin
            case_begin($sformatf("r1_release_vs_live_%0d", spacing));
            base = 64'd9000 + 100 * spacing;
            arm(5'd5, base, 32'd1000, 32'd1000);
            send(5'd5, base + 4, 16'd2, 1'b0, 1'b0);
            idle(4);
            send(5'd5, base, 16'd4, 1'b0, 1'b1);
            first_accept = last_accept;
            idle(spacing);
            send(5'd5, base + 4, 16'd2, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, spacing + 1, "cycles between the answer and the live copy");
            idle(20);
            read_expect(5'd5, value);
            check_eq(value, base + 6, "expected number");
            check_eq(forwarded[5] + released[5], 2, "packets delivered");
            check_drained("r1 release");
            case_end();
        end

        // R1: a packet of another session and the next one at every spacing
        for (spacing = 0; spacing <= 5; spacing = spacing + 1) begin
            case_begin($sformatf("r1_session_%0d", spacing));
            base = 64'd7000 + 100 * spacing;
            arm(5'd6, base, 32'd1000, 32'd1000);
            send_sess_ok = 1'b0;
            send(5'd6, base, 16'd3, 1'b0, 1'b0);
            send_sess_ok = 1'b1;
            first_accept = last_accept;
            idle(spacing);
            send(5'd6, base, 16'd3, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, spacing + 1, "cycles between the two sessions");
            idle(spacing);
            send(5'd6, base + 3, 16'd1, 1'b0, 1'b0);
            idle(20);
            read_expect(5'd6, value);
            check_eq(value, base + 4, "expected number");
            check_eq(forwarded[6], 2, "forwarded packets");
            check_eq(counted[6*16 + 7], spacing + 1, "session mismatches");
            check(sess_flag_seen[6], "session flag raised");
            check_drained("r1 session");
            case_end();
        end

        // R1: a held packet and its other copy at every spacing
        for (spacing = 0; spacing <= 5; spacing = spacing + 1) begin
            case_begin($sformatf("r1_duplicate_%0d", spacing));
            base = 64'd11000 + 100 * spacing;
            arm(5'd2, base, 32'd1000, 32'd1000);
            send(5'd2, base + 2, 16'd1, 1'b0, 1'b0);
            first_accept = last_accept;
            idle(spacing);
            send(5'd2, base + 2, 16'd1, 1'b1, 1'b0);
            check_eq(last_accept - first_accept, spacing + 1, "cycles between the two copies");
            idle(10);
            send(5'd2, base, 16'd2, 1'b1, 1'b0);
            idle(20);
            read_expect(5'd2, value);
            check_eq(value, base + 3, "expected number");
            check_eq(counted[2*16 + 1], spacing + 1, "duplicates");
            check_eq(released[2], 1, "held packets released");
            check_drained("r1 duplicate");
            case_end();
        end

        // R1: a packet held in the cycles around the release of two others
        for (offset = 0; offset <= 12; offset = offset + 1) begin
            case_begin($sformatf("r1_hold_vs_release_%0d", offset));
            base = 64'd13000 + 100 * offset;
            arm(5'd1, base, 32'd1000, 32'd1000);
            send(5'd1, base + 2, 16'd2, 1'b0, 1'b0);
            send(5'd1, base + 4, 16'd1, 1'b0, 1'b0);
            idle(10);
            send(5'd1, base, 16'd2, 1'b1, 1'b1);
            idle(offset);
            send(5'd1, base + 7, 16'd1, 1'b1, 1'b0);
            idle(20);
            send(5'd1, base + 5, 16'd2, 1'b0, 1'b0);
            idle(20);
            read_expect(5'd1, value);
            check_eq(value, base + 8, "expected number");
            check_eq(released[1], 3, "held packets released");
            check_eq(lost_msgs[1], 0, "messages lost");
            check_drained("r1 hold vs release");
            case_end();
        end

        // R1: window closure and an answer in neighbouring cycles
        for (offset = 34; offset <= 56; offset = offset + 1) begin
            case_begin($sformatf("r1_closure_answer_%0d", offset));
            closure_tick = 64'd0;
            answer_tick  = 64'd0;
            base = 64'd100 + 1000 * offset;
            arm(5'd4, base, 32'd40, 32'd1000);
            send(5'd4, base + 1, 16'd1, 1'b0, 1'b0);
            idle(offset);
            send(5'd4, base, 16'd2, 1'b0, 1'b1);
            idle(80);
            $display("INFO closure decided at %0d, answer at %0d", closure_tick, answer_tick);
            read_expect(5'd4, value);
            check_eq(value, base + 2, "expected number");
            check(forwarded[4] + released[4] >= 1, "something delivered");
            check_drained("r1 closure");
            case_end();
        end

        // R8: an answer that spans two held packets
        case_begin("r8_answer_span");
        arm(5'd7, 64'd1000, 32'd100000, 32'd1000);
        send(5'd7, 64'd1005, 16'd8, 1'b0, 1'b0);
        send(5'd7, 64'd1013, 16'd3, 1'b0, 1'b0);
        idle(8);
        send(5'd7, 64'd1000, 16'd13, 1'b0, 1'b1);
        idle(30);
        read_expect(5'd7, value);
        check_eq(value, 64'd1016, "expected number");
        check_eq(retired[7], 1, "held copies freed");
        check_eq(released[7], 1, "held packets released");
        check_drained("r8 span");
        case_end();

        // R8: an answer that ends inside a held packet
        case_begin("r8_answer_straddle");
        arm(5'd8, 64'd1000, 32'd100000, 32'd1000);
        send(5'd8, 64'd1005, 16'd8, 1'b0, 1'b0);
        send(5'd8, 64'd1013, 16'd3, 1'b0, 1'b0);
        idle(8);
        gap_seen = 1'b0;
        send(5'd8, 64'd1000, 16'd9, 1'b0, 1'b1);
        idle(30);
        check(gap_seen && gap_seen_ch == 5'd8 && gap_seen_lo == 64'd1009 && gap_seen_hi == 64'd1013,
              $sformatf("undelivered part reopened (seen %0d, %0d..%0d)", gap_seen, gap_seen_lo, gap_seen_hi));
        send(5'd8, 64'd1009, 16'd4, 1'b0, 1'b1);
        idle(30);
        read_expect(5'd8, value);
        check_eq(value, 64'd1016, "expected number");
        check_eq(retired[8], 1, "straddling copy dropped");
        check_eq(released[8], 1, "held packets released");
        check_drained("r8 straddle");
        case_end();

        // model counterexample: count closure while a stale copy waits
        case_begin("murphi_count_closure");
        arm(5'd9, 64'd1, 32'd200, 32'd1);
        send(5'd9, 64'd2, 16'd1, 1'b0, 1'b0);
        idle(4);
        send(5'd9, 64'd1, 16'd1, 1'b1, 1'b0);
        send(5'd9, 64'd2, 16'd1, 1'b1, 1'b0);
        send(5'd9, 64'd4, 16'd1, 1'b0, 1'b0);
        idle(400);
        read_expect(5'd9, value);
        check_eq(value, 64'd5, "expected number");
        check_drained("count closure");
        case_end();

        // model counterexample: straddling held answer after a closure
        case_begin("murphi_straddle");
        arm(5'd10, 64'd1, 32'd200, 32'd1);
        send(5'd10, 64'd4, 16'd0, 1'b0, 1'b0);
        send(5'd10, 64'd2, 16'd2, 1'b0, 1'b1);
        send(5'd10, 64'd2, 16'd1, 1'b1, 1'b0);
        idle(400);
        read_expect(5'd10, value);
        check_eq(value, 64'd4, "expected number");
        check_drained("straddle");
        case_end();

        // row 9 bound: nothing 2^32 or more above E is held
        case_begin("hold_bound");
        arm(5'd11, 64'd1000, 32'd100000, 32'd1000);
        send(5'd11, 64'd1000 + 64'h1_0000_0000, 16'd1, 1'b0, 1'b0);
        send(5'd11, 64'd999 + 64'h1_0000_0000, 16'd1, 1'b0, 1'b0);
        send(5'd11, 64'd1005 + 64'h4_0000_0000, 16'd1, 1'b0, 1'b0);
        send(5'd11, 64'd1005, 16'd1, 1'b0, 1'b0);
        idle(30);
        check_eq(counted[11*16 + 5], 2, "hold overflows");
        check_eq(counted[11*16 + 4], 2, "packets held");
        check_eq(counted[11*16 + 1], 0, "duplicates");
        arm(5'd11, 64'd1000, 32'd100000, 32'd1000);
        check_drained("hold bound");
        case_end();

        // closure by time at the smallest limits, one cycle apart
        for (limit = 0; limit <= 2; limit = limit + 1) begin
            case_begin($sformatf("time_limit_%0d", limit));
            hold_tick    = 64'd0;
            arm(5'd12, 64'd1, limit, 32'd1000);
            first_closure_tick = 64'd0;
            send(5'd12, 64'd3, 16'd1, 1'b0, 1'b0);
            idle(300);
            read_expect(5'd12, value);
            check_eq(value, 64'd4, "expected number");
            check(first_closure_tick > hold_tick, "window closed by time");
            closure_delay[limit] = first_closure_tick - hold_tick - limit;
            $display("INFO hold at %0d, closure at %0d", hold_tick, first_closure_tick);
            if (limit > 0)
                check_eq(closure_delay[limit], closure_delay[0], "closure delay less the limit");
            check(closure_delay[limit] <= 64'd256, "closure within 256 cycles of the deadline");
            check_drained("time limit");
            case_end();
        end

        // window restarted in the cycles around its old deadline
        for (offset = 20; offset <= 34; offset = offset + 1) begin
            case_begin($sformatf("restart_at_deadline_%0d", offset));
            base = 64'd100 + 1000 * offset;
            arm(5'd14, base, 32'd30, 32'd1000);
            first_closure_tick = 64'd0;
            forward_tick       = 64'd0;
            send(5'd14, base + 2, 16'd1, 1'b0, 1'b0);
            idle(offset);
            send(5'd14, base, 16'd1, 1'b1, 1'b0);
            idle(300);
            read_expect(5'd14, value);
            check_eq(value, base + 3, "expected number");
            $display("INFO hold at %0d, forward at %0d, closure at %0d", hold_tick, forward_tick, first_closure_tick);
            if (forwarded[14] == 1)
                check_eq(first_closure_tick - forward_tick, 64'd30 + closure_delay[0],
                         "closure delay after the restart");
            else
                check(first_closure_tick - hold_tick == 64'd30 + closure_delay[0], "closure before the restart");
            check_drained("restart at deadline");
            case_end();
        end

        // R1: a forward that restarts the window just ahead of its expiry
        for (offset = 35; offset <= 50; offset = offset + 1) begin
            case_begin($sformatf("r1_forward_before_expiry_%0d", offset));
            base = 64'd200 + 1000 * offset;
            arm(5'd15, base, 32'd30, 32'd1000);
            first_closure_tick = 64'd0;
            forward_tick       = 64'd0;
            send(5'd15, base + 2, 16'd1, 1'b0, 1'b0);
            idle(offset);
            send(5'd15, base, 16'd1, 1'b1, 1'b0);
            idle(300);
            read_expect(5'd15, value);
            check_eq(value, base + 3, "expected number");
            $display("INFO hold at %0d, forward at %0d, closure at %0d", hold_tick, forward_tick, first_closure_tick);
            if (forwarded[15] == 1)
                check_eq(first_closure_tick - forward_tick, 64'd30 + closure_delay[0],
                         "closure delay after the restart");
            else
                check(first_closure_tick - hold_tick == 64'd30 + closure_delay[0], "closure before the restart");
            check_drained("forward before expiry");
            case_end();
        end

        // time limit written while a window is open
        for (c = 0; c < 4; c = c + 1) begin
            case ({c})
            0: case_begin("time_limit_lowered");
            1: case_begin("time_limit_raised");
            2: case_begin("time_limit_lowered_then_raised");
            default: case_begin("time_limit_below_elapsed");
            endcase
            base = 64'd500 + 1000 * c;
            arm(5'd22, base, (c == 1) ? 32'd100 : 32'd1000, 32'd1000);
            first_closure_tick = 64'd0;
            send(5'd22, base + 2, 16'd1, 1'b0, 1'b0);
            idle(20);
            write_tick = tick;
            case (c)
            0: begin reg_write(ch_reg(5'd22, 5'd8), 32'd200); due = hold_tick + 200; end
            1: begin reg_write(ch_reg(5'd22, 5'd8), 32'd400); due = hold_tick + 400; end
            2: begin
                reg_write(ch_reg(5'd22, 5'd8), 32'd150);
                idle(40);
                reg_write(ch_reg(5'd22, 5'd8), 32'd500);
                due = hold_tick + 500;
            end
            default: begin
                idle(280);
                write_tick = tick;
                reg_write(ch_reg(5'd22, 5'd8), 32'd50);
                due = write_tick + LIMIT_CYCLES - 1;
            end
            endcase
            idle(700);
            read_expect(5'd22, value);
            check_eq(value, base + 3, "expected number");
            $display("INFO hold at %0d, write at %0d, closure at %0d", hold_tick, write_tick, first_closure_tick);
            check_eq(first_closure_tick - due, closure_delay[0], "closure delay after the due tick");
            check_drained("time limit written");
            case_end();
        end

        // limit lowered in the cycles around the new deadline, where the
        // recomputed deadline is already due, due next or compared later
        for (offset = 0; offset <= 8; offset = offset + 1) begin
            case_begin($sformatf("time_limit_lowered_near_deadline_%0d", offset));
            base = 64'd5000 + 1000 * offset;
            arm(5'd22, base, 32'd1000, 32'd1000);
            first_closure_tick = 64'd0;
            send(5'd22, base + 2, 16'd1, 1'b0, 1'b0);
            idle(8);
            while (tick + LIMIT_CYCLES + 4 < hold_tick + 100 + offset)
                idle(1);
            write_tick = tick;
            reg_write(ch_reg(5'd22, 5'd8), 32'd100);
            idle(400);
            due = (write_tick + LIMIT_CYCLES - 1 > hold_tick + 100) ? write_tick + LIMIT_CYCLES - 1 : hold_tick + 100;
            $display("INFO hold at %0d, write at %0d, closure at %0d", hold_tick, write_tick, first_closure_tick);
            check_eq(first_closure_tick - due, closure_delay[0], "closure delay after the due tick");
            check_drained("time limit near deadline");
            case_end();
        end

        // limit lowered in the cycles around the start of a window, while
        // the restart may still carry the old limit
        for (offset = 0; offset <= 16; offset = offset + 1) begin
            case_begin($sformatf("time_limit_at_window_start_%0d", offset));
            base = 64'd15000 + 1000 * offset;
            arm(5'd22, base, 32'd1000, 32'd1000);
            first_closure_tick = 64'd0;
            fork
                begin
                    idle(offset);
                    write_tick = tick;
                    reg_write(ch_reg(5'd22, 5'd8), 32'd60);
                end
                begin
                    idle(8);
                    send(5'd22, base + 2, 16'd1, 1'b0, 1'b0);
                end
            join
            idle(400);
            due = hold_tick + 60;
            $display("INFO hold at %0d, write at %0d, closure at %0d", hold_tick, write_tick, first_closure_tick);
            check_eq(first_closure_tick - due, closure_delay[0], "closure delay after the due tick");
            check_drained("time limit at window start");
            case_end();
        end

        // R1: a copy of a held packet in the cycles around its discard by a
        // re-arm, which is the one drop of a record above E
        for (offset = 0; offset <= 16; offset = offset + 1) begin
            case_begin($sformatf("r1_rearm_discard_%0d", offset));
            arm(5'd9, 64'd1000, 32'd100000, 32'd1000);
            send(5'd9, 64'd1005, 16'd1, 1'b0, 1'b0);
            send(5'd9, 64'd1007, 16'd1, 1'b0, 1'b0);
            idle(10);
            discard_tick = 64'd0;
            probe_tick   = 64'd0;
            held_before  = counted[9*16 + 4];
            dup_before   = counted[9*16 + 1];
            reg_write(ch_reg(5'd9, 5'd17), 32'd1);
            idle(offset);
            probe_tag = next_tag;
            send(5'd9, 64'd1005, 16'd1, 1'b1, 1'b0);
            idle(60);
            $display("INFO discard at %0d, copy decided at %0d", discard_tick, probe_tick);
            check(discard_tick != 64'd0 && probe_tick != 64'd0, "discard and copy decided");
            if (probe_tick > discard_tick) begin
                check_eq(counted[9*16 + 1] - dup_before, 0, "duplicates after the discard");
                check_eq(counted[9*16 + 4] - held_before, 1, "copy held after the discard");
            end else begin
                check_eq(counted[9*16 + 1] - dup_before, 1, "duplicates before the discard");
            end
            reg_write(ch_reg(5'd9, 5'd17), 32'd1);
            idle(40);
            read_expect(5'd9, value);
            check_eq(value, 64'd1000, "expected number");
            check_drained("rearm discard");
            case_end();
        end

        // five packets held out of order, then released in order
        case_begin("hold_order");
        arm(5'd13, 64'd100, 32'd100000, 32'd1000);
        send(5'd13, 64'd106, 16'd2, 1'b0, 1'b0);
        send(5'd13, 64'd102, 16'd2, 1'b0, 1'b0);
        send(5'd13, 64'd110, 16'd1, 1'b0, 1'b0);
        send(5'd13, 64'd104, 16'd2, 1'b1, 1'b0);
        send(5'd13, 64'd108, 16'd2, 1'b1, 1'b0);
        idle(10);
        send(5'd13, 64'd100, 16'd2, 1'b0, 1'b1);
        idle(60);
        read_expect(5'd13, value);
        check_eq(value, 64'd111, "expected number");
        check_eq(released[13], 5, "held packets released");
        check_eq(lost_msgs[13], 0, "messages lost");
        check_drained("hold order");
        case_end();

        // Twenty forwards of a channel with six held packets post twenty
        // probes of one channel, which are taken no closer than three cycles
        // apart, so the queue fills and later probes wait as requests.
        case_begin("probe_chain_wait");
        arm(5'd17, 64'd100, 32'd100000, 32'd1000);
        arm(5'd18, 64'd100, 32'd100000, 32'd1000);
        for (offset = 0; offset < 6; offset = offset + 1)
            send(5'd17, 64'd120 + offset, 16'd1, 1'b0, 1'b0);
        idle(10);
        wait_worst = 64'd0;
        posts_kept = 0;
        probes_picked = 0;
        for (offset = 0; offset < 20; offset = offset + 1)
            send(5'd17, 64'd100 + offset, 16'd1, 1'b1, 1'b0);
        for (offset = 0; offset < 60; offset = offset + 1)
            send(5'd18, 64'd50, 16'd1, 1'b0, 1'b0);
        idle(150);
        $display("INFO %0d ns: probe chain: longest descriptor wait %0d cycles, %0d posts kept, %0d probes picked",
                 $time, wait_worst, posts_kept, probes_picked);
        read_expect(5'd17, value);
        check_eq(value, 64'd126, "expected number");
        check_eq(released[17], 6, "held packets released");
        check(wait_worst <= 64'd1, $sformatf("a descriptor waited %0d cycles behind internal events", wait_worst));
        check(posts_kept > 0 && probes_picked > 0,
              $sformatf("probe requests not reached (%0d kept, %0d picked)", posts_kept, probes_picked));
        check_drained("probe chain");
        case_end();

        // Reads of CH_EXPECT_LO of two channels before their CH_EXPECT_HI
        // reads. Each channel keeps its own high half.
        case_begin("expect_hi_per_channel");
        arm(5'd20, 64'h0000_0001_0000_0005, 32'd100000, 32'd1000);
        arm(5'd21, 64'h0000_0003_0000_0007, 32'd100000, 32'd1000);
        begin : expect_reads
            reg [31:0] lo20, lo21, hi20, hi21;
            reg_read(ch_reg(5'd20, 15), lo20);
            reg_read(ch_reg(5'd21, 15), lo21);
            reg_read(ch_reg(5'd20, 16), hi20);
            reg_read(ch_reg(5'd21, 16), hi21);
            check_eq({hi20, lo20}, 64'h0000_0001_0000_0005, "ch 20 expected number, LO reads of two channels first");
            check_eq({hi21, lo21}, 64'h0000_0003_0000_0007, "ch 21 expected number, LO reads of two channels first");
        end
        case_end();

        // sixteen windows expire under a steady stream of descriptors
        case_begin("queue_full");
        for (c = 0; c < 16; c = c + 1)
            arm(c[4:0], 64'd100, 32'd60, 32'd1000);
        arm(5'd16, 64'd100, 32'd100000, 32'd1000);
        for (c = 0; c < 16; c = c + 1)
            send(c[4:0], 64'd102, 16'd1, 1'b0, 1'b0);
        // keep the stream shorter than the 128 tags, which wrap
        for (offset = 0; offset < 100; offset = offset + 1)
            send(5'd16, 64'd50, 16'd1, 1'b0, 1'b0);
        idle(100);
        for (c = 0; c < 16; c = c + 1) begin
            read_expect(c[4:0], value);
            check_eq(value, 64'd103, $sformatf("ch %0d expected number", c));
        end
        check_drained("queue full");
        case_end();

        // Register reads and writes of a channel while W writes its state
        // in almost every cycle. The block RAM checks compare every answer
        // with the state as written up to the cycle of the read.
        case_begin("registers_during_forwards");
        base = 64'h0000_0002_0000_1000;
        arm(5'd22, base, 32'd100000, 32'd1000);
        fork
            for (offset = 0; offset < 60; offset = offset + 1)
                send(5'd22, base + offset, 16'd1, offset[0], 1'b0);
            begin : bus_accesses
                reg [31:0] lo, hi, word;
                integer n;
                for (n = 0; n < 6; n = n + 1) begin
                    reg_read(ch_reg(5'd22, 15), lo);
                    reg_read(ch_reg(5'd22, 16), hi);
                    check(hi == base[63:32] && lo >= base[31:0] && lo <= base[31:0] + 60,
                          $sformatf("expected number 0x%08h_%08h read during forwards", hi, lo));
                    reg_write(ch_reg(5'd22, 9), 32'd1000 + n);
                    reg_read(ch_reg(5'd22, 9), word);
                    check_eq(word, 32'd1000 + n, "count limit read back");
                    reg_write(ch_reg(5'd22, 8), 32'd100000 + n);
                    reg_read(ch_reg(5'd22, 8), word);
                    check_eq(word, 32'd100000 + n, "time limit read back");
                    reg_read(ch_reg(5'd22, 18), word);
                    check_eq(word[13:8], 6'd0, "held packets during forwards");
                end
            end
        join
        idle(20);
        read_expect(5'd22, value);
        check_eq(value, base + 60, "expected number after the forwards");
        check(mirror_writes_seen > 0, "no register read met a write of W");
        check(threshold_writes_seen > 0, "no threshold write met the read of B");
        check_drained("registers during forwards");
        case_end();

        // Reads of CH_EXPECT_LO, CH_EXPECT_HI and CH_STATE of two channels
        // with a held packet, taken in every cycle of the table sweep that
        // follows a core reset. The bus waits three cycles for each answer,
        // so 18 resets, in three phases of six read orders, place each of
        // the six reads in each of the cycles 0 to 35 after the reset.
        case_begin("channel_reads_after_core_reset");
        for (sweep_read = 0; sweep_read < 6; sweep_read = sweep_read + 1) begin
            sweep_seen[sweep_read]  = 36'd0;
            sweep_stale[sweep_read] = 36'd0;
        end
        for (sweep_phase = 0; sweep_phase < 3; sweep_phase = sweep_phase + 1)
            for (sweep_order = 0; sweep_order < 6; sweep_order = sweep_order + 1) begin
                // hold a packet on channels 31 and 30
                arm(5'd31, 64'h0000_0001_0000_1000, 32'd100000, 32'd1000);
                arm(5'd30, 64'h0000_0002_0000_2000, 32'd100000, 32'd1000);
                send(5'd31, 64'h0000_0001_0000_1002, 16'd1, 1'b0, 1'b0);
                send(5'd30, 64'h0000_0002_0000_2003, 16'd2, 1'b1, 1'b0);
                idle(20);
                for (c = 30; c <= 31; c = c + 1) begin
                    read_expect(c[4:0], value);
                    check_eq(value, c == 31 ? 64'h0000_0001_0000_1000 : 64'h0000_0002_0000_2000,
                             $sformatf("ch %0d expected number before the reset", c));
                    reg_read(ch_reg(c[4:0], 18), sweep_word);
                    check_eq({sweep_word[13:8], sweep_word[0]}, 7'b000001_1,
                             $sformatf("ch %0d held packets and window before the reset", c));
                end

                // reset the core for its shortest time, which also empties the slots
                rst = 1'b1;
                idle(320);
                slot_busy    = 48'd0;
                slot_done    = 48'd0;
                slot_verdict = 48'd0;
                for (c = 0; c < 48; c = c + 1)
                    copy_timer[c] = 3'd0;
                rst = 1'b0;

                // read from cycle sweep_phase on, one read every three cycles
                idle(sweep_phase);
                for (sweep_cycle = sweep_phase; sweep_cycle < 36; sweep_cycle = sweep_cycle + 3) begin
                    sweep_read = (sweep_cycle / 3 + sweep_order) % 6;
                    c = sweep_read < 3 ? 31 : 30;
                    check_eq(tick, sweep_cycle, "cycle of the read after the reset");
                    reg_read(ch_reg(c[4:0], sweep_read % 3 == 0 ? 5'd15 : sweep_read % 3 == 1 ? 5'd16 : 5'd18),
                             sweep_word);
                    sweep_seen[sweep_read][sweep_cycle] = 1'b1;
                    if (sweep_word !== (sweep_read % 3 == 0 ? 32'd1 : 32'd0))
                        sweep_stale[sweep_read][sweep_cycle] = 1'b1;
                    sweep_name = sweep_read % 3 == 0 ? "CH_EXPECT_LO" : sweep_read % 3 == 1 ? "CH_EXPECT_HI" : "CH_STATE";
                    check_eq(sweep_word, sweep_read % 3 == 0 ? 32'd1 : 32'd0,
                             $sformatf("ch %0d %0s read in cycle %0d after the reset", c, sweep_name, sweep_cycle));
                end
                idle(10);
            end

        // report the cycles of wrong answers, and check that every read met every cycle
        for (sweep_read = 0; sweep_read < 6; sweep_read = sweep_read + 1) begin
            $display("INFO %0d ns: ch %0d register %0d after a core reset: wrong in cycles %b (35 to 0)", $time,
                     sweep_read < 3 ? 31 : 30, sweep_read % 3 == 0 ? 15 : sweep_read % 3 == 1 ? 16 : 18,
                     sweep_stale[sweep_read]);
            check_eq(sweep_seen[sweep_read], {36{1'b1}},
                     $sformatf("cycles reached by read %0d after the reset", sweep_read));
        end
        case_end();

        tests_done();
    end

    // count posts of W kept as requests, and probes posted from them
    always @(posedge clk) begin
        if (!rst && dut.w_post && !dut.post_room)
            posts_kept = posts_kept + 1;
        if (!rst && dut.post_probe)
            probes_picked = probes_picked + 1;
    end

    // Neither queue may take an entry while full.
    always @(posedge clk) begin
        if (!rst && dut.iq_push && !dut.take_int && dut.iq_count >= 5'd16)
            check(1'b0, $sformatf("internal queue overflow at %0d ns", $time));
        if (!rst && dut.st_count > 6'd32)
            check(1'b0, $sformatf("statistics queue overflow at %0d ns", $time));
    end

    // time-out
    initial begin
        #2000000;
        $display("CASE timeout FAIL");
        $display("DONE 0 cases, 1 failed");
        $finish(1);
    end

endmodule
