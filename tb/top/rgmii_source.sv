// RGMII feed source
`timescale 1ps/1ps

module rgmii_source #(
    parameter int FEED = 0
) (
    output logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl,
    input  wire        rst_async,
    input  wire        rst_rx,
    input  wire        rx_dv
);
    import tb_pkg::*;

    localparam string NAME = FEED ? "b" : "a";
    localparam string LOG = FEED ? "rx_B.txt" : "rx_A.txt";
    localparam int    IFG_BYTES = 12;
    localparam int    PREAMBLE = 8;

    frame_t planned [$];
    longint link_at_ps [$];
    bit     link_value [$];
    longint stop_at_ps [$];
    longint stop_len_ps [$];
    real    ppm = 0.0;
    real    period_ps = 8000.0;

    bit     link_up = 1;
    frame_t current;

    // Track the frame in progress with a flag. Verilator 5.046 dropped the
    // null test of current from a compound condition.
    bit     sending = 0;
    int     position = 0;
    int     gap = 0;
    bit     stretching = 0;
    bit     expect_first = 0;
    bit     rst_rx_last = 1;
    int     log_fd = 0;
    int     index = 0;

    // file loading
    task automatic load_feed();
        string path = {case_dir(), "/feed_", NAME, ".txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        int number = 0;
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0) begin
            frame_t f;
            longint unsigned value;
            number++;
            split(line, tokens);
            if (skip_line(tokens)) continue;
            f = new;
            f.err_byte = -1;
            f.port = index++;
            if (!(tokens.size() == 2 || (tokens.size() == 4 && tokens[2] == "ERR")) ||
                !parse_num(tokens[0], value) || !parse_bytes(tokens[1], f.data)) begin
                fail($sformatf("feed_%s.txt line %0d not parsed", NAME, number));
                continue;
            end
            f.sched_ps = longint'(value) * 1000;
            if (tokens.size() == 4) begin
                if (!parse_num(tokens[3], value) || value >= f.data.size()) begin
                    fail($sformatf("feed_%s.txt line %0d: bad ERR byte", NAME, number));
                    continue;
                end
                f.err_byte = int'(value);
            end
            if (planned.size() > 0 && f.sched_ps < planned[$].sched_ps)
                fail($sformatf("feed_%s.txt line %0d: time goes back", NAME, number));
            planned.push_back(f);
        end
        $fclose(fd);
        note($sformatf("feed %s: %0d frames from %s", NAME, planned.size(), path));
    endtask

    task automatic load_actions();
        string path = {case_dir(), "/actions.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0) begin
            longint unsigned at, value;
            split(line, tokens);
            if (tokens.size() < 4 || parse_feed(tokens[2]) != FEED) continue;
            if (!parse_num(tokens[0], at)) continue;
            if (tokens[1] == "LINK" && (tokens[3] == "up" || tokens[3] == "down")) begin
                link_at_ps.push_back(longint'(at) * 1000);
                link_value.push_back(tokens[3] == "up");
            end else if (tokens[1] == "CLOCK" && tokens.size() == 5 && tokens[3] == "stop" &&
                         parse_num(tokens[4], value)) begin
                stop_at_ps.push_back(longint'(at) * 1000);
                stop_len_ps.push_back(longint'(value) * 1000);
            end
        end
        $fclose(fd);
    endtask

    task automatic load_ppm();
        string path = {case_dir(), "/ppm.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0) begin
            split(line, tokens);
            if (skip_line(tokens)) continue;
            if (tokens.size() != 2 || parse_feed(tokens[0]) < 0) begin
                fail({"ppm.txt line not parsed: ", chomp(line)});
                continue;
            end
            if (parse_feed(tokens[0]) == FEED && !parse_real(tokens[1], ppm))
                fail({"ppm.txt value not parsed: ", tokens[1]});
        end
        $fclose(fd);
        if (ppm > 100.0 || ppm < -100.0)
            fail($sformatf("feed %s offset %0.1f ppm is beyond 100 ppm", NAME, ppm));

        // offset the clock period
        period_ps = 8000.0 / (1.0 + ppm * 1.0e-6);
        note($sformatf("feed %s: clock %0.1f ppm, period %0.4f ps", NAME, ppm, period_ps));
    endtask

    // frame bookkeeping
    function automatic void log_frame(frame_t f, string status);
        string source = "file";
        if (f.answer) source = "answer";
        if (log_fd != 0) begin
            $fdisplay(log_fd, "%0d %0d %s %s %0d", rel_ns(f.start_ps), rel_ns(f.end_ps), status, source, f.port);
            $fflush(log_fd);
        end
        if (f.answer)
            server_pending--;
    endfunction

    function automatic void cut_current(string why);
        if (!sending) return;
        current.end_ps = $time;
        warn($sformatf("feed %s: frame %0d cut by %s", NAME, current.port, why));
        log_frame(current, "cut");
        current = null;
        sending = 0;
        gap = IFG_BYTES;
    endfunction

    function automatic void finish_current();
        string key = payload_key(current.data, 4);
        bit good = current.err_byte < 0 && fcs_ok(current.data);
        current.end_ps = $time;
        if (good && key != "" && !arrival_ps.exists(key)) begin
            arrival_ps[key] = $time;
            arrival_feed[key] = FEED;
        end
        frames_in[FEED]++;
        last_activity_ps = $time;
        log_frame(current, "sent");
        current = null;
        sending = 0;
        gap = IFG_BYTES;
    endfunction

    // earliest due frame
    function automatic frame_t take_due(longint t_ps);
        bit plan_due = planned.size() > 0 && phase >= PH_TRAFFIC && t0_ps + planned[0].sched_ps <= t_ps;
        bit inject_due = inject[FEED].size() > 0 && inject[FEED][0].sched_ps <= t_ps;
        if (plan_due && (!inject_due || t0_ps + planned[0].sched_ps <= inject[FEED][0].sched_ps))
            return planned.pop_front();
        if (inject_due)
            return inject[FEED].pop_front();
        return null;
    endfunction

    // byte and control of one receive cycle
    task automatic next_cycle(input longint t_rise, output byte unsigned data, output bit dv, output bit er);
        dv = 0;
        er = 0;

        // in-band status
        data = {2{1'b1, 2'b10, link_up}};

        // apply link changes
        while (link_at_ps.size() > 0 && phase >= PH_TRAFFIC && t0_ps + link_at_ps[0] <= t_rise) begin
            link_up = link_value.pop_front();
            void'(link_at_ps.pop_front());
            if (link_up)
                note($sformatf("feed %s: link up", NAME));
            else
                note($sformatf("feed %s: link down", NAME));
            if (!link_up) cut_current("link down");
        end

        // Hold a preamble through an rx reset, because the receive cells delay
        // RX_DV by three cycles and the reset is released on the third edge.
        // The frame then reaches the MAC in its first cycle out of reset.
        if (rst_async && phase >= PH_TRAFFIC && !sending && gap == 0 && planned.size() > 0 && link_up) begin
            current = planned.pop_front();
            current.start_ps = t_rise;
            sending = 1;
            position = 0;
            stretching = 1;
            expect_first = 1;
            note($sformatf("feed %s: frame %0d held in its preamble until the rx reset ends", NAME, current.port));
        end
        if (stretching && !rst_async)
            stretching = 0;

        // pick a due frame
        if (!sending && gap == 0) begin
            frame_t f = take_due(t_rise);
            while (f != null && !link_up) begin
                f.start_ps = t_rise;
                f.end_ps = t_rise;
                log_frame(f, "dropped");
                f = take_due(t_rise);
            end
            if (f != null) begin
                current = f;
                sending = 1;
                position = 0;
            end
        end

        if (sending && stretching) begin
            dv = 1;
            data = 8'h55;
        end else if (sending) begin
            int k = position - PREAMBLE;
            if (position == 0 && current.start_ps == 0) current.start_ps = t_rise;
            dv = 1;
            data = position < PREAMBLE - 1 ? 8'h55 : position == PREAMBLE - 1 ? 8'hD5 : current.data[k];
            er = k >= 0 && k == current.err_byte;
            position++;
        end else if (gap > 0) begin
            gap--;
        end
    endtask

    task automatic wait_until(longint t_ps);
        if (t_ps > $time) #(t_ps - $time);
    endtask

    // pin driver
    initial begin
        longint base_ps = 3000;
        longint cycle = 0;
        rxc = 0;
        rxd = 4'b1101;
        rx_ctl = 0;
        load_feed();
        load_actions();
        load_ppm();
        log_fd = open_out(LOG);

        forever begin
            longint t_rise, t_fall;
            byte unsigned data;
            bit dv, er;

            t_rise = base_ps + longint'(real'(2 * cycle) * period_ps / 2.0);
            t_fall = base_ps + longint'(real'(2 * cycle + 1) * period_ps / 2.0);
            wait_until(t_rise - 2000);

            // stop the clock, cutting any frame
            if (stop_at_ps.size() > 0 && phase >= PH_TRAFFIC && t0_ps + stop_at_ps[0] <= t_rise) begin
                longint length;
                length = stop_len_ps.pop_front();
                void'(stop_at_ps.pop_front());
                note($sformatf("feed %s: clock stopped for %0d ns", NAME, length / 1000));
                cut_current("clock stop");
                rxd = 4'b0000;
                rx_ctl = 0;
                wait_until($time + length);
                note($sformatf("feed %s: clock running", NAME));
                base_ps = $time + 2000;
                cycle = 0;
                continue;
            end

            next_cycle(t_rise, data, dv, er);
            rxd = data[3:0];
            rx_ctl = dv;
            wait_until(t_rise);

            // check the first cycle after an rx reset
            if (rst_rx_last && !rst_rx && phase >= PH_TRAFFIC) begin
                if (!expect_first)
                    fail($sformatf("feed %s: busy with a frame when the rx reset began, so none was placed in the first cycle after it", NAME));
                else if (rx_dv)
                    note($sformatf("feed %s: frame seen in the first rx cycle after reset", NAME));
                else
                    fail($sformatf("feed %s: first rx cycle after reset carries no frame", NAME));
                expect_first = 0;
            end
            rst_rx_last = rst_rx;
            rxc = 1;

            wait_until(t_fall - 2000);
            rxd = data[7:4];
            rx_ctl = dv ^ er;
            wait_until(t_fall);
            rxc = 0;
            if (sending && position == PREAMBLE + current.data.size())
                finish_current();

            source_done[FEED] = phase >= PH_TRAFFIC && !sending && planned.size() == 0 &&
                                inject[FEED].size() == 0 && link_at_ps.size() == 0 && stop_at_ps.size() == 0;
            cycle++;
        end
    end

    final if (log_fd != 0) $fclose(log_fd);

endmodule
