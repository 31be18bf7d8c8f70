// Port statistics merge testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module stat_merge_tb;

    localparam N     = 12;
    localparam DEPTH = 512;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    reg  [N-1:0]             in_valid = {N{1'b0}};
    reg  [N*`ST_W-1:0]       in_id = 0;
    reg  [N*`ST_AMT_W-1:0]   in_amount = 0;
    wire                     st_valid, overrun;
    wire [`ST_W-1:0]         st_id;
    wire [`ST_AMT_W-1:0]     st_amount;

    stat_merge #(.N(N)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_id(in_id), .in_amount(in_amount), .in_ready(), .st_ready(1'b1),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount), .overrun(overrun)
    );

    integer errors = 0;
    integer checks = 0;
    integer sent = 0, received = 0, overruns = 0;
    integer expect_overrun = 0;

    // expected events per source
    reg [`ST_W+`ST_AMT_W-1:0] queue [0:N*DEPTH-1];
    integer head [0:N-1];
    integer tail [0:N-1];
    integer next_gap [0:N-1];

    integer s;
    initial
        for (s = 0; s < N; s = s + 1) begin
            head[s]     = 0;
            tail[s]     = 0;
            next_gap[s] = 0;
        end

    // check every output against the queue of its source
    integer source;

    always @(posedge clk) begin
        if (overrun) begin
            overruns = overruns + 1;
            if (!expect_overrun) begin
                errors = errors + 1;
                $display("%t FAIL overrun with events 16 cycles apart", $time);
            end
        end
        if (st_valid) begin
            received = received + 1;
            checks   = checks + 1;
            source   = st_id[8:4];
            if (source >= N || head[source] == tail[source]) begin
                errors = errors + 1;
                $display("%t FAIL event 0x%03h %0d from no waiting source", $time, st_id, st_amount);
            end else begin
                if ({st_id, st_amount} !== queue[source * DEPTH + head[source] % DEPTH]) begin
                    errors = errors + 1;
                    $display("%t FAIL source %0d gave 0x%03h %0d, expected 0x%07h", $time, source, st_id, st_amount,
                             queue[source * DEPTH + head[source] % DEPTH]);
                end
                head[source] = head[source] + 1;
            end
        end
    end

    // drive sources: every one at once, then random gaps of at least min_gap
    task drive;
        input integer cycles;
        input integer min_gap;
        input integer together;
        integer t, k;
        reg [`ST_W-1:0] id;
        reg [3:0]  counter;
        reg [15:0] amount;
        begin
            for (t = 0; t < cycles; t = t + 1) begin
                @(negedge clk);
                in_valid = {N{1'b0}};
                for (k = 0; k < N; k = k + 1) begin
                    if (next_gap[k] > 0)
                        next_gap[k] = next_gap[k] - 1;
                    if (next_gap[k] == 0 && (together || ($random & 3) == 0)) begin
                        counter = 4'd8 + ($random & 3);
                        id      = {2'd2, k[4:0], counter};
                        amount  = $random;
                        in_valid[k] = 1'b1;
                        in_id[k*`ST_W +: `ST_W]             = id;
                        in_amount[k*`ST_AMT_W +: `ST_AMT_W] = amount;
                        if (!expect_overrun || dut.full[k] == 1'b0) begin
                            queue[k * DEPTH + tail[k] % DEPTH] = {id, amount};
                            tail[k] = tail[k] + 1;
                        end
                        sent = sent + 1;
                        next_gap[k] = min_gap + ($random & 15);
                    end
                end
            end
            @(negedge clk);
            in_valid = {N{1'b0}};
            repeat (40) @(posedge clk);
        end
    endtask

    task check_drained;
        integer k;
        begin
            for (k = 0; k < N; k = k + 1) begin
                checks = checks + 1;
                if (head[k] != tail[k]) begin
                    errors = errors + 1;
                    $display("%t FAIL source %0d has %0d events missing", $time, k, tail[k] - head[k]);
                    head[k] = tail[k];
                end
            end
        end
    endtask

    initial begin
        $display("stat_merge testbench: %0d sources", N);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        $display("-- all sources in one cycle");
        drive(1, 16, 1);
        check_drained;
        $display("%t sent %0d, received %0d", $time, sent, received);

        $display("-- all sources, 16 to 31 cycles apart");
        drive(2000, 16, 1);
        check_drained;
        $display("%t sent %0d, received %0d", $time, sent, received);

        $display("-- random sources, at least 16 cycles apart");
        drive(20000, 16, 0);
        check_drained;
        $display("%t sent %0d, received %0d", $time, sent, received);

        // closer events must be seen as overruns, never as wrong data
        $display("-- all sources every 4 cycles, overruns expected");
        expect_overrun = 1;
        drive(200, 4, 1);
        check_drained;
        expect_overrun = 0;
        checks = checks + 1;
        $display("%t overruns flagged: %0d", $time, overruns);
        if (overruns == 0) begin
            errors = errors + 1;
            $display("%t FAIL no overrun flagged", $time);
        end

        if (errors == 0) begin
            $display("PASS: %0d checks", checks);
            $finish;
        end else begin
            $display("FAIL: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
    end

    initial begin
        #5_000_000;
        $display("FAIL: time limit reached");
        $fatal(1);
    end

endmodule
