// Hold slot read and write races

        // release read before its hold copy wrote the slot
        case_begin("release_before_hold_copy");
        set_channel(25, 12'b0000_0000_0011, 32'h4242_2424);
        count_before = stat_count[{`ST_GRP_PORT, 5'd0, 4'd3}] + stat_count[{`ST_GRP_PORT, 5'd1, 4'd3}];
        for (n = 0; n < 6; n = n + 1) begin
            $display("INFO %0d ns: release_before_hold_copy: release %0d cycles after the hold", $time, 3 * n);

            // queue a 95-word hold ahead, so that the second one waits for the hold stream
            new_frame(0, 1514, 25, f);
            hold_frame(f);
            held_list[0] = f;
            new_frame(1, 1514, 25, f);
            hold_frame(f);
            held_list[1] = f;

            // release the second frame while its slot is still unwritten
            repeat (3 * n) @(negedge clk);
            release_frame(held_list[1]);
            repeat (10) @(negedge clk);
            release_frame(held_list[0]);
            settle("release before hold copy", 20000);
        end
        check_eq(stat_count[{`ST_GRP_PORT, 5'd0, 4'd3}] + stat_count[{`ST_GRP_PORT, 5'd1, 4'd3}] - count_before,
                 24, "released frames copied to ports 0 and 1");
        case_end();

        // Lagging port started from its slot in the round of the hold copy.
        // Port 1 is idle and copies the long frame directly.
        case_begin("lagging_start_meets_hold_copy");
        set_channel(26, 12'b0000_0000_0100, 32'h1357_9BDF);
        set_channel(27, 12'b0000_0000_0110, 32'h0246_8ACE);
        count_before = stat_count[{`ST_GRP_PORT, 5'd2, 4'd5}];
        slow_before = stat_count[{`ST_GRP_PORT, 5'd1, 4'd4}];
        for (n = 0; n < 18 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: lagging_start_meets_hold_copy: %0d-byte frame, dispatch %0d cycles later",
                     $time, 60 + 64 * (n / 6), n % 6);

            // wait for port 1 to drain, then keep port 2 copying a short frame
            while (!port_idle[1] || !port_idle[2])
                @(negedge clk);
            new_frame(0, 60 + 64 * (n / 6), 26, f);
            new_frame(1, 1514, 27, hold_f);
            dispatch(f, 0, 0);
            repeat (n % 6) @(negedge clk);
            dispatch(hold_f, 0, 0);
            settle("lagging start meets hold copy", 20000);
        end
        $display("INFO %0d ns: lagging_start_meets_hold_copy: %0d copies to port 2 through a hold slot, %0d direct to port 1",
                 $time, stat_count[{`ST_GRP_PORT, 5'd2, 4'd5}] - count_before,
                 stat_count[{`ST_GRP_PORT, 5'd1, 4'd4}] - slow_before);
        check(stat_count[{`ST_GRP_PORT, 5'd2, 4'd5}] - count_before >= 6, "port 2 lagged in too few rounds");
        check_eq(stat_count[{`ST_GRP_PORT, 5'd1, 4'd4}] - slow_before, 18, "direct copies to port 1");
        case_end();

        // Two lagging ports on one slot, one of them started in the round of
        // the hold copy. Port 1 still drains the frame before, so it lags too.
        // Stop at the first miss, because the frames left behind hold feed
        // buffer space and the next frame would wait for it forever.
        case_begin("two_lagging_ports_share_slot");
        count_before = stat_count[{`ST_GRP_PORT, 5'd1, 4'd5}];
        for (n = 0; n < 18 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: two_lagging_ports_share_slot: %0d-byte frame, dispatch %0d cycles later",
                     $time, 60 + 64 * (n / 6), n % 6);
            new_frame(0, 60 + 64 * (n / 6), 26, f);
            new_frame(1, 1514, 27, hold_f);
            dispatch(f, 0, 0);
            repeat (n % 6) @(negedge clk);
            dispatch(hold_f, 0, 0);
            settle("two lagging ports share a slot", 20000);
            if (case_misses != 0)
                $display("INFO %0d ns: two_lagging_ports_share_slot: port 1 busy %b queue empty %b, port 2 busy %b queue empty %b",
                         $time, dut.busy[1], dut.queue_empty[1], dut.busy[2], dut.queue_empty[2]);
        end
        $display("INFO %0d ns: two_lagging_ports_share_slot: %0d copies to port 1 through a hold slot",
                 $time, stat_count[{`ST_GRP_PORT, 5'd1, 4'd5}] - count_before);
        check(stat_count[{`ST_GRP_PORT, 5'd1, 4'd5}] - count_before >= 3, "port 1 lagged in too few rounds");
        case_end();

        // Three lagging ports on one slot. Ports 2 and 3 copy a short frame
        // and port 1 still drains the frame before, so each empties its queue
        // with its own start from the slot.
        case_begin("three_lagging_ports_share_slot");
        set_channel(28, 12'b0000_0000_1100, 32'h1111_2222);
        set_channel(29, 12'b0000_0000_1110, 32'h3333_4444);
        count_before = queued_starts[1] + queued_starts[2] + queued_starts[3];
        for (n = 0; n < 18 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: three_lagging_ports_share_slot: %0d-byte frame, dispatch %0d cycles later",
                     $time, 60 + 64 * (n / 6), n % 6);
            new_frame(0, 60 + 64 * (n / 6), 28, f);
            new_frame(1, 1514, 29, hold_f);
            dispatch(f, 0, 0);
            repeat (n % 6) @(negedge clk);
            dispatch(hold_f, 0, 0);
            settle("three lagging ports share a slot", 20000);
        end
        $display("INFO %0d ns: three_lagging_ports_share_slot: %0d queued starts on ports 1 to 3",
                 $time, queued_starts[1] + queued_starts[2] + queued_starts[3] - count_before);
        check(queued_starts[1] + queued_starts[2] + queued_starts[3] - count_before >= 36,
              "ports 1 to 3 lagged in too few rounds");
        case_end();

        // A release from a slot that a lagging port also waits for. Port 2
        // copies a short frame, and port 1 is idle in even rounds and still
        // drains the frame before in odd ones. Releases soon after the hold
        // find the slot filling, so both ports queue on it.
        case_begin("lagging_port_and_release_share_slot");
        count_before = queued_starts[2];
        slow_before = queued_starts[1];
        for (n = 0; n < 24 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: lagging_port_and_release_share_slot: %0d-byte frame, release %0d cycles after the hold",
                     $time, 60 + 64 * (n / 12), 4 * ((n / 2) % 6));
            if (n % 2 == 0)
                while (!port_idle[1] || !port_idle[2])
                    @(negedge clk);
            new_frame(1, 1514, 27, hold_f);
            hold_frame(hold_f);
            new_frame(0, 60 + 64 * (n / 12), 26, f);
            dispatch(f, 0, 0);
            repeat (4 * ((n / 2) % 6)) @(negedge clk);
            release_frame(hold_f);
            settle("lagging port and release share a slot", 20000);
        end
        $display("INFO %0d ns: lagging_port_and_release_share_slot: %0d queued starts on port 1, %0d on port 2",
                 $time, queued_starts[1] - slow_before, queued_starts[2] - count_before);
        check(queued_starts[2] - count_before >= 24, "port 2 lagged in too few rounds");
        check(queued_starts[1] - slow_before >= 6, "port 1 lagged in too few rounds");
        case_end();

        // A core reset while two lagging ports wait on one slot, then the
        // same traffic again from the cleared state.
        case_begin("reset_with_lagging_ports");
        for (n = 0; n < 6 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: reset_with_lagging_ports: reset %0d cycles after the long frame", $time, 2 + 7 * n);
            for (p = 0; p < 12; p = p + 1)
                set_port(p, 1, 16);
            set_channel(26, 12'b0000_0000_0100, 32'h1357_9BDF);
            set_channel(27, 12'b0000_0000_0110, 32'h0246_8ACE);
            send_frame(1, 1514, 27, 0, 0);
            settle("before the reset", 20000);
            new_frame(0, 124, 26, f);
            new_frame(1, 1514, 27, hold_f);
            dispatch(f, 0, 0);
            dispatch(hold_f, 0, 0);
            repeat (2 + 7 * n) @(negedge clk);
            core_reset();

            // an access in the first cycle after the reset
            dispatch_now = 1;
            send_frame(0, 100, 27, 0, 0);
            dispatch_now = 0;
            for (p = 0; p < 12; p = p + 1)
                set_port(p, 1, 16);
            set_channel(26, 12'b0000_0000_0100, 32'h1357_9BDF);
            set_channel(27, 12'b0000_0000_0110, 32'h0246_8ACE);
            send_frame(1, 1514, 27, 0, 0);
            new_frame(0, 124, 26, f);
            new_frame(1, 1514, 27, hold_f);
            dispatch(f, 0, 0);
            dispatch(hold_f, 0, 0);
            settle("after a reset with lagging ports", 20000);
        end
        case_end();

        // Ports 1 and 2 both copy a short frame when the long frame comes,
        // so the frame goes through the hold copy stream alone. Each port
        // finishes a few cycles later and queues its start from the slot,
        // whose stream comes ahead of the hold stream in every round.
        case_begin("lagging_starts_before_hold_stream");
        set_channel(24, 12'b0000_0000_0010, 32'h7373_3737);
        count_before = queued_starts[1] + queued_starts[2];
        for (n = 0; n < 24 && case_misses == 0; n = n + 1) begin
            $display("INFO %0d ns: lagging_starts_before_hold_stream: %0d-byte frames, dispatch %0d cycles later",
                     $time, 60 + 64 * (n / 8), n % 8);
            while (!port_idle[1] || !port_idle[2])
                @(negedge clk);
            new_frame(0, 60 + 64 * (n / 8), 24, f);
            new_frame(0, 60 + 64 * (n / 8), 26, host_f);
            new_frame(1, 1514, 27, hold_f);
            dispatch(f, 0, 0);
            dispatch(host_f, 0, 0);
            repeat (n % 8) @(negedge clk);
            dispatch(hold_f, 0, 0);
            settle("lagging starts before the hold stream", 20000);
        end
        $display("INFO %0d ns: lagging_starts_before_hold_stream: %0d queued starts on ports 1 and 2",
                 $time, queued_starts[1] + queued_starts[2] - count_before);
        check(queued_starts[1] + queued_starts[2] - count_before >= 24, "ports 1 and 2 lagged in too few rounds");
        case_end();

        // Ten released frames of 95 words to idle port 4, then a live frame
        // of another channel while releases still wait. The port lags for
        // the live frame, which goes through a hold slot.
        case_begin("live_frame_behind_release_burst");
        set_channel(30, 12'b0000_0001_0000, 32'h5151_1515);
        set_channel(31, 12'b0000_0001_0000, 32'h6262_2626);
        while (!port_idle[4])
            @(negedge clk);
        for (n = 0; n < 10; n = n + 1) begin
            new_frame(n % 2, 1514, 30, f);
            hold_frame(f);
            held_list[n] = f;
        end
        repeat (2000) @(negedge clk);
        count_before = stat_count[{`ST_GRP_PORT, 5'd4, 4'd4}];
        slow_before = stat_count[{`ST_GRP_PORT, 5'd4, 4'd5}];
        dropped = queued_starts[4];
        for (n = 0; n < 10; n = n + 1)
            release_frame(held_list[n]);
        new_frame(0, 1514, 31, f);
        dispatch(f, 0, 0);
        settle("live frame behind a release burst", 20000);
        $display("INFO %0d ns: live_frame_behind_release_burst: port 4 copied %0d frames through a slot, %0d directly, %0d queued",
                 $time, stat_count[{`ST_GRP_PORT, 5'd4, 4'd5}] - slow_before,
                 stat_count[{`ST_GRP_PORT, 5'd4, 4'd4}] - count_before, queued_starts[4] - dropped);
        check_eq(stat_count[{`ST_GRP_PORT, 5'd4, 4'd4}] - count_before, 0, "direct copies of the live frame to port 4");
        check_eq(stat_count[{`ST_GRP_PORT, 5'd4, 4'd5}] - slow_before, 11, "copies to port 4 through a slot");
        check_eq(queued_starts[4] - dropped, 10, "queued starts on port 4");
        case_end();

        // Tracker hold requests in runs of two to five, one to three cycles
        // apart. The hold request queue keeps its head in a register and
        // takes the entry behind it from its block RAM, or from its push
        // registers when that entry was written in the last two cycles, and
        // close runs reach both. Every held frame is released to ports 0 and
        // 3 and must arrive whole.
        case_begin("hold_requests_back_to_back");
        set_channel(29, 12'b0000_0000_1001, 32'h2468_1357);
        count_before = stat_count[{`ST_GRP_PORT, 5'd0, 4'd3}];
        slow_before = 0;
        for (n = 0; n < 12; n = n + 1) begin
            held_count = 2 + n % 4;
            window = 1 + n / 4;
            $display("INFO %0d ns: hold_requests_back_to_back: %0d requests %0d cycles apart", $time, held_count, window);
            for (p = 0; p < held_count; p = p + 1) begin
                new_frame(p % 2, 100 + 280 * p + 10 * n, 29, f);
                held_list[p] = f;
            end
            @(negedge clk);
            for (p = 0; p < held_count; p = p + 1) begin
                for (waited = 47; waited >= 0 && slot_used[waited]; waited = waited - 1)
                    ;
                check(waited >= 0, "no slot left for a hold");
                slot_used[waited] = 1;
                frame_slot[held_list[p]] = waited;
                hold_valid = 1;
                hold_fh = handle(held_list[p]);
                hold_slot = waited;
                @(negedge clk);
                hold_valid = 0;
                repeat (window - 1) @(negedge clk);
            end
            repeat (20) @(negedge clk);
            for (p = 0; p < held_count; p = p + 1)
                release_frame(held_list[p]);
            slow_before = slow_before + held_count;
            settle("hold requests back to back", 20000);
        end
        check_eq(stat_count[{`ST_GRP_PORT, 5'd0, 4'd3}] - count_before, slow_before, "released frames copied to port 0");
        case_end();
