// Gate-level engine wrapper
`include "mdf_defs.vh"

// The synthesized netlist is flattened, so the names that the testbench
// reaches inside mdf_top are kept in synthesis, brought out as extra ports of
// mdf_top_netlist and given their RTL names here.
module mdf_top #(
    parameter PHY_HOLD_LOG2 = 18
) (
    input  wire        clk25,
    input  wire        rst_n,
    input  wire        pps,

    input  wire        fa_rxc,
    input  wire [3:0]  fa_rxd,
    input  wire        fa_rx_ctl,
    output wire        fa_txc,
    output wire [3:0]  fa_txd,
    output wire        fa_tx_ctl,
    output wire        fa_phy_rst_n,

    input  wire        fb_rxc,
    input  wire [3:0]  fb_rxd,
    input  wire        fb_rx_ctl,
    output wire        fb_txc,
    output wire [3:0]  fb_txd,
    output wire        fb_tx_ctl,
    output wire        fb_phy_rst_n,

    output wire        mdc,
    inout  wire        mdio,

    output wire [11:0] sp_txc,
    output wire [47:0] sp_txd,
    output wire [11:0] sp_tx_ctl,
    output wire [2:0]  sp_phy_rst_n,

    input  wire        ft_clk,
    inout  wire [7:0]  ft_data,
    input  wire        ft_rxf_n,
    input  wire        ft_txe_n,
    output wire        ft_rd_n,
    output wire        ft_wr_n,
    output wire        ft_oe_n
);

    // internal names of the RTL top level
    wire [4:0]       rst_async;
    wire             rst_core, rst_rx_a, rst_rx_b, rst_bridge;
    wire             rx_dv_a, rx_dv_b, ft_data_oe, clk_core;
    wire             trace_valid;
    wire [`EV_W-1:0] trace_ev;
    wire [63:0]      trace_tick;

    mdf_top_netlist netlist (
        .clk25(clk25), .rst_n(rst_n), .pps(pps),
        .fa_rxc(fa_rxc), .fa_rxd(fa_rxd), .fa_rx_ctl(fa_rx_ctl),
        .fa_txc(fa_txc), .fa_txd(fa_txd), .fa_tx_ctl(fa_tx_ctl), .fa_phy_rst_n(fa_phy_rst_n),
        .fb_rxc(fb_rxc), .fb_rxd(fb_rxd), .fb_rx_ctl(fb_rx_ctl),
        .fb_txc(fb_txc), .fb_txd(fb_txd), .fb_tx_ctl(fb_tx_ctl), .fb_phy_rst_n(fb_phy_rst_n),
        .mdc(mdc), .mdio(mdio),
        .sp_txc(sp_txc), .sp_txd(sp_txd), .sp_tx_ctl(sp_tx_ctl), .sp_phy_rst_n(sp_phy_rst_n),
        .ft_clk(ft_clk), .ft_data(ft_data), .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n),
        .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .rst_async(rst_async), .rst_core(rst_core), .rst_rx_a(rst_rx_a), .rst_rx_b(rst_rx_b),
        .rst_bridge(rst_bridge), .rx_dv_a(rx_dv_a), .rx_dv_b(rx_dv_b),
        .ft_data_oe(ft_data_oe), .clk_core(clk_core)
`ifndef GATE_NO_TRACE
        , .\track.trace_valid (trace_valid), .\track.trace_ev (trace_ev), .\track.trace_tick (trace_tick)
`endif
    );

    // Tie the trace off when the tracker has no trace wires. The flow then
    // still runs the netlist but always reports a failure.
`ifdef GATE_NO_TRACE
    assign trace_valid = 1'b0;
    assign trace_ev    = {`EV_W{1'b0}};
    assign trace_tick  = 64'd0;
`endif

    gate_trace track (.trace_valid(trace_valid), .trace_ev(trace_ev), .trace_tick(trace_tick));

endmodule

// Scope that carries the tracker trace under its RTL instance name
module gate_trace (
    input wire             trace_valid,
    input wire [`EV_W-1:0] trace_ev,
    input wire [63:0]      trace_tick
);
endmodule
