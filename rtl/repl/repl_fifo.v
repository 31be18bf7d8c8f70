// Small replicator FIFO
module repl_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full,
    output reg              nearly_full
);

    (* ram_style = "distributed" *)
    reg [WIDTH-1:0]    mem [0:(1 << DEPTH_LOG2) - 1];
    reg [DEPTH_LOG2:0] wr_ptr, rd_ptr;

    always @(posedge clk)
        if (push && !full)
            mem[wr_ptr[DEPTH_LOG2-1:0]] <= push_data;

    // Registered and one entry early, so a push decided on it never
    // overflows. The compares use the current count, and the push and pop
    // only select among them. The empty and full flags are kept the same way.
    reg  [DEPTH_LOG2:0] used;
    reg                 empty_q, full_q;
    wire                adding   = push && !full;
    wire                removing = pop && !empty;
    wire                at_one   = used >= (1 << DEPTH_LOG2) - 2;
    wire                at_two   = used >= (1 << DEPTH_LOG2) - 1;
    wire                at_three = used >= (1 << DEPTH_LOG2);

    // both outcomes of the fill flag, so that a late push selects one
    (* keep *) wire     nearly_if_add = removing ? at_two : at_one;
    (* keep *) wire     nearly_if_not = removing ? at_three : at_two;

    always @(posedge clk) begin
        if (rst) begin
            wr_ptr      <= {(DEPTH_LOG2+1){1'b0}};
            rd_ptr      <= {(DEPTH_LOG2+1){1'b0}};
            nearly_full <= 1'b0;
            used        <= {(DEPTH_LOG2+1){1'b0}};
            empty_q     <= 1'b1;
            full_q      <= 1'b0;
        end else begin
            nearly_full <= adding ? nearly_if_add : nearly_if_not;
            empty_q     <= !adding && (used == 0 || (used == 1 && removing));
            full_q      <= (adding && !removing) ? at_two : (removing && !adding) ? 1'b0 : at_three;
            if (adding != removing)
                used <= adding ? used + 1'b1 : used - 1'b1;
            if (push && !full)
                wr_ptr <= wr_ptr + 1'b1;
            if (pop && !empty)
                rd_ptr <= rd_ptr + 1'b1;
        end
    end

    assign head  = mem[rd_ptr[DEPTH_LOG2-1:0]];
    assign empty = empty_q;
    assign full  = full_q;

endmodule
