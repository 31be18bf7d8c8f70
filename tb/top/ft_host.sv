// USB FIFO bridge and host
`timescale 1ps/1ps

module ft_host (
    input  wire       ft_clk,
    inout  wire [7:0] ft_data,
    output logic      ft_rxf_n,
    output logic      ft_txe_n,
    input  wire       ft_rd_n,
    input  wire       ft_wr_n,
    input  wire       ft_oe_n,
    input  wire       engine_drives,
    input  wire [4:0] reset_request,
    input  wire       rst_bridge
);
    import tb_pkg::*;

    localparam int     STATS_ENTRIES = 2048;
    localparam int     ID_REG = 16'h0000;
    localparam int     ID_VALUE = 32'h4D44_4631;
    localparam longint ANSWER_TIMEOUT_PS = 200_000_000;
    localparam longint RESET_TIMEOUT_PS = 50_000_000;

    // response kinds
    localparam int R_WRITE = 0;
    localparam int R_READ  = 1;
    localparam int R_STATS = 2;
    localparam int R_ID    = 3;
    localparam int R_PROBE = 4;
    localparam int PROBES_AFTER_RELEASE = 8;

    byte unsigned to_engine [$];
    byte unsigned message [$];
    int           pending_kind [$];
    int           pending_reg [$];
    longint       answer_ps = 0;
    int           window = 32;
    bit           stalls = 1;
    int unsigned  lfsr = 32'h1234_5678;
    int           stall_left = 0;
    int           cycles_out = -1;
    longint       stall_until_ps = 0;
    logic [7:0]   drive_byte = 8'h00;

    int unsigned  stat_events [STATS_ENTRIES];
    int unsigned  stat_amount [STATS_ENTRIES];
    bit           stat_seen [2 * STATS_ENTRIES];
    int           reads_fd = 0;
    int           host_fd = 0;
    int           received = 0;

    // registers read across a core reset, with their reset values
    int unsigned  probe_value [int];
    int           probe_order [$];
    int           probes_out = 0;
    int           probe_id_good = 0;
    int           probe_delay_ns = 0;

    assign ft_data = !ft_oe_n ? drive_byte : 8'bz;

    initial begin
        int seed;
        ft_rxf_n = 1;
        ft_txe_n = 1;
        void'($value$plusargs("ft_window=%d", window));
        if ($value$plusargs("seed=%d", seed)) lfsr = lfsr ^ seed;
        if ($test$plusargs("ft_no_stalls")) stalls = 0;
        void'($value$plusargs("probe_delay_ns=%d", probe_delay_ns));
    end

    // chip pins
    always @(posedge ft_clk) begin
        // drop a message that a bridge reset cut
        if (rst_bridge && message.size() > 0) begin
            warn($sformatf("bridge reset cut a message after %0d bytes", message.size()));
            message.delete();
        end

        // count bridge cycles from the end of a bridge reset in traffic
        if (rst_bridge)
            cycles_out = phase >= PH_TRAFFIC ? 0 : -1;
        else if (cycles_out >= 0)
            cycles_out++;

        // move bytes
        if (!ft_wr_n && !ft_txe_n)
            take_byte(ft_data);
        if (!ft_rd_n && !ft_rxf_n) begin
            if (ft_oe_n)
                fail("bridge took a byte with OE# high, so the byte was never on the bus");
            void'(to_engine.pop_front());
            if (cycles_out >= 0)
                note($sformatf("first byte taken in bridge cycle %0d after the bridge reset", cycles_out));
            cycles_out = -1;
        end

        if (!ft_oe_n && engine_drives)
            fail("bridge drives the data bus while OE# is low");
        if (rst_bridge && ((!ft_wr_n && !ft_txe_n) || (!ft_rd_n && !ft_rxf_n)))
            fail("bridge transfer while the bridge domain is in reset");

        // throttle TXE# at random to make the bridge wait
        lfsr = lfsr * 1103515245 + 12345;
        if (stall_left > 0)
            stall_left--;
        else if (stalls && lfsr[20:16] == 0)
            stall_left = 1 + int'(lfsr[27:24]);

        ft_txe_n <= stall_left > 0 || $time < stall_until_ps;
        ft_rxf_n <= to_engine.size() == 0;
        drive_byte <= to_engine.size() > 0 ? to_engine[0] : 8'h00;
    end

    // messages from the engine
    function automatic void take_byte(byte unsigned value);
        int need;
        message.push_back(value);
        case (message[0])
            8'hB1: need = 1;
            8'hB2: need = 5;
            8'hB3: need = message.size() >= 4 ? 4 + int'({message[2], message[3]}) : 4;
            default: begin
                fail($sformatf("bridge sent 0x%02x, which starts no message", message[0]));
                message.delete();
                return;
            end
        endcase
        if (message.size() < need) return;
        answer_ps = $time;

        if (message[0] == 8'hB3) begin
            received++;
            if (host_fd != 0)
                $fdisplay(host_fd, "%0d %0d %s", rel_ns($time), message[1],
                          bytes_hex(message, 4, message.size() - 4));
        end else if (pending_kind.size() == 0) begin
            fail($sformatf("bridge answered 0x%02x with no command outstanding", message[0]));
        end else begin
            int kind = pending_kind.pop_front();
            int number = pending_reg.pop_front();
            int unsigned value = {message.size() == 5 ? {message[1], message[2], message[3], message[4]} : 32'd0};
            if ((kind == R_WRITE) != (message[0] == 8'hB1))
                fail($sformatf("bridge answer 0x%02x out of order for register 0x%04x", message[0], number));
            else if (kind == R_READ && reads_fd != 0)
                $fdisplay(reads_fd, "%0d 0x%04x 0x%08x", rel_ns($time), number, value);
            else if (kind == R_ID && value != ID_VALUE)
                fail($sformatf("ID read after reset returned 0x%08x", value));
            else if (kind == R_ID)
                note("ID read after reset returned the right value");
            else if (kind == R_PROBE) begin
                probes_out++;
                if (number == ID_REG && value == ID_VALUE) probe_id_good++;
                if (value != 0 && value != probe_value[number])
                    fail($sformatf("read of 0x%04x across the core reset returned 0x%08x, neither zero nor its reset value 0x%08x",
                                   number, value, probe_value[number]));
                if (reads_fd != 0)
                    $fdisplay(reads_fd, "%0d 0x%04x 0x%08x", rel_ns($time), number, value);
            end
            else if (kind == R_STATS) begin
                int entry = (number - 16'h1000) / 2;
                stat_seen[number - 16'h1000] = 1;
                if (number % 2 == 0)
                    stat_events[entry] = value;
                else
                    stat_amount[entry] = value;
            end
        end
        message.delete();
    endfunction

    // host commands
    task automatic wait_window(int limit);
        while (pending_kind.size() > limit && !aborted) @(posedge ft_clk);
    endtask

    // time the answer from the first outstanding command
    function automatic void mark_issue();
        if (pending_kind.size() == 0) answer_ps = $time;
    endfunction

    task automatic reg_write(int number, int unsigned value);
        wait_window(window - 1);
        mark_issue();
        pending_kind.push_back(R_WRITE);
        pending_reg.push_back(number);
        to_engine.push_back(8'hA1);
        for (int i = 1; i >= 0; i--) to_engine.push_back(number[8*i +: 8]);
        for (int i = 3; i >= 0; i--) to_engine.push_back(value[8*i +: 8]);
        reg_mirror[number] = value;
    endtask

    task automatic reg_read(int number, int kind);
        wait_window(window - 1);
        mark_issue();
        pending_kind.push_back(kind);
        pending_reg.push_back(number);
        to_engine.push_back(8'hA2);
        for (int i = 1; i >= 0; i--) to_engine.push_back(number[8*i +: 8]);
    endtask

    task automatic send_frame(int feed, ref byte unsigned data[$]);
        to_engine.push_back(8'hA3);
        to_engine.push_back(byte'(feed));
        to_engine.push_back(byte'(data.size() >> 8));
        to_engine.push_back(byte'(data.size()));
        foreach (data[i]) to_engine.push_back(data[i]);
    endtask

    task automatic wait_reset(logic [4:0] domains, bit level, string what);
        longint limit = $time + RESET_TIMEOUT_PS;
        while (((reset_request & domains) != 0) != level && !aborted) begin
            if ($time > limit) begin
                fail($sformatf("reset %s of mask 0x%02x timed out", what, domains));
                return;
            end
            @(posedge ft_clk);
        end
    endtask

    task automatic do_reset(int mask);
        logic [4:0] domains = mask[5] ? 5'h1F : mask[4:0];

        // drain outstanding commands so that no answer is lost in the reset
        wait_window(0);
        note($sformatf("reset mask 0x%02x", mask));
        if (mask[4:0] != 0) begin
            to_engine.push_back(8'hA4);
            to_engine.push_back(byte'(mask[4:0]));
        end
        if (mask[5]) pin_reset_req = 1;

        // queue a read during the reset so that it is waiting in the first cycle after it
        wait_reset(domains, 1, "assertion");
        if (domains[0])
            probe_core_reset(domains);
        else if (domains[4])
            reg_read(ID_REG, R_ID);
        wait_reset(domains, 0, "release");
        note($sformatf("reset mask 0x%02x released", mask));
    endtask

    // registers of probes.txt, where the case has one
    task automatic read_probes();
        string path = {case_dir(), "/probes.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        if (fd == 0) return;
        while ($fgets(line, fd) > 0) begin
            longint unsigned number, value;
            split(line, tokens);
            if (skip_line(tokens)) continue;
            if (tokens.size() != 2 || !parse_num(tokens[0], number) || !parse_num(tokens[1], value) ||
                number > 16'hFFFF) begin
                fail({"probes.txt line not parsed: ", chomp(line)});
                continue;
            end
            probe_value[int'(number)] = int'(value);
            probe_order.push_back(int'(number));
        end
        $fclose(fd);
    endtask

    // Read the probe registers back to back across a core reset. A read that
    // meets the reset is answered with zero, and every later one must return
    // the reset value, never the value from before the reset.
    task automatic probe_core_reset(logic [4:0] domains);
        int after = 0;
        int issued = 0;
        probe_value[ID_REG] = ID_VALUE;
        probe_order.push_back(ID_REG);
        read_probes();
        probes_out = 0;
        probe_id_good = 0;

        // read once in the reset, then wait so that a read meets the release
        reg_read(ID_REG, R_PROBE);
        repeat ((probe_delay_ns * 1000 + 16_666) / 16_667) @(posedge ft_clk);
        while (after < PROBES_AFTER_RELEASE && !aborted) begin
            reg_read(probe_order[issued % probe_order.size()], R_PROBE);
            issued++;
            wait_window(1);
            if ((reset_request & domains) == 0) after++;
        end
        wait_window(0);
        note($sformatf("%0d probe reads across the core reset answered, %0d of ID with its value",
                       probes_out, probe_id_good));
        if (probe_id_good == 0 && !aborted)
            fail("no read of ID after the core reset returned 0x4D444631");
        probe_order.delete();
    endtask

    // setup writes
    task automatic run_setup();
        string path = {case_dir(), "/setup.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        int count = 0;
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0 && !aborted) begin
            longint unsigned number, value;
            split(line, tokens);
            if (skip_line(tokens)) continue;
            if (tokens.size() != 3 || tokens[0] != "W" || !parse_num(tokens[1], number) ||
                !parse_num(tokens[2], value) || number > 16'hFFFF) begin
                fail({"setup.txt line not parsed: ", chomp(line)});
                continue;
            end
            reg_write(int'(number), int'(value));
            count++;
        end
        $fclose(fd);
        wait_window(0);
        if (!aborted)
            note($sformatf("setup: %0d register writes acknowledged", count));
    endtask

    // timed actions
    task automatic run_actions();
        string path = {case_dir(), "/actions.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        longint last_ps = 0;
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0 && !aborted) begin
            longint unsigned at, number, value;
            byte unsigned data[$];
            split(line, tokens);
            if (skip_line(tokens)) continue;
            if (tokens.size() < 2 || !parse_num(tokens[0], at)) begin
                fail({"actions.txt line not parsed: ", chomp(line)});
                continue;
            end
            if (longint'(at) * 1000 < last_ps)
                fail({"actions.txt time goes back: ", chomp(line)});
            last_ps = longint'(at) * 1000;

            // wait for the action time
            while ($time < t0_ps + last_ps && !aborted) @(posedge ft_clk);

            if (tokens[1] == "W" && tokens.size() == 4 && parse_num(tokens[2], number) && parse_num(tokens[3], value))
                reg_write(int'(number), int'(value));
            else if (tokens[1] == "R" && tokens.size() == 3 && parse_num(tokens[2], number))
                reg_read(int'(number), R_READ);
            else if (tokens[1] == "RESET" && tokens.size() == 3 && parse_num(tokens[2], value) && value < 64)
                do_reset(int'(value));
            else if (tokens[1] == "STALL" && tokens.size() == 3 && parse_num(tokens[2], value)) begin
                stall_until_ps = $time + longint'(value) * 1000;
                note($sformatf("host stops reading for %0d ns", value));
            end
            else if (tokens[1] == "SEND" && tokens.size() == 4 && parse_feed(tokens[2]) >= 0 && parse_bytes(tokens[3], data))
                send_frame(parse_feed(tokens[2]), data);
            else if (tokens[1] == "LINK" && tokens.size() == 4 && parse_feed(tokens[2]) >= 0 &&
                     (tokens[3] == "up" || tokens[3] == "down"))
                ;
            else if (tokens[1] == "CLOCK" && tokens.size() == 5 && parse_feed(tokens[2]) >= 0 &&
                     tokens[3] == "stop" && parse_num(tokens[4], value))
                ;
            else
                fail({"actions.txt line not parsed: ", chomp(line)});
        end
        $fclose(fd);
    endtask

    // statistics after traffic
    task automatic read_stats();
        int fd;
        note($sformatf("reading %0d statistics entries", STATS_ENTRIES));
        for (int n = 0; n < STATS_ENTRIES && !aborted; n++) begin
            reg_read(16'h1000 + 2 * n, R_STATS);
            reg_read(16'h1001 + 2 * n, R_STATS);
        end
        wait_window(0);
        foreach (stat_seen[i])
            if (!stat_seen[i]) begin
                fail($sformatf("statistics register 0x%04x was not read", 16'h1000 + i));
                break;
            end
        fd = open_out("stats.txt");
        if (fd == 0) return;
        for (int n = 0; n < STATS_ENTRIES; n++)
            $fdisplay(fd, "%0d %0d %0d", n, stat_events[n], stat_amount[n]);
        $fclose(fd);
    endtask

    // answer watchdog
    initial forever begin
        #1_000_000;
        if (pending_kind.size() > 0 && $time - answer_ps > ANSWER_TIMEOUT_PS && !aborted) begin
            fail($sformatf("bridge gave no answer for %0d us with %0d commands outstanding",
                           ANSWER_TIMEOUT_PS / 1_000_000, pending_kind.size()));
            aborted = 1;
        end
    end

    // host sequence
    task automatic run_host();
        while (phase < PH_SETUP) @(posedge ft_clk);
        answer_ps = $time;
        run_setup();
        if (aborted) return;

        // start traffic on the next microsecond
        t0_ps = ($time / 1_000_000 + 1) * 1_000_000;
        while ($time < t0_ps) @(posedge ft_clk);
        phase = PH_TRAFFIC;
        note("traffic starts");

        run_actions();
        wait_window(0);
        host_done = 1;
        note("actions done");

        while (phase < PH_STATS && !aborted) @(posedge ft_clk);
        if (aborted) return;
        read_stats();
        note($sformatf("statistics read, %0d host frames received", received));
        phase = PH_DONE;
    endtask

    initial begin
        reads_fd = open_out("reads.txt");
        host_fd = open_out("host.txt");
        run_host();
    end

    final begin
        if (reads_fd != 0) $fclose(reads_fd);
        if (host_fd != 0) $fclose(host_fd);
    end

endmodule
