// Slot pool testbench
`timescale 1ns / 1ps

module tb_slot_pool;

    `include "unit_check.svh"

    reg        clk = 0;
    reg        rst = 1;

    always #4 clk = ~clk;

    wire       avail0, avail1;
    wire [5:0] slot0, slot1;
    reg        take0 = 0, take1 = 0;
    reg        free_valid = 0;
    reg  [5:0] free_slot = 0;

    slot_pool dut (
        .clk(clk), .rst(rst),
        .avail0(avail0), .slot0(slot0), .take0(take0),
        .avail1(avail1), .slot1(slot1), .take1(take1),
        .free_valid(free_valid), .free_slot(free_slot)
    );

    // A freed slot passes the ring before it is offered.
    localparam integer SETTLE_CYCLES = 3;

    // model of the allocated slots
    bit     allocated [0:47];
    integer free_count = 48;
    integer taken_total = 0;
    integer free_streak = 0;
    integer k;

    // cycle of each slot's last free and of port 0's last take
    integer cycle = 0;
    integer freed_at [0:47];
    integer took0_at = -100;
    integer settled;
    integer withdrawn_seen = 0;

    task automatic clear_model();
        for (k = 0; k < 48; k = k + 1) begin
            allocated[k] = 0;
            freed_at[k] = -100;
        end
        free_count = 48;
        free_streak = 0;
        took0_at = cycle;
    endtask

    initial clear_model();

    // Offers must be free and distinct, and a port must offer whenever enough
    // slots have been free for two edges, because offers are registered.
    always @(posedge clk) begin
        if (!rst && case_name != "") begin
            if (avail0)
                check(slot0 < 48 && !allocated[slot0], $sformatf("port 0 offers slot %0d, which is not free", slot0));
            if (avail1)
                check(slot1 < 48 && !allocated[slot1], $sformatf("port 1 offers slot %0d, which is not free", slot1));
            if (avail0 && avail1)
                check(slot0 != slot1, $sformatf("both ports offer slot %0d", slot0));
            if (free_streak >= 2)
                check(avail0 + avail1 >= ((free_count >= 2) ? 2 : (free_count >= 1) ? 1 : 0),
                      $sformatf("%0d slots free but offers %0d and %0d", free_count, avail0, avail1));

            // Port 0 gets any slot that is back in the pool, except in the
            // cycle after its own take, when a withdrawn slot is in flight.
            settled = 0;
            for (k = 0; k < 48; k = k + 1)
                settled = settled + (!allocated[k] && cycle - freed_at[k] >= SETTLE_CYCLES);
            if (settled >= 1 && cycle - took0_at >= 2)
                check(avail0, $sformatf("%0d slots back in the pool but port 0 offers none", settled));

            // spares sit behind offers, and a registered take always finds its offer
            check(!dut.spare0_ok || dut.offer0_ok, "spare 0 without offer 0");
            check(!dut.spare1_ok || dut.offer1_ok, "spare 1 without offer 1");
            check(!dut.took0 || dut.offer0_ok, "take 0 registered without offer 0");
            check(!dut.took1 || dut.offer1_ok, "take 1 registered without offer 1");
            withdrawn_seen = withdrawn_seen + dut.withdraw1;
        end

        // apply the takes and the free of this edge
        if (!rst) begin
            if (take0 && avail0) begin
                allocated[slot0] = 1;
                taken_total = taken_total + 1;
                took0_at = cycle;
            end
            if (take1 && avail1) begin
                allocated[slot1] = 1;
                taken_total = taken_total + 1;
            end
            if (free_valid) begin
                allocated[free_slot] = 0;
                freed_at[free_slot] = cycle;
            end
        end
        cycle = cycle + 1;
        free_count = 0;
        for (k = 0; k < 48; k = k + 1)
            free_count = free_count + !allocated[k];
        free_streak = (free_count > 0 && !take0 && !take1 && !free_valid) ? free_streak + 1 : 0;
    end

    // drive one cycle of takes and a free
    task automatic step(input bit t0, input bit t1, input bit f, input [5:0] slot);
        @(negedge clk);
        take0 = t0 && avail0;
        take1 = t1 && avail1;
        free_valid = f;
        free_slot = slot;
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        free_valid = 0;
    endtask

    task automatic expect_offers(input string when);
        @(negedge clk);
        check(avail0 && avail1, $sformatf("offers %0d and %0d %s", avail0, avail1, when));
    endtask

    // take every slot that is offered until none is left
    task automatic take_all(output integer count);
        integer n;
        bit     seen [0:47];
        for (n = 0; n < 48; n = n + 1)
            seen[n] = 0;
        count = 0;
        for (n = 0; n < 200 && count < 48; n = n + 1) begin
            @(negedge clk);
            take0 = avail0;
            take1 = avail1;
            if (avail0) begin
                check(!seen[slot0], $sformatf("slot %0d handed out twice", slot0));
                seen[slot0] = 1;
                count = count + 1;
            end
            if (avail1) begin
                check(!seen[slot1], $sformatf("slot %0d handed out twice", slot1));
                seen[slot1] = 1;
                count = count + 1;
            end
        end
        @(negedge clk);
        take0 = 0;
        take1 = 0;
    endtask

    task automatic free_all();
        integer s;
        for (s = 0; s < 48; s = s + 1)
            if (allocated[s])
                step(0, 0, 1, s);
    endtask

    integer count, n, pick, variant;

    initial begin
        repeat (5) @(negedge clk);
        rst = 0;
        repeat (3) @(negedge clk);

        // a free slot on each port, different slots on the two, in any order
        case_begin("offers");
        expect_offers("after reset");
        step(1, 1, 0, 0);
        expect_offers("after both took");
        step(1, 0, 0, 0);
        expect_offers("after port 0 took");
        step(0, 1, 0, 0);
        expect_offers("after port 1 took");

        // take on both ports in every cycle, each time from the spare
        for (n = 0; n < 8; n = n + 1) begin
            @(negedge clk);
            check(avail0 && avail1, $sformatf("offers %0d and %0d in take cycle %0d", avail0, avail1, n));
            take0 = avail0;
            take1 = avail1;
        end
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        case_end();

        // every slot once, then none, then a freed slot again
        case_begin("exhaust_and_free");
        take_all(count);
        check_eq(count + 20, 48, "slots handed out after the first twenty");
        repeat (3) @(negedge clk);
        check(!avail0 && !avail1, "offer with every slot taken");
        step(0, 0, 1, 6'd7);
        repeat (2) @(negedge clk);
        check((avail0 && slot0 == 7) != (avail1 && slot1 == 7), "freed slot 7 not offered on exactly one port");
        step(1, 1, 0, 0);
        repeat (2) @(negedge clk);
        check(!avail0 && !avail1, "offer after the freed slot was taken again");
        step(0, 0, 1, 6'd40);
        step(0, 0, 1, 6'd3);
        repeat (2) @(negedge clk);
        check(avail0 && avail1, "two freed slots not both offered");
        check((slot0 == 3 && slot1 == 40) || (slot0 == 40 && slot1 == 3),
              $sformatf("offers %0d and %0d after freeing 40 and 3", slot0, slot1));
        free_all();
        repeat (3) @(negedge clk);
        take_all(count);
        check_eq(count, 48, "slots handed out after freeing all");
        free_all();
        case_end();

        // random takes and frees with the model checking every edge
        case_begin("random_traffic");
        for (n = 0; n < 20000; n = n + 1) begin
            @(negedge clk);
            take0 = avail0 && ($urandom % 100) < 40;
            take1 = avail1 && ($urandom % 100) < 40;
            pick = $urandom % 48;
            free_valid = allocated[pick] && ($urandom % 100) < 70
                       && !(take0 && slot0 == pick) && !(take1 && slot1 == pick);
            free_slot = pick;
        end
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        free_valid = 0;
        check(taken_total > 10000, $sformatf("only %0d takes in the random run", taken_total));
        free_all();
        repeat (3) @(negedge clk);
        take_all(count);
        check_eq(count, 48, "slots handed out after the random run");
        free_all();
        case_end();

        // reset with slots taken, then a take in the first cycle after it
        case_begin("reset_mid_traffic");
        for (n = 0; n < 10; n = n + 1)
            step(1, 1, 0, 0);
        @(negedge clk);
        take0 = avail0;
        take1 = avail1;
        rst = 1;
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        repeat (10) @(negedge clk);
        rst = 0;
        clear_model();
        take0 = avail0;
        take1 = avail1;
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        check(avail0 && avail1,
              $sformatf("offers %0d:%0d and %0d:%0d one cycle after the reset", avail0, slot0, avail1, slot1));
        repeat (3) @(negedge clk);
        free_all();
        take_all(count);
        check_eq(count, 48, "slots handed out after the reset");
        free_all();
        case_end();

        // With four slots free, port 0 takes its offer and then its spare.
        // The cycle after the second take shows nothing, because the taken
        // slot is hidden and no spare is left, and a take in that cycle is
        // ignored. The next cycle offers port 1's spare on port 0.
        case_begin("hold_back");
        take_all(count);
        check_eq(count, 48, "slots handed out before the hold-back");
        repeat (3) @(negedge clk);
        step(0, 0, 1, 6'd10);
        step(0, 0, 1, 6'd20);
        step(0, 0, 1, 6'd30);
        step(0, 0, 1, 6'd40);
        repeat (3) @(negedge clk);
        check(avail0 && slot0 == 10 && avail1 && slot1 == 20,
              $sformatf("offers %0d:%0d and %0d:%0d after freeing 10, 20, 30, 40", avail0, slot0, avail1, slot1));
        take0 = 1;
        @(negedge clk);
        check(avail0 && slot0 == 30, $sformatf("offer %0d:%0d after taking slot 10, spare 30 expected", avail0, slot0));
        @(negedge clk);
        check(!avail0, $sformatf("offer %0d:%0d in the cycle after taking the spare", avail0, slot0));
        @(negedge clk);
        take0 = 0;
        check(avail0 && slot0 == 40, $sformatf("offer %0d:%0d after the hold-back, slot 40 expected", avail0, slot0));
        @(negedge clk);
        check(avail0 && slot0 == 40, $sformatf("offer %0d:%0d, a take without an offer was not ignored", avail0, slot0));
        check(avail1 && slot1 == 20, $sformatf("port 1 offers %0d:%0d, slot 20 expected", avail1, slot1));
        free_all();
        case_end();

        // Two slots left, one staged on each port. Port 0 takes its slot,
        // so port 1's becomes the last one. Port 1 takes it in the cycle
        // of port 0's take, or one cycle later, when it is already hidden,
        // or not at all.
        case_begin("withdraw");
        for (variant = 0; variant < 3; variant = variant + 1) begin
            take_all(count);
            repeat (3) @(negedge clk);
            step(0, 0, 1, 6'd12);
            step(0, 0, 1, 6'd34);
            repeat (3) @(negedge clk);
            check(avail0 && slot0 == 12 && avail1 && slot1 == 34,
                  $sformatf("offers %0d:%0d and %0d:%0d after freeing 12 and 34", avail0, slot0, avail1, slot1));

            // port 0 takes, port 1 perhaps too
            take0 = 1;
            take1 = variant == 0;
            @(negedge clk);
            take0 = 0;
            take1 = variant == 1;
            check(!avail0, $sformatf("port 0 offers %0d:%0d after its last take", avail0, slot0));
            check(!avail1, $sformatf("port 1 offers %0d:%0d while its slot is withdrawn", avail1, slot1));
            @(negedge clk);
            take1 = 0;
            if (variant == 0) begin
                check(!avail0 && !avail1, $sformatf("offers %0d:%0d and %0d:%0d after both took the last slots",
                                                    avail0, slot0, avail1, slot1));
            end else begin
                check(avail0 && slot0 == 34, $sformatf("port 0 offers %0d:%0d, withdrawn slot 34 expected", avail0, slot0));
                check(!avail1, $sformatf("port 1 offers %0d:%0d with no slot left", avail1, slot1));
                take0 = 1;
                @(negedge clk);
                take0 = 0;
                check(!avail0 && !avail1, $sformatf("offers %0d:%0d and %0d:%0d after port 0 took slot 34",
                                                    avail0, slot0, avail1, slot1));
            end
            repeat (3) @(negedge clk);
            check(!avail0 && !avail1, "offer with every slot taken");
            check_eq(allocated[12] + allocated[34], 2, "slots 12 and 34 taken");
            free_all();
        end
        case_end();

        // Slots trickle back. Port 0 takes most offers, and port 1
        // asserts take at random, offered or not.
        case_begin("scarce_random");
        withdrawn_seen = 0;
        take_all(count);
        for (n = 0; n < 20000; n = n + 1) begin
            @(negedge clk);
            take0 = avail0 && ($urandom % 100) < 60;
            take1 = ($urandom % 100) < 60;
            pick = $urandom % 48;
            free_valid = allocated[pick] && ($urandom % 100) < 15
                       && !(take0 && slot0 == pick) && !(take1 && avail1 && slot1 == pick);
            free_slot = pick;
        end
        @(negedge clk);
        take0 = 0;
        take1 = 0;
        free_valid = 0;
        check(withdrawn_seen > 200, $sformatf("only %0d withdrawals in the scarce run", withdrawn_seen));
        free_all();
        repeat (3) @(negedge clk);
        take_all(count);
        check_eq(count, 48, "slots handed out after the scarce run");
        free_all();
        case_end();

        tests_done();
    end

    initial begin
        #10ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
