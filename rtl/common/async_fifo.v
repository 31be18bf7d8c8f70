// Asynchronous FIFO with registered flags
module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter BLOCK_RAM = 0
) (
    input  wire                  clk_w,
    input  wire                  rst_w,
    input  wire                  w_en,
    input  wire [WIDTH-1:0]      w_data,
    output wire                  w_full,
    output wire [DEPTH_LOG2:0]   w_free,
    output wire                  w_ready,

    input  wire                  clk_r,
    input  wire                  rst_r,
    input  wire                  r_en,
    output wire [WIDTH-1:0]      r_data,
    output wire                  r_empty,
    output wire                  r_ready
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam AW = DEPTH_LOG2;
    localparam [AW:0] WRAP = {1'b1, {AW{1'b0}}};

    function [AW:0] to_gray(input [AW:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [AW:0] from_gray(input [AW:0] value);
        integer i;
        begin
            from_gray[AW] = value[AW];
            for (i = AW - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // Reset handshake. A reset on either side starts a four-phase round: the
    // side raises its request, the other side holds, clears and acknowledges,
    // and both stay held until the request and then the acknowledge have
    // fallen. A side clears its own pointers only once it knows the other side
    // is held, so a pointer never jumps under a running synchronizer. Every
    // signal that crosses comes straight from a register.
    reg  w_request;
    reg  w_pending;
    reg  w_ack;
    reg  w_hold;
    reg  r_request;
    reg  r_pending;
    reg  r_ack;
    reg  r_hold;
    wire r_request_seen;
    wire r_ack_seen;
    wire w_request_seen;
    wire w_ack_seen;

    sync_bit #(.WIDTH(2)) r_to_w (
        .clk(clk_w), .rst(1'b0), .d({r_request, r_ack}), .q({r_request_seen, r_ack_seen})
    );

    sync_bit #(.WIDTH(2)) w_to_r (
        .clk(clk_r), .rst(1'b0), .d({w_request, w_ack}), .q({w_request_seen, w_ack_seen})
    );

    wire w_hold_next = rst_w | w_request | w_pending | r_ack_seen | r_request_seen;
    wire r_hold_next = rst_r | r_request | r_pending | w_ack_seen | w_request_seen;
    wire w_clear     = (w_request & r_ack_seen) | (r_request_seen & w_hold);
    wire r_clear     = (r_request & w_ack_seen) | (w_request_seen & r_hold);

    // run the write side's round
    // A reset that comes while the last acknowledge is still high waits for
    // it to fall and then starts a round of its own, because the other side
    // may already have been released and have moved its pointer.
    always @(posedge clk_w) begin
        if (w_request)
            w_request <= rst_w | ~r_ack_seen;
        else
            w_request <= (rst_w | w_pending) & ~r_ack_seen;
        w_pending <= ~w_request & r_ack_seen & (rst_w | w_pending);
        w_ack     <= r_request_seen & w_hold;
        w_hold    <= w_hold_next;
    end

    // run the read side's round
    always @(posedge clk_r) begin
        if (r_request)
            r_request <= rst_r | ~w_ack_seen;
        else
            r_request <= (rst_r | r_pending) & ~w_ack_seen;
        r_pending <= ~r_request & w_ack_seen & (rst_r | r_pending);
        r_ack     <= w_request_seen & r_hold;
        r_hold    <= r_hold_next;
    end

    assign w_ready = ~(rst_w | w_hold);
    assign r_ready = ~(rst_r | r_hold);

    // write side
    reg  [AW:0] w_ptr;
    reg  [AW:0] w_ptr_next;
    reg  [AW:0] w_ptr_gray;
    reg  [AW:0] r_ptr_w;
    reg         full;
    reg  [AW:0] free;
    wire [AW:0] r_ptr_gray_w;
    wire        w_push = w_en & ~w_full;

    assign w_full = rst_w | full;
    assign w_free = rst_w ? {(AW+1){1'b0}} : free;

    always @(posedge clk_w) begin
        if (w_clear) begin
            w_ptr      <= {(AW+1){1'b0}};
            w_ptr_next <= {{AW{1'b0}}, 1'b1};
            w_ptr_gray <= {(AW+1){1'b0}};
        end else if (w_push) begin
            w_ptr      <= w_ptr_next;
            w_ptr_next <= w_ptr_next + 1'b1;
            w_ptr_gray <= to_gray(w_ptr_next);
        end
    end

    // decode the read pointer a cycle ahead of the flags
    // Both flags are chosen by the push between two values made from
    // registers only, so the write enable passes one multiplexer.
    always @(posedge clk_w) begin
        if (w_hold)
            r_ptr_w <= {(AW+1){1'b0}};
        else
            r_ptr_w <= from_gray(r_ptr_gray_w);

        if (w_hold_next) begin
            full <= 1'b1;
            free <= {(AW+1){1'b0}};
        end else if (w_push) begin
            full <= (w_ptr_next ^ r_ptr_w) == WRAP;
            free <= WRAP - (w_ptr_next - r_ptr_w);
        end else begin
            full <= (w_ptr ^ r_ptr_w) == WRAP;
            free <= WRAP - (w_ptr - r_ptr_w);
        end
    end

    // read side
    reg  [AW-1:0] r_addr;
    reg  [AW:0]   r_ptr_next;
    reg  [AW:0]   r_ptr_gray;
    reg  [AW:0]   r_ptr_gray_next;
    reg           empty;
    wire [AW:0] w_ptr_gray_r;
    wire        r_pop = r_en & ~r_empty;

    wire [AW-1:0] r_addr_next = r_clear ? {AW{1'b0}} : r_pop ? r_ptr_next[AW-1:0] : r_addr;

    assign r_empty = rst_r | empty;

    always @(posedge clk_r) begin
        r_addr <= r_addr_next;
        if (r_clear) begin
            r_ptr_next      <= {{AW{1'b0}}, 1'b1};
            r_ptr_gray      <= {(AW+1){1'b0}};
            r_ptr_gray_next <= {{AW{1'b0}}, 1'b1};
        end else if (r_pop) begin
            r_ptr_next      <= r_ptr_next + 1'b1;
            r_ptr_gray      <= r_ptr_gray_next;
            r_ptr_gray_next <= to_gray(r_ptr_next + 1'b1);
        end
    end

    always @(posedge clk_r) begin
        if (r_hold_next)
            empty <= 1'b1;
        else if (r_pop)
            empty <= r_ptr_gray_next == w_ptr_gray_r;
        else
            empty <= r_ptr_gray == w_ptr_gray_r;
    end

    // power-up state, both sides held with a request raised
    initial begin
        w_request       = 1'b1;
        w_pending       = 1'b0;
        w_ack           = 1'b0;
        w_hold          = 1'b1;
        w_ptr           = {(AW+1){1'b0}};
        w_ptr_next      = {{AW{1'b0}}, 1'b1};
        w_ptr_gray      = {(AW+1){1'b0}};
        r_ptr_w         = {(AW+1){1'b0}};
        full            = 1'b1;
        free            = {(AW+1){1'b0}};
        r_request       = 1'b1;
        r_pending       = 1'b0;
        r_ack           = 1'b0;
        r_hold          = 1'b1;
        r_addr          = {AW{1'b0}};
        r_ptr_next      = {{AW{1'b0}}, 1'b1};
        r_ptr_gray      = {(AW+1){1'b0}};
        r_ptr_gray_next = {{AW{1'b0}}, 1'b1};
        empty           = 1'b1;
    end

    // storage
    // The block RAM reads the address that r_addr takes at the same edge, so
    // its output follows r_addr as the LUT RAM read does. A word is read only
    // after its write pointer has passed the synchronizer, at least two read
    // edges after the write, so no read meets its own write and no bypass is
    // needed. A read of the empty entry can meet a write to it, and its
    // result is not used.
    generate
        if (BLOCK_RAM) begin : block
            (* ram_style = "block" *) reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] word;

            always @(posedge clk_w)
                if (w_push)
                    mem[w_ptr[AW-1:0]] <= w_data;

            always @(posedge clk_r)
                word <= mem[r_addr_next];

            assign r_data = word;
        end else begin : lut
            reg [WIDTH-1:0] mem [0:DEPTH-1];

            always @(posedge clk_w)
                if (w_push)
                    mem[w_ptr[AW-1:0]] <= w_data;

            assign r_data = mem[r_addr];
        end
    endgenerate

    // pointer crossings, held at zero while their side is held
    sync_bit #(.WIDTH(AW+1)) w_ptr_sync (
        .clk(clk_r), .rst(r_hold), .d(w_ptr_gray), .q(w_ptr_gray_r)
    );

    sync_bit #(.WIDTH(AW+1)) r_ptr_sync (
        .clk(clk_w), .rst(w_hold), .d(r_ptr_gray), .q(r_ptr_gray_w)
    );

endmodule
