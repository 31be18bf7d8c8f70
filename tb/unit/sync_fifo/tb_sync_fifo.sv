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

    sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .clk(clk), .rst(rst), .w_en(w_en), .w_data(w_data), .w_full(w_full),
        .r_en(r_en), .r_data(r_data), .r_empty(r_empty)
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
        w_en <= ($urandom % 100) < write_rate;
        w_data <= $urandom;
        r_en <= ($urandom % 100) < read_rate;
    end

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

        tests_done();
    end

    initial begin
        #1ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
