// Transmit MAC with header rewrite
module tx_mac #(
    parameter REWRITE = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         avail_any,
    input  wire         avail_two,
    input  wire         avail_three,
    output reg          rd_en,
    output reg  [1:0]   rd_offset,
    output reg          rd_pop,
    input  wire [143:0] rd_data,

    input  wire [47:0]  mac_dst,
    input  wire [47:0]  mac_src,
    input  wire [31:0]  ip_src,
    input  wire [31:0]  ip_dst,

    output reg  [7:0]   txd,
    output reg          tx_en,
    output reg          tx_er,
    output reg          idle,
    output reg          frame_start,
    output reg          underrun
);

    localparam S_IDLE     = 3'd0;
    localparam S_PREAMBLE = 3'd1;
    localparam S_DATA     = 3'd2;
    localparam S_PAD      = 3'd3;
    localparam S_FCS      = 3'd4;
    localparam S_GAP      = 3'd5;
    localparam S_ERROR    = 3'd6;
    localparam S_DISCARD  = 3'd7;

    localparam K_NONE   = 2'd0;
    localparam K_STREAM = 2'd1;
    localparam K_PEEK   = 2'd2;
    localparam K_PROBE  = 2'd3;

    reg  [2:0]   state;
    reg  [3:0]   count;
    reg  [3:0]   byte_index;
    reg  [5:0]   position_ahead;

    reg  [127:0] current_word;
    reg          current_eop;
    reg  [3:0]   last_index;
    reg  [133:0] next_word;
    reg          next_valid;
    reg          eop_fetched;

    reg  [1:0]   latch_kind, read_kind;
    reg          latch_offset_bit, read_offset_bit;
    reg          probe_eop, probe_landed, probe_last;
    reg          peek_first, peek_second;

    // latched addresses
    reg  [47:0]  dst_mac, src_mac;
    reg  [31:0]  src_ip, dst_ip;

    // old header fields
    reg  [15:0]  old_ip_sum, old_udp_sum;
    reg  [31:0]  old_src_ip, old_dst_ip;

    // start rule
    wire three_words = avail_three;
    wire start       = state == S_IDLE && (three_words || probe_eop);

    // Decide reads from registers and start them one cycle later, so the
    // block RAM address is decoded from flops only.
    reg  [1:0] request_kind;

    wire streaming   = state == S_PREAMBLE || state == S_DATA || state == S_ERROR || state == S_DISCARD;
    wire stream_busy = request_kind == K_STREAM || latch_kind == K_STREAM || read_kind == K_STREAM;
    wire probe_busy  = request_kind == K_PROBE || latch_kind == K_PROBE || read_kind == K_PROBE || probe_landed;
    wire stream_ok   = streaming && !peek_first && !peek_second && !next_valid && !stream_busy && !eop_fetched && avail_any;
    wire probe_ok    = state == S_IDLE && !start && !probe_busy && avail_any;

    always @(posedge clk) begin
        if (rst) begin
            rd_en            <= 1'b0;
            rd_offset        <= 2'd0;
            rd_pop           <= 1'b0;
            request_kind     <= K_NONE;
            latch_kind       <= K_NONE;
            read_kind        <= K_NONE;
            latch_offset_bit <= 1'b0;
            read_offset_bit  <= 1'b0;
            peek_first       <= 1'b0;
            peek_second      <= 1'b0;
        end else begin
            rd_en        <= 1'b0;
            rd_offset    <= 2'd0;
            rd_pop       <= 1'b0;
            request_kind <= K_NONE;
            if (peek_first) begin
                rd_en        <= 1'b1;
                rd_offset    <= 2'd1;
                request_kind <= K_PEEK;
            end else if (peek_second) begin
                rd_en        <= 1'b1;
                rd_offset    <= 2'd2;
                request_kind <= K_PEEK;
            end else if (stream_ok) begin
                rd_en        <= 1'b1;
                rd_pop       <= 1'b1;
                request_kind <= K_STREAM;
            end else if (probe_ok) begin
                rd_en        <= 1'b1;
                rd_offset    <= {1'b0, avail_two};
                request_kind <= K_PROBE;
            end

            // Tag the data of the read started two cycles ago, which comes
            // through the block RAM output register.
            latch_kind       <= request_kind;
            latch_offset_bit <= rd_offset[1];
            read_kind        <= latch_kind;
            read_offset_bit  <= latch_offset_bit;

            // peek at words 1 and 2 before word 0 is popped
            if (start && three_words && REWRITE != 0) begin
                peek_first  <= 1'b1;
                peek_second <= 1'b1;
            end else if (peek_first)
                peek_first <= 1'b0;
            else if (peek_second)
                peek_second <= 1'b0;
        end
    end

    // capture returned words
    wire landed_stream = read_kind == K_STREAM;
    wire take_next;

    always @(posedge clk) begin
        if (rst) begin
            next_valid   <= 1'b0;
            eop_fetched  <= 1'b0;
            probe_eop    <= 1'b0;
            probe_landed <= 1'b0;
        end else begin
            if (landed_stream) begin
                next_word   <= rd_data[133:0];
                next_valid  <= 1'b1;
                eop_fetched <= rd_data[129];
            end else if (take_next)
                next_valid <= 1'b0;

            if (start)
                eop_fetched <= 1'b0;

            // register the probed end mark before any logic sees it
            probe_landed <= read_kind == K_PROBE;
            probe_last   <= rd_data[129];
            if (state != S_IDLE || start)
                probe_eop <= 1'b0;
            else if (probe_landed && probe_last)
                probe_eop <= 1'b1;
        end
    end

    // snoop header fields from the peeks
    reg [8:0] sum_token;

    always @(posedge clk) begin
        if (read_kind == K_PEEK && !read_offset_bit) begin
            old_ip_sum        <= {rd_data[71:64], rd_data[79:72]};
            old_src_ip        <= {rd_data[87:80], rd_data[95:88], rd_data[103:96], rd_data[111:104]};
            old_dst_ip[31:16] <= {rd_data[119:112], rd_data[127:120]};
        end
        if (read_kind == K_PEEK && read_offset_bit) begin
            old_dst_ip[15:0]  <= {rd_data[7:0], rd_data[15:8]};
            old_udp_sum       <= {rd_data[71:64], rd_data[79:72]};
        end
    end

    // Mark when the sums below are settled for the current frame. The result
    // registers settle 13 cycles after the start and are first looked up for
    // header byte 24, 32 cycles after it.
    always @(posedge clk) begin
        if (rst || start)
            sum_token <= 9'd0;
        else
            sum_token <= {sum_token[7:0], sum_token[0] | (read_kind == K_PEEK && read_offset_bit)};
    end

    wire sums_ready = sum_token[8];

    // checksum delta, free-running
    reg  [16:0] pair_0, pair_1, pair_2, pair_3;
    reg  [17:0] quad_0, quad_1;
    reg  [18:0] total;
    reg  [16:0] fold_wide;
    reg  [15:0] delta;
    reg  [16:0] ip_wide, udp_wide;
    reg  [15:0] ip_folded, udp_folded;
    reg  [15:0] ip_sum_new, udp_sum_new;
    reg         udp_zero, udp_zero_q;

    always @(posedge clk) begin
        pair_0    <= {1'b0, ~old_src_ip[31:16]} + {1'b0, ~old_src_ip[15:0]};
        pair_1    <= {1'b0, ~old_dst_ip[31:16]} + {1'b0, ~old_dst_ip[15:0]};
        pair_2    <= {1'b0, src_ip[31:16]} + {1'b0, src_ip[15:0]};
        pair_3    <= {1'b0, dst_ip[31:16]} + {1'b0, dst_ip[15:0]};
        quad_0    <= {1'b0, pair_0} + {1'b0, pair_1};
        quad_1    <= {1'b0, pair_2} + {1'b0, pair_3};
        total     <= {1'b0, quad_0} + {1'b0, quad_1};
        fold_wide <= {1'b0, total[15:0]} + {14'd0, total[18:16]};
        delta     <= fold_wide[15:0] + {15'd0, fold_wide[16]};

        // RFC 1624 equation 3 on both checksums
        ip_wide    <= {1'b0, ~old_ip_sum} + {1'b0, delta};
        udp_wide   <= {1'b0, ~old_udp_sum} + {1'b0, delta};
        udp_zero   <= old_udp_sum == 16'd0;
        ip_folded  <= ip_wide[15:0] + {15'd0, ip_wide[16]};
        udp_folded <= udp_wide[15:0] + {15'd0, udp_wide[16]};
        udp_zero_q <= udp_zero;

        // keep a zero UDP checksum, send a computed zero as 0xFFFF
        ip_sum_new <= ~ip_folded;
        if (udp_zero_q)
            udp_sum_new <= 16'd0;
        else if (udp_folded == 16'hFFFF)
            udp_sum_new <= 16'hFFFF;
        else
            udp_sum_new <= ~udp_folded;
    end

    // Replacement byte for the next position. A one-hot token marks the
    // position one cycle ahead, so the 24 sources meet in an AND-OR tree.
    reg  [41:0] token;
    reg         replace_en;
    reg  [7:0]  replace_byte;
    wire [191:0] sources = {dst_mac, src_mac, ip_sum_new, src_ip, dst_ip, udp_sum_new};

    always @(posedge clk) begin
        if (rst || state == S_IDLE)
            token <= 42'd1;
        else if (state == S_DATA || (state == S_PREAMBLE && count == 4'd7))
            token <= {token[40:0], 1'b0};
    end

    wire [23:0] hit = {token[0], token[1], token[2], token[3], token[4], token[5],
                       token[6], token[7], token[8], token[9], token[10], token[11],
                       token[24], token[25], token[26], token[27], token[28], token[29],
                       token[30], token[31], token[32], token[33], token[40], token[41]};

    reg  [7:0] replace_next;
    integer    source;

    always @(*) begin
        replace_next = 8'd0;
        for (source = 0; source < 24; source = source + 1)
            replace_next = replace_next | ({8{hit[source]}} & sources[8*source +: 8]);
    end

    always @(posedge clk) begin
        replace_en   <= REWRITE != 0 && (state == S_PREAMBLE || state == S_DATA) && hit != 24'd0;
        replace_byte <= replace_next;
    end

    // frame sequencer
    wire [3:0] next_last  = (next_word[129] && next_word[133:130] != 4'd0) ? next_word[133:130] - 4'd1 : 4'd15;

    // The last byte of a word and the end of the preamble are flagged a cycle
    // ahead, so the word registers load on an enable from two flops. They
    // also load at the end of a frame and on an error, which is harmless
    // because the next preamble loads them again before they are used.
    reg  preamble_last, word_last;
    wire word_done = word_last;
    wire word_load = preamble_last || word_last;
    wire next_one  = next_word[129] && next_word[133:130] == 4'd1;

    // A first word inside a frame means words were lost on the write side.
    // The frame is ended with tx_er like an underrun and the new frame is
    // discarded with it.
    assign take_next = (state == S_PREAMBLE && count == 4'd7) || (word_done && !current_eop && !next_word[128]) ||
                       (state == S_DISCARD && next_valid);

    reg [7:0] stage_byte;
    reg       stage_en, stage_er, stage_crc, stage_fcs, stage_init;

    always @(posedge clk) begin
        if (rst) begin
            state          <= S_IDLE;
            count          <= 4'd0;
            byte_index     <= 4'd0;
            position_ahead <= 6'd0;
            current_eop    <= 1'b0;
            last_index     <= 4'd15;
            frame_start    <= 1'b0;
            underrun       <= 1'b0;
            idle           <= 1'b0;
            stage_en       <= 1'b0;
            stage_er       <= 1'b0;
            stage_crc      <= 1'b0;
            stage_fcs      <= 1'b0;
            stage_init     <= 1'b0;
            stage_byte     <= 8'd0;
            preamble_last  <= 1'b0;
            word_last      <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            underrun    <= 1'b0;
            stage_en    <= 1'b0;
            stage_er    <= 1'b0;
            stage_crc   <= 1'b0;
            stage_fcs   <= 1'b0;
            stage_init  <= 1'b0;
            stage_byte  <= 8'd0;
            preamble_last <= 1'b0;
            word_last   <= 1'b0;
            idle        <= state == S_IDLE && !start && !avail_any && !next_valid && request_kind == K_NONE &&
                           latch_kind == K_NONE && read_kind == K_NONE;

            case (state)
                S_IDLE: begin
                    if (start) begin
                        state          <= S_PREAMBLE;
                        count          <= 4'd0;
                        position_ahead <= 6'd0;
                        frame_start    <= 1'b1;
                        dst_mac        <= mac_dst;
                        src_mac        <= mac_src;
                        src_ip         <= ip_src;
                        dst_ip         <= ip_dst;
                    end
                end

                // seven preamble bytes and the SFD
                S_PREAMBLE: begin
                    stage_en   <= 1'b1;
                    stage_init <= 1'b1;
                    stage_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count      <= count + 4'd1;
                    preamble_last <= count == 4'd6;
                    if (count == 4'd7) begin
                        if (next_valid) begin
                            state          <= S_DATA;
                            byte_index     <= 4'd0;
                            position_ahead <= 6'd1;
                            word_last      <= next_one;
                        end else
                            state <= S_ERROR;
                    end
                end

                S_DATA: begin
                    stage_en   <= 1'b1;
                    stage_crc  <= 1'b1;
                    stage_byte <= replace_en ? replace_byte : current_word[byte_index*8 +: 8];
                    byte_index <= byte_index + 4'd1;
                    word_last  <= byte_index + 4'd1 == last_index;
                    if (position_ahead != 6'd63)
                        position_ahead <= position_ahead + 6'd1;
                    if (word_done) begin
                        byte_index <= 4'd0;
                        word_last  <= 1'b0;
                        if (current_eop) begin
                            state <= position_ahead < 6'd60 ? S_PAD : S_FCS;
                            count <= 4'd0;
                        end else if (next_valid && !next_word[128])
                            word_last <= next_one;
                        else
                            state <= S_ERROR;
                    end
                end

                // zero fill to 60 bytes
                S_PAD: begin
                    stage_en       <= 1'b1;
                    stage_crc      <= 1'b1;
                    position_ahead <= position_ahead + 6'd1;
                    if (position_ahead == 6'd60) begin
                        state <= S_FCS;
                        count <= 4'd0;
                    end
                end

                S_FCS: begin
                    stage_en  <= 1'b1;
                    stage_fcs <= 1'b1;
                    count     <= count + 4'd1;
                    if (count == 4'd3) begin
                        state <= S_GAP;
                        count <= 4'd0;
                    end
                end

                // the IDLE cycle that follows is the twelfth gap byte
                S_GAP: begin
                    count <= count + 4'd1;
                    if (count == 4'd10)
                        state <= S_IDLE;
                end

                // Mark the underrun on the wire, then drop the rest of the
                // frame as it arrives.
                S_ERROR: begin
                    stage_en <= 1'b1;
                    stage_er <= 1'b1;
                    underrun <= 1'b1;
                    state    <= S_DISCARD;
                end

                S_DISCARD: begin
                    if (next_valid && next_word[129]) begin
                        state <= S_GAP;
                        count <= 4'd0;
                    end
                end

                default: state <= S_IDLE;
            endcase

            if (word_load) begin
                current_eop <= next_word[129];
                last_index  <= next_last;
            end
        end
    end

    always @(posedge clk)
        if (word_load)
            current_word <= next_word[127:0];

    // FCS and output register
    reg [31:0] crc;

    always @(posedge clk) begin
        if (rst) begin
            txd   <= 8'd0;
            tx_en <= 1'b0;
            tx_er <= 1'b0;
            crc   <= 32'hFFFFFFFF;
        end else begin
            tx_en <= stage_en;
            tx_er <= stage_er;
            if (stage_fcs) begin
                txd <= ~crc[7:0];
                crc <= {8'hFF, crc[31:8]};
            end else
                txd <= stage_byte;

            if (stage_init)
                crc <= 32'hFFFFFFFF;
            else if (stage_crc)
                crc <= crc_byte(crc, stage_byte);
        end
    end

    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = value;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_byte = c;
        end
    endfunction

endmodule
