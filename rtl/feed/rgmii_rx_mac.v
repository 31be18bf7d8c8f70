// Feed receive MAC and parser
`include "mdf_defs.vh"

module rgmii_rx_mac (
    input  wire               clk,
    input  wire               rst,
    input  wire               rst_count,
    input  wire [7:0]         rx_data,
    input  wire               rx_dv,
    input  wire               rx_er,
    input  wire [15:0]        tick,
    input  wire [9:0]         free_ptr,

    output wire               buf_we,
    output wire [8:0]         buf_waddr,
    output wire [127:0]       buf_wdata,

    output wire               desc_push,
    output wire [`DESC_W-1:0] desc,
    input  wire               desc_room
);

    localparam IDLE      = 2'd0;
    localparam PREAMBLE  = 2'd1;
    localparam FRAME     = 2'd2;
    localparam DROP      = 2'd3;

    localparam MAX_WORDS = 10'd95;

    reg  [1:0] state;
    reg        end1, end2, end3, end4;
    wire       closing = end1 || end2 || end3 || end4;

    // A delimiter counts only after a preamble byte, so that a reset released in
    // mid-frame does not start on a data byte. A delimiter seen while the previous
    // frame is still being closed is dropped, because the frame registers are
    // cleared at the delimiter.
    wire sfd       = state == PREAMBLE && rx_dv && rx_data == 8'hD5 && !closing;
    wire raw_valid = state == FRAME && rx_dv;

    // The parse registers are cleared a cycle after the delimiter, which is still
    // four bytes before the first stored byte, to keep the delimiter's fan-out small.
    reg sfd_q;
    always @(posedge clk)
        sfd_q <= sfd;
    wire frame_end = state == FRAME && !rx_dv;

    // delimiter search
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:     if (rx_dv) state <= rx_data == 8'h55 ? PREAMBLE : DROP;
                PREAMBLE: if (!rx_dv) state <= IDLE;
                          else if (sfd) state <= FRAME;
                          else if (rx_data != 8'h55) state <= DROP;
                FRAME:    if (!rx_dv) state <= IDLE;
                default:  if (!rx_dv) state <= IDLE;
            endcase
        end
    end

    // FCS over every byte after the delimiter
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [31:0] delay;
    reg  [10:0] raw_count;
    reg  [10:0] next_idx;
    reg         rx_error;
    reg  [15:0] arr;

    crc32 fcs (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    always @(posedge clk) begin
        if (sfd) begin
            crc       <= 32'hFFFFFFFF;
            raw_count <= 11'd0;
            next_idx  <= 11'h7FC;
            rx_error  <= 1'b0;
        end else if (raw_valid) begin
            crc      <= crc_next;
            delay    <= {delay[23:0], rx_data};
            rx_error <= rx_error || rx_er;
            arr      <= tick;
            if (raw_count != 11'h7FF) begin
                raw_count <= raw_count + 11'd1;
                next_idx  <= next_idx + 11'd1;
            end
        end
    end

    // header fields
    reg [15:0] ether_type, total_len, udp_len, udp_csum, dst_port;
    reg [13:0] frag;
    reg  [7:0] ver_ihl, proto;
    reg [31:0] dst_ip;
    reg [16:0] ip_end;
    reg [19:0] ip_sum;
    reg [26:0] udp_sum;
    reg [255:0] payload;
    reg [10:0] len;

    // Hold every byte back by four so that the FCS bytes are never stored or
    // parsed. Everything that depends on the byte position is decoded here and
    // registered with the byte.
    localparam NCAP = 18;

    // next_idx runs four behind raw_count
    wire  [4:0] next_pay = next_idx[4:0] - 5'd10;
    reg         s_valid;
    reg   [7:0] s_byte;
    reg  [10:0] s_idx;
    reg  [15:0] s_lane;
    reg  [31:0] s_pay_lane;
    reg  [NCAP-1:0] s_cap;
    reg         s_ip_hdr, s_udp, s_pay, s_udp_len, s_set_end, s_odd, s_last;
    integer     position, slot, lane;

    function [10:0] cap_index;
        input integer n;
        case (n)
            0: cap_index = 12;   1: cap_index = 13;   2: cap_index = 14;   3: cap_index = 16;
            4: cap_index = 17;   5: cap_index = 20;   6: cap_index = 21;   7: cap_index = 23;
            8: cap_index = 30;   9: cap_index = 31;  10: cap_index = 32;  11: cap_index = 33;
           12: cap_index = 36;  13: cap_index = 37;  14: cap_index = 38;  15: cap_index = 39;
           16: cap_index = 40;  default: cap_index = 41;
        endcase
    endfunction

    always @(posedge clk) begin
        s_valid   <= !rst && raw_valid && raw_count >= 11'd4;
        s_byte    <= delay[31:24];
        s_idx     <= next_idx;
        s_odd     <= next_idx[0];
        s_last    <= next_idx[3:0] == 4'hF;
        s_ip_hdr  <= next_idx >= 11'd14 && next_idx < 11'd34;
        s_udp     <= next_idx >= 11'd26 && {6'd0, next_idx} < ip_end;
        s_pay     <= next_idx >= 11'd42 && next_idx < 11'd74 && {6'd0, next_idx} < ip_end;
        s_udp_len <= next_idx == 11'd38 || next_idx == 11'd39;
        s_set_end <= next_idx == 11'd18;
        for (position = 0; position < 16; position = position + 1)
            s_lane[position] <= next_idx[3:0] == position[3:0];
        for (position = 0; position < 32; position = position + 1)
            s_pay_lane[position] <= next_pay == position[4:0];
        for (position = 0; position < NCAP; position = position + 1)
            s_cap[position] <= next_idx == cap_index(position);
    end

    wire [15:0] s_word = s_odd ? {8'd0, s_byte} : {s_byte, 8'd0};

    // The pseudo-header counts the UDP length a second time, so its bytes are added doubled.
    wire [16:0] udp_addend = s_udp_len ? {s_word, 1'b0} : {1'b0, s_word};

    always @(posedge clk) begin
        if (sfd_q) begin
            ip_sum  <= 20'd0;
            udp_sum <= 27'd17;
            payload <= 256'd0;
            len     <= 11'd0;
        end else if (s_valid) begin
            len <= s_idx + 11'd1;

            if (s_cap[0])  ether_type[15:8] <= s_byte;
            if (s_cap[1])  ether_type[7:0]  <= s_byte;
            if (s_cap[2])  ver_ihl          <= s_byte;
            if (s_cap[3])  total_len[15:8]  <= s_byte;
            if (s_cap[4])  total_len[7:0]   <= s_byte;
            if (s_cap[5])  frag[13:8]       <= s_byte[5:0];
            if (s_cap[6])  frag[7:0]        <= s_byte;
            if (s_cap[7])  proto            <= s_byte;
            if (s_cap[8])  dst_ip[31:24]    <= s_byte;
            if (s_cap[9])  dst_ip[23:16]    <= s_byte;
            if (s_cap[10]) dst_ip[15:8]     <= s_byte;
            if (s_cap[11]) dst_ip[7:0]      <= s_byte;
            if (s_cap[12]) dst_port[15:8]   <= s_byte;
            if (s_cap[13]) dst_port[7:0]    <= s_byte;
            if (s_cap[14]) udp_len[15:8]    <= s_byte;
            if (s_cap[15]) udp_len[7:0]     <= s_byte;
            if (s_cap[16]) udp_csum[15:8]   <= s_byte;
            if (s_cap[17]) udp_csum[7:0]    <= s_byte;

            if (s_set_end)
                ip_end <= {1'b0, total_len} + 17'd14;
            if (s_ip_hdr)
                ip_sum <= ip_sum + {4'd0, s_word};
            if (s_udp)
                udp_sum <= udp_sum + {10'd0, udp_addend};
            for (slot = 0; slot < 32; slot = slot + 1)
                if (s_pay && s_pay_lane[slot])
                    payload[8*slot +: 8] <= s_byte;
        end
    end

    // word assembly and buffer write
    reg  [127:0] word;
    reg          word_full;
    reg  [9:0]   wr_ptr, start_ptr;
    reg          overflow;
    wire [9:0]   used        = wr_ptr - free_ptr;
    wire [9:0]   frame_words = wr_ptr - start_ptr;
    wire         flush       = end1 && len[3:0] != 4'd0;

    // Room and frame size are checked a cycle late. The last full word and
    // the partial word of a frame are written in consecutive cycles, so each
    // flag also counts a write made in the cycle it is taken. The free pointer
    // only grows.
    reg          space, short;
    wire         write_req   = (word_full || flush) && short;
    wire         write_ok    = write_req && space && !overflow;

    always @(posedge clk) begin
        space <= !used[9] && !(write_ok && used == 10'd511);
        short <= frame_words < MAX_WORDS && !(write_ok && frame_words == MAX_WORDS - 10'd1);
    end

    assign buf_we    = write_ok;
    assign buf_waddr = wr_ptr[8:0];
    assign buf_wdata = word;

    always @(posedge clk) begin
        for (lane = 0; lane < 16; lane = lane + 1)
            if (s_valid && s_lane[lane])
                word[8*lane +: 8] <= s_byte;
        word_full <= s_valid && s_last;
    end

    // checks after the last byte
    reg [16:0] ip_fold, udp_fold;
    reg  [2:0] kind;
    reg  [6:0] tag;

    wire len_ok  = len >= 11'd60 && len <= 11'd1514;
    wire fcs_ok  = crc == 32'hDEBB20E3 && !rx_error;
    wire is_ip   = ether_type == 16'h0800;
    wire ver_ok  = ver_ihl[7:4] == 4'd4 && ver_ihl[3:0] >= 4'd5;
    wire plain   = ver_ihl[3:0] == 4'd5;
    // a 60-byte frame may carry padding after the IPv4 packet
    wire tl_ok   = total_len >= 16'd20 && (ip_end == {6'd0, len} || (len == 11'd60 && ip_end <= {6'd0, len}));
    wire udp     = proto == 8'd17 && frag[13:0] == 14'd0;
    wire ul_ok   = udp_len == total_len - 16'd20;

    // check results, registered in two steps for timing
    reg  f_len, f_fcs, f_ip, f_ver, f_plain, f_tl, f_udp, f_ul, f_zero, f_hdr, f_uc;

    always @(posedge clk) begin
        if (end1) begin
            f_len   <= len_ok;
            f_fcs   <= fcs_ok;
            f_ip    <= is_ip;
            f_ver   <= ver_ok;
            f_plain <= plain;
            f_tl    <= tl_ok;
            f_udp   <= udp;
            f_ul    <= ul_ok;
            f_zero  <= udp_csum == 16'd0;
        end
        if (end2) begin
            f_hdr <= ip_fold == 17'h0FFFF || ip_fold == 17'h1FFFE;
            f_uc  <= f_zero || udp_fold == 17'h0FFFF || udp_fold == 17'h1FFFE;
        end
    end

    // checks in the order of the kind table
    reg [2:0] kind_parsed;
    always @(*) begin
        if (!f_len)                 kind_parsed = `KIND_LENGTH;
        else if (!f_fcs)            kind_parsed = `KIND_FCS;
        else if (!f_ip)             kind_parsed = `KIND_HOST;
        else if (!f_ver)            kind_parsed = `KIND_IPUDP;
        else if (!f_plain)          kind_parsed = `KIND_HOST;
        else if (!f_hdr || !f_tl)   kind_parsed = `KIND_IPUDP;
        else if (!f_udp)            kind_parsed = `KIND_HOST;
        else if (!f_ul || !f_uc)    kind_parsed = `KIND_IPUDP;
        else                        kind_parsed = `KIND_UDP;
    end

    wire stored = kind == `KIND_UDP || kind == `KIND_HOST;

    // Room in the descriptor FIFO is sampled a cycle early. Only the core side
    // frees entries meanwhile, and two pushes are at least two cycles apart, so
    // the sample is safe.
    reg room;
    always @(posedge clk)
        room <= desc_room;

    // Frames whose descriptor finds the FIFO full are added up here and sent
    // later as one overflow descriptor with their count and byte total, in a
    // cycle that no frame's descriptor can take.
    reg  [15:0] lost_n;
    reg  [26:0] lost_bytes;
    reg         push_q;
    reg         lost_any;
    reg         lost_push;
    wire        frame_push = end4 && room;
    wire        frame_lost = end4 && !room;
    wire        lost_any_next = lost_push ? 1'b0 : (frame_lost && lost_n != 16'hFFFF) || lost_any;

    // lost_push is room && lost_any && !end3 && !end4 && !push_q, registered
    // from the next values of the five, so that the descriptor's write data
    // do not wait for them; a simulation check compares the two every cycle
    always @(posedge clk)
        lost_push <= !rst_count && desc_room && lost_any_next && (rst || (!end2 && !end3)) && !desc_push;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && !rst_count && lost_push != (room && lost_any && !end3 && !end4 && !push_q))
            $display("ERROR rgmii_rx_mac: lost_push %0d, expected %0d", lost_push,
                     room && lost_any && !end3 && !end4 && !push_q);
`endif

    always @(posedge clk) begin
        if (rst) begin
            end1      <= 1'b0;
            end2      <= 1'b0;
            end3      <= 1'b0;
            end4      <= 1'b0;
            wr_ptr    <= 10'd0;
            start_ptr <= 10'd0;
            tag       <= 7'd0;
            overflow  <= 1'b0;
        end else begin
            end1 <= frame_end;
            end2 <= end1;
            end3 <= end2;
            end4 <= end3;

            if (sfd_q)
                overflow <= 1'b0;
            else if (write_req && !space)
                overflow <= 1'b1;

            // fold the sums once
            if (end1) begin
                ip_fold  <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
                udp_fold <= {1'b0, udp_sum[15:0]} + {6'd0, udp_sum[26:16]};
            end

            if (end3)
                kind <= (kind_parsed <= `KIND_HOST && overflow) ? `KIND_OVERRUN : kind_parsed;

            // commit or rewind
            if (write_ok)
                wr_ptr <= wr_ptr + 10'd1;
            else if (end4 && !(stored && room))
                wr_ptr <= start_ptr;

            if (end4 && stored && room) begin
                start_ptr <= wr_ptr;
                tag       <= tag + 7'd1;
            end
        end
    end

    // The count outlives a hold of the port and a receive reset, so that
    // frames lost before a link loss are still counted, and is cleared with
    // the descriptor FIFO.
    always @(posedge clk) begin
        if (rst_count) begin
            lost_n     <= 16'd0;
            lost_bytes <= 27'd0;
            lost_any   <= 1'b0;
            push_q     <= 1'b0;
        end else begin
            push_q <= desc_push;
            // lost_any is lost_n != 0 kept as its own flag
            if (lost_push) begin
                lost_n     <= 16'd0;
                lost_bytes <= 27'd0;
                lost_any   <= 1'b0;
            end else if (frame_lost && lost_n != 16'hFFFF) begin
                lost_n     <= lost_n + 16'd1;
                lost_bytes <= lost_bytes + {16'd0, len};
                lost_any   <= 1'b1;
            end
        end
    end

    // An overflow descriptor carries its frame count and byte total in the
    // payload field, 1 and the length for a single frame.
    wire [255:0] overrun_fields = lost_push ? {213'd0, lost_bytes, lost_n}
                                            : {213'd0, 16'd0, len, 16'd1};
    wire [2:0]   desc_kind      = lost_push ? `KIND_OVERRUN : kind;
    wire         desc_overrun   = lost_push || kind == `KIND_OVERRUN;

    assign desc_push = frame_push || lost_push;
    assign desc      = {arr, desc_overrun ? overrun_fields : payload, dst_port, dst_ip,
                        desc_kind, lost_push ? 11'd0 : len, start_ptr[8:0], tag};

endmodule
