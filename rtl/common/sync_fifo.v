// Synchronous FIFO
module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             w_en,
    input  wire [WIDTH-1:0] w_data,
    output reg              w_full,
    input  wire             r_en,
    output wire [WIDTH-1:0] r_data,
    output reg              r_empty
);

    localparam AW = DEPTH_LOG2;
    localparam [AW:0] DEPTH = 1 << AW;

    reg [WIDTH-1:0] mem [0:(1<<AW)-1];
    reg [AW-1:0]    w_ptr;
    reg [AW-1:0]    r_ptr;
    reg [AW:0]      count;

    wire push = w_en && !w_full;
    wire pop  = r_en && !r_empty;

    assign r_data = mem[r_ptr];

    always @(posedge clk) begin
        if (push)
            mem[w_ptr] <= w_data;
    end

    // keep the flags in registers so that they start no long path
    always @(posedge clk) begin
        if (rst) begin
            w_ptr   <= {AW{1'b0}};
            r_ptr   <= {AW{1'b0}};
            count   <= {(AW+1){1'b0}};
            w_full  <= 1'b0;
            r_empty <= 1'b1;
        end else begin
            if (push)
                w_ptr <= w_ptr + 1'b1;
            if (pop)
                r_ptr <= r_ptr + 1'b1;
            if (push && !pop) begin
                count   <= count + 1'b1;
                w_full  <= (count == DEPTH - 1'b1);
                r_empty <= 1'b0;
            end else if (pop && !push) begin
                count   <= count - 1'b1;
                w_full  <= 1'b0;
                r_empty <= (count == {{AW{1'b0}}, 1'b1});
            end
        end
    end

endmodule
