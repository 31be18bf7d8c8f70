// Statistics unit testbench
`timescale 1ns / 1ps
`include "mdf_defs.vh"

module tb_stats;

    `include "unit_check.svh"

    localparam NSRC = 7;
    localparam [NSRC-1:0] DEEP = 7'b000_1000;
    localparam [10:0] LOST_ID = {`ST_GRP_GLOB, 5'd0, 4'd4};

    reg clk = 0;
    reg rst = 1;

    always #4 clk = ~clk;

    reg  [NSRC-1:0]           st_valid = 0;
    reg  [NSRC*`ST_W-1:0]     st_id = 0;
    reg  [NSRC*`ST_AMT_W-1:0] st_amount = 0;
    reg  [15:0]               rb_addr = 0;
    reg  [31:0]               rb_wdata = 0;
    reg                       rb_we = 0, rb_re = 0;
    reg  [1:0]                st_lost = 0;
    wire [31:0]               rb_rdata;
    wire                      rb_rack;

    stats #(.NSRC(NSRC), .DEEP(DEEP), .NLOST(2)) dut (
        .clk(clk), .rst(rst),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount), .st_ready(), .st_lost(st_lost),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // expected events and amounts of every entry
    reg [31:0] want_events [0:2047];
    reg [31:0] want_amount [0:2047];
    integer    presented = 0;

    task automatic clear_model();
        integer n;
        for (n = 0; n < 2048; n = n + 1) begin
            want_events[n] = 0;
            want_amount[n] = 0;
        end
    endtask

    initial clear_model();

    // every event presented out of reset goes into the model
    always @(posedge clk) begin
        integer s;
        if (!rst)
            for (s = 0; s < NSRC; s = s + 1)
                if (st_valid[s]) begin
                    want_events[st_id[s*`ST_W +: `ST_W]] = want_events[st_id[s*`ST_W +: `ST_W]] + 1;
                    want_amount[st_id[s*`ST_W +: `ST_W]] = want_amount[st_id[s*`ST_W +: `ST_W]] + st_amount[s*`ST_AMT_W +: `ST_AMT_W];
                    presented = presented + 1;
                end
    end

    // track the fill of the deep queue
    integer deep_peak = 0;

    always @(posedge clk)
        if (!rst && dut.source[3].count > deep_peak)
            deep_peak = dut.source[3].count;

    // rb_rdata is zero unless the unit answers
    always @(posedge clk)
        if (!rb_rack && rb_rdata != 0)
            check(0, $sformatf("rb_rdata 0x%h without rb_rack", rb_rdata));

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
            end
            @(negedge clk);
        end
    endtask

    task automatic rb_write(input [15:0] addr, input [31:0] data);
        @(negedge clk);
        rb_addr = addr;
        rb_wdata = data;
        rb_we = 1;
        @(negedge clk);
        rb_we = 0;
    endtask

    // read one entry and compare both halves with the model
    task automatic check_entry(input [10:0] id, input string what);
        reg [31:0] value;
        bit answered;
        rb_read(16'h1000 + 2 * id, value, answered);
        check(answered, $sformatf("%s: events of 0x%03h not answered", what, id));
        check_eq(value, want_events[id], $sformatf("%s: events of 0x%03h", what, id));
        rb_read(16'h1001 + 2 * id, value, answered);
        check(answered, $sformatf("%s: amount of 0x%03h not answered", what, id));
        check_eq(value, want_amount[id], $sformatf("%s: amount of 0x%03h", what, id));
    endtask

    task automatic read_value(input [15:0] addr, output [31:0] value);
        bit answered;
        rb_read(addr, value, answered);
        check(answered, $sformatf("read of 0x%04h not answered", addr));
    endtask

    task automatic present(input integer source, input [10:0] id, input [15:0] amount);
        st_valid[source] = 1;
        st_id[source*`ST_W +: `ST_W] = id;
        st_amount[source*`ST_AMT_W +: `ST_AMT_W] = amount;
    endtask

    task automatic quiet();
        st_valid = 0;
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    integer n, s, round, lost_before;
    reg [31:0] value, low_bound, high_bound, lost_now, events_read, amount_read;
    reg [10:0] ids [0:NSRC-1];

    initial begin
        repeat (10) @(negedge clk);
        rst = 0;

        // wait out the clear after reset
        idle(2100);

        // one event per source to distinct entries
        case_begin("single_events");
        for (s = 0; s < NSRC; s = s + 1) begin
            @(negedge clk);
            quiet();
            present(s, {2'd0, s[4:0], 4'd3}, 16'd100 + s);
        end
        @(negedge clk);
        quiet();
        idle(30);
        for (s = 0; s < NSRC; s = s + 1)
            check_entry({2'd0, s[4:0], 4'd3}, "single event");
        check_entry(11'h7FF, "untouched entry");
        check_entry(LOST_ID, "lost counter");
        case_end();

        // every source on one entry in the same cycle, at a rate the unit keeps up with
        case_begin("all_sources_one_entry");
        for (round = 0; round < 40; round = round + 1) begin
            @(negedge clk);
            for (s = 0; s < NSRC; s = s + 1)
                present(s, 11'h123, 16'd1 + s + round);
            @(negedge clk);
            quiet();
            idle(7);
        end
        idle(40);
        check_entry(11'h123, "seven sources at once");
        check_entry(LOST_ID, "lost counter");
        case_end();

        // one source on one entry every cycle, then two entries interleaved
        case_begin("back_to_back_one_entry");
        for (n = 0; n < 1000; n = n + 1) begin
            @(negedge clk);
            present(2, 11'h2A5, n[15:0] * 16'd37);
        end
        @(negedge clk);
        quiet();
        for (n = 0; n < 600; n = n + 1) begin
            @(negedge clk);
            present(0, (n % 3 == 2) ? 11'h031 : 11'h030, 16'd3);
            present(5, (n % 2) ? 11'h030 : 11'h5AA, 16'hFFFF);
            @(negedge clk);
            quiet();
        end
        idle(40);
        check_entry(11'h2A5, "every cycle on one entry");
        check_entry(11'h030, "interleaved entry");
        check_entry(11'h031, "interleaved entry");
        check_entry(11'h5AA, "interleaved entry");
        check_entry(LOST_ID, "lost counter");
        case_end();

        // amounts wrap at 32 bits
        case_begin("amount_wrap");
        for (n = 0; n < 65540; n = n + 1) begin
            @(negedge clk);
            present(4, 11'h444, 16'hFFFF);
        end
        @(negedge clk);
        quiet();
        idle(40);
        value = 32'd65540 * 32'hFFFF;
        check_eq(want_amount[11'h444], value, "model amount after the wrap");
        check_entry(11'h444, "amount wrap");
        case_end();

        // register rules: writes ignored, no answer outside the page
        case_begin("register_rules");
        rb_write(16'h1000 + 2 * 11'h123, 32'hDEAD_BEEF);
        rb_write(16'h1001 + 2 * 11'h123, 32'h0);
        idle(5);
        check_entry(11'h123, "after register writes");
        begin
            bit answered;
            rb_read(16'h0FFF, value, answered);
            check(!answered, "read of 0x0FFF answered");
            rb_read(16'h2000, value, answered);
            check(!answered, "read of 0x2000 answered");
        end
        case_end();

        // a read that meets updates of its own entry returns the value before or after
        case_begin("read_during_updates");
        for (n = 0; n < 20; n = n + 1) begin
            low_bound = want_events[11'h0F0];
            fork
                begin
                    read_value(16'h1000 + 2 * 11'h0F0, value);
                    high_bound = want_events[11'h0F0];
                end
                begin
                    repeat (n % 6) @(negedge clk);
                    for (s = 0; s < 6; s = s + 1) begin
                        present(1, 11'h0F0, 16'd1);
                        @(negedge clk);
                    end
                    quiet();
                end
            join
            check(value >= low_bound && value <= high_bound,
                  $sformatf("read %0d outside %0d to %0d", value, low_bound, high_bound));
            idle(20);
        end
        check_entry(11'h0F0, "after the reads");
        case_end();

        // more events than the unit can take: each is counted or counted lost
        case_begin("lost_events");
        read_value(16'h1000 + 2 * LOST_ID, value);
        lost_before = value;
        for (n = 0; n < 300; n = n + 1) begin
            @(negedge clk);
            for (s = 0; s < NSRC; s = s + 1)
                present(s, 11'h2F0 + s, 16'd1);
        end
        @(negedge clk);
        quiet();
        idle(400);
        value = 0;
        for (s = 0; s < NSRC; s = s + 1) begin
            read_value(16'h1000 + 2 * (11'h2F0 + s), events_read);
            value = value + events_read;
        end
        read_value(16'h1000 + 2 * LOST_ID, lost_now);
        check(lost_now > lost_before, "no event counted lost in an overload");
        check_eq(value + lost_now - lost_before, 300 * NSRC, "events counted plus events lost");
        for (s = 0; s < NSRC; s = s + 1) begin
            read_value(16'h1001 + 2 * (11'h2F0 + s), amount_read);
            read_value(16'h1000 + 2 * (11'h2F0 + s), events_read);
            check_eq(amount_read, events_read, $sformatf("amount of 0x%03h against its events", 11'h2F0 + s));
        end
        case_end();

        // losses reported by other units, two in one cycle among them
        case_begin("reported_losses");
        read_value(16'h1000 + 2 * LOST_ID, value);
        lost_before = value;
        for (n = 0; n < 6; n = n + 1) begin
            @(negedge clk);
            st_lost = n[1:0];
            present(n % NSRC, 11'h350, 16'd2);
        end
        @(negedge clk);
        st_lost = 0;
        quiet();
        idle(40);
        read_value(16'h1000 + 2 * LOST_ID, lost_now);
        check_eq(lost_now - lost_before, 5, "reported losses counted");
        check_entry(11'h350, "events beside the reported losses");
        case_end();

        // a burst of 400 on the deep source beside the others at one in eight
        case_begin("deep_burst");
        read_value(16'h1000 + 2 * LOST_ID, value);
        lost_before = value;
        deep_peak = 0;
        for (n = 0; n < 400; n = n + 1) begin
            @(negedge clk);
            quiet();
            present(3, 11'h400 + n % 5, n[15:0] * 16'd7);
            for (s = 0; s < NSRC; s = s + 1)
                if (s != 3 && (n + s) % 8 == 0)
                    present(s, 11'h410 + s, 16'd1);
        end
        @(negedge clk);
        quiet();
        idle(600);
        $display("INFO deep_burst: queue peak %0d entries", deep_peak);
        check(deep_peak > 16, "deep queue peak within 16 entries");
        for (n = 0; n < 5; n = n + 1)
            check_entry(11'h400 + n, "deep burst entry");
        for (s = 0; s < NSRC; s = s + 1)
            if (s != 3)
                check_entry(11'h410 + s, "entry beside the deep burst");
        read_value(16'h1000 + 2 * LOST_ID, lost_now);
        check_eq(lost_now - lost_before, 0, "events lost in the deep burst");
        case_end();

        // the deep queue fills against six sources that ask every cycle
        case_begin("deep_full");
        read_value(16'h1000 + 2 * LOST_ID, value);
        lost_before = value;
        deep_peak = 0;
        for (n = 0; n < 1200; n = n + 1) begin
            @(negedge clk);
            present(3, 11'h420, 16'd1);
            for (s = 0; s < NSRC; s = s + 1)
                if (s != 3)
                    present(s, 11'h430 + s, 16'd1);
        end
        @(negedge clk);
        quiet();
        idle(1200);
        $display("INFO deep_full: queue peak %0d entries", deep_peak);
        read_value(16'h1000 + 2 * 11'h420, events_read);
        value = events_read;
        for (s = 0; s < NSRC; s = s + 1)
            if (s != 3) begin
                read_value(16'h1000 + 2 * (11'h430 + s), events_read);
                value = value + events_read;
            end
        read_value(16'h1000 + 2 * LOST_ID, lost_now);
        check_eq(deep_peak, 512, "deep queue peak");
        check_eq(value + lost_now - lost_before, 1200 * NSRC, "events counted plus events lost");
        read_value(16'h1000 + 2 * 11'h420, events_read);
        check(events_read > 512 && events_read < 1200, "deep source neither kept up nor lost all");
        case_end();

        // reset mid-traffic, then an event and a read in the first cycle after it
        case_begin("reset_then_event");
        for (n = 0; n < 50; n = n + 1) begin
            @(negedge clk);
            present(n % NSRC, 11'h100 + n, 16'd9);
        end
        rst = 1;
        @(negedge clk);
        quiet();
        idle(20);
        rst = 0;
        clear_model();
        present(3, 11'h3C3, 16'd77);
        rb_addr = 16'h1000 + 2 * 11'h100;
        rb_re = 1;
        @(negedge clk);
        quiet();
        rb_re = 0;
        for (n = 0; n < 16 && !rb_rack; n = n + 1)
            @(negedge clk);
        check(rb_rack && rb_rdata == 0, "read in the first cycle after the reset not answered with zero");
        idle(2100);
        check_entry(11'h3C3, "event in the first cycle after the reset");
        for (n = 0; n < 50; n = n + 1)
            check_entry(11'h100 + n, "entry cleared by the reset");
        check_entry(LOST_ID, "lost counter after the reset");
        case_end();

        tests_done();
    end

    initial begin
        #50ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
