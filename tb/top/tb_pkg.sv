// Top-level testbench shared state
`timescale 1ps/1ps

package tb_pkg;

    // run phases
    localparam int PH_RESET   = 0;
    localparam int PH_SETUP   = 1;
    localparam int PH_TRAFFIC = 2;
    localparam int PH_STATS   = 4;
    localparam int PH_DONE    = 5;

    localparam int MAX_ERRORS = 50;
    localparam longint IFG_PS = 96_000;

    class frame_t;
        byte unsigned data[$];
        longint       sched_ps;
        longint       start_ps;
        longint       end_ps;
        int           port;
        int           err_byte;
        bit           answer;
    endclass

    import "DPI-C" function void tb_report_failure();

    int     phase = PH_RESET;
    longint t0_ps = 0;
    int     errors = 0;
    int     warnings = 0;
    bit     aborted = 0;

    // completion flags
    bit     source_done [2] = '{0, 0};
    bit     host_done = 0;
    int     server_pending = 0;
    longint last_activity_ps = 0;
    bit     pin_reset_req = 0;

    // register values written through the bridge
    int unsigned reg_mirror [int];

    // Transmit and core resets during traffic, for the transmitter monitors.
    // A frame that overlaps one of these windows may end cut or with TX_ER.
    localparam longint PORT_RESET_MARGIN_PS = 100_000;
    bit     port_reset_on = 0;
    longint port_reset_from_ps = -1;
    longint port_reset_until_ps = -1;
    int     cut_frames = 0;

    // earliest good copy of every UDP payload on the feed pins
    longint arrival_ps [string];
    int     arrival_feed [string];

    // frames seen on the transmitters
    frame_t sub_frames [$];
    frame_t tx_requests [$];
    frame_t inject [2][$];

    // counters for the summary
    int     frames_in [2] = '{0, 0};
    int     frames_out [14];

    function automatic string case_dir();
        string dir;
        if (!$value$plusargs("case_dir=%s", dir))
            dir = ".";
        return dir;
    endfunction

    function automatic string case_name();
        string name;
        if (!$value$plusargs("case=%s", name))
            name = "unnamed";
        return name;
    endfunction

    function automatic real now_us();
        return real'($time) / 1.0e6;
    endfunction

    function automatic longint rel_ns(longint t_ps);
        return (t_ps - t0_ps + 500) / 1000;
    endfunction

    function automatic void fail(string msg);
        errors++;
        $display("tb: ERROR at %0.3f us: %s", now_us(), msg);
        if (errors >= MAX_ERRORS)
            aborted = 1;
    endfunction

    function automatic void warn(string msg);
        warnings++;
        $display("tb: warning at %0.3f us: %s", now_us(), msg);
    endfunction

    function automatic void note(string msg);
        $display("tb: %0.3f us: %s", now_us(), msg);
    endfunction

    // text parsing
    function automatic int hex_digit(byte c);
        if (c >= "0" && c <= "9") return c - "0";
        if (c >= "a" && c <= "f") return c - "a" + 10;
        if (c >= "A" && c <= "F") return c - "A" + 10;
        return -1;
    endfunction

    function automatic void split(string line, ref string tokens[$]);
        string word = "";
        tokens.delete();
        for (int i = 0; i < line.len(); i++) begin
            byte c = line.getc(i);
            if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
                if (word.len() > 0) tokens.push_back(word);
                word = "";
            end else begin
                word = {word, string'(c)};
            end
        end
        if (word.len() > 0) tokens.push_back(word);
    endfunction

    // empty or comment line
    function automatic bit skip_line(ref string tokens[$]);
        return tokens.size() == 0 || tokens[0].getc(0) == "#";
    endfunction

    function automatic string chomp(string line);
        int last = line.len() - 1;
        while (last >= 0 && (line.getc(last) == "\n" || line.getc(last) == "\r")) last--;
        return line.substr(0, last);
    endfunction

    // decimal, or hexadecimal with 0x
    function automatic bit parse_num(string text, output longint unsigned value);
        int first = 0;
        bit hex = 0;
        value = 0;
        if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
            hex = 1;
            first = 2;
        end
        if (text.len() <= first) return 0;
        for (int i = first; i < text.len(); i++) begin
            int d = hex_digit(text.getc(i));
            if (d < 0 || (!hex && d > 9)) return 0;
            value = hex ? (value << 4) | longint'(d) : value * 10 + longint'(d);
        end
        return 1;
    endfunction

    // feed as a, b, A, B, 0 or 1
    function automatic int parse_feed(string text);
        if (text == "a" || text == "A" || text == "0") return 0;
        if (text == "b" || text == "B" || text == "1") return 1;
        return -1;
    endfunction

    // signed decimal with an optional fraction
    function automatic bit parse_real(string text, output real value);
        real scale = 0.0;
        bit negative = 0;
        int first = 0;
        value = 0.0;
        if (text.len() > 0 && (text.getc(0) == "-" || text.getc(0) == "+")) begin
            negative = text.getc(0) == "-";
            first = 1;
        end
        if (text.len() <= first) return 0;
        for (int i = first; i < text.len(); i++) begin
            byte c = text.getc(i);
            if (c == "." && scale == 0.0) begin
                scale = 1.0;
            end else if (c >= "0" && c <= "9") begin
                if (scale == 0.0) begin
                    value = value * 10.0 + real'(c - "0");
                end else begin
                    scale = scale / 10.0;
                    value = value + scale * real'(c - "0");
                end
            end else begin
                return 0;
            end
        end
        if (negative) value = -value;
        return 1;
    endfunction

    function automatic bit parse_bytes(string text, ref byte unsigned data[$]);
        data.delete();
        if (text.len() == 0 || text.len() % 2 != 0) return 0;
        for (int i = 0; i < text.len(); i += 2) begin
            int hi = hex_digit(text.getc(i));
            int lo = hex_digit(text.getc(i + 1));
            if (hi < 0 || lo < 0) return 0;
            data.push_back(byte'(hi * 16 + lo));
        end
        return 1;
    endfunction

    function automatic string bytes_hex(ref byte unsigned data[$], input int first, input int count);
        string text = "";
        for (int i = first; i < first + count; i++)
            text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    // Ethernet FCS
    function automatic bit [31:0] crc32(ref byte unsigned data[$], input int count);
        bit [31:0] crc = 32'hFFFF_FFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic bit fcs_ok(ref byte unsigned data[$]);
        bit [31:0] crc;
        int n = data.size();
        if (n < 5) return 0;
        crc = crc32(data, n - 4);
        return data[n-4] == crc[7:0] && data[n-3] == crc[15:8] &&
               data[n-2] == crc[23:16] && data[n-1] == crc[31:24];
    endfunction

    function automatic void append_fcs(ref byte unsigned data[$]);
        bit [31:0] crc = crc32(data, data.size());
        for (int i = 0; i < 4; i++)
            data.push_back(crc[8*i +: 8]);
    endfunction

    // UDP payload of an IPv4 frame with a 20-byte header, empty otherwise
    function automatic string payload_key(ref byte unsigned data[$], input int fcs_bytes);
        int last = data.size() - fcs_bytes;
        if (last <= 42 || data[12] != 8'h08 || data[13] != 8'h00 || data[14] != 8'h45 || data[23] != 8'd17)
            return "";
        return bytes_hex(data, 42, last - 42);
    endfunction

    function automatic longint unsigned be_field(ref byte unsigned data[$], input int first, input int count);
        longint unsigned value = 0;
        for (int i = first; i < first + count; i++)
            value = (value << 8) | longint'(data[i]);
        return value;
    endfunction

    // whether a frame on a transmitter overlapped a transmit or core reset
    function automatic bit port_reset_overlap(longint start_ps, longint end_ps);
        if (port_reset_from_ps < 0) return 0;
        if (port_reset_on) return 1;
        return start_ps <= port_reset_until_ps + PORT_RESET_MARGIN_PS &&
               end_ps >= port_reset_from_ps - PORT_RESET_MARGIN_PS;
    endfunction

    function automatic int open_out(string name);
        int fd = $fopen({case_dir(), "/out/", name}, "w");
        if (fd == 0)
            fail({"cannot write out/", name});
        return fd;
    endfunction

    // latency and start skew over the idle ports
    function automatic void write_timing();
        int fd = open_out("timing.txt");
        int packet_of [string];
        longint last_end [12];
        longint last_start [12];
        longint first_start [int];
        longint final_start [int];
        int idle_ports [int];
        bit seen [string];
        longint worst_latency = 0;
        longint worst_skew = 0;
        int unmatched = 0;
        if (fd == 0) return;
        foreach (last_end[i]) begin
            last_end[i] = -1_000_000_000;
            last_start[i] = -1;
        end

        foreach (sub_frames[i]) begin
            frame_t f = sub_frames[i];
            string key = payload_key(f.data, 0);
            string port_key = $sformatf("%0d %s", f.port, key);
            longint arrival;
            int packet;
            bit idle;

            // judge only the first copy of a packet on each port
            if (key == "" || seen.exists(port_key) || !arrival_ps.exists(key)) begin
                if (key != "" && !arrival_ps.exists(key)) unmatched++;
                last_end[f.port] = f.end_ps;
                last_start[f.port] = f.start_ps;
                continue;
            end
            seen[port_key] = 1;
            arrival = arrival_ps[key];
            if (!packet_of.exists(key)) packet_of[key] = packet_of.size();
            packet = packet_of[key];

            // judge the port idle
            idle = last_end[f.port] + IFG_PS <= arrival && last_start[f.port] < arrival;
            $fdisplay(fd, "L %0d %0d %0d %0d %0d %0d %0d", packet, f.port, rel_ns(f.start_ps), rel_ns(arrival),
                      arrival_feed[key], (f.start_ps - arrival + 500) / 1000, idle);
            if (idle) begin
                if (f.start_ps - arrival > worst_latency) worst_latency = f.start_ps - arrival;
                if (!first_start.exists(packet) || f.start_ps < first_start[packet]) first_start[packet] = f.start_ps;
                if (!final_start.exists(packet) || f.start_ps > final_start[packet]) final_start[packet] = f.start_ps;
                idle_ports[packet] = idle_ports.exists(packet) ? idle_ports[packet] + 1 : 1;
            end
            last_end[f.port] = f.end_ps;
            last_start[f.port] = f.start_ps;
        end

        foreach (idle_ports[packet]) begin
            longint skew = final_start[packet] - first_start[packet];
            $fdisplay(fd, "S %0d %0d %0d", packet, idle_ports[packet], (skew + 500) / 1000);
            if (skew > worst_skew) worst_skew = skew;
        end
        $fclose(fd);
        note($sformatf("timing: %0d packets, worst idle-port latency %0d ns, worst start skew %0d ns, %0d frames without a feed copy",
                       packet_of.size(), (worst_latency + 500) / 1000, (worst_skew + 500) / 1000, unmatched));
    endfunction

endpackage
