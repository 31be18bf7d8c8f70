// Channel classifier
`include "mdf_defs.vh"

module classifier (
    input  wire                clk,
    input  wire                rst,

    input  wire                da_valid,
    output wire                da_ready,
    input  wire [`DESC_W-1:0]  da,
    input  wire                db_valid,
    output wire                db_ready,
    input  wire [`DESC_W-1:0]  db,

    // tracker events
    output wire                ev_valid,
    input  wire                ev_ready,
    output wire [`EV_W-1:0]    ev,

    // host-bound frames
    output wire                host_valid,
    input  wire                host_ready,
    output wire [`FH_W-1:0]    host_fh,
    output wire [15:0]         host_arr,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    // register offsets, masks and reset values
    localparam [2:0] R_CTRL   = 3'd0;
    localparam [2:0] R_DST_IP = 3'd1;
    localparam [2:0] R_PORTS  = 3'd2;
    localparam [2:0] R_FIELDS = 3'd3;
    localparam [2:0] R_SFIELD = 3'd4;
    localparam [2:0] R_SESS0  = 3'd5;
    localparam [2:0] R_SESS1  = 3'd6;
    localparam [2:0] R_SESS2  = 3'd7;

    localparam [31:0] FIELDS_RESET = 32'h0212080A;
    localparam [31:0] SFIELD_RESET = 32'hFFFF0A00;

    function [31:0] reg_reset;
        input [2:0] offset;
        case (offset)
            R_FIELDS: reg_reset = FIELDS_RESET;
            R_SFIELD: reg_reset = SFIELD_RESET;
            default:  reg_reset = 32'd0;
        endcase
    endfunction

    // Every descriptor moves through the stages on a fixed four-cycle slot. Phase is
    // the ring position of channel 0 and its two low bits give the cycle in the slot.
    reg  [4:0] phase;
    wire [1:0] cyc = phase[1:0];
    wire       slot_end = cyc == 2'd3;

    always @(posedge clk)
        if (rst)
            phase <= 5'd0;
        else
            phase <= phase + 5'd1;

    // The stages advance together at the end of a slot, and only when the event
    // stage and the host output will both be empty by then. The decision is
    // registered in the cycle before, so the ready inputs never reach the stage
    // enables. The slot and the key ring keep running in a slot that does not
    // advance, and its stages work again on what they hold.
    reg        ev_v, host_v, o_valid;
    reg        step, moved;
    wire       ev_load = o_valid && (!ev_v || ev_ready);

    always @(posedge clk) begin
        if (rst) begin
            step  <= 1'b0;
            moved <= 1'b0;
        end else begin
            step <= cyc == 2'd2 && !(o_valid && !ev_load) && !(host_v && !host_ready);
            if (slot_end)
                moved <= step;
        end
    end

    // ------------------------------------------------------------------
    // register file

    wire [7:0]  rb_page     = rb_addr[15:8];
    wire        rb_ch_space = (rb_page == 8'h01 || rb_page == 8'h02 || rb_page == 8'h03 || rb_page == 8'h04) &&
                              rb_addr[4:3] == 2'b00;
    wire [4:0]  rb_ch       = {rb_addr[9:8] - 2'd1, rb_addr[7:5]};
    wire [2:0]  rb_off      = rb_addr[2:0];
    wire        bus_write   = rb_we && rb_ch_space;

    reg  [31:0] enable;

    // The register file is written with its reset values while the core reset is
    // asserted. That needs 256 cycles and the reset controller holds a core reset
    // for at least 64 oscillator cycles (320 core cycles). Descriptors wait if the
    // reset was shorter.
    reg         clearing;
    reg  [7:0]  clear_addr;
    reg         key_late;

    reg         mem_we;
    reg  [7:0]  mem_waddr;
    reg  [31:0] mem_wdata;

    always @(*) begin
        if (bus_write) begin
            mem_we    = 1'b1;
            mem_waddr = {rb_ch, rb_off};
            mem_wdata = rb_wdata;
        end else begin
            mem_we    = clearing;
            mem_waddr = clear_addr;
            mem_wdata = reg_reset(clear_addr[2:0]);
        end
    end

    reg rst_seen;
    initial rst_seen = 1'b0;

    always @(posedge clk) begin
        rst_seen <= rst;
        if (rst && !rst_seen) begin
            clearing   <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clearing && !bus_write && !key_late) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255)
                clearing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            enable <= 32'd0;
        else if (bus_write && rb_off == R_CTRL)
            enable[rb_ch] <= rb_wdata[0];
    end

    // own copy of LOCAL_IP for the answer keys
    reg [31:0] local_ip;

    always @(posedge clk)
        if (rst)
            local_ip <= 32'd0;
        else if (rb_we && rb_addr == 16'h0012)
            local_ip <= rb_wdata;

    // Two copies, one read port each. A read that meets a write to the same
    // register may return either value, so no collision logic is added.
    (* no_rw_check *) reg [31:0] regs_a [0:255];
    (* no_rw_check *) reg [31:0] regs_b [0:255];
    reg  [31:0] a_q, b_q;
    reg         a_re, b_re;
    reg  [7:0]  a_raddr, b_raddr;

    always @(posedge clk) begin
        if (mem_we) begin
            regs_a[mem_waddr] <= mem_wdata;
            regs_b[mem_waddr] <= mem_wdata;
        end
        if (a_re)
            a_q <= regs_a[a_raddr];
        if (b_re)
            b_q <= regs_b[b_raddr];
    end

    // ------------------------------------------------------------------
    // key ring

    // The keys circulate through a ring of 32 registers, one position per cycle,
    // and eight fixed positions are compared, so every key is seen once per slot.
    // A key write reaches the ring within 32 cycles. Position 31 is the output
    // of the two key block RAMs, which are read at the channel of the phase.
    reg  [31:0] ring_ip    [0:30];
    reg  [15:0] ring_port  [0:30];
    reg  [15:0] ring_answer [0:30];
    reg  [31:0] ring_en;
    wire [31:0] load_ip, load_ports;
    integer position;

    // A key write to the channel that the ring reads in the same cycle waits
    // a cycle, because the block RAM does not define that read, and the ring
    // takes the old key as it did from distributed RAM. The phase has moved
    // on by then. Register writes come many cycles apart, so a held write
    // never meets the next one.
    wire        key_write   = bus_write && (rb_off == R_DST_IP || rb_off == R_PORTS);
    wire        key_now     = key_write && rb_ch != phase;
    reg         key_late_ip;
    reg  [4:0]  key_late_ch;
    reg  [31:0] key_late_data;

    // The key tables are cleared along with their registers in the register
    // file. The clear waits while a held key write uses the write port.
    wire        key_clear   = clearing && !bus_write && !key_late;
    wire        key_ip_we   = key_late ? key_late_ip :
                              (key_now && rb_off == R_DST_IP) || (key_clear && clear_addr[2:0] == R_DST_IP);
    wire        key_port_we = key_late ? !key_late_ip :
                              (key_now && rb_off == R_PORTS) || (key_clear && clear_addr[2:0] == R_PORTS);
    wire [4:0]  key_ch      = key_late ? key_late_ch : key_clear ? clear_addr[7:3] : rb_ch;
    wire [31:0] key_data    = key_late ? key_late_data : key_clear ? 32'd0 : rb_wdata;

    always @(posedge clk) begin
        key_late      <= key_write && rb_ch == phase;
        key_late_ip   <= rb_off == R_DST_IP;
        key_late_ch   <= rb_ch;
        key_late_data <= rb_wdata;
    end

    table_ram #(.WIDTH(32), .OUTREG(0)) key_ip_table (
        .clk(clk),
        .write(key_ip_we), .write_addr({4'd0, key_ch}), .write_data(key_data),
        .read(1'b1), .read_addr({4'd0, phase}), .read_data(load_ip)
    );

    table_ram #(.WIDTH(32), .OUTREG(0)) key_port_table (
        .clk(clk),
        .write(key_port_we), .write_addr({4'd0, key_ch}), .write_data(key_data),
        .read(1'b1), .read_addr({4'd0, phase}), .read_data(load_ports)
    );

    always @(posedge clk) begin
        for (position = 0; position < 30; position = position + 1) begin
            ring_ip[position]     <= ring_ip[position+1];
            ring_port[position]   <= ring_port[position+1];
            ring_answer[position] <= ring_answer[position+1];
        end
        ring_ip[30]     <= load_ip;
        ring_port[30]   <= load_ports[15:0];
        ring_answer[30] <= load_ports[31:16];
    end

    always @(posedge clk)
        if (rst)
            ring_en <= 32'd0;
        else
            ring_en <= {enable[phase], ring_en[31:1]};

    // ------------------------------------------------------------------
    // intake, one descriptor per cycle in round robin

    reg                m_valid;
    reg                m_host;
    reg                m_local;
    reg  [31:0]        m_ip;
    reg  [15:0]        m_port;
    reg  [`FH_W-1:0]   m_fh;
    reg  [255:0]       m_payload;
    reg  [15:0]        m_arr;
    reg                prefer_b;

    wire               pick_b     = db_valid && (!da_valid || prefer_b);
    wire [`DESC_W-1:0] pick       = pick_b ? db : da;
    wire               pick_valid = da_valid || db_valid;
    wire [2:0]         pick_kind  = pick[`DESC_KIND];
    wire               discard    = pick_kind > `KIND_HOST;
    wire               take       = !rst && !clearing && pick_valid && (discard || step);

    // LOCAL_IP compare in bit pairs, as for the keys below
    wire [31:0]        pick_ip    = pick[`DESC_DST_IP];
    (* keep *) wire [15:0] local_pairs;
    genvar local_pair;

    generate
        for (local_pair = 0; local_pair < 16; local_pair = local_pair + 1) begin : local_compare
            assign local_pairs[local_pair] = pick_ip[2*local_pair +: 2] == local_ip[2*local_pair +: 2];
        end
    endgenerate

    assign da_ready = take && !pick_b;
    assign db_ready = take && pick_b;

    always @(posedge clk) begin
        if (rst)
            prefer_b <= 1'b0;
        else if (take)
            prefer_b <= !pick_b;
    end

    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else if (step) begin
            m_valid   <= take && !discard;
            m_host    <= pick_kind == `KIND_HOST;
            m_ip      <= pick_ip;
            m_local   <= &local_pairs;
            m_port    <= pick[`DESC_DPORT];
            m_fh      <= {3'd0, 1'b0, pick_b, pick[`DESC_TAG], pick[`DESC_ADDR], pick[`DESC_LEN]};
            m_payload <= pick[`DESC_PAYLOAD];
            m_arr     <= pick[`DESC_ARR];
        end
    end

    // ------------------------------------------------------------------
    // key match over the four cycles of a slot

    // Each pair of key bits is compared on a net of its own, so that a compare maps
    // to one LUT per two bits and an AND tree. Without the kept nets abc builds the
    // wide compares as chains with about half as many LUTs again.
    wire [47:0] m_key = {m_ip, m_port};
    (* keep *) wire [191:0] key_pairs;
    (* keep *) wire [63:0]  answer_pairs;
    (* keep *) wire [7:0]   key_match;
    genvar comparator, pair;

    generate
        for (comparator = 0; comparator < 8; comparator = comparator + 1) begin : compare
            wire [47:0] ring_key = {ring_ip[4*comparator], ring_port[4*comparator]};
            for (pair = 0; pair < 24; pair = pair + 1) begin : key_pair
                assign key_pairs[24*comparator + pair] = ring_key[2*pair +: 2] == m_key[2*pair +: 2];
            end
            assign key_match[comparator] = &key_pairs[24*comparator +: 24];
            for (pair = 0; pair < 8; pair = pair + 1) begin : answer_pair
                assign answer_pairs[8*comparator + pair] = ring_answer[4*comparator][2*pair +: 2] == m_port[2*pair +: 2];
            end
        end
    endgenerate

    // Channels are tried in ascending order, each with its channel key before its
    // answer key, and the first match wins.
    reg  [7:0] hit_any, hit_ch;
    reg  [1:0] hit_step;
    reg  [2:0] hit_rot;
    integer k;

    always @(posedge clk) begin
        if (rst) begin
            hit_any <= 8'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                hit_ch[k]  <= ring_en[4*k] && key_match[k];
                hit_any[k] <= ring_en[4*k] && m_valid && !m_host &&
                              (key_match[k] || (m_local && &answer_pairs[8*k +: 8]));
            end
            hit_step <= cyc;
            hit_rot  <= phase[4:2];
        end
    end

    // Comparator k holds channel 4*((k + rot) mod 8) + step, so rotating the hit
    // vectors by rot puts the channels of one step in ascending order.
    function [7:0] rotate;
        input [7:0] hits;
        input [2:0] rot;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                rotate[j] = hits[(j - {29'd0, rot}) & 7];
        end
    endfunction

    // {found, position}
    function [3:0] lowest;
        input [7:0] hits;
        integer j;
        begin
            lowest = 4'd0;
            for (j = 7; j >= 0; j = j - 1)
                if (hits[j])
                    lowest = {1'b1, j[2:0]};
        end
    endfunction

    // The lowest channel with any key and the lowest with its channel key are
    // found apart; they are the same channel exactly when the channel key wins.
    reg  [3:0] cand_any, cand_ch;
    reg  [1:0] cand_step;
    reg  [6:0] best;

    always @(posedge clk) begin
        cand_any  <= lowest(rotate(hit_any, hit_rot));
        cand_ch   <= lowest(rotate(hit_ch, hit_rot));
        cand_step <= hit_step;
    end

    // best is {found, channel, answer}
    wire [6:0] cand_full = {cand_any[3], cand_any[2:0], cand_step, !(cand_ch[3] && cand_ch[2:0] == cand_any[2:0])};

    always @(posedge clk)
        if (cand_step == 2'd0 || (cand_any[3] && (!best[6] || cand_full[5:1] < best[5:1])))
            best <= cand_full;

    // ------------------------------------------------------------------
    // stage P: pick the channel and read its field registers

    reg                p_valid, p_host, p_kind_host, p_answer;
    reg  [4:0]         p_ch;
    reg  [`FH_W-1:0]   p_fh;
    reg  [255:0]       p_payload;
    reg  [15:0]        p_arr;

    wire               p_found  = best[6];
    wire [4:0]         p_target = best[5:1];

    always @(posedge clk) begin
        if (rst) begin
            p_valid <= 1'b0;
        end else begin
            if (step) begin
                p_valid     <= m_valid;
                p_kind_host <= m_host;
                p_fh        <= m_fh;
                p_payload   <= m_payload;
                p_arr       <= m_arr;
            end
            if (cyc == 2'd2 && moved) begin
                p_host   <= p_kind_host || !p_found;
                p_ch     <= p_target;
                p_answer <= best[0];
            end
        end
    end

    // The match result belongs to the descriptor in P only if the stages moved at
    // the start of this slot. Otherwise P keeps its channel.
    wire [4:0]         p_read_ch = moved ? p_target : p_ch;

    // ------------------------------------------------------------------
    // stage X: cut the fields out of the payload window

    reg                x_valid, x_answer;
    reg  [4:0]         x_ch;
    reg  [`FH_W-1:0]   x_fh;
    reg  [255:0]       x_payload;
    reg  [15:0]        x_arr;
    reg  [31:0]        x_fields, x_sfield, x_s0, x_s1, x_s2;
    reg  [15:0]        x_cnt;
    reg  [79:0]        x_window;
    reg  [7:0]         seq_mask;
    reg  [1:0]         cnt_mask;
    reg  [9:0]         ses_mask;

    function [3:0] clamp;
        input [3:0] width;
        input [3:0] limit;
        clamp = width > limit ? limit : width;
    endfunction

    // field bytes in wire order, most significant first, outside the width zero
    function [63:0] seq_value;
        input [63:0] bytes;
        input [7:0]  mask;
        integer b;
        begin
            for (b = 0; b < 8; b = b + 1)
                seq_value[63-8*b -: 8] = mask[b] ? bytes[8*b +: 8] : 8'd0;
        end
    endfunction

    function [15:0] cnt_value;
        input [15:0] bytes;
        input [1:0]  mask;
        cnt_value = {mask[1] ? bytes[7:0] : 8'd0, mask[0] ? bytes[15:8] : 8'd0};
    endfunction

    // Byte k of the shifter output is payload byte y + k - 8, zero outside the
    // window, so a field can be aligned to its last byte as well as its first.
    // The stages run from the widest shift down to keep every stage narrow, and a
    // register after the 8-byte stage splits every pass over two cycles. Passes
    // enter in the slot in the order session, count, sequence.
    wire [319:0] shift_in = {x_payload, 64'd0};
    reg  [327:0] stage32;
    reg  [199:0] stage16;
    reg  [135:0] stage8;
    reg  [135:0] coarse;
    reg  [103:0] stage4;
    reg  [87:0]  stage2;
    reg  [79:0]  shift_out;
    reg  [5:0]   shift_next, pass_shift;
    reg  [2:0]   fine_shift;
    reg          session_pass;
    integer m, s;

    // The session pass starts in the first cycle after X is loaded, so its shift
    // comes straight from the session field register rather than a cycle ahead.
    wire [5:0] session_shift = {1'b0, x_sfield[4:0]} + 6'd8;
    wire [5:0] coarse_shift  = session_pass ? session_shift : pass_shift;

    always @(*) begin
        for (m = 0; m < 41; m = m + 1)
            stage32[8*m +: 8] = coarse_shift[5] ? (m < 8 ? shift_in[8*(m+32) +: 8] : 8'd0) :
                                (m < 40 ? shift_in[8*m +: 8] : 8'd0);
        for (m = 0; m < 25; m = m + 1)
            stage16[8*m +: 8] = coarse_shift[4] ? stage32[8*(m+16) +: 8] : stage32[8*m +: 8];
        for (m = 0; m < 17; m = m + 1)
            stage8[8*m +: 8] = coarse_shift[3] ? stage16[8*(m+8) +: 8] : stage16[8*m +: 8];
    end

    always @(*) begin
        for (m = 0; m < 13; m = m + 1)
            stage4[8*m +: 8] = fine_shift[2] ? coarse[8*(m+4) +: 8] : coarse[8*m +: 8];
        for (m = 0; m < 11; m = m + 1)
            stage2[8*m +: 8] = fine_shift[1] ? stage4[8*(m+2) +: 8] : stage4[8*m +: 8];
        for (m = 0; m < 10; m = m + 1)
            shift_out[8*m +: 8] = fine_shift[0] ? stage2[8*(m+1) +: 8] : stage2[8*m +: 8];
    end

    // count shift for the second pass, sequence shift for the third, a cycle ahead
    always @(*) begin
        if (cyc == 2'd0)
            shift_next = {1'b0, x_fields[20:16]} + {4'd0, x_fields[25:24]};
        else
            shift_next = {1'b0, x_fields[4:0]} + {2'd0, clamp(x_fields[11:8], 4'd8)};
    end

    always @(posedge clk) begin
        session_pass <= slot_end;
        pass_shift   <= shift_next;
        coarse       <= stage8;
        fine_shift   <= coarse_shift[2:0];
    end

    // session compare in bit pairs
    wire [79:0] session = {x_s2[15:0], x_s1, x_s0};
    reg  [9:0]  session_match;
    (* keep *) wire [39:0] session_pairs;

    generate
        for (pair = 0; pair < 40; pair = pair + 1) begin : session_pair
            assign session_pairs[pair] = x_window[2*pair +: 2] == session[2*pair +: 2];
        end
    endgenerate

    // The block RAM outputs are only registered, because their clock-to-output
    // delay takes most of a cycle.
    always @(posedge clk) begin
        if (rst) begin
            x_valid <= 1'b0;
        end else begin
            if (step) begin
                x_valid   <= p_valid && !p_host;
                x_ch      <= p_ch;
                x_answer  <= p_answer;
                x_fh      <= p_fh;
                x_payload <= p_payload;
                x_arr     <= p_arr;
                x_fields  <= a_q;
                x_sfield  <= b_q;
            end

            case (cyc)
                2'd0: begin
                    if (moved) begin
                        x_s0 <= a_q;
                        x_s1 <= b_q;
                    end
                    seq_mask <= ~(8'hFF >> clamp(x_fields[11:8], 4'd8));
                    cnt_mask <= {x_fields[25], x_fields[25:24] != 2'd0};
                    ses_mask <= ~(10'h3FF << clamp(x_sfield[11:8], 4'd10));
                end
                2'd1: begin
                    x_s2     <= a_q;
                    x_window <= shift_out;
                end
                2'd2: begin
                    x_cnt <= cnt_value(shift_out[63:48], cnt_mask);
                    for (s = 0; s < 10; s = s + 1)
                        session_match[s] <= !ses_mask[s] || &session_pairs[4*s +: 4];
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // stage O: build the event

    // end value compare in bit pairs
    (* keep *) wire [7:0] end_pairs;

    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : end_pair
            assign end_pairs[pair] = x_cnt[2*pair +: 2] == x_sfield[16+2*pair +: 2];
        end
    endgenerate

    reg                o_answer, o_sess_ok;
    reg  [4:0]         o_ch;
    reg  [`FH_W-1:0]   o_fh;
    reg  [15:0]        o_arr;
    reg  [63:0]        o_seq;
    reg  [15:0]        o_cnt;
    reg                o_eos;

    // The sequence pass leaves the shifter in the last cycle of the slot and goes
    // straight into O.
    always @(posedge clk) begin
        if (rst) begin
            o_valid <= 1'b0;
        end else if (step) begin
            o_valid   <= x_valid;
            o_answer  <= x_answer;
            o_ch      <= x_ch;
            o_fh      <= x_fh;
            o_arr     <= x_arr;
            o_sess_ok <= &session_match;
            o_seq     <= seq_value(shift_out[63:0], seq_mask);
            o_eos     <= &end_pairs;
            o_cnt     <= &end_pairs ? 16'd0 : x_cnt;
        end else if (ev_load) begin
            o_valid   <= 1'b0;
        end
    end

    // block RAM reads: fields in P, sessions at the slot change, readback otherwise
    reg        rd_pend, rd_issued;
    reg  [7:0] rd_addr;
    reg  [31:0] rd_data;
    reg        rd_ack;
    wire       pipe_b   = cyc == 2'd2 || cyc == 2'd3;
    wire       rd_go    = rd_pend && !pipe_b;

    always @(*) begin
        a_re    = cyc != 2'd1;
        a_raddr = cyc == 2'd2 ? {p_read_ch, R_FIELDS} :
                  cyc == 2'd3 ? {p_ch, R_SESS0} : {x_ch, R_SESS2};
        b_re    = pipe_b || rd_go;
        b_raddr = rd_go ? rd_addr :
                  cyc == 2'd2 ? {p_read_ch, R_SFIELD} : {p_ch, R_SESS1};
    end

    always @(posedge clk) begin
        if (rst) begin
            rd_pend   <= 1'b0;
            rd_issued <= 1'b0;
            rd_ack    <= 1'b0;
        end else begin
            if (rb_re && rb_ch_space) begin
                rd_pend <= 1'b1;
                rd_addr <= {rb_ch, rb_off};
            end else if (rd_go) begin
                rd_pend <= 1'b0;
            end
            rd_issued <= rd_go;
            rd_ack  <= rd_issued;
            rd_data <= rd_issued ? b_q : 32'd0;
        end
    end

    assign rb_rdata = rd_data;
    assign rb_rack  = rd_ack;

    // ------------------------------------------------------------------
    // outputs

    reg [`EV_W-1:0]     ev_q;
    reg [`FH_W-1:0]     host_fh_q;
    reg [15:0]          host_arr_q;
    reg                 st_v;
    reg [`ST_W-1:0]     st_id_q;
    reg [`ST_AMT_W-1:0] st_amt_q;

    always @(posedge clk) begin
        if (rst) begin
            ev_v   <= 1'b0;
            host_v <= 1'b0;
            st_v   <= 1'b0;
        end else begin
            if (ev_ready)
                ev_v <= 1'b0;
            if (host_ready)
                host_v <= 1'b0;
            st_v <= 1'b0;

            if (ev_load) begin
                ev_v <= 1'b1;
                ev_q <= {o_arr, `EVK_PACKET, o_answer, o_sess_ok, o_eos, o_cnt, o_seq, 27'd0, o_ch, o_fh};
            end

            if (step && p_valid && p_host) begin
                host_v     <= 1'b1;
                host_fh_q  <= p_fh;
                host_arr_q <= p_arr;
                if (!p_kind_host) begin
                    st_v     <= 1'b1;
                    st_id_q  <= {`ST_GRP_FEED, 4'd0, p_fh[27], 4'd10};
                    st_amt_q <= {5'd0, p_fh[10:0]};
                end
            end
        end
    end

    assign ev_valid   = ev_v;
    assign ev         = ev_q;
    assign host_valid = host_v;
    assign host_fh    = host_fh_q;
    assign host_arr   = host_arr_q;
    assign st_valid   = st_v;
    assign st_id      = st_id_q;
    assign st_amount  = st_amt_q;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && rst_seen && clearing)
            $display("ERROR classifier: core reset ended before the register file was cleared");
        if (key_late && key_write)
            $display("ERROR classifier: key write in the cycle after a held key write");
    end
`endif

endmodule
