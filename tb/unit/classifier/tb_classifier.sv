// Classifier testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_classifier;

    `include "unit_check.svh"

    reg clk = 0;
    reg rst = 1;

    always #4 clk = ~clk;

    reg                  da_valid = 0, db_valid = 0;
    wire                 da_ready, db_ready;
    reg  [`DESC_W-1:0]   da = 0, db = 0;
    wire                 ev_valid;
    reg                  ev_ready = 1;
    wire [`EV_W-1:0]     ev;
    wire                 host_valid;
    reg                  host_ready = 1;
    wire [`FH_W-1:0]     host_fh;
    wire [15:0]          host_arr;
    wire                 st_valid;
    wire [`ST_W-1:0]     st_id;
    wire [`ST_AMT_W-1:0] st_amount;
    reg  [15:0]          rb_addr = 0;
    reg  [31:0]          rb_wdata = 0;
    reg                  rb_we = 0, rb_re = 0;
    wire [31:0]          rb_rdata;
    wire                 rb_rack;

    classifier dut (
        .clk(clk), .rst(rst),
        .da_valid(da_valid), .da_ready(da_ready), .da(da),
        .db_valid(db_valid), .db_ready(db_ready), .db(db),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
        .host_valid(host_valid), .host_ready(host_ready), .host_fh(host_fh), .host_arr(host_arr),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // channel settings mirrored from the register writes
    reg        enable     [0:31];
    reg [31:0] key_ip     [0:31];
    reg [31:0] key_ports  [0:31];
    reg [31:0] fields     [0:31];
    reg [31:0] sfield     [0:31];
    reg [79:0] session    [0:31];
    reg [31:0] local_ip;

    task automatic reset_model();
        integer c;
        for (c = 0; c < 32; c = c + 1) begin
            enable[c] = 0;
            key_ip[c] = 0;
            key_ports[c] = 0;
            fields[c] = 32'h0212080A;
            sfield[c] = 32'hFFFF0A00;
            session[c] = 0;
        end
        local_ip = 0;
    endtask

    initial reset_model();

    // register bus
    `include "register_bus.svh"

    function automatic [15:0] channel_reg(input integer ch, input integer offset);
        channel_reg = 16'h0100 + 32 * ch + offset;
    endfunction

    task automatic set_channel(input integer ch, input bit on, input [31:0] ip, input [31:0] ports,
                               input [31:0] field_value, input [31:0] sfield_value, input [79:0] name);
        rb_write(channel_reg(ch, 0), {31'd0, on});
        rb_write(channel_reg(ch, 1), ip);
        rb_write(channel_reg(ch, 2), ports);
        rb_write(channel_reg(ch, 3), field_value);
        rb_write(channel_reg(ch, 4), sfield_value);
        rb_write(channel_reg(ch, 5), name[31:0]);
        rb_write(channel_reg(ch, 6), name[63:32]);
        rb_write(channel_reg(ch, 7), {16'd0, name[79:64]});
        enable[ch] = on;
        key_ip[ch] = ip;
        key_ports[ch] = ports;
        fields[ch] = field_value;
        sfield[ch] = sfield_value;
        session[ch] = name;
    endtask

    // big-endian field of the payload window
    function automatic [63:0] field(input [255:0] payload, input integer offset, input integer width);
        integer k;
        field = 0;
        for (k = 0; k < width; k = k + 1)
            field = (field << 8) | ((offset + k < 32) ? payload[8*(offset + k) +: 8] : 8'd0);
    endfunction

    // expected result of one descriptor: 0 nothing, 1 event, 2 host
    task automatic classify(input [`DESC_W-1:0] desc, input bit feed, output integer result, output [`EV_W-1:0] event_word);
        integer c, hit, answer, width, offset;
        reg [255:0] payload;
        reg [31:0]  fh;
        reg [63:0]  seq, cnt, end_value;
        bit         sess_ok, eos;
        payload = desc[`DESC_PAYLOAD];
        fh = 0;
        fh[`FH_LEN] = desc[`DESC_LEN];
        fh[`FH_ADDR] = desc[`DESC_ADDR];
        fh[`FH_ID] = desc[`DESC_TAG];
        fh[`FH_SRC] = feed;
        event_word = 0;
        if (desc[`DESC_KIND] == `KIND_HOST) begin
            result = 2;
            return;
        end
        if (desc[`DESC_KIND] != `KIND_UDP) begin
            result = 0;
            return;
        end
        hit = -1;
        answer = 0;
        for (c = 0; c < 32 && hit < 0; c = c + 1) begin
            if (enable[c] && desc[`DESC_DST_IP] == key_ip[c] && desc[`DESC_DPORT] == key_ports[c][15:0]) begin
                hit = c;
                answer = 0;
            end else if (enable[c] && desc[`DESC_DST_IP] == local_ip && desc[`DESC_DPORT] == key_ports[c][31:16]) begin
                hit = c;
                answer = 1;
            end
        end
        if (hit < 0) begin
            result = 2;
            return;
        end
        seq = field(payload, fields[hit][4:0], fields[hit][11:8]);
        cnt = field(payload, fields[hit][20:16], fields[hit][25:24]);
        end_value = sfield[hit][31:16];
        eos = cnt == end_value;
        offset = sfield[hit][4:0];
        width = sfield[hit][11:8];
        sess_ok = 1;
        for (c = 0; c < width; c = c + 1)
            if (((offset + c < 32) ? payload[8*(offset + c) +: 8] : 8'd0) != session[hit][8*c +: 8])
                sess_ok = 0;
        event_word[`EV_FH] = fh;
        event_word[`EV_CH] = hit;
        event_word[`EV_SEQ] = seq;
        event_word[`EV_CNT] = eos ? 16'd0 : cnt[15:0];
        event_word[`EV_EOS] = eos;
        event_word[`EV_SESS_OK] = sess_ok;
        event_word[`EV_ANSWER] = answer;
        event_word[`EV_KIND] = `EVK_PACKET;
        event_word[`EV_ARR] = desc[`DESC_ARR];
        result = 1;
    endtask

    // expected outputs per feed, in arrival order
    logic [`EV_W-1:0] want_ev_a [$], want_ev_b [$];
    logic [47:0]      want_host_a [$], want_host_b [$];
    integer           unmatched_a = 0, unmatched_b = 0;
    integer           events_seen = 0, hosts_seen = 0;

    // a descriptor is taken on a rising edge with valid and ready
    always @(posedge clk) begin
        logic [`EV_W-1:0] word;
        integer result;
        if (!rst && da_valid && da_ready) begin
            classify(da, 0, result, word);
            if (result == 1) want_ev_a.push_back(word);
            if (result == 2) want_host_a.push_back({da[`DESC_ARR], host_handle(da, 0)});
            if (result == 2 && da[`DESC_KIND] == `KIND_UDP) unmatched_a = unmatched_a + 1;
        end
        if (!rst && db_valid && db_ready) begin
            classify(db, 1, result, word);
            if (result == 1) want_ev_b.push_back(word);
            if (result == 2) want_host_b.push_back({db[`DESC_ARR], host_handle(db, 1)});
            if (result == 2 && db[`DESC_KIND] == `KIND_UDP) unmatched_b = unmatched_b + 1;
        end
    end

    function automatic [31:0] host_handle(input [`DESC_W-1:0] desc, input bit feed);
        host_handle = 0;
        host_handle[`FH_LEN] = desc[`DESC_LEN];
        host_handle[`FH_ADDR] = desc[`DESC_ADDR];
        host_handle[`FH_ID] = desc[`DESC_TAG];
        host_handle[`FH_SRC] = feed;
    endfunction

    // compare every event and host frame with the head of its feed's queue
    integer unmatched_counted [0:1];
    initial begin
        unmatched_counted[0] = 0;
        unmatched_counted[1] = 0;
    end

    always @(posedge clk) begin
        logic [`EV_W-1:0] want;
        logic [47:0] want_host;
        if (!rst && ev_valid && ev_ready) begin
            events_seen = events_seen + 1;
            if (ev[27] == 0) begin
                check(want_ev_a.size() > 0, "event from feed A not expected");
                if (want_ev_a.size() > 0) begin
                    want = want_ev_a.pop_front();
                    check_eq(ev, want, "event from feed A");
                end
            end else begin
                check(want_ev_b.size() > 0, "event from feed B not expected");
                if (want_ev_b.size() > 0) begin
                    want = want_ev_b.pop_front();
                    check_eq(ev, want, "event from feed B");
                end
            end
        end
        if (!rst && host_valid && host_ready) begin
            hosts_seen = hosts_seen + 1;
            if (host_fh[27] == 0) begin
                check(want_host_a.size() > 0, "host frame from feed A not expected");
                if (want_host_a.size() > 0) begin
                    want_host = want_host_a.pop_front();
                    check_eq({host_arr, host_fh}, want_host, "host frame from feed A");
                end
            end else begin
                check(want_host_b.size() > 0, "host frame from feed B not expected");
                if (want_host_b.size() > 0) begin
                    want_host = want_host_b.pop_front();
                    check_eq({host_arr, host_fh}, want_host, "host frame from feed B");
                end
            end
        end
        if (!rst && st_valid && st_id == {`ST_GRP_FEED, 4'd0, 1'b0, 4'd10})
            unmatched_counted[0] = unmatched_counted[0] + 1;
        if (!rst && st_valid && st_id == {`ST_GRP_FEED, 4'd0, 1'b1, 4'd10})
            unmatched_counted[1] = unmatched_counted[1] + 1;
    end

    // valid and data hold while a transfer waits
    reg               ev_wait = 0, host_wait = 0;
    reg [`EV_W-1:0]   ev_held;
    reg [`FH_W+15:0]  host_held;

    always @(posedge clk) begin
        if (!rst && case_name != "") begin
            if (ev_wait)
                check(ev_valid && ev == ev_held, "event changed while it waited");
            if (host_wait)
                check(host_valid && {host_arr, host_fh} == host_held, "host frame changed while it waited");
        end
        ev_wait <= !rst && ev_valid && !ev_ready;
        ev_held <= ev;
        host_wait <= !rst && host_valid && !host_ready;
        host_held <= {host_arr, host_fh};
    end

    // no descriptor taken and no output while in reset, from its second cycle
    reg rst_q = 1;

    always @(posedge clk) begin
        rst_q <= rst;
        if (rst && rst_q && case_name != "")
            check(!da_ready && !db_ready && !ev_valid && !host_valid && !st_valid, "port active during the reset");
    end

    // ready as seen on the last rising edge, so a held descriptor moves on once taken
    reg da_ready_q = 0, db_ready_q = 0;
    always @(posedge clk) begin
        da_ready_q <= da_ready;
        db_ready_q <= db_ready;
    end

    // random descriptor aimed at a key, at nothing, or of another kind
    integer tag_a = 0, tag_b = 0;

    function automatic [`DESC_W-1:0] make_desc(input bit feed);
        reg [`DESC_W-1:0] desc;
        reg [255:0] payload;
        integer c, pick, k;
        desc = 0;
        for (k = 0; k < 8; k = k + 1)
            payload[32*k +: 32] = $urandom;
        c = $urandom % 32;
        pick = $urandom % 100;
        desc[`DESC_KIND] = `KIND_UDP;
        if (pick < 50) begin
            desc[`DESC_DST_IP] = key_ip[c];
            desc[`DESC_DPORT] = key_ports[c][15:0];
        end else if (pick < 65) begin
            desc[`DESC_DST_IP] = local_ip;
            desc[`DESC_DPORT] = key_ports[c][31:16];
        end else if (pick < 75) begin
            desc[`DESC_DST_IP] = key_ip[c];
            desc[`DESC_DPORT] = key_ports[c][15:0] ^ 16'h0100;
        end else if (pick < 85) begin
            desc[`DESC_KIND] = `KIND_HOST;
            desc[`DESC_DST_IP] = key_ip[c];
            desc[`DESC_DPORT] = key_ports[c][15:0];
        end else begin
            desc[`DESC_KIND] = 2 + ($urandom % 4);
            desc[`DESC_DST_IP] = key_ip[c];
            desc[`DESC_DPORT] = key_ports[c][15:0];
        end

        // the channel's session most of the time, End of Session now and then
        if (($urandom % 100) < 80)
            for (k = 0; k < sfield[c][11:8]; k = k + 1)
                if (sfield[c][4:0] + k < 32)
                    payload[8*(sfield[c][4:0] + k) +: 8] = session[c][8*k +: 8];
        if (($urandom % 100) < 10 && fields[c][25:24] == 2 && fields[c][20:16] < 31)
            {payload[8*fields[c][20:16] +: 8], payload[8*(fields[c][20:16] + 1) +: 8]} = sfield[c][31:16];
        desc[`DESC_PAYLOAD] = payload;
        desc[`DESC_TAG] = feed ? tag_b : tag_a;
        desc[`DESC_ADDR] = $urandom;
        desc[`DESC_LEN] = 60 + ($urandom % 1455);
        desc[`DESC_ARR] = $urandom;
        make_desc = desc;
    endfunction

    // drive one feed with a number of descriptors and a valid rate
    task automatic drive(input bit feed, input integer count, input integer rate);
        integer n;
        n = 0;
        while (n < count && !rst) begin
            @(negedge clk);
            if (feed == 0) begin
                if (!da_valid || da_ready_q) begin
                    da_valid = ($urandom % 100) < rate;
                    if (da_valid) begin
                        da = make_desc(0);
                        tag_a = (tag_a + 1) % 128;
                        n = n + 1;
                    end
                end
            end else begin
                if (!db_valid || db_ready_q) begin
                    db_valid = ($urandom % 100) < rate;
                    if (db_valid) begin
                        db = make_desc(1);
                        tag_b = (tag_b + 1) % 128;
                        n = n + 1;
                    end
                end
            end
        end
        @(negedge clk);
        while ((feed == 0 ? da_valid && !da_ready_q : db_valid && !db_ready_q) && !rst)
            @(negedge clk);
        if (feed == 0) da_valid = 0; else db_valid = 0;
    endtask

    task automatic settle_and_check(input string what);
        integer n;
        for (n = 0; n < 400 && (want_ev_a.size() + want_ev_b.size() + want_host_a.size() + want_host_b.size()) != 0; n = n + 1)
            @(negedge clk);
        check_eq(want_ev_a.size() + want_ev_b.size(), 0, {what, ": events never delivered"});
        check_eq(want_host_a.size() + want_host_b.size(), 0, {what, ": host frames never delivered"});
        repeat (10) @(negedge clk);
        check_eq(unmatched_counted[0], unmatched_a, {what, ": unmatched UDP counted for feed A"});
        check_eq(unmatched_counted[1], unmatched_b, {what, ": unmatched UDP counted for feed B"});
    endtask

    // offer one UDP descriptor on feed A and wait for its outcome
    task automatic offer_udp_a(input [31:0] ip, input [15:0] port, input string what);
        da = make_desc(0);
        da[`DESC_KIND] = `KIND_UDP;
        da[`DESC_DST_IP] = ip;
        da[`DESC_DPORT] = port;
        da[`DESC_TAG] = tag_a;
        tag_a = (tag_a + 1) % 128;
        da_valid = 1;
        @(negedge clk);
        while (!da_ready_q)
            @(negedge clk);
        da_valid = 0;
        settle_and_check(what);
    endtask

    task automatic configure();
        integer c;
        reg [79:0] name;
        for (c = 0; c < 32; c = c + 1) begin
            name = {$urandom, $urandom, $urandom};
            if (c == 7)
                set_channel(c, 1, 32'hEF000000 + c, {16'd40000 + c[15:0], 16'd30000 + c[15:0]},
                            {6'd0, 2'd1, 3'd0, 5'd28, 4'd0, 4'd4, 3'd0, 5'd2}, {16'h00FF, 4'd0, 4'd2, 3'd0, 5'd0}, name);
            else if (c == 9)
                set_channel(c, 1, 32'hEF000000 + c, {16'd40000 + c[15:0], 16'd30000 + c[15:0]},
                            {6'd0, 2'd2, 3'd0, 5'd30, 4'd0, 4'd1, 3'd0, 5'd31}, {16'hABCD, 4'd0, 4'd6, 3'd0, 5'd20}, name);
            else if (c == 12)
                set_channel(c, 1, 32'hEF000000 + 5, {16'd40000 + c[15:0], 16'd30005}, 32'h0212080A, 32'hFFFF0A00, name);
            else
                set_channel(c, (c % 8) != 3, 32'hEF000000 + c, {16'd40000 + c[15:0], 16'd30000 + c[15:0]},
                            32'h0212080A, 32'hFFFF0A00, name);
        end
        local_ip = 32'h0A000001;
        rb_write(16'h0012, local_ip);
        repeat (100) @(negedge clk);
    endtask

    // a field layout of its own for every channel, each inside the 32-byte window
    task automatic vary_fields();
        integer c, seq_width, cnt_width, session_width;
        reg [31:0] field_value, sfield_value;
        for (c = 0; c < 32; c = c + 1) begin
            seq_width = 1 + c % 8;
            cnt_width = 1 + c % 2;
            session_width = 1 + c % 10;
            field_value = 0;
            field_value[4:0] = (3 * c) % (33 - seq_width);
            field_value[11:8] = seq_width;
            field_value[20:16] = (5 * c + 7) % (33 - cnt_width);
            field_value[25:24] = cnt_width;
            sfield_value = 0;
            sfield_value[4:0] = (7 * c) % (33 - session_width);
            sfield_value[11:8] = session_width;
            sfield_value[31:16] = $urandom;
            rb_write(channel_reg(c, 3), field_value);
            rb_write(channel_reg(c, 4), sfield_value);
            fields[c] = field_value;
            sfield[c] = sfield_value;
        end
        repeat (10) @(negedge clk);
    endtask

    // cycle count, feed turn and the cycles of takes and events in the pair case
    integer cycle = 0;
    bit     next_b = 0, turn_b;
    integer offer_cycle;
    integer take_cycles [$], event_cycles [$];
    bit     event_feeds [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst)
            next_b <= 0;
        else if (da_valid && da_ready)
            next_b <= 1;
        else if (db_valid && db_ready)
            next_b <= 0;
        if (case_name == "same_cycle_pair" && !rst) begin
            if ((da_valid || db_valid) && offer_cycle < 0)
                offer_cycle = cycle;
            if ((da_valid && da_ready) || (db_valid && db_ready))
                take_cycles.push_back(cycle);
            if (ev_valid && ev_ready) begin
                event_cycles.push_back(cycle);
                event_feeds.push_back(ev[27]);
            end
        end
    end

    integer n, trial, first_event, second_event;
    integer waited, events_before;
    reg [3:0] waits_seen;
    reg [31:0] value;
    bit answered;

    initial begin
        repeat (400) @(negedge clk);
        rst = 0;
        repeat (10) @(negedge clk);

        // reset values and read-back of the registers the classifier answers
        case_begin("registers");
        rb_read(channel_reg(4, 3), value, answered);
        check(answered && value == 32'h0212080A, $sformatf("CH_FIELDS reset value 0x%08h", value));
        rb_read(channel_reg(4, 4), value, answered);
        check(answered && value == 32'hFFFF0A00, $sformatf("CH_SESSION_FIELD reset value 0x%08h", value));
        configure();
        for (n = 0; n < 8; n = n + 1) begin
            rb_read(channel_reg(9, n), value, answered);
            check(answered, $sformatf("channel 9 offset %0d not answered", n));
            case (n)
                0: check_eq(value, enable[9], "CH_CTRL");
                1: check_eq(value, key_ip[9], "CH_DST_IP");
                2: check_eq(value, key_ports[9], "CH_UDP_PORTS");
                3: check_eq(value, fields[9], "CH_FIELDS");
                4: check_eq(value, sfield[9], "CH_SESSION_FIELD");
                5: check_eq(value, session[9][31:0], "CH_SESSION_0");
                6: check_eq(value, session[9][63:32], "CH_SESSION_1");
                7: check_eq(value, session[9][79:64], "CH_SESSION_2");
            endcase
        end
        rb_read(channel_reg(9, 8), value, answered);
        check(!answered, "CH_TIME_LIMIT answered by the classifier");
        rb_read(16'h0012, value, answered);
        check(!answered, "LOCAL_IP answered by the classifier");
        case_end();

        // keys, first match, extraction and the host path, one feed at a time
        case_begin("single_feed");
        drive(0, 300, 100);
        drive(1, 300, 60);
        settle_and_check("single feed");
        check(events_seen > 200 && hosts_seen > 100, $sformatf("%0d events and %0d host frames", events_seen, hosts_seen));
        case_end();

        // both feeds at once with back-pressure on both outputs
        case_begin("both_feeds_backpressure");
        fork
            drive(0, 400, 90);
            drive(1, 400, 90);
            begin
                for (n = 0; n < 3000; n = n + 1) begin
                    @(negedge clk);
                    ev_ready = ($urandom % 100) < 60;
                    host_ready = ($urandom % 100) < 40;
                end
                ev_ready = 1;
                host_ready = 1;
            end
        join
        settle_and_check("both feeds");
        case_end();

        // Outputs held back for several slots at a time, so that every stage waits
        // full while the slots run on and then moves with the channel it holds.
        case_begin("long_stall");
        vary_fields();
        fork
            drive(0, 80, 100);
            drive(1, 80, 100);
            begin
                for (n = 0; n < 12; n = n + 1) begin
                    ev_ready = n % 2;
                    host_ready = (n % 4) >= 2;
                    repeat (13 + 9 * (n % 5)) @(negedge clk);
                end
                ev_ready = 1;
                host_ready = 1;
            end
        join
        settle_and_check("long stall");
        case_end();

        // A and B copies in one cycle: the feed whose turn it is first, the other 4 cycles later
        case_begin("same_cycle_pair");
        // try every position in the four-cycle slot
        waits_seen = 0;
        for (trial = 0; trial < 8; trial = trial + 1) begin
            repeat (20 + trial) @(negedge clk);

            // pass the turn with a lone discarded descriptor on odd trials
            if (trial % 2 == 1) begin
                da = make_desc(0);
                da[`DESC_KIND] = `KIND_FCS;
                da_valid = 1;
                @(negedge clk);
                while (!da_ready_q)
                    @(negedge clk);
                da_valid = 0;
                @(negedge clk);
            end

            take_cycles.delete();
            event_cycles.delete();
            event_feeds.delete();
            turn_b = next_b;
            da = make_desc(0);
            da[`DESC_KIND] = `KIND_UDP;
            da[`DESC_DST_IP] = key_ip[1];
            da[`DESC_DPORT] = key_ports[1][15:0];
            db = da;
            da[`DESC_TAG] = tag_a;
            db[`DESC_TAG] = tag_b;
            tag_a = (tag_a + 1) % 128;
            tag_b = (tag_b + 1) % 128;
            da_valid = 1;
            db_valid = 1;
            offer_cycle = -1;
            first_event = -1;
            second_event = -1;
            for (n = 0; n < 40; n = n + 1) begin
                @(posedge clk);
                #1;
                if (da_valid && da_ready_q) da_valid = 0;
                if (db_valid && db_ready_q) db_valid = 0;
            end
            da_valid = 0;
            db_valid = 0;
            if (event_cycles.size() == 2) begin
                first_event = event_cycles[0];
                second_event = event_cycles[1];
            end
            $display("INFO %0d ns: pair offered in cycle %0d, taken in %0d and %0d, events in %0d and %0d",
                     $time, offer_cycle, take_cycles[0], take_cycles[1], first_event, second_event);
            check_eq(event_cycles.size(), 2, "events of the pair");
            check(second_event == first_event + 4,
                  $sformatf("events of the pair in cycles %0d and %0d, expected 4 apart", first_event, second_event));
            check(event_feeds.size() == 2 && event_feeds[0] == turn_b,
                  $sformatf("first event of the pair from feed %s, expected the feed whose turn it was (%s)",
                            event_feeds.size() > 0 && event_feeds[0] ? "B" : "A", turn_b ? "B" : "A"));
            // An event is registered 13 cycles after the edge that takes its descriptor,
            // so it is first seen at the edge after that.
            check(first_event - offer_cycle - 1 >= 13 && first_event - offer_cycle - 1 <= 16,
                  $sformatf("first event %0d cycles after the pair was offered", first_event - offer_cycle - 1));
            check(take_cycles.size() == 2 && first_event - take_cycles[0] - 1 == 13,
                  $sformatf("first event %0d cycles after its descriptor was taken", first_event - take_cycles[0] - 1));
            check(take_cycles.size() == 2 && second_event - take_cycles[1] - 1 == 13,
                  $sformatf("second event %0d cycles after its descriptor was taken", second_event - take_cycles[1] - 1));
            if (take_cycles.size() == 2 && take_cycles[0] - offer_cycle >= 0 && take_cycles[0] - offer_cycle < 4)
                waits_seen[take_cycles[0] - offer_cycle] = 1;
        end
        check_eq(waits_seen, 4'b1111, "waits for the slot seen in the pair trials");
        settle_and_check("pair");
        case_end();

        // a key written at the edge where the ring reads it
        // The write is driven while the phase holds the channel, so the unit
        // takes it at the edge that loads the channel's key into the ring. A
        // descriptor with the new key then matches after one turn.
        case_begin("key_write_at_ring_read");
        events_before = events_seen;
        for (trial = 0; trial < 4; trial = trial + 1) begin
            n = 20 + trial;
            for (waited = 0; waited < 40 && dut.phase != n; waited = waited + 1)
                @(negedge clk);
            check(dut.phase == n, $sformatf("phase never reached channel %0d", n));
            rb_addr = channel_reg(n, 1 + trial % 2);
            rb_wdata = (trial % 2 == 0) ? 32'hEF100000 + n : {16'd41000 + n[15:0], 16'd31000 + n[15:0]};
            rb_we = 1;
            if (trial % 2 == 0)
                key_ip[n] = rb_wdata;
            else
                key_ports[n] = rb_wdata;
            @(negedge clk);
            rb_we = 0;
            repeat (40) @(negedge clk);
            offer_udp_a(key_ip[n], key_ports[n][15:0], $sformatf("key of channel %0d written at the ring read", n));
        end
        check_eq(events_seen - events_before, 4, "events for the new keys");
        case_end();

        // reset mid-traffic, then a descriptor in the first cycle after it
        case_begin("reset_then_descriptor");
        fork
            drive(0, 100, 100);
            begin
                repeat (60) @(negedge clk);
                rst = 1;
            end
        join
        db_valid = 0;
        repeat (400) @(negedge clk);
        check(!ev_valid && !host_valid, "output valid during the reset");
        rst = 0;
        reset_model();
        want_ev_a.delete();
        want_ev_b.delete();
        want_host_a.delete();
        want_host_b.delete();
        unmatched_a = 0;
        unmatched_b = 0;
        unmatched_counted[0] = 0;
        unmatched_counted[1] = 0;
        da = make_desc(0);
        da[`DESC_KIND] = `KIND_UDP;
        da_valid = 1;
        @(negedge clk);
        while (!da_ready_q)
            @(negedge clk);
        da_valid = 0;
        settle_and_check("after the reset");
        check(hosts_seen > 0, "no host frame after the reset");
        case_end();

        // A core reset clears the keys, so a channel enabled again without a new
        // key no longer matches the key it had before the reset.
        case_begin("reset_clears_keys");
        set_channel(5, 1, 32'hEF0000A5, {16'd41005, 16'd31005}, 32'h0212080A, 32'hFFFF0A00, 80'h0);
        repeat (40) @(negedge clk);

        // check that the key matches before the reset
        events_before = events_seen;
        offer_udp_a(32'hEF0000A5, 16'd31005, "key before the reset");
        check_eq(events_seen - events_before, 1, "events for the key before the reset");

        // reset, then read CH_DST_IP in the first cycle after the reset ends
        rst = 1;
        repeat (400) @(negedge clk);
        fork
            rb_read(channel_reg(5, 1), value, answered);
            begin
                @(negedge clk);
                rst = 0;
            end
        join
        reset_model();
        check(answered, "CH_DST_IP read in the first cycle after the reset not answered");
        check_eq(value, 32'd0, "CH_DST_IP in the first cycle after the reset");
        rb_read(channel_reg(5, 2), value, answered);
        check(answered, "CH_UDP_PORTS read after the reset not answered");
        check_eq(value, 32'd0, "CH_UDP_PORTS after the reset");

        // enable the channel again without writing its key
        rb_write(channel_reg(5, 0), 32'd1);
        enable[5] = 1;
        repeat (40) @(negedge clk);

        // offer the old key, each half of it, and the old answer port
        events_before = events_seen;
        for (trial = 0; trial < 4; trial = trial + 1) begin
            offer_udp_a(trial == 0 || trial == 2 ? 32'hEF0000A5 : 32'd0,
                        trial == 0 || trial == 1 ? 16'd31005 : trial == 2 ? 16'd0 : 16'd41005,
                        $sformatf("old key part %0d after the reset", trial));
        end
        check_eq(events_seen - events_before, 0, "events for the old key after the reset");
        case_end();

        tests_done();
    end

    initial begin
        #20ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
