// Hold request queue in block RAM
module hold_queue #(
    parameter WIDTH      = 35,
    parameter DEPTH_LOG2 = 6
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

    localparam AW = DEPTH_LOG2;

    // The flags are those of repl_fifo, so the queue can take its place.
    // The read side keeps the pointers one and two entries behind the head.
    reg  [AW:0] wr_ptr, rd_plus1, rd_plus2;
    reg  [AW:0] used;
    reg         empty_q, one_q, full_q;
    wire        adding   = push && !full;
    wire        removing = pop && !empty;
    wire        at_one   = used >= (1 << AW) - 2;
    wire        at_two   = used >= (1 << AW) - 1;
    wire        at_three = used >= (1 << AW);

    (* keep *) wire nearly_if_add = removing ? at_two : at_one;
    (* keep *) wire nearly_if_not = removing ? at_three : at_two;

    always @(posedge clk) begin
        if (rst) begin
            wr_ptr      <= {(AW+1){1'b0}};
            rd_plus1    <= {{AW{1'b0}}, 1'b1};
            rd_plus2    <= {{(AW-1){1'b0}}, 2'd2};
            nearly_full <= 1'b0;
            used        <= {(AW+1){1'b0}};
            empty_q     <= 1'b1;
            one_q       <= 1'b0;
            full_q      <= 1'b0;
        end else begin
            nearly_full <= adding ? nearly_if_add : nearly_if_not;
            empty_q     <= !adding && (used == 0 || (used == 1 && removing));
            one_q       <= (adding && !removing) ? used == 0 : (removing && !adding) ? used == 2 : used == 1;
            full_q      <= (adding && !removing) ? at_two : (removing && !adding) ? 1'b0 : at_three;
            if (adding != removing)
                used <= adding ? used + 1'b1 : used - 1'b1;
            if (adding)
                wr_ptr <= wr_ptr + 1'b1;
            if (removing) begin
                rd_plus1 <= rd_plus2;
                rd_plus2 <= rd_plus2 + 1'b1;
            end
        end
    end

    // The head is kept in a register. A push into an empty queue, or into
    // one that its only entry leaves, loads it directly. A pop loads the
    // entry behind the head, which the block RAM output register holds,
    // read with the pointer behind the next head two cycles before. Pops
    // come at least two cycles apart, so that pointer is right in every
    // cycle with a pop. An entry written in the last two cycles is not in
    // that read yet, and is taken from the push registers instead.
    wire [AW-1:0]    second_ptr = removing ? rd_plus2[AW-1:0] : rd_plus1[AW-1:0];
    wire [WIDTH-1:0] second_word;
    reg  [WIDTH-1:0] head_q, push_q, push_q2;
    reg  [AW:0]      push_ptr;
    reg              push_valid, second_new, second_newer;

    table_ram #(.WIDTH(WIDTH), .OUTREG(1)) entries (
        .clk(clk),
        .write(adding), .write_addr({{(9 - AW){1'b0}}, wr_ptr[AW-1:0]}), .write_data(push_data),
        .read(1'b1), .read_addr({{(9 - AW){1'b0}}, second_ptr}),
        .read_data(second_word)
    );

    // The pointer compares are made for both outcomes of the pop, which
    // comes late in the cycle.
    wire new_at_plus1   = push_valid && push_ptr == rd_plus1;
    wire new_at_plus2   = push_valid && push_ptr == rd_plus2;
    wire newer_at_plus1 = wr_ptr == rd_plus1;
    wire newer_at_plus2 = wr_ptr == rd_plus2;

    always @(posedge clk) begin
        push_valid   <= !rst && adding;
        push_ptr     <= wr_ptr;
        push_q       <= push_data;
        push_q2      <= push_q;
        second_newer <= adding && (removing ? newer_at_plus2 : newer_at_plus1);
        second_new   <= removing ? new_at_plus2 : new_at_plus1;
    end

    wire [WIDTH-1:0] second = second_newer ? push_q : second_new ? push_q2 : second_word;

    // The choice between the pushed entry and the one behind the head
    // depends on registered fill flags only. A pop of the only entry with
    // no push loads the push input, which is never read, because the queue
    // is then empty.
    always @(posedge clk)
        if (removing || (adding && empty_q))
            head_q <= (empty_q || one_q) ? push_data : second;

    assign head  = head_q;
    assign empty = empty_q;
    assign full  = full_q;

`ifndef SYNTHESIS
    reg removed_last;

    always @(posedge clk) begin
        removed_last <= !rst && removing;
        if (removed_last && removing)
            $display("ERROR hold_queue: pops in two consecutive cycles");
    end
`endif

endmodule
