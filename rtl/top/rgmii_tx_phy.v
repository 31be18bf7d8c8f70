// RGMII transmit cells
module rgmii_tx_phy (
    input  wire       clk_tx,
    input  wire       clk_tx90,
    input  wire [7:0] txd_in,
    input  wire       tx_en,
    input  wire       tx_er,
    output wire       txc,
    output wire [3:0] txd,
    output wire       tx_ctl
);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data
            ODDRX1F ddr (.SCLK(clk_tx), .RST(1'b0), .D0(txd_in[i]), .D1(txd_in[i+4]), .Q(txd[i]));
        end
    endgenerate

    ODDRX1F ctl_cell (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(tx_ctl));

    // TXC from the 90-degree clock so the PHY needs no delay
    ODDRX1F clk_cell (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

endmodule
