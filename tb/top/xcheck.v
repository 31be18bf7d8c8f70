// Four-state check of the outputs after reset
`timescale 1ns/1ps

module xcheck;

    reg clk25 = 1'b0;
    reg ft_clk = 1'b0;
    reg rst_n = 1'b0;
    reg fa_rxc = 1'b0;
    reg fb_rxc = 1'b0;

    always #20 clk25 = ~clk25;
    always #8.333 ft_clk = ~ft_clk;
    always #4 fa_rxc = ~fa_rxc;
    always #4.0004 fb_rxc = ~fb_rxc;

    wire        fa_txc, fa_tx_ctl, fa_phy_rst_n, fb_txc, fb_tx_ctl, fb_phy_rst_n, mdc;
    wire [3:0]  fa_txd, fb_txd;
    wire [11:0] sp_txc, sp_tx_ctl;
    wire [47:0] sp_txd;
    wire [2:0]  sp_phy_rst_n;
    wire        ft_rd_n, ft_wr_n, ft_oe_n;
    wire        mdio;
    wire [7:0]  ft_data;

    // idle bus and PHY management line
    pullup (mdio);
    pullup ft_pull [7:0] (ft_data);

    // feeds idle with the link up in band, bridge with nothing to send
    mdf_top dut (
        .clk25(clk25), .rst_n(rst_n), .pps(1'b0),
        .fa_rxc(fa_rxc), .fa_rxd(4'b1101), .fa_rx_ctl(1'b0),
        .fa_txc(fa_txc), .fa_txd(fa_txd), .fa_tx_ctl(fa_tx_ctl), .fa_phy_rst_n(fa_phy_rst_n),
        .fb_rxc(fb_rxc), .fb_rxd(4'b1101), .fb_rx_ctl(1'b0),
        .fb_txc(fb_txc), .fb_txd(fb_txd), .fb_tx_ctl(fb_tx_ctl), .fb_phy_rst_n(fb_phy_rst_n),
        .mdc(mdc), .mdio(mdio),
        .sp_txc(sp_txc), .sp_txd(sp_txd), .sp_tx_ctl(sp_tx_ctl), .sp_phy_rst_n(sp_phy_rst_n),
        .ft_clk(ft_clk), .ft_data(ft_data), .ft_rxf_n(1'b1), .ft_txe_n(1'b1),
        .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n)
    );

    // outputs, and the pulled-up bidirectional lines, which may never be unknown
    wire [92:0]  driven = {fa_txc, fa_txd, fa_tx_ctl, fa_phy_rst_n, fb_txc, fb_txd, fb_tx_ctl, fb_phy_rst_n,
                           mdc, sp_txc, sp_txd, sp_tx_ctl, sp_phy_rst_n, ft_rd_n, ft_wr_n, ft_oe_n};
    wire [8:0]   shared = {mdio, ft_data};

    integer samples = 0;
    integer failures = 0;
    integer settle_ns = 0;

    task report_bad;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("xcheck: unknown output at %0d ns: fa %b%b%b%b fb %b%b%b%b mdc %b mdio %b sp_txc %b sp_txd %h sp_tx_ctl %b sp_phy_rst_n %b ft %b%b%b data %b",
                         $time, fa_txc, fa_txd, fa_tx_ctl, fa_phy_rst_n, fb_txc, fb_txd, fb_tx_ctl, fb_phy_rst_n,
                         mdc, mdio, sp_txc, sp_txd, sp_tx_ctl, sp_phy_rst_n, ft_rd_n, ft_wr_n, ft_oe_n, ft_data);
        end
    endtask

    initial begin
        // hold the board reset, then release it
        $display("xcheck: board reset asserted");
        #2000 rst_n = 1'b1;
        $display("xcheck: board reset released at %0d ns", $time);

        // wait for every domain to leave reset
        while ((dut.rst_core !== 1'b0 || dut.rst_tx !== 1'b0 || dut.rst_rx_a !== 1'b0 ||
                dut.rst_rx_b !== 1'b0 || dut.rst_bridge !== 1'b0) && $time < 200000)
            #10;
        if ($time >= 200000) begin
            $display("xcheck: FAIL, domain resets still asserted or unknown at %0d ns", $time);
            $finish;
        end
        settle_ns = $time;
        $display("xcheck: all domains out of reset at %0d ns, sampling outputs for 20 us", $time);

        // plant an unknown to show that the check catches one
        if ($test$plusargs("plant_x"))
            force sp_tx_ctl[5] = 1'bx;

        // sample every output on a 1 ns grid
        repeat (20000) begin
            #1;
            samples = samples + 1;
            if ((^driven) === 1'bx || (^shared) === 1'bx)
                report_bad;
        end

        if (failures == 0)
            $display("xcheck: PASS, %0d samples of %0d outputs without X or Z after reset", samples, 102);
        else
            $display("xcheck: FAIL, %0d of %0d samples hold an unknown output", failures, samples);
        $finish;
    end

endmodule
