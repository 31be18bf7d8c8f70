// Fanout engine top-level testbench
`timescale 1ps/1ps
`include "mdf_defs.vh"

module tb_top;
    import tb_pkg::*;

    localparam longint RESET_PIN_PS = 1_000_000;
    localparam longint DRAIN_PS = 20_000_000;

    // board clocks and pins
    logic clk25 = 0;
    logic ft_clk = 0;
    logic rst_n = 0;
    logic pps = 0;

    always #20000 clk25 = ~clk25;

    // 60 MHz bridge clock out of 8333 and 8334 ps halves
    always begin
        #8333 ft_clk = 1;
        #8334 ft_clk = 0;
    end

    wire        fa_rxc, fa_rx_ctl, fb_rxc, fb_rx_ctl;
    wire [3:0]  fa_rxd, fb_rxd;
    wire        fa_txc, fa_tx_ctl, fa_phy_rst_n, fb_txc, fb_tx_ctl, fb_phy_rst_n;
    wire [3:0]  fa_txd, fb_txd;
    wire        mdc;
    wire        mdio;
    wire [11:0] sp_txc, sp_tx_ctl;
    wire [47:0] sp_txd;
    wire [2:0]  sp_phy_rst_n;
    wire [7:0]  ft_data;
    wire        ft_rxf_n, ft_txe_n, ft_rd_n, ft_wr_n, ft_oe_n;

    pullup (mdio);

    mdf_top dut (
        .clk25(clk25), .rst_n(rst_n), .pps(pps),
        .fa_rxc(fa_rxc), .fa_rxd(fa_rxd), .fa_rx_ctl(fa_rx_ctl),
        .fa_txc(fa_txc), .fa_txd(fa_txd), .fa_tx_ctl(fa_tx_ctl), .fa_phy_rst_n(fa_phy_rst_n),
        .fb_rxc(fb_rxc), .fb_rxd(fb_rxd), .fb_rx_ctl(fb_rx_ctl),
        .fb_txc(fb_txc), .fb_txd(fb_txd), .fb_tx_ctl(fb_tx_ctl), .fb_phy_rst_n(fb_phy_rst_n),
        .mdc(mdc), .mdio(mdio),
        .sp_txc(sp_txc), .sp_txd(sp_txd), .sp_tx_ctl(sp_tx_ctl), .sp_phy_rst_n(sp_phy_rst_n),
        .ft_clk(ft_clk), .ft_data(ft_data), .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n),
        .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n)
    );

    // feeds
    rgmii_source #(.FEED(0)) feed_a (
        .rxc(fa_rxc), .rxd(fa_rxd), .rx_ctl(fa_rx_ctl),
        .rst_async(dut.rst_async[2]), .rst_rx(dut.rst_rx_a), .rx_dv(dut.rx_dv_a)
    );

    rgmii_source #(.FEED(1)) feed_b (
        .rxc(fb_rxc), .rxd(fb_rxd), .rx_ctl(fb_rx_ctl),
        .rst_async(dut.rst_async[3]), .rst_rx(dut.rst_rx_b), .rx_dv(dut.rx_dv_b)
    );

    // transmitters
    genvar p;
    generate
        for (p = 0; p < 12; p = p + 1) begin : sub
            rgmii_sink #(.PORT(p)) watch (.txc(sp_txc[p]), .txd(sp_txd[4*p +: 4]), .tx_ctl(sp_tx_ctl[p]));
        end
    endgenerate

    rgmii_sink #(.PORT(12)) watch_a (.txc(fa_txc), .txd(fa_txd), .tx_ctl(fa_tx_ctl));
    rgmii_sink #(.PORT(13)) watch_b (.txc(fb_txc), .txd(fb_txd), .tx_ctl(fb_tx_ctl));

    // host and server
    ft_host host (
        .ft_clk(ft_clk), .ft_data(ft_data), .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n),
        .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .engine_drives(dut.ft_data_oe), .reset_request(dut.rst_async), .rst_bridge(dut.rst_bridge)
    );

    retrans_server server ();

    // tracker trace
    int trace_fd = 0;
    int trace_count = 0;

    initial trace_fd = open_out("trace.txt");

    always @(posedge dut.clk_core) begin
        if (dut.track.trace_valid && trace_fd != 0) begin
            logic [`EV_W-1:0] ev;
            ev = dut.track.trace_ev;
            $fdisplay(trace_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                      dut.track.trace_tick, ev[`EV_KIND], ev[`FH_SRC], ev[`EV_ANSWER], ev[`EV_CH],
                      ev[`EV_SEQ], ev[`EV_CNT], ev[`EV_EOS], ev[`EV_SESS_OK], ev[`FH_LEN]);
            trace_count++;
        end
    end

    // transmit and core resets during traffic
    // The transmit window is taken from the reset request, because rst_tx is
    // not kept in the netlist run. The domain leaves reset on the third
    // clk_tx edge after the request ends.
    int     resets_fd = 0;
    longint tx_reset_ps = 0;
    longint core_reset_ps = 0;

    initial resets_fd = open_out("resets.txt");

    function automatic void record_reset(string domain, longint from_ps);
        port_reset_until_ps = $time;
        port_reset_on = dut.rst_async[1] || dut.rst_core;
        note($sformatf("%s reset from %0d ns to %0d ns", domain, rel_ns(from_ps), rel_ns($time)));
        if (resets_fd != 0) begin
            $fdisplay(resets_fd, "%s %0d %0d", domain, rel_ns(from_ps), rel_ns($time));
            $fflush(resets_fd);
        end
    endfunction

    function automatic void start_reset(output longint from_ps);
        from_ps = $time;
        if (!port_reset_on) port_reset_from_ps = $time;
        port_reset_on = 1;
    endfunction

    always @(posedge dut.rst_async[1]) if (phase >= PH_TRAFFIC) start_reset(tx_reset_ps);
    always @(negedge dut.rst_async[1]) if (phase >= PH_TRAFFIC && tx_reset_ps > 0) record_reset("tx", tx_reset_ps);

    // receive resets, from the request to the release of the domain
    longint rx_reset_ps [2] = '{0, 0};

    function automatic void record_rx_reset(int feed);
        string name = feed ? "rx_b" : "rx_a";
        note($sformatf("%s reset from %0d ns to %0d ns", name, rel_ns(rx_reset_ps[feed]), rel_ns($time)));
        if (resets_fd != 0) begin
            $fdisplay(resets_fd, "%s %0d %0d", name, rel_ns(rx_reset_ps[feed]), rel_ns($time));
            $fflush(resets_fd);
        end
    endfunction

    always @(posedge dut.rst_async[2]) if (phase >= PH_TRAFFIC) rx_reset_ps[0] = $time;
    always @(posedge dut.rst_async[3]) if (phase >= PH_TRAFFIC) rx_reset_ps[1] = $time;
    always @(negedge dut.rst_rx_a) if (phase >= PH_TRAFFIC && rx_reset_ps[0] > 0) record_rx_reset(0);
    always @(negedge dut.rst_rx_b) if (phase >= PH_TRAFFIC && rx_reset_ps[1] > 0) record_rx_reset(1);

    // time origin of the trace ticks, which count core cycles from the end of the core reset
    longint core_up_ps = 0;
    always @(negedge dut.rst_core) if (phase < PH_TRAFFIC) core_up_ps = $time;

    always @(posedge dut.rst_core) if (phase >= PH_TRAFFIC) start_reset(core_reset_ps);
    always @(negedge dut.rst_core) if (phase >= PH_TRAFFIC && core_reset_ps > 0) record_reset("core", core_reset_ps);

