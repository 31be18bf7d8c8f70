// Synchronous FIFO
module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             w_en,
    input  wire [WIDTH-1:0] w_data,
    output wire             w_full,
    input  wire             r_en,
    output wire [WIDTH-1:0] r_data,
    output wire             r_empty
);

    localparam AW = DEPTH_LOG2;

    reg [WIDTH-1:0] mem [0:(1<<AW)-1];
    reg [AW:0]      w_ptr;
    reg [AW:0]      r_ptr;

    assign w_full  = (w_ptr - r_ptr) == (1 << AW);
    assign r_empty = (w_ptr == r_ptr);
    assign r_data  = mem[r_ptr[AW-1:0]];

    always @(posedge clk) begin
        if (w_en && !w_full)
            mem[w_ptr[AW-1:0]] <= w_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            w_ptr <= {(AW+1){1'b0}};
            r_ptr <= {(AW+1){1'b0}};
        end else begin
            if (w_en && !w_full)
                w_ptr <= w_ptr + 1'b1;
            if (r_en && !r_empty)
                r_ptr <= r_ptr + 1'b1;
        end
    end

endmodule
