// Testbench loopback self-test
`timescale 1ps/1ps

module loopback_tb;
    import tb_pkg::*;

    logic ft_clk = 0;

    always begin
        #8333 ft_clk = 1;
        #8334 ft_clk = 0;
    end

    // feed A loops into port 0, feed B into the feed A transmitter monitor
    wire       a_rxc, a_ctl, b_rxc, b_ctl;
    wire [3:0] a_rxd, b_rxd;
    logic [4:0] reset_request = 5'd0;

    rgmii_source #(.FEED(0)) feed_a (
        .rxc(a_rxc), .rxd(a_rxd), .rx_ctl(a_ctl), .rst_async(reset_request[2]), .rst_rx(1'b0), .rx_dv(1'b0)
    );

    rgmii_source #(.FEED(1)) feed_b (
        .rxc(b_rxc), .rxd(b_rxd), .rx_ctl(b_ctl), .rst_async(reset_request[3]), .rst_rx(1'b0), .rx_dv(1'b0)
    );

    rgmii_sink #(.PORT(0)) watch_a (.txc(a_rxc), .txd(a_rxd), .tx_ctl(a_ctl));
    rgmii_sink #(.PORT(12)) watch_b (.txc(b_rxc), .txd(b_rxd), .tx_ctl(b_ctl));

    retrans_server server ();

    // bridge pins
    wire [7:0] ft_data;
    wire       ft_rxf_n, ft_txe_n;
    logic      ft_rd_n = 1, ft_wr_n = 1, ft_oe_n = 1;
    logic      driving = 0;
    logic [7:0] out_byte = 8'h00;

    assign ft_data = driving ? out_byte : 8'bz;

    ft_host host (
        .ft_clk(ft_clk), .ft_data(ft_data), .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n),
        .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .engine_drives(driving), .reset_request(reset_request), .rst_bridge(reset_request[4])
    );

    // engine side of the byte protocol
    byte unsigned command [$];
    byte unsigned reply [$];
    int unsigned  registers [int];

    initial registers[0] = 32'h4D44_4631;

    function automatic void answer_read(int number);
        int unsigned value;
        if (number >= 16'h1000 && number < 16'h2000)
            value = number[0] ? (number - 16'h1000) * 7 : (number - 16'h1000) * 3 + 1;
        else
            value = registers.exists(number) ? registers[number] : 0;
        reply.push_back(8'hB2);
        for (int i = 3; i >= 0; i--) reply.push_back(value[8*i +: 8]);
    endfunction

    task automatic take_command(byte unsigned value);
        int need;
        command.push_back(value);
        case (command[0])
            8'hA1: need = 7;
            8'hA2: need = 3;
            8'hA3: need = command.size() >= 4 ? 4 + int'({command[2], command[3]}) : 4;
            8'hA4: need = 2;
            default: begin
                fail($sformatf("loopback: host sent 0x%02x", command[0]));
                command.delete();
                return;
            end
        endcase
        if (command.size() < need) return;
        case (command[0])
            8'hA1: begin
                registers[{command[1], command[2]}] = {command[3], command[4], command[5], command[6]};
                reply.push_back(8'hB1);
            end
            8'hA2: answer_read({command[1], command[2]});
            8'hA3: begin
                // return the frame as a host frame from the other feed
                reply.push_back(8'hB3);
                reply.push_back(command[1] ^ 8'h01);
                for (int i = 2; i < command.size(); i++) reply.push_back(command[i]);
            end
            8'hA4: reset_asked = reset_asked | command[1][4:0];
        endcase
        command.delete();
    endtask

    // domain resets of two microseconds
    logic [4:0] reset_asked = 5'd0;

    initial forever begin
        logic [4:0] mask;
        @(posedge ft_clk);
        if (reset_asked != 0) begin
            mask = reset_asked;
            reset_asked = 5'd0;
            #500_000;
            reset_request = reset_request | mask;
            #2_000_000;
            reset_request = reset_request & ~mask;
        end
    end

    // write replies first
    always @(posedge ft_clk) begin
        if (!ft_rd_n && !ft_oe_n && !ft_rxf_n)
            take_command(ft_data);
        if (!ft_wr_n && !ft_txe_n)
            void'(reply.pop_front());

        if (reset_request[4]) begin
            ft_oe_n <= 1;
            ft_rd_n <= 1;
            ft_wr_n <= 1;
            driving <= 0;
        end else if (reply.size() > 0 && ft_oe_n) begin
            driving <= 1;
            out_byte <= reply[0];
            ft_wr_n <= 0;
        end else if (reply.size() > 0) begin
            ft_oe_n <= 1;
            ft_rd_n <= 1;
        end else begin
            driving <= 0;
            ft_wr_n <= 1;
            ft_oe_n <= 0;
            ft_rd_n <= ft_oe_n;
        end
    end

    // progress
    initial forever begin
        #5_000_000;
        note($sformatf("phase %0d, frames in %0d/%0d, out %0d/%0d", phase, frames_in[0], frames_in[1],
                       frames_out[0], frames_out[12]));
    end

    // run sequence
    initial begin
        note({"loopback self-test in ", case_dir()});
        #1_000_000;
        phase = PH_SETUP;
        while (!(phase >= PH_TRAFFIC && host_done && source_done[0] && source_done[1] && server_pending == 0) && !aborted)
            #1_000_000;
        while ($time - last_activity_ps < 5_000_000 && !aborted) #1_000_000;
        phase = PH_STATS;
        while (phase < PH_DONE && !aborted) #1_000_000;
        write_timing();
        $display("tb: %0d frames in on feed A, %0d on feed B, %0d out on port 0, %0d on port 12",
                 frames_in[0], frames_in[1], frames_out[0], frames_out[12]);
        if (errors == 0) begin
            $display("loopback_tb: PASS at %0.3f us", now_us());
        end else begin
            $display("loopback_tb: FAIL at %0.3f us, %0d errors", now_us(), errors);
            tb_report_failure();
        end
        $finish;
    end

    initial begin
        #5_000_000_000;
        $display("loopback_tb: FAIL time-out");
        tb_report_failure();
        $finish;
    end

endmodule