`ifndef NO_INCLUDES
    // first register access after a core reset
    // The netlist run defines NO_INCLUDES and has no register bus names, so
    // this measurement is left out there.
    int core_cycles_out = -1;
    always @(posedge dut.clk_core) begin
        if (dut.rst_core)
            core_cycles_out <= phase >= PH_TRAFFIC ? 0 : -1;
        else if (core_cycles_out >= 0) begin
            // the strobe comes one cycle after the request is taken
            if (dut.bridge.rb_re || dut.bridge.rb_we) begin
                string access = "write";
                if (dut.bridge.rb_re) access = "read";
                note($sformatf("first register %s after the core reset taken in core cycle %0d after its release",
                               access, core_cycles_out));
                if (resets_fd != 0)
                    $fdisplay(resets_fd, "access %0d %0d", rel_ns($time), core_cycles_out);
                core_cycles_out <= -1;
            end else
                core_cycles_out <= core_cycles_out + 1;
        end
    end
`endif

    // PPS every pps_us microseconds
    initial begin
        longint period_us = 100;
        void'($value$plusargs("pps_us=%d", period_us));
        forever begin
            #((period_us > 1 ? period_us : 2) * 1_000_000 - 1_000_000);
            pps = 1;
            #1_000_000;
            pps = 0;
        end
    end

    // board reset pin
    initial begin
        rst_n = 0;
        #RESET_PIN_PS;
        rst_n = 1;
        forever begin
            @(posedge clk25);
            if (pin_reset_req) begin
                note("board reset pin asserted");
                rst_n = 0;
                #RESET_PIN_PS;
                rst_n = 1;
                pin_reset_req = 0;
            end
        end
    end

    // end of run
    bit finished = 0;

    task automatic finish_run(string why);
        int sent = 0;
        if (finished) return;
        finished = 1;
        foreach (frames_out[i]) sent += frames_out[i];
        if (trace_fd != 0) $fclose(trace_fd);
        trace_fd = 0;
        if (resets_fd != 0) begin
            $fdisplay(resets_fd, "origin %0d", rel_ns(core_up_ps));
            $fclose(resets_fd);
        end
        resets_fd = 0;
        $display("tb: %0d frames in on feed A, %0d on feed B, %0d out, %0d cut by resets, %0d trace events, %0d warnings",
                 frames_in[0], frames_in[1], sent, cut_frames, trace_count, warnings);
        if (errors == 0 && why == "") begin
            $display("tb_top: PASS %s at %0.3f us", case_name(), now_us());
        end else begin
            $display("tb_top: FAIL %s at %0.3f us, %0d errors %s", case_name(), now_us(), errors, why);
            tb_report_failure();
        end
        $finish;
    endtask

    // overall time-out
    initial begin
        longint limit_us = 2000;
        void'($value$plusargs("timeout_us=%d", limit_us));
        #(limit_us * 1_000_000);
        fail($sformatf("time-out after %0d us in phase %0d", limit_us, phase));
        finish_run("(time-out)");
    end

    initial begin
        forever begin
            #1_000_000;
            if (aborted) finish_run("(aborted)");
        end
    end

    // progress
    initial forever begin
        #50_000_000;
        note($sformatf("phase %0d, frames in %0d/%0d, trace events %0d", phase, frames_in[0], frames_in[1], trace_count));
    end

    // run sequence
    initial begin
        note($sformatf("case %s in %s", case_name(), case_dir()));

        // wait for the engine resets
        #RESET_PIN_PS;
        while (dut.rst_core || dut.rst_bridge) #100_000;
        note("core and bridge out of reset");
        phase = PH_SETUP;

        // wait for setup and traffic
        while (!(phase >= PH_TRAFFIC && host_done && source_done[0] && source_done[1] && server_pending == 0)) #1_000_000;
        note("stimulus done, draining");

        // drain until every transmitter has been quiet for a while
        while ($time - last_activity_ps < DRAIN_PS || server_pending != 0 || !source_done[0] || !source_done[1]) #1_000_000;
        note("transmitters quiet");
        phase = PH_STATS;
        while (phase < PH_DONE) #1_000_000;

        write_timing();
        finish_run("");
    end

endmodule
