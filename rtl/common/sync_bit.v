// Two-flop synchronizer
module sync_bit #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* keep *) reg [WIDTH-1:0] meta;
    (* keep *) reg [WIDTH-1:0] sync;

    always @(posedge clk) begin
        if (rst) begin
            meta <= {WIDTH{RESET_VALUE[0]}};
            sync <= {WIDTH{RESET_VALUE[0]}};
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
