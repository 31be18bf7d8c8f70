// RGMII receive cells
module rgmii_rx_phy #(
    parameter DATA_DELAY = 75
) (
    input  wire       rxc,
    input  wire [3:0] rxd,
    input  wire       rx_ctl,
    output wire       clk_rx,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    wire [3:0] rise;
    wire [3:0] fall;
    wire       ctl_rise;
    wire       ctl_fall;

    wire [3:0] rxd_late;
    wire       ctl_late;

    assign clk_rx = rxc;

    // Delay every data pin in its I/O cell by DATA_DELAY taps. RXC reaches the
    // IDDRX1F cells through the primary clock network 2.0 to 3.5 ns after the
    // pin, and the delay moves the data window under that late edge.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) delay (.A(rxd[i]), .Z(rxd_late[i]));
            IDDRX1F ddr (.D(rxd_late[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
        end
    endgenerate

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) ctl_delay (.A(rx_ctl), .Z(ctl_late));
    IDDRX1F ctl_cell (.D(ctl_late), .SCLK(clk_rx), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

    // RX_ER travels as RX_DV xor RX_ER on the falling edge; a second register
    // lets the placer bridge the distance from the pad to the receive logic
    reg [9:0] stage1;

    always @(posedge clk_rx) begin
        stage1  <= {ctl_rise, ctl_fall, fall, rise};
        rx_data <= stage1[7:0];
        rx_dv   <= stage1[9];
        rx_er   <= stage1[9] ^ stage1[8];
    end

endmodule
