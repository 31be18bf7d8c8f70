// Asynchronous FIFO testbench
`timescale 1ns / 1ps

module tb_async_fifo;

    `include "unit_check.svh"

    localparam WIDTH = 16;
    localparam DEPTH_LOG2 = 4;
    localparam DEPTH = 1 << DEPTH_LOG2;

    // clocks with settable periods
    real write_half = 4.0;
    real read_half  = 4.0;
    reg  clk_w = 0;
    reg  clk_r = 0;

    always #(write_half) clk_w = ~clk_w;
    always #(read_half)  clk_r = ~clk_r;

    reg                  rst_w = 1;
    reg                  rst_r = 1;
    reg                  w_en = 0;
    reg  [WIDTH-1:0]     w_data = 0;
    wire                 w_full;
    wire [DEPTH_LOG2:0]  w_free;
    wire                 w_ready;
    reg                  r_en = 0;
    wire [WIDTH-1:0]     r_data;
    wire                 r_empty;
    wire                 r_ready;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .clk_w(clk_w), .rst_w(rst_w), .w_en(w_en), .w_data(w_data),
        .w_full(w_full), .w_free(w_free), .w_ready(w_ready),
        .clk_r(clk_r), .rst_r(rst_r), .r_en(r_en), .r_data(r_data),
        .r_empty(r_empty), .r_ready(r_ready)
    );

    // The block RAM build takes the same traffic and the same late bits, so
    // every output must match the LUT RAM build at every edge.
    wire                 block_w_full;
    wire [DEPTH_LOG2:0]  block_w_free;
    wire                 block_w_ready;
    wire [WIDTH-1:0]     block_r_data;
    wire                 block_r_empty;
    wire                 block_r_ready;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_RAM(1)) dut_block (
        .clk_w(clk_w), .rst_w(rst_w), .w_en(w_en), .w_data(w_data),
        .w_full(block_w_full), .w_free(block_w_free), .w_ready(block_w_ready),
        .clk_r(clk_r), .rst_r(rst_r), .r_en(r_en), .r_data(block_r_data),
        .r_empty(block_r_empty), .r_ready(block_r_ready)
    );

    // A word carries its epoch in 15:12 and its number in the epoch in 11:0.
    // The writer starts a new epoch whenever its side is held, because the
    // handshake flushes everything written before.
    integer epoch = 0;
    integer epoch_written = 0;
    integer epoch_read = 0;
    integer last_epoch = -1;
    integer last_number = -1;
    integer words_read = 0;
    integer write_rate = 50;
    integer read_rate = 50;
    bit     writing = 0;
    bit     reading = 0;
    bit     was_held = 1;
    bit     epoch_open = 0;
    integer mark_epoch = -1;
    integer mark_number = 0;
    integer write_edges = 0;
    integer read_edges = 0;
    realtime reset_end = 0;
    integer worst_empty = 0;
    integer worst_full = 0;
    real    worst_release = 0.0;
    real    periods [0:4] = '{5.0, 8.0, 8.0008, 16.667, 40.0};

    always @(posedge clk_w) write_edges = write_edges + 1;
    always @(posedge clk_r) read_edges = read_edges + 1;

    // Metastability. A synchronizer input bit that changed less than the
    // shorter clock period before an edge may be taken one edge late, as when
    // its first flop goes metastable or its route is slow. One such change in
    // four is late, so the bits of a value that changes in several bits at
    // once arrive apart, while a Gray count still steps through its values.
    reg  [31:0]         window_ps = 8000;
    wire [DEPTH_LOG2:0] w_ptr_lag, w_ptr_from, r_ptr_lag, r_ptr_from;
    wire [1:0]          w_flags_lag, w_flags_from, r_flags_lag, r_flags_from;
    wire [DEPTH_LOG2:0] w_ptr_in   = dut.w_ptr_sync.d;
    wire [DEPTH_LOG2:0] r_ptr_in   = dut.r_ptr_sync.d;
    wire [1:0]          w_flags_in = dut.w_to_r.d;
    wire [1:0]          r_flags_in = dut.r_to_w.d;
    reg                 w_ptr_held, r_ptr_held;

    late_bits #(.WIDTH(DEPTH_LOG2 + 1)) w_ptr_late (
        .clk(clk_r), .d(w_ptr_in), .window_ps(window_ps), .late(w_ptr_lag), .from(w_ptr_from)
    );
    late_bits #(.WIDTH(2)) w_flags_late (
        .clk(clk_r), .d(w_flags_in), .window_ps(window_ps), .late(w_flags_lag), .from(w_flags_from)
    );
    late_bits #(.WIDTH(DEPTH_LOG2 + 1)) r_ptr_late (
        .clk(clk_w), .d(r_ptr_in), .window_ps(window_ps), .late(r_ptr_lag), .from(r_ptr_from)
    );
    late_bits #(.WIDTH(2)) r_flags_late (
        .clk(clk_w), .d(r_flags_in), .window_ps(window_ps), .late(r_flags_lag), .from(r_flags_from)
    );

    // put the late bits back into the first flops just after the edge
    always @(posedge clk_r) begin
        w_ptr_held = dut.w_ptr_sync.rst;
        #0.01;
        if (!w_ptr_held) begin
            dut.w_ptr_sync.meta = (dut.w_ptr_sync.meta & ~w_ptr_lag) | (w_ptr_from & w_ptr_lag);
            dut_block.w_ptr_sync.meta = (dut_block.w_ptr_sync.meta & ~w_ptr_lag) | (w_ptr_from & w_ptr_lag);
        end
        dut.w_to_r.meta = (dut.w_to_r.meta & ~w_flags_lag) | (w_flags_from & w_flags_lag);
        dut_block.w_to_r.meta = (dut_block.w_to_r.meta & ~w_flags_lag) | (w_flags_from & w_flags_lag);
    end

    always @(posedge clk_w) begin
        r_ptr_held = dut.r_ptr_sync.rst;
        #0.01;
        if (!r_ptr_held) begin
            dut.r_ptr_sync.meta = (dut.r_ptr_sync.meta & ~r_ptr_lag) | (r_ptr_from & r_ptr_lag);
            dut_block.r_ptr_sync.meta = (dut_block.r_ptr_sync.meta & ~r_ptr_lag) | (r_ptr_from & r_ptr_lag);
        end
        dut.r_to_w.meta = (dut.r_to_w.meta & ~r_flags_lag) | (r_flags_from & r_flags_lag);
        dut_block.r_to_w.meta = (dut_block.r_to_w.meta & ~r_flags_lag) | (r_flags_from & r_flags_lag);
    end

    // Note the read edge count at each block RAM write. A word must be taken
    // no sooner than the fourth read edge after its write. Its pointer passes
    // the synchronizer at the second, and r_empty falls and the block reads
    // the word at the third, long after the write has settled.
    integer written_mark [0:DEPTH-1];
    integer fewest_edges = 1000;

    always @(posedge clk_w)
        if (dut_block.w_push)
            written_mark[dut_block.w_ptr[DEPTH_LOG2-1:0]] = read_edges;

    // write side
    always @(posedge clk_w) begin
        if (case_name != "") begin
            check(block_w_full == w_full && block_w_free == w_free && block_w_ready == w_ready,
                  $sformatf("block RAM write side full %0d free %0d ready %0d, LUT RAM %0d %0d %0d",
                            block_w_full, block_w_free, block_w_ready, w_full, w_free, w_ready));
            if (rst_w) begin
                check(w_full && w_free == 0 && !w_ready, "write side open during its own reset");
            end else if (w_ready) begin
                check(w_full == (w_free == 0), $sformatf("w_full %0d with w_free %0d", w_full, w_free));
                check(w_free <= DEPTH - (epoch_written - epoch_read),
                      $sformatf("w_free %0d above the %0d words really free", w_free, DEPTH - (epoch_written - epoch_read)));
            end
        end

        if (!w_ready && !was_held) begin
            epoch = epoch + 1;
            epoch_written = 0;
            epoch_read = 0;
            epoch_open = 0;
        end else if (w_ready) begin
            epoch_open = 1;
        end
        was_held = !w_ready;

        if (w_en && !w_full) begin
            check(w_ready, "write accepted while the write side is held");
            epoch_written = epoch_written + 1;
            check(epoch_written - epoch_read <= DEPTH, "more words accepted than the FIFO holds");
        end
    end

    always @(negedge clk_w) begin
        w_en   <= writing && ($urandom % 100) < write_rate;
        w_data <= {epoch[3:0], epoch_written[11:0]};
    end

    // read side
    always @(posedge clk_r) begin
        if (case_name != "" && (rst_r || !r_ready))
            check(r_empty, "read side not empty while held");

        if (case_name != "") begin
            check(block_r_empty == r_empty && block_r_ready == r_ready,
                  $sformatf("block RAM read side empty %0d ready %0d, LUT RAM %0d %0d",
                            block_r_empty, block_r_ready, r_empty, r_ready));
            if (!r_empty)
                check_eq(block_r_data, r_data, "block RAM word at the head");
        end

        if (r_en && !r_empty) begin
            if (read_edges - written_mark[dut_block.r_addr] < fewest_edges)
                fewest_edges = read_edges - written_mark[dut_block.r_addr];
            if (case_name != "")
                check(read_edges - written_mark[dut_block.r_addr] >= 4,
                      $sformatf("block RAM word taken %0d read edges after its write",
                                read_edges - written_mark[dut_block.r_addr]));
            check_read(r_data);
            words_read = words_read + 1;
        end
    end

    always @(negedge clk_r) begin
        r_en <= reading && ($urandom % 100) < read_rate;
    end

    // Order check: same epoch consecutive, a newer epoch from its first word.
    // Words written before a reset can be read until the read side is held,
    // so a newer epoch need not be the writer's, but once the write side is
    // ready again no word of an earlier epoch may follow, and no word written
    // before a read-side reset may follow that reset.
    task automatic check_read(input [WIDTH-1:0] word);
        integer word_epoch, number, full_epoch;
        word_epoch = word[15:12];
        number = word[11:0];
        if (word_epoch == (last_epoch & 15)) begin
            full_epoch = last_epoch;
            check(number == ((last_number + 1) & 4095),
                  $sformatf("word %0d.%0d read after %0d.%0d (stale or duplicated)", word_epoch, number, last_epoch, last_number));
        end else begin
            full_epoch = last_epoch + ((word_epoch - last_epoch) & 15);
            check(full_epoch <= epoch && number == 0,
                  $sformatf("word %0d.%0d read after %0d.%0d, writer in epoch %0d", word_epoch, number, last_epoch, last_number, epoch));
            last_epoch = full_epoch;
        end
        check(full_epoch > mark_epoch || (full_epoch == mark_epoch && number >= mark_number),
              $sformatf("word %0d.%0d, written before the last read-side reset, read after it", full_epoch, number));
        check(full_epoch == epoch || !epoch_open,
              $sformatf("word of epoch %0d read after the write side was ready in epoch %0d", full_epoch, epoch));
        last_number = number;
        if (full_epoch == epoch)
            epoch_read = epoch_read + 1;
    endtask

    // drain and check that every word of the last epoch arrived
    task automatic drain_and_check();
        writing = 0;
        repeat (4) @(posedge clk_w);
        reading = 1;
        read_rate = 100;
        repeat (4 * DEPTH + 20) @(posedge clk_r);
        check(r_empty, "FIFO not empty after draining");
        check(epoch_written == epoch_read,
              $sformatf("%0d words written in the last epoch, %0d read", epoch_written, epoch_read));
        reading = 0;
        read_rate = 50;
    endtask

    task automatic set_clocks(input real write_period, input real read_period);
        write_half = write_period / 2.0;
        read_half  = read_period / 2.0;
        window_ps  = $rtoi(1000.0 * (write_period < read_period ? write_period : read_period));
    endtask

    // pulse one reset for a number of its own cycles, mid-traffic
    // The access in the first cycle after the reset is forced after the
    // random driver has run on the same edge, so it always wins.
    task automatic reset_write(input integer cycles);
        @(posedge clk_w);
        #(write_half / 3.0) rst_w = 1;
        repeat (cycles) @(posedge clk_w);
        @(negedge clk_w);
        rst_w = 0;
        reset_end = $realtime;
        #0.001 w_en = 1;
    endtask

    task automatic reset_read(input integer cycles);
        @(posedge clk_r);
        #(read_half / 3.0) rst_r = 1;
        mark_epoch = epoch;
        mark_number = epoch_written;
        repeat (cycles) @(posedge clk_r);
        @(negedge clk_r);
        rst_r = 0;
        reset_end = $realtime;
        #0.001 r_en = 1;
    endtask

    // wait for both sides to be ready, at most 13 cycles of each clock after
    // the last reset ended
    task automatic check_release();
        realtime limit;
        limit = reset_end + 13.0 * (2.0 * write_half + 2.0 * read_half);
        while (!(w_ready && r_ready) && $realtime <= limit) begin
            @(posedge clk_w or posedge clk_r);
            #0.01;
        end
        if (($realtime - reset_end) / (limit - reset_end) > worst_release)
            worst_release = ($realtime - reset_end) / (limit - reset_end);
        check(w_ready && r_ready && $realtime <= limit,
              $sformatf("sides ready %.1f ns after the reset, limit %.1f ns", $realtime - reset_end, limit - reset_end));
    endtask

    // write one word at the next write edge
    task automatic write_one();
        @(negedge clk_w);
        #0.001 w_en = 1;
        @(posedge clk_w);
        #0.01;
    endtask

    // read one word at the next read edge
    task automatic read_one();
        @(negedge clk_r);
        #0.001 r_en = 1;
        @(posedge clk_r);
        #0.01;
    endtask

    // time each flag against its latency rule, and fill the FIFO exactly
    task automatic flag_round();
        integer start, filled;
        check(r_empty && !w_full, "FIFO not empty and idle before the round");

        write_one();
        start = read_edges;
        wait (!r_empty);
        if (read_edges - start > worst_empty)
            worst_empty = read_edges - start;
        check(read_edges - start <= 4, $sformatf("r_empty fell %0d read edges after the write", read_edges - start));

        read_one();
        check(r_empty, "r_empty low after the only word was read");
        repeat (8) @(posedge clk_w);

        for (filled = 0; filled < DEPTH; filled = filled + 1) begin
            write_one();
            check(w_full == (filled == DEPTH - 1),
                  $sformatf("w_full %0d after %0d of %0d words", w_full, filled + 1, DEPTH));
        end
        repeat (8) @(posedge clk_r);

        read_one();
        start = write_edges;
        wait (!w_full);
        if (write_edges - start > worst_full)
            worst_full = write_edges - start;
        check(write_edges - start <= 5, $sformatf("w_full fell %0d write edges after the read", write_edges - start));
        check(w_free == 1, $sformatf("w_free %0d once the read was seen", w_free));

        reading = 1;
        read_rate = 100;
        wait (r_empty);
        reading = 0;
        repeat (8) @(posedge clk_w);
        repeat (8) @(posedge clk_r);
        check(w_free == DEPTH, $sformatf("w_free %0d after draining", w_free));
    endtask

    task automatic traffic(input integer words);
        integer start, cycles;
        start = words_read;
        cycles = 0;
        writing = 1;
        reading = 1;
        while (words_read - start < words && cycles < 50 * words) begin
            @(posedge clk_r);
            cycles = cycles + 1;
        end
        check(words_read - start >= words, $sformatf("traffic stalled after %0d words", words_read - start));
    endtask

    // reset either side in mid-traffic, then access at once
    task automatic reset_case(input string name, input real write_period, input real read_period,
                              input bit write_side, input integer cycles, input integer rounds);
        integer n, words_before;
        case_begin(name);
        set_clocks(write_period, read_period);
        words_before = words_read;
        for (n = 0; n < rounds; n = n + 1) begin
            write_rate = 30 + ($urandom % 70);
            read_rate  = 30 + ($urandom % 70);
            traffic(40 + ($urandom % 40));
            if (write_side)
                reset_write(cycles);
            else
                reset_read(cycles);
            check_release();
            traffic(10);
        end
        drain_and_check();
        check(words_read - words_before >= rounds * 50, "too little traffic");
        case_end();
    endtask

    task automatic reset_twice_case(input string name, input real write_period, input real read_period,
                                    input bit write_side);
        integer gap, words_before;
        case_begin(name);
        set_clocks(write_period, read_period);
        words_before = words_read;
        write_rate = 90;
        read_rate = 30;
        for (gap = 0; gap < 40; gap = gap + 1) begin
            traffic(12);
            if (write_side) begin
                reset_write(20);
                #(gap * write_period / 2.0);
                reset_write(1);
            end else begin
                reset_read(20);
                #(gap * read_period / 2.0);
                reset_read(1);
            end
            check_release();
        end
        drain_and_check();
        check(words_read - words_before >= 40 * 12, "too little traffic");
        case_end();
    endtask

    initial begin
        integer n;

        // come out of the power-up reset
        repeat (5) @(posedge clk_w);
        rst_w = 0;
        rst_r = 0;
        repeat (10) @(posedge clk_r);

        case_begin("fill_and_drain");
        writing = 1;
        write_rate = 100;
        repeat (3 * DEPTH) @(posedge clk_w);
        check(w_full && w_free == 0, "FIFO not full after more writes than it holds");
        check_eq(epoch_written, DEPTH, "words accepted");
        drain_and_check();
        case_end();

        case_begin("equal_clocks");
        set_clocks(8.0, 8.0);
        traffic(2000);
        drain_and_check();
        case_end();

        case_begin("fast_writer");
        set_clocks(8.0, 16.667);
        write_rate = 90;
        read_rate = 90;
        traffic(2000);
        drain_and_check();
        case_end();

        case_begin("fast_reader");
        set_clocks(16.667, 8.0);
        write_rate = 90;
        read_rate = 90;
        traffic(2000);
        drain_and_check();
        case_end();

        case_begin("drifting_clocks");
        set_clocks(8.0008, 7.9992);
        write_rate = 100;
        read_rate = 100;
        traffic(3000);
        drain_and_check();
        case_end();

        // resets of the length the reset controller gives
        reset_case("write_reset_long", 8.0, 8.0008, 1, 40, 12);
        reset_case("read_reset_long", 8.0, 8.0008, 0, 40, 12);
        reset_case("write_reset_long_slow_reader", 8.0, 16.667, 1, 40, 12);
        reset_case("read_reset_long_slow_writer", 16.667, 8.0, 0, 40, 12);

        // flag latencies at four clock ratios
        case_begin("flag_latency");
        for (n = 0; n < 16; n = n + 1) begin
            set_clocks(periods[n % 4 + 1], periods[(n / 4 + 2) % 5]);
            flag_round();
        end
        $display("INFO worst r_empty latency %0d read edges, worst w_full latency %0d write edges",
                 worst_empty, worst_full);
        case_end();

        // resets of three cycles, the shortest a reset_sync releases
        reset_case("write_reset_short", 8.0, 8.0008, 1, 3, 12);
        reset_case("read_reset_short", 8.0, 8.0008, 0, 3, 12);
        reset_case("write_reset_short_slow_reader", 8.0, 16.667, 1, 3, 12);
        reset_case("read_reset_short_slow_writer", 16.667, 8.0, 0, 3, 12);

        // both sides at once, overlapping by a random amount
        case_begin("both_resets");
        set_clocks(8.0, 10.0);
        for (n = 0; n < 8; n = n + 1) begin
            traffic(50);
            fork
                reset_write(20 + ($urandom % 10));
                begin
                    #($urandom % 100);
                    reset_read(20);
                end
            join
            check_release();
            traffic(10);
        end
        drain_and_check();
        case_end();

        // one cycle, the shortest any reset can be, against a slow other side
        reset_case("write_reset_one_cycle_slow_reader", 8.0, 40.0, 1, 1, 12);
        reset_case("read_reset_one_cycle_slow_writer", 40.0, 8.0, 0, 1, 12);

        // a second reset swept across the end of the first one's handshake
        reset_twice_case("write_reset_twice", 5.0, 40.0, 1);
        reset_twice_case("read_reset_twice", 40.0, 5.0, 0);
        reset_twice_case("write_reset_twice_slow_writer", 16.667, 8.0, 1);
        reset_twice_case("read_reset_twice_slow_reader", 8.0, 16.667, 0);

        // either side or both, of random length, at random clock ratios
        case_begin("random_resets");
        begin
            integer words_before, length;
            words_before = words_read;
            for (n = 0; n < 80; n = n + 1) begin
                set_clocks(periods[$urandom % 5], periods[$urandom % 5]);
                write_rate = 30 + ($urandom % 70);
                read_rate  = 30 + ($urandom % 70);
                traffic(20 + ($urandom % 40));
                length = ($urandom % 2) ? 1 + ($urandom % 4) : 1 + ($urandom % 60);
                case ($urandom % 5)
                    0: reset_write(length);
                    1: reset_read(length);
                    2: begin
                        reset_write(length);
                        #($urandom % 200);
                        reset_write(1 + ($urandom % 3));
                    end
                    3: begin
                        reset_read(length);
                        #($urandom % 200);
                        reset_read(1 + ($urandom % 3));
                    end
                    default:
                        fork
                            reset_write(length);
                            begin
                                #($urandom % 60);
                                reset_read(1 + ($urandom % 8));
                            end
                        join
                endcase
                check_release();
                traffic(10);
            end
            drain_and_check();
            check(words_read - words_before >= 80 * 30, "too little traffic");
        end
        case_end();

        $display("INFO slowest release used %.0f%% of its limit", 100.0 * worst_release);
        $display("INFO block RAM words taken %0d read edges after their write at the soonest", fewest_edges);
        tests_done();
    end

    initial begin
        #5ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule

