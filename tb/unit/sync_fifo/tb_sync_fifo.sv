// Synchronous FIFO testbench
`timescale 1ns / 1ps

module tb_sync_fifo;

    `include "unit_check.svh"

    localparam WIDTH = 16;
    localparam DEPTH_LOG2 = 3;
    localparam DEPTH = 1 << DEPTH_LOG2;

    reg clk = 0;
    reg rst = 1;

    always #4 clk = ~clk;

    reg              w_en = 0, r_en = 0;
    reg  [WIDTH-1:0] w_data = 0;
    wire             w_full, r_empty;
    wire [WIDTH-1:0] r_data;
    wire             block_w_full, block_r_empty;
    wire [WIDTH-1:0] block_r_data;
    bit              driving = 1;

    sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .clk(clk), .rst(rst), .w_en(w_en), .w_data(w_data), .w_full(w_full),
        .r_en(r_en), .r_data(r_data), .r_empty(r_empty)
    );

    // the block RAM build takes the same traffic and must match at every edge
    sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_RAM(1)) dut_block (
        .clk(clk), .rst(rst), .w_en(w_en), .w_data(w_data), .w_full(block_w_full),
        .r_en(r_en), .r_data(block_r_data), .r_empty(block_r_empty)
    );

    // reference queue; a word is shown at the head while the FIFO is not empty
    reg [WIDTH-1:0] model [$];
    integer written = 0, read = 0;
    integer write_rate = 50, read_rate = 50;

    always @(posedge clk) begin
        if (rst) begin
            model.delete();
        end else if (case_name != "") begin
            check(r_empty == (model.size() == 0), $sformatf("r_empty %0d with %0d words held", r_empty, model.size()));
            check(w_full == (model.size() == DEPTH), $sformatf("w_full %0d with %0d words held", w_full, model.size()));
            check(block_r_empty == r_empty && block_w_full == w_full,
                  $sformatf("block RAM flags r_empty %0d w_full %0d, LUT RAM %0d %0d", block_r_empty, block_w_full, r_empty, w_full));
            if (model.size() != 0)
                check_eq(block_r_data, model[0], "block RAM word at the head");
            if (r_en && !r_empty) begin
                check_eq(r_data, model[0], "word at the head");
                void'(model.pop_front());
                read = read + 1;
            end
            if (w_en && !w_full) begin
                model.push_back(w_data);
                written = written + 1;
            end
        end
    end

    always @(negedge clk) begin
        if (driving) begin
            w_en <= ($urandom % 100) < write_rate;
            w_data <= $urandom;
            r_en <= ($urandom % 100) < read_rate;
        end
    end

    // one cycle of chosen traffic
    task automatic step(input bit write, input bit read);
        @(negedge clk);
        w_en = write;
        w_data = $urandom;
        r_en = read;
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst = 0;

        // random traffic at three balances
        case_begin("random_traffic");
        write_rate = 50; read_rate = 50;
        repeat (3000) @(negedge clk);
        write_rate = 90; read_rate = 30;
        repeat (3000) @(negedge clk);
        write_rate = 30; read_rate = 90;
        repeat (3000) @(negedge clk);
        check(read > 2000, $sformatf("only %0d words read", read));
        case_end();

        // full and empty held against writes and reads
        case_begin("full_and_empty");
        write_rate = 100; read_rate = 0;
        repeat (40) @(negedge clk);
        check(w_full, "not full after 40 writes");
        write_rate = 0; read_rate = 100;
        repeat (40) @(negedge clk);
        check(r_empty, "not empty after 40 reads");
        case_end();

        // reset with words held, then a write and a read in the first cycle after it
        case_begin("reset_then_access");
        write_rate = 100; read_rate = 0;
        repeat (5) @(negedge clk);
        rst = 1;
        repeat (3) @(negedge clk);
        rst = 0;
        write_rate = 100; read_rate = 100;
        #0.001;
        w_en = 1;
        r_en = 1;
        repeat (200) @(negedge clk);
        write_rate = 0;
        repeat (20) @(negedge clk);
        check(r_empty, "not empty after draining");
        case_end();

        // Every push and pop pattern at the head, at every fill from empty to
        // three words and at full. These are the cycles in which the block
        // RAM build takes the head or the word behind it from a register
        // instead of the block.
        case_begin("head_patterns");
        driving = 0;
        begin
            integer fill, pattern, n;
            for (fill = 0; fill <= DEPTH; fill = fill + 1) begin
                if (fill > 3 && fill < DEPTH)
                    continue;
                for (pattern = 0; pattern < 64; pattern = pattern + 1) begin
                    step(0, 0);
                    rst = 1;
                    step(0, 0);
                    rst = 0;
                    for (n = 0; n < fill; n = n + 1)
                        step(1, 0);
                    for (n = 0; n < 3; n = n + 1)
                        step(pattern[2*n], pattern[2*n+1]);
                    step(0, 1);
                    step(0, 1);
                end
            end
            step(0, 0);
            check(written > 0 && read > 0, "no traffic");
        end
        driving = 1;
        case_end();

        tests_done();
    end

    initial begin
        #1ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
