// Feed port
`include "mdf_defs.vh"

module feed_port #(
    parameter FEED = 0
) (
    // receive domain, after the DDR input cells
    input  wire                clk_rx,
    input  wire                rst_rx,
    input  wire [7:0]          rx_data,
    input  wire                rx_dv,
    input  wire                rx_er,

    input  wire                clk_core,
    input  wire                rst_core,
    input  wire [15:0]         tick_gray,

    // descriptors
    output wire                desc_valid,
    input  wire                desc_ready,
    output wire [`DESC_W-1:0]  desc,

    // feed buffer read, data two cycles after the address
    input  wire                buf_rd_en,
    input  wire [8:0]          buf_rd_addr,
    output wire [127:0]        buf_rd_data,

    // frees by tag: 0 from the tracker, 1 from the replicator
    input  wire                free0_valid,
    input  wire [6:0]          free0_tag,
    input  wire                free1_valid,
    input  wire [6:0]          free1_tag,

    output wire                feed_up,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount,
    input  wire                st_ready
);

    localparam [4:0] FEED_INDEX = FEED;
    localparam [6:0] ST_BASE    = {2'd1, FEED_INDEX};

    // ------------------------------------------------------------------
    // receive domain

    // The core holds the receive side in reset while the feed is down. It asserts
    // the hold without a receive clock, so the hold enters through a reset synchronizer.
    reg  hold;
    wire hold_rx;
    wire hold_seen;
    reg  armed;

    reset_sync hold_reset (.clk(clk_rx), .rst_in(hold), .rst_out(hold_rx));
    sync_bit hold_sync (.clk(clk_rx), .rst(rst_rx), .d(hold), .q(hold_seen));

    // After its own reset the receive side waits until the core has taken the feed
    // down, so that it never writes behind pointers that the core has not cleared.
    always @(posedge clk_rx)
        if (rst_rx)
            armed <= 1'b0;
        else if (hold_seen)
            armed <= 1'b1;

    reg mac_rst;
    always @(posedge clk_rx)
        mac_rst <= rst_rx || hold_rx || !armed;

    // clock beat and in-band link status
    reg [2:0] beat;
    reg       link_rx;

    always @(posedge clk_rx) begin
        if (rst_rx) begin
            beat    <= 3'd0;
            link_rx <= 1'b0;
        end else begin
            beat <= beat + 3'd1;
            if (!rx_dv && !rx_er)
                link_rx <= rx_data[0];
        end
    end

    // time base
    wire [15:0] tick_gray_rx;
    reg  [15:0] tick_rx;
    reg  [15:0] tick_bin;
    integer i, bit_index;

    sync_bit #(.WIDTH(16)) tick_sync (.clk(clk_rx), .rst(rst_rx), .d(tick_gray), .q(tick_gray_rx));

    always @(*) begin
        tick_bin[15] = tick_gray_rx[15];
        for (i = 14; i >= 0; i = i - 1)
            tick_bin[i] = tick_bin[i+1] ^ tick_gray_rx[i];
    end

    always @(posedge clk_rx)
        tick_rx <= tick_bin;

    // free pointer from the core
    reg  [9:0] free_gray;
    wire [9:0] free_gray_rx;
    reg  [9:0] free_bin;
    reg  [9:0] free_rx;

    sync_bit #(.WIDTH(10)) free_sync (.clk(clk_rx), .rst(mac_rst), .d(free_gray), .q(free_gray_rx));

    always @(*) begin
        free_bin[9] = free_gray_rx[9];
        for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
            free_bin[bit_index] = free_bin[bit_index+1] ^ free_gray_rx[bit_index];
    end

    always @(posedge clk_rx)
        if (mac_rst)
            free_rx <= 10'd0;
        else
            free_rx <= free_bin;

    // MAC, parser and buffer writer
    wire               buf_we;
    wire [8:0]         buf_waddr;
    wire [127:0]       buf_wdata;
    wire               push;
    wire [`DESC_W-1:0] push_desc;
    wire               fifo_full, fifo_w_ready;

    rgmii_rx_mac mac (
        .clk(clk_rx), .rst(mac_rst), .rst_count(!fifo_w_ready),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .tick(tick_rx), .free_ptr(free_rx),
        .buf_we(buf_we), .buf_waddr(buf_waddr), .buf_wdata(buf_wdata),
        .desc_push(push), .desc(push_desc), .desc_room(fifo_w_ready && !fifo_full)
    );

    feed_buffer buffer (
        .clk_w(clk_rx), .we(buf_we), .waddr(buf_waddr), .wdata(buf_wdata),
        .clk_r(clk_core), .rd_en(buf_rd_en && !rst_core), .raddr(buf_rd_addr), .rdata(buf_rd_data)
    );

    // ------------------------------------------------------------------
    // descriptor crossing

    wire               fifo_empty, fifo_r_ready;
    wire [`DESC_W-1:0] fifo_data;
    wire               fifo_pop;
    wire               pop;

    // The receive reset leaves the FIFO alone, because committed frames are
    // still decided. Its write side is cleared by the round that a core
    // reset starts.
    async_fifo #(.WIDTH(`DESC_W), .DEPTH_LOG2(9), .BLOCK_RAM(1)) descriptors (
        .clk_w(clk_rx), .rst_w(1'b0), .w_en(push), .w_data(push_desc),
        .w_full(fifo_full), .w_free(), .w_ready(fifo_w_ready),
        .clk_r(clk_core), .rst_r(rst_core), .r_en(fifo_pop), .r_data(fifo_data),
        .r_empty(fifo_empty), .r_ready(fifo_r_ready)
    );

    // ------------------------------------------------------------------
    // core domain

    // receive status
    wire beat_core, link_core, held_core;

    sync_bit #(.WIDTH(3)) status_sync (
        .clk(clk_core), .rst(rst_core), .d({beat[2], link_rx, hold_rx}), .q({beat_core, link_core, held_core})
    );

    // clock watchdog, 64 cycles is 512 ns
    reg        beat_last;
    reg  [6:0] quiet;
    reg [14:0] steady;
    wire       clock_lost = quiet[6];

    always @(posedge clk_core) begin
        beat_last <= beat_core;
        if (rst_core) begin
            quiet  <= 7'd64;
            steady <= 15'd0;
        end else begin
            if (beat_core != beat_last)
                quiet <= 7'd0;
            else if (!clock_lost)
                quiet <= quiet + 7'd1;

            if (clock_lost)
                steady <= 15'd0;
            else if (!steady[14])
                steady <= steady + 15'd1;
        end
    end

    // tag bookkeeping
    reg  [7:0]   head, tail;
    reg  [127:0] freed;
    (* ram_style = "block", no_rw_check *)
    reg  [6:0]   words [0:127];
    reg  [9:0]   free_ptr, free_step;
    reg          advance, nonempty;
    reg  [6:0]   advance_words;
    reg  [1:0]   step;
    reg  [15:0]  group;
    reg          pend_kind;
    reg  [2:0]   pend_code;
    reg          lost_more;
    reg          st_go;
    reg  [15:0]  lost_left;
    reg  [26:0]  lost_rem;
    reg          lost_first;

    wire [2:0]   pop_kind   = desc[`DESC_KIND];
    wire [10:0]  pop_len    = desc[`DESC_LEN];
    wire         pop_stored = pop_kind == `KIND_UDP || pop_kind == `KIND_HOST;
    wire [7:0]   count      = tail - head;

    // Frees pass two registers, one for the tag check and one for the flag write.
    // A tag found outstanding stays outstanding until its own flag is set.
    reg          f0_valid, f1_valid, take0, take1;
    reg  [6:0]   f0_tag, f1_tag;
    reg  [7:0]   t0_high, t1_high, clear_high;
    reg  [15:0]  t0_low, t1_low, clear_low;
    integer      n, index;
    wire [6:0]   dist0      = f0_tag - head[6:0];
    wire [6:0]   dist1      = f1_tag - head[6:0];

    always @(posedge clk_core) begin
        f0_valid <= !rst_core && free0_valid;
        f1_valid <= !rst_core && free1_valid;
        f0_tag   <= free0_tag;
        f1_tag   <= free1_tag;
        take0    <= !rst_core && f0_valid && {1'b0, dist0} < count;
        take1    <= !rst_core && f1_valid && {1'b0, dist1} < count;
        for (index = 0; index < 8; index = index + 1) begin
            t0_high[index] <= f0_tag[6:4] == index[2:0];
            t1_high[index] <= f1_tag[6:4] == index[2:0];
        end
        for (index = 0; index < 16; index = index + 1) begin
            t0_low[index] <= f0_tag[3:0] == index[3:0];
            t1_low[index] <= f1_tag[3:0] == index[3:0];
        end
    end

    // output register, so that no path runs from the FIFO pointers to the classifier
    reg               out_valid;
    reg [`DESC_W-1:0] out_desc;

    // desc_go is st_go && !pend_kind && !lost_more, registered from the
    // next values of the three, so that the FIFO read address does not wait
    // for them; a simulation check below compares the two every cycle
    reg               desc_go;
    assign desc_valid = out_valid && desc_go;
    assign desc       = out_desc;
    assign pop        = desc_valid && desc_ready;
    assign fifo_pop   = fifo_r_ready && !fifo_empty && (!out_valid || pop);

    always @(posedge clk_core) begin
        if (rst_core)
            out_valid <= 1'b0;
        else if (fifo_pop)
            out_valid <= 1'b1;
        else if (pop)
            out_valid <= 1'b0;
        if (fifo_pop)
            out_desc <= fifo_data;
    end

    always @(posedge clk_core)
        if (pop && pop_stored)
            words[desc[`DESC_TAG]] <= pop_len[10:4] + {6'd0, pop_len[3:0] != 4'd0};

    // read the head's length in words
    // The block output is copied into advance_words before the add, because
    // it comes too late in the cycle for the adder. Writes go to the entry
    // at tail. A read is used only for an advance, which needs a step 0 that
    // saw head and tail apart, so a used read never meets a write to its
    // own entry.
    reg [6:0] head_words;

    always @(posedge clk_core) begin
        if (step == 2'd1)
            head_words <= words[head[6:0]];
        advance_words <= head_words;
    end

    // flags n, n + 16, ... n + 112
    function [7:0] flag_column;
        input [127:0] flags;
        input integer column;
        integer g;
        begin
            for (g = 0; g < 8; g = g + 1)
                flag_column[g] = flags[16*g + column];
        end
    endfunction

    // feed state
    localparam DOWN = 2'd0;
    localparam WAIT = 2'd1;
    localparam UP   = 2'd2;

    reg [1:0] feed_state;
    reg       link_down_pend;
    reg [3:0] settle;

    // The pointers are cleared only after the buffer has been empty, with the
    // receive side held, for 16 cycles, so that a descriptor still crossing is
    // never lost behind the clear.
    always @(posedge clk_core) begin
        if (rst_core || feed_state != DOWN || count != 8'd0 || advance || !fifo_empty || out_valid || !held_core)
            settle <= 4'd0;
        else if (settle != 4'hF)
            settle <= settle + 4'd1;
    end

    assign feed_up = feed_state == UP;

    always @(posedge clk_core) begin
        if (rst_core) begin
            feed_state     <= DOWN;
            hold           <= 1'b1;
            head           <= 8'd0;
            tail           <= 8'd0;
            freed          <= 128'd0;
            free_ptr       <= 10'd0;
            free_step      <= 10'd0;
            free_gray      <= 10'd0;
            advance        <= 1'b0;
            step           <= 2'd0;
            link_down_pend <= 1'b0;
        end else begin
            // record frees
            // flags by pre-decoded tag, a clear wins over a set
            for (n = 0; n < 128; n = n + 1)
                freed[n] <= (freed[n] || (take0 && t0_high[n/16] && t0_low[n%16]) ||
                                         (take1 && t1_high[n/16] && t1_low[n%16])) &&
                            !(advance && step == 2'd3 && clear_high[n/16] && clear_low[n%16]);

            // advance over one freed frame in four steps: decode the head, pick
            // its group of 16 flags, pick its flag, move on
            step <= step + 2'd1;
            case (step)
                2'd0: begin
                    for (n = 0; n < 8; n = n + 1)
                        clear_high[n] <= head[6:4] == n[2:0];
                    for (n = 0; n < 16; n = n + 1)
                        clear_low[n] <= head[3:0] == n[3:0];
                    nonempty <= head != tail;
                    advance  <= 1'b0;
                end
                2'd1:
                    for (n = 0; n < 16; n = n + 1)
                        group[n] <= |(flag_column(freed, n) & clear_high);
                2'd2:
                    advance <= nonempty && |(group & clear_low);
                default:
                    if (advance) begin
                        head     <= head + 8'd1;
                        free_ptr <= free_ptr + {3'd0, advance_words};
                    end
            endcase

            if (pop && pop_stored)
                tail <= tail + 8'd1;

            // Step the crossed pointer by one word at a time, so that only one bit of
            // its Gray code changes per cycle.
            if (free_step != free_ptr)
                free_step <= free_step + 10'd1;
            free_gray <= free_step ^ (free_step >> 1);

            case (feed_state)
                DOWN: if (settle == 4'hF) begin
                    head       <= 8'd0;
                    tail       <= 8'd0;
                    free_ptr   <= 10'd0;
                    free_step  <= 10'd0;
                    free_gray  <= 10'd0;
                    feed_state <= WAIT;
                end
                WAIT: if (steady[14] && !clock_lost && link_core && held_core) begin
                    hold       <= 1'b0;
                    feed_state <= UP;
                end
                default: if (clock_lost || !link_core) begin
                    hold           <= 1'b1;
                    link_down_pend <= 1'b1;
                    feed_state     <= DOWN;
                end
            endcase

            if (link_down_pend && st_go && !pend_kind && !lost_more)
                link_down_pend <= 1'b0;
        end
    end

    // statistics, the second event of a frame blocks the next descriptor
    // An overflow descriptor of n frames gives n pairs of events, and its byte
    // total is spread over them at most 2,044 at a time.
    reg                 st_v;
    reg [3:0]           st_counter;
    reg [`ST_AMT_W-1:0] st_amt;

    // Both shares come from registers, so that the classifier's ready only
    // selects between them.
    // A share is at most 2,044 bytes. x > 2,044 when a bit above bit 10 is
    // set, or bits 10 to 2 are all ones and bits 1 and 0 are not both zero,
    // which needs no carry chain.
    function over_share;
        input [26:0] x;
        over_share = |x[26:11] || (&x[10:2] && |x[1:0]);
    endfunction

    function [10:0] share;
        input [26:0] x;
        share = over_share(x) ? 11'd2044 : x[10:0];
    endfunction

    wire        pop_overrun = pop_kind == `KIND_OVERRUN;
    wire [26:0] pop_lost_b  = desc[`DESC_LOST_B];
    wire [10:0] share_pop   = share(pop_lost_b);
    wire [10:0] share_rem   = share(lost_rem);

    // lost_rem less its share: the share is 2,044 or all of it
    wire        rem_big     = over_share(lost_rem);
    wire [26:0] rem_after   = rem_big ? lost_rem - 27'd2044 : 27'd0;

    // whether pend_kind or lost_more is set in the next cycle, from the
    // branches of the block below
    wire        busy_next   = !st_go    ? (pend_kind || lost_more)
                            : pend_kind ? (lost_first ? lost_left != 16'd1 : lost_left != 16'd0)
                            : lost_more ? 1'b1
                            : pop       ? pop_kind != `KIND_UDP
                            :             1'b0;

    // Nothing that makes an event goes ahead while the statistics unit has no
    // room, so descriptors wait in the FIFO instead of events being lost.
    always @(posedge clk_core) begin
        st_go   <= st_ready;
        desc_go <= st_ready && (rst_core || !busy_next);
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            st_v      <= 1'b0;
            pend_kind <= 1'b0;
            lost_more <= 1'b0;
            lost_left <= 16'd0;
            lost_first <= 1'b0;
        end else begin
            st_v <= st_go && (pend_kind || pop || lost_more || link_down_pend);
            if (!st_go) begin
                st_counter <= 4'd7;
                st_amt     <= 16'd0;
            end else if (pend_kind) begin
                st_counter <= {1'b0, pend_code};
                st_amt     <= 16'd0;
                pend_kind  <= 1'b0;
                // the first share of an overflow descriptor was sent with its
                // pop and is taken off the registered totals here, so that
                // no subtraction follows the FIFO output
                if (lost_first) begin
                    lost_rem   <= rem_after;
                    lost_left  <= lost_left - 16'd1;
                    lost_first <= 1'b0;
                    lost_more  <= lost_left != 16'd1;
                end else begin
                    lost_more  <= lost_left != 16'd0;
                end
            end else if (lost_more) begin
                st_counter <= 4'd0;
                st_amt     <= {5'd0, share_rem};
                lost_rem   <= rem_after;
                lost_left  <= lost_left - 16'd1;
                lost_more  <= 1'b0;
                pend_kind  <= 1'b1;
            end else if (pop) begin
                st_counter <= 4'd0;
                st_amt     <= {5'd0, pop_overrun ? share_pop : pop_len};
                pend_kind  <= pop_kind != `KIND_UDP;
                lost_left  <= pop_overrun ? desc[`DESC_LOST_N] : 16'd0;
                lost_rem   <= pop_lost_b;
                lost_first <= pop_overrun;
                case (pop_kind)
                    `KIND_FCS:     pend_code <= 3'd1;
                    `KIND_IPUDP:   pend_code <= 3'd2;
                    `KIND_LENGTH:  pend_code <= 3'd3;
                    `KIND_OVERRUN: pend_code <= 3'd4;
                    default:       pend_code <= 3'd5;
                endcase
            end else begin
                st_counter <= 4'd7;
                st_amt     <= 16'd0;
            end
        end
    end

    assign st_valid  = st_v;
    assign st_id     = {ST_BASE, st_counter};
    assign st_amount = st_amt;

`ifndef SYNTHESIS
    always @(posedge clk_core)
        if (!rst_core && desc_go != (st_go && !pend_kind && !lost_more))
            $display("ERROR feed_port %0d: desc_go %0d, expected %0d", FEED, desc_go,
                     st_go && !pend_kind && !lost_more);

    always @(posedge clk_core)
        if (!rst_core && pop && pop_stored && desc[`DESC_TAG] != tail[6:0])
            $display("ERROR feed_port %0d: descriptor tag %0d, expected %0d", FEED, desc[`DESC_TAG], tail[6:0]);
`endif

endmodule
