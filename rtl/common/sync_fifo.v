// Synchronous FIFO
module sync_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter BLOCK_RAM = 0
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
    localparam [AW:0] TWO_WORDS = 2;
    localparam [AW-1:0] ONE = 1;
    localparam [AW-1:0] TWO = 2;

    reg [AW-1:0]    w_ptr;
    reg [AW-1:0]    r_ptr;
    reg [AW:0]      count;

    wire push = w_en && !w_full;
    wire pop  = r_en && !r_empty;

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

    generate
        if (BLOCK_RAM) begin : block
            (* ram_style = "block", no_rw_check *) reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] next_word;
            reg [WIDTH-1:0] read_word;
            reg [WIDTH-1:0] held_word;
            reg [WIDTH-1:0] last_write;
            reg             head_held;
            reg [AW-1:0]    r_ptr_1, r_ptr_2;
            reg             single;
            reg             next_written;

            // The block reads the word behind the head ahead of the pop that
            // needs it, and its output goes straight into read_word, because
            // it comes too late in the cycle for any logic. A word written
            // straight into the head position, or behind the head in the
            // cycle before the pop, is not yet in the block output and goes
            // through held_word instead.
            wire [AW-1:0] next_addr  = pop ? r_ptr_2 : r_ptr_1;
            wire          write_head = push && (r_empty || (pop && single));

            always @(posedge clk)
                if (push)
                    mem[w_ptr] <= w_data;

            always @(posedge clk)
                next_word <= mem[next_addr];

            // track the head position
            always @(posedge clk) begin
                if (rst) begin
                    r_ptr_1 <= ONE;
                    r_ptr_2 <= TWO;
                    single  <= 1'b0;
                end else begin
                    if (pop) begin
                        r_ptr_1 <= r_ptr_2;
                        r_ptr_2 <= r_ptr_2 + 1'b1;
                    end
                    if (push && !pop)
                        single <= r_empty;
                    else if (pop && !push)
                        single <= (count == TWO_WORDS);
                end
            end

            // catch the word behind the head as it is written
            always @(posedge clk) begin
                if (push)
                    last_write <= w_data;
                next_written <= push && w_ptr == next_addr;
            end

            // load the head
            always @(posedge clk) begin
                if (write_head) begin
                    held_word <= w_data;
                    head_held <= 1'b1;
                end else if (pop && next_written) begin
                    held_word <= last_write;
                    head_held <= 1'b1;
                end else if (pop) begin
                    read_word <= next_word;
                    head_held <= 1'b0;
                end
            end

            assign r_data = head_held ? held_word : read_word;
        end else begin : lut
            reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge clk)
                if (push)
                    mem[w_ptr] <= w_data;

            assign r_data = mem[r_ptr];
        end
    endgenerate

endmodule
