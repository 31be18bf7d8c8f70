// Replicator and copy bus
`include "mdf_defs.vh"

module replicator (
    input  wire                clk,
    input  wire                rst,

    // dispatch from the tracker
    input  wire                disp_valid,
    input  wire [`FH_W-1:0]    disp_fh,
    input  wire [4:0]          disp_ch,
    input  wire                disp_rel,
    input  wire                disp_drop,
    input  wire [15:0]         disp_arr,

    // hold copies from the tracker
    input  wire                hold_valid,
    input  wire [`FH_W-1:0]    hold_fh,
    input  wire [5:0]          hold_slot,

    // host-bound frames from the classifier
    input  wire                host_valid,
    output wire                host_ready,
    input  wire [`FH_W-1:0]    host_fh,
    input  wire [15:0]         host_arr,

    // feed buffers
    output wire                fa_rd_en,
    output wire [8:0]          fa_rd_addr,
    input  wire [127:0]        fa_rd_data,
    output wire                fb_rd_en,
    output wire [8:0]          fb_rd_addr,
    input  wire [127:0]        fb_rd_data,
    output wire                fa_free_valid,
    output wire [6:0]          fa_free_tag,
    output wire                fb_free_valid,
    output wire [6:0]          fb_free_tag,

    // slot pool, allocation port 1 and frees
    input  wire                slot_avail,
    input  wire [5:0]          slot_id,
    output wire                slot_take,
    output wire                slot_free_valid,
    output wire [5:0]          slot_free_id,

    // egress FIFOs
    output wire [`NPORT-1:0]   eg_we,
    output wire [`EW_W-1:0]    eg_word,
    input  wire [`NPORT*10-1:0] eg_free,
    input  wire [`NPORT-1:0]   port_idle,

    // host receive FIFO
    output wire                hr_we,
    output wire [`EW_W-1:0]    hr_word,
    input  wire [10:0]         hr_free,
    input  wire                hr_online,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,
    input  wire                st_ready,
    output wire                rec_lost,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    localparam NP = `NPORT;

    // Stream entries 0 to 11 belong to the group led by that port, 12 and 13
    // to hold copies and 14 to the host copy.
    localparam NE         = 15;
    localparam HOST_ENTRY = 14;
    localparam [7:0] RESERVE = 8'd96;

    // Words written to an egress FIFO stay counted as in flight for this many
    // cycles after eg_we, which covers the two top-level registers, the FIFO
    // pointer update and the eg_free input register with one cycle to spare.
    localparam FREE_DELAY = 6;

    function [2:0] count4;
        input [3:0] v;
        begin
            count4 = {2'd0, v[0]} + {2'd0, v[1]} + {2'd0, v[2]} + {2'd0, v[3]};
        end
    endfunction

    function [3:0] encode16;
        input [15:0] onehot;
        integer j;
        begin
            encode16 = 4'd0;
            for (j = 0; j < 16; j = j + 1)
                if (onehot[j])
                    encode16 = encode16 | j[3:0];
        end
    endfunction

    // the three steps of a lowest-bit search: lowest bit in each group of
    // four, the groups with a bit, and the lowest bit of the lowest group
    function [15:0] group_low;
        input [15:0] v;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1)
                group_low[j*4 +: 4] = v[j*4 +: 4] & ~{v[j*4 +: 3], 1'b0} & ~{v[j*4 +: 2], 2'b0} & ~{v[j*4], 3'b0};
        end
    endfunction

    function [3:0] group_any;
        input [15:0] v;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1)
                group_any[j] = |v[j*4 +: 4];
        end
    endfunction

    function [13:0] group_pick;
        input [15:0] low;
        input [3:0]  any;
        begin
            group_pick = {low[13:12] & {2{!any[0] && !any[1] && !any[2]}},
                          low[11:8]  & {4{!any[0] && !any[1]}},
                          low[7:4]   & {4{!any[0]}},
                          low[3:0]};
        end
    endfunction

    function [14:0] group_pick15;
        input [14:0] low;
        input [2:0]  any;
        begin
            group_pick15 = {low[14:12] & {3{!any[0] && !any[1] && !any[2]}},
                            low[11:8]  & {4{!any[0] && !any[1]}},
                            low[7:4]   & {4{!any[0]}},
                            low[3:0]};
        end
    endfunction

    // lowest set bit of 14, in groups of four to keep the logic shallow
    function [13:0] lowest14;
        input [13:0] v;
        lowest14 = group_pick(group_low({2'b00, v}), group_any({2'b00, v}));
    endfunction

    function [5:0] lowest6;
        input [5:0] v;
        integer j;
        begin
            for (j = 0; j < 6; j = j + 1)
                lowest6[j] = v[j] && !(|(v & ~(6'h3f << j)));
        end
    endfunction

    // index of the lowest set bit of 12, in groups of four
    function [3:0] lowest_index12;
        input [11:0] v;
        reg   [2:0]  any;
        reg   [5:0]  low;
        integer j;
        begin
            for (j = 0; j < 3; j = j + 1) begin
                any[j]         = |v[j*4 +: 4];
                low[j*2 +: 2]  = v[j*4] ? 2'd0 : v[j*4+1] ? 2'd1 : v[j*4+2] ? 2'd2 : 2'd3;
            end
            lowest_index12 = any[0] ? {2'd0, low[1:0]} : any[1] ? {2'd1, low[3:2]} : {2'd2, low[5:4]};
        end
    endfunction

    // At most one or two bits of 12 set, in groups of four. Written as
    // gates, because sums here are mapped to carry chains.
    function [8:0] group_counts;
        input [11:0] v;
        reg   [3:0]  g;
        integer j;
        begin
            for (j = 0; j < 3; j = j + 1) begin
                g = v[j*4 +: 4];
                group_counts[j]     = |g;
                group_counts[j + 3] = (g[0] && g[1]) || (g[0] && g[2]) || (g[0] && g[3]) ||
                                      (g[1] && g[2]) || (g[1] && g[3]) || (g[2] && g[3]);
                group_counts[j + 6] = (g[0] && g[1] && g[2]) || (g[0] && g[1] && g[3]) ||
                                      (g[0] && g[2] && g[3]) || (g[1] && g[2] && g[3]);
            end
        end
    endfunction

    function one_or_none12;
        input [11:0] v;
        reg   [8:0]  c;
        begin
            c = group_counts(v);
            one_or_none12 = !(|c[5:3]) && !(c[0] && c[1]) && !(c[0] && c[2]) && !(c[1] && c[2]);
        end
    endfunction

    function two_or_none12;
        input [11:0] v;
        reg   [8:0]  c;
        begin
            c = group_counts(v);
            two_or_none12 = !(|c[8:6]) && !(c[0] && c[1] && c[2]) &&
                            !(c[3] && (c[1] || c[2])) && !(c[4] && (c[0] || c[2])) && !(c[5] && (c[0] || c[1]));
        end
    endfunction

    function [11:0] lowest12;
        input [11:0] v;
        reg   [13:0] low;
        begin
            low      = lowest14({2'b00, v});
            lowest12 = low[11:0];
        end
    endfunction

    function [5:0] encode48;
        input [47:0] onehot;
        integer j;
        begin
            encode48 = 6'd0;
            for (j = 0; j < 48; j = j + 1)
                if (onehot[j])
                    encode48 = encode48 | j[5:0];
        end
    endfunction

    function [5:0] pick_head;
        input [6*`NPORT-1:0] heads;
        input [`NPORT-1:0]   onehot;
        integer j;
        begin
            pick_head = 6'd0;
            for (j = 0; j < `NPORT; j = j + 1)
                if (onehot[j])
                    pick_head = pick_head | heads[j*6 +: 6];
        end
    endfunction

    function [6:0] pick_index;
        input [7*15-1:0] indexes;
        input [14:0]     onehot;
        integer j;
        begin
            pick_index = 7'd0;
            for (j = 0; j < 15; j = j + 1)
                if (onehot[j])
                    pick_index = pick_index | indexes[j*7 +: 7];
        end
    endfunction

    // Ones' complement sum. Both the plain sum and the sum plus one are
    // formed side by side, and the carry out picks one, to avoid a second
    // carry chain for the end-around carry.
    function [15:0] oc_add;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] s;
        reg   [15:0] s_inc;
        begin
            s      = {1'b0, a} + {1'b0, b};
            s_inc  = a + b + 16'd1;
            oc_add = s[16] ? s_inc : s[15:0];
        end
    endfunction

    function room_ok;
        input [10:0] free_words;
        input [7:0]  need;
        begin
            room_ok = !free_words[10] && free_words[9:0] >= {2'b0, need};
        end
    endfunction

    genvar p, e;

    // ------------------------------------------------------------------
    // configuration registers

    reg  [11:0]     subscribe [0:31];
    // CH_OUT_PORTS has two block RAM copies, this one for register reads and
    // one for the bus pipeline. A write meets a read of this copy only in
    // its own cycle, when no register read is under way.
    (* ram_style = "block", no_rw_check *)
    reg  [31:0]     out_ports_copy [0:31];
    reg  [31:0]     subscribe_set, out_ports_set;
    reg  [NP-1:0]   port_enable;
    wire [6*NP-1:0] lag_limit, lag_limit_m1, lag_limit_m2;
    reg  [11:0]     subscribe_read;
    reg  [31:0]     out_ports_read, out_ports_hold;
    reg             rb_rack_q, read_go, read_sub, read_sub2, read_set, read_set2;
    reg  [11:0]     subscribe_hold;

    wire [15:0] ch_offset  = rb_addr - 16'h0100;
    wire        ch_space   = rb_addr >= 16'h0100 && rb_addr < 16'h0500;
    wire [4:0]  rb_ch      = ch_offset[9:5];
    wire        sub_hit    = ch_space && rb_addr[4:0] == 5'd11;
    wire        out_hit    = ch_space && rb_addr[4:0] == 5'd12;
    wire        port_space = rb_addr[15:8] == 8'h08 && rb_addr[7:4] < NP;
    wire [3:0]  rb_port    = rb_addr[7:4];

    always @(posedge clk) begin
        if (rb_we && sub_hit)
            subscribe[rb_ch] <= rb_wdata[11:0];
        if (rb_we && out_hit)
            out_ports_copy[rb_ch] <= rb_wdata;
        subscribe_read <= subscribe[rb_ch];
        out_ports_read <= out_ports_copy[rb_ch];
        out_ports_hold <= out_ports_read;
    end

    // Distributed RAM has no reset, so a set bit per channel stands for the
    // zero reset value until the first write.
    always @(posedge clk) begin
        if (rst) begin
            subscribe_set <= 32'd0;
            out_ports_set <= 32'd0;
            port_enable   <= {NP{1'b0}};
            rb_rack_q     <= 1'b0;
            read_go       <= 1'b0;
            read_sub      <= 1'b0;
            read_sub2     <= 1'b0;
            read_set      <= 1'b0;
            read_set2     <= 1'b0;
        end else begin
            if (rb_we && sub_hit)
                subscribe_set[rb_ch] <= 1'b1;
            if (rb_we && out_hit)
                out_ports_set[rb_ch] <= 1'b1;
            if (rb_we && port_space && rb_addr[3:0] == 4'd0)
                port_enable[rb_port] <= rb_wdata[0];

            read_go   <= rb_re && (sub_hit || out_hit);
            rb_rack_q <= read_go;
            read_sub  <= sub_hit;
            read_sub2 <= read_sub;
            read_set  <= sub_hit ? subscribe_set[rb_ch] : out_ports_set[rb_ch];
            read_set2 <= read_set;
        end
    end

    always @(posedge clk)
        subscribe_hold <= subscribe_read;

    assign rb_rdata = !(rb_rack_q && read_set2) ? 32'd0 :
                      read_sub2 ? {20'd0, subscribe_hold} : out_ports_hold;
    assign rb_rack  = rb_rack_q;

    // A port queue never holds more than the 48 slots, so any limit of 48
    // or more never drops a frame for lag.
    wire [5:0] limit_write = |rb_wdata[31:6] ? 6'd63 : rb_wdata[5:0];

    // keep the limit less one and two beside it for the snapshot compares
    wire [5:0] limit_write_m1 = limit_write == 6'd0 ? 6'd0 : limit_write - 6'd1;
    wire [5:0] limit_write_m2 = limit_write <= 6'd1 ? 6'd0 : limit_write - 6'd2;

    generate
        for (p = 0; p < NP; p = p + 1) begin : port_limit
            reg [5:0] limit, limit_m1, limit_m2;

            always @(posedge clk)
                if (rst) begin
                    limit    <= 6'd16;
                    limit_m1 <= 6'd15;
                    limit_m2 <= 6'd14;
                end else if (rb_we && port_space && rb_port == p && rb_addr[3:0] == 4'd7) begin
                    limit    <= limit_write;
                    limit_m1 <= limit_write_m1;
                    limit_m2 <= limit_write_m2;
                end

            assign lag_limit[p*6 +: 6]    = limit;
            assign lag_limit_m1[p*6 +: 6] = limit_m1;
            assign lag_limit_m2[p*6 +: 6] = limit_m2;
        end
    endgenerate

    // ------------------------------------------------------------------
    // input registers

    reg         s0_valid, s0_rel, s0_drop;
    reg  [31:0] s0_fh;
    reg  [4:0]  s0_ch;
    reg  [15:0] s0_arr;
    reg  [6:0]  s0_words;
    reg  [7:0]  s0_need;
    reg         s0_filling;

    wire [10:0] disp_round = disp_fh[10:0] + 11'd15;

    always @(posedge clk) begin
        s0_valid <= !rst && disp_valid;
        s0_fh    <= disp_fh;
        s0_ch    <= disp_ch;
        s0_rel   <= disp_rel;
        s0_drop  <= disp_drop;
        s0_arr   <= disp_arr;
        s0_words <= disp_round[10:4];
        s0_need  <= {1'b0, disp_round[10:4]} + (disp_rel ? RESERVE : 8'd0);
    end

    reg         h0_valid;
    reg  [31:0] h0_fh;
    reg  [5:0]  h0_slot;
    reg  [6:0]  h0_words;
    wire [10:0] hold_round = hold_fh[10:0] + 11'd15;

    always @(posedge clk) begin
        h0_valid <= !rst && hold_valid;
        h0_fh    <= hold_fh;
        h0_slot  <= hold_slot;
        h0_words <= hold_round[10:4];
    end

    // Host frames wait in two places, the head (hb) and the next (hn). A
    // host copy in progress counts as waiting too, so at most two host
    // frames ever hold feed buffer space. A frame that arrives while two
    // wait is freed at once through the drop register (dq). The head moves
    // on a cycle after it starts, to keep the start decision off the move.
    reg         hb_valid, hn_valid, dq_valid, host_act_prev;
    reg  [31:0] hb_fh, hn_fh;
    reg  [15:0] hb_arr, hn_arr;
    reg  [6:0]  hb_words, hn_words;
    reg  [7:0]  dq_tag;
    wire        host_act, host_free, dq_push;
    wire [10:0] host_round = host_fh[10:0] + 11'd15;
    wire        host_take  = host_valid && !dq_valid && !rst;
    wire        host_full  = hb_valid && (hn_valid || !host_free);
    wire        host_keep  = host_take && !host_full;
    wire        after_pop  = host_act_prev ? hn_valid : hb_valid;
    wire        keep_head  = host_keep && !after_pop;

    always @(posedge clk) begin
        if (rst) begin
            hb_valid <= 1'b0;
            hn_valid <= 1'b0;
            dq_valid <= 1'b0;
        end else begin
            hb_valid <= after_pop || host_keep;
            hn_valid <= (hn_valid && !host_act_prev) || (host_keep && after_pop);
            dq_valid <= (dq_valid && !dq_push) || (host_take && host_full);
        end

        // move the next frame up, then place the new one
        if (keep_head) begin
            hb_fh    <= host_fh;
            hb_arr   <= host_arr;
            hb_words <= host_round[10:4];
        end else if (host_act_prev) begin
            hb_fh    <= hn_fh;
            hb_arr   <= hn_arr;
            hb_words <= hn_words;
        end
        if (host_keep && after_pop) begin
            hn_fh    <= host_fh;
            hn_arr   <= host_arr;
            hn_words <= host_round[10:4];
        end
        if (!dq_valid)
            dq_tag <= {host_fh[27], host_fh[26:20]};
    end

    // The classifier waits only while a drop is waiting for the free FIFO.
    assign host_ready = !dq_valid && !rst;

    // ------------------------------------------------------------------
    // per-port queues and FIFO room

    reg  [NP-1:0]    busy;
    wire [NP-1:0]    release_mask;
    reg  [NP-1:0]    idle_q;
    wire [NP-1:0]    queue_empty, head_ok;
    wire [NP-1:0]    over0, over1, over2;
    wire [6*NP-1:0]  head;
    wire [11*NP-1:0] room;
    wire [NP-1:0]    a_push;
    reg  [5:0]       a_slot;
    wire [NP-1:0]    queue_pop;
    reg  [NP-1:0]    start_q_mask;
    reg  [6:0]       start_q_words;
    reg  [NP*FREE_DELAY-1:0] written;

    // Released frames stay out of the lag count, so a release burst never
    // has a port drop its own released frames or the live frames behind
    // them. Every queued entry is a distinct slot, so 64 entries never
    // overflow.
    wire          q_idle, q_repeat;
    wire [NP-1:0] push_live;
    reg  [NP-1:0] q5_live;
    reg           a_rel;

    generate
        for (p = 0; p < NP; p = p + 1) begin : port
            // The queues stay in distributed RAM. In block RAM they saved about
            // 600 logic cells, but the twelve blocks spread the start logic
            // and slowed the unit alone by 3 to 14 MHz.
            reg  [5:0]  queue [0:63];
            reg  [5:0]  wr_ptr, rd_ptr;
            reg  [5:0]  count;
            reg  [9:0]  free_q;
            reg  [9:0]  inflight;
            reg  [10:0] room_q;
            wire        live_push  = push_live[p];
            wire        live_pop   = q_idle && !q_repeat && q5_live[p];
            wire [5:0]  count_up   = count + 6'd1;
            wire [5:0]  count_down = count - 6'd1;

            always @(posedge clk)
                if (a_push[p])
                    queue[wr_ptr] <= a_slot;

            always @(posedge clk) begin
                if (rst) begin
                    wr_ptr   <= 6'd0;
                    rd_ptr   <= 6'd0;
                    count    <= 6'd0;
                    inflight <= 10'd0;
                end else begin
                    if (a_push[p])
                        wr_ptr <= wr_ptr + 6'd1;
                    if (queue_pop[p])
                        rd_ptr <= rd_ptr + 6'd1;
                    count    <= (live_push == live_pop) ? count : live_push ? count_up : count_down;
                    inflight <= inflight + (start_q_mask[p] ? {3'd0, start_q_words} : 10'd0)
                                         - {9'd0, written[p*FREE_DELAY + FREE_DELAY-1]};
                end
                free_q <= eg_free[p*10 +: 10];
                room_q <= {1'b0, free_q} - {1'b0, inflight};
            end

            // Register the head and its empty flag together, to keep the
            // queue read off the start search. The pair is a cycle old. After
            // a push the flag still shows empty, and after a pop the port is
            // busy for longer than that, so a stale head never joins a group.
            reg  [5:0]  head_q;
            reg         head_ok_q;

            always @(posedge clk) begin
                head_q    <= queue[rd_ptr];
                head_ok_q <= !rst && wr_ptr != rd_ptr;
            end

            assign head[p*6 +: 6]   = head_q;
            assign head_ok[p]       = head_ok_q;
            assign queue_empty[p]   = wr_ptr == rd_ptr;
            assign over0[p]         = count >= lag_limit[p*6 +: 6];
            assign over1[p]         = count >= lag_limit_m1[p*6 +: 6];
            assign over2[p]         = count >= lag_limit_m2[p*6 +: 6];
            assign room[p*11 +: 11] = room_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // slot state

    reg  [47:0] hold_busy, dispatched, free_pending;
    wire [47:0] hold_busy_dispatch;
    reg  [3:0]  refs_added [0:47];
    reg  [3:0]  refs_done  [0:47];
    integer     slot_index;

    // Load both counts as zero at configuration. Without a known start the
    // done count of a slot that never had a copy is unknown, and a
    // four-state simulation never frees it. The counts are only compared
    // with each other, so stale values after a core reset do no harm.
    initial
        for (slot_index = 0; slot_index < 48; slot_index = slot_index + 1) begin
            refs_added[slot_index] = 4'd0;
            refs_done[slot_index]  = 4'd0;
        end
    (* ram_style = "distributed" *)
    reg  [32:0] slot_info  [0:47];
    wire        hold_fifo_t_full, hold_fifo_i_full, hold_fifo_i_nearly;

    // W stage signals used by the decisions below
    reg         w_valid, w_eop, w_hold_en;
    reg  [2:0]  w_hold_slot;
    wire        w_hold_done = w_valid && w_eop && w_hold_en;

    // ------------------------------------------------------------------
    // dispatch snapshot

    reg           s1_valid, s1_rel, s1_drop, s1_feed;
    reg  [31:0]   s1_fh;
    reg  [4:0]    s1_ch;
    reg  [15:0]   s1_arr;
    reg  [6:0]    s1_words;
    reg  [NP-1:0] s1_ports, s1_ready, s1_over0, s1_over1, s1_over2;
    wire [NP-1:0] s0_enabled;
    reg  [11:0]   s0_subscribed;
    assign        s0_enabled    = s0_subscribed & port_enable;
    wire          s0_src_slot   = s0_fh[28:27] == `SRC_HOLD;

    // A hold request of the previous cycle is not in hold_busy yet. The
    // subscription is looked up here too, so that the snapshot below starts
    // from a register.
    always @(posedge clk) begin
        s0_filling    <= hold_busy[disp_fh[25:20]] || (h0_valid && h0_slot == disp_fh[25:20]);
        s0_subscribed <= subscribe_set[disp_ch] ? subscribe[disp_ch] : 12'd0;
    end

    always @(posedge clk) begin
        s1_valid   <= !rst && s0_valid;
        s1_feed    <= !rst && s0_valid && !s0_src_slot;
        s1_fh      <= s0_fh;
        s1_ch      <= s0_ch;
        s1_rel     <= s0_rel;
        s1_drop    <= s0_drop;
        s1_arr     <= s0_arr;
        s1_words   <= s0_words;
        s1_ports   <= s0_enabled;
        s1_over0   <= over0;
        s1_over1   <= over1;
        s1_over2   <= over2;
        idle_q     <= port_idle;
    end

    generate
        for (p = 0; p < NP; p = p + 1) begin : port_ready
            always @(posedge clk)
                s1_ready[p] <= s0_enabled[p] && !busy[p] && queue_empty[p] &&
                               room_ok(room[p*11 +: 11], s0_need) && !(s0_src_slot && s0_filling);
        end
    endgenerate

    // ------------------------------------------------------------------
    // dispatch decision

    // The snapshot is a cycle old. Ports started in the last cycle and
    // pushes not yet counted are corrected here. A port that wanted a push
    // counts as busy even when the push fell through, which only costs a
    // hold copy.
    reg  [NP-1:0] start_prev, a_push_prev, a_want, live_push_prev;
    wire [NP-1:0] live_want    = a_rel ? {NP{1'b0}} : a_want;
    wire [NP-1:0] pending_one  = live_want ^ live_push_prev;
    wire [NP-1:0] pending_two  = live_want & live_push_prev;
    wire [NP-1:0] d_fresh      = ~start_prev & ~a_want & ~a_push_prev;
    wire [NP-1:0] d_over       = s1_rel ? {NP{1'b0}} :
                                 s1_over0 | (pending_one & s1_over1) | (pending_two & s1_over2);

    wire          d_src_slot   = s1_fh[28:27] == `SRC_HOLD;
    wire          d_live       = s1_valid && !s1_drop;
    wire [NP-1:0] d_ready      = s1_ready & d_fresh;
    wire [NP-1:0] d_direct     = d_live ? d_ready : {NP{1'b0}};
    wire [NP-1:0] d_lag        = d_live ? s1_ports & ~d_ready : {NP{1'b0}};
    wire [NP-1:0] d_lag_drop   = d_lag & d_over;
    wire [NP-1:0] d_queue_want = d_lag & ~d_over;

    // A slot is taken for any lagging port of a live frame. The next stage
    // returns it unused when every lagging port is over its limit, or when a
    // pure hold copy would find its request FIFO full.
    // Whether any port lags, as two kept halves: ports not ready in the
    // snapshot, and ready ports that the last cycles have taken.
    (* keep *) wire d_lag_base  = |(s1_ports & ~s1_ready);
    (* keep *) wire d_lag_fresh = |(s1_ready & (start_prev | a_want | a_push_prev));
    wire          d_got_slot   = d_live && !d_src_slot && (d_lag_base || d_lag_fresh) && slot_avail;
    wire [5:0]    d_slot       = d_src_slot ? s1_fh[25:20] : slot_id;

    assign slot_take = d_got_slot;

    // ------------------------------------------------------------------
    // dispatch accounting, a cycle after the decision

    reg           a_disp, a_src_slot, a_got_slot;

    // Whether any port copies directly or wants a push, each registered as
    // four groups of three ports to keep the wide OR off the decision.
    reg  [3:0]    a_direct_part, a_want_part;
    wire          a_any_direct = |a_direct_part;
    wire          a_any_want   = |a_want_part;
    reg           a_push_any, a_push_room, a_live_any, a_live_room;
    reg  [NP-1:0] a_direct, a_idle_direct, a_slot_direct, a_lag_drop;
    reg  [47:0]   a_hot;
    reg           a_done_forward, a_hold_clear, a_hold_set_tracker, a_hold_set_lag;
    reg  [31:0]   a_fh;
    reg  [4:0]    a_ch;
    reg  [15:0]   a_arr;
    reg  [6:0]    a_words;

    always @(posedge clk) begin
        if (rst) begin
            a_disp      <= 1'b0;
            a_want      <= {NP{1'b0}};
            a_push_prev <= {NP{1'b0}};
            live_push_prev <= {NP{1'b0}};
            a_got_slot  <= 1'b0;
        end else begin
            a_disp      <= s1_valid;
            a_want      <= d_queue_want;
            a_push_prev <= a_push;
            live_push_prev <= a_rel ? {NP{1'b0}} : a_push;
            a_got_slot  <= d_got_slot;
        end
        a_slot       <= d_slot;
        a_hot        <= 48'd1 << d_slot;
        a_src_slot   <= d_src_slot;
        a_direct     <= rst ? {NP{1'b0}} : d_direct;
        a_slot_direct <= d_direct & {NP{d_src_slot}};
        a_direct_part <= rst ? 4'd0 : {|d_direct[11:9], |d_direct[8:6], |d_direct[5:3], |d_direct[2:0]};
        a_push_any   <= d_src_slot || (d_got_slot && |d_direct);
        a_push_room  <= d_got_slot;
        a_live_any   <= (d_src_slot || (d_got_slot && |d_direct)) && !s1_rel;
        a_live_room  <= d_got_slot && !s1_rel;
        a_want_part   <= rst ? 4'd0 : {|d_queue_want[11:9], |d_queue_want[8:6], |d_queue_want[5:3],
                                           |d_queue_want[2:0]};
        a_idle_direct <= d_direct & idle_q;
        a_lag_drop   <= d_lag_drop;
        a_fh         <= s1_fh;
        a_ch         <= s1_ch;
        a_arr        <= s1_arr;
        a_rel        <= s1_rel;
        a_words      <= s1_words;
    end

    // use of the taken slot
    wire          a_hold      = a_got_slot && a_any_want && (a_any_direct || !hold_fifo_i_nearly);
    wire          a_return    = a_got_slot && !a_hold;
    wire          a_valid     = a_disp && a_src_slot || a_hold;
    wire          a_pure_hold = a_got_slot && a_any_want && !a_any_direct && !hold_fifo_i_nearly;
    wire          a_free_feed = a_disp && !a_src_slot && !a_any_direct && !a_hold;
    wire [NP-1:0] a_slot_drop = (a_src_slot || a_hold) ? {NP{1'b0}} : a_want;

    // Same as a_want gated by a_src_slot or a_hold, with the hold terms
    // taken a cycle early, so that each port decodes its push in one gate.
    assign a_push    = a_want & {NP{a_push_any || (a_push_room && !hold_fifo_i_nearly)}};
    assign push_live = a_want & {NP{a_live_any || (a_live_room && !hold_fifo_i_nearly)}};

    always @(posedge clk)
        if (a_valid)
            slot_info[a_slot] <= {a_words, a_fh[3:0], a_ch, a_arr, a_rel};

    // Reference counts, a further cycle on. The count ignores whether the
    // slot was kept, because a returned slot writes no count.
    reg        a2_valid, a2_src_slot, a2_got_slot, a2_return;
    reg  [5:0] a2_slot;
    reg  [3:0] a2_refs_low;
    reg  [2:0] a2_refs_high;
    reg        a2_no_refs;
    wire [NP-1:0] a_ref_ports = a_want | a_slot_direct;

    always @(posedge clk) begin
        a2_valid    <= !rst && a_valid;
        a2_return   <= !rst && a_return;
        a2_src_slot <= a_src_slot;
        a2_got_slot <= a_hold;
        a2_slot     <= a_slot;
        a2_refs_low  <= {1'b0, count4(a_ref_ports[3:0])} + {1'b0, count4(a_ref_ports[7:4])};
        a2_refs_high <= count4(a_ref_ports[11:8]);
        a2_no_refs   <= !(a_any_want || (a_src_slot && a_any_direct));
    end

    // The hold state and the done count of the slot are looked up a cycle
    // ahead, where the bus pipeline is declared.
    reg        a2_hold_busy, a2_hold_clear;
    reg [3:0]  a2_done;
    reg [47:0] a2_hot;

    // the count is summed in two steps, the last one here
    wire [3:0] a2_refs    = a2_refs_low + {1'b0, a2_refs_high};
    wire [3:0] a2_added   = a2_done + a2_refs;
    wire       a2_filling = a2_hold_busy && !a2_hold_clear;
    wire       a2_free    = (a2_valid && a2_src_slot && a2_no_refs && !a2_filling) || a2_return;

    always @(posedge clk)
        if (a2_valid)
            refs_added[a2_slot] <= a2_added;

    // ------------------------------------------------------------------
    // queued starts

    reg  [NP-1:0] q_eligible, q_rotate;
    reg           q1_valid, q2_valid, q3_valid, q4_valid, q5_can;
    reg  [NP-1:0] q1_hot;
    reg  [5:0]    q2_slot, q3_slot, q4_slot, q5_slot;
    reg  [32:0]   q3_info, q4_info, q5_info;
    reg  [7:0]    q3_need;
    reg  [7:0]    q3_busy_group, q4_busy_group;
    reg           q4_busy_early;
    reg  [NP-1:0] q4_match, q5_group, q5_pop, q5_low_hot, q5_idle_hot;
    reg  [3:0]    q5_low_entry, q5_idle_entry;
    reg           q5_one, q5_prio, q5_any;
    wire [NP-1:0] busy_queued;
    wire [NP-1:0] q4_group = q4_match & ~busy_queued;
    wire [NP-1:0] q4_idle  = q4_group & idle_q;

    // A group with an idle port runs as the stream of its lowest idle port,
    // whose turn in the round is still free. Both searches are registered
    // and the choice is made at the start, to keep them short.
    wire [3:0]    q5_entry = q5_prio ? q5_idle_entry : q5_low_entry;
    wire [NP-1:0] q5_hot   = q5_prio ? q5_idle_hot : q5_low_hot;
    wire          q_act;
    reg           q5_same, q_act_prev;
    wire          q4_filling = q4_busy_early || |q4_busy_group;

    // Pick the next eligible port after the last pick. The eligible flags
    // are two cycles old when the head is read, so a port that has started
    // its last queued frame can still be picked. Its head register then holds
    // a stale or never-written entry, and the pick is dropped at q2_valid.
    wire [2*NP-1:0] q_double  = {q_eligible, q_eligible & q_rotate};
    wire [2*NP-1:0] q_first   = q_double & (~q_double + 1'b1);
    wire [NP-1:0]   q_pick    = q_first[NP-1:0] | q_first[2*NP-1:NP];
    // ports above the last pick, from the registered one-hot pick
    wire [NP-1:0]   q_above   = ~(q1_hot | (q1_hot - 1'b1));
    wire [32:0]   q2_info     = slot_info[q2_slot];

    always @(posedge clk) begin
        if (rst) begin
            q_eligible <= {NP{1'b0}};
            q_rotate   <= {NP{1'b1}};
            q1_valid   <= 1'b0;
            q2_valid   <= 1'b0;
            q3_valid   <= 1'b0;
            q4_valid   <= 1'b0;
        end else begin
            q_eligible <= ~busy & ~queue_empty;
            if (q1_valid)
                q_rotate <= q_above;
            q1_valid <= |q_eligible;
            q2_valid <= q1_valid && |(q1_hot & head_ok);
            q3_valid <= q2_valid;
            q4_valid <= q3_valid;
        end
        q1_hot     <= q_pick;
        q2_slot    <= pick_head(head, q1_hot);
        q3_slot    <= q2_slot;
        q3_info    <= q2_info;
        q3_need    <= {1'b0, q2_info[32:26]} + (q2_info[0] ? RESERVE : 8'd0);
        q3_busy_group <= hold_busy[{q2_slot[5:3], 3'd0} +: 8];
        q4_slot    <= q3_slot;
        q4_info    <= q3_info;
        q4_busy_early <= q3_busy_group[q3_slot[2:0]];
        q4_busy_group <= hold_busy[{q3_slot[5:3], 3'd0} +: 8] & (8'd1 << q3_slot[2:0]);

        // The group is fixed a cycle before the commit. A commit on the same
        // slot in between has taken its ports, so the repeat is dropped. It
        // is found from registers in the cycle the repeat would commit.
        q5_slot    <= q4_slot;
        q5_info    <= q4_info;
        q5_one     <= q4_info[32:26] == 7'd1;
        q5_group   <= q4_group;
        q5_any     <= |q4_group;
        q5_low_entry  <= lowest_index12(q4_group);
        q5_low_hot    <= lowest12(q4_group);
        q5_idle_entry <= lowest_index12(q4_idle);
        q5_idle_hot   <= lowest12(q4_idle);
        q5_prio       <= |q4_idle && !q4_info[0] && q4_info[32:26] > 7'd3;
        q5_can     <= !rst && q4_valid && !q4_filling;
        q5_pop     <= {NP{!rst && q4_valid && !q4_filling}} & q4_group;
        q5_live    <= {NP{!rst && q4_valid && !q4_filling && !q4_info[0]}} & q4_group;
        q5_same    <= q5_slot == q4_slot;
        q_act_prev <= q_act;
    end

    // The head compare runs a cycle ahead of the room compare, so each has
    // a cycle of its own. The head it uses is a cycle older still, which is
    // safe for the same reason as the registered head itself.
    reg [NP-1:0] q3_head_match;

    generate
        for (p = 0; p < NP; p = p + 1) begin : port_match
            always @(posedge clk) begin
                q3_head_match[p] <= head_ok[p] && head[p*6 +: 6] == q2_slot;
                q4_match[p]      <= q3_head_match[p] && room_ok(room[p*11 +: 11], q3_need);
            end
        end
    endgenerate

    wire [NP-1:0] q_group = q5_group;

    // ------------------------------------------------------------------
    // start arbitration: dispatch, hold copy, host copy, queued start

    wire [NE-1:0] active;
    reg           start_q_valid;
    reg  [3:0]    start_q_entry;
    reg  [NE-1:0] start_q_hot;
    reg  [74:0]   start_q_data;
    reg  [1:0]    start_q_prio;
    reg           start_q_one;

    wire          hold_fifo_t_empty, hold_fifo_i_empty;
    wire [34:0]   hold_fifo_t_head, hold_fifo_i_head;
    wire          hold_pending  = !hold_fifo_t_empty || !hold_fifo_i_empty;
    wire          entry12_free  = !active[12] && !start_q_hot[12];
    wire          entry13_free  = !active[13] && !start_q_hot[13];
    assign        host_free     = !active[HOST_ENTRY] && !start_q_hot[HOST_ENTRY];
    wire [3:0]    hold_entry    = entry12_free ? 4'd12 : 4'd13;
    // The request of the next hold start is registered. Without a pop the
    // head a cycle later is the entry pushed into an empty FIFO, or else the
    // present head. After a pop the register is a cycle stale, which does no
    // harm because a hold start never follows a hold start.
    wire [34:0]   hold_t_entry  = {h0_words == 7'd1, h0_fh[27], h0_fh[26:20], h0_fh[19:11], h0_fh[3:0],
                                   h0_words, h0_slot};
    wire [34:0]   hold_i_entry  = {a_words == 7'd1, a_fh[27], a_fh[26:20], a_fh[19:11], a_fh[3:0],
                                   a_words, a_slot};
    wire          hold_i_push;
    reg  [34:0]   hold_next;

    always @(posedge clk)
        if (!hold_fifo_t_empty)
            hold_next <= hold_fifo_t_head;
        else if (h0_valid)
            hold_next <= hold_t_entry;
        else if (!hold_fifo_i_empty)
            hold_next <= hold_fifo_i_head;
        else
            hold_next <= hold_i_entry;

    reg  [10:0]   hr_free_q;
    reg  [FREE_DELAY-1:0] host_written;
    reg  [10:0]   host_inflight;
    reg  [11:0]   host_room;
    reg           host_online_q;
    wire          hb_one     = hb_words == 7'd1;
    wire          host_fits  = host_online_q && !host_room[11] && host_room[10:0] >= {4'd0, hb_words};
    wire          host_drop  = !host_fits;

    // A dispatch start reaches the table two cycles after its decision and
    // goes first. Queued starts wait while a dispatch is decided, so that each
    // cycle writes one statistics record at most.
    reg           a_start, a_start_prio, a_start_one, a_start_idle;
    reg  [3:0]    a_low_entry, a_idle_entry;
    reg  [74:0]   a_start_data;
    reg  [NP-1:0] a_start_mask, a_low_hot, a_idle_hot;
    wire [3:0]    a_start_entry = a_start_idle ? a_idle_entry : a_low_entry;
    wire [NP-1:0] a_start_hot   = a_start_idle ? a_idle_hot : a_low_hot;

    always @(posedge clk) begin
        a_start       <= !rst && |a_direct;
        a_low_entry   <= lowest_index12(a_direct);
        a_low_hot     <= lowest12(a_direct);
        a_idle_entry  <= lowest_index12(a_idle_direct);
        a_idle_hot    <= lowest12(a_idle_direct);
        a_start_idle  <= |a_idle_direct;
        a_start_prio  <= |a_idle_direct && !a_rel && a_words > 7'd3;
        a_start_one   <= a_words == 7'd1;
        a_start_mask  <= a_direct;
        a_start_data  <= {a_fh[26:20], 4'd0, 1'b0, a_rel, a_arr, a_ch,
                          a_slot, a_hold, a_direct, a_fh[3:0], a_words,
                          a_src_slot ? {3'd0, a_fh[25:20]} : a_fh[19:11], a_fh[28:27]};
    end

    // Hold and host readiness is registered, so each may start at most every
    // other cycle. Both flags already leave out the cycle after a start. A
    // host start goes ahead of a hold start and waits only for direct
    // starts. A host drop also waits while a feed frame is decided, because
    // the decision may free a feed tag through the same FIFO a cycle later,
    // and the hold start waits with it to keep its own gate short.
    reg           hold_ready, host_ready_q, host_drop_q2;
    reg  [3:0]    hold_entry_q;
    reg  [1:0]    host_age;
    reg           q_pop_go;
    assign        host_act   = host_ready_q && !a_start && !(s1_feed && host_drop_q2);
    wire          hold_act   = hold_ready && !a_start && !host_ready_q;
    // A queued start goes when no other start wants the cycle. The pops are
    // kept per port, so that the wide fanout hangs off one gate level.
    assign        q_idle     = !s1_valid && !a_start && !hold_ready && !host_ready_q;
    assign        q_repeat   = q_act_prev && q5_same;
    assign        q_act      = q5_can && q_pop_go && q5_any;

    // The pop gate is kept apart from q_act, so that each port's pop is one
    // gate behind registers.
    // The pop gate is registered from the next values of its terms, so that
    // each port's pop is one gate behind registers. It equals
    // q_idle && !q_repeat in every cycle.
    wire hold_ready_next = hold_pending && (entry12_free || entry13_free) && !hold_act;
    wire host_ready_next = hb_valid && !host_act && host_age == 2'd3 && (host_drop || host_free);

    always @(posedge clk)
        q_pop_go <= !((!rst && (s0_valid || |a_direct || hold_ready_next || host_ready_next)) ||
                      (q_act && q5_slot == q4_slot));

    always @(posedge clk) begin
        if (rst) begin
            hold_ready    <= 1'b0;
            host_ready_q  <= 1'b0;
            host_act_prev <= 1'b0;
            host_age      <= 2'd0;
        end else begin
            hold_ready    <= hold_ready_next;
            host_act_prev <= host_act;
            host_age      <= (!hb_valid || host_act) ? 2'd0 : (host_age == 2'd3 ? 2'd3 : host_age + 2'd1);
            host_ready_q  <= host_ready_next;
        end
        hold_entry_q <= hold_entry;
        host_drop_q2 <= host_drop;
    end

    // Priority tokens: one every 40 cycles, at most four kept. The take of
    // the start registered last cycle is not in the count yet.
    localparam [5:0] TOKEN_PERIOD = 6'd40;
    localparam [2:0] TOKEN_DEPTH  = 3'd4;
    reg  [2:0]    tokens;
    reg  [5:0]    token_timer;
    wire          start_q_took;
    wire          token_ok   = tokens > 3'd1 || (tokens == 3'd1 && !start_q_took);
    wire          token_add  = token_timer == TOKEN_PERIOD - 6'd1;
    wire [2:0]    tokens_up  = (token_add && tokens != TOKEN_DEPTH) ? tokens + 3'd1 : tokens;

    always @(posedge clk) begin
        if (rst) begin
            tokens      <= TOKEN_DEPTH;
            token_timer <= 6'd0;
        end else begin
            tokens      <= tokens_up - {2'd0, start_q_took};
            token_timer <= token_add ? 6'd0 : token_timer + 6'd1;
        end
    end

    // A stream that has had its turn in this round takes no priority turn.
    // A priority start always runs as the stream of an idle port, so only
    // that search is looked up. The priority is decided apart from the
    // start multiplexer, which selects a direct start or a queued one.
    wire [11:0]   served_now;
    wire          a_start_served = |(a_idle_hot & served_now);
    wire          q5_served      = |(q5_idle_hot & served_now);
    wire          start_prio_on  = a_start ? a_start_prio && token_ok && !a_start_served :
                                             q_act && q5_prio && token_ok && !q5_served;
    wire [1:0]    start_prio     = start_prio_on ? 2'd3 : 2'd0;

    // Table entry: tag, refs, host, rel, arr, ch, hold slot, hold enable,
    // port mask, last bytes, words, base address, source. The entry, data
    // and priority of a queued start are taken without waiting for q_act,
    // because start_valid alone qualifies them.
    reg  [74:0]   start_data;
    reg  [3:0]    start_entry;
    reg           start_valid, start_one;

    always @(*) begin
        start_valid = 1'b0;
        start_entry = 4'd0;
        start_data  = 75'd0;
        start_one   = 1'b0;
        if (a_start) begin
            start_valid = 1'b1;
            start_one   = a_start_one;
            start_entry = a_start_entry;
            start_data  = a_start_data;
        end else if (host_act) begin
            start_valid = !host_drop_q2;
            start_one   = hb_one;
            start_entry = HOST_ENTRY[3:0];
            start_data  = {hb_fh[26:20], 4'd0, 1'b1, 1'b0, hb_arr, 5'd0,
                           6'd0, 1'b0, {NP{1'b0}}, hb_fh[3:0], hb_words,
                           hb_fh[19:11], hb_fh[28:27]};
        end else if (hold_act) begin
            start_valid = 1'b1;
            start_one   = hold_next[34];
            start_entry = hold_entry_q;
            start_data  = {hold_next[32:26], 4'd0, 1'b0, 1'b0, 16'd0, 5'd0,
                           hold_next[5:0], 1'b1, {NP{1'b0}}, hold_next[16:13], hold_next[12:6],
                           hold_next[25:17], 1'b0, hold_next[33]};
        end else begin
            start_valid = q_act;
            start_one   = q5_one;
            start_entry = q5_entry;
            start_data  = {7'd0, 4'd0, 1'b0, q5_info[0], q5_info[16:1], q5_info[21:17],
                           6'd0, 1'b0, q_group, q5_info[25:22], q5_info[32:26],
                           {3'd0, q5_slot}, `SRC_HOLD};
        end
    end

    // the started entry as a one-hot, for the entry counters and flags
    wire [NE-1:0] start_hot  = a_start  ? {3'd0, a_start_hot} :
                               host_act ? {!host_drop_q2, 14'd0} :
                               hold_act ? {1'b0, hold_entry_q[0], !hold_entry_q[0], 12'd0} :
                               q_act    ? {3'd0, q5_hot} : {NE{1'b0}};

    wire [NP-1:0] start_mask = (s1_valid ? d_direct : {NP{1'b0}}) | queue_pop;
    wire [NP-1:0] table_mask = a_start ? a_start_mask : queue_pop;
    assign queue_pop = q5_pop & {NP{q_pop_go}};

    always @(posedge clk) begin
        if (rst) begin
            start_q_valid <= 1'b0;
            start_q_hot   <= {NE{1'b0}};
            start_q_mask  <= {NP{1'b0}};
            start_prev    <= {NP{1'b0}};
        end else begin
            start_q_valid <= start_valid;
            start_q_hot   <= start_hot;
            start_q_mask  <= table_mask;
            start_prev    <= start_mask;
        end
        start_q_entry <= start_entry;
        start_q_data  <= start_data;
        start_q_prio  <= start_prio;
        start_q_words <= start_data[17:11];
        start_q_one      <= start_one;
    end

    assign start_q_took = start_q_valid && start_q_prio != 2'd0;

    // A copy of the busy flags for the queued starts keeps their group
    // search close to its own registers.
    wire [NP-1:0] busy_next = rst ? {NP{1'b0}} : (busy & ~release_mask) | start_mask;

    always @(posedge clk)
        busy <= busy_next;

    pipe_reg #(.WIDTH(NP)) busy_for_queue (.clk(clk), .rst(1'b0), .d(busy_next), .q(busy_queued));

    // ------------------------------------------------------------------
    // hold copy requests

    assign hold_i_push = a_pure_hold;
    wire hold_pop_t = hold_act && !hold_fifo_t_empty;
    wire hold_pop_i = hold_act && hold_fifo_t_empty;

    // Every queued hold owns a distinct slot, so 64 entries never overflow.
    // The top bit marks a copy of one word, for the last-word flag. The
    // tracker's queue is in block RAM, which needs its pops two cycles apart,
    // as every hold start is.
    hold_queue #(.WIDTH(35), .DEPTH_LOG2(6)) hold_fifo_t (
        .clk(clk), .rst(rst),
        .push(h0_valid), .push_data(hold_t_entry),
        .pop(hold_pop_t), .head(hold_fifo_t_head), .empty(hold_fifo_t_empty), .full(hold_fifo_t_full),
        .nearly_full()
    );

    repl_fifo #(.WIDTH(35), .DEPTH_LOG2(4)) hold_fifo_i (
        .clk(clk), .rst(rst),
        .push(hold_i_push), .push_data(hold_i_entry),
        .pop(hold_pop_i), .head(hold_fifo_i_head), .empty(hold_fifo_i_empty), .full(hold_fifo_i_full),
        .nearly_full(hold_fifo_i_nearly)
    );

    // ------------------------------------------------------------------
    // stream table and bus arbiter

    reg  [74:0]     table_mem [0:15];
    wire [7*NE-1:0] word_index;
    wire [NE-1:0]   last_word, last_next;

    always @(posedge clk)
        if (start_q_valid)
            table_mem[start_q_entry] <= start_q_data;

    // The grant for the next cycle is computed from registers and applied a
    // cycle later. The stream granted now is left out if this is its last
    // word.
    reg  [NE-1:0] b1_hot, b1_block;
    reg           b1_valid;
    reg  [14:0]   served, marked, taken;
    assign        served_now = taken[11:0];

    // Priority turns are chosen from registers a cycle ahead: the stream
    // being served keeps the bus for its three words, and the next one is
    // the lowest waiting stream, or the stream loaded this cycle when none
    // waits.
    reg  [11:0]   prio_sel, prio_waiting;
    reg  [1:0]    prio_sel_left;
    reg           grant_prio;
    wire          prio_next  = !grant_prio || prio_sel_left == 2'd1;
    wire          prio_coming;
    reg           prio_waiting_any;
    wire [11:0]   prio_new   = start_q_took ? start_q_hot[11:0] : 12'd0;
    wire [11:0]   prio_first = lowest12(prio_waiting);
    wire [11:0]   prio_pick  = prio_waiting_any ? prio_first : prio_new;

    always @(posedge clk) begin
        if (rst) begin
            prio_sel      <= 12'd0;
            prio_waiting  <= 12'd0;
            grant_prio    <= 1'b0;
            prio_sel_left <= 2'd0;
        end else if (prio_next) begin
            prio_sel      <= prio_pick;
            prio_waiting  <= prio_waiting_any ? (prio_waiting & ~prio_first) | prio_new : 12'd0;
            grant_prio    <= prio_waiting_any || start_q_took;
            prio_sel_left <= 2'd3;
        end else begin
            prio_waiting  <= prio_waiting | prio_new;
            prio_sel_left <= prio_sel_left - 2'd1;
        end
    end

    // After a pick, streams still wait if two waited, or one waited and
    // another has just started.
    always @(posedge clk)
        prio_waiting_any <= !rst && (prio_next ? !one_or_none12(prio_waiting) || (prio_waiting_any && start_q_took) :
                                                 prio_waiting_any || start_q_took);

    assign prio_coming = !rst && (prio_next ? prio_waiting_any || start_q_took : grant_prio);

    // Round robin in rounds: each requester once, then a new round. A
    // priority turn masks every request, so the round-robin search stays
    // off the priority choice. The intermediate vectors are kept, so that
    // synthesis leaves the arbiter as a shallow tree.
    (* keep *) wire [14:0]   requesting = active & ~b1_block;
    (* keep *) wire [14:0]   round_req  = active & ~b1_block & ~taken;
    (* keep *) wire [15:0]   round_low  = group_low({1'b0, round_req});
    (* keep *) wire [15:0]   fresh_low  = group_low({1'b0, requesting});
    (* keep *) wire [3:0]    round_any  = group_any({1'b0, round_req});
    (* keep *) wire [3:0]    fresh_any  = group_any({1'b0, requesting});
    (* keep *) wire [14:0]   round_hot  = group_pick15(round_low[14:0], round_any[2:0]);
    (* keep *) wire [14:0]   fresh_hot  = group_pick15(fresh_low[14:0], fresh_any[2:0]);
    wire [1:0]               unused_low_bits = {round_low[15], fresh_low[15]};
    (* keep *) wire          round_left = |round_any;
    (* keep *) wire          rr_any     = |fresh_any;

    // A priority word is never a last word, so the block flags take the
    // round-robin pick alone, one gate after the searches.
    (* keep *) wire [14:0]   rr_pick = round_left ? round_hot : fresh_hot;
    wire [NE-1:0] grant_hot   = {3'd0, prio_sel} | rr_pick;
    wire          grant_valid = rr_any || grant_prio;

    // A stream that starts with a priority turn is marked at once, so that
    // the whole turn counts as its turn in one round. No grant goes to the
    // round robin while a priority turn waits, so the round cannot end in
    // between. Marks are kept apart from the served flags and both clear
    // when a round ends, also when nothing is left to grant. The taken
    // flags are their OR, kept as a register of its own.
    wire [14:0]   prio_mark   = start_q_took ? start_q_hot : 15'd0;
    wire [14:0]   served_next = grant_prio ? served : round_left ? served | round_hot : fresh_hot;
    wire [14:0]   marked_next = ((grant_prio || round_left) ? marked : 15'd0) | prio_mark;

    // b1_hot needs no reset, because it is zero whenever nothing runs
    always @(posedge clk) begin
        if (rst) begin
            served   <= 15'd0;
            marked   <= 15'd0;
            taken    <= 15'd0;
            b1_valid <= 1'b0;
        end else begin
            b1_valid <= grant_valid;
            served   <= served_next;
            marked   <= marked_next;
            taken    <= served_next | marked_next;
        end
        // Block the stream granted on its last word, and every stream while a
        // priority turn runs in the next cycle.
        b1_hot   <= grant_hot;
        b1_block <= (rr_pick & last_next) | {15{prio_coming}};
    end

    // per-entry word counters, applied in the cycle after the grant
    generate
        for (e = 0; e < NE; e = e + 1) begin : entry
            reg [6:0] index, left;
            reg       running, last;

            // next value of the last-word flag
            assign last_next[e] = start_q_hot[e] ? start_q_one : b1_hot[e] ? left == 7'd2 : last;

            always @(posedge clk) begin
                last <= last_next[e];
                if (start_q_hot[e]) begin
                    index <= 7'd0;
                    left  <= start_q_words;
                end else if (b1_hot[e]) begin
                    index <= index + 7'd1;
                    left  <= left - 7'd1;
                end

                if (rst)
                    running <= 1'b0;
                else if (start_q_hot[e])
                    running <= 1'b1;
                else if (b1_hot[e] && last)
                    running <= 1'b0;
            end

            assign active[e]            = running;
            assign word_index[e*7 +: 7] = index;
            assign last_word[e]         = last;
        end
    endgenerate

    // word number and entry of the granted stream
    wire [6:0] b1_word = pick_index(word_index, b1_hot);
    wire       b1_eop  = |(b1_hot & last_word);

    reg        c_valid, c_eop;
    reg  [6:0] c_word;
    reg  [3:0] c_entry;

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= b1_valid;
        c_eop   <= b1_eop;
        c_word  <= b1_word;
        c_entry <= encode16({1'b0, b1_hot});
    end

    // ------------------------------------------------------------------
    // bus pipeline: table read, memory address, data, rewrite

    wire [74:0]   c_table = table_mem[c_entry];
    wire [1:0]    c_src   = c_table[1:0];
    wire [8:0]    c_base  = c_table[10:2];
    wire [NP-1:0] c_mask  = c_table[33:22];

    // release group ports at their last word
    assign release_mask = (c_valid && c_eop) ? c_mask : {NP{1'b0}};

    // bundle: tag, refs, host, rel, arr, ch, hold slot, hold enable, mask,
    // last, eop, sop, word, source slot, source
    localparam P_MASK  = 21;
    localparam P_HOLD  = P_MASK + NP;
    localparam P_CH    = P_HOLD + 7;
    localparam P_ARR   = P_CH + 5;
    localparam P_REL   = P_ARR + 16;
    localparam P_HOST  = P_REL + 1;
    localparam P_REFS  = P_HOST + 1;
    localparam P_TAG   = P_REFS + 4;
    localparam BW      = P_TAG + 7;

    wire [BW-1:0] c_bundle = {c_table[74:64], c_table[63], c_table[62], c_table[61:46],
                              c_table[45:41], c_table[40:35], c_table[34], c_mask,
                              c_eop ? c_table[21:18] : 4'd0, c_eop, c_word == 7'd0,
                              c_word, c_base[5:0], c_src};

    reg           b2_valid, b3_valid, b4_valid;
    reg  [BW-1:0] b2_bundle, b3_bundle, b4_bundle, w_bundle;
    reg  [8:0]    b2_addr;

    // the port count of a copy, in groups of four and then summed
    reg  [8:0]    b3_refs;

    always @(posedge clk) begin
        if (rst) begin
            b2_valid <= 1'b0;
            b3_valid <= 1'b0;
            b4_valid <= 1'b0;
            w_valid  <= 1'b0;
        end else begin
            b2_valid <= c_valid;
            b3_valid <= b2_valid;
            b4_valid <= b3_valid;
            w_valid  <= b4_valid;
        end
        b2_bundle <= c_bundle;
        b2_addr   <= c_base + {2'd0, c_word};
        b3_bundle <= b2_bundle;
        b3_refs   <= {count4(b2_bundle[P_MASK + 8 +: 4]), count4(b2_bundle[P_MASK + 4 +: 4]), count4(b2_bundle[P_MASK +: 4])};
        b4_bundle <= {b3_bundle[BW-1:P_REFS+4],
                      {1'b0, b3_refs[2:0]} + {1'b0, b3_refs[5:3]} + {1'b0, b3_refs[8:6]}, b3_bundle[P_REFS-1:0]};
        w_bundle  <= b4_bundle;
    end

    // memory reads
    wire [1:0]   b2_src  = b2_bundle[1:0];
    wire [5:0]   b2_slot = b2_bundle[7:2];
    wire [6:0]   b2_word = b2_bundle[14:8];
    wire [127:0] hold_rd_data;

    assign fa_rd_en   = b2_valid && b2_src == `SRC_FEED_A;
    assign fa_rd_addr = b2_addr;
    assign fb_rd_en   = b2_valid && b2_src == `SRC_FEED_B;
    assign fb_rd_addr = b2_addr;

    // output ports, read in B2 through the block RAM output register
    // The write reaches this copy a cycle late, and a read in the cycle that
    // it lands takes the written word from a bypass. Every read therefore
    // sees the writes before its address, as the distributed RAM read did.
    wire [4:0]   b2_ch = b2_bundle[P_CH +: 5];
    wire [31:0]  port_word;
    reg          port_write, port_hit, port_hit_q;
    reg  [4:0]   port_write_ch;
    reg  [31:0]  port_write_data, port_hit_data, port_hit_data_q;
    reg          b3_port_set, b4_port_set;

    always @(posedge clk) begin
        port_write      <= rb_we && out_hit;
        port_write_ch   <= rb_ch;
        port_write_data <= rb_wdata;
        port_hit        <= port_write && port_write_ch == b2_ch;
        port_hit_data   <= port_write_data;
        port_hit_q      <= port_hit;
        port_hit_data_q <= port_hit_data;
    end

    table_ram #(.WIDTH(32), .OUTREG(1)) out_ports (
        .clk(clk),
        .write(port_write), .write_addr({4'd0, port_write_ch}), .write_data(port_write_data),
        .read(1'b1), .read_addr({4'd0, b2_ch}), .read_data(port_word)
    );

    always @(posedge clk) begin
        b3_port_set <= out_ports_set[b2_ch];
        b4_port_set <= b3_port_set;
    end

    wire [31:0]  b4_port_word = port_hit_q ? port_hit_data_q : port_word;
    wire [31:0]  b4_ports     = b4_port_set ? b4_port_word : 32'd0;

    // Data arrives two cycles after the address. Hold banks give zero when
    // they were not read, so the sources are simply combined.
    wire [1:0]   b4_src = b4_bundle[1:0];
    reg  [127:0] w_data;
    reg  [31:0]  w_ports;
    reg  [15:0]  w_port_sum;

    always @(posedge clk) begin
        w_data     <= (b4_src == `SRC_FEED_A ? fa_rd_data : 128'd0) |
                      (b4_src == `SRC_FEED_B ? fb_rd_data : 128'd0) | hold_rd_data;
        w_ports    <= b4_ports;
        w_port_sum <= oc_add(b4_ports[15:0], b4_ports[31:16]);
    end

    // W stage fields
    wire [1:0]    w_src   = w_bundle[1:0];
    wire [6:0]    w_word  = w_bundle[14:8];
    wire          w_sop   = w_bundle[15];
    wire [3:0]    w_last  = w_bundle[20:17];
    wire [NP-1:0] w_mask  = w_bundle[P_MASK +: NP];
    wire [4:0]    w_ch    = w_bundle[P_CH +: 5];
    wire [15:0]   w_arr   = w_bundle[P_ARR +: 16];
    wire          w_rel   = w_bundle[P_REL];
    wire          w_host  = w_bundle[P_HOST];
    wire [3:0]    w_refs  = w_bundle[P_REFS +: 4];
    wire [6:0]    w_tag   = w_bundle[P_TAG +: 7];

    always @(*) begin
        w_eop       = w_bundle[16];
        w_hold_en   = w_bundle[P_HOLD];
        w_hold_slot = w_bundle[P_HOLD + 1 +: 3];
    end

    // Decode the bank of each hold buffer access a cycle ahead, because the
    // enables reach blocks all over the die.
    reg [5:0] w_bank, b2_bank;
    wire [2:0] b4_hold_bank = b4_bundle[P_HOLD + 4 +: 3];
    wire [2:0] c_hold_bank  = c_base[5:3];

    always @(posedge clk) begin
        w_bank  <= (!rst && b4_valid && b4_bundle[P_HOLD]) ? 6'd1 << b4_hold_bank : 6'd0;
        b2_bank <= (!rst && c_valid && c_src == `SRC_HOLD) ? 6'd1 << c_hold_bank : 6'd0;
    end

    hold_buffer holds (
        .clk(clk),
        .wr_bank(w_bank), .wr_slot(w_hold_slot), .wr_word(w_word), .wr_data(w_data),
        .rd_bank(b2_bank), .rd_slot(b2_slot[2:0]), .rd_word(b2_word), .rd_data(hold_rd_data)
    );

    // ------------------------------------------------------------------
    // finished copies: reference counts and frees

    // Read the counts of the slot a cycle ahead, with the writes of the
    // current cycle forwarded.
    reg  [5:0] b4_ref_slot;
    reg        b4_slot_end, b4_fill_end;
    wire       w_slot_done = w_valid && w_eop && w_src == `SRC_HOLD;
    reg  [5:0] w_ref_slot;
    reg  [47:0] w_ref_hot;

    // the slot of the W stage, registered and decoded from the B4 stage
    always @(posedge clk) begin
        w_ref_slot <= b4_ref_slot;
        w_ref_hot  <= 48'd1 << b4_ref_slot;
    end
    reg  [3:0] w_done, w_added;
    wire [3:0] w_done_next = w_done + w_refs;

    // Decide the forwarding a cycle early from the b3 slot. Compared with
    // the write address in the same cycle, synthesis takes the pair for a
    // transparent read port and moves the read into the W stage.
    wire [5:0] b3_ref_slot = b3_bundle[P_HOLD] ? b3_bundle[P_HOLD + 1 +: 6] : b3_bundle[7:2];
    reg        done_forward, added_forward;

    // The slot of the B4 stage and its two end flags are registered from
    // the B3 stage, because the compares below reach far from the bundle.
    always @(posedge clk) begin
        b4_ref_slot <= b3_ref_slot;
        b4_slot_end <= !rst && b3_valid && b3_bundle[16] && b3_bundle[1:0] == `SRC_HOLD;
        b4_fill_end <= !rst && b3_valid && b3_bundle[16] && b3_bundle[P_HOLD];
    end

    always @(posedge clk) begin
        done_forward  <= !rst && b4_slot_end && b4_ref_slot == b3_ref_slot;
        added_forward <= !rst && a_valid && a_slot == b3_ref_slot;
    end

    always @(posedge clk) begin
        w_done  <= done_forward ? w_done_next : refs_done[b4_ref_slot];
        w_added <= added_forward ? a2_added : refs_added[b4_ref_slot];
        if (w_slot_done)
            refs_done[w_ref_slot] <= w_done_next;
    end

    // Look up the hold state and the done count of a dispatched slot a cycle
    // ahead, with the changes of that cycle applied, and decode the slot.
    always @(posedge clk) begin
        a2_hold_busy  <= (|(hold_busy_dispatch & a_hot) && !a_hold_clear) || a_hold_set_tracker || a_hold_set_lag;
        a2_hold_clear <= !rst && b4_fill_end && b4_bundle[P_HOLD + 1 +: 6] == a_slot;
        a2_done       <= a_done_forward ? w_done_next : refs_done[a_slot];
        a2_hot        <= a_hot;
    end

    // As with the done count of the W stage, the forwarding is decided a
    // cycle early, to keep synthesis from moving the read behind a2_slot.
    // The changes to hold_busy in the A cycle are matched a cycle early too.
    always @(posedge clk) begin
        a_done_forward <= !rst && b4_slot_end && b4_ref_slot == d_slot;
        a_hold_clear   <= !rst && b4_fill_end && b4_bundle[P_HOLD + 1 +: 6] == d_slot;
        a_hold_set_tracker <= !rst && hold_valid && hold_slot == d_slot;
        a_hold_set_lag     <= !rst && a_hold && a_slot == d_slot;
    end

    // decide the free here and apply it a cycle later
    reg        x_free_valid;
    reg [47:0] x_free_hot, w_hold_hot, b4_hold_hot;
    reg        w_hold_dispatched;

    // decode the hold slot of the W stage a cycle ahead
    always @(posedge clk)
        w_hold_hot <= 48'd1 << b4_bundle[P_HOLD + 1 +: 6];

    // Whether the slot whose hold copy ends in W was dispatched, found a
    // cycle early with the dispatch of that cycle added. A slot is never
    // freed while its hold copy runs, so no clear needs to be applied.
    always @(posedge clk) begin
        b4_hold_hot       <= 48'd1 << b3_bundle[P_HOLD + 1 +: 6];
        w_hold_dispatched <= |(dispatched & b4_hold_hot) ||
                             (a2_valid && a2_slot == b4_bundle[P_HOLD + 1 +: 6]);
    end

    always @(posedge clk) begin
        x_free_valid <= !rst && ((w_slot_done && w_done_next == w_added) ||
                                 (w_hold_done && w_hold_dispatched && w_done == w_added));
        x_free_hot   <= w_ref_hot;
    end

    // The pick is registered as a one-hot and encoded a cycle later.
    reg         free_out_valid, free_pick_valid;
    reg  [5:0]  free_out_slot;
    reg  [47:0] free_pick;
    // The slot to free is the lowest pending one in a group of eight, and
    // the group is the lowest with a pending slot a cycle ago. A group that
    // has emptied since gives no pick for a cycle, which only delays the
    // free, and the search needs no carry chain.
    reg  [5:0]  free_group;
    wire [5:0]  free_group_any;
    wire [47:0] free_first;
    genvar      g;

    generate
        for (g = 0; g < 6; g = g + 1) begin : free_search
            wire [7:0] pending = free_pending[8*g +: 8];

            assign free_group_any[g]    = |pending;
            assign free_first[8*g +: 8] = (pending & ~{pending[6:0], 1'b0} & ~{pending[5:0], 2'b0} &
                                           ~{pending[4:0], 3'b0} & ~{pending[3:0], 4'b0} & ~{pending[2:0], 5'b0} &
                                           ~{pending[1:0], 6'b0} & ~{pending[0], 7'b0}) & {8{free_group[g]}};
        end
    endgenerate

    // The dispatch stage looks up its own copy of the hold flags, placed
    // beside it.
    wire [47:0] hold_begin     = (h0_valid ? (48'd1 << h0_slot) : 48'd0) |
                                 ((a2_valid && a2_got_slot) ? (48'd1 << a2_slot) : 48'd0);
    wire [47:0] hold_busy_next = rst ? 48'd0 :
                                 (hold_busy & ~(w_hold_done ? w_hold_hot : 48'd0)) | hold_begin;

    always @(posedge clk)
        hold_busy <= hold_busy_next;

    pipe_reg #(.WIDTH(48)) hold_busy_for_dispatch (.clk(clk), .rst(1'b0), .d(hold_busy_next), .q(hold_busy_dispatch));

    // Mark a held frame aged at the second epoch of 2^14 cycles after its
    // hold began. Only a marked frame can have waited 2^16 cycles, where its
    // 16-bit arrival time wraps.
    reg  [13:0] epoch_timer;
    reg         epoch;
    reg  [47:0] slot_seen, slot_aged;

    always @(posedge clk) begin
        if (rst) begin
            epoch_timer <= 14'd0;
            epoch       <= 1'b0;
            slot_seen   <= 48'd0;
            slot_aged   <= 48'd0;
        end else begin
            epoch_timer <= epoch_timer + 14'd1;
            epoch       <= &epoch_timer;
            slot_seen   <= (slot_seen | {48{epoch}}) & ~hold_begin;
            slot_aged   <= (slot_aged | (slot_seen & {48{epoch}})) & ~hold_begin;
        end
    end

    // look up the mark of the copy source in two steps
    wire [63:0] aged_padded = {16'd0, slot_aged};
    reg  [7:0]  b3_aged_group;
    reg         b4_aged, w_aged;

    always @(posedge clk) begin
        b3_aged_group <= aged_padded[{b2_slot[5:3], 3'd0} +: 8];
        b4_aged       <= b3_bundle[1:0] == `SRC_HOLD && b3_aged_group[b3_bundle[4:2]];
        w_aged        <= b4_aged;
    end

    always @(posedge clk) begin
        if (rst) begin
            dispatched     <= 48'd0;
            free_pending   <= 48'd0;
            free_group     <= 6'd0;
            free_out_valid  <= 1'b0;
            free_pick_valid <= 1'b0;
        end else begin
            dispatched <= (dispatched & ~free_first) | (a2_valid ? a2_hot : 48'd0);

            free_pending <= (free_pending & ~free_first) | (a2_free ? a2_hot : 48'd0) |
                            (x_free_valid ? x_free_hot : 48'd0);
            free_group   <= lowest6(free_group_any);

            free_pick_valid <= |(free_group_any & free_group);
            free_out_valid  <= free_pick_valid;
        end
        free_pick     <= free_first;
        free_out_slot <= encode48(free_pick);
    end

    assign slot_free_valid = free_out_valid;
    assign slot_free_id    = free_out_slot;

    // feed buffer frees: decisions and host drops, then finished copies
    wire       free_x_empty, free_y_empty, free_x_full, free_y_full;
    wire [7:0] free_x_head, free_y_head;
    reg        host_drop_q;
    reg  [7:0] host_drop_tag;
    wire       free_x_push   = a_free_feed || host_drop_q || dq_push;
    wire [7:0] free_x_data   = a_free_feed ? {a_fh[27], a_fh[26:20]} : host_drop_q ? host_drop_tag : dq_tag;
    wire       free_y_push   = w_valid && w_eop && w_src != `SRC_HOLD;
    wire       free_x_pop    = !free_x_empty;
    wire       free_y_pop    = !free_y_empty && (free_x_empty || free_y_head[7] != free_x_head[7]);

    // A host drop at the start is decided only in a cycle without a feed
    // frame decision, so it never meets a dispatch free in the FIFO. A drop at
    // arrival waits for a cycle without a feed dispatch or a start drop,
    // judged from registers only to keep it off the accounting path.
    assign dq_push = dq_valid && !(a_disp && !a_src_slot) && !host_drop_q;
    wire   host_drop_any = host_drop_q || dq_push;
    wire   host_drop_feed = host_drop_q ? host_drop_tag[7] : dq_tag[7];

    always @(posedge clk) begin
        host_drop_q   <= !rst && host_act && host_drop_q2;
        host_drop_tag <= {hb_fh[27], hb_fh[26:20]};
    end

    // The push is registered once, because its terms come from the
    // dispatch accounting. The frees still go out in the order decided.
    reg       free_x_in;
    reg [7:0] free_x_in_data;

    always @(posedge clk) begin
        free_x_in      <= !rst && free_x_push;
        free_x_in_data <= free_x_data;
    end

    repl_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) free_x (
        .clk(clk), .rst(rst), .push(free_x_in), .push_data(free_x_in_data),
        .pop(free_x_pop), .head(free_x_head), .empty(free_x_empty), .full(free_x_full),
        .nearly_full()
    );

    repl_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) free_y (
        .clk(clk), .rst(rst), .push(free_y_push), .push_data({w_src[0], w_tag}),
        .pop(free_y_pop), .head(free_y_head), .empty(free_y_empty), .full(free_y_full),
        .nearly_full()
    );

    reg       fa_free_q, fb_free_q;
    reg [6:0] fa_tag_q, fb_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            fa_free_q <= 1'b0;
            fb_free_q <= 1'b0;
        end else begin
            fa_free_q <= (free_x_pop && !free_x_head[7]) || (free_y_pop && !free_y_head[7]);
            fb_free_q <= (free_x_pop && free_x_head[7]) || (free_y_pop && free_y_head[7]);
        end
        fa_tag_q <= (free_x_pop && !free_x_head[7]) ? free_x_head[6:0] : free_y_head[6:0];
        fb_tag_q <= (free_x_pop && free_x_head[7]) ? free_x_head[6:0] : free_y_head[6:0];
    end

    assign fa_free_valid = fa_free_q;
    assign fa_free_tag   = fa_tag_q;
    assign fb_free_valid = fb_free_q;
    assign fb_free_tag   = fb_tag_q;

    // ------------------------------------------------------------------
    // UDP port rewrite and checksum update

    wire [15:0] old_src = {w_data[23:16], w_data[31:24]};
    wire [15:0] old_dst = {w_data[39:32], w_data[47:40]};
    wire [15:0] old_sum = {w_data[71:64], w_data[79:72]};
    wire        w_rewrite = w_word == 7'd2 && |w_mask;
    wire [9:0]  w_meta = w_sop ? {2'd0, w_src == `SRC_FEED_B, w_host, w_rel, w_ch} :
                         w_word == 7'd1 ? w_arr[9:0] :
                         w_word == 7'd2 ? {3'd0, w_aged, w_arr[15:10]} : 10'd0;

    reg           r1_valid, r2_valid;
    reg  [127:0]  r1_data, r2_data;
    reg  [15:0]   r1_a, r1_b, r2_sum;
    reg  [31:0]   r1_ports, r2_ports;
    reg           r1_zero, r2_zero, r1_rewrite, r2_rewrite;
    reg  [15:0]   r1_head, r2_head;
    reg  [NP-1:0] r1_mask, r2_mask;
    reg           r1_host, r2_host;

    always @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            r1_valid <= w_valid && (|w_mask || w_host);
            r2_valid <= r1_valid;
        end
        r1_data    <= w_data;
        r1_a       <= oc_add(~old_sum, ~old_src);
        r1_b       <= oc_add(~old_dst, w_port_sum);
        r1_zero    <= old_sum == 16'd0;
        r1_ports   <= w_ports;
        r1_rewrite <= w_rewrite;
        r1_head    <= {w_meta, w_last, w_eop, w_sop};
        r1_mask    <= w_mask;
        r1_host    <= w_host;

        r2_data    <= r1_data;
        r2_sum     <= oc_add(r1_a, r1_b);
        r2_zero    <= r1_zero;
        r2_ports   <= r1_ports;
        r2_rewrite <= r1_rewrite;
        r2_head    <= r1_head;
        r2_mask    <= r1_mask;
        r2_host    <= r1_host;
    end

    // A computed zero is sent as 0xFFFF, and a zero checksum means none.
    wire [15:0]  new_sum  = r2_zero ? 16'd0 : (~r2_sum == 16'd0) ? 16'hFFFF : ~r2_sum;
    reg  [127:0] out_data;

    always @(*) begin
        out_data = r2_data;
        if (r2_rewrite) begin
            out_data[23:16] = r2_ports[15:8];
            out_data[31:24] = r2_ports[7:0];
            out_data[39:32] = r2_ports[31:24];
            out_data[47:40] = r2_ports[23:16];
            out_data[71:64] = new_sum[15:8];
            out_data[79:72] = new_sum[7:0];
        end
    end

    reg [NP-1:0]    eg_we_q;
    reg             hr_we_q;
    reg [`EW_W-1:0] out_word;

    always @(posedge clk) begin
        if (rst) begin
            eg_we_q       <= {NP{1'b0}};
            hr_we_q       <= 1'b0;
            host_inflight <= 11'd0;
            host_written  <= {FREE_DELAY{1'b0}};
        end else begin
            eg_we_q       <= r2_valid ? r2_mask : {NP{1'b0}};
            hr_we_q       <= r2_valid && r2_host;
            host_inflight <= host_inflight + (start_q_hot[HOST_ENTRY] ? {4'd0, start_q_words} : 11'd0)
                                           - {10'd0, host_written[FREE_DELAY-1]};
            host_written  <= {host_written[FREE_DELAY-2:0], hr_we_q};
        end
        out_word      <= {r2_head[15:6], r2_head[5:2], r2_head[1], r2_head[0], out_data};
        hr_free_q     <= hr_free;
        host_online_q <= hr_online;
        host_room     <= {1'b0, hr_free_q} - {1'b0, host_inflight};
    end

    // delay writes until eg_free shows them
    generate
        for (p = 0; p < NP; p = p + 1) begin : port_written
            always @(posedge clk)
                if (rst)
                    written[p*FREE_DELAY +: FREE_DELAY] <= {FREE_DELAY{1'b0}};
                else
                    written[p*FREE_DELAY +: FREE_DELAY] <= {written[p*FREE_DELAY +: FREE_DELAY-1], eg_we_q[p]};
        end
    endgenerate

    assign eg_we   = eg_we_q;
    assign eg_word = out_word;
    assign hr_we   = hr_we_q;
    assign hr_word = out_word;

    // ------------------------------------------------------------------
    // statistics

    // A dispatch records its starts and drops with its accounting, and a
    // queued start a cycle after its commit.
    reg  [NP-1:0] rec_start_mask;
    reg           rec_start_any;
    reg           rec_start_rel;
    wire          a_valid_any = a_any_direct;
    reg  [10:0]   rec_start_len;
    wire [10:0]   q5_length = {q5_info[32:26] - 7'd1, q5_info[25:22]} + (q5_info[25:22] == 4'd0 ? 11'd16 : 11'd0);

    always @(posedge clk) begin
        rec_start_mask <= queue_pop;
        rec_start_any  <= q_act;
        rec_start_rel  <= q5_info[0];
        rec_start_len  <= q5_length;
    end

    // record: host feed, host drop, slot drops, lag drops, length, released,
    // through a slot, copied ports
    // The flags stand for the OR of each vector. Slot drops are the wanted
    // ports of a frame that neither came from a slot nor kept one. The push
    // condition is registered below.
    wire [50:0] rec_data = {host_drop_feed, host_drop_any, a_slot_drop, a_lag_drop,
                            a_valid_any ? a_fh[10:0] : rec_start_len,
                            a_valid_any ? a_rel : rec_start_rel,
                            a_valid_any ? a_src_slot : 1'b1,
                            a_direct | rec_start_mask};

    // Records wait in three block RAMs, because a release burst can queue
    // many. The head comes from their output registers.
    reg  [9:0]  rec_wr, rec_rd;
    reg  [50:0] rec_head;
    reg         rec_loading, rec_reading, rec_reading2;
    wire        rec_empty = rec_wr == rec_rd;
    // The room flag is registered from pointers a cycle old and keeps two
    // entries spare, because the write enable reaches three block RAMs. A
    // record that finds no room is lost, and the loss goes to the
    // statistics unit's lost count.
    reg         rec_room;
    wire        rec_full  = !rec_room;
    reg         rec_lost_q;

    always @(posedge clk)
        rec_room <= !rst && rec_wr - rec_rd < 10'd510;

    assign rec_lost = rec_lost_q;

    // The serializer sends the copied ports, their kind, the released
    // ports, the lag drops, the slot drops and then the host drop. Phases
    // without a port are skipped, so a record takes one cycle per count
    // that the statistics unit takes, and at least four cycles.
    reg  [5:0]    x_phase, x_left;
    reg  [NP-1:0] x_work, x_ports, x_lag, x_slot;
    reg           x_single, x_ports_single, x_lag_single, x_slot_single, x_final;
    reg           x_host_feed, x_through_slot;
    reg  [10:0]   x_len;
    reg           x_busy;
    wire          work_last;
    wire          x_step  = x_busy && st_ready;
    wire          x_done  = x_step && x_final;

    // Hold the next record beside the serializer and fetch the one after it
    // while the serializer works.
    reg           next_valid;
    reg  [50:0]   next_head;
    reg  [5:0]    next_flags;
    wire          x_take  = next_valid && (!x_busy || x_done);
    wire          rec_pop = !rec_reading && !rec_reading2 && !rec_loading && !rec_empty && (!next_valid || x_take);

    // Register the record before the block RAM address and data, its push
    // as three terms.
    reg  [2:0]  rec_push_terms;
    reg  [50:0] rec_data_q;
    wire        rec_push_q = |rec_push_terms;

    always @(posedge clk) begin
        rec_push_terms <= rst ? 3'd0 : {rec_start_any || a_any_direct || host_drop_any, |a_lag_drop,
                                        a_any_want && !a_src_slot && !a_hold};
        rec_data_q     <= rec_data;
    end

    wire [53:0] rec_write = {3'd0, rec_data_q};
    wire [53:0] rec_read;
    wire [2:0]  unused_rec_bits = rec_read[53:51];
    genvar r;

    generate
        for (r = 0; r < 3; r = r + 1) begin : rec_block
            ram_1024x18 ram (
                .clk(clk),
                .write(rec_push_q && !rec_full), .write_addr({1'b0, rec_wr[8:0]}),
                .write_data(rec_write[18*r +: 18]),
                .read_addr({1'b0, rec_rd[8:0]}), .read_data(rec_read[18*r +: 18])
            );
        end
    endgenerate

    // Take the head beside the serializer, with the flags of its three port
    // vectors: any port, and at most one port.
    reg  [5:0]  rec_flags;

    always @(posedge clk) begin
        rec_head  <= rec_read[50:0];
        rec_flags <= {one_or_none12(rec_read[48:37]), one_or_none12(rec_read[36:25]), one_or_none12(rec_read[11:0]),
                      |rec_read[48:37], |rec_read[36:25], |rec_read[11:0]};
    end

    always @(posedge clk) begin
        if (rst) begin
            rec_wr      <= 10'd0;
            rec_rd      <= 10'd0;
            rec_reading  <= 1'b0;
            rec_reading2 <= 1'b0;
            rec_loading  <= 1'b0;
            rec_lost_q   <= 1'b0;
        end else begin
            if (rec_push_q && !rec_full)
                rec_wr <= rec_wr + 10'd1;
            rec_lost_q <= rec_push_q && rec_full;
            if (rec_pop)
                rec_rd <= rec_rd + 10'd1;
            rec_reading  <= rec_pop;
            rec_reading2 <= rec_reading;
            rec_loading  <= rec_reading2;
        end
    end

    always @(posedge clk) begin
        next_valid <= !rst && (rec_loading || (next_valid && !x_take));
        if (rec_loading) begin
            next_head  <= rec_head;
            next_flags <= rec_flags;
        end
    end

    reg                 st_valid_q;
    reg [`ST_W-1:0]     st_id_q;
    reg [`ST_AMT_W-1:0] st_amount_q;

    // phases: copy, kind, released, lag drop, slot drop, host drop
    wire [NP-1:0] load_ports = next_head[11:0];
    wire [NP-1:0] load_lag   = next_head[36:25];
    wire [NP-1:0] load_slot  = next_head[48:37];
    wire          any_ports  = next_flags[0];
    wire          any_lag    = next_flags[1];
    wire [5:0]    load_flags = {next_head[49], next_flags[2], any_lag, next_head[13] && any_ports, any_ports, any_ports};
    wire [5:0]    load_phase = lowest6(load_flags);
    wire [NP-1:0] load_work  = any_ports ? load_ports : any_lag ? load_lag : load_slot;
    wire          ports_single = next_flags[3];
    wire          lag_single   = next_flags[4];
    wire          slot_single  = next_flags[5];
    wire          load_single  = any_ports ? ports_single : any_lag ? lag_single : slot_single;

    // Drop the lowest port, or move to the next phase after the last one.
    // Whether the work vector has one port left, and whether the record
    // has one event left, are kept in registers.
    wire [NP-1:0] work_rest  = x_work & (x_work - 1'b1);
    assign        work_last  = x_phase[5] || x_single;
    wire [5:0]    next_phase = lowest6(x_left);
    wire [NP-1:0] next_work  = ({NP{|next_phase[2:0]}} & x_ports) | ({NP{next_phase[3]}} & x_lag) |
                               ({NP{next_phase[4]}} & x_slot);
    wire          next_single = !(|next_phase[2:0] && !x_ports_single) && !(next_phase[3] && !x_lag_single) &&
                                !(next_phase[4] && !x_slot_single);
    wire [3:0]    work_port  = lowest_index12(x_work);

    always @(posedge clk) begin
        if (rst) begin
            x_phase    <= 6'd0;
            x_busy     <= 1'b0;
            x_final    <= 1'b0;
            st_valid_q <= 1'b0;
        end else begin
            st_valid_q <= x_step;
            if (x_take) begin
                x_phase        <= load_phase;
                x_busy         <= |load_flags;
                x_left         <= load_flags & ~load_phase;
                x_work         <= load_work;
                x_single       <= load_single;
                x_final        <= load_single && (load_flags & ~load_phase) == 6'd0;
                x_ports_single <= ports_single;
                x_lag_single   <= lag_single;
                x_slot_single  <= slot_single;
                x_ports        <= load_ports;
                x_lag          <= load_lag;
                x_slot         <= load_slot;
                x_through_slot <= next_head[12];
                x_len          <= next_head[24:14];
                x_host_feed    <= next_head[50];
            end else if (x_step && work_last) begin
                x_phase  <= next_phase;
                x_busy   <= |x_left;
                x_left   <= x_left & ~next_phase;
                x_work   <= next_work;
                x_single <= next_single;
                x_final  <= next_single && (x_left & ~next_phase) == 6'd0;
            end else if (x_step) begin
                x_work   <= work_rest;
                x_single <= two_or_none12(x_work);
                x_final  <= two_or_none12(x_work) && x_left == 6'd0;
            end
        end

        st_amount_q <= x_phase[0] ? {5'd0, x_len} : 16'd0;
        if (x_phase[0])
            st_id_q <= {`ST_GRP_PORT, 1'b0, work_port, 4'd0};
        else if (x_phase[1])
            st_id_q <= {`ST_GRP_PORT, 1'b0, work_port, x_through_slot ? 4'd5 : 4'd4};
        else if (x_phase[2])
            st_id_q <= {`ST_GRP_PORT, 1'b0, work_port, 4'd3};
        else if (x_phase[3])
            st_id_q <= {`ST_GRP_PORT, 1'b0, work_port, 4'd1};
        else if (x_phase[4])
            st_id_q <= {`ST_GRP_PORT, 1'b0, work_port, 4'd2};
        else
            st_id_q <= {`ST_GRP_FEED, 4'd0, x_host_feed, 4'd6};
    end

    assign st_valid  = st_valid_q;
    assign st_id     = st_id_q;
    assign st_amount = st_amount_q;

endmodule
