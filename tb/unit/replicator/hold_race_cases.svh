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
