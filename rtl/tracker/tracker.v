// Sequence tracker and window arbiter
`include "mdf_defs.vh"

module tracker (
    input  wire                clk,
    input  wire                rst,
    input  wire [63:0]         tick,
    input  wire [1:0]          feed_up,

    input  wire                ev_valid,
    output wire                ev_ready,
    input  wire [`EV_W-1:0]    ev,

    // slot pool, allocation port 0
    input  wire                slot_avail,
    input  wire [5:0]          slot_id,
    output wire                slot_take,

    // hold copies
    output wire                hold_valid,
    output wire [`FH_W-1:0]    hold_fh,
    output wire [5:0]          hold_slot,

    // dispatch
    output wire                disp_valid,
    output wire [`FH_W-1:0]    disp_fh,
    output wire [4:0]          disp_ch,
    output wire                disp_rel,
    output wire                disp_drop,
    output wire [15:0]         disp_arr,

    // feed buffer frees
    output wire                free_valid,
    output wire                free_feed,
    output wire [6:0]          free_tag,

    // gap operations
    output wire                gap_valid,
    output wire [1:0]          gap_op,
    output wire [4:0]          gap_ch,
    output wire [63:0]         gap_lo,
    output wire [63:0]         gap_hi,

    output wire [31:0]         sess_flag,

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

    localparam NSLOT    = `NSLOT;
    localparam IQ_DEPTH = 16;
    localparam ST_DEPTH = 16;

    // statistics counters
    localparam [3:0] C_FORWARDED = 4'd0,  C_DUPLICATE = 4'd1,  C_STALE    = 4'd2,
                     C_OVERLAP   = 4'd3,  C_HELD      = 4'd4,  C_OVERFLOW = 4'd5,
                     C_LOST      = 4'd6,  C_SESSION   = 4'd7,  C_HEARTBEAT = 4'd8,
                     C_EOS       = 4'd9,  C_BY_TIME   = 4'd10, C_BY_COUNT = 4'd11,
                     C_ANSWER    = 4'd13, C_RELEASED  = 4'd14, C_FREED    = 4'd15;

    // loop state word
    localparam SW = 64*5 + 1 + 6 + 22 + 6 + 16;

    // ------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------

    // decode channel registers
    wire [5:0] rb_block  = rb_addr[10:5] - 6'd8;
    wire       rb_chan   = (rb_addr[15:11] == 5'd0) && (rb_addr[10:5] >= 6'd8) && (rb_addr[10:5] < 6'd40);
    wire [4:0] rb_ch     = rb_block[4:0];
    wire [4:0] rb_off    = rb_addr[4:0];

    wire wr_ctrl   = rb_we && rb_chan && rb_off == 5'd0;
    wire wr_time   = rb_we && rb_chan && rb_off == 5'd8;
    wire wr_count  = rb_we && rb_chan && rb_off == 5'd9;
    wire wr_exp_lo = rb_we && rb_chan && rb_off == 5'd15;
    wire wr_exp_hi = rb_we && rb_chan && rb_off == 5'd16;
    wire wr_rearm  = rb_we && rb_chan && rb_off == 5'd17 && rb_wdata[0];

    // thresholds and staged values in LUT RAM
    reg [31:0] time_limit   [0:31];
    reg [31:0] time_limit_r [0:31];
    reg [31:0] count_limit  [0:31];
    reg [31:0] count_limit_r[0:31];
    reg [31:0] staged_lo    [0:31];
    reg [31:0] staged_hi    [0:31];

    always @(posedge clk) begin
        if (wr_time) begin
            time_limit[rb_ch]   <= rb_wdata;
            time_limit_r[rb_ch] <= rb_wdata;
        end
        if (wr_count) begin
            count_limit[rb_ch]   <= rb_wdata;
            count_limit_r[rb_ch] <= rb_wdata;
        end
        if (wr_exp_lo)
            staged_lo[rb_ch] <= rb_wdata;
        if (wr_exp_hi)
            staged_hi[rb_ch] <= rb_wdata;
    end

    // primary feed bits
    reg [31:0] primary;

    always @(posedge clk) begin
        if (rst)
            primary <= 32'd0;
        else if (wr_ctrl)
            primary[rb_ch] <= rb_wdata[1];
    end

    // state mirror for host reads
    reg [63+8:0] mirror [0:31];

    // answer reads one cycle later
    reg        rack_q;
    reg [31:0] rdata_q;
    wire [71:0] mirror_word = mirror[rb_ch];
    wire [63:0] mirror_E    = mirror_word[63:0];
    wire [7:0]  mirror_bits = mirror_word[71:64];

    always @(posedge clk) begin
        if (rst) begin
            rack_q  <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            rack_q  <= 1'b0;
            rdata_q <= 32'd0;
            if (rb_re && rb_chan) begin
                case (rb_off)
                5'd8:  begin rack_q <= 1'b1; rdata_q <= time_limit_r[rb_ch]; end
                5'd9:  begin rack_q <= 1'b1; rdata_q <= count_limit_r[rb_ch]; end
                5'd15: begin rack_q <= 1'b1; rdata_q <= mirror_E[31:0]; end
                5'd16: begin rack_q <= 1'b1; rdata_q <= mirror_E[63:32]; end
                5'd17: begin rack_q <= 1'b1; rdata_q <= 32'd0; end
                5'd18: begin rack_q <= 1'b1; rdata_q <= {16'd0, 2'b00, mirror_bits[7:2], 6'd0, mirror_bits[1:0]}; end
                default: ;
                endcase
            end
        end
    end

    assign rb_rack  = rack_q;
    assign rb_rdata = rdata_q;

    // ------------------------------------------------------------------
    // Internal events
    // ------------------------------------------------------------------

    reg [6:0] iq_mem [0:IQ_DEPTH-1];
    reg [3:0] iq_rd, iq_wr;
    reg [4:0] iq_count;

    reg [31:0] win_bit;
    reg [31:0] deadline [0:31];
    reg [31:0] expired;
    reg [31:0] exp_req;
    reg [31:0] exp_pending;
    reg [31:0] rearm_req;

    reg        post_rearm, post_expiry;
    reg [4:0]  post_ch;

    // Write the reset state of every channel after a reset, one per cycle,
    // because LUT RAM has no reset. No event is taken meanwhile.
    reg [5:0]    init_count;
    wire         init_busy = !init_count[5];

    always @(posedge clk) begin
        if (rst)
            init_count <= 6'd0;
        else if (init_busy)
            init_count <= init_count + 6'd1;
    end

    // ------------------------------------------------------------------
    // Stage A: select one event
    // ------------------------------------------------------------------

    reg         a_valid;
    reg [2:0]   a_kind;
    reg [4:0]   a_ch;
    reg [63:0]  a_seq;
    reg [15:0]  a_cnt;
    reg [63:0]  a_end;
    reg         a_eos, a_sess_ok, a_answer;
    reg [31:0]  a_fh;
    reg [15:0]  a_arr;

    reg         b_valid;
    reg [2:0]   b_kind;
    reg [4:0]   b_ch;
    reg [63:0]  b_seq;
    reg [15:0]  b_cnt;
    reg [63:0]  b_end;
    reg         b_eos, b_sess_ok, b_answer;
    reg [31:0]  b_fh;
    reg [15:0]  b_arr;

    reg         m_valid;
    reg [4:0]   m_ch;
    reg         c_valid;
    reg [4:0]   c_ch;

    reg [4:0]   st_count;

    // Hold an event in B while M or C carries the same channel, so B reads
    // the state after the write-back (bubbles instead of forwarding paths).
    wire b_stall = b_valid && ((m_valid && (b_ch == m_ch)) || (c_valid && (b_ch == c_ch)));
    wire b_move  = !b_stall;
    wire throttle = (iq_count > IQ_DEPTH - 7) || (st_count > ST_DEPTH - 9);
    wire a_load  = (!a_valid || b_move) && !throttle && !init_busy;

    assign ev_ready = a_load;

    wire take_ev  = ev_valid && a_load;
    wire take_int = !ev_valid && a_load && (iq_count != 5'd0);
    wire [6:0] iq_head = iq_mem[iq_rd];

    wire [15:0] ev_cnt_eff = ev[`EV_EOS] ? 16'd0 : ev[`EV_CNT];

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else if (take_ev) begin
            a_valid   <= 1'b1;
            a_kind    <= `EVK_PACKET;
            a_ch      <= ev[`EV_CH];
            a_seq     <= ev[`EV_SEQ];
            a_cnt     <= ev_cnt_eff;
            a_end     <= ev[`EV_SEQ] + {48'd0, ev_cnt_eff};
            a_eos     <= ev[`EV_EOS];
            a_sess_ok <= ev[`EV_SESS_OK];
            a_answer  <= ev[`EV_ANSWER];
            a_fh      <= ev[`EV_FH];
            a_arr     <= ev[`EV_ARR];
        end else if (take_int) begin
            a_valid   <= 1'b1;
            a_kind    <= {1'b0, iq_head[6:5]};
            a_ch      <= iq_head[4:0];
            a_seq     <= 64'd0;
            a_cnt     <= 16'd0;
            a_end     <= 64'd0;
            a_eos     <= 1'b0;
            a_sess_ok <= 1'b1;
            a_answer  <= 1'b0;
            a_fh      <= 32'd0;
            a_arr     <= 16'd0;
        end else if (b_move) begin
            a_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Stage B: read the channel, search the hold records
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else if (b_move) begin
            b_valid   <= a_valid;
            b_kind    <= a_kind;
            b_ch      <= a_ch;
            b_seq     <= a_seq;
            b_cnt     <= a_cnt;
            b_end     <= a_end;
            b_eos     <= a_eos;
            b_sess_ok <= a_sess_ok;
            b_answer  <= a_answer;
            b_fh      <= a_fh;
            b_arr     <= a_arr;
        end
    end

    // loop state of the 32 channels
    reg [SW-1:0] state_mem [0:31];


    wire [SW-1:0] b_word = state_mem[b_ch];

    wire [63:0] rd_E     = b_word[63:0];
    wire [63:0] rd_R     = b_word[127:64];
    wire [63:0] rd_ann   = b_word[191:128];
    wire [63:0] rd_head_seq  = b_word[255:192];
    wire [63:0] rd_head_end  = b_word[319:256];
    wire        rd_win   = b_word[320];
    wire [5:0]  rd_held  = b_word[326:321];
    wire [21:0] rd_held_msgs = b_word[348:327];
    wire [5:0]  rd_head_slot = b_word[354:349];
    wire [15:0] rd_head_cnt = b_word[370:355];

    // hold records
    reg [NSLOT-1:0] rec_valid;
    reg [4:0]       rec_ch   [0:NSLOT-1];
    reg [63:0]      rec_seq  [0:NSLOT-1];
    reg [5:0]       rec_rank [0:NSLOT-1];

    // record payload by slot
    reg [143:0] rec_tab [0:NSLOT-1];
    reg [26:0]  rec_fh  [0:NSLOT-1];

    reg [NSLOT-1:0] b_same, b_eq, b_lt, b_next;
    integer s;
    always @(*) begin
        for (s = 0; s < NSLOT; s = s + 1) begin
            b_same[s] = rec_valid[s] && (rec_ch[s] == b_ch);
            b_eq[s]   = b_same[s] && (rec_seq[s] == b_seq);
            b_lt[s]   = b_same[s] && (rec_seq[s] < b_seq);
            b_next[s] = b_same[s] && (rec_rank[s] == 6'd1);
        end
    end

    // encode the successor of the head, which is one record at most
    reg [5:0] b_next_slot;
    integer n, bit_index;
    always @(*) begin
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            b_next_slot[bit_index] = 1'b0;
            for (n = 0; n < NSLOT; n = n + 1)
                if (((n >> bit_index) & 1) != 0)
                    b_next_slot[bit_index] = b_next_slot[bit_index] | b_next[n];
        end
    end


    wire [31:0] b_climit = count_limit[b_ch];
    wire [31:0] b_tlimit = time_limit[b_ch];
    wire [63:0] b_staged = {staged_hi[b_ch], staged_lo[b_ch]};

    // ------------------------------------------------------------------
    // Stage M: register the reads, compare
    // ------------------------------------------------------------------

    reg [2:0]   m_kind;
    reg [63:0]  m_seq, m_end;
    reg [15:0]  m_cnt;
    reg         m_eos, m_sess_ok, m_answer;
    reg [31:0]  m_fh;
    reg [15:0]  m_arr;
    reg [63:0]  m_E, m_R, m_ann, m_head_seq, m_head_end;
    reg         m_win;
    reg [5:0]   m_held, m_head_slot;
    reg [21:0]  m_held_msgs;
    reg [15:0]  m_head_cnt;
    reg         m_dup;
    reg [NSLOT-1:0] m_same, m_lt, m_gt;
    reg [5:0]   m_next_slot;
    reg [143:0] m_next_rec;
    reg [31:0]  m_climit, m_tlimit;
    reg [63:0]  m_staged;

    always @(posedge clk) begin
        if (rst)
            m_valid <= 1'b0;
        else
            m_valid <= b_valid && b_move;

        m_ch        <= b_ch;
        m_kind      <= b_kind;
        m_seq       <= b_seq;
        m_end       <= b_end;
        m_cnt       <= b_cnt;
        m_eos       <= b_eos;
        m_sess_ok   <= b_sess_ok;
        m_answer    <= b_answer;
        m_fh        <= b_fh;
        m_arr       <= b_arr;
        m_E         <= rd_E;
        m_R         <= rd_R;
        m_ann       <= rd_ann;
        m_head_seq  <= rd_head_seq;
        m_head_end  <= rd_head_end;
        m_win       <= rd_win;
        m_held      <= rd_held;
        m_held_msgs <= rd_held_msgs;
        m_head_slot <= rd_head_slot;
        m_head_cnt  <= rd_head_cnt;
        m_dup       <= |b_eq;
        m_same      <= b_same;
        m_lt        <= b_lt;
        m_gt        <= b_same & ~b_lt & ~b_eq;
        m_next_slot <= b_next_slot;
        m_next_rec  <= rec_tab[b_next_slot];
        m_climit    <= b_climit;
        m_tlimit    <= b_tlimit;
        m_staged    <= b_staged;
    end

    wire [26:0] m_head_fh = rec_fh[m_head_slot];

    // saturated distances for the lost count
    wire [63:0] dist_head = m_head_seq - m_E;
    wire [63:0] dist_ann  = m_ann - m_E;

    // registered results for stage C
    reg [2:0]   c_kind;
    reg [63:0]  c_seq, c_end;
    reg [15:0]  c_cnt;
    reg         c_eos, c_sess_ok, c_answer;
    reg [31:0]  c_fh;
    reg [15:0]  c_arr;
    reg [63:0]  c_E, c_R, c_ann, c_head_seq, c_head_end;
    reg         c_win;
    reg [5:0]   c_held, c_head_slot;
    reg [21:0]  c_held_msgs;
    reg [15:0]  c_head_cnt;
    reg [26:0]  c_head_fh;
    reg         c_s_eq_e, c_s_lt_e, c_end_le_e;
    reg         c_s_gt_r, c_s_lt_r, c_end_gt_r;
    reg         c_head_lt_e, c_head_eq_e, c_head_end_gt_e;
    reg         c_ann_le_end, c_ann_le_head_end, c_ann_le_head, c_ann_le_e;
    reg         c_over_hold, c_over_now;
    reg [15:0]  c_lost_to_head, c_lost_ann;
    reg         c_dup;
    reg [NSLOT-1:0] c_same, c_lt, c_gt;
    reg [5:0]   c_next_slot;
    reg [143:0] c_next_rec;
    reg [31:0]  c_tlimit;
    reg [63:0]  c_staged;

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= m_valid;

        c_ch       <= m_ch;
        c_kind     <= m_kind;
        c_seq      <= m_seq;
        c_end      <= m_end;
        c_cnt      <= m_cnt;
        c_eos      <= m_eos;
        c_sess_ok  <= m_sess_ok;
        c_answer   <= m_answer;
        c_fh       <= m_fh;
        c_arr      <= m_arr;

        c_E         <= m_E;
        c_R         <= m_R;
        c_ann       <= m_ann;
        c_head_seq  <= m_head_seq;
        c_head_end  <= m_head_end;
        c_win       <= m_win;
        c_held      <= m_held;
        c_held_msgs <= m_held_msgs;
        c_head_slot <= m_head_slot;
        c_head_cnt  <= m_head_cnt;
        c_head_fh   <= m_head_fh;

        // compare against the state read
        c_s_eq_e          <= m_seq == m_E;
        c_s_lt_e          <= m_seq < m_E;
        c_end_le_e        <= m_end <= m_E;
        c_s_gt_r          <= m_seq > m_R;
        c_s_lt_r          <= m_seq < m_R;
        c_end_gt_r        <= m_end > m_R;
        c_head_lt_e       <= m_head_seq < m_E;
        c_head_eq_e       <= m_head_seq == m_E;
        c_head_end_gt_e   <= m_head_end > m_E;
        c_ann_le_end      <= m_ann <= m_end;
        c_ann_le_head_end <= m_ann <= m_head_end;
        c_ann_le_head     <= m_ann <= m_head_seq;
        c_ann_le_e        <= m_ann <= m_E;
        c_over_hold       <= ({10'd0, m_held_msgs} + {16'd0, m_cnt}) > m_climit;
        c_over_now        <= {10'd0, m_held_msgs} > m_climit;
        c_lost_to_head    <= (dist_head[63:16] != 48'd0) ? 16'hFFFF : dist_head[15:0];
        c_lost_ann        <= (dist_ann[63:16] != 48'd0) ? 16'hFFFF : dist_ann[15:0];

        c_dup       <= m_dup;
        c_same      <= m_same;
        c_lt        <= m_lt;
        c_gt        <= m_gt;
        c_next_slot <= m_next_slot;
        c_next_rec  <= m_next_rec;
        c_tlimit    <= m_tlimit;
        c_staged    <= m_staged;
    end

    // ------------------------------------------------------------------
    // Stage C: decide and write back
    // ------------------------------------------------------------------

    wire c_expired = expired[c_ch];
    wire c_primary = primary[c_ch];
    wire c_feed    = c_fh[`FH_SRC] == `SRC_FEED_B;
    wire c_from_primary = (c_feed == c_primary) || !feed_up[c_primary];

    // rank of a new record, an adder tree over the lower records
    reg [47:0] sum2;
    reg [35:0] sum4;
    reg [23:0] sum8;
    reg [5:0]  c_rank_new;
    integer r;
    always @(*) begin
        for (r = 0; r < 24; r = r + 1)
            sum2[2*r +: 2] = {1'b0, c_lt[2*r]} + {1'b0, c_lt[2*r+1]};
        for (r = 0; r < 12; r = r + 1)
            sum4[3*r +: 3] = {1'b0, sum2[4*r +: 2]} + {1'b0, sum2[4*r+2 +: 2]};
        for (r = 0; r < 6; r = r + 1)
            sum8[4*r +: 4] = {1'b0, sum4[6*r +: 3]} + {1'b0, sum4[6*r+3 +: 3]};
        c_rank_new = ({2'd0, sum8[3:0]} + {2'd0, sum8[7:4]}) + ({2'd0, sum8[11:8]} + {2'd0, sum8[15:12]})
                   + ({2'd0, sum8[19:16]} + {2'd0, sum8[23:20]});
    end

    // decision outputs
    reg        d_trace;
    reg [2:0]  d_trace_kind;
    reg [63:0] d_trace_seq;
    reg [15:0] d_trace_cnt;
    reg        d_forward, d_free_live, d_hold, d_release, d_retire;
    reg        d_sess;
    reg [63:0] n_E, n_R, n_ann, n_head_seq, n_head_end;
    reg        n_win;
    reg [5:0]  n_held, n_head_slot;
    reg [21:0] n_held_msgs;
    reg [15:0] n_head_cnt;
    reg        d_gap;
    reg [1:0]  d_gap_op;
    reg [63:0] d_gap_lo, d_gap_hi;
    reg        d_st0, d_st1;
    reg [3:0]  d_ctr0, d_ctr1;
    reg [15:0] d_amt0, d_amt1;
    reg        d_post;
    reg [1:0]  d_post_kind;
    reg        d_restart, d_close, d_exp_again;

    // advance E to a new value, then close or restart the window
    task advance_to;
        input [63:0] target;
        input        held_left;
        input        ann_le;
        begin
            n_E = target;
            n_R = (c_R > target) ? c_R : target;
            if (!held_left && ann_le) begin
                n_win = 1'b0;
                n_ann = 64'd0;
                if (c_win) begin
                    d_close  = 1'b1;
                    d_gap    = 1'b1;
                    d_gap_op = `GAP_CLOSE;
                end
            end else begin
                if (c_win) begin
                    d_restart = 1'b1;
                    d_gap     = 1'b1;
                    d_gap_op  = `GAP_FILL;
                    d_gap_lo  = c_E;
                    d_gap_hi  = target;
                end
            end
            if (held_left) begin
                d_post      = 1'b1;
                d_post_kind = 2'd2;
            end
        end
    endtask

    // open the gap up to a value
    task open_to;
        input [63:0] upto;
        input        above_r;
        begin
            if (above_r) begin
                d_gap    = 1'b1;
                d_gap_op = `GAP_OPEN;
                d_gap_lo = c_R;
                d_gap_hi = upto;
                n_R      = upto;
            end
            if (!c_win) begin
                n_win     = 1'b1;
                d_restart = 1'b1;
            end
        end
    endtask

    // remove the head record and take its successor
    task drop_head;
        begin
            n_held     = c_held - 6'd1;
            n_held_msgs    = c_held_msgs - {6'd0, c_head_cnt};
            n_head_slot    = c_next_slot;
            n_head_seq     = c_next_rec[63:0];
            n_head_end     = c_next_rec[127:64];
            n_head_cnt = c_next_rec[143:128];
        end
    endtask

    // retire a head that E has passed
    task retire_head;
        input from_rearm;
        begin
            d_retire = 1'b1;
            drop_head;
            d_st0  = 1'b1;
            d_amt0 = c_head_cnt;
            if (from_rearm || !c_head_end_gt_e) begin
                d_ctr0 = C_FREED;
                if (!from_rearm && c_held == 6'd1 && c_ann_le_e) begin
                    n_win = 1'b0;
                    n_ann = 64'd0;
                    d_close  = 1'b1;
                    d_gap    = 1'b1;
                    d_gap_op = `GAP_CLOSE;
                end
            end else begin
                d_ctr0   = C_OVERLAP;
                n_ann    = c_ann_le_head_end ? c_head_end : c_ann;
                d_gap    = 1'b1;
                d_gap_op = `GAP_OPEN;
                d_gap_lo = c_E;
                d_gap_hi = c_head_end;
            end
            if (c_held != 6'd1) begin
                d_post      = 1'b1;
                d_post_kind = from_rearm ? 2'd3 : 2'd2;
            end
        end
    endtask

    always @(*) begin d_trace = 1'b0;
        d_trace_kind = c_kind; d_trace_seq = c_seq; d_trace_cnt = c_cnt;
        d_forward = 1'b0; d_free_live = 1'b0; d_hold = 1'b0;
        d_release = 1'b0; d_retire = 1'b0; d_sess = 1'b0;
        n_E = c_E; n_R = c_R; n_ann = c_ann; n_win = c_win;
        n_head_seq = c_head_seq; n_head_end = c_head_end; n_held = c_held; n_head_slot = c_head_slot;
        n_held_msgs = c_held_msgs; n_head_cnt = c_head_cnt;
        d_gap = 1'b0; d_gap_op = `GAP_OPEN; d_gap_lo = 64'd0; d_gap_hi = 64'd0;
        d_st0 = 1'b0; d_st1 = 1'b0; d_ctr0 = 4'd0; d_ctr1 = 4'd0;
        d_amt0 = 16'd0; d_amt1 = 16'd0;
        d_post = 1'b0; d_post_kind = 2'd2;
        d_restart = 1'b0; d_close = 1'b0; d_exp_again = 1'b0;

        case (c_kind)
        `EVK_PACKET: begin
            d_trace = 1'b1;
            d_st0   = 1'b1;
            d_amt0  = c_cnt;
            if (!c_sess_ok) begin
                // row 1
                d_free_live = 1'b1;
                d_sess      = 1'b1;
                d_ctr0      = C_SESSION;
            end else if (c_cnt == 16'd0) begin
                // rows 2 to 4
                d_ctr0 = c_eos ? C_EOS : C_HEARTBEAT;
                if (c_s_eq_e && c_from_primary) begin
                    d_forward = 1'b1;
                end else begin
                    d_free_live = 1'b1;
                    if (!c_s_lt_e && !c_s_eq_e) begin
                        n_ann = c_ann_le_end ? c_seq : c_ann;
                        open_to(c_seq, c_s_gt_r);
                    end
                end
            end else if (c_s_eq_e) begin
                // row 5
                d_forward = 1'b1;
                d_ctr0    = C_FORWARDED;
                d_st1     = c_answer;
                d_ctr1    = C_ANSWER;
                d_amt1    = c_cnt;
                advance_to(c_end, c_held != 6'd0, c_ann_le_end);
            end else if (c_end_le_e) begin
                // row 6
                d_free_live = 1'b1;
                d_ctr0      = C_STALE;
            end else if (c_s_lt_e) begin
                // row 7
                d_free_live = 1'b1;
                d_ctr0      = C_OVERLAP;
                n_ann       = c_ann_le_end ? c_end : c_ann;
                open_to(c_end, c_end_gt_r);
            end else if (c_dup) begin
                // row 8
                d_free_live = 1'b1;
                d_ctr0      = C_DUPLICATE;
            end else if (slot_avail) begin
                // row 9
                d_hold     = 1'b1;
                d_ctr0     = C_HELD;
                d_st1      = c_answer;
                d_ctr1     = C_ANSWER;
                d_amt1     = c_cnt;
                n_held     = c_held + 6'd1;
                n_held_msgs    = c_held_msgs + {6'd0, c_cnt};
                if (c_lt == {NSLOT{1'b0}}) begin
                    n_head_slot    = slot_id;
                    n_head_seq     = c_seq;
                    n_head_end     = c_end;
                    n_head_cnt = c_cnt;
                end
                open_to(c_seq, c_s_gt_r);
                if (c_s_lt_r) begin
                    d_gap    = 1'b1;
                    d_gap_op = `GAP_FILL;
                    d_gap_lo = c_seq;
                    d_gap_hi = c_end;
                end
                if (c_end_gt_r)
                    n_R = c_end;
                d_exp_again = c_over_hold;
            end else begin
                // row 10
                d_free_live = 1'b1;
                d_ctr0      = C_OVERFLOW;
                n_ann       = c_ann_le_end ? c_end : c_ann;
                open_to(c_end, c_end_gt_r);
            end
        end

        `EVK_RELEASE: begin
            // probe of the lowest held packet after an advance
            d_trace_seq = c_head_seq;
            d_trace_cnt = c_head_cnt;
            if (c_held != 6'd0 && c_head_lt_e) begin
                d_trace = 1'b1;
                retire_head(1'b0);
            end else if (c_held != 6'd0 && c_head_eq_e) begin
                d_trace   = 1'b1;
                d_release = 1'b1;
                drop_head;
                d_st0  = 1'b1;
                d_ctr0 = C_RELEASED;
                d_amt0 = c_head_cnt;
                d_st1  = 1'b1;
                d_ctr1 = C_FORWARDED;
                d_amt1 = c_head_cnt;
                advance_to(c_head_end, c_held != 6'd1, c_ann_le_head_end);
            end
        end

        `EVK_EXPIRE: begin
            if (c_win && (c_expired || c_over_now)) begin
                d_trace = 1'b1;
                if (c_held != 6'd0 && c_head_lt_e) begin
                    // free the stale head first and expire again
                    d_trace_kind = `EVK_RELEASE;
                    d_trace_seq  = c_head_seq;
                    d_trace_cnt  = c_head_cnt;
                    retire_head(1'b0);
                    d_exp_again = 1'b1;
                end else begin
                    d_st0   = 1'b1;
                    d_ctr0  = C_LOST;
                    d_st1   = 1'b1;
                    d_ctr1  = c_over_now ? C_BY_COUNT : C_BY_TIME;
                    d_amt1  = 16'd0;
                    if (c_held != 6'd0) begin
                        d_amt0      = c_lost_to_head;
                        d_trace_seq = c_head_seq;
                        if (c_ann_le_head)
                            n_ann = 64'd0;
                        advance_to(c_head_seq, 1'b1, 1'b0);
                    end else if (!c_ann_le_e) begin
                        d_amt0      = c_lost_ann;
                        d_trace_seq = c_ann;
                        n_ann       = 64'd0;
                        advance_to(c_ann, 1'b0, 1'b1);
                    end else begin
                        d_amt0      = 16'd0;
                        d_trace_seq = c_E;
                        n_ann       = 64'd0;
                        advance_to(c_E, 1'b0, 1'b1);
                    end
                    d_trace_cnt = 16'd0;
                end
            end
        end

        `EVK_REARM: begin
            if (c_held != 6'd0) begin
                // discard one held packet per event
                retire_head(1'b1);
                d_post      = 1'b1;
                d_post_kind = 2'd3;
            end else begin
                d_trace     = 1'b1;
                d_trace_seq = c_staged;
                d_trace_cnt = 16'd0;
                n_E   = c_staged;
                n_R   = c_staged;
                n_ann = 64'd0;
                n_win = 1'b0;
                d_gap    = 1'b1;
                d_gap_op = `GAP_CLOSE;
                d_close  = 1'b1;
            end
        end

        default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------

    wire c_do = c_valid;

    // reset word: E = R = 1, everything else zero
    localparam [SW-1:0] RESET_WORD = {{(SW-128){1'b0}}, 64'd1, 64'd1};

    always @(posedge clk) begin
        if (init_busy) begin
            state_mem[init_count[4:0]] <= RESET_WORD;
            mirror[init_count[4:0]]    <= {8'd0, 64'd1};
        end else if (c_do) begin
            state_mem[c_ch] <= {n_head_cnt, n_head_slot, n_held_msgs, n_held, n_win, n_head_end, n_head_seq, n_ann, n_R, n_E};
            mirror[c_ch]    <= {n_held, (n_R > n_E), n_win, n_E};
        end
    end

    // hold records and their ranks
    wire [5:0] hold_at = slot_id;
    integer k;
    always @(posedge clk) begin
        if (rst) begin
            rec_valid <= {NSLOT{1'b0}};
        end else if (c_do) begin
            if (d_hold) begin
                rec_valid[hold_at] <= 1'b1;
                rec_ch[hold_at]    <= c_ch;
                rec_seq[hold_at]   <= c_seq;
                rec_rank[hold_at]  <= c_rank_new;
                for (k = 0; k < NSLOT; k = k + 1)
                    if (c_gt[k])
                        rec_rank[k] <= rec_rank[k] + 6'd1;
            end
            if (d_release || d_retire) begin
                rec_valid[c_head_slot] <= 1'b0;
                for (k = 0; k < NSLOT; k = k + 1)
                    if (c_same[k] && k[5:0] != c_head_slot)
                        rec_rank[k] <= rec_rank[k] - 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (c_do && d_hold) begin
            rec_tab[hold_at] <= {c_cnt, c_end, c_seq};
            rec_fh[hold_at]  <= {c_arr, c_fh[`FH_LEN]};
        end
    end

    assign slot_take = c_do && d_hold;

    // ------------------------------------------------------------------
    // Window deadlines beside the loop
    // ------------------------------------------------------------------

    wire [31:0] next_deadline = tick[31:0] + c_tlimit + 32'd1;
    integer w;

    always @(posedge clk) begin
        if (c_do && d_restart)
            deadline[c_ch] <= next_deadline;
    end

    always @(posedge clk) begin
        if (rst) begin
            win_bit     <= 32'd0;
            expired     <= 32'd0;
            exp_req     <= 32'd0;
            rearm_req   <= 32'd0;
        end else begin
            // compare every open window with the tick
            for (w = 0; w < 32; w = w + 1)
                if (win_bit[w] && deadline[w] == tick[31:0])
                    expired[w] <= 1'b1;

            // a restart or closure in C wins over the compare
            if (c_do && (d_restart || d_close)) begin
                expired[c_ch] <= 1'b0;
                win_bit[c_ch] <= n_win;
            end
            if (c_do && d_exp_again)
                exp_req[c_ch] <= 1'b1;
            if (c_do && d_close)
                exp_req[c_ch] <= 1'b0;

            if (wr_rearm)
                rearm_req[rb_ch] <= 1'b1;

            if (post_rearm)
                rearm_req[post_ch] <= 1'b0;
            if (post_expiry)
                exp_req[post_ch] <= 1'b0;
        end
    end

    // pick one request for the internal queue when C posts nothing
    wire [31:0] exp_need   = (expired | exp_req) & win_bit & ~exp_pending;
    wire [31:0] exp_low    = exp_need & (~exp_need + 32'd1);
    wire [31:0] rearm_low  = rearm_req & (~rearm_req + 32'd1);
    wire        exp_any    = exp_need != 32'd0;
    wire        rearm_any  = rearm_req != 32'd0;
    reg  [4:0]  exp_ch, rearm_ch;
    integer q, code_bit;
    always @(*) begin
        for (code_bit = 0; code_bit < 5; code_bit = code_bit + 1) begin
            exp_ch[code_bit]   = 1'b0;
            rearm_ch[code_bit] = 1'b0;
            for (q = 0; q < 32; q = q + 1)
                if (((q >> code_bit) & 1) != 0) begin
                    exp_ch[code_bit]   = exp_ch[code_bit] | exp_low[q];
                    rearm_ch[code_bit] = rearm_ch[code_bit] | rearm_low[q];
                end
        end
    end

    wire post_room = !(c_do && d_post) && (iq_count < IQ_DEPTH - 6);

    always @(*) begin
        post_rearm  = post_room && rearm_any;
        post_expiry = post_room && !rearm_any && exp_any;
        post_ch     = rearm_any ? rearm_ch : exp_ch;
    end

    // internal event queue
    wire       iq_push = (c_do && d_post) || post_rearm || post_expiry;
    wire [6:0] iq_in   = (c_do && d_post) ? {d_post_kind, c_ch} :
                         post_rearm       ? {2'd3, post_ch} : {2'd1, post_ch};

    always @(posedge clk) begin
        if (iq_push)
            iq_mem[iq_wr] <= iq_in;
    end

    always @(posedge clk) begin
        if (rst) begin
            iq_rd       <= 4'd0;
            iq_wr       <= 4'd0;
            iq_count    <= 5'd0;
            exp_pending <= 32'd0;
        end else begin
            if (iq_push)
                iq_wr <= iq_wr + 4'd1;
            if (take_int)
                iq_rd <= iq_rd + 4'd1;
            iq_count <= iq_count + {4'd0, iq_push} - {4'd0, take_int};

            if (post_expiry)
                exp_pending[post_ch] <= 1'b1;
            if (take_int && iq_head[6:5] == 2'd1)
                exp_pending[iq_head[4:0]] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    reg             disp_valid_q, disp_rel_q, disp_drop_q;
    reg [`FH_W-1:0] disp_fh_q;
    reg [4:0]       disp_ch_q;
    reg [15:0]      disp_arr_q;
    reg             hold_valid_q;
    reg [`FH_W-1:0] hold_fh_q;
    reg [5:0]       hold_slot_q;
    reg             free_valid_q, free_feed_q;
    reg [6:0]       free_tag_q;
    reg             gap_valid_q;
    reg [1:0]       gap_op_q;
    reg [4:0]       gap_ch_q;
    reg [63:0]      gap_lo_q, gap_hi_q;
    reg [31:0]      sess_flag_q;

    wire [`FH_W-1:0] slot_fh = {3'd0, `SRC_HOLD, 1'b0, c_head_slot, 9'd0, c_head_fh[10:0]};

    always @(posedge clk) begin
        if (rst) begin
            disp_valid_q <= 1'b0;
            hold_valid_q <= 1'b0;
            free_valid_q <= 1'b0;
            gap_valid_q  <= 1'b0;
            sess_flag_q  <= 32'd0;
        end else begin
            disp_valid_q <= c_do && (d_forward || d_release || d_retire);
            hold_valid_q <= c_do && d_hold;
            free_valid_q <= c_do && d_free_live;
            gap_valid_q  <= c_do && d_gap;
            sess_flag_q  <= (c_do && d_sess) ? (32'd1 << c_ch) : 32'd0;
        end

        disp_fh_q   <= d_forward ? c_fh : slot_fh;
        disp_ch_q   <= c_ch;
        disp_rel_q  <= d_release;
        disp_drop_q <= d_retire;
        disp_arr_q  <= d_forward ? c_arr : c_head_fh[26:11];
        hold_fh_q   <= c_fh;
        hold_slot_q <= hold_at;
        free_feed_q <= c_feed;
        free_tag_q  <= c_fh[`FH_ID];
        gap_op_q    <= d_gap_op;
        gap_ch_q    <= c_ch;
        gap_lo_q    <= d_gap_lo;
        gap_hi_q    <= d_gap_hi;
    end

    assign disp_valid = disp_valid_q;
    assign disp_fh    = disp_fh_q;
    assign disp_ch    = disp_ch_q;
    assign disp_rel   = disp_rel_q;
    assign disp_drop  = disp_drop_q;
    assign disp_arr   = disp_arr_q;
    assign hold_valid = hold_valid_q;
    assign hold_fh    = hold_fh_q;
    assign hold_slot  = hold_slot_q;
    assign free_valid = free_valid_q;
    assign free_feed  = free_feed_q;
    assign free_tag   = free_tag_q;
    assign gap_valid  = gap_valid_q;
    assign gap_op     = gap_op_q;
    assign gap_ch     = gap_ch_q;
    assign gap_lo     = gap_lo_q;
    assign gap_hi     = gap_hi_q;
    assign sess_flag  = sess_flag_q;

    // statistics queue, two entries in and one out per cycle
    reg [26:0] st_mem [0:ST_DEPTH-1];
    reg [3:0]  st_rd, st_wr;

    wire       st_in0 = c_do && d_st0;
    wire       st_in1 = c_do && d_st1;
    wire [26:0] st_word0 = {`ST_GRP_CH, c_ch, d_ctr0, d_amt0};
    wire [26:0] st_word1 = {`ST_GRP_CH, c_ch, d_ctr1, d_amt1};
    wire       st_out = st_count != 5'd0;

    always @(posedge clk) begin
        if (st_in0)
            st_mem[st_wr] <= st_word0;
        if (st_in1)
            st_mem[st_in0 ? st_wr + 4'd1 : st_wr] <= st_word1;
    end

    always @(posedge clk) begin
        if (rst) begin
            st_rd    <= 4'd0;
            st_wr    <= 4'd0;
            st_count <= 5'd0;
        end else begin
            st_wr    <= st_wr + {3'd0, st_in0} + {3'd0, st_in1};
            st_rd    <= st_rd + {3'd0, st_out};
            st_count <= st_count + {4'd0, st_in0} + {4'd0, st_in1} - {4'd0, st_out};
        end
    end

    wire [26:0] st_head = st_mem[st_rd];
    assign st_valid  = st_out;
    assign st_id     = st_head[26:16];
    assign st_amount = st_head[15:0];

    // decision trace
    reg [`EV_W-1:0] trace_word;
    always @(*) begin
        trace_word = {`EV_W{1'b0}};
        trace_word[`EV_FH]      = (c_kind == `EVK_PACKET) ? c_fh : slot_fh;
        trace_word[`EV_CH]      = c_ch;
        trace_word[`EV_SEQ]     = d_trace_seq;
        trace_word[`EV_CNT]     = d_trace_cnt;
        trace_word[`EV_EOS]     = c_eos;
        trace_word[`EV_SESS_OK] = c_sess_ok;
        trace_word[`EV_ANSWER]  = c_answer;
        trace_word[`EV_KIND]    = d_trace_kind;
        trace_word[`EV_ARR]     = c_arr;
    end

    wire             trace_valid = c_do && d_trace;
    wire [`EV_W-1:0] trace_ev    = trace_word;
    wire [63:0]      trace_tick  = tick;

endmodule