// Late arrival of synchronizer input bits
module late_bits #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    input  wire [31:0]      window_ps,
    output reg  [WIDTH-1:0] late,
    output reg  [WIDTH-1:0] from
);

    realtime        changed_at [0:WIDTH-1];
    reg [31:0]      window_then [0:WIDTH-1];
    reg [WIDTH-1:0] last;
    integer         i;

    initial begin
        late = {WIDTH{1'b0}};
        from = {WIDTH{1'b0}};
        last = {WIDTH{1'b0}};
        for (i = 0; i < WIDTH; i = i + 1) begin
            changed_at[i] = -1.0e9;
            window_then[i] = 0;
        end
    end

    // note each bit's last change, its value before it and the window then
    always @(d) begin
        for (i = 0; i < WIDTH; i = i + 1)
            if (d[i] !== last[i]) begin
                from[i] = last[i];
                changed_at[i] = $realtime;
                window_then[i] = window_ps;
            end
        last = d;
    end

    // pick the recent changes that arrive late at this edge
    // The window is the shorter of the one when the bit changed and the one
    // now, so that a change of clock periods does not widen it backwards.
    always @(posedge clk)
        for (i = 0; i < WIDTH; i = i + 1)
            late[i] = 1000.0 * ($realtime - changed_at[i]) < (window_then[i] < window_ps ? window_then[i] : window_ps)
                      && ($urandom % 4) == 0;

endmodule
