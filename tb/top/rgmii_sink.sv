// RGMII transmit monitor
`timescale 1ps/1ps

module rgmii_sink #(
    parameter int PORT = 0
) (
    input wire       txc,
    input wire [3:0] txd,
    input wire       tx_ctl
);
    import tb_pkg::*;

    localparam int  IFG_BYTES = 12;
    localparam int  MIN_FRAME = 64;
    localparam longint MIN_SKEW_PS = 1000;

    byte unsigned bytes [$];
    bit      in_frame = 0;
    bit      seen_frame = 0;
    int      idle_bytes = 0;
    longint  rise_ps = 0;
    longint  start_ps = 0;
    longint  change_ps = 0;
    longint  edge_ps = 0;
    logic [3:0] low;
    logic    ctl_rise;
    bit      frame_er = 0;
    int      fd = 0;
    int      cut_fd = 0;

    initial fd = open_out($sformatf("port_%0d.txt", PORT));
    initial cut_fd = open_out($sformatf("cut_%0d.txt", PORT));

    // timing of data against TXC
    always @(txd or tx_ctl) begin
        if (seen_frame && $time - edge_ps < MIN_SKEW_PS && $time != edge_ps)
            fail($sformatf("port %0d: data changed %0d ps after TXC", PORT, $time - edge_ps));
        change_ps = $time;
    end

    always @(posedge tx_ctl) rise_ps = $time;

    always @(posedge txc) begin
        if (in_frame && $time - change_ps < MIN_SKEW_PS)
            fail($sformatf("port %0d: data set up %0d ps before TXC", PORT, $time - change_ps));
        edge_ps = $time;
        low = txd;
        ctl_rise = tx_ctl;
    end

    always @(negedge txc) begin
        byte unsigned data;
        bit en, er;
        data = {txd, low};
        en = ctl_rise;
        er = ctl_rise ^ tx_ctl;
        edge_ps = $time;

        if (en && !in_frame) begin
            if (seen_frame && idle_bytes < IFG_BYTES)
                fail($sformatf("port %0d: inter-frame gap of %0d bytes", PORT, idle_bytes));
            in_frame = 1;
            seen_frame = 1;
            start_ps = rise_ps;
            frame_er = 0;
            bytes.delete();
        end

        if (en) begin
            if (er) frame_er = 1;
            bytes.push_back(data);
        end else if (in_frame) begin
            end_frame();
            idle_bytes = 1;
        end else begin
            if (er) fail($sformatf("port %0d: TX_ER outside a frame", PORT));
            if (idle_bytes < 1000) idle_bytes++;
        end
    end

    // check a complete frame and hand it on
    task automatic end_frame();
        frame_t f = new;
        int n = bytes.size();
        int sfd = 0;
        in_frame = 0;
        last_activity_ps = $time;

        // set aside a frame cut by a transmit or core reset
        while (sfd < n && bytes[sfd] == 8'h55) sfd++;
        for (int i = sfd + 1; i < n; i++)
            f.data.push_back(bytes[i]);
        if (sfd != 7 || sfd >= n || bytes[sfd] != 8'hD5 || frame_er || f.data.size() < MIN_FRAME ||
            !fcs_ok(f.data)) begin
            if (port_reset_overlap(start_ps, $time)) begin
                string how = "";
                if (frame_er) how = ", with TX_ER";
                cut_frames++;
                note($sformatf("port %0d: frame at %0d ns cut by a reset after %0d bytes%s", PORT,
                               rel_ns(start_ps), n, how));
                if (cut_fd != 0) begin
                    $fdisplay(cut_fd, "%0d %0d %s", rel_ns(start_ps), rel_ns($time),
                              sfd + 1 < n ? bytes_hex(bytes, sfd + 1, n - sfd - 1) : "-");
                    $fflush(cut_fd);
                end
                return;
            end
        end

        // preamble and start delimiter
        if (frame_er) fail($sformatf("port %0d: TX_ER in a frame", PORT));
        if (sfd != 7 || sfd >= n || bytes[sfd] != 8'hD5) begin
            fail($sformatf("port %0d: frame at %0d ns has a bad preamble or SFD", PORT, rel_ns(start_ps)));
            return;
        end

        if (f.data.size() < MIN_FRAME)
            fail($sformatf("port %0d: frame at %0d ns is %0d bytes long", PORT, rel_ns(start_ps), f.data.size()));
        if (!fcs_ok(f.data))
            fail($sformatf("port %0d: frame at %0d ns has a bad FCS", PORT, rel_ns(start_ps)));

        // record without the FCS
        repeat (4) if (f.data.size() > 0) void'(f.data.pop_back());
        f.port = PORT;
        f.start_ps = start_ps;
        f.end_ps = $time;
        frames_out[PORT]++;
        if (fd != 0) begin
            $fdisplay(fd, "%0d %s", rel_ns(start_ps), bytes_hex(f.data, 0, f.data.size()));
            $fflush(fd);
        end
        if (PORT < 12)
            sub_frames.push_back(f);
        else
            tx_requests.push_back(f);
    endtask

    final begin
        if (fd != 0) $fclose(fd);
        if (cut_fd != 0) $fclose(cut_fd);
    end

endmodule
