// Egress FIFO, 512 x 144
module egress_fifo (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         wr_en,
    input  wire [143:0] wr_word,
    output reg  [9:0]   wr_free,
    output wire         wr_run,

    input  wire         clk_tx,
    input  wire         rst_tx,
    output wire         rd_hold,
    output wire         rd_clear,
    output reg          rd_any,
    output reg          rd_two,
    output reg          rd_three,
    input  wire         rd_en,
    input  wire [1:0]   rd_offset,
    input  wire         rd_pop,
    output reg  [143:0] rd_data
);

    localparam W_RUN   = 2'd0;
    localparam W_FLUSH = 2'd1;
    localparam W_DRAIN = 2'd2;

    reg [143:0] memory [0:511];

    reg [1:0] write_state;
    reg       flush, write_hold;

    // The transmit side of the handshake has power-up values instead of a
    // reset, because rst_tx must not cancel an acknowledge in progress.
    reg       tx_hold    = 1'b1;
    reg       tx_request = 1'b0;
    reg       tx_ack     = 1'b0;

    wire      flush_seen;
    wire      request_seen, ack_seen;

    // carry handshake levels
    sync_bit flush_sync (.clk(clk_tx), .rst(rst_tx), .d(flush), .q(flush_seen));
    sync_bit #(.WIDTH(2)) status_sync (.clk(clk_core), .rst(rst_core), .d({tx_ack, tx_request}), .q({ack_seen, request_seen}));

    // core side of the handshake, the flush level from its own flop
    reg [1:0] state_next;

    always @(*) begin
        state_next = write_state;
        if (rst_core)
            state_next = W_FLUSH;
        else begin
            case (write_state)
                W_RUN:   if (request_seen) state_next = W_FLUSH;
                W_FLUSH: if (ack_seen) state_next = W_DRAIN;
                default: if (!ack_seen) state_next = request_seen ? W_FLUSH : W_RUN;
            endcase
        end
    end

    always @(posedge clk_core) begin
        write_state <= state_next;
        flush       <= state_next == W_FLUSH;
        write_hold  <= state_next != W_RUN;
    end

    // Hold the transmit side until the core has flushed and let go. A request
    // is raised only when no acknowledge is pending, because a reset that comes
    // during a flush finds both pointers at zero already.
    always @(posedge clk_tx) begin
        if (flush_seen) begin
            tx_hold    <= 1'b1;
            tx_ack     <= 1'b1;
            tx_request <= 1'b0;
        end else if (rst_tx) begin
            tx_hold <= 1'b1;
            if (!tx_ack)
                tx_request <= 1'b1;
        end else if (tx_ack) begin
            tx_hold <= 1'b0;
            tx_ack  <= 1'b0;
        end
    end

    assign wr_run   = !write_hold;
    assign rd_hold  = tx_hold | rst_tx;

    // write pointer
    reg  [9:0] read_gray;
    reg  [9:0] write_ptr, write_ptr_1, write_gray;
    reg        write_synced, write_open, free_any;
    wire [9:0] read_gray_seen;
    reg  [9:0] read_seen, read_limit;

    // Open for writes one cycle after the handshake lets go, in step with
    // wr_free, and close on rst_core itself.
    wire open_next = !rst_core && write_state == W_RUN && !request_seen;

    // Drop the tail of a frame cut by a flush, so the FIFO only ever starts
    // with a first word.
    wire write_accept = wr_en && write_open && !rst_core && free_any && (write_synced || wr_word[128]);

    // read_limit is the read pointer plus 512, which is bit 9 flipped
    wire [9:0] free_now  = read_limit - write_ptr;
    wire [9:0] free_less = read_limit - write_ptr_1;
    wire       room_now  = write_ptr != read_limit;
    wire       room_next = write_ptr_1 != read_limit;

    always @(posedge clk_core) begin
        if (write_accept)
            memory[write_ptr[8:0]] <= wr_word;
    end

    // A side in reset freezes its pointer and clears it only once the other
    // side is held, so a running side never sees a pointer jump back.
    always @(posedge clk_core) begin
        if (write_state == W_DRAIN) begin
            write_ptr   <= 10'd0;
            write_ptr_1 <= 10'd1;
            write_gray  <= 10'd0;
        end else if (write_accept) begin
            write_ptr   <= write_ptr_1;
            write_ptr_1 <= write_ptr_1 + 10'd1;
            write_gray  <= write_ptr_1 ^ (write_ptr_1 >> 1);
        end
    end

    always @(posedge clk_core) begin
        write_open <= open_next;
        if (!open_next) begin
            write_synced <= 1'b0;
            wr_free      <= 10'd0;
            free_any     <= 1'b0;
        end else begin
            // drop the rest of a frame after a refused word
            if (write_accept)
                write_synced <= 1'b1;
            else if (wr_en)
                write_synced <= 1'b0;
            wr_free  <= write_accept ? free_less : free_now;
            free_any <= write_accept ? room_now && room_next : room_now;
        end
    end

    // read pointer into the core
    sync_bit #(.WIDTH(10)) read_ptr_sync (.clk(clk_core), .rst(write_hold), .d(read_gray), .q(read_gray_seen));

    always @(posedge clk_core) begin
        if (write_hold) begin
            read_seen  <= 10'd0;
            read_limit <= 10'h200;
        end else begin
            read_seen  <= gray_to_binary(read_gray_seen);
            read_limit <= read_seen ^ 10'h200;
        end
    end

    // read pointer and the two words after it
    reg  [9:0] read_ptr, read_ptr_1, read_ptr_2;
    wire [9:0] write_gray_seen;
    reg  [9:0] write_seen;

    // Count from registers only and apply the pop at the end, to keep the
    // read scheduling off this path.
    wire [9:0] count_now = write_seen - read_ptr;
    wire       count_high = count_now[9:2] != 8'd0;

    // clear on the core's flush request, freeze in any other hold
    assign rd_clear = flush_seen;

    always @(posedge clk_tx) begin
        if (rd_clear) begin
            read_ptr   <= 10'd0;
            read_ptr_1 <= 10'd1;
            read_ptr_2 <= 10'd2;
            read_gray  <= 10'd0;
        end else if (!rd_hold && rd_pop) begin
            read_ptr   <= read_ptr_1;
            read_ptr_1 <= read_ptr_2;
            read_ptr_2 <= read_ptr_2 + 10'd1;
            read_gray  <= read_ptr_1 ^ (read_ptr_1 >> 1);
        end
    end

    always @(posedge clk_tx) begin
        if (rd_hold) begin
            rd_any   <= 1'b0;
            rd_two   <= 1'b0;
            rd_three <= 1'b0;
        end else if (rd_pop) begin
            rd_any   <= count_high || count_now[1];
            rd_two   <= !count_high && count_now[1:0] == 2'd3;
            rd_three <= count_high;
        end else begin
            rd_any   <= count_high || count_now[1:0] != 2'd0;
            rd_two   <= !count_high && count_now[1:0] == 2'd2;
            rd_three <= count_high || count_now[1:0] == 2'd3;
        end
    end

    // write pointer into the transmit side
    sync_bit #(.WIDTH(10)) write_ptr_sync (.clk(clk_tx), .rst(rd_hold), .d(write_gray), .q(write_gray_seen));

    always @(posedge clk_tx) begin
        if (rd_hold)
            write_seen <= 10'd0;
        else
            write_seen <= gray_to_binary(write_gray_seen);
    end

    // read port, data one cycle after rd_en
    wire [8:0] read_address = rd_offset[1] ? read_ptr_2[8:0] : rd_offset[0] ? read_ptr_1[8:0] : read_ptr[8:0];

    always @(posedge clk_tx) begin
        if (rd_en)
            rd_data <= memory[read_address];
    end

    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer i;
        begin
            gray_to_binary[9] = gray[9];
            for (i = 8; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

endmodule
