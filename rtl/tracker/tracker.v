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
    localparam ST_DEPTH = 32;
    localparam RW       = 34;

    // Values that a packet is compared with in K, in the order E, R, the
    // announced number, head, head end, S, end and staged E.
    localparam NV = 8;
    localparam V_E = 0, V_R = 1, V_ANN = 2;

    // statistics counters
    localparam [3:0] C_FORWARDED = 4'd0,  C_DUPLICATE = 4'd1,  C_STALE    = 4'd2,
                     C_OVERLAP   = 4'd3,  C_HELD      = 4'd4,  C_OVERFLOW = 4'd5,
                     C_LOST      = 4'd6,  C_SESSION   = 4'd7,  C_HEARTBEAT = 4'd8,
                     C_EOS       = 4'd9,  C_BY_TIME   = 4'd10, C_BY_COUNT = 4'd11,
                     C_ANSWER    = 4'd13, C_RELEASED  = 4'd14, C_FREED    = 4'd15;

    // loop state word
    localparam SW = 64*5 + 1 + 6 + 22 + 6 + 16 + 6;

    // Compare as the borrow of a subtraction one bit wider, which keeps the
    // whole compare in the carry chain. Synthesis builds the top of a plain
    // relational compare as a ripple of LUTs.
    function below;
        input [63:0] a, b;
        reg   [64:0] d;
        begin
            d     = {1'b0, a} - {1'b0, b};
            below = d[64];
        end
    endfunction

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

    // Thresholds and staged values in block RAM, read for stage B at the
    // channel that A holds. The recomputed deadline reads the time limit at
    // another channel, so it keeps a copy in LUT RAM. No block read that
    // meets a write of the same word is used, as each read below explains,
    // so no_rw_check spares yosys the logic that would return the old word.
    (* ram_style = "block", no_rw_check *) reg [31:0] time_limit  [0:31];
    (* ram_style = "block", no_rw_check *) reg [31:0] count_limit [0:31];
    (* ram_style = "block", no_rw_check *) reg [31:0] staged_lo   [0:31];
    (* ram_style = "block", no_rw_check *) reg [31:0] staged_hi   [0:31];
    reg [31:0] time_limit_copy [0:31];

    // Host copies of the limits and the CH_EXPECT_HI latches share one
    // block, addressed by table and channel.
    localparam [1:0] HOST_TIME = 2'd0, HOST_COUNT = 2'd1, HOST_LATCH = 2'd2;
    (* ram_style = "block", no_rw_check *) reg [31:0] host_tab [0:127];

    // Clear every entry while the core is in reset, one a cycle. The core
    // reset lasts at least 64 cycles of the 25 MHz oscillator (320 core
    // cycles), more than the 128 that the host block needs, so every entry
    // reads zero when it ends.
    reg  [6:0]  clear_ch = 7'd0;
    wire [4:0]  set_ch   = rst ? clear_ch[4:0] : rb_ch;
    wire [31:0] set_data = rst ? 32'd0 : rb_wdata;

    always @(posedge clk)
        clear_ch <= rst ? clear_ch + 7'd1 : 7'd0;

    always @(posedge clk) begin
        if (rst || wr_time) begin
            time_limit[set_ch]      <= set_data;
            time_limit_copy[set_ch] <= set_data;
        end
        if (rst || wr_count)
            count_limit[set_ch] <= set_data;
        if (rst || wr_exp_lo)
            staged_lo[set_ch] <= set_data;
        if (rst || wr_exp_hi)
            staged_hi[set_ch] <= set_data;
    end

    // primary feed bits
    reg [31:0] primary;

    always @(posedge clk) begin
        if (rst)
            primary <= 32'd0;
        else if (wr_ctrl)
            primary[rb_ch] <= rb_wdata[1];
    end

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

    // state mirror for host reads, written by W
    reg        w_store;
    reg [4:0]  w_ch;
    (* ram_style = "block", no_rw_check *) reg [71:0] mirror [0:31];
    wire [71:0] mirror_in;

    // Read the host block and the mirror in the cycle of the access, and
    // register both outputs before the answer is put together. The answer
    // comes three cycles after the access.
    wire       rd_take = rb_re && rb_chan;
    wire [1:0] rd_table = rb_off == 5'd9 ? HOST_COUNT : rb_off == 5'd16 ? HOST_LATCH : HOST_TIME;

    reg [31:0] host_word;
    reg [71:0] mirror_word;

    always @(posedge clk) begin
        host_word   <= host_tab[{rd_table, rb_ch}];
        mirror_word <= mirror[rb_ch];
    end

    // A write of W to the channel in the cycle of the read is not seen by
    // the block output, so keep its word and answer with it.
    reg        rd_first, rd_second;
    reg [4:0]  rd_off, rd_ch;
    reg        rd_hit, rd_sweep;
    reg [71:0] rd_new;
    reg [31:0] host_q;
    reg [71:0] mirror_q;

    always @(posedge clk) begin
        rd_first  <= !rst && rd_take;
        rd_second <= !rst && rd_first;
        host_q    <= host_word;
        mirror_q  <= mirror_word;
        if (rd_take) begin
            rd_off <= rb_off;
            rd_ch  <= rb_ch;
            rd_hit <= w_store && w_ch == rb_ch;
            rd_new <= mirror_in;
            rd_sweep <= init_busy;
        end
    end

    // Answer a read taken during the sweep after a reset with the reset
    // word, because the mirror of a channel not yet swept still holds its
    // state from before the reset. No event is taken until the sweep ends.
    wire [71:0] mirror_seen = rd_hit ? rd_new : mirror_q;
    wire [71:0] mirror_now  = rd_sweep ? 72'd1 : mirror_seen;
    wire [63:0] mirror_E    = mirror_now[63:0];
    wire [7:0]  mirror_bits = mirror_now[71:64];

    // A read of the low half latches the high half of the same channel, so
    // E is never read torn. The bus waits for the answer before its next
    // access, so the latch write never meets a bus write.
    wire        latch_we  = !rst && rd_second && rd_off == 5'd15;
    wire        host_we   = rst || wr_time || wr_count || latch_we;
    wire [6:0]  host_addr = rst ? clear_ch : latch_we ? {HOST_LATCH, rd_ch} : {1'b0, wr_count, rb_ch};
    wire [31:0] host_data = latch_we ? mirror_E[63:32] : set_data;

    always @(posedge clk)
        if (host_we)
            host_tab[host_addr] <= host_data;

    reg        rack_q;
    reg [31:0] rdata_q;

    always @(posedge clk) begin
        if (rst) begin
            rack_q  <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            rack_q  <= 1'b0;
            rdata_q <= 32'd0;
            if (rd_second) begin
                case (rd_off)
                5'd8, 5'd9, 5'd16: begin rack_q <= 1'b1; rdata_q <= host_q; end
                5'd15: begin rack_q <= 1'b1; rdata_q <= mirror_E[31:0]; end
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
    reg [31:0] probe_req;
    reg [31:0] probe_pending;

    reg        post_rearm, post_expiry, post_probe;

    // The room check uses the count of the last cycle, so it leaves one
    // entry for the post of that cycle.
    reg        post_room;
    reg [4:0]  post_ch;
    reg [31:0] rearm_hot, exp_hot, probe_hot;
    reg [31:0] fire, fire_next, fire_ahead;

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
    reg         k_valid;
    reg [4:0]   k_ch;
    reg         c_valid;
    reg [4:0]   c_ch;

    reg [5:0]   st_count;

    // Descriptors go first. While an internal event waits or the
    // statistics queue is filling, a descriptor taken in one cycle closes
    // the next cycle to descriptors, so a descriptor never waits more than
    // one cycle and internal events still get every other cycle. Internal
    // events stop while the statistics queue is filling, and every post to
    // the internal queue checks for room, so neither queue overflows. The
    // opens are registered and look at counts one cycle old.
    reg  a_open, a_open_desc, iq_any;
    wire st_throttle = st_count > ST_DEPTH - 15;
    wire init_done   = !rst && (init_count[5] || init_count[4:0] == 5'd31);
    wire take_ev;

    always @(posedge clk) begin
        a_open      <= init_done && !st_throttle;
        a_open_desc <= init_done && !((st_throttle || iq_count != 5'd0) && take_ev);
    end

    assign ev_ready = a_open_desc;

    // An internal event waits while either of the two events taken before
    // it carries its channel, because K compares it on the state it loaded,
    // without the two decisions made since. Packets are compared with every
    // outcome instead.
    wire [6:0] iq_head = iq_mem[iq_rd];
    wire iq_spaced = !(a_valid && a_ch == iq_head[4:0]) && !(b_valid && b_ch == iq_head[4:0]);

    assign take_ev = ev_valid && a_open_desc;
    wire take_int = !take_ev && a_open && iq_any && iq_spaced;

    // Clear the pending bit of an expiry in the cycle after it is taken,
    // from stage A, so that the queue read stays off that path.
    reg a_from_queue;

    always @(posedge clk)
        a_from_queue <= !rst && take_int;

    wire [15:0] ev_cnt_eff = ev[`EV_EOS] ? 16'd0 : ev[`EV_CNT];

    // Load the descriptor fields in every cycle, whether or not a
    // descriptor is taken, to keep the pick and the throttles off their
    // enable. Internal events leave them unused.
    always @(posedge clk) begin
        a_seq <= ev[`EV_SEQ];
        a_cnt <= ev_cnt_eff;
        a_end <= ev[`EV_SEQ] + {48'd0, ev_cnt_eff};
        a_fh  <= ev[`EV_FH];
        a_arr <= ev[`EV_ARR];
    end

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else if (take_ev) begin
            a_valid   <= 1'b1;
            a_kind    <= `EVK_PACKET;
            a_ch      <= ev[`EV_CH];
            a_eos     <= ev[`EV_EOS];
            a_sess_ok <= ev[`EV_SESS_OK];
            a_answer  <= ev[`EV_ANSWER];
        end else if (take_int) begin
            a_valid   <= 1'b1;
            a_kind    <= {1'b0, iq_head[6:5]};
            a_ch      <= iq_head[4:0];
            a_eos     <= 1'b0;
            a_sess_ok <= 1'b1;
            a_answer  <= 1'b0;
        end else begin
            a_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Forwarding between the stages
    // ------------------------------------------------------------------

    // Every stage moves in every cycle, so the stage that will carry the
    // channel of a later one is known a cycle ahead. The fwd bits select
    // the decision of C (or the write-back of W) for the state that a stage
    // passes on, and the patch bits apply W's hold or drop to the record
    // search that a stage carries.
    reg b_fwd_c, b_fwd_w, m_fwd_c, k_fwd_c;
    reg m_patch, k_patch, c_patch;

    always @(posedge clk) begin
        if (rst) begin
            b_fwd_c <= 1'b0;
            b_fwd_w <= 1'b0;
            m_fwd_c <= 1'b0;
            k_fwd_c <= 1'b0;
            m_patch <= 1'b0;
            k_patch <= 1'b0;
            c_patch <= 1'b0;
        end else begin
            b_fwd_c <= a_valid && k_valid && (a_ch == k_ch);
            b_fwd_w <= a_valid && c_valid && (a_ch == c_ch);
            m_fwd_c <= b_valid && k_valid && (b_ch == k_ch);
            k_fwd_c <= m_valid && k_valid && (m_ch == k_ch);
            m_patch <= b_fwd_c;
            k_patch <= m_fwd_c;
            c_patch <= k_fwd_c;
        end
    end

    // Give the decision of C a copy of c_patch of its own, away from the
    // 377 selects of C's state. The copy differs in reset value only so
    // that synthesis keeps it apart, and no event is valid then.
    reg c_decide_patch;

    always @(posedge clk)
        c_decide_patch <= rst ? 1'b1 : k_fwd_c;

    // ------------------------------------------------------------------
    // Stage B: read the channel, search the hold records
    // ------------------------------------------------------------------

    // Copy the channel for the record search and for half of the state
    // read, and S for each quarter of the records, because one register
    // would load hundreds of inputs. The copies differ in reset value and
    // enable only so that synthesis keeps them apart. Two copies load only
    // valid events, which changes nothing that is used.
    reg [4:0]    b_search_ch, b_state_ch;
    reg [RW-1:0] b_search [0:3];

    always @(posedge clk) begin
        if (rst) begin
            b_search_ch <= 5'd0;
            b_state_ch  <= 5'd31;
            b_search[0] <= {RW{1'b0}};
            b_search[1] <= {RW{1'b1}};
        end else begin
            b_search_ch <= a_ch;
            b_state_ch  <= a_ch;
            b_search[0] <= a_seq[RW-1:0];
            b_search[1] <= a_seq[RW-1:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            b_search[2] <= {RW{1'b0}};
            b_search[3] <= {RW{1'b1}};
        end else if (a_valid) begin
            b_search[2] <= a_seq[RW-1:0];
            b_search[3] <= a_seq[RW-1:0];
        end
    end

    always @(posedge clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;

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

    // loop state of the 32 channels
    reg [191:0]    state_low  [0:31];
    reg [SW-193:0] state_high [0:31];

    wire [SW-1:0] b_word = {state_high[b_state_ch], state_low[b_ch]};

    // hold records
    reg [NSLOT-1:0] rec_valid;
    reg [4:0]       rec_ch   [0:NSLOT-1];
    reg [RW-1:0]    rec_seq  [0:NSLOT-1];
    reg [5:0]       rec_rank [0:NSLOT-1];
    reg [5:0]       rec_succ [0:NSLOT-1];

    // Keep the record payload in block RAM. Only internal events read it.
    (* ram_style = "block", no_rw_check *) reg [143:0] rec_tab [0:NSLOT-1];
    (* ram_style = "block", no_rw_check *) reg [26:0]  rec_fh  [0:NSLOT-1];

    // Compare records with S on the low RW bits as serial numbers. Every
    // record of a channel lies within 2^33 of S when the result is used.
    // A zero difference is detected in three parts, which M combines with
    // the channel match, to shorten the logic behind the carry chain.
    reg [NSLOT-1:0] b_same, b_neg;
    reg [3*NSLOT-1:0] b_zero;
    reg [RW-1:0]    b_diff;
    integer s;
    always @(*) begin
        for (s = 0; s < NSLOT; s = s + 1) begin
            b_diff    = rec_seq[s] - b_search[s * 4 / NSLOT];
            b_same[s] = rec_valid[s] && (rec_ch[s] == b_search_ch);
            b_zero[3*s]   = b_diff[11:0] == 12'd0;
            b_zero[3*s+1] = b_diff[22:12] == 11'd0;
            b_zero[3*s+2] = b_diff[RW-1:23] == {(RW-23){1'b0}};
            b_neg[s]  = b_diff[RW-1];
        end
    end

    // Read the thresholds at the channel of A, so that the block output is
    // that of B. A bus write in the cycle of the read is missing from it,
    // while the LUT RAM read that it replaces saw the write, so M takes the
    // written word in its place.
    reg [31:0] b_tlimit, b_climit, b_staged_lo, b_staged_hi;
    reg [3:0]  b_wrote;
    reg [31:0] b_wrote_data;

    always @(posedge clk) begin
        b_tlimit     <= time_limit[a_ch];
        b_climit     <= count_limit[a_ch];
        b_staged_lo  <= staged_lo[a_ch];
        b_staged_hi  <= staged_hi[a_ch];
        b_wrote      <= (!rst && rb_ch == a_ch) ? {wr_exp_hi, wr_exp_lo, wr_count, wr_time} : 4'd0;
        b_wrote_data <= rb_wdata;
    end

    wire [63:0] b_staged = {b_staged_hi, b_staged_lo};

    // ------------------------------------------------------------------
    // Record search patches
    // ------------------------------------------------------------------

    // The search of B sees the records as W left them at its start. W then
    // adds or removes at most one record per cycle, that of the decision C
    // made a cycle before. Each stage compares its S with the held and the
    // head seq of the event in C, and applies the result in the next cycle
    // when W holds or drops for the same channel.
    reg          w_hold, w_drop;
    reg [63:0]   c_seq, c_head_seq;

    function [1:0] serial_cmp;
        input [RW-1:0] rec, key;
        reg   [RW-1:0] d;
        begin
            d          = rec - key;
            serial_cmp = {d == {RW{1'b0}}, d[RW-1]};
        end
    endfunction

    // compare results, {hold eq, hold lt, drop eq, drop lt}
    reg [3:0] b_cmp, m_cmp, k_cmp, c_cmp;

    // one patch: a record at S appears or goes, one below S appears or goes
    wire       b_set = b_fwd_w && w_hold && b_cmp[3];
    wire       b_clr = b_fwd_w && w_drop && b_cmp[1];
    wire       b_inc = b_fwd_w && w_hold && b_cmp[2];
    wire       b_dec = b_fwd_w && w_drop && b_cmp[0];

    // ------------------------------------------------------------------
    // Stage M: combine the search, forward the state
    // ------------------------------------------------------------------

    reg [2:0]   m_kind;
    reg [63:0]  m_seq, m_end;
    reg [15:0]  m_cnt;
    reg         m_eos, m_sess_ok, m_answer;
    reg [31:0]  m_fh;
    reg [15:0]  m_arr;
    reg [SW-1:0] m_word;
    reg [NSLOT-1:0] m_same, m_neg;
    reg [3*NSLOT-1:0] m_zero;
    reg [31:0]  m_climit, m_tlimit;
    reg [63:0]  m_staged;
    reg [3:0]   m_wrote;
    reg [31:0]  m_wrote_data;
    reg         m_set, m_clr;
    reg [3:0]   m_adj;

    // state after the decision in W
    wire [SW-1:0] q_word;

    always @(posedge clk) begin
        if (rst)
            m_valid <= 1'b0;
        else
            m_valid <= b_valid;

        m_ch      <= b_ch;
        m_kind    <= b_kind;
        m_seq     <= b_seq;
        m_end     <= b_end;
        m_cnt     <= b_cnt;
        m_eos     <= b_eos;
        m_sess_ok <= b_sess_ok;
        m_answer  <= b_answer;
        m_fh      <= b_fh;
        m_arr     <= b_arr;
        m_word    <= b_fwd_w ? q_word : b_word;
        m_same    <= b_same;
        m_zero    <= b_zero;
        m_neg     <= b_neg;
        m_climit  <= b_climit;
        m_tlimit  <= b_tlimit;
        m_staged  <= b_staged;
        m_wrote   <= b_wrote;
        m_wrote_data <= b_wrote_data;
        m_set     <= b_set;
        m_clr     <= b_clr;
        m_adj     <= {3'd0, b_inc} - {3'd0, b_dec};
    end

    // thresholds with a write in the cycle of the read
    wire [31:0] m_tlimit_now = m_wrote[0] ? m_wrote_data : m_tlimit;
    wire [31:0] m_climit_now = m_wrote[1] ? m_wrote_data : m_climit;
    wire [63:0] m_staged_now = {m_wrote[3] ? m_wrote_data : m_staged[63:32],
                                m_wrote[2] ? m_wrote_data : m_staged[31:0]};

    reg  [NSLOT-1:0] m_eq;
    wire [NSLOT-1:0] m_lt = m_same & m_neg;

    integer z;
    always @(*)
        for (z = 0; z < NSLOT; z = z + 1)
            m_eq[z] = m_same[z] && (m_zero[3*z +: 3] == 3'b111);

    wire m_dup = m_set || (!m_clr && m_eq != {NSLOT{1'b0}});

    // Count the lower records in groups of eight here and add the groups
    // in K.
    reg [47:0] sum2;
    reg [35:0] sum4;
    reg [23:0] sum8;
    integer r;
    always @(*) begin
        for (r = 0; r < 24; r = r + 1)
            sum2[2*r +: 2] = {1'b0, m_lt[2*r]} + {1'b0, m_lt[2*r+1]};
        for (r = 0; r < 12; r = r + 1)
            sum4[3*r +: 3] = {1'b0, sum2[4*r +: 2]} + {1'b0, sum2[4*r+2 +: 2]};
        for (r = 0; r < 6; r = r + 1)
            sum8[4*r +: 4] = {1'b0, sum4[6*r +: 3]} + {1'b0, sum4[6*r+3 +: 3]};
    end

    wire m_set_now = m_patch && w_hold && m_cmp[3];
    wire m_clr_now = m_patch && w_drop && m_cmp[1];
    wire m_inc     = m_patch && w_hold && m_cmp[2];
    wire m_dec     = m_patch && w_drop && m_cmp[0];

    // ------------------------------------------------------------------
    // Registers of stage W
    // ------------------------------------------------------------------

    // decision in W, which selects the compares of a packet
    reg  [SW-1:0] w_pre;
    wire         w_win = w_pre[320];
    reg  [5:0]   w_slot, w_rank_new;
    reg  [143:0] w_rec_data;
    reg  [26:0]  w_rec_fh;
    reg          w_restart, w_close;
    reg          w_e_keep, w_e_end, w_e_head_end, w_e_head_seq, w_e_ann, w_e_staged;
    reg          w_r_keep, w_r_seq, w_r_end, w_r_head_end, w_r_head_seq, w_r_ann, w_r_staged;
    reg          w_a_keep, w_a_seq, w_a_end, w_a_head_end;
    reg          w_held_zero, w_held_one;

    // The decision is registered as selects and the values they choose
    // from, and the new state is put together here, so that no 64-bit
    // select follows the decision in C.
    reg [63:0]      w_seq, w_end, w_staged;
    reg [15:0]      w_cnt;
    reg [143:0]     w_next_rec;
    reg [5:0]       w_third, w_held_up, w_held_down, w_head_slot;
    reg [21:0]      w_msgs_add, w_msgs_sub;
    reg             w_h_new, w_n_third, w_n_head, w_n_slot;
    reg [4:0]       w_rec_ch;
    reg [RW-1:0]    w_rec_seq;
    reg             w_exp_again, w_expire_now, w_expire_next, w_expire_two;
    reg [31:0]      w_deadline, w_start;
    reg             w_post;
    reg [1:0]       w_post_kind;
    reg             w_st0, w_st1;
    reg [26:0]      w_st_word0, w_st_word1;

    // row and compares of the event in W, for its gap operation
    reg [17:0]      g_row;
    reg             g_s_gt_r, g_end_gt_r, g_s_lt_r, g_slot_avail, g_win, g_none_held, g_ann_le_end;
    reg             g_single, g_ann_le_head_end, g_head_end_gt_e, g_ann_le_e;
    reg             g_gap;
    reg [1:0]       g_gap_op;
    reg [2:0]       g_gap_lo;
    reg [3:0]       g_gap_hi;

    // bounds of a gap operation, one-hot
    localparam [2:0] GAP_R = 3'b001, GAP_E = 3'b010, GAP_SEQ = 3'b100;
    localparam [3:0] GAP_HI_SEQ = 4'b0001, GAP_HI_END = 4'b0010, GAP_HI_HEAD_END = 4'b0100, GAP_HI_HEAD = 4'b1000;

    // state before the event in W
    wire [63:0] pre_E        = w_pre[63:0];
    wire [63:0] pre_R        = w_pre[127:64];
    wire [63:0] pre_ann      = w_pre[191:128];
    wire [63:0] pre_head_seq = w_pre[255:192];
    wire [63:0] pre_head_end = w_pre[319:256];
    wire [5:0]  pre_held     = w_pre[326:321];
    wire [21:0] pre_msgs     = w_pre[348:327];
    wire [5:0]  pre_head     = w_pre[354:349];
    wire [15:0] pre_head_cnt = w_pre[370:355];
    wire [5:0]  pre_next     = w_pre[376:371];

    wire w_h_keep = !(w_h_new || w_drop);

    // ------------------------------------------------------------------
    // Stage K: compare, count the lower records
    // ------------------------------------------------------------------

    reg [2:0]   k_kind;
    reg [63:0]  k_seq, k_end;
    reg [15:0]  k_cnt;
    reg         k_eos, k_sess_ok, k_answer;
    reg [31:0]  k_fh;
    reg [15:0]  k_arr;
    reg [SW-1:0] k_word;
    reg         k_dup;
    reg [23:0]  k_sum8;
    reg [3:0]   k_adj;
    reg [31:0]  k_climit, k_tlimit;
    reg [67:0]  k_count_room;
    reg         k_tlimit_zero, k_tlimit_one, k_tlimit_two;
    reg [63:0]  k_staged;
    reg         k_primary;

    always @(posedge clk) begin
        if (rst)
            k_valid <= 1'b0;
        else
            k_valid <= m_valid;

        k_ch      <= m_ch;
        k_kind    <= m_kind;
        k_seq     <= m_seq;
        k_end     <= m_end;
        k_cnt     <= m_cnt;
        k_eos     <= m_eos;
        k_sess_ok <= m_sess_ok;
        k_answer  <= m_answer;
        k_fh      <= m_fh;
        k_arr     <= m_arr;
        k_word    <= m_patch ? q_word : m_word;
        k_dup     <= m_set_now || (!m_clr_now && m_dup);
        k_sum8    <= sum8;
        k_adj     <= m_adj + {3'd0, m_inc} - {3'd0, m_dec};
        k_climit  <= m_climit_now;
        k_count_room <= count_room(m_climit_now, m_cnt, k_cnt);
        k_tlimit  <= m_tlimit_now;
        k_tlimit_zero <= m_tlimit_now == 32'd0;
        k_tlimit_one  <= m_tlimit_now == 32'd1;
        k_tlimit_two  <= m_tlimit_now == 32'd2;
        k_staged  <= m_staged_now;
        k_primary <= (wr_ctrl && rb_ch == m_ch) ? rb_wdata[1] : primary[m_ch];
    end

    wire k_set_now = k_patch && w_hold && k_cmp[3];
    wire k_clr_now = k_patch && w_drop && k_cmp[1];
    wire k_inc     = k_patch && w_hold && k_cmp[2];
    wire k_dec     = k_patch && w_drop && k_cmp[0];

    wire [5:0] k_below = ({2'd0, k_sum8[3:0]} + {2'd0, k_sum8[7:4]}) + ({2'd0, k_sum8[11:8]} + {2'd0, k_sum8[15:12]})
                       + ({2'd0, k_sum8[19:16]} + {2'd0, k_sum8[23:20]})
                       + {{2{k_adj[3]}}, k_adj} + {5'd0, k_inc} - {5'd0, k_dec};

    // compare each stage's S with the event in C
    always @(posedge clk) begin
        b_cmp <= {serial_cmp(c_seq[RW-1:0], a_seq[RW-1:0]), serial_cmp(c_head_seq[RW-1:0], a_seq[RW-1:0])};
        m_cmp <= {serial_cmp(c_seq[RW-1:0], b_seq[RW-1:0]), serial_cmp(c_head_seq[RW-1:0], b_seq[RW-1:0])};
        k_cmp <= {serial_cmp(c_seq[RW-1:0], m_seq[RW-1:0]), serial_cmp(c_head_seq[RW-1:0], m_seq[RW-1:0])};
        c_cmp <= {serial_cmp(c_seq[RW-1:0], k_seq[RW-1:0]), serial_cmp(c_head_seq[RW-1:0], k_seq[RW-1:0])};
    end

    // registers of stage C
    reg [2:0]   c_kind;
    reg [63:0]  c_end;
    reg [15:0]  c_cnt;
    reg         c_eos, c_sess_ok, c_answer;
    reg [31:0]  c_fh;
    reg [15:0]  c_arr;
    reg [SW-1:0] c_base;
    reg         c_dup;
    reg [5:0]   c_below;
    reg         c_below_zero, c_below_one, c_below_two;
    reg [31:0]  c_tlimit;
    reg         c_tlimit_zero, c_tlimit_one, c_tlimit_two;
    reg [63:0]  c_staged;
    reg         c_primary;
    reg [NV-1:0] c_s_lt, c_s_eq, c_near, c_end_lt, c_end_le;
    reg         c_over_keep, c_over_add, c_over_sub;
    reg         c_expired;
    reg         c_head_lt_e, c_head_eq_e, c_ann_le_e, c_head_end_gt_e, c_head_gt_r, c_head_end_gt_r;
    reg         c_ann_gt_r, c_ann_le_head_end, c_ann_le_head, c_over_now, c_single, c_some_held;
    reg [15:0]  c_head_dist, c_ann_dist;
    reg [11:0]  c_head_far, c_ann_far;
    reg [21:0]  c_msgs_sub;
    integer g;

    // state after every decision up to the one in W
    wire [SW-1:0] k_state     = k_patch ? q_word : k_word;
    wire [21:0]   k_held_msgs = k_state[348:327];
    wire [15:0]   k_head_cnt  = k_state[370:355];

    // state as loaded, which an internal event decides on
    wire [63:0]   own_E        = k_word[63:0];
    wire [63:0]   own_R        = k_word[127:64];
    wire [63:0]   own_ann      = k_word[191:128];
    wire [63:0]   own_head_seq = k_word[255:192];
    wire [63:0]   own_head_end = k_word[319:256];
    wire [5:0]    own_held     = k_word[326:321];
    wire [21:0]   own_msgs     = k_word[348:327];
    wire [15:0]   own_head_cnt = k_word[370:355];

    // Compare a packet with every value that the decision in C can leave
    // in E, R or the announced number of its channel, because that decision
    // is not known before this packet decides in the next cycle. C then
    // selects the compares that apply. The old values come from the state
    // that W puts together in this cycle, so they are compared as the values
    // W chooses from and the compares are selected as W selects.
    localparam NU = 13;
    wire [64*NU-1:0] k_values = {c_staged, c_end, c_seq, w_next_rec[127:64], w_next_rec[63:0], w_staged, w_end,
                                 w_seq, pre_head_end, pre_head_seq, pre_ann, pre_R, pre_E};
    wire [64*(NU+5)-1:0] k_all = {own_head_end, own_head_seq, own_ann, own_R, own_E, k_values};

    // Compare S and the end with a value V through the differences S - V
    // and end - V, whose borrows give the order. The equality of S comes
    // from a zero test of its difference, which takes about a third of the
    // LUTs of an equality with the shared S. The end keeps its equality,
    // so that the end compares never wait for a zero test behind the carry
    // chain, and it is only ever used as below V, or at or below it.
    function [5:0] value_parts;
        input [63:0] seq;
        input [63:0] last;
        input [63:0] value;
        reg   [64:0] seq_diff;
        begin
            seq_diff    = {1'b0, seq} - {1'b0, value};
            value_parts = {seq_diff[64], seq_diff[63:48] == 16'd0, seq_diff[47:32] == 16'd0, seq_diff[31:0] == 32'd0,
                           below(last, value), last == value};
        end
    endfunction

    // S below V, S equal to V, S less than 2^32 above V, end below V, end at
    // or below V
    function [4:0] value_compare;
        input [5:0] parts;
        value_compare = {parts[5], parts[4] && parts[3] && parts[2], parts[4] && parts[3], parts[1], parts[1] || parts[0]};
    endfunction

    // Keep the zero tests of the upper bits of S - V apart from those of the
    // lower bits, which leave the carry chain earlier. ABC balances the test
    // over all 64 bits otherwise, which puts one LUT more behind the last
    // carry than the select in K can take.
    wire [NU+4:0] u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le;
    genvar candidate;

    generate
        for (candidate = 0; candidate < NU + 5; candidate = candidate + 1) begin : value_compares
            wire [5:0] parts = value_parts(k_seq, k_end, k_all[64*candidate +: 64]);
            (* keep *) wire seq_top_zero = parts[4];
            (* keep *) wire seq_mid_zero = parts[3];
            (* keep *) wire seq_low_zero = parts[2];

            assign {u_s_lt[candidate], u_s_eq[candidate], u_near[candidate], u_end_lt[candidate], u_end_le[candidate]} =
                value_compare({parts[5], seq_top_zero, seq_mid_zero, seq_low_zero, parts[1:0]});
        end
    endgenerate

    // W's selects over the candidates, in the order of k_values
    wire [NU-1:0] u_E    = {5'd0, w_e_staged, w_e_end, 1'b0, w_e_head_end, w_e_head_seq, w_e_ann, 1'b0, w_e_keep};
    wire [NU-1:0] u_R    = {5'd0, w_r_staged, w_r_end, w_r_seq, w_r_head_end, w_r_head_seq, w_r_ann, w_r_keep, 1'b0};
    wire [NU-1:0] u_ann  = {6'd0, w_a_end, w_a_seq, w_a_head_end, 1'b0, w_a_keep, 2'd0};
    wire [NU-1:0] u_head = {4'd0, w_drop, 2'd0, w_h_new, 1'b0, w_h_keep, 3'd0};
    wire [NU-1:0] u_hend = {3'd0, w_drop, 2'd0, w_h_new, 1'b0, w_h_keep, 4'd0};

    // compares with zero, which a cleared announced number takes
    wire [2:0] k_zero = {k_seq == 64'd0, k_seq[63:32] == 32'd0, k_end == 64'd0};

    // one compare of the state for each of its fields
    function [4:0] pick;
        input [NU-1:0] sel;
        input [4:0]    loaded;
        input          zero;
        input          use_w;
        input [NU+4:0] s_lt, s_eq, near, end_lt, end_le;
        input [2:0]    zero_cmp;
        begin
            if (use_w)
                pick = {(sel & s_lt[NU-1:0]) != 0, ((sel & s_eq[NU-1:0]) != 0) || (zero && zero_cmp[2]),
                        ((sel & near[NU-1:0]) != 0) || (zero && zero_cmp[1]),
                        (sel & end_lt[NU-1:0]) != 0, ((sel & end_le[NU-1:0]) != 0) || (zero && zero_cmp[0])};
            else
                pick = {(loaded & s_lt[NU+4:NU]) != 0, (loaded & s_eq[NU+4:NU]) != 0, (loaded & near[NU+4:NU]) != 0,
                        (loaded & end_lt[NU+4:NU]) != 0, (loaded & end_le[NU+4:NU]) != 0};
        end
    endfunction

    wire ann_zero = !(w_a_keep || w_a_seq || w_a_end || w_a_head_end);
    wire [4:0] f_E    = pick(u_E,    5'b00001, 1'b0,     k_patch, u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le, k_zero);
    wire [4:0] f_R    = pick(u_R,    5'b00010, 1'b0,     k_patch, u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le, k_zero);
    wire [4:0] f_ann  = pick(u_ann,  5'b00100, ann_zero, k_patch, u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le, k_zero);
    wire [4:0] f_head = pick(u_head, 5'b01000, 1'b0,     k_patch, u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le, k_zero);
    wire [4:0] f_hend = pick(u_hend, 5'b10000, 1'b0,     k_patch, u_s_lt, u_s_eq, u_near, u_end_lt, u_end_le, k_zero);

    // compares of the eight values in the order of C's selects
    wire [NV-1:0] k_s_lt   = {u_s_lt[NU-1],   u_s_lt[NU-2],   u_s_lt[NU-3],   f_hend[4], f_head[4], f_ann[4], f_R[4], f_E[4]};
    wire [NV-1:0] k_s_eq   = {u_s_eq[NU-1],   u_s_eq[NU-2],   u_s_eq[NU-3],   f_hend[3], f_head[3], f_ann[3], f_R[3], f_E[3]};
    wire [NV-1:0] k_near   = {u_near[NU-1],   u_near[NU-2],   u_near[NU-3],   f_hend[2], f_head[2], f_ann[2], f_R[2], f_E[2]};
    wire [NV-1:0] k_end_lt = {u_end_lt[NU-1], u_end_lt[NU-2], u_end_lt[NU-3], f_hend[1], f_head[1], f_ann[1], f_R[1], f_E[1]};
    wire [NV-1:0] k_end_le = {u_end_le[NU-1], u_end_le[NU-2], u_end_le[NU-3], f_hend[0], f_head[0], f_ann[0], f_R[0], f_E[0]};

    // Compare the count threshold with the messages held after a hold of
    // this packet, for each change of them that C can make. M works out how
    // far the threshold lies above the packet's count, and above both
    // counts for a packet behind a hold (count_room), so that K compares the
    // held messages, which arrive late through the forwarded state, behind
    // one carry chain. A head count larger than the count left (a stale head
    // of a channel with nothing held) makes that count negative, which the
    // 64-bit difference made larger than any threshold.
    function limit_below;
        input [31:0] limit;
        input [24:0] count;
        reg   [32:0] d;
        begin
            d           = {1'b0, limit} - {8'd0, count};
            limit_below = d[32];
        end
    endfunction

    function signed_below;
        input [34:0] a;
        input [34:0] b;
        reg   [35:0] d;
        begin
            d            = {a[34], a} - {b[34], b};
            signed_below = d[35];
        end
    endfunction

    function [67:0] count_room;
        input [31:0] limit;
        input [15:0] cnt;
        input [15:0] next_cnt;
        reg   [33:0] keep;
        begin
            keep       = {2'd0, limit} - {18'd0, cnt};
            count_room = {keep, keep - {18'd0, next_cnt}};
        end
    endfunction

    function [2:0] count_over;
        input [67:0] room;
        input [21:0] held;
        input [15:0] cnt;
        input [15:0] head_cnt;
        reg   [34:0] keep_room, add_room, held_wide;
        begin
            keep_room  = {room[67], room[67:34]};
            add_room   = {room[33], room[33:0]};
            held_wide  = {13'd0, held};
            count_over = {signed_below(keep_room, held_wide), signed_below(add_room, held_wide),
                          signed_below(held_wide + {19'd0, cnt}, {19'd0, head_cnt}) ||
                          signed_below(keep_room, held_wide - {19'd0, head_cnt})};
        end
    endfunction

    wire [2:0] k_over = count_over(k_count_room, k_held_msgs, k_cnt, k_head_cnt);

    // distances from E, whose low 16 bits and nibble flags give a lost count
    wire [63:0] k_dist_head = own_head_seq - own_E;
    wire [63:0] k_dist_ann  = own_ann - own_E;

    // ------------------------------------------------------------------
    // Stage C: decide
    // ------------------------------------------------------------------


    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= k_valid;

        c_ch          <= k_ch;
        c_kind        <= k_kind;
        c_seq         <= k_seq;
        c_end         <= k_end;
        c_cnt         <= k_cnt;
        c_eos         <= k_eos;
        c_sess_ok     <= k_sess_ok;
        c_answer      <= k_answer;
        c_fh          <= k_fh;
        c_arr         <= k_arr;
        c_base        <= k_state;
        c_dup         <= k_set_now || (!k_clr_now && k_dup);
        c_below       <= k_below;
        c_below_zero  <= k_below == 6'd0;
        c_below_one   <= k_below == 6'd1;
        c_below_two   <= k_below == 6'd2;
        c_tlimit      <= k_tlimit;
        c_tlimit_zero <= k_tlimit_zero;
        c_tlimit_one  <= k_tlimit_one;
        c_tlimit_two  <= k_tlimit_two;
        c_staged      <= k_staged;
        c_primary     <= (wr_ctrl && rb_ch == k_ch) ? rb_wdata[1] : k_primary;

        // compares of a packet with the candidates
        c_s_lt        <= k_s_lt;
        c_s_eq        <= k_s_eq;
        c_near        <= k_near;
        c_end_lt      <= k_end_lt;
        c_end_le      <= k_end_le;
        c_over_keep   <= k_over[2];
        c_over_add    <= k_over[1];
        c_over_sub    <= k_over[0];

        // compares of the state for an internal event
        c_head_lt_e       <= below(own_head_seq, own_E);
        c_head_eq_e       <= own_head_seq == own_E;
        c_ann_le_e        <= !below(own_E, own_ann);
        c_head_end_gt_e   <= below(own_E, own_head_end);
        c_head_gt_r       <= below(own_R, own_head_seq);
        c_head_end_gt_r   <= below(own_R, own_head_end);
        c_ann_gt_r        <= below(own_R, own_ann);
        c_ann_le_head_end <= !below(own_head_end, own_ann);
        c_ann_le_head     <= !below(own_head_seq, own_ann);
        c_over_now        <= limit_below(k_climit, {3'd0, own_msgs});

        // The expired bit as it stands when C decides. W's restart or
        // closure of the channel would change it in between, but W never
        // carries the channel of an internal event in K or C.
        c_expired         <= expired[k_ch] | fire[k_ch];
        c_single          <= own_held == 6'd1;
        c_some_held       <= k_state[326:321] != 6'd0;
        c_msgs_sub        <= own_msgs - {6'd0, own_head_cnt};
        c_head_dist       <= k_dist_head[15:0];
        c_ann_dist        <= k_dist_ann[15:0];
        for (g = 0; g < 12; g = g + 1) begin
            c_head_far[g] <= k_dist_head[16 + 4*g +: 4] != 4'd0;
            c_ann_far[g]  <= k_dist_ann[16 + 4*g +: 4] != 4'd0;
        end
    end


    // The state before this event is that of W when W carries the same
    // channel. A packet decides on it through the compares selected below.
    // An internal event never directly follows an event of its channel, so
    // it decides on the state and compares of K.
    wire [SW-1:0] c_word = c_patch ? q_word : c_base;

    wire [63:0] c_E         = c_word[63:0];
    wire [63:0] c_ann       = c_word[191:128];
    wire        c_win       = c_word[320];
    wire [5:0]  c_held      = c_word[326:321];
    wire [21:0] c_held_msgs = c_word[348:327];
    wire [5:0]  c_head_slot = c_base[354:349];
    wire [15:0] c_head_cnt  = c_base[370:355];
    wire [5:0]  c_next_slot = c_base[376:371];

    always @(*)
        c_head_seq = c_base[255:192];

    // search as patched for the hold or drop that W makes in this cycle
    wire set_now  = c_decide_patch && w_hold && c_cmp[3];
    wire clr_now  = c_decide_patch && w_drop && c_cmp[1];
    wire inc_now  = c_decide_patch && w_hold && c_cmp[2];
    wire dec_now  = c_decide_patch && w_drop && c_cmp[0];
    wire dup      = set_now || (!clr_now && c_dup);
    wire none_lower = (c_below_zero && !inc_now) || (c_below_one && dec_now);
    wire one_lower  = (c_below_one && !inc_now && !dec_now) || (c_below_zero && inc_now) || (c_below_two && dec_now);

    // Read the next record at the slot that K loaded. An internal event
    // never has K's state forwarded, and the event in W is of another
    // channel, whose hold cannot write a record that this channel holds, so
    // the block output is exact wherever it is used.
    reg [143:0] next_rec;

    always @(posedge clk)
        next_rec <= rec_tab[k_word[376:371]];

    wire [5:0] third_slot = rec_succ[c_next_slot];

    // Read the frame fields of the head in M, at the head that K will load,
    // and register them in K. A hold of W in the cycle of the read can write
    // that head (an event three cycles ahead), and the block output misses
    // it, so C then takes the held fields.
    wire [5:0]  m_head_next = m_patch ? q_word[354:349] : m_word[354:349];
    reg  [26:0] k_head_fh, k_fh_new, c_fh_read, c_fh_new;
    reg         k_fh_hit, c_fh_hit;

    always @(posedge clk) begin
        k_head_fh <= rec_fh[m_head_next];
        k_fh_hit  <= w_hold && w_slot == m_head_next;
        k_fh_new  <= w_rec_fh;
        c_fh_read <= k_head_fh;
        c_fh_hit  <= k_fh_hit;
        c_fh_new  <= k_fh_new;
    end

    wire [26:0] c_head_fh = c_fh_hit ? c_fh_new : c_fh_read;



    wire [NV-1:0] sel_e = c_decide_patch ? {w_e_staged, w_e_end, 1'b0, w_e_head_end, w_e_head_seq, w_e_ann, 1'b0, w_e_keep}
                                  : 8'd1 << V_E;
    wire [NV-1:0] sel_r = c_decide_patch ? {w_r_staged, w_r_end, w_r_seq, w_r_head_end, w_r_head_seq, w_r_ann, w_r_keep, 1'b0}
                                  : 8'd1 << V_R;
    wire [NV-1:0] sel_a = c_decide_patch ? {1'b0, w_a_end, w_a_seq, w_a_head_end, 1'b0, w_a_keep, 2'b00}
                                  : 8'd1 << V_ANN;
    wire [2:0]    sel_m = !c_decide_patch ? 3'b001 : w_hold ? 3'b010 : w_drop ? 3'b100 : 3'b001;

    // compares of a packet against the state before it
    wire s_eq_e     = (sel_e & c_s_eq) != 8'd0;
    wire s_lt_e     = (sel_e & c_s_lt) != 8'd0;
    wire end_le_e   = (sel_e & c_end_le) != 8'd0;
    wire near       = (sel_e & c_near) != 8'd0;
    wire s_gt_r     = (sel_r & ~c_s_lt & ~c_s_eq) != 8'd0;
    wire s_lt_r     = (sel_r & c_s_lt) != 8'd0;
    wire end_gt_r   = (sel_r & ~c_end_le) != 8'd0;
    wire ann_le_end = (sel_a & c_end_lt) == 8'd0;
    wire is_over_hold = (sel_m[0] && c_over_keep) || (sel_m[1] && c_over_add) || (sel_m[2] && c_over_sub);
    wire some_held  = c_decide_patch ? (w_hold || !(w_held_zero || (w_held_one && w_drop))) : c_some_held;
    wire none_held  = !some_held;

    // compares of an internal event
    wire head_lt_e       = c_head_lt_e;
    wire head_eq_e       = c_head_eq_e;
    wire ann_le_e        = c_ann_le_e;
    wire head_end_gt_e   = c_head_end_gt_e;
    wire head_gt_r       = c_head_gt_r;
    wire head_end_gt_r   = c_head_end_gt_r;
    wire ann_gt_r        = c_ann_gt_r;
    wire ann_le_head_end = c_ann_le_head_end;
    wire ann_le_head     = c_ann_le_head;
    wire is_over_now     = c_over_now;
    wire single          = c_single;

    wire [15:0] lost_to_head = (c_head_far != 12'd0) ? 16'hFFFF : c_head_dist;
    wire [15:0] lost_ann     = (c_ann_far != 12'd0) ? 16'hFFFF : c_ann_dist;

    // Pick the row. Rows 8 to 10 compare S with records only below 2^32
    // above E (near).
    wire packet  = c_kind == `EVK_PACKET;
    wire counted = packet && c_sess_ok && (c_cnt != 16'd0);
    wire beyond  = counted && !s_eq_e && !end_le_e && !s_lt_e;
    wire active  = c_win && (c_expired || is_over_now);

    wire row_session   = packet && !c_sess_ok;
    wire row_beat_eq   = packet && c_sess_ok && (c_cnt == 16'd0) && s_eq_e;
    wire row_beat_gt   = packet && c_sess_ok && (c_cnt == 16'd0) && !s_eq_e && !s_lt_e;
    wire row_beat_lt   = packet && c_sess_ok && (c_cnt == 16'd0) && s_lt_e;
    wire row_forward   = counted && s_eq_e;
    wire row_stale     = counted && !s_eq_e && end_le_e;
    wire row_overlap   = counted && !s_eq_e && !end_le_e && s_lt_e;
    wire row_duplicate = beyond && near && dup;
    wire row_hold      = beyond && near && !dup;
    wire row_overflow  = beyond && !near;
    wire probe_retire  = (c_kind == `EVK_RELEASE) && some_held && head_lt_e;
    wire probe_release = (c_kind == `EVK_RELEASE) && some_held && !head_lt_e && head_eq_e;
    wire expire_retire = (c_kind == `EVK_EXPIRE) && active && some_held && head_lt_e;
    wire expire_head   = (c_kind == `EVK_EXPIRE) && active && some_held && !head_lt_e;
    wire expire_ann    = (c_kind == `EVK_EXPIRE) && active && !some_held && !ann_le_e;
    wire expire_none   = (c_kind == `EVK_EXPIRE) && active && !some_held && ann_le_e;
    wire rearm_discard = (c_kind == `EVK_REARM) && some_held;
    wire rearm_set     = (c_kind == `EVK_REARM) && !some_held;

    wire [17:0] c_row = {rearm_set, rearm_discard, expire_none, expire_ann, expire_head,
                         expire_retire, probe_release, probe_retire, row_overflow, row_hold,
                         row_duplicate, row_overlap, row_stale, row_forward, row_beat_lt,
                         row_beat_gt, row_beat_eq, row_session};

    // sources of the announced number, E and R; R only rises
    wire c_ann_seq      = row_beat_gt && ann_le_end;
    wire c_ann_end      = (row_overlap || row_overflow) && ann_le_end;
    wire c_ann_end_full = row_hold && ann_le_end;
    wire c_ann_head_end = (probe_retire || expire_retire) && head_end_gt_e && ann_le_head_end;
    wire c_ann_clear    = (row_forward && !some_held && ann_le_end) ||
                          ((probe_retire || expire_retire) && !head_end_gt_e && single && ann_le_e) ||
                          (probe_release && single && ann_le_head_end) ||
                          (expire_head && ann_le_head) ||
                          expire_ann || expire_none || rearm_set;
    wire c_ann_keep     = !(c_ann_seq || c_ann_end || c_ann_end_full || c_ann_head_end || c_ann_clear);

    wire c_E_end      = row_forward;
    wire c_E_head_end = probe_release;
    wire c_E_head_seq = expire_head;
    wire c_E_ann      = expire_ann;
    wire c_E_staged   = rearm_set;
    wire c_E_keep     = !(row_forward || probe_release || expire_head || expire_ann || rearm_set);

    wire c_R_seq      = row_beat_gt && s_gt_r;
    wire c_R_end      = (row_forward || row_overlap || row_hold || row_overflow) && end_gt_r;
    wire c_R_head_end = probe_release && head_end_gt_r;
    wire c_R_head_seq = expire_head && head_gt_r;
    wire c_R_ann      = expire_ann && ann_gt_r;
    wire c_R_keep     = !(c_R_seq || c_R_end || c_R_head_end || c_R_head_seq || c_R_ann || rearm_set);

    wire c_feed = c_fh[`FH_SRC] == `SRC_FEED_B;
    wire c_from_primary = (c_feed == c_primary) || !feed_up[c_primary];

    // decision outputs
    reg        d_trace;
    reg [2:0]  d_trace_kind;
    reg [63:0] d_trace_seq;
    reg [15:0] d_trace_cnt;
    reg        d_forward, d_free_live, d_release, d_retire;
    reg        d_sess;
    reg        n_win;
    reg        d_st0, d_st1;
    reg [3:0]  d_ctr0, d_ctr1;
    reg [15:0] d_amt0, d_amt1;
    reg        d_post;
    reg [1:0]  d_post_kind;
    reg        d_restart, d_close, d_exp_again;

    // held records of the channel
    wire hold_now = c_valid && row_hold && slot_avail;
    wire drop_now = c_valid && (probe_retire || probe_release || expire_retire || rearm_discard);
    wire new_head = hold_now && none_lower;

    // announced number
    wire ann_keep = c_ann_keep || (c_ann_end_full && slot_avail);
    wire ann_end  = c_ann_end || (c_ann_end_full && !slot_avail);

    // gap operation

    // close or restart the window after E advances
    task advance_to;
        input        held_left;
        input        ann_le;
        begin
            if (!held_left && ann_le) begin
                n_win   = 1'b0;
                d_close = c_win;
            end else begin
                d_restart = c_win;
            end
            if (held_left) begin
                d_post      = 1'b1;
                d_post_kind = 2'd2;
            end
        end
    endtask

    // open the window with a gap
    task open_window;
        begin
            if (!c_win) begin
                n_win     = 1'b1;
                d_restart = 1'b1;
            end
        end
    endtask

    // retire a head that E has passed
    task retire_head;
        input from_rearm;
        begin
            d_retire = 1'b1;
            d_st0  = 1'b1;
            d_amt0 = c_head_cnt;
            if (from_rearm || !head_end_gt_e) begin
                d_ctr0 = C_FREED;
                if (!from_rearm && single && ann_le_e) begin
                    n_win   = 1'b0;
                    d_close = 1'b1;
                end
            end else begin
                d_ctr0 = C_OVERLAP;
            end
            if (!single) begin
                d_post      = 1'b1;
                d_post_kind = from_rearm ? 2'd3 : 2'd2;
            end
        end
    endtask

    always @(*) begin
        d_trace = 1'b0;
        d_trace_kind = c_kind; d_trace_seq = c_seq; d_trace_cnt = c_cnt;
        d_forward = 1'b0; d_free_live = 1'b0;
        d_release = 1'b0; d_retire = 1'b0; d_sess = 1'b0;
        n_win = c_win;
        d_st0 = 1'b0; d_st1 = 1'b0; d_ctr0 = 4'd0; d_ctr1 = 4'd0;
        d_amt0 = 16'd0; d_amt1 = 16'd0;
        d_post = 1'b0; d_post_kind = 2'd2;
        d_restart = 1'b0; d_close = 1'b0; d_exp_again = 1'b0;

        // one row applies, so the selects below are parallel
        (* parallel_case *)
        case (1'b1)
        c_row[0]: begin
            // row 1
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_free_live = 1'b1;
            d_sess      = 1'b1;
            d_ctr0      = C_SESSION;
        end

        c_row[1]: begin
            // row 3
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_ctr0      = c_eos ? C_EOS : C_HEARTBEAT;
            d_forward   = c_from_primary;
            d_free_live = !c_from_primary;
        end

        c_row[2]: begin
            // row 4
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_ctr0      = c_eos ? C_EOS : C_HEARTBEAT;
            d_free_live = 1'b1;
            open_window;
        end

        c_row[3]: begin
            // row 2
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_ctr0      = c_eos ? C_EOS : C_HEARTBEAT;
            d_free_live = 1'b1;
        end

        c_row[4]: begin
            // row 5
            d_trace   = 1'b1;
            d_st0     = 1'b1;
            d_amt0    = c_cnt;
            d_forward = 1'b1;
            d_ctr0    = C_FORWARDED;
            d_st1     = c_answer;
            d_ctr1    = C_ANSWER;
            d_amt1    = c_cnt;
            advance_to(!none_held, ann_le_end);
        end

        c_row[5]: begin
            // row 6
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_free_live = 1'b1;
            d_ctr0      = C_STALE;
        end

        c_row[6]: begin
            // row 7
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_free_live = 1'b1;
            d_ctr0      = C_OVERLAP;
            open_window;
        end

        c_row[7]: begin
            // row 8
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_free_live = 1'b1;
            d_ctr0      = C_DUPLICATE;
        end

        c_row[8]: begin
            d_trace = 1'b1;
            d_st0   = 1'b1;
            d_amt0  = c_cnt;
            if (slot_avail) begin
                // row 9
                d_ctr0      = C_HELD;
                d_st1       = c_answer;
                d_ctr1      = C_ANSWER;
                d_amt1      = c_cnt;
                open_window;
                d_exp_again = is_over_hold;
            end else begin
                // row 10 without a free slot
                d_free_live = 1'b1;
                d_ctr0      = C_OVERFLOW;
                open_window;
            end
        end

        c_row[9]: begin
            // row 10, 2^32 or more above E
            d_trace     = 1'b1;
            d_st0       = 1'b1;
            d_amt0      = c_cnt;
            d_free_live = 1'b1;
            d_ctr0      = C_OVERFLOW;
            open_window;
        end

        c_row[10]: begin
            // probe finds a head that E has passed
            d_trace     = 1'b1;
            d_trace_seq = c_head_seq;
            d_trace_cnt = c_head_cnt;
            retire_head(1'b0);
        end

        c_row[11]: begin
            // probe releases the head
            d_trace     = 1'b1;
            d_trace_seq = c_head_seq;
            d_trace_cnt = c_head_cnt;
            d_release   = 1'b1;
            d_st0  = 1'b1;
            d_ctr0 = C_RELEASED;
            d_amt0 = c_head_cnt;
            d_st1  = 1'b1;
            d_ctr1 = C_FORWARDED;
            d_amt1 = c_head_cnt;
            advance_to(!single, ann_le_head_end);
        end

        c_row[12]: begin
            // free the stale head first and expire again
            d_trace      = 1'b1;
            d_trace_kind = `EVK_RELEASE;
            d_trace_seq  = c_head_seq;
            d_trace_cnt  = c_head_cnt;
            retire_head(1'b0);
            d_exp_again  = 1'b1;
        end

        c_row[13]: begin
            // close up to the lowest held packet
            d_trace     = 1'b1;
            d_trace_seq = c_head_seq;
            d_trace_cnt = 16'd0;
            d_st0       = 1'b1;
            d_ctr0      = C_LOST;
            d_amt0      = lost_to_head;
            d_st1       = 1'b1;
            d_ctr1      = is_over_now ? C_BY_COUNT : C_BY_TIME;
            advance_to(1'b1, 1'b0);
        end

        c_row[14]: begin
            // close up to the announced number
            d_trace     = 1'b1;
            d_trace_seq = c_ann;
            d_trace_cnt = 16'd0;
            d_st0       = 1'b1;
            d_ctr0      = C_LOST;
            d_amt0      = lost_ann;
            d_st1       = 1'b1;
            d_ctr1      = is_over_now ? C_BY_COUNT : C_BY_TIME;
            advance_to(1'b0, 1'b1);
        end

        c_row[15]: begin
            // close with nothing lost
            d_trace     = 1'b1;
            d_trace_seq = c_E;
            d_trace_cnt = 16'd0;
            d_st0       = 1'b1;
            d_ctr0      = C_LOST;
            d_amt0      = 16'd0;
            d_st1       = 1'b1;
            d_ctr1      = is_over_now ? C_BY_COUNT : C_BY_TIME;
            advance_to(1'b0, 1'b1);
        end

        c_row[16]: begin
            // discard one held packet per re-arm event
            retire_head(1'b1);
            d_post      = 1'b1;
            d_post_kind = 2'd3;
        end

        c_row[17]: begin
            // re-arm
            d_trace     = 1'b1;
            d_trace_seq = c_staged;
            d_trace_cnt = 16'd0;
            n_win   = 1'b0;
            d_close = 1'b1;
        end

        default: ;
        endcase
    end

    // take the slot in the cycle of the decision
    assign slot_take = hold_now;


    // ------------------------------------------------------------------
    // Stage W: register the decision, write back
    // ------------------------------------------------------------------


    // reset word: E = R = 1, everything else zero
    localparam [SW-1:0] RESET_WORD = {{(SW-128){1'b0}}, 64'd1, 64'd1};

    // Send the reset state of each channel through W while init_busy, so
    // that the RAM write port has one source and the reset word costs no
    // multiplexer. No event is in the pipeline then.
    always @(posedge clk) begin
        w_store <= init_busy || c_valid;
        w_ch    <= init_busy ? init_count[4:0] : c_ch;
        // the window bit of w_pre is already the new one
        w_pre   <= init_busy ? RESET_WORD : {c_word[SW-1:321], n_win, c_word[319:0]};

        w_e_keep     <= init_busy || c_E_keep;
        w_e_end      <= !init_busy && c_E_end;
        w_e_head_end <= !init_busy && c_E_head_end;
        w_e_head_seq <= !init_busy && c_E_head_seq;
        w_e_ann      <= !init_busy && c_E_ann;
        w_e_staged   <= !init_busy && c_E_staged;
        w_r_keep     <= init_busy || c_R_keep;
        w_r_seq      <= !init_busy && c_R_seq;
        w_r_end      <= !init_busy && c_R_end;
        w_r_head_end <= !init_busy && c_R_head_end;
        w_r_head_seq <= !init_busy && c_R_head_seq;
        w_r_ann      <= !init_busy && c_R_ann;
        w_r_staged   <= !init_busy && c_E_staged;
        w_a_keep     <= init_busy || ann_keep;
        w_a_seq      <= !init_busy && c_ann_seq;
        w_a_end      <= !init_busy && ann_end;
        w_a_head_end <= !init_busy && c_ann_head_end;

        w_hold      <= !rst && hold_now;
        w_drop      <= !rst && drop_now;
        w_h_new     <= new_head;
        w_n_third   <= drop_now;
        w_n_head    <= new_head;
        w_n_slot    <= hold_now && one_lower;
        w_held_zero <= c_held == 6'd0;
        w_held_one  <= c_held == 6'd1;
        w_held_up   <= c_held + 6'd1;
        w_held_down <= c_held - 6'd1;
        w_msgs_add  <= c_held_msgs + {6'd0, c_cnt};
        w_msgs_sub  <= c_msgs_sub;
        w_seq       <= c_seq;
        w_end       <= c_end;
        w_cnt       <= c_cnt;
        w_staged    <= c_staged;
        w_next_rec  <= next_rec;
        w_third     <= third_slot;
        w_head_slot <= c_word[354:349];

        w_slot        <= slot_id;
        w_rank_new    <= c_below + {5'd0, inc_now} - {5'd0, dec_now};
        w_rec_ch      <= c_ch;
        w_rec_seq     <= c_seq[RW-1:0];
        w_rec_data    <= {c_cnt, c_end, c_seq};
        w_rec_fh      <= {c_arr, c_fh[`FH_LEN]};
        w_restart     <= c_valid && d_restart;
        w_close       <= c_valid && d_close;
        w_exp_again   <= c_valid && d_exp_again;
        w_expire_now  <= c_tlimit_zero;
        w_expire_next <= c_tlimit_one;
        w_expire_two  <= c_tlimit_two;
        w_deadline    <= tick[31:0] + c_tlimit;
        w_start       <= tick[31:0];
        w_post        <= c_valid && d_post;
        g_row             <= c_valid ? c_row : 18'd0;
        g_s_gt_r          <= s_gt_r;
        g_end_gt_r        <= end_gt_r;
        g_s_lt_r          <= s_lt_r;
        g_slot_avail      <= slot_avail;
        g_win             <= c_win;
        g_none_held       <= none_held;
        g_ann_le_end      <= ann_le_end;
        g_single          <= single;
        g_ann_le_head_end <= ann_le_head_end;
        g_head_end_gt_e   <= head_end_gt_e;
        g_ann_le_e        <= ann_le_e;
        w_post_kind   <= d_post_kind;
        w_st0         <= c_valid && d_st0;
        w_st1         <= c_valid && d_st1;
        w_st_word0    <= {`ST_GRP_CH, c_ch, d_ctr0, d_amt0};
        w_st_word1    <= {`ST_GRP_CH, c_ch, d_ctr1, d_amt1};
    end


    // put the state after it together
    wire w_n_keep = !(w_n_third || w_n_head || w_n_slot);

    wire [63:0] q_E = ({64{w_e_keep}} & pre_E) | ({64{w_e_end}} & w_end) | ({64{w_e_head_end}} & pre_head_end) |
                      ({64{w_e_head_seq}} & pre_head_seq) | ({64{w_e_ann}} & pre_ann) | ({64{w_e_staged}} & w_staged);
    wire [63:0] q_R = ({64{w_r_keep}} & pre_R) | ({64{w_r_seq}} & w_seq) | ({64{w_r_end}} & w_end) |
                      ({64{w_r_head_end}} & pre_head_end) | ({64{w_r_head_seq}} & pre_head_seq) |
                      ({64{w_r_ann}} & pre_ann) | ({64{w_r_staged}} & w_staged);
    wire [63:0] q_ann = ({64{w_a_keep}} & pre_ann) | ({64{w_a_seq}} & w_seq) | ({64{w_a_end}} & w_end) |
                        ({64{w_a_head_end}} & pre_head_end);
    wire [63:0] q_head_seq = ({64{w_h_keep}} & pre_head_seq) | ({64{w_h_new}} & w_seq) | ({64{w_drop}} & w_next_rec[63:0]);
    wire [63:0] q_head_end = ({64{w_h_keep}} & pre_head_end) | ({64{w_h_new}} & w_end) | ({64{w_drop}} & w_next_rec[127:64]);
    wire [15:0] q_head_cnt = ({16{w_h_keep}} & pre_head_cnt) | ({16{w_h_new}} & w_cnt) | ({16{w_drop}} & w_next_rec[143:128]);
    wire [5:0]  q_head     = ({6{w_h_keep}} & pre_head) | ({6{w_h_new}} & w_slot) | ({6{w_drop}} & pre_next);
    wire [5:0]  q_next     = ({6{w_n_keep}} & pre_next) | ({6{w_n_third}} & w_third) | ({6{w_n_head}} & pre_head) |
                             ({6{w_n_slot}} & w_slot);
    wire [5:0]  q_held     = w_hold ? w_held_up : w_drop ? w_held_down : pre_held;
    wire [21:0] q_msgs     = w_hold ? w_msgs_add : w_drop ? w_msgs_sub : pre_msgs;

    assign q_word = {q_next, q_head_cnt, q_head, q_msgs, q_held, w_win, q_head_end, q_head_seq, q_ann, q_R, q_E};

    // Work out the gap operation in W from the registered row and compares,
    // with selects of its bounds among the values W holds.
    always @(*) begin
        g_gap    = 1'b0;
        g_gap_op = `GAP_OPEN;
        g_gap_lo = 3'd0;
        g_gap_hi = 4'd0;
        (* parallel_case *)
        case (1'b1)
        g_row[2]: begin
            // open up to S
            g_gap    = g_s_gt_r;
            g_gap_lo = GAP_R;
            g_gap_hi = GAP_HI_SEQ;
        end

        g_row[6],
        g_row[9]: begin
            // open up to the end
            g_gap    = g_end_gt_r;
            g_gap_lo = GAP_R;
            g_gap_hi = GAP_HI_END;
        end

        g_row[8]: begin
            // fill or open for a hold, open for an overflow
            if (!g_slot_avail) begin
                g_gap    = g_end_gt_r;
                g_gap_lo = GAP_R;
                g_gap_hi = GAP_HI_END;
            end else if (g_s_lt_r) begin
                g_gap    = 1'b1;
                g_gap_op = `GAP_FILL;
                g_gap_lo = GAP_SEQ;
                g_gap_hi = GAP_HI_END;
            end else begin
                g_gap    = g_s_gt_r;
                g_gap_lo = GAP_R;
                g_gap_hi = GAP_HI_SEQ;
            end
        end

        g_row[4]: begin
            // forward, fill up to the end or close
            g_gap = g_win;
            if (g_none_held && g_ann_le_end) begin
                g_gap_op = `GAP_CLOSE;
            end else begin
                g_gap_op = `GAP_FILL;
                g_gap_lo = GAP_E;
                g_gap_hi = GAP_HI_END;
            end
        end

        g_row[11]: begin
            // release, fill up to its end or close
            g_gap = g_win;
            if (g_single && g_ann_le_head_end) begin
                g_gap_op = `GAP_CLOSE;
            end else begin
                g_gap_op = `GAP_FILL;
                g_gap_lo = GAP_E;
                g_gap_hi = GAP_HI_HEAD_END;
            end
        end

        g_row[13]: begin
            // close up to the head, cut the lost part
            g_gap    = g_win;
            g_gap_op = `GAP_FILL;
            g_gap_lo = GAP_E;
            g_gap_hi = GAP_HI_HEAD;
        end

        g_row[14],
        g_row[15]: begin
            g_gap    = g_win;
            g_gap_op = `GAP_CLOSE;
        end

        g_row[10],
        g_row[12]: begin
            // reopen behind a straddling head, or close with the last one
            if (g_head_end_gt_e) begin
                g_gap    = 1'b1;
                g_gap_lo = GAP_E;
                g_gap_hi = GAP_HI_HEAD_END;
            end else if (g_single && g_ann_le_e) begin
                g_gap    = 1'b1;
                g_gap_op = `GAP_CLOSE;
            end
        end

        g_row[17]: begin
            g_gap    = 1'b1;
            g_gap_op = `GAP_CLOSE;
        end

        default: ;
        endcase
    end

    assign mirror_in = {q_held, below(q_E, q_R), w_win, q_E};

    always @(posedge clk) begin
        if (w_store) begin
            state_low[w_ch]  <= q_word[191:0];
            state_high[w_ch] <= q_word[SW-1:192];
        end
    end

    always @(posedge clk)
        if (w_store)
            mirror[w_ch] <= mirror_in;

    // Update the records from their ranks as they stand, which W alone
    // writes. A new record takes the count of records below it and moves
    // every record of the channel at or above that rank up. A dropped head
    // moves every other record of the channel down.
    // Place a record's rank against a new rank from one 7-bit difference:
    // at or above it (no borrow), or exactly one below it (all ones, which
    // a new rank of zero never gives).
    function [1:0] rank_order;
        input [5:0] rank;
        input [5:0] new_rank;
        reg   [6:0] diff;
        begin
            diff       = {1'b0, rank} - {1'b0, new_rank};
            rank_order = {!diff[6], &diff};
        end
    endfunction

    // step a rank up, or down for a drop
    function [5:0] rank_step;
        input [5:0] rank;
        input       down;
        rank_step = rank + {{5{down}}, 1'b1};
    endfunction

    reg [NSLOT-1:0] w_same, w_inc, w_dec, w_pred;
    reg [1:0]       w_order;
    integer k;
    always @(*) begin
        for (k = 0; k < NSLOT; k = k + 1) begin
            w_order   = rank_order(rec_rank[k], w_rank_new);
            w_same[k] = rec_valid[k] && (rec_ch[k] == w_rec_ch);
            w_inc[k]  = w_hold && w_same[k] && w_order[1];
            w_dec[k]  = w_drop && w_same[k] && (w_head_slot != k[5:0]);
            w_pred[k] = w_hold && w_same[k] && w_order[0];
        end
    end

    integer entry;
    always @(posedge clk) begin
        for (entry = 0; entry < NSLOT; entry = entry + 1) begin
            if (rst) begin
                rec_valid[entry] <= 1'b0;
            end else if (w_hold && w_slot == entry[5:0]) begin
                rec_valid[entry] <= 1'b1;
                rec_ch[entry]    <= w_rec_ch;
                rec_seq[entry]   <= w_rec_seq;
                rec_rank[entry]  <= w_rank_new;
            end else begin
                if (w_drop && w_head_slot == entry[5:0])
                    rec_valid[entry] <= 1'b0;
                if (w_inc[entry] || w_dec[entry])
                    rec_rank[entry] <= rank_step(rec_rank[entry], w_dec[entry]);
            end
        end
    end

    // Link a new record a cycle after W, into the successor of the record
    // one rank below it (its predecessor), or after the old head. Only an
    // internal event reads the successors, and it never follows an event of
    // its channel by less than three cycles.
    reg             link_valid, link_first;
    reg [5:0]       link_slot, link_head;
    reg [NSLOT-1:0] link_pred;
    reg [5:0]       link_succ;
    integer li;

    always @(posedge clk) begin
        link_valid <= !rst && w_hold;
        link_first <= w_rank_new == 6'd0;
        link_slot  <= w_slot;
        link_head  <= w_head_slot;
        link_pred  <= w_pred;
    end

    always @(*) begin
        link_succ = 6'd0;
        for (li = 0; li < NSLOT; li = li + 1)
            link_succ = link_succ | ({6{link_pred[li]}} & rec_succ[li]);
    end

    integer link_entry;
    always @(posedge clk) begin
        for (link_entry = 0; link_entry < NSLOT; link_entry = link_entry + 1) begin
            if (link_valid && link_slot == link_entry[5:0])
                rec_succ[link_entry] <= link_first ? link_head : link_succ;
            else if (link_valid && link_pred[link_entry])
                rec_succ[link_entry] <= link_slot;
        end
    end

    always @(posedge clk)
        if (w_hold)
            rec_tab[w_slot] <= w_rec_data;

    always @(posedge clk)
        if (w_hold)
            rec_fh[w_slot] <= w_rec_fh;

    // ------------------------------------------------------------------
    // Window deadlines beside the loop
    // ------------------------------------------------------------------

    reg [31:0] window_start [0:31];
    reg        w_last_change, w_last_two;
    reg [4:0]  w_last_ch;

    always @(posedge clk)
        if (w_restart)
            window_start[w_ch] <= w_start;

    // Recompute the deadline of an open window when its time limit is
    // written, from the window start, which does not move. The write waits
    // five cycles so that every restart decided on the old limit has
    // written its deadline first. The new limit applies from the seventh
    // cycle after the write.
    reg [4:0]  limit_wait;
    reg [24:0] limit_wait_ch;

    always @(posedge clk) begin
        limit_wait    <= rst ? 5'd0 : {limit_wait[3:0], wr_time};
        limit_wait_ch <= {limit_wait_ch[19:0], rb_ch};
    end

    // read the start and the new limit
    wire [4:0]  recalc_read_ch = limit_wait_ch[24:20];
    wire [31:0] recalc_start   = window_start[recalc_read_ch];
    wire [31:0] recalc_limit   = time_limit_copy[recalc_read_ch];

    reg        recalc_read;
    reg [4:0]  recalc_read_q;
    reg [31:0] recalc_sum, recalc_elapsed, recalc_new_limit;

    always @(posedge clk) begin
        recalc_read      <= !rst && limit_wait[4];
        recalc_read_q    <= recalc_read_ch;
        recalc_sum       <= recalc_start + recalc_limit;
        recalc_elapsed   <= tick[31:0] - recalc_start;
        recalc_new_limit <= recalc_limit;
    end

    // Compare the new limit with the time elapsed two cycles after the
    // read, and register the result off the path into the fire bits. A
    // restart or closure of the channel in W in the cycle of the read or
    // later already used the new limit and wins.
    wire [32:0] recalc_margin = {1'b0, recalc_new_limit} - {1'b0, recalc_elapsed};

    reg        recalc_valid, recalc_now, recalc_next, recalc_two;
    reg [4:0]  recalc_ch;
    reg [31:0] recalc_deadline;

    always @(posedge clk) begin
        recalc_valid    <= !rst && recalc_read &&
                           !(w_last_change && w_last_ch == recalc_read_q) &&
                           !((w_restart || w_close) && w_ch == recalc_read_q);
        recalc_now      <= recalc_margin[32] || recalc_margin[31:1] == 31'd0;
        recalc_next     <= recalc_margin == 33'd2;
        recalc_two      <= recalc_margin == 33'd3;
        recalc_ch       <= recalc_read_q;
        recalc_deadline <= recalc_sum;
    end

    wire recalc_apply = recalc_valid && win_bit[recalc_ch] && !((w_restart || w_close) && w_ch == recalc_ch);

    reg       recalc_last, recalc_last_two;
    reg [4:0] recalc_last_ch;

    always @(posedge clk) begin
        recalc_last     <= !rst && recalc_apply;
        recalc_last_two <= recalc_two;
        recalc_last_ch  <= recalc_ch;
    end

    always @(posedge clk) begin
        if (recalc_apply)
            deadline[recalc_ch] <= recalc_deadline;
        if (w_restart)
            deadline[w_ch] <= w_deadline;
    end

    integer v;

    // Compare every open window with the next tick. A deadline is kept one
    // below the first expired tick. Each compare is kept as 16 nets of two
    // bits each, because ABC maps 32 compares with one shared operand into
    // nearly twice the LUTs (1,376 LUT4 against 736) when left alone.
    wire [31:0] next_tick = tick[31:0] + 32'd1;
    wire [31:0] window_due;
    genvar window, pair;

    generate
        for (window = 0; window < 32; window = window + 1) begin : deadline_compare
            (* keep *) wire [15:0] pair_equal;
            for (pair = 0; pair < 16; pair = pair + 1) begin : bit_pair
                assign pair_equal[pair] = deadline[window][2*pair +: 2] == next_tick[2*pair +: 2];
            end
            assign window_due[window] = win_bit[window] && (&pair_equal);
        end
    endgenerate

    always @(posedge clk)
        fire_ahead <= rst ? 32'd0 : window_due;

    // Take the compare with this tick from the one made a cycle ago, which
    // holds because tick advances by one every cycle. The channel that W
    // wrote last cycle was compared with its old deadline, so its bit is
    // set directly, high only for a time limit of 2. W writes its own
    // deadline too late for either compare, so a limit of 1 is set directly
    // as well. A recomputed deadline is treated the same way.

    always @(posedge clk) begin
        w_last_change <= !rst && (w_restart || w_close);
        w_last_two    <= w_restart && w_expire_two;
        w_last_ch     <= w_ch;
    end

    always @(*) begin
        fire_next = rst ? 32'd0 : fire_ahead;
        if (recalc_last)
            fire_next[recalc_last_ch] = !rst && recalc_last_two;
        if (recalc_apply)
            fire_next[recalc_ch] = !rst && recalc_next;
        if (w_last_change)
            fire_next[w_last_ch] = !rst && w_last_two;
        if (w_restart || w_close)
            fire_next[w_ch] = !rst && w_restart && w_expire_next;
    end

    always @(posedge clk)
        fire <= fire_next;

    always @(posedge clk) begin
        if (rst) begin
            win_bit     <= 32'd0;
            expired     <= 32'd0;
            exp_req     <= 32'd0;
            rearm_req   <= 32'd0;
            probe_req   <= 32'd0;
        end else begin
            expired <= expired | fire;
            if (recalc_apply)
                expired[recalc_ch] <= recalc_now;

            // A restart or closure in W wins over the compare. The deadline
            // is written one cycle after the decision, so a zero time limit
            // sets the bit here and a limit of one sets fire.
            if (w_restart || w_close) begin
                expired[w_ch] <= w_restart && w_expire_now;
                win_bit[w_ch] <= w_win;
            end
            if (w_exp_again)
                exp_req[w_ch] <= 1'b1;
            if (w_close)
                exp_req[w_ch] <= 1'b0;

            // keep a post of W that finds the queue without room
            if (w_post && !post_room && w_post_kind == 2'd2)
                probe_req[w_ch] <= 1'b1;
            if (w_post && !post_room && w_post_kind == 2'd3)
                rearm_req[w_ch] <= 1'b1;
            if (wr_rearm)
                rearm_req[rb_ch] <= 1'b1;

            // A post clears its request even when W set it again in the
            // same cycle, because the posted event is taken after W's
            // write and sees it.
            for (v = 0; v < 32; v = v + 1) begin
                if (post_rearm && rearm_hot[v])
                    rearm_req[v] <= 1'b0;
                if (post_expiry && exp_hot[v])
                    exp_req[v] <= 1'b0;
                if (post_probe && probe_hot[v])
                    probe_req[v] <= 1'b0;
            end
        end
    end

    // Pick one request for the internal queue a cycle ahead, because the
    // lowest-bit search does not fit behind the queue count. The pick is
    // kept one-hot and encoded when it is posted. The last pick is masked
    // from the next one whether it was posted or not, so a request that
    // finds no room is picked every other cycle.
    reg         rearm_pick, exp_pick, probe_pick;

    always @(posedge clk)
        post_room <= iq_count < IQ_DEPTH - 2;

    // encode the pick
    reg  [4:0]  rearm_code, exp_code, probe_code;
    integer q, code_bit;
    always @(*) begin
        for (code_bit = 0; code_bit < 5; code_bit = code_bit + 1) begin
            exp_code[code_bit]   = 1'b0;
            rearm_code[code_bit] = 1'b0;
            probe_code[code_bit] = 1'b0;
            for (q = 0; q < 32; q = q + 1)
                if (((q >> code_bit) & 1) != 0) begin
                    exp_code[code_bit]   = exp_code[code_bit] | exp_hot[q];
                    rearm_code[code_bit] = rearm_code[code_bit] | rearm_hot[q];
                    probe_code[code_bit] = probe_code[code_bit] | probe_hot[q];
                end
        end
    end

    // Post W's event directly when there is room, else a picked re-arm,
    // expiry or probe, in that order.
    wire pick_room = post_room && !w_post;

    always @(*) begin
        post_rearm  = pick_room && rearm_pick;
        post_expiry = pick_room && !rearm_pick && exp_pick;
        post_probe  = pick_room && !rearm_pick && !exp_pick && probe_pick;
        post_ch     = rearm_pick ? rearm_code : exp_pick ? exp_code : probe_code;
    end

    // isolate the lowest request
    wire [31:0] rearm_left = rearm_req & ~rearm_hot;
    wire [31:0] exp_left   = (expired | exp_req) & win_bit & ~exp_pending & ~exp_hot;
    wire [31:0] probe_left = probe_req & ~probe_pending & ~probe_hot;
    wire [31:0] rearm_low  = rearm_left & (~rearm_left + 32'd1);
    wire [31:0] exp_low    = exp_left & (~exp_left + 32'd1);
    wire [31:0] probe_low  = probe_left & (~probe_left + 32'd1);

    always @(posedge clk) begin
        if (rst) begin
            rearm_pick <= 1'b0;
            exp_pick   <= 1'b0;
            probe_pick <= 1'b0;
        end else begin
            rearm_pick <= rearm_left != 32'd0;
            exp_pick   <= exp_left != 32'd0;
            probe_pick <= probe_left != 32'd0;
        end
        rearm_hot <= rearm_low;
        exp_hot   <= exp_low;
        probe_hot <= probe_low;
    end

    // internal event queue
    wire       w_push  = w_post && post_room;
    wire       iq_push = w_push || post_rearm || post_expiry || post_probe;
    wire [6:0] iq_in   = w_push ? {w_post_kind, w_ch} :
                         {post_rearm ? 2'd3 : post_expiry ? 2'd1 : 2'd2, post_ch};

    always @(posedge clk) begin
        if (iq_push)
            iq_mem[iq_wr] <= iq_in;
    end

    // Step the count to a neighbour worked out beforehand, so that the pick
    // of stage A only selects.
    wire [4:0] iq_up   = iq_count + 5'd1;
    wire [4:0] iq_down = iq_count - 5'd1;

    // nonempty flag of the next cycle, without the count adder
    always @(posedge clk)
        iq_any <= !rst && (iq_push || (iq_count > 5'd1) || (iq_count == 5'd1 && !take_int));

    always @(posedge clk) begin
        if (rst) begin
            iq_rd       <= 4'd0;
            iq_wr       <= 4'd0;
            iq_count    <= 5'd0;
            exp_pending   <= 32'd0;
            probe_pending <= 32'd0;
        end else begin
            if (iq_push)
                iq_wr <= iq_wr + 4'd1;
            if (take_int)
                iq_rd <= iq_rd + 4'd1;
            if (iq_push && !take_int)
                iq_count <= iq_up;
            else if (!iq_push && take_int)
                iq_count <= iq_down;

            if (post_expiry)
                exp_pending <= exp_pending | exp_hot;
            if (a_from_queue && a_kind == `EVK_EXPIRE)
                exp_pending[a_ch] <= 1'b0;

            // Hold a probe request back while an earlier one of its channel
            // waits in the queue, because that probe is taken after W's
            // write and sees it.
            if (post_probe)
                probe_pending <= probe_pending | probe_hot;
            if (a_from_queue && a_kind == `EVK_RELEASE)
                probe_pending[a_ch] <= 1'b0;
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
            disp_valid_q <= c_valid && (d_forward || d_release || d_retire);
            hold_valid_q <= hold_now;
            free_valid_q <= c_valid && d_free_live;
            gap_valid_q  <= g_gap;
            sess_flag_q  <= (c_valid && d_sess) ? (32'd1 << c_ch) : 32'd0;
        end

        disp_fh_q   <= d_forward ? c_fh : slot_fh;
        disp_ch_q   <= c_ch;
        disp_rel_q  <= d_release;
        disp_drop_q <= d_retire;
        disp_arr_q  <= d_forward ? c_arr : c_head_fh[26:11];
        hold_fh_q   <= c_fh;
        free_feed_q <= c_feed;
        free_tag_q  <= c_fh[`FH_ID];
        gap_op_q    <= g_gap_op;
        gap_ch_q    <= w_ch;
        gap_lo_q    <= ({64{g_gap_lo[0]}} & pre_R) | ({64{g_gap_lo[1]}} & pre_E) | ({64{g_gap_lo[2]}} & w_seq);
        gap_hi_q    <= ({64{g_gap_hi[0]}} & w_seq) | ({64{g_gap_hi[1]}} & w_end) |
                       ({64{g_gap_hi[2]}} & pre_head_end) | ({64{g_gap_hi[3]}} & pre_head_seq);
    end

    assign disp_valid = disp_valid_q;
    assign disp_fh    = disp_fh_q;
    assign disp_ch    = disp_ch_q;
    assign disp_rel   = disp_rel_q;
    assign disp_drop  = disp_drop_q;
    assign disp_arr   = disp_arr_q;
    assign hold_valid = hold_valid_q;
    assign hold_fh    = hold_fh_q;
    assign hold_slot  = w_slot;
    assign free_valid = free_valid_q;
    assign free_feed  = free_feed_q;
    assign free_tag   = free_tag_q;
    assign gap_valid  = gap_valid_q;
    assign gap_op     = gap_op_q;
    assign gap_ch     = gap_ch_q;
    assign gap_lo     = gap_lo_q;
    assign gap_hi     = gap_hi_q;
    assign sess_flag  = sess_flag_q;

    // Keep the statistics queue, two entries in and one out per cycle, in
    // two banks of LUT RAM for the even and the odd entries. Two entries
    // written in one cycle always fall in different banks, so each bank
    // needs one write port.
    reg [26:0] st_even [0:ST_DEPTH/2-1];
    reg [26:0] st_odd  [0:ST_DEPTH/2-1];
    reg [4:0]  st_rd, st_wr;

    wire st_out = st_count != 6'd0;

    // route each word to its bank
    wire       st_pair     = w_st0 && w_st1;
    wire [3:0] st_row      = st_wr[4:1];
    wire       even_word0  = w_st0 && !st_wr[0];
    wire       even_word1  = w_st1 && (st_pair ? st_wr[0] : !st_wr[0]);
    wire       odd_word0   = w_st0 && st_wr[0];
    wire       odd_word1   = w_st1 && (st_pair ? !st_wr[0] : st_wr[0]);
    wire [3:0] even_row    = (st_pair && st_wr[0]) ? st_row + 4'd1 : st_row;

    always @(posedge clk) begin
        if (even_word0 || even_word1)
            st_even[even_row] <= even_word0 ? w_st_word0 : w_st_word1;
        if (odd_word0 || odd_word1)
            st_odd[st_row] <= odd_word0 ? w_st_word0 : w_st_word1;
    end

    always @(posedge clk) begin
        if (rst) begin
            st_rd    <= 5'd0;
            st_wr    <= 5'd0;
            st_count <= 6'd0;
        end else begin
            st_wr    <= st_wr + {4'd0, w_st0} + {4'd0, w_st1};
            st_rd    <= st_rd + {4'd0, st_out};
            st_count <= st_count + {5'd0, w_st0} + {5'd0, w_st1} - {5'd0, st_out};
        end
    end

    wire [26:0] st_head = st_rd[0] ? st_odd[st_rd[4:1]] : st_even[st_rd[4:1]];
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

    wire             trace_valid = c_valid && d_trace;
    wire [`EV_W-1:0] trace_ev    = trace_word;
    wire [63:0]      trace_tick  = tick;

endmodule
