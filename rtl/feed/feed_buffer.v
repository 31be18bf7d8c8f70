// Feed buffer
module feed_buffer (
    input  wire         clk_w,
    input  wire         we,
    input  wire [8:0]   waddr,
    input  wire [127:0] wdata,

    input  wire         clk_r,
    input  wire         rd_en,
    input  wire [8:0]   raddr,
    output reg  [127:0] rdata
);

    reg [127:0] mem [0:511];
    reg [127:0] q;

    always @(posedge clk_w)
        if (we)
            mem[waddr] <= wdata;

    // two-cycle read
    always @(posedge clk_r) begin
        if (rd_en)
            q <= mem[raddr];
        rdata <= q;
    end

endmodule
