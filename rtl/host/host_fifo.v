// Host crossing FIFO
module host_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter OUTREG = 0
) (
    input  wire                  clk_w,
    input  wire                  rst_w,
    input  wire                  w_en,
    input  wire [WIDTH-1:0]      w_data,
    input  wire                  w_commit,
    output reg  [DEPTH_LOG2:0]   w_free,
    output wire                  w_ready,

    input  wire                  clk_r,
    input  wire                  rst_r,
    input  wire                  r_en,
    output reg  [WIDTH-1:0]      r_data,
    output wire                  r_empty,
    input  wire                  r_rewind,
    input  wire                  r_release,
    input  wire                  r_hold,
    output wire                  r_ready
);

    localparam A = DEPTH_LOG2;
    localparam DEPTH = 1 << A;

    function [A:0] to_gray(input [A:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [A:0] from_gray(input [A:0] g);
        integer i;
        begin
            from_gray[A] = g[A];
            for (i = A - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ g[i];
        end
    endfunction

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // declare write side
    reg [A:0] wptr;
    reg [A:0] wvis_gray;
    reg       w_req, w_ack;
    reg       w_seen_ack;

    // declare read side
    reg [A:0] peek, rptr;
    reg [A:0] rptr_gray;
    reg       r_req, r_ack;
    reg       r_seen_ack;

    // synchronize pointers and flags
    wire [A:0] rptr_gray_s, wvis_gray_s;
    wire       r_req_s, r_ack_s, w_req_s, w_ack_s;

    sync_bit #(.WIDTH(A + 3)) to_write (
        .clk(clk_w), .rst(rst_w), .d({rptr_gray, r_req, r_ack}), .q({rptr_gray_s, r_req_s, r_ack_s})
    );

    sync_bit #(.WIDTH(A + 3)) to_read (
        .clk(clk_r), .rst(rst_r), .d({wvis_gray, w_req, w_ack}), .q({wvis_gray_s, w_req_s, w_ack_s})
    );

    // run write side
    wire       w_flush = r_req_s || w_ack;
    assign     w_ready = !w_req && !w_ack && !r_req_s;
    wire       w_do    = w_en && w_ready && (w_free != 0);
    wire [A:0] wptr_next = wptr + {{A{1'b0}}, w_do};
    reg  [A:0] rptr_w;

    always @(posedge clk_w)
        if (w_do)
            mem[wptr[A-1:0]] <= w_data;

    always @(posedge clk_w) begin
        if (rst_w) begin
            wptr       <= {(A+1){1'b0}};
            wvis_gray  <= {(A+1){1'b0}};
            w_req      <= 1'b1;
            w_ack      <= 1'b0;
            w_seen_ack <= 1'b0;
            rptr_w     <= {(A+1){1'b0}};
            w_free     <= {(A+1){1'b0}};
        end else begin
            // Release the own reset two cycles after the ack, when the pointer
            // copy has settled.
            w_seen_ack <= r_ack_s;
            if (w_req && r_ack_s && w_seen_ack)
                w_req <= 1'b0;

            // answer read side resets
            if (r_req_s)
                w_ack <= 1'b1;
            else if (w_ack)
                w_ack <= 1'b0;

            // advance or clear pointers
            if (w_flush || w_req) begin
                wptr      <= {(A+1){1'b0}};
                wvis_gray <= {(A+1){1'b0}};
                rptr_w    <= {(A+1){1'b0}};
                w_free    <= {(A+1){1'b0}};
            end else begin
                wptr   <= wptr_next;
                rptr_w <= from_gray(rptr_gray_s);

                // Leave one word out of the count. The write of this cycle is
                // not in it yet, and the count must never show a taken word.
                w_free <= DEPTH[A:0] - {{A{1'b0}}, 1'b1} - (wptr - rptr_w);
                if (w_commit) begin
                    wvis_gray <= to_gray(wptr_next);
                end
            end
        end
    end

    // run read side
    // A reader that holds keeps its pointers and may read without the empty
    // check while the writer waits in reset. This lets it finish a frame it
    // has already announced.
    wire       w_req_seen = w_req_s && !r_hold;
    wire       r_flush = w_req_seen || r_ack;
    assign     r_ready = !r_req && !r_ack && !w_req_s;
    reg  [A:0] wvis_r;
    assign     r_empty = !r_ready || (peek == wvis_r);
    // Trust the reader to ask only after seeing data. Words never leave
    // under it, and decoding the empty flag here is too slow.
    wire       r_do    = r_en && (r_hold || !r_flush);
    wire [A:0] peek_next = r_rewind ? rptr : peek + {{A{1'b0}}, r_do};

    // register block RAM output
    reg [WIDTH-1:0] mem_out;

    always @(posedge clk_r)
        if (r_do)
            mem_out <= mem[peek[A-1:0]];

    generate
        if (OUTREG) begin : output_register
            always @(posedge clk_r)
                r_data <= mem_out;
        end else begin : no_output_register
            always @(*)
                r_data = mem_out;
        end
    endgenerate

    always @(posedge clk_r) begin
        if (rst_r) begin
            peek       <= {(A+1){1'b0}};
            rptr       <= {(A+1){1'b0}};
            rptr_gray  <= {(A+1){1'b0}};
            r_req      <= 1'b1;
            r_ack      <= 1'b0;
            r_seen_ack <= 1'b0;
            wvis_r     <= {(A+1){1'b0}};
        end else begin
            wvis_r     <= from_gray(wvis_gray_s);
            r_seen_ack <= w_ack_s;
            if (r_req && w_ack_s && r_seen_ack)
                r_req <= 1'b0;

            if (w_req_seen)
                r_ack <= 1'b1;
            else if (r_ack)
                r_ack <= 1'b0;

            if (r_flush || r_req) begin
                peek      <= {(A+1){1'b0}};
                rptr      <= {(A+1){1'b0}};
                rptr_gray <= {(A+1){1'b0}};
            end else begin
                peek <= peek_next;
                if (r_release) begin
                    rptr      <= peek_next;
                    rptr_gray <= to_gray(peek_next);
                end
            end
        end
    end

endmodule
