// Retransmission server
`timescale 1ps/1ps

module retrans_server;
    import tb_pkg::*;

    localparam int CH_BASE = 16'h0100;
    localparam int CH_SERVER_IP = 13;
    localparam int CH_SERVER_PORT = 14;

    int              answer_ch [$];
    longint unsigned answer_seq [$];
    longint unsigned answer_cnt [$];
    frame_t          answer_frame [$];
    longint          delay_ps = 2_000_000;
    int              log_fd = 0;
    int              requests = 0;

    task automatic load_answers();
        string path = {case_dir(), "/answers.txt"};
        int fd = $fopen(path, "r");
        string line;
        string tokens[$];
        if (fd == 0) begin
            fail({"missing ", path});
            return;
        end
        while ($fgets(line, fd) > 0) begin
            longint unsigned ch, seq, cnt;
            frame_t f = new;
            split(line, tokens);
            if (skip_line(tokens)) continue;
            if (tokens.size() != 4 || !parse_num(tokens[0], ch) || ch > 31 || !parse_num(tokens[1], seq) ||
                !parse_num(tokens[2], cnt) || !parse_bytes(tokens[3], f.data)) begin
                fail({"answers.txt line not parsed: ", chomp(line)});
                continue;
            end

            // take the frame with its FCS, or append one
            if (!fcs_ok(f.data)) append_fcs(f.data);
            f.err_byte = -1;
            f.answer = 1;
            answer_ch.push_back(int'(ch));
            answer_seq.push_back(seq);
            answer_cnt.push_back(cnt);
            answer_frame.push_back(f);
        end
        $fclose(fd);
        note($sformatf("server: %0d answer frames, answers %0d ns after a request", answer_frame.size(), delay_ps / 1000));
    endtask

    function automatic int unsigned mirror(int number);
        return reg_mirror.exists(number) ? reg_mirror[number] : 0;
    endfunction

    // ones' complement sum of 16-bit words
    function automatic int unsigned sum16(ref byte unsigned data[$], input int first, input int count);
        int unsigned sum = 0;
        for (int i = first; i < first + count; i += 2)
            sum += {data[i], i + 1 < first + count ? data[i + 1] : 8'h00};
        return sum;
    endfunction

    function automatic bit [15:0] fold(int unsigned sum);
        while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
        return sum[15:0];
    endfunction

    // answer one frame from a feed transmitter
    task automatic serve(frame_t f);
        int feed = f.port - 12;
        int udp_len, ch = -1;
        int unsigned dst_ip, src_port, dst_port;
        longint unsigned seq, count;
        int sent = 0;

        if (payload_key(f.data, 0) == "") begin
            note($sformatf("server: frame on feed %0d transmitter is not IPv4 UDP", feed));
            return;
        end
        dst_ip = be_field(f.data, 30, 4);
        src_port = be_field(f.data, 34, 2);
        dst_port = be_field(f.data, 36, 2);
        udp_len = be_field(f.data, 38, 2);

        // find the channel of the request
        for (int c = 0; c < 32; c++) begin
            int unsigned ports = mirror(CH_BASE + 32 * c + CH_SERVER_PORT);
            if (mirror(CH_BASE + 32 * c + CH_SERVER_IP) == dst_ip && ports[15:0] == dst_port &&
                (ports[31:16] == 0 || ports[31:16] == src_port)) begin
                ch = c;
                break;
            end
        end
        if (ch < 0) begin
            note($sformatf("server: frame on feed %0d transmitter matches no server", feed));
            return;
        end

        // check the request headers
        if (fold(sum16(f.data, 14, 20)) != 16'hFFFF)
            fail($sformatf("server: request on channel %0d has a bad IPv4 checksum", ch));
        if (udp_len != 8 + 20 || f.data.size() < 62 || be_field(f.data, 16, 2) != 20 + udp_len) begin
            fail($sformatf("server: request on channel %0d has UDP length %0d", ch, udp_len));
            return;
        end
        if (be_field(f.data, 40, 2) != 0) begin
            int unsigned sum = sum16(f.data, 26, 8) + 17 + udp_len + sum16(f.data, 34, udp_len);
            if (fold(sum) != 16'hFFFF)
                fail($sformatf("server: request on channel %0d has a bad UDP checksum", ch));
        end
        seq = be_field(f.data, 52, 8);
        count = be_field(f.data, 60, 2);
        requests++;

        // answer with every frame that overlaps the request
        foreach (answer_frame[i]) begin
            longint unsigned last = answer_seq[i] + (answer_cnt[i] == 0 ? 1 : answer_cnt[i]);
            if (answer_ch[i] == ch && answer_seq[i] < seq + count && last > seq) begin
                frame_t a = new;
                a.data = answer_frame[i].data;
                a.err_byte = -1;
                a.answer = 1;
                a.port = i;
                a.sched_ps = $time + delay_ps;
                inject[feed].push_back(a);
                server_pending++;
                sent++;
            end
        end
        if (log_fd != 0)
            $fdisplay(log_fd, "%0d %0d %0d %0d %0d %0d", rel_ns(f.start_ps), feed, ch, seq, count, sent);
        note($sformatf("server: request feed %0d channel %0d seq %0d count %0d, %0d frames", feed, ch, seq, count, sent));
    endtask

    initial begin
        longint delay_ns;
        if ($value$plusargs("server_delay_ns=%d", delay_ns)) delay_ps = delay_ns * 1000;
        load_answers();
        log_fd = open_out("requests.txt");
        forever begin
            #8000;
            while (tx_requests.size() > 0) serve(tx_requests.pop_front());
        end
    end

    final if (log_fd != 0) $fclose(log_fd);

endmodule
