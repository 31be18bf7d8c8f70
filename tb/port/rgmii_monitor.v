// RGMII transmit decoder
`timescale 1ns/1ps

module rgmii_monitor (
    input wire       txc,
    input wire [3:0] txd,
    input wire       tx_ctl
);

    reg  [7:0] buffer [0:2047];
    integer    length;
    integer    gap;
    integer    gap_count;
    reg        had_error;
    reg        done;
    reg        active;

    reg  [3:0] low_nibble;
    reg        ctl_rise;

    initial begin
        length    = 0;
        gap       = 0;
        gap_count = 1000;
        had_error = 1'b0;
        done      = 1'b0;
        active    = 1'b0;
    end

    // sample the low nibble and TX_EN on the rising edge
    always @(posedge txc) begin
        low_nibble <= txd;
        ctl_rise   <= tx_ctl;
    end

    // complete the byte on the falling edge
    always @(negedge txc) begin
        if (ctl_rise) begin
            if (!active) begin
                active    = 1'b1;
                length    = 0;
                had_error = 1'b0;
                gap       = gap_count;
            end
            if (length < 2048)
                buffer[length] = {txd, low_nibble};
            length = length + 1;
            if (ctl_rise ^ tx_ctl)
                had_error = 1'b1;
        end else begin
            if (active) begin
                active    = 1'b0;
                gap_count = 0;
                done      = ~done;
            end
            gap_count = gap_count + 1;
        end
    end

endmodule
