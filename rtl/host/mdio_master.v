// MDIO clause 22 controller
module mdio_master (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output reg         busy,
    output reg  [15:0] rdata,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    // MDC is one core cycle in 64, about 1.95 MHz at 125 MHz
    reg [4:0]  divider;
    reg [6:0]  slot;
    reg [63:0] shift;
    reg        reading;
    wire       mdio_sync;

    sync_bit pin_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

    always @(posedge clk) begin
        if (rst) begin
            divider  <= 5'd0;
            slot     <= 7'd0;
            shift    <= 64'd0;
            reading  <= 1'b0;
            busy     <= 1'b0;
            rdata    <= 16'd0;
            mdc      <= 1'b0;
            mdio_out <= 1'b1;
            mdio_oe  <= 1'b0;
        end else if (!busy) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                // load the whole frame
                shift   <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                            read ? 18'h3FFFF : {2'b10, wdata}};
                reading <= read;
                slot    <= 7'd0;
                divider <= 5'd0;
                busy    <= 1'b1;
            end
        end else begin
            divider <= divider + 5'd1;
            if (divider == 5'd31) begin
                mdc <= !mdc;

                // drive after falling edges
                if (mdc) begin
                    if (slot == 7'd64) begin
                        busy    <= 1'b0;
                        mdio_oe <= 1'b0;
                    end else begin
                        mdio_out <= shift[63];
                        mdio_oe  <= !(reading && slot >= 7'd46);
                        shift    <= {shift[62:0], 1'b1};
                        slot     <= slot + 7'd1;
                    end
                end

                // sample slots 48 to 63
                if (!mdc && reading && slot >= 7'd49)
                    rdata <= {rdata[14:0], mdio_sync};
            end
        end
    end

endmodule
