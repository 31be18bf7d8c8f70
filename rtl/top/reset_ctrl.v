// Domain resets
module reset_ctrl #(
    parameter PHY_HOLD_LOG2 = 18
) (
    input  wire       clk25,
    input  wire       rst_n_pin,
    input  wire       pll_locked,
    input  wire [4:0] req,
    output wire [4:0] rst_async,
    output wire       phy_hold
);

    // power-up and board reset
    reg  [7:0] por_count;
    wire       por = ~por_count[7];
    wire [2:1] pin_sync;
    wire [4:0] req_sync;

    initial por_count = 8'd0;

    always @(posedge clk25)
        if (por)
            por_count <= por_count + 8'd1;

    sync_bit #(.WIDTH(2), .RESET_VALUE(1)) pin_cells (
        .clk(clk25), .rst(por), .d({~rst_n_pin, ~pll_locked}), .q(pin_sync)
    );

    sync_bit #(.WIDTH(5)) req_cells (
        .clk(clk25), .rst(por), .d(req), .q(req_sync)
    );

    // hold the PHYs in reset for about 10 ms after power-up and board reset
    reg [PHY_HOLD_LOG2:0] phy_count;

    initial phy_count = {(PHY_HOLD_LOG2+1){1'b0}};

    always @(posedge clk25) begin
        if (por || pin_sync[2])
            phy_count <= {(PHY_HOLD_LOG2+1){1'b0}};
        else if (!phy_count[PHY_HOLD_LOG2])
            phy_count <= phy_count + 1'b1;
    end

    assign phy_hold = ~phy_count[PHY_HOLD_LOG2];

    // stretch each request to 64 oscillator cycles
    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : domain
            reg [6:0] hold;
            always @(posedge clk25) begin
                if (por || pin_sync[2] || pin_sync[1] || req_sync[i])
                    hold <= 7'd0;
                else if (!hold[6])
                    hold <= hold + 7'd1;
            end
            assign rst_async[i] = ~hold[6];
        end
    endgenerate

endmodule
