// Statistics counters
`include "mdf_defs.vh"

module stats #(
    parameter             NSRC  = 7,
    parameter [NSRC-1:0]  LOW   = {NSRC{1'b0}},
    // Source 3 is the tracker in mdf_top. It is deep by default so that an
    // out-of-context run keeps its block RAM.
    parameter [NSRC-1:0]  DEEP  = {{(NSRC-4){1'b0}}, 4'b1000},
    parameter             NLOST = 1
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire [NSRC-1:0]             st_valid,
    input  wire [NSRC*`ST_W-1:0]       st_id,
    input  wire [NSRC*`ST_AMT_W-1:0]   st_amount,
    output wire [NSRC-1:0]             st_ready,
    input  wire [NLOST-1:0]            st_lost,

    input  wire [15:0]                 rb_addr,
    input  wire [31:0]                 rb_wdata,
    input  wire                        rb_we,
    input  wire                        rb_re,
    output wire [31:0]                 rb_rdata,
    output wire                        rb_rack
);

    localparam EW = `ST_W + `ST_AMT_W;
    localparam [`ST_W-1:0] LOST_ID = {`ST_GRP_GLOB, 5'd0, 4'd4};

    // queue each source
    // Sources in DEEP get 512 entries in block RAM, the others 16 in LUTs.
    wire [NSRC-1:0] full, nonempty, multi, drop, room;
    wire [EW-1:0]   head [0:NSRC-1];
    reg  [NSRC-1:0] grant, pop;

    genvar k;
    generate
        for (k = 0; k < NSRC; k = k + 1) begin : source
            localparam       AW    = DEEP[k] ? 9 : 4;
            localparam [AW:0] LIMIT = (1 << AW) - 3;

            reg  [AW:0]  count;
            reg          several, space;
            wire         push = st_valid[k] && !full[k];
            wire [AW:0]  count_next = count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop[k]};
            wire [EW-1:0] word = {st_id[k*`ST_W +: `ST_W], st_amount[k*`ST_AMT_W +: `ST_AMT_W]};

            always @(posedge clk) begin
                if (rst) begin
                    count   <= {(AW+1){1'b0}};
                    several <= 1'b0;
                    space   <= 1'b0;
                end else begin
                    count   <= count_next;
                    several <= (count_next > {{AW{1'b0}}, 1'b1});
                    space   <= (count_next < LIMIT);
                end
            end

            // The block RAM queue shows its head in the cycle after a push
            // and the next word in the cycle after a pop, as the LUT queue
            // does, so the arbiter treats both alike.
            if (DEEP[k]) begin : deep
                wire fifo_full, fifo_empty;

                sync_fifo #(.WIDTH(EW), .DEPTH_LOG2(AW), .BLOCK_RAM(1)) queue (
                    .clk(clk), .rst(rst),
                    .w_en(push), .w_data(word), .w_full(fifo_full),
                    .r_en(pop[k]), .r_data(head[k]), .r_empty(fifo_empty)
                );

                assign full[k]     = fifo_full;
                assign nonempty[k] = !fifo_empty;
            end else begin : shallow
                reg [EW-1:0] queue [0:15];
                reg [3:0]    wp, rp;
                reg          any;

                always @(posedge clk)
                    if (push)
                        queue[wp] <= word;

                always @(posedge clk) begin
                    if (rst) begin
                        wp  <= 4'd0;
                        rp  <= 4'd0;
                        any <= 1'b0;
                    end else begin
                        if (push)
                            wp <= wp + 4'd1;
                        if (pop[k])
                            rp <= rp + 4'd1;
                        any <= (count_next != {(AW+1){1'b0}});
                    end
                end

                assign full[k]     = count[AW];
                assign nonempty[k] = any;
                assign head[k]     = queue[rp];
            end

            assign multi[k] = several;
            assign room[k]  = space;
            assign drop[k]  = st_valid[k] && full[k];
        end
    endgenerate

    // count dropped events, one cycle late, with the losses that other
    // units report
    localparam NDROP = NSRC + NLOST;

    function [3:0] count_ones(input [NDROP-1:0] bits);
        integer i;
        begin
            count_ones = 4'd0;
            for (i = 0; i < NDROP; i = i + 1)
                count_ones = count_ones + {3'd0, bits[i]};
        end
    endfunction

    reg  [3:0] drops_now;
    wire [3:0] drops_sum = count_ones({st_lost, drop});

    always @(posedge clk)
        drops_now <= rst ? 4'd0 : drops_sum;

    // sweep entries after reset
    reg        sweeping;
    reg [10:0] sweep_addr;

    always @(posedge clk) begin
        if (rst) begin
            sweeping   <= 1'b1;
            sweep_addr <= 11'd0;
        end else if (sweeping) begin
            sweep_addr <= sweep_addr + 11'd1;
            if (sweep_addr == 11'd2047)
                sweeping <= 1'b0;
        end
    end

    // latch register reads
    wire       stats_page = (rb_addr[15:12] == 4'h1);
    reg        read_pending;
    reg [11:0] read_number;
    reg        read_granted;
    reg        sweep_answer;

    // A source that waits on st_ready has three events in flight at most
    // when it sees the flag, so the flag falls with three entries still free.
    assign st_ready = room;

    // arbitrate between sources
    // A queue granted last cycle is popped in this one. It asks again only
    // when it holds a second entry. Sources in LOW are served only in cycles
    // that no other source asks for.
    wire [NSRC-1:0] asking  = nonempty & (~grant | multi);
    wire [NSRC-1:0] request = (asking & ~LOW) != {NSRC{1'b0}} ? asking & ~LOW : asking;
    reg  [NSRC-1:0] above;
    wire [NSRC-1:0] masked = request & above;
    reg  [NSRC-1:0] first_masked, first_request, pick, pick_above;
    reg             seen_masked, seen_request;
    integer         b;

    // pick the next requester
    always @(*) begin
        seen_masked  = 1'b0;
        seen_request = 1'b0;
        for (b = 0; b < NSRC; b = b + 1) begin
            first_masked[b]  = masked[b] && !seen_masked;
            first_request[b] = request[b] && !seen_request;
            seen_masked      = seen_masked || masked[b];
            seen_request     = seen_request || request[b];
        end
        pick = seen_masked ? first_masked : first_request;
        pick_above[0] = 1'b0;
        for (b = 1; b < NSRC; b = b + 1)
            pick_above[b] = pick_above[b - 1] || pick[b - 1];
    end

    reg  [15:0]     lost_pending;
    reg  [15:0]     lost_take;
    reg             lost_granted;

    always @(posedge clk) begin
        if (rst) begin
            grant        <= {NSRC{1'b0}};
            above        <= {NSRC{1'b0}};
            read_pending <= 1'b0;
            read_number  <= 12'd0;
            read_granted <= 1'b0;
            sweep_answer <= 1'b0;
            lost_pending <= 16'd0;
            lost_take    <= 16'd0;
            lost_granted <= 1'b0;
        end else begin
            grant        <= {NSRC{1'b0}};
            read_granted <= 1'b0;
            lost_granted <= 1'b0;
            sweep_answer <= 1'b0;

            if (rb_re && stats_page) begin
                if (sweeping)
                    sweep_answer <= 1'b1;
                else begin
                    read_pending <= 1'b1;
                    read_number  <= rb_addr[11:0];
                end
            end

            // Serve reads first and losses last, but serve losses ahead of the
            // sources once half the count is used, to avoid wrapping it.
            if (sweeping)
                lost_pending <= lost_pending + {12'd0, drops_now};
            else if (read_pending) begin
                read_granted <= 1'b1;
                read_pending <= 1'b0;
                lost_pending <= lost_pending + {12'd0, drops_now};
            end else if (request != 0 && !lost_pending[15]) begin
                grant        <= pick;
                above        <= pick_above;
                lost_pending <= lost_pending + {12'd0, drops_now};
            end else if (lost_pending != 16'd0) begin
                lost_granted <= 1'b1;
                lost_take    <= lost_pending;
                lost_pending <= {12'd0, drops_now};
            end else
                lost_pending <= lost_pending + {12'd0, drops_now};
        end
    end

    // pop the granted queue
    reg [EW-1:0] chosen;
    integer j;
    always @(*) begin
        pop    = grant;
        chosen = {EW{1'b0}};
        for (j = 0; j < NSRC; j = j + 1)
            chosen = chosen | (head[j] & {EW{grant[j]}});
    end

    reg              s0_valid, s0_write, s0_half;
    reg [`ST_W-1:0]  s0_id;
    reg [15:0]       s0_inc, s0_amount;

    always @(posedge clk) begin
        if (rst) begin
            s0_valid  <= 1'b0;
            s0_write  <= 1'b0;
            s0_half   <= 1'b0;
            s0_id     <= {`ST_W{1'b0}};
            s0_inc    <= 16'd0;
            s0_amount <= 16'd0;
        end else begin
            s0_valid <= (grant != 0) || read_granted || lost_granted;
            s0_write <= (grant != 0) || lost_granted;
            s0_half  <= read_number[0];
            if (read_granted) begin
                s0_id     <= read_number[11:1];
                s0_inc    <= 16'd0;
                s0_amount <= 16'd0;
            end else if (lost_granted) begin
                s0_id     <= LOST_ID;
                s0_inc    <= lost_take;
                s0_amount <= lost_take;
            end else begin
                s0_id     <= chosen[EW-1:`ST_AMT_W];
                s0_inc    <= 16'd1;
                s0_amount <= chosen[`ST_AMT_W-1:0];
            end
        end
    end

    // keep amount over events
    reg [63:0] entries [0:2047];
    reg [63:0] mem_out, mem_q;
    reg        mem_we;
    reg [10:0] mem_waddr;
    reg [63:0] mem_wdata;

    always @(posedge clk) begin
        if (mem_we)
            entries[mem_waddr] <= mem_wdata;
        mem_out <= entries[s0_id];
    end

    // Forward the two updates a read cannot see. One is written in this
    // cycle, the other in the read's own cycle.
    reg              s1_valid, s1_write, s1_half;
    reg [`ST_W-1:0]  s1_id;
    reg [15:0]       s1_inc, s1_amount;
    reg              s2_valid, s2_write, s2_half;
    reg [`ST_W-1:0]  s2_id;
    reg [15:0]       s2_inc, s2_amount;
    reg              s2_near, s2_far;
    reg              last_valid;
    reg [`ST_W-1:0]  last_id;
    reg [63:0]       last_value, prior_value;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_write <= 1'b0;
            s2_valid <= 1'b0;
            s2_write <= 1'b0;
            s2_near  <= 1'b0;
            s2_far   <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s1_write <= s0_write;
            s2_valid <= s1_valid;
            s2_write <= s1_write;
            s2_near  <= s1_valid && s2_valid && s2_write && (s1_id == s2_id);
            s2_far   <= s1_valid && last_valid && (s1_id == last_id);
        end
        s1_id     <= s0_id;
        s1_half   <= s0_half;
        s1_inc    <= s0_inc;
        s1_amount <= s0_amount;
        s2_id     <= s1_id;
        s2_half   <= s1_half;
        s2_inc    <= s1_inc;
        s2_amount <= s1_amount;
        mem_q     <= mem_out;
    end

    // add and write back
    wire [63:0] base = s2_near ? last_value : s2_far ? prior_value : mem_q;
    wire [31:0] events_next = base[31:0] + {16'd0, s2_inc};
    wire [31:0] amount_next = base[63:32] + {16'd0, s2_amount};
    wire        s2_update   = s2_valid && s2_write;

    always @(*) begin
        if (sweeping) begin
            mem_we    = 1'b1;
            mem_waddr = sweep_addr;
            mem_wdata = 64'd0;
        end else begin
            mem_we    = s2_update;
            mem_waddr = s2_id;
            mem_wdata = {amount_next, events_next};
        end
    end

    // remember the last two writes
    always @(posedge clk) begin
        if (rst || sweeping)
            last_valid <= 1'b0;
        else
            last_valid <= s2_update;
        last_id     <= s2_id;
        last_value  <= {amount_next, events_next};
        prior_value <= last_value;
    end

    // Answer reads with every update that entered the pipeline ahead of
    // them. An event in the cycle of the read strobe is not yet included.
    reg [31:0] rdata;
    reg        rack;

    always @(posedge clk) begin
        if (rst) begin
            rdata <= 32'd0;
            rack  <= 1'b0;
        end else begin
            rack  <= sweep_answer || (s2_valid && !s2_write);
            rdata <= (s2_valid && !s2_write) ? (s2_half ? base[63:32] : base[31:0]) : 32'd0;
        end
    end

    assign rb_rdata = rdata;
    assign rb_rack  = rack;

endmodule
