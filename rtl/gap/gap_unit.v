// Gap ranges and request builder
`include "mdf_defs.vh"

module gap_unit (
    input  wire                clk,
    input  wire                rst,
    input  wire [63:0]         tick,
    input  wire [1:0]          feed_up,

    input  wire                gap_valid,
    input  wire [1:0]          gap_op,
    input  wire [4:0]          gap_ch,
    input  wire [63:0]         gap_lo,
    input  wire [63:0]         gap_hi,
    output reg                 gap_room,

    // host frames for a feed transmitter
    input  wire                htx_valid,
    output wire                htx_ready,
    input  wire [`EW_W-1:0]    htx_word,
    input  wire                htx_feed,

    // feed transmit FIFOs, index 0 feed A
    output reg  [1:0]          ftx_we,
    output reg  [`EW_W-1:0]    ftx_word,
    input  wire [19:0]         ftx_free,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,
    output reg                 st_lost,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    localparam MAX_CHUNKS = 16;
    localparam MAX_FRAME_WORDS = 10'd96;

    // channel settings, cleared while in reset
    // The core reset lasts far longer than the 128 cycles of the sweep, so
    // every entry reads zero when the reset ends.
    reg  [6:0] clear_count = 7'd0;
    wire [4:0] clear_ch   = clear_count[4:0];
    wire       rb_channel = (rb_addr >= 16'h0100) && (rb_addr < 16'h0500);
    wire [4:0] rb_ch      = rb_addr[9:5] - 5'd8;
    wire [4:0] rb_offset  = rb_addr[4:0];
    wire [4:0] set_ch     = rst ? clear_ch : rb_ch;
    wire       set_any    = rst || (rb_we && rb_channel);
    wire [31:0] set_data  = rst ? 32'd0 : rb_wdata;

    always @(posedge clk)
        clear_count <= rst ? clear_count + 7'd1 : 7'd0;

    reg [31:0] server_ip_mem   [0:31];
    reg [31:0] server_port_mem [0:31];
    reg [31:0] session0_mem    [0:31];
    reg [31:0] session1_mem    [0:31];
    reg [15:0] session2_mem    [0:31];

    always @(posedge clk) begin
        if (set_any && (rst || rb_offset == 5'd13)) server_ip_mem[set_ch]   <= set_data;
        if (set_any && (rst || rb_offset == 5'd14)) server_port_mem[set_ch] <= set_data;
        if (set_any && (rst || rb_offset == 5'd5))  session0_mem[set_ch]    <= set_data;
        if (set_any && (rst || rb_offset == 5'd6))  session1_mem[set_ch]    <= set_data;
        if (set_any && (rst || rb_offset == 5'd7))  session2_mem[set_ch]    <= set_data[15:0];
    end

    // primary feed and local addresses
    reg [31:0] primary;
    reg [47:0] local_mac;
    reg [31:0] local_ip;
    reg [47:0] gateway_mac;

    always @(posedge clk) begin
        if (rst) begin
            primary     <= 32'd0;
            local_mac   <= 48'd0;
            local_ip    <= 32'd0;
            gateway_mac <= 48'd0;
        end else if (rb_we) begin
            if (rb_channel && rb_offset == 5'd0)
                primary[rb_ch] <= rb_wdata[1];
            case (rb_addr)
                16'h0010: local_mac[47:32]   <= rb_wdata[15:0];
                16'h0011: local_mac[31:0]    <= rb_wdata;
                16'h0012: local_ip           <= rb_wdata;
                16'h0013: gateway_mac[47:32] <= rb_wdata[15:0];
                16'h0014: gateway_mac[31:0]  <= rb_wdata;
                default: ;
            endcase
        end
    end

    // register reads from a copy of the readable settings
    // The copy is swept with all four field numbers during the reset. A read
    // never meets a write, because the bus makes one access at a time, so
    // the read port is left free running.
    wire       rb_readable = rb_channel && (rb_offset == 5'd10 || rb_offset == 5'd13 || rb_offset == 5'd14);
    wire [1:0] rb_field    = rb_offset == 5'd10 ? 2'd0 : rb_offset == 5'd13 ? 2'd1 : 2'd2;
    wire [6:0] copy_addr   = rst ? clear_count : {rb_field, rb_ch};

    (* ram_style = "block", no_rw_check *)
    reg  [31:0] readback_mem [0:127];
    reg  [31:0] readback_q;

    always @(posedge clk) begin
        if (rst || (rb_we && rb_readable))
            readback_mem[copy_addr] <= set_data;
        readback_q <= readback_mem[{rb_field, rb_ch}];
    end

    // answer two cycles after the read
    reg  [31:0] read_data;
    reg         read_go, read_ack;

    always @(posedge clk) begin
        read_go   <= !rst && rb_re && rb_readable;
        read_ack  <= !rst && read_go;
        read_data <= (!rst && read_go) ? readback_q : 32'd0;
    end

    assign rb_rdata = read_data;
    assign rb_rack  = read_ack;

    // operation queue
    // The tracker takes no event while gap_room is low. From the count that
    // sets gap_room to the queue write of an event taken on it, 14 events
    // can be taken (the room register, its copy at the tracker, the
    // tracker's open register, six tracker stages, its output register, the
    // copy at the unit, in_op and pend), and one more can wait in pend, so
    // 15 entries are kept free.
    localparam [9:0] OP_DEPTH     = 10'd512;
    localparam [9:0] OP_IN_FLIGHT = 10'd15;

    wire         op_empty;
    wire         op_full;
    wire [134:0] op_head;
    reg          op_pop;
    reg  [9:0]   op_count;

    // merge a fill into the waiting fill that it continues
    // The last operation waits in pend while the unit is busy, so the fills
    // of an advancing channel join into one walk. The comparison is made as
    // the operation enters, against what pend will hold, so that the merge
    // decision starts from registers.
    reg          in_valid;
    reg  [134:0] in_op;
    reg          in_continues;
    reg          pend_valid;
    reg  [134:0] pend;
    reg          unit_waiting;
    wire         merge   = pend_valid && in_valid && in_continues;
    wire         op_push = pend_valid && ((in_valid && !merge) || (!in_valid && unit_waiting));
    wire         gap_fill      = gap_op == `GAP_FILL;
    wire         follows_in    = in_op[134:133] == `GAP_FILL && gap_ch == in_op[132:128] && gap_lo == in_op[63:0];
    wire         follows_pend  = pend[134:133] == `GAP_FILL && gap_ch == pend[132:128] && gap_lo == pend[63:0];

    always @(posedge clk) begin
        in_op        <= {gap_op, gap_ch, gap_lo, gap_hi};
        in_continues <= gap_valid && gap_fill && (in_valid ? follows_in : follows_pend);
        if (rst) begin
            in_valid   <= 1'b0;
            pend_valid <= 1'b0;
        end else begin
            in_valid <= gap_valid;
            if (merge) begin
                pend[63:0] <= in_op[63:0];
            end else if (in_valid) begin
                pend_valid <= 1'b1;
                pend       <= in_op;
            end else if (op_push) begin
                pend_valid <= 1'b0;
            end
        end
    end

    // write the queue from registers a cycle after the push
    // The count below already holds the operation, so the margin is
    // unchanged, and the unit only sees it a cycle later.
    reg          op_write;
    reg  [134:0] op_word;

    always @(posedge clk) begin
        op_write <= !rst && op_push;
        op_word  <= pend;
    end

    sync_fifo #(.WIDTH(135), .DEPTH_LOG2(9), .BLOCK_RAM(1)) op_queue (
        .clk(clk), .rst(rst),
        .w_en(op_write), .w_data(op_word), .w_full(op_full),
        .r_en(op_pop), .r_data(op_head), .r_empty(op_empty)
    );

    // count the queue for the tracker
    always @(posedge clk) begin
        if (rst) begin
            op_count <= 10'd0;
            gap_room <= 1'b0;
        end else begin
            if (op_push && !op_pop)
                op_count <= op_count + 10'd1;
            else if (op_pop && !op_push)
                op_count <= op_count - 10'd1;
            gap_room <= op_count <= OP_DEPTH - OP_IN_FLIGHT;
        end
    end

    wire [1:0]  head_op = op_head[134:133];
    wire [4:0]  head_ch = op_head[132:128];
    wire [63:0] head_lo = op_head[127:64];
    wire [63:0] head_hi = op_head[63:0];

    // request jobs
    reg          job_push;
    reg  [4:0]   job_ch;
    reg  [63:0]  job_lo;
    reg  [63:0]  job_hi;
    wire         job_full;
    wire         job_empty;
    wire [132:0] job_head;
    reg          job_pop;

    sync_fifo #(.WIDTH(133), .DEPTH_LOG2(4)) job_queue (
        .clk(clk), .rst(rst),
        .w_en(job_push), .w_data({job_ch, job_lo, job_hi}), .w_full(job_full),
        .r_en(job_pop), .r_data(job_head), .r_empty(job_empty)
    );

    // range engine state
    localparam S_IDLE = 4'd0, S_START = 4'd1, S_LOAD = 4'd2, S_CLOSE = 4'd3, S_WALK_INIT = 4'd4,
               S_WALK = 4'd5, S_END = 4'd6, S_MASK = 4'd7, S_SCAN_LOOK = 4'd8, S_SCAN_WAIT = 4'd9,
               S_SCAN_LOAD = 4'd10, S_SCAN_RETRY = 4'd11, S_SCAN_COMPARE = 4'd12, S_SCAN = 4'd13;

    reg [3:0]   state;
    reg [1:0]   cur_op;
    reg [4:0]   cur_ch;
    reg [63:0]  cur_lo;
    reg [63:0]  cur_hi;
    reg [8:0]   scan;
    reg         range_lost;
    reg         deferred;
    wire [2:0]  cur_bank = cur_ch[4:2];
    wire [1:0]  cur_sub  = cur_ch[1:0];

    // channel masks and bank masks of used entries, cleared while in reset
    reg  [63:0] used_mem [0:7];
    reg  [2:0]  used_bank;
    reg  [63:0] used_q;
    reg         mask_we;
    reg  [63:0] chan_mask;
    reg  [63:0] chan_old;

    always @(posedge clk) begin
        if (rst)
            used_mem[clear_ch[2:0]] <= 64'd0;
        else if (mask_we)
            used_mem[cur_bank] <= (used_q & ~chan_old) | chan_mask;
        used_q <= used_mem[used_bank];
    end

    // The channel masks are read in S_START only and written in the cycle
    // after S_MASK or in reset, so a read never meets a write. The block
    // output goes straight into chan_old, and the walk takes the mask from
    // there.
    (* ram_style = "block", no_rw_check *)
    reg  [63:0] chan_mem [0:31];
    reg  [63:0] chan_q;

    always @(posedge clk) begin
        if (rst)
            chan_mem[clear_ch] <= 64'd0;
        else if (mask_we)
            chan_mem[cur_ch] <= chan_mask;
        if (state == S_START)
            chan_q <= chan_mem[cur_ch];
    end

    // range and due-time entries, 64 to a bank
    // Every write takes its data from the union registers, which a fill sets
    // to the values its cuts write, so the fields have separate enables and
    // no write data multiplexer. The low word also keeps the entry's channel
    // within the bank for the scan, and the due word the mark of a first
    // request not yet sent.
    // No read that meets a write of its own entry is used. A walk reads each
    // entry once, before it acts on it, and the scan reads only after the
    // write of the step before has landed. The collision logic that yosys
    // would add in front of entry_lo and entry_hi is therefore left out.
    (* no_rw_check *) reg [65:0] lo_mem  [0:511];
    (* no_rw_check *) reg [63:0] hi_mem  [0:511];
    (* no_rw_check *) reg [32:0] due_mem [0:511];

    reg  [8:0]   rd_addr;
    reg  [8:0]   wr_addr;
    reg          lo_we;
    reg          hi_we;
    reg          due_we;
    reg  [63:0]  union_lo;
    reg  [63:0]  union_hi;
    reg  [31:0]  union_due;
    reg          union_deferred;
    reg  [129:0] mem_rdata;
    reg  [32:0]  due_rdata;

    always @(posedge clk) begin
        if (lo_we)
            lo_mem[wr_addr] <= {cur_sub, union_lo};
        if (hi_we)
            hi_mem[wr_addr] <= union_hi;
        if (due_we)
            due_mem[wr_addr] <= {union_deferred, union_due};
        mem_rdata <= {lo_mem[rd_addr], hi_mem[rd_addr]};
        due_rdata <= due_mem[rd_addr];
    end

    // lowest set bit of eight
    function [2:0] lowest8(input [7:0] bits);
        integer i;
        begin
            lowest8 = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (bits[i])
                    lowest8 = i[2:0];
        end
    endfunction

    // register the block RAM outputs and the comparisons before acting on them
    reg  [63:0] entry_lo;
    reg  [63:0] entry_hi;
    reg  [31:0] entry_due;
    reg         entry_deferred;
    reg  [63:0] act_lo;
    reg  [63:0] act_hi;
    reg  [31:0] act_due;
    reg         act_deferred;
    reg         scan_due;
    reg         hit_front, hit_back, covers_front, covers_back;
    wire        hit = hit_front && hit_back;
    reg         opening;
    wire [31:0] now       = tick[31:0];
    wire [31:0] since_due = now - entry_due;
    wire [31:0] retry_cur;
    wire        retry_scan_set;

    // The due time of a retry is one adder, kept apart so that synthesis
    // does not merge it with the other adders on now and move the walk's
    // selection in front of it.
    (* keep *) wire [31:0] retry_due = now + retry_cur;

    // compare as subtractions, each taking its result from the borrow
    // Synthesis builds a plain comparison of this width as a chain of LUTs
    // with long routes between them, where the borrow of a subtraction stays
    // on the carry chain.
    wire [64:0] span_diff  = {1'b0, cur_lo} - {1'b0, cur_hi};
    wire [65:0] front_diff = {1'b0, entry_lo, 1'b0} - {1'b0, cur_hi, opening};
    wire [65:0] back_diff  = {1'b0, cur_lo, 1'b0} - {1'b0, entry_hi, opening};
    wire [64:0] below_lo   = {1'b0, entry_lo} - {1'b0, cur_lo};
    wire [64:0] above_hi   = {1'b0, cur_hi} - {1'b0, entry_hi};
    reg         nonempty;

    always @(posedge clk) begin
        nonempty       <= span_diff[64];
        entry_lo       <= mem_rdata[127:64];
        entry_hi       <= mem_rdata[63:0];
        entry_due      <= due_rdata[31:0];
        entry_deferred <= due_rdata[32];
        act_lo         <= entry_lo;
        act_hi         <= entry_hi;
        act_due        <= entry_due;
        act_deferred   <= entry_deferred;
        scan_due       <= !since_due[31];
        opening        <= cur_op == `GAP_OPEN;
        covers_front   <= !below_lo[64];
        covers_back    <= !above_hi[64];

        // act on the ranges a fill overlaps, and on those an open overlaps or touches
        // The extra low bit turns each strict comparison into its inclusive
        // form for an open, so one comparator serves both. The two halves are
        // registered apart, because synthesis otherwise chains both carries.
        hit_front <= front_diff[65];
        hit_back  <= back_diff[65];
    end

    // walk of the channel's entries, one issued per cycle
    // The mask is shifted down a group of eight at a time, so an issue looks
    // only at the low group and an empty group costs one cycle. A register
    // per group tells whether it has members left.
    reg  [63:0] walk_bits;
    reg  [7:0]  walk_any;
    reg  [2:0]  walk_group;
    wire [5:0]  pick_entry = {walk_group, lowest8(walk_bits[7:0])};
    integer     g, h;

    // entries in flight from the read address to the action
    reg         issue;
    reg  [2:0]  flight;
    reg  [5:0]  flight_entry [1:4];
    wire        act = flight[2];
    wire [5:0]  act_entry = flight_entry[4];

    // first free entry of the bank, by groups of eight
    wire [63:0] bank_free = ~used_q;
    reg  [23:0] free_low;
    reg  [7:0]  free_any_group;
    reg  [5:0]  free_entry;
    reg         free_any;

    always @(posedge clk) begin
        for (h = 0; h < 8; h = h + 1) begin
            free_low[3*h +: 3] <= lowest8(bank_free[8*h +: 8]);
            free_any_group[h]  <= |bank_free[8*h +: 8];
        end
        free_entry <= {lowest8(free_any_group), free_low[3*lowest8(free_any_group) +: 3]};
        free_any   <= |free_any_group;
    end

    // merge and split results
    reg         split_wait;
    reg  [63:0] split_hi;
    reg         absorbed;
    reg  [5:0]  first_absorbed;
    wire [31:0] due_gap = act_due - union_due;
    reg         set_now;
    reg  [5:0]  set_entry;
    reg  [7:0]  mask_group;
    reg  [7:0]  mask_bit;
    reg         mask_value;

    // scan look-up, ready once the used entries of the scan's bank are read
    // An entry's used bit is registered before the scan acts on it, so the
    // scan passes an unused entry in two cycles.
    reg  [4:0]  scan_ch;
    wire        scan_send = entry_deferred || (scan_due && retry_scan_set);
    reg         scan_ready;
    reg         scan_looked;
    reg         scan_used;

    // deferred marks counted per channel, and the channels with marks
    // A walk reads every range of its channel, so it counts the marks it
    // keeps and writes the count afresh. A close clears the count, and the
    // scan takes one off for each mark it sends. The old count is read in
    // the cycle before each write, the scan's in S_SCAN_COMPARE and an
    // operation's in S_END or S_CLOSE.
    reg  [6:0]  mark_count [0:31];
    reg  [6:0]  count_q;
    reg  [5:0]  marked_channels;
    reg         marks_any;
    reg  [6:0]  walk_marks;
    reg         act_marked;
    reg         act_removes;
    reg         mark_we;
    reg  [4:0]  mark_ch;
    reg  [6:0]  mark_value;
    reg         mark_was_set;
    reg         scan_ahead;
    wire        scan_first = scan_ahead && !job_full;
    wire        mark_set   = mark_value != 7'd0;

    always @(posedge clk) begin
        if (rst)
            mark_count[clear_ch] <= 7'd0;
        else if (mark_we)
            mark_count[mark_ch] <= mark_value;
        count_q <= mark_count[state == S_SCAN_COMPARE ? scan_ch : cur_ch];

        if (rst)
            marked_channels <= 6'd0;
        else if (mark_we && mark_set && !mark_was_set)
            marked_channels <= marked_channels + 6'd1;
        else if (mark_we && !mark_set && mark_was_set)
            marked_channels <= marked_channels - 6'd1;
        marks_any <= !rst && marked_channels != 6'd0;
    end

    // run the scan ahead of queued operations once the request queue is empty
    // It then goes on while a mark is left and the queue has room. While the
    // queue holds requests the transmitters have work, and operations go
    // first.
    always @(posedge clk)
        if (rst || !marks_any || job_full)
            scan_ahead <= 1'b0;
        else if (job_empty)
            scan_ahead <= 1'b1;

    // hold the last operation back while the unit is busy or the scan runs ahead
    // The flag is a cycle old, so that the push starts from registers. A
    // push a cycle early or late only changes which fills merge.
    always @(posedge clk)
        unit_waiting <= !rst && state == S_IDLE && op_empty && !scan_first;

    // take the channel's entries before the walk, then change one entry a cycle
    // The entry comes decoded into its group and bit, so no decoder sits in
    // front of the 64 mask flip-flops.
    integer m;

    always @(posedge clk) begin
        if (state == S_WALK_INIT || state == S_CLOSE)
            chan_mask <= (cur_op == `GAP_CLOSE) ? 64'd0 : chan_old;
        else
            for (m = 0; m < 64; m = m + 1)
                if (mask_group[m / 8] && mask_bit[m % 8])
                    chan_mask[m] <= mask_value;
    end

    always @(posedge clk) begin
        op_pop     <= 1'b0;
        lo_we      <= 1'b0;
        hi_we      <= 1'b0;
        due_we     <= 1'b0;
        job_push   <= 1'b0;
        mask_we    <= 1'b0;
        range_lost <= 1'b0;
        mark_we    <= 1'b0;
        issue      <= 1'b0;
        mask_group <= 8'd0;
        act_marked <= 1'b0;
        flight     <= {flight[1:0], issue};
        flight_entry[2] <= flight_entry[1];
        flight_entry[3] <= flight_entry[2];
        flight_entry[4] <= flight_entry[3];
        if (rst) begin
            state       <= S_IDLE;
            scan        <= 9'd0;
            scan_ready  <= 1'b0;
            scan_looked <= 1'b0;
            flight      <= 3'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    rd_addr <= scan;

                    if (!op_empty && !op_pop && !scan_first) begin
                        op_pop    <= 1'b1;
                        cur_op    <= head_op;
                        cur_ch    <= head_ch;
                        cur_lo    <= head_lo;
                        cur_hi    <= head_hi;
                        used_bank <= head_ch[4:2];
                        state     <= S_START;
                        scan_ready  <= 1'b0;
                        scan_looked <= 1'b0;
                    end else if (!op_pop && !scan_ready) begin
                        used_bank <= scan[8:6];
                        state     <= S_SCAN_LOOK;
                    end else if (!op_pop && !scan_looked) begin
                        scan_used   <= used_q[scan[5:0]];
                        scan_looked <= 1'b1;
                    end else if (!op_pop && scan_used) begin
                        scan_looked <= 1'b0;
                        state       <= S_SCAN_WAIT;
                    end else if (!op_pop) begin
                        scan        <= scan + 9'd1;
                        scan_ready  <= scan[5:0] != 6'd63;
                        scan_looked <= 1'b0;
                    end
                end

                S_START: state <= S_LOAD;

                // take the channel's mask and the bank's free entries, and request an open at once
                // An open that finds the request queue full is kept with the
                // deferred mark, so the unit never waits for the transmitters.
                // A push still in flight is not yet in job_full.
                S_LOAD: begin
                    chan_old  <= chan_q;
                    job_ch    <= cur_ch;
                    job_lo    <= cur_lo;
                    job_hi    <= cur_hi;
                    if (cur_op == `GAP_CLOSE)
                        state <= S_CLOSE;
                    else if (!nonempty)
                        state <= S_IDLE;
                    else
                        state <= S_WALK_INIT;
                    deferred <= job_full || job_push;
                    if (cur_op == `GAP_OPEN && nonempty && !job_full && !job_push)
                        job_push <= 1'b1;
                end

                S_CLOSE: begin
                    mark_value <= 7'd0;
                    state      <= S_MASK;
                end

                S_WALK_INIT: begin
                    walk_bits  <= chan_old;
                    walk_group <= 3'd0;
                    for (g = 0; g < 8; g = g + 1)
                        walk_any[g] <= |chan_old[8*g +: 8];
                    split_wait <= 1'b0;
                    absorbed   <= 1'b0;
                    union_lo   <= (cur_op == `GAP_FILL) ? cur_hi : cur_lo;
                    union_hi   <= (cur_op == `GAP_FILL) ? cur_lo : cur_hi;
                    union_due  <= retry_due;
                    union_deferred <= opening && deferred;
                    walk_marks <= 7'd0;
                    state      <= S_WALK;
                end

                // issue the next entry, and act on the one read four cycles ago
                S_WALK: begin
                    rd_addr         <= {cur_bank, pick_entry};
                    flight_entry[1] <= pick_entry;
                    if (walk_any[0]) begin
                        issue          <= 1'b1;
                        walk_bits[7:0] <= walk_bits[7:0] & (walk_bits[7:0] - 8'd1);
                        walk_any[0]    <= |(walk_bits[7:0] & (walk_bits[7:0] - 8'd1));
                    end else if (walk_any != 8'd0) begin
                        walk_bits  <= walk_bits >> 8;
                        walk_any   <= walk_any >> 1;
                        walk_group <= walk_group + 3'd1;
                    end
                    if (walk_any == 8'd0 && !issue && flight == 3'd0)
                        state <= S_END;
                    set_now   <= (opening && (absorbed || free_any)) || split_wait;
                    set_entry <= absorbed ? first_absorbed : free_entry;

                    // clear the entry of a removed range a cycle after the decision
                    if (act && hit && (opening || (covers_front && covers_back)))
                        mask_group <= 8'd1 << act_entry[5:3];
                    act_removes <= act && hit && (opening || (covers_front && covers_back));
                    mask_bit    <= 8'd1 << act_entry[2:0];
                    mask_value  <= 1'b0;

                    // count the marks kept a cycle after the decision
                    // The walk stays in S_WALK for a cycle after its last
                    // action, so the count is complete by S_END.
                    act_marked <= act && act_deferred;
                    if (act_marked && !act_removes)
                        walk_marks <= walk_marks + 7'd1;

                    // cut the front or the back, or keep the front and write the back at the end
                    // A fill that splits a range hits no other, so the back
                    // is taken from every range a fill hits, which keeps the
                    // cut decision off these registers. A fill writes no due
                    // time before S_END, so its due time and mark go straight
                    // into the union registers.
                    wr_addr <= {cur_bank, act_entry};
                    if (act && hit && !opening) begin
                        split_hi       <= act_hi;
                        union_deferred <= act_deferred;
                    end
                    if (act && hit && (!opening || due_gap[31]))
                        union_due <= act_due;
                    if (act && hit && !opening && !(covers_front && covers_back)) begin
                        if (covers_front) begin
                            lo_we <= 1'b1;
                        end else if (covers_back) begin
                            hi_we <= 1'b1;
                        end else if (free_any) begin
                            hi_we      <= 1'b1;
                            split_wait <= 1'b1;
                        end else begin
                            range_lost <= 1'b1;
                        end
                    end
                    if (act && hit && opening) begin
                        absorbed <= 1'b1;
                        if (!absorbed)
                            first_absorbed <= act_entry;
                        if (!covers_front)
                            union_lo <= act_lo;
                        if (!covers_back)
                            union_hi <= act_hi;
                        if (act_deferred)
                            union_deferred <= 1'b1;
                    end
                end

                // write the merged range or the back of a split
                S_END: begin
                    state      <= S_MASK;
                    mark_value <= walk_marks + {6'd0, set_now && union_deferred};
                    wr_addr <= {cur_bank, set_entry};
                    if (!opening)
                        union_hi <= split_hi;
                    if (set_now)
                        mask_group <= 8'd1 << set_entry[5:3];
                    mask_bit   <= 8'd1 << set_entry[2:0];
                    mask_value <= 1'b1;
                    if (set_now) begin
                        lo_we  <= 1'b1;
                        hi_we  <= 1'b1;
                        due_we <= 1'b1;
                    end
                    if (opening && !set_now)
                        range_lost <= 1'b1;
                end

                S_MASK: begin
                    mask_we      <= 1'b1;
                    mark_we      <= 1'b1;
                    mark_ch      <= cur_ch;
                    mark_was_set <= count_q != 7'd0;
                    state        <= S_IDLE;
                end

                S_SCAN_LOOK: begin
                    scan_ready <= 1'b1;
                    state      <= S_IDLE;
                end

                // read a used entry and retry it if it is due
                S_SCAN_WAIT: state <= S_SCAN_LOAD;

                S_SCAN_LOAD: begin
                    scan_ch <= {scan[8:6], mem_rdata[129:128]};
                    state   <= S_SCAN_RETRY;
                end

                S_SCAN_RETRY:   state <= S_SCAN_COMPARE;
                S_SCAN_COMPARE: state <= S_SCAN;

                S_SCAN: begin
                    state <= S_IDLE;

                    // load the request whether or not the entry is due
                    // A deferred first request is due whatever CH_RETRY holds.
                    wr_addr        <= scan;
                    union_due      <= retry_due;
                    union_deferred <= 1'b0;
                    job_ch         <= scan_ch;
                    job_lo         <= entry_lo;
                    job_hi         <= entry_hi;
                    if (!scan_send || !job_full) begin
                        scan       <= scan + 9'd1;
                        scan_ready <= scan[5:0] != 6'd63;
                    end
                    mark_ch      <= scan_ch;
                    mark_value   <= count_q - 7'd1;
                    mark_was_set <= 1'b1;
                    if (scan_send && !job_full) begin
                        due_we   <= 1'b1;
                        job_push <= 1'b1;
                        mark_we  <= entry_deferred;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // retry intervals of an operation, read in S_START, and of the scan, read
    // in S_SCAN_RETRY, each with a flag for a nonzero interval
    // The word leaves the block RAM output register two cycles after its
    // address, where the distributed RAM gave it a cycle later. A write that
    // would land in the cycle of such a read is held back a cycle, so the
    // zero flag still sees the word before the write, and the interval
    // takes the written word from the held one if it was for the channel
    // read. The hold does not look at the channel, to keep the channel
    // compare off the table's write path. Register writes come many cycles
    // apart, so a held write never meets the next one.
    wire [4:0]  retry_addr = (state == S_SCAN_RETRY) ? scan_ch : cur_ch;
    wire        retry_read = state == S_START || state == S_SCAN_RETRY;
    wire        retry_we   = set_any && (rst || rb_offset == 5'd10);
    wire        retry_hold = retry_we && !rst && retry_read;
    wire [32:0] retry_in   = {set_data != 32'd0, set_data};
    wire [32:0] retry_word;
    reg         retry_held, retry_held_same, retry_held_q;
    reg  [4:0]  retry_held_ch;
    reg  [32:0] retry_held_word;
    reg  [31:0] retry_held_word_q;

    table_ram #(.WIDTH(33), .OUTREG(1)) retry_table (
        .clk(clk),
        .write(retry_held || (retry_we && !retry_hold)),
        .write_addr({4'd0, retry_held ? retry_held_ch : set_ch}),
        .write_data(retry_held ? retry_held_word : retry_in),
        .read(1'b1), .read_addr({4'd0, retry_addr}), .read_data(retry_word)
    );

    always @(posedge clk) begin
        retry_held        <= retry_hold;
        retry_held_same   <= retry_hold && set_ch == retry_addr;
        retry_held_ch     <= set_ch;
        retry_held_word   <= retry_in;
        retry_held_q      <= retry_held_same;
        retry_held_word_q <= retry_held_word[31:0];
    end

    assign retry_cur      = retry_held_q ? retry_held_word_q : retry_word[31:0];
    assign retry_scan_set = retry_word[32];

    // request builder
    reg         building;
    reg  [4:0]  req_ch;
    reg  [63:0] req_lo;
    reg  [63:0] req_hi;
    reg  [4:0]  req_chunks;
    reg  [15:0] req_count;
    reg         req_feed;
    reg         req_ready;
    reg  [19:0] ip_sum;
    reg  [15:0] ip_check;
    reg  [17:0] udp_part_a;
    reg  [17:0] udp_part_b;
    reg  [17:0] udp_part_c;
    reg  [17:0] udp_part_d;
    reg  [19:0] udp_part_x;
    reg  [18:0] udp_part_y;
    reg  [20:0] udp_sum;
    reg  [16:0] udp_fold;
    reg  [15:0] udp_folded;
    reg  [15:0] udp_check;
    reg  [63:0] req_left;
    reg         req_last;
    reg  [2:0]  size_step;
    reg         req_primary;
    wire        want_feed = req_primary ? (feed_up[1] || !feed_up[0]) : (!feed_up[0] && feed_up[1]);

    // take the channel's primary feed a cycle ahead, off the 32-way selection
    always @(posedge clk)
        req_primary <= primary[req_ch];
    wire        any_up    = |feed_up;

    // request frame
    reg  [31:0] req_ip_dst;
    reg  [31:0] req_ports;
    reg  [79:0] req_sess;

    reg  [511:0] frame;

    integer b;
    always @(*) begin
        frame = 512'd0;
        for (b = 0; b < 6; b = b + 1) begin
            frame[8*b +: 8]       = gateway_mac[8*(5-b) +: 8];
            frame[8*(6+b) +: 8]   = local_mac[8*(5-b) +: 8];
        end
        frame[8*12 +: 8] = 8'h08;
        frame[8*13 +: 8] = 8'h00;
        frame[8*14 +: 8] = 8'h45;
        frame[8*16 +: 8] = 8'h00;
        frame[8*17 +: 8] = 8'd48;
        frame[8*20 +: 8] = 8'h40;
        frame[8*22 +: 8] = 8'd64;
        frame[8*23 +: 8] = 8'd17;
        frame[8*24 +: 8] = ip_check[15:8];
        frame[8*25 +: 8] = ip_check[7:0];
        for (b = 0; b < 4; b = b + 1) begin
            frame[8*(26+b) +: 8] = local_ip[8*(3-b) +: 8];
            frame[8*(30+b) +: 8] = req_ip_dst[8*(3-b) +: 8];
        end
        frame[8*34 +: 8] = req_ports[31:24];
        frame[8*35 +: 8] = req_ports[23:16];
        frame[8*36 +: 8] = req_ports[15:8];
        frame[8*37 +: 8] = req_ports[7:0];
        frame[8*39 +: 8] = 8'd28;
        frame[8*40 +: 8] = udp_check[15:8];
        frame[8*41 +: 8] = udp_check[7:0];
        for (b = 0; b < 10; b = b + 1)
            frame[8*(42+b) +: 8] = req_sess[8*b +: 8];
        for (b = 0; b < 8; b = b + 1)
            frame[8*(52+b) +: 8] = req_lo[8*(7-b) +: 8];
        frame[8*60 +: 8] = req_count[15:8];
        frame[8*61 +: 8] = req_count[7:0];
    end

    // feed transmitter arbitration, requests ahead of host frames
    localparam T_IDLE = 2'd0, T_REQUEST = 2'd1, T_HOST = 2'd2;

    reg  [1:0] tx_state;
    reg  [1:0] word_index;
    reg        host_feed;
    wire [9:0] free_a = ftx_free[9:0];
    wire [9:0] free_b = ftx_free[19:10];

    // test each FIFO's room a cycle ahead
    // A flag misses the words written in the two cycles before a start, so
    // it asks for two words more than the four of a request or the longest
    // host frame.
    reg        req_room_a, req_room_b, host_room_a, host_room_b;
    wire       req_room  = req_feed ? req_room_b : req_room_a;
    wire       host_room = htx_feed ? host_room_b : host_room_a;

    always @(posedge clk) begin
        req_room_a  <= free_a >= 10'd6;
        req_room_b  <= free_b >= 10'd6;
        host_room_a <= free_a >= MAX_FRAME_WORDS + 10'd2;
        host_room_b <= free_b >= MAX_FRAME_WORDS + 10'd2;
    end

    // a word that starts no frame is taken and dropped
    assign htx_ready = (tx_state == T_HOST) || (tx_state == T_IDLE && htx_valid && !htx_word[`EW_SOP]);

    reg        st_request;
    reg        st_host;
    reg        st_feed;

    always @(posedge clk) begin
        job_pop    <= 1'b0;
        ftx_we     <= 2'b00;
        st_request <= 1'b0;
        st_host    <= 1'b0;
        if (rst) begin
            building  <= 1'b0;
            req_ready <= 1'b0;
            tx_state  <= T_IDLE;
        end else begin
            // load a job
            if (!building && !job_empty && !job_pop) begin
                job_pop    <= 1'b1;
                building   <= 1'b1;
                req_ready  <= 1'b0;
                req_ch     <= job_head[132:128];
                req_lo     <= job_head[127:64];
                req_hi     <= job_head[63:0];
                req_chunks <= 5'd0;
                size_step  <= 3'd0;
            end

            // size the next chunk and build both checksums over seven cycles
            // No step adds more than four operands. The last step repeats
            // while both feeds are down and reads only settled registers, so
            // the checksums hold while the request waits.
            if (building && !req_ready && !job_pop) begin
                size_step <= size_step + 3'd1;
                case (size_step)
                    3'd0: begin
                        req_left   <= req_hi - req_lo;
                        req_ip_dst <= server_ip_mem[req_ch];
                        req_ports  <= server_port_mem[req_ch];
                        req_sess   <= {session2_mem[req_ch], session1_mem[req_ch], session0_mem[req_ch]};
                    end

                    // add the addresses, ports, session and sequence in groups
                    3'd1: begin
                        req_count  <= (|req_left[63:16]) ? 16'hFFFF : req_left[15:0];
                        req_last   <= ~|req_left[63:16];
                        udp_part_a <= {2'd0, local_ip[31:16]} + {2'd0, local_ip[15:0]}
                                    + {2'd0, req_ip_dst[31:16]} + {2'd0, req_ip_dst[15:0]};
                        udp_part_b <= {2'd0, req_ports[31:16]} + {2'd0, req_ports[15:0]}
                                    + {2'd0, req_sess[7:0], req_sess[15:8]} + {2'd0, req_sess[23:16], req_sess[31:24]};
                        udp_part_c <= 18'd17 + 18'd28 + 18'd28
                                    + {2'd0, req_sess[39:32], req_sess[47:40]} + {2'd0, req_sess[55:48], req_sess[63:56]}
                                    + {2'd0, req_sess[71:64], req_sess[79:72]};
                        udp_part_d <= {2'd0, req_lo[63:48]} + {2'd0, req_lo[47:32]}
                                    + {2'd0, req_lo[31:16]} + {2'd0, req_lo[15:0]};
                    end

                    // the IPv4 header shares the address sum with the pseudo-header
                    3'd2: begin
                        ip_sum     <= 20'h4500 + 20'h0030 + 20'h4000 + 20'h4011 + {2'd0, udp_part_a};
                        udp_part_x <= {2'd0, udp_part_a} + {2'd0, udp_part_b} + {4'd0, req_count};
                        udp_part_y <= {1'd0, udp_part_c} + {1'd0, udp_part_d};
                    end

                    3'd3: begin
                        ip_check <= ~(ip_sum[15:0] + {12'd0, ip_sum[19:16]});
                        udp_sum  <= {1'd0, udp_part_x} + {2'd0, udp_part_y};
                    end

                    // fold the carries back in
                    3'd4: udp_fold   <= {1'b0, udp_sum[15:0]} + {12'd0, udp_sum[20:16]};
                    3'd5: udp_folded <= udp_fold[15:0] + {15'd0, udp_fold[16]};

                    default: begin
                        udp_check <= (udp_folded == 16'hFFFF) ? 16'hFFFF : ~udp_folded;
                        req_feed  <= want_feed;
                        req_ready <= any_up;
                        size_step <= any_up ? 3'd0 : 3'd6;
                    end
                endcase
            end

            case (tx_state)
                T_IDLE: begin
                    if (building && req_ready && req_room) begin
                        tx_state   <= T_REQUEST;
                        word_index <= 2'd0;
                    end else if (htx_valid && htx_word[`EW_SOP] && host_room) begin
                        tx_state  <= T_HOST;
                        host_feed <= htx_feed;
                    end
                end

                T_REQUEST: begin
                    ftx_we                  <= req_feed ? 2'b10 : 2'b01;
                    ftx_word[`EW_DATA]      <= frame[128*word_index +: 128];
                    ftx_word[`EW_SOP]       <= (word_index == 2'd0);
                    ftx_word[`EW_EOP]       <= (word_index == 2'd3);
                    ftx_word[`EW_LAST]      <= (word_index == 2'd3) ? 4'd14 : 4'd0;
                    ftx_word[`EW_META]      <= 10'd0;
                    word_index              <= word_index + 2'd1;
                    if (word_index == 2'd3) begin
                        tx_state   <= T_IDLE;
                        st_request <= 1'b1;
                        st_feed    <= req_feed;
                        req_ready  <= 1'b0;
                        req_lo     <= req_lo + {48'd0, req_count};
                        req_chunks <= req_chunks + 5'd1;
                        if (req_last || req_chunks == MAX_CHUNKS - 1)
                            building <= 1'b0;
                    end
                end

                T_HOST: begin
                    if (htx_valid) begin
                        ftx_we   <= host_feed ? 2'b10 : 2'b01;
                        ftx_word <= htx_word;
                        if (htx_word[`EW_EOP]) begin
                            tx_state <= T_IDLE;
                            st_host  <= 1'b1;
                            st_feed  <= host_feed;
                        end
                    end
                end

                default: tx_state <= T_IDLE;
            endcase
        end
    end

    // statistics, queued so that none is lost
    reg  [15:0] st_count_q;
    reg  [4:0]  st_ch_q;
    wire        st_empty;
    wire        st_full;
    wire [24:0] st_head;
    wire        st_last;
    wire        st_load;
    reg  [22:1] st_entry;
    reg         st_entry_valid;
    reg  [3:0]  st_items;
    reg         st_one_left;

    // register the queue push
    reg         st_push;
    reg  [24:0] st_word;

    always @(posedge clk) begin
        st_count_q <= req_count;
        st_ch_q    <= req_ch;
        st_push    <= !rst && (st_request || st_host || range_lost);
        st_word    <= {st_request, st_host, st_feed, st_ch_q, st_count_q, range_lost};
    end

    sync_fifo #(.WIDTH(25), .DEPTH_LOG2(3)) st_queue (
        .clk(clk), .rst(rst),
        .w_en(st_push),
        .w_data(st_word),
        .w_full(st_full),
        .r_en(st_load), .r_data(st_head), .r_empty(st_empty)
    );

    // report a push that finds the queue full
    always @(posedge clk)
        st_lost <= !rst && st_push && st_full;

    // an entry makes up to four counts: channel request, feed request, host frame, lost operation
    wire [3:0] head_items = {st_head[0], st_head[23], st_head[24], st_head[24]};
    wire [3:0] st_pick    = st_items & (~st_items + 4'd1);
    wire [3:0] rest_items = st_items & ~st_pick;

    function at_most_one(input [3:0] items);
        at_most_one = (items & (items - 4'd1)) == 4'd0;
    endfunction

    // take the queue head into a register and count down its items
    // Whether an item is the last of its entry is known a cycle ahead, so the
    // pop decision does not wait for the item decode.
    assign st_last = st_entry_valid && st_one_left;
    assign st_load = !st_empty && (!st_entry_valid || st_one_left);

    always @(posedge clk) begin
        if (rst) begin
            st_entry_valid <= 1'b0;
        end else if (st_load) begin
            st_entry_valid <= 1'b1;
            st_entry       <= st_head[22:1];
            st_items       <= head_items;
            st_one_left    <= at_most_one(head_items);
        end else if (st_last) begin
            st_entry_valid <= 1'b0;
        end else if (st_entry_valid) begin
            st_items       <= rest_items;
            st_one_left    <= at_most_one(rest_items);
        end
    end

    assign st_valid  = st_entry_valid && (st_items != 4'd0);
    assign st_id     = st_pick[0] ? {`ST_GRP_CH, st_entry[21:17], 4'd12}
                     : st_pick[1] ? {`ST_GRP_FEED, 4'd0, st_entry[22], 4'd8}
                     : st_pick[2] ? {`ST_GRP_FEED, 4'd0, st_entry[22], 4'd9}
                     : {`ST_GRP_GLOB, 5'd0, 4'd5};
    assign st_amount = st_pick[0] ? st_entry[16:1] : 16'd1;

    wire unused = st_full | op_full | (|tick[63:32]) | (|since_due[30:0]) | (|due_gap[30:0])
                | (|span_diff[63:0]) | (|front_diff[64:0]) | (|back_diff[64:0]) | (|below_lo[63:0]) | (|above_hi[63:0]);

`ifndef SYNTHESIS
    // follow a range read that met a write of its entry to where it is used
    reg met_write, met_write_entry, met_write_act;

    always @(posedge clk) begin
        met_write       <= (lo_we || hi_we || due_we) && wr_addr == rd_addr;
        met_write_entry <= met_write;
        met_write_act   <= met_write_entry;
        if (!rst && ((act && met_write_act) || (state == S_SCAN_LOAD && met_write)
                || ((state == S_SCAN_COMPARE || state == S_SCAN) && met_write_entry)))
            $display("ERROR gap_unit: a range read that met a write of its entry is used");
    end

    always @(posedge clk) begin
        if (!rst && retry_held && retry_we)
            $display("ERROR gap_unit: CH_RETRY write in the cycle after a held one");
        if (!rst && op_write && op_full)
            $display("ERROR gap_unit: operation pushed into a full queue");
    end
`endif

endmodule
