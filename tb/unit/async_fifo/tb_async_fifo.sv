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

    // write side
    always @(posedge clk_w) begin
        if (case_name != "") begin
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

        if (r_en && !r_empty) begin
            check_read(r_data);
            words_read = words_read + 1;
        end
    end

    always @(negedge clk_r) begin
        r_en <= reading && ($urandom % 100) < read_rate;
    end

    // order check: same epoch consecutive, a new epoch from its first word
    task automatic check_read(input [WIDTH-1:0] word);
        integer word_epoch, number;
        word_epoch = word[15:12];
        number = word[11:0];
        if (word_epoch == (last_epoch & 15)) begin
            check(number == ((last_number + 1) & 4095),
                  $sformatf("word %0d.%0d read after %0d.%0d (stale or duplicated)", word_epoch, number, last_epoch, last_number));
        end else begin
            check(word_epoch == (epoch & 15) && number == 0,
                  $sformatf("word %0d.%0d read after %0d.%0d, writer in epoch %0d", word_epoch, number, last_epoch, last_number, epoch));
            last_epoch = epoch;
        end
        last_number = number;
        if (word_epoch == (epoch & 15))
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
        #0.001 w_en = 1;
    endtask

    task automatic reset_read(input integer cycles);
        @(posedge clk_r);
        #(read_half / 3.0) rst_r = 1;
        repeat (cycles) @(posedge clk_r);
        @(negedge clk_r);
        rst_r = 0;
        #0.001 r_en = 1;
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
            traffic(10);
        end
        drain_and_check();
        check(words_read - words_before >= rounds * 50, "too little traffic");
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
            traffic(10);
        end
        drain_and_check();
        case_end();

        tests_done();
    end

    initial begin
        #5ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
