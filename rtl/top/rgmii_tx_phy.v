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

    // register twice on the way to the pad so that the placer can bridge the
    // distance from the port logic to the die edge; every port gets the same delay
    reg [9:0] stage1;
    reg [9:0] stage2;

    always @(posedge clk_tx) begin
        stage1 <= {tx_en, tx_en ^ tx_er, txd_in};
        stage2 <= stage1;
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data
            ODDRX1F ddr (.SCLK(clk_tx), .RST(1'b0), .D0(stage2[i]), .D1(stage2[i+4]), .Q(txd[i]));
        end
    endgenerate

    ODDRX1F ctl_cell (.SCLK(clk_tx), .RST(1'b0), .D0(stage2[9]), .D1(stage2[8]), .Q(tx_ctl));

    // TXC from the 90-degree clock so the PHY needs no delay
    ODDRX1F clk_cell (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

endmodule
