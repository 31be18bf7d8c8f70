// Host bridge testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_host_bridge;

    `include "unit_check.svh"

    // bridge clock 60 MHz, core clock 125 MHz
    reg clk_bridge = 0;
    reg clk_core = 0;

    always #8.333 clk_bridge = ~clk_bridge;
    always #4 clk_core = ~clk_core;

    reg rst_bridge = 1;
    reg rst_core = 1;

    // chip side of the FT232H-class FIFO
    reg  [7:0]           ft_data_in = 0;
    wire [7:0]           ft_data_out;
    wire                 ft_data_oe;
    wire [7:0]           ft_data_t;
    reg                  ft_rxf_n = 1, ft_txe_n = 1;
    wire                 ft_rd_n, ft_wr_n, ft_oe_n;
    wire [4:0]           dom_reset_req;
    wire [15:0]          rb_addr;
    wire [31:0]          rb_wdata;
    wire                 rb_we, rb_re;
    reg  [31:0]          rb_rdata = 0;
    reg                  rb_rack = 0;
    reg                  hr_we = 0;
    reg  [`EW_W-1:0]     hr_word = 0;
    wire [10:0]          hr_free;
    wire                 hr_online;
    wire                 htx_valid;
    reg                  htx_ready = 1;
    wire [`EW_W-1:0]     htx_word;
    wire                 htx_feed;
    wire                 st_valid;
    wire [`ST_W-1:0]     st_id;
    wire [`ST_AMT_W-1:0] st_amount;

    host_bridge #(.PIN_REGISTERS(1)) dut (
        .clk_bridge(clk_bridge), .rst_bridge(rst_bridge),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe), .ft_data_t(ft_data_t),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .dom_reset_req(dom_reset_req),
        .clk_core(clk_core), .rst_core(rst_core),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online),
        .htx_valid(htx_valid), .htx_ready(htx_ready), .htx_word(htx_word), .htx_feed(htx_feed),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount)
    );

    // FIFO chip model: bytes from the host, bytes to the host
    byte unsigned to_engine [$];
    byte unsigned to_host [$];
    realtime      to_host_time [$];
    realtime      engine_took_all = 0;
    bit           host_busy = 0;

    always @(posedge clk_bridge) begin
        if (!ft_rd_n && !ft_rxf_n && !ft_oe_n && to_engine.size() > 0) begin
            void'(to_engine.pop_front());
            if (to_engine.size() == 0)
                engine_took_all = $realtime;
        end
        if (!ft_wr_n && !ft_txe_n) begin
            check(ft_data_oe, "byte written without the data bus driven");
            to_host.push_back(ft_data_out);
            to_host_time.push_back($realtime);
        end
        if (!ft_oe_n && ft_data_oe)
            check(0, "data bus driven from both sides");
        if (!rst_bridge && ft_data_t !== {8{!ft_data_oe}})
            check(0, "a pad tristate register differs from the bus enable");

        // change the chip outputs as late as the chip may, 7.15 ns after the edge
        #7.15;
        ft_rxf_n = to_engine.size() == 0;
        ft_data_in = (to_engine.size() > 0) ? to_engine[0] : 8'h00;
        ft_txe_n = host_busy;
    end

    task automatic host_bytes(input logic [8*64-1:0] bytes, input integer count);
        integer k;
        for (k = count - 1; k >= 0; k = k - 1)
            to_engine.push_back(bytes[8*k +: 8]);
    endtask

    task automatic cmd_write(input [15:0] addr, input [31:0] data);
        host_bytes({8'hA1, addr, data}, 7);
    endtask

    task automatic cmd_read(input [15:0] addr);
        host_bytes({8'hA2, addr}, 3);
    endtask

    task automatic cmd_send(input [7:0] feed, input [15:0] length, input integer seed);
        integer k;
        host_bytes({8'hA3, feed, length}, 4);
        for (k = 0; k < length; k = k + 1)
            to_engine.push_back((seed + 3 * k) & 255);
    endtask

    // register bus slave: answers in three cycles, addresses 0xF000 up never
    integer bus_writes = 0, bus_reads = 0;
    reg [15:0] last_write_addr;
    reg [31:0] last_write_data;
    bit        bus_busy = 0;

    // one word of the host receive FIFO is always held back
    always @(posedge clk_core)
        if (!rst_core && case_name != "")
            check(hr_free <= 511, $sformatf("hr_free shows %0d words", hr_free));

    // no register access while the core is in reset, from its second cycle
    reg rst_core_q = 1;

    always @(posedge clk_core) begin
        rst_core_q <= rst_core;
        if (rst_core && rst_core_q && case_name != "")
            check(!rb_we && !rb_re, "register access during the core reset");
    end

    always @(posedge clk_core) begin
        if (!rst_core && (rb_we || rb_re)) begin
            check(!bus_busy, "register access started before the last one was answered");
            check(!(rb_we && rb_re), "read and write in one cycle");
        end
        if (!rst_core && rb_we) begin
            bus_writes = bus_writes + 1;
            last_write_addr = rb_addr;
            last_write_data = rb_wdata;
        end
        if (!rst_core && rb_re) begin
            bus_reads = bus_reads + 1;
            if (rb_addr < 16'hF000)
                fork
                    answer(rb_addr);
                join_none
            else begin
                bus_busy = 1;
                fork
                    unanswered();
                join_none
            end
        end
    end

    task automatic answer(input [15:0] addr);
        bus_busy = 1;
        repeat (2) @(negedge clk_core);
        rb_rdata = {addr, ~addr};
        rb_rack = 1;
        @(negedge clk_core);
        rb_rdata = 0;
        rb_rack = 0;
        bus_busy = 0;
    endtask

    task automatic unanswered();
        repeat (16) @(negedge clk_core);
        bus_busy = 0;
    endtask

    // parse what the host receives into messages
    string   messages [$];
    realtime message_times [$];
    integer  parse_errors = 0;

    task automatic parse_host();
        integer length, k, before_bytes, before_messages;
        reg [31:0] data;
        while (to_host.size() > 0) begin
            before_bytes = to_host.size();
            before_messages = messages.size();
            case (to_host[0])
                8'hB1: begin
                    void'(to_host.pop_front());
                    messages.push_back("ack");
                end
                8'hB2: begin
                    if (to_host.size() < 5) return;
                    void'(to_host.pop_front());
                    data = 0;
                    for (k = 0; k < 4; k = k + 1)
                        data = {data[23:0], to_host.pop_front()};
                    messages.push_back($sformatf("data %08h", data));
                end
                8'hB3: begin
                    if (to_host.size() < 4) return;
                    length = {to_host[2], to_host[3]};
                    if (to_host.size() < 4 + length) return;
                    void'(to_host.pop_front());
                    k = to_host.pop_front();
                    void'(to_host.pop_front());
                    void'(to_host.pop_front());
                    data = 0;
                    for (int b = 0; b < length; b = b + 1)
                        data = data * 31 + to_host.pop_front();
                    messages.push_back($sformatf("receive %0d %0d %08h", k, length, data));
                end
                default: begin
                    check(0, $sformatf("host got byte 0x%02h that starts no message", to_host[0]));
                    void'(to_host.pop_front());
                end
            endcase

            // keep the time of each message's first byte
            if (messages.size() > before_messages)
                message_times.push_back(to_host_time[0]);
            repeat (before_bytes - to_host.size())
                void'(to_host_time.pop_front());
        end
    endtask

    function automatic [31:0] frame_hash(input integer length, input integer seed);
        frame_hash = 0;
        for (int b = 0; b < length; b = b + 1)
            frame_hash = frame_hash * 31 + ((seed + 3 * b) & 255);
    endfunction

    // wait for a number of messages, then compare them in order
    string want [$];
    bit    split_messages = 0;

    // put RECEIVE messages first, keeping each stream's own order
    task automatic order_apart();
        string frames_part [$], answers_part [$];
        foreach (messages[m])
            if (messages[m].substr(0, 6) == "receive")
                frames_part.push_back(messages[m]);
            else
                answers_part.push_back(messages[m]);
        messages.delete();
        foreach (frames_part[m])
            messages.push_back(frames_part[m]);
        foreach (answers_part[m])
            messages.push_back(answers_part[m]);
    endtask

    task automatic expect_messages(input string what);
        integer n;
        for (n = 0; n < 40000 && messages.size() < want.size(); n = n + 1) begin
            @(negedge clk_bridge);
            parse_host();
        end
        repeat (200) @(negedge clk_bridge);
        parse_host();
        check_eq(messages.size(), want.size(), {what, ": messages to the host"});
        if (split_messages)
            order_apart();
        for (n = 0; n < want.size() && n < messages.size(); n = n + 1)
            check(messages[n] == want[n], $sformatf("%s: message %0d is \"%s\", expected \"%s\"", what, n, messages[n], want[n]));
        messages.delete();
        message_times.delete();
    endtask

    // host frames out to the feed transmitters, with back-pressure
    integer htx_frames = 0, htx_len = 0;
    reg [31:0] htx_hash;
    integer htx_feed_last;
    bit     htx_open = 0;
    string  htx_seen [$];

    always @(posedge clk_core) begin
        integer count;
        if (!rst_core && htx_valid && htx_ready) begin
            if (htx_word[`EW_SOP]) begin
                check(!htx_open, "host frame word with sop inside a frame");
                htx_open = 1;
                htx_len = 0;
                htx_hash = 0;
                htx_feed_last = htx_feed;
            end else
                check(htx_open, "host frame word outside a frame");
            count = (htx_word[`EW_EOP] && htx_word[`EW_LAST] != 0) ? htx_word[`EW_LAST] : 16;
            for (int b = 0; b < count; b = b + 1)
                htx_hash = htx_hash * 31 + htx_word[8*b +: 8];
            htx_len = htx_len + count;
            if (htx_word[`EW_EOP]) begin
                htx_open = 0;
                htx_frames = htx_frames + 1;
                htx_seen.push_back($sformatf("send %0d %0d %08h", htx_feed_last, htx_len, htx_hash));
            end
        end
    end

    always @(negedge clk_core)
        if (case_name == "send_frames")
            htx_ready = ($urandom % 100) < 70;
        else
            htx_ready = 1;

    // statistics events of the bridge
    integer protocol_errors = 0, received_events = 0;

    always @(posedge clk_core)
        if (!rst_core && st_valid) begin
            if (st_id == {`ST_GRP_GLOB, 5'd0, 4'd3})
                protocol_errors = protocol_errors + 1;
            if (st_id == {`ST_GRP_GLOB, 5'd0, 4'd0})
                received_events = received_events + 1;
        end

    // a frame into the host receive FIFO, once it has room
    task automatic push_host_frame(input bit feed, input integer length, input integer seed);
        integer w, b, words;
        reg [`EW_W-1:0] word;
        words = (length + 15) / 16;
        while (hr_free < words || !hr_online)
            @(negedge clk_core);
        for (w = 0; w < words; w = w + 1) begin
            word = 0;
            for (b = 0; b < 16; b = b + 1)
                word[8*b +: 8] = (16 * w + b < length) ? ((seed + 3 * (16 * w + b)) & 255) : 8'h00;
            word[`EW_SOP] = (w == 0);
            word[`EW_EOP] = (w == words - 1);
            word[`EW_LAST] = (w == words - 1) ? length % 16 : 0;
            word[`EW_META] = (w == 0) ? {2'b00, feed, 1'b1, 6'd0} : 10'd0;
            @(negedge clk_core);
            hr_we = 1;
            hr_word = word;
        end
        @(negedge clk_core);
        hr_we = 0;
    endtask

    // READs of ID among waiting 1,000-byte host frames, one READ at a time.
    // An answer is ready at most ANSWER_READY_NS after the last byte of its
    // READ is taken: two bridge cycles to parse it, a toggle handshake each way
    // (one cycle of the sending clock and three of the receiving one) and
    // twelve core cycles on the register bus ("Register map" in "Interface"),
    // 228 ns in all, rounded up for the pin registers. A RECEIVE that starts at
    // the pins after that must come after the answer.
    localparam realtime ANSWER_READY_NS = 500.0;

    bit     frames_stop = 0, host_bursts = 0;
    integer frames_pushed = 0;
    reg [31:0] frame_hashes [$];

    task automatic answers_among_frames(input integer reads, input integer gap_step_ns);
        integer r, m, overtaken, late_frames, receives, answered;
        realtime taken, ready, answer_at, worst;
        string  first_miss;

        frames_stop = 0;
        frames_pushed = 0;
        frame_hashes.delete();
        messages.delete();
        message_times.delete();
        overtaken = 0;
        receives = 0;
        answered = 0;
        worst = 0;
        first_miss = "";
        fork
            // keep the host receive FIFO supplied
            while (!frames_stop) begin
                push_host_frame(frames_pushed % 2, 1000, 60 + frames_pushed);
                frame_hashes.push_back(frame_hash(1000, 60 + frames_pushed));
                frames_pushed = frames_pushed + 1;
            end

            // slow host takes bytes for 1 us in every 5 us
            begin
                while (!frames_stop) begin
                    host_busy = 0;
                    if (host_bursts) begin
                        #1000;
                        host_busy = 1;
                        #4000;
                    end else
                        @(negedge clk_bridge);
                end
                host_busy = 0;
            end

            // host sends a READ, waits for its answer, then waits a while
            begin
                repeat (2000) @(negedge clk_bridge);
                for (r = 0; r < reads; r = r + 1) begin
                    cmd_read(16'h0000);
                    while (to_engine.size() > 0)
                        @(negedge clk_bridge);
                    taken = engine_took_all;
                    ready = taken + ANSWER_READY_NS;
                    answer_at = -1;
                    late_frames = 0;
                    while (answer_at < 0 && $realtime < taken + 400000) begin
                        @(negedge clk_bridge);
                        parse_host();
                        while (answer_at < 0 && messages.size() > 0) begin
                            if (messages[0].substr(0, 3) == "data") begin
                                check(messages[0] == $sformatf("data %08h", {16'h0000, ~16'h0000}),
                                      $sformatf("READ %0d answered \"%s\"", r, messages[0]));
                                answer_at = message_times[0];
                            end else begin
                                if (message_times[0] > ready)
                                    late_frames = late_frames + 1;
                                if (receives < frame_hashes.size())
                                    check(messages[0] == $sformatf("receive %0d 1000 %08h", receives % 2, frame_hashes[receives]),
                                          $sformatf("RECEIVE %0d is \"%s\"", receives, messages[0]));
                                receives = receives + 1;
                            end
                            void'(messages.pop_front());
                            void'(message_times.pop_front());
                        end
                    end
                    check(answer_at >= 0, $sformatf("READ %0d taken at %0.0f ns got no answer", r, taken));
                    if (answer_at >= 0) begin
                        answered = answered + 1;
                        if (answer_at - taken > worst)
                            worst = answer_at - taken;
                    end
                    if (late_frames > 0) begin
                        overtaken = overtaken + 1;
                        if (first_miss == "")
                            first_miss = $sformatf("READ %0d taken at %0.0f ns, READ_DATA at %0.0f ns behind %0d RECEIVE begun after %0.0f ns",
                                                   r, taken, answer_at, late_frames, ready);
                    end
                    check(late_frames == 0, $sformatf("READ %0d taken at %0.0f ns: READ_DATA at %0.0f ns behind %0d RECEIVE begun after %0.0f ns",
                                                      r, taken, answer_at, late_frames, ready));
                    repeat ((r * gap_step_ns % 20000) / 16) @(negedge clk_bridge);
                end
                frames_stop = 1;
            end
        join

        // drain the frames still waiting
        host_busy = 0;
        for (m = 0; m < 400000 && receives + messages.size() < frames_pushed; m = m + 1) begin
            @(negedge clk_bridge);
            parse_host();
        end
        for (m = 0; m < messages.size(); m = m + 1) begin
            if (receives < frame_hashes.size())
                check(messages[m] == $sformatf("receive %0d 1000 %08h", receives % 2, frame_hashes[receives]),
                      $sformatf("RECEIVE %0d is \"%s\"", receives, messages[m]));
            receives = receives + 1;
        end
        messages.delete();
        message_times.delete();
        check_eq(receives, frames_pushed, "RECEIVE messages for the frames pushed");
        if (first_miss != "")
            first_miss = {", first: ", first_miss};
        $display("INFO %0d ns: %0d READs answered, worst %0.0f ns after the command, %0d behind a later RECEIVE%s",
                 $time, answered, worst, overtaken, first_miss);
    endtask

    integer received_at;
    integer n, k, held, before_errors, before_writes, before_reads, zero_answers, real_answers;

    initial begin
        repeat (10) @(negedge clk_bridge);
        rst_bridge = 0;
        rst_core = 0;
        repeat (50) @(negedge clk_bridge);

        // register writes and reads answered in order
        case_begin("write_read");
        cmd_write(16'h0123, 32'hDEAD_BEEF);
        cmd_read(16'h0456);
        for (n = 0; n < 8; n = n + 1) begin
            cmd_write(16'h0800 + n, 32'h1000 + n);
            cmd_read(16'h0900 + n);
        end
        want.delete();
        want.push_back("ack");
        want.push_back($sformatf("data %08h", {16'h0456, ~16'h0456}));
        for (n = 0; n < 8; n = n + 1) begin
            want.push_back("ack");
            want.push_back($sformatf("data %08h", {16'h0900 + n[15:0], ~(16'h0900 + n[15:0])}));
        end
        expect_messages("write and read");
        check_eq(last_write_addr, 16'h0807, "last register written");
        check_eq(last_write_data, 32'h1007, "last data written");
        check_eq(bus_writes, 9, "register writes");
        case_end();

        // a read that no unit answers returns zero
        case_begin("read_unanswered");
        cmd_read(16'hF000);
        cmd_read(16'h0001);
        want.delete();
        want.push_back("data 00000000");
        want.push_back($sformatf("data %08h", {16'h0001, ~16'h0001}));
        expect_messages("unanswered read");
        case_end();

        // a byte that starts no message is dropped and counted
        case_begin("protocol_error");
        before_errors = protocol_errors;
        host_bytes({8'h55, 8'h00}, 2);
        cmd_read(16'h0002);
        want.delete();
        want.push_back($sformatf("data %08h", {16'h0002, ~16'h0002}));
        expect_messages("protocol error");
        check_eq(protocol_errors - before_errors, 2, "protocol errors for two stray bytes");
        case_end();

        // SEND: good frames leave on the chosen feed, bad ones are skipped and counted
        case_begin("send_frames");
        before_errors = protocol_errors;
        htx_seen.delete();
        cmd_send(8'd1, 16'd100, 7);
        cmd_send(8'd0, 16'd60, 9);
        cmd_send(8'd2, 16'd80, 11);
        cmd_send(8'd0, 16'd59, 13);
        cmd_send(8'd1, 16'd1515, 15);
        cmd_send(8'd0, 16'd1514, 17);
        cmd_read(16'h0003);
        want.delete();
        want.push_back($sformatf("data %08h", {16'h0003, ~16'h0003}));
        expect_messages("after the frames");
        repeat (2000) @(negedge clk_core);
        check_eq(htx_seen.size(), 3, "frames sent to the feed transmitters");
        if (htx_seen.size() >= 3) begin
            check(htx_seen[0] == $sformatf("send 1 100 %08h", frame_hash(100, 7)), {"first frame: ", htx_seen[0]});
            check(htx_seen[1] == $sformatf("send 0 60 %08h", frame_hash(60, 9)), {"second frame: ", htx_seen[1]});
            check(htx_seen[2] == $sformatf("send 0 1514 %08h", frame_hash(1514, 17)), {"third frame: ", htx_seen[2]});
        end
        check_eq(protocol_errors - before_errors, 3, "protocol errors for three bad SEND messages");
        case_end();

        // RECEIVE: frames from the host receive FIFO in order, answers in order
        // Register answers may overtake frames, so the two streams are compared apart.
        case_begin("receive_frames");
        check(hr_online, "host receive FIFO not online");
        push_host_frame(1, 200, 21);
        push_host_frame(0, 60, 23);
        cmd_read(16'h0004);
        push_host_frame(1, 1514, 25);
        want.delete();
        want.push_back($sformatf("receive 1 200 %08h", frame_hash(200, 21)));
        want.push_back($sformatf("receive 0 60 %08h", frame_hash(60, 23)));
        want.push_back($sformatf("receive 1 1514 %08h", frame_hash(1514, 25)));
        want.push_back($sformatf("data %08h", {16'h0004, ~16'h0004}));
        split_messages = 1;
        expect_messages("receive");
        split_messages = 0;
        case_end();

        // a register answer goes ahead of a RECEIVE that has not begun
        case_begin("answer_ahead");
        host_busy = 1;
        repeat (20) @(negedge clk_bridge);
        push_host_frame(0, 500, 51);
        push_host_frame(1, 400, 53);
        repeat (100) @(negedge clk_bridge);
        cmd_read(16'h0020);
        repeat (200) @(negedge clk_bridge);
        host_busy = 0;
        want.delete();
        want.push_back($sformatf("data %08h", {16'h0020, ~16'h0020}));
        want.push_back($sformatf("receive 0 500 %08h", frame_hash(500, 51)));
        want.push_back($sformatf("receive 1 400 %08h", frame_hash(400, 53)));
        expect_messages("answer ahead");

        // stall the host inside a RECEIVE: the answer waits for its end
        push_host_frame(0, 500, 55);
        push_host_frame(1, 400, 57);
        for (n = 0; n < 4000 && to_host.size() < 20; n = n + 1)
            @(negedge clk_bridge);
        check(to_host.size() >= 20, "the first RECEIVE did not begin");
        host_busy = 1;
        cmd_read(16'h0021);
        repeat (300) @(negedge clk_bridge);
        host_busy = 0;
        want.delete();
        want.push_back($sformatf("receive 0 500 %08h", frame_hash(500, 55)));
        want.push_back($sformatf("data %08h", {16'h0021, ~16'h0021}));
        want.push_back($sformatf("receive 1 400 %08h", frame_hash(400, 57)));
        expect_messages("answer behind a RECEIVE that has begun");
        case_end();

        // Send each READ 2 us after the last answer. The gaps are shorter than
        // the 4.75 us that the engine needs to find the length of this frame.
        case_begin("receive_between_answers");
        push_host_frame(1, 1514, 61);
        received_at = -1;
        for (n = 0; n < 24; n = n + 1) begin
            cmd_read(16'h0040 + n);
            for (k = 0; k < 4000 && (messages.size() == 0 || messages[messages.size() - 1].substr(0, 3) != "data"); k = k + 1) begin
                @(negedge clk_bridge);
                parse_host();
            end
            check(messages.size() > 0 && messages[messages.size() - 1] == $sformatf("data %08h", {16'h0040 + n[15:0], ~(16'h0040 + n[15:0])}),
                  $sformatf("answer to read %0d", n));
            foreach (messages[m])
                if (messages[m].substr(0, 6) == "receive" && received_at < 0)
                    received_at = n;
            messages.delete();
            repeat (120) @(negedge clk_bridge);
        end
        want.delete();
        expect_messages("receive between answers");
        $display("INFO %0d ns: RECEIVE complete before the answer to read %0d", $time, received_at);
        check(received_at >= 0 && received_at < 12, "RECEIVE held back by answers with the bridge idle between them");
        case_end();

        // READ_DATA goes ahead of every RECEIVE not yet begun when it is ready
        case_begin("answer_before_frame");
        host_bursts = 0;
        answers_among_frames(8, 1900);
        case_end();

        case_begin("answer_before_frame_bursts");
        host_bursts = 1;
        answers_among_frames(3, 1900);
        host_bursts = 0;
        case_end();

        // Reset the core while answers that fill the transmit buffer hold a
        // frame scan aside. The frame is flushed and the next one is whole.
        case_begin("core_reset_set_aside");
        host_busy = 1;
        repeat (20) @(negedge clk_bridge);
        push_host_frame(0, 1514, 71);
        for (n = 0; n < 6; n = n + 1)
            cmd_read(16'h0060 + n);
        repeat (150) @(negedge clk_bridge);
        check(dut.g_resume != 0, "no frame set aside when the core reset begins");
        rst_core = 1;
        repeat (40) @(negedge clk_core);
        rst_core = 0;
        repeat (20) @(negedge clk_bridge);
        host_busy = 0;
        push_host_frame(1, 300, 73);
        want.delete();
        want.push_back($sformatf("receive 1 300 %08h", frame_hash(300, 73)));
        for (n = 0; n < 6; n = n + 1)
            want.push_back($sformatf("data %08h", {16'h0060 + n[15:0], ~(16'h0060 + n[15:0])}));
        split_messages = 1;
        expect_messages("core reset with a frame set aside");
        split_messages = 0;
        case_end();

        // the host side stalls: nothing is lost, and answers may overtake the frame
        case_begin("host_backpressure");
        fork
            begin
                for (n = 0; n < 3000; n = n + 1) begin
                    @(negedge clk_bridge);
                    host_busy = ($urandom % 100) < 60;
                end
                host_busy = 0;
            end
            begin
                push_host_frame(0, 300, 31);
                for (n = 0; n < 5; n = n + 1)
                    cmd_read(16'h0010 + n);
            end
        join
        want.delete();
        want.push_back($sformatf("receive 0 300 %08h", frame_hash(300, 31)));
        for (n = 0; n < 5; n = n + 1)
            want.push_back($sformatf("data %08h", {16'h0010 + n[15:0], ~(16'h0010 + n[15:0])}));
        split_messages = 1;
        expect_messages("host back-pressure");
        split_messages = 0;
        case_end();

        // RESET raises the domain requests for 16 bridge cycles and has no answer
        case_begin("reset_command");
        host_bytes({8'hA4, 8'h0A}, 2);
        held = 0;
        for (n = 0; n < 400; n = n + 1) begin
            @(posedge clk_bridge);
            if (dom_reset_req == 5'h0A)
                held = held + 1;
            else
                check(dom_reset_req == 0, $sformatf("dom_reset_req 0x%02h", dom_reset_req));
        end
        check(held >= 16 && held <= 20, $sformatf("reset request held %0d bridge cycles", held));
        cmd_read(16'h0005);
        want.delete();
        want.push_back($sformatf("data %08h", {16'h0005, ~16'h0005}));
        expect_messages("after RESET");
        case_end();

        // core in reset: zero data, acknowledged writes, dropped frames
        case_begin("core_in_reset");
        rst_core = 1;
        repeat (20) @(negedge clk_core);
        before_writes = bus_writes;
        htx_seen.delete();
        cmd_read(16'h0006);
        cmd_write(16'h0007, 32'h7777_7777);
        cmd_send(8'd0, 16'd64, 41);
        cmd_read(16'h0008);
        want.delete();
        want.push_back("data 00000000");
        want.push_back("ack");
        want.push_back("data 00000000");
        expect_messages("core in reset");
        check_eq(bus_writes, before_writes, "register writes while the core is in reset");
        rst_core = 0;
        cmd_read(16'h0009);
        want.delete();
        want.push_back($sformatf("data %08h", {16'h0009, ~16'h0009}));
        expect_messages("first read after the core reset");
        repeat (500) @(negedge clk_core);
        check_eq(htx_seen.size(), 0, "frames sent from a SEND during the core reset");
        case_end();

        // a read that meets the end of a core reset is answered with zero and never
        // reaches the bus, or reaches the bus and is answered with its data
        case_begin("core_release_boundary");
        zero_answers = 0;
        real_answers = 0;
        for (n = 0; n < 24; n = n + 1) begin
            rst_core = 1;
            repeat (20) @(negedge clk_core);
            before_reads = bus_reads;
            cmd_read(16'h0100 + n);
            while (to_engine.size() > 0)
                @(negedge clk_core);
            repeat (n) @(negedge clk_core);
            rst_core = 0;
            for (k = 0; k < 2000 && messages.size() == 0; k = k + 1) begin
                @(negedge clk_bridge);
                parse_host();
            end
            repeat (50) @(negedge clk_core);
            check_eq(messages.size(), 1, $sformatf("answers to the read %0d core cycles before the release", n));
            if (messages.size() > 0) begin
                if (messages[0] == "data 00000000") begin
                    zero_answers = zero_answers + 1;
                    check_eq(bus_reads - before_reads, 0, $sformatf("bus reads for a read answered with zero (release %0d)", n));
                end else begin
                    real_answers = real_answers + 1;
                    check(messages[0] == $sformatf("data %08h", {16'h0100 + n[15:0], ~(16'h0100 + n[15:0])}),
                          $sformatf("read at release %0d answered \"%s\"", n, messages[0]));
                    check_eq(bus_reads - before_reads, 1, $sformatf("bus reads for a read carried out (release %0d)", n));
                end
            end
            messages.delete();
            message_times.delete();
        end
        $display("INFO %0d ns: %0d reads answered with zero, %0d carried out", $time, zero_answers, real_answers);
        check(zero_answers > 0 && real_answers > 0, "the sweep did not cross the end of the reset");
        case_end();

        // bridge reset mid-message: the message is lost, the next one works
        case_begin("bridge_reset");
        host_bytes({8'hA1, 8'h01}, 2);
        repeat (10) @(negedge clk_bridge);
        rst_bridge = 1;
        repeat (4) @(negedge clk_core);
        repeat (20) @(negedge clk_bridge);
        check(!hr_online, "host receive FIFO online during the bridge reset");
        to_engine.delete();
        to_host.delete();
        to_host_time.delete();
        rst_bridge = 0;
        cmd_read(16'h000A);
        want.delete();
        want.push_back($sformatf("data %08h", {16'h000A, ~16'h000A}));
        expect_messages("after the bridge reset");
        n = 0;
        while (!hr_online && n < 1000) begin
            @(negedge clk_core);
            n = n + 1;
        end
        check(hr_online, "host receive FIFO not online after the bridge reset");
        case_end();

        tests_done();
    end

    initial begin
        #20ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
