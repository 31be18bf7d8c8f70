// Hold check test design

module hold_pair (
    input             clk_core,
    input       [1:0] d_in,
    input             rx_pin,
    input             sample_pin,
    output            tx_pin,
    output            drive_pin,
    output            lut_out,
    output            ram_out
);
    // flip-flop chain, the second stage fed straight from the first
    reg first, second, third;
    always @(posedge clk_core) begin
        first  <= d_in[0];
        second <= first;
        third  <= second ^ first ^ d_in[1];
    end

    // I/O cell registers
    wire rise, fall;
    IDDRX1F receive (.D(rx_pin), .SCLK(clk_core), .RST(1'b0), .Q0(rise), .Q1(fall));
    ODDRX1F transmit (.SCLK(clk_core), .RST(1'b0), .D0(second), .D1(third), .Q(tx_pin));

    (* syn_useioff *) reg sampled;
    (* syn_useioff *) reg driven;
    always @(posedge clk_core) begin
        sampled <= sample_pin;
        driven  <= rise ^ third;
    end
    assign drive_pin = driven;

    // distributed RAM written from the chain
    reg [3:0] lut_memory [0:15];
    reg [3:0] lut_address;
    always @(posedge clk_core) begin
        lut_address <= lut_address + 1'b1;
        lut_memory[lut_address] <= {fall, sampled, second, third};
    end
    assign lut_out = ^lut_memory[{third, second, first, fall}];

    // block RAM with registered address and data
    reg [8:0] ram_memory [0:1023];
    reg [9:0] ram_address;
    reg [8:0] ram_data;
    reg [8:0] ram_word;
    always @(posedge clk_core) begin
        ram_address <= ram_address + {9'd0, third};
        ram_data    <= {ram_data[7:0], second};
        ram_memory[ram_address] <= ram_data;
        ram_word    <= ram_memory[{ram_address[9:1], first}];
    end
    assign ram_out = ^ram_word;
endmodule
