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
    output wire [143:0] rd_data
);

    localparam W_RUN   = 2'd0;
    localparam W_FLUSH = 2'd1;
    localparam W_DRAIN = 2'd2;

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

    // Register the read-side hold, so that its fan-out into the MAC starts
    // at a flop near the port. A transmit reset reaches the read side one
    // cycle later, and its end is covered by tx_hold, which stays set until
    // the handshake lets go.
    reg read_hold = 1'b1;

    always @(posedge clk_tx)
        read_hold <= flush_seen || rst_tx || (tx_hold && !tx_ack);

    assign wr_run   = !write_hold;
    assign rd_hold  = read_hold;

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

    // read port, data two cycles after rd_en
    wire [8:0] read_address = rd_offset[1] ? read_ptr_2[8:0] : rd_offset[0] ? read_ptr_1[8:0] : read_ptr[8:0];

    // The read goes through the DP16KD output register, because the block's
    // own output (4.3 ns on grade 8, 5.1 ns on grade 7) ended the worst
    // transmit paths. yosys does not infer that register, so the four blocks
    // are instantiated for synthesis, and simulation uses the model below.
    // In the 36-bit read mode DOA carries data bits 17:0, and nextpnr times
    // them by REGMODE_A, so both halves are set to OUTREG with both output
    // enables high. nextpnr puts every output of this mode on CLKB.
`ifdef SYNTHESIS
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : block
            wire [35:0] lane_in = wr_word[36*lane +: 36];
            wire [35:0] lane_out;

            DP16KD #(
                .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
            ) ram (
                .CLKA(clk_core), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(write_ptr[8]), .ADA12(write_ptr[7]), .ADA11(write_ptr[6]), .ADA10(write_ptr[5]),
                .ADA9(write_ptr[4]), .ADA8(write_ptr[3]), .ADA7(write_ptr[2]), .ADA6(write_ptr[1]),
                .ADA5(write_ptr[0]), .ADA4(1'b0),
                .ADA3(write_accept), .ADA2(write_accept), .ADA1(write_accept), .ADA0(write_accept),
                .DIA0(lane_in[0]), .DIB0(lane_in[18]),
                .DIA1(lane_in[1]), .DIB1(lane_in[19]),
                .DIA2(lane_in[2]), .DIB2(lane_in[20]),
                .DIA3(lane_in[3]), .DIB3(lane_in[21]),
                .DIA4(lane_in[4]), .DIB4(lane_in[22]),
                .DIA5(lane_in[5]), .DIB5(lane_in[23]),
                .DIA6(lane_in[6]), .DIB6(lane_in[24]),
                .DIA7(lane_in[7]), .DIB7(lane_in[25]),
                .DIA8(lane_in[8]), .DIB8(lane_in[26]),
                .DIA9(lane_in[9]), .DIB9(lane_in[27]),
                .DIA10(lane_in[10]), .DIB10(lane_in[28]),
                .DIA11(lane_in[11]), .DIB11(lane_in[29]),
                .DIA12(lane_in[12]), .DIB12(lane_in[30]),
                .DIA13(lane_in[13]), .DIB13(lane_in[31]),
                .DIA14(lane_in[14]), .DIB14(lane_in[32]),
                .DIA15(lane_in[15]), .DIB15(lane_in[33]),
                .DIA16(lane_in[16]), .DIB16(lane_in[34]),
                .DIA17(lane_in[17]), .DIB17(lane_in[35]),
                .CLKB(clk_tx), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]),
                .ADB10(read_address[5]), .ADB9(read_address[4]), .ADB8(read_address[3]),
                .ADB7(read_address[2]), .ADB6(read_address[1]), .ADB5(read_address[0]),
                .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DOA0(lane_out[0]), .DOB0(lane_out[18]),
                .DOA1(lane_out[1]), .DOB1(lane_out[19]),
                .DOA2(lane_out[2]), .DOB2(lane_out[20]),
                .DOA3(lane_out[3]), .DOB3(lane_out[21]),
                .DOA4(lane_out[4]), .DOB4(lane_out[22]),
                .DOA5(lane_out[5]), .DOB5(lane_out[23]),
                .DOA6(lane_out[6]), .DOB6(lane_out[24]),
                .DOA7(lane_out[7]), .DOB7(lane_out[25]),
                .DOA8(lane_out[8]), .DOB8(lane_out[26]),
                .DOA9(lane_out[9]), .DOB9(lane_out[27]),
                .DOA10(lane_out[10]), .DOB10(lane_out[28]),
                .DOA11(lane_out[11]), .DOB11(lane_out[29]),
                .DOA12(lane_out[12]), .DOB12(lane_out[30]),
                .DOA13(lane_out[13]), .DOB13(lane_out[31]),
                .DOA14(lane_out[14]), .DOB14(lane_out[32]),
                .DOA15(lane_out[15]), .DOB15(lane_out[33]),
                .DOA16(lane_out[16]), .DOB16(lane_out[34]),
                .DOA17(lane_out[17]), .DOB17(lane_out[35])
            );

            assign rd_data[36*lane +: 36] = lane_out;
        end
    endgenerate
`else
    reg [143:0] memory [0:511];
    reg [143:0] read_latch, read_out;

    always @(posedge clk_core)
        if (write_accept)
            memory[write_ptr[8:0]] <= wr_word;

    always @(posedge clk_tx) begin
        if (rd_en)
            read_latch <= memory[read_address];
        read_out <= read_latch;
    end

    assign rd_data = read_out;
`endif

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
