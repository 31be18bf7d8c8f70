// Classifier rate testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_classifier_rate;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = !clk;

    reg                da_valid = 1'b0, db_valid = 1'b0;
    wire               da_ready, db_ready;
    reg  [`DESC_W-1:0] da = 0, db = 0;
    wire               ev_valid, host_valid, st_valid, rb_rack;
    wire [`EV_W-1:0]   ev;
    wire [`FH_W-1:0]   host_fh;
    wire [15:0]        host_arr;
    wire [`ST_W-1:0]   st_id;
    wire [15:0]        st_amount;
    wire [31:0]        rb_rdata;
    reg  [15:0]        rb_addr = 0;
    reg  [31:0]        rb_wdata = 0;
    reg                rb_we = 1'b0;

    classifier dut (
        .clk(clk), .rst(rst),
        .da_valid(da_valid), .da_ready(da_ready), .da(da),
        .db_valid(db_valid), .db_ready(db_ready), .db(db),
        .ev_valid(ev_valid), .ev_ready(1'b1), .ev(ev),
        .host_valid(host_valid), .host_ready(1'b1), .host_fh(host_fh), .host_arr(host_arr),
        .st_valid(st_valid), .st_id(st_id), .st_amount(st_amount),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(1'b0),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // descriptors of kind 0 for channel 0, one sequence number each
    function [`DESC_W-1:0] packet;
        input [63:0] seq;
        reg   [`DESC_W-1:0] d;
        integer b;
        begin
            d = 0;
            d[`DESC_KIND]   = `KIND_UDP;
            d[`DESC_LEN]    = 11'd100;
            d[`DESC_DST_IP] = 32'hEF000001;
            d[`DESC_DPORT]  = 16'd4000;
            for (b = 0; b < 8; b = b + 1)
                d[78 + 8*(10 + b) +: 8] = seq[63 - 8*b -: 8];
            d[78 + 8*19 +: 8] = 8'd1;
            packet = d;
        end
    endfunction

    task reg_write(input [15:0] addr, input [31:0] data);
        begin
            @(posedge clk);
            rb_addr <= addr; rb_wdata <= data; rb_we <= 1'b1;
            @(posedge clk);
            rb_we <= 1'b0;
            repeat (16) @(posedge clk);
        end
    endtask

    integer taken = 0, events = 0, cycles = 0, errors = 0;
    reg [63:0] next_a = 64'd1000, next_b = 64'd5000, expect_a = 64'd1000, expect_b = 64'd5000;

    // Both feeds offer a descriptor in every cycle.
    always @(posedge clk) begin
        if (da_valid && da_ready) begin
            taken  = taken + 1;
            next_a = next_a + 1;
            da    <= packet(next_a);
        end
        if (db_valid && db_ready) begin
            taken  = taken + 1;
            next_b = next_b + 1;
            db    <= packet(next_b);
        end
        if (ev_valid) begin
            events = events + 1;
            if (ev[`EV_FH] >> 27 == 0) begin
                if (ev[`EV_SEQ] !== expect_a) errors = errors + 1;
                expect_a = expect_a + 1;
            end else begin
                if (ev[`EV_SEQ] !== expect_b) errors = errors + 1;
                expect_b = expect_b + 1;
            end
        end
    end

    initial begin
        $display("tb_classifier_rate: start");
        repeat (300) @(posedge clk);
        rst <= 1'b0;
        reg_write(16'h0101, 32'hEF000001);
        reg_write(16'h0102, 32'd4000);
        reg_write(16'h0100, 32'd1);
        repeat (40) @(posedge clk);

        da <= packet(next_a);
        db <= packet(next_b);
        da_valid <= 1'b1;
        db_valid <= 1'b1;
        $display("tb_classifier_rate: both feeds offering a descriptor every cycle for 4000 cycles");
        repeat (4000) @(posedge clk);
        da_valid <= 1'b0;
        db_valid <= 1'b0;
        repeat (40) @(posedge clk);

        $display("tb_classifier_rate: %0d descriptors taken, %0d events, %0d out of order", taken, events, errors);
        if (taken >= 1000 && events == taken && errors == 0)
            $display("tb_classifier_rate: PASS, one descriptor per %0.2f cycles", 4000.0 / taken);
        else
            $display("tb_classifier_rate: FAIL, needs 1000 descriptors in 4000 cycles");
        $finish;
    end

endmodule
