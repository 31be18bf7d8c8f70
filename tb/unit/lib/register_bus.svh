// Register bus master of the unit testbenches
// Include inside the testbench module after unit_check.svh. The bus runs on
// `RB_CLOCK, which is clk unless the testbench defines it first.

`ifndef RB_CLOCK
`define RB_CLOCK clk
`endif

    task automatic rb_write(input [15:0] addr, input [31:0] data);
        @(negedge `RB_CLOCK);
        rb_addr = addr;
        rb_wdata = data;
        rb_we = 1;
        @(negedge `RB_CLOCK);
        rb_we = 0;
    endtask

    task automatic rb_read(input [15:0] addr, output [31:0] data, output bit answered);
        integer n;
        @(negedge `RB_CLOCK);
        rb_addr = addr;
        rb_re = 1;
        @(negedge `RB_CLOCK);
        rb_re = 0;
        answered = 0;
        data = 0;
        for (n = 0; n < 16 && !answered; n = n + 1) begin
            if (rb_rack) begin
                answered = 1;
                data = rb_rdata;
                check(n < 8, $sformatf("read of 0x%04h answered after %0d cycles", addr, n + 1));
            end
            @(negedge `RB_CLOCK);
        end
    endtask

    // rb_rdata is zero unless the unit answers
    always @(posedge `RB_CLOCK)
        if (!rb_rack && rb_rdata != 0)
            check(0, $sformatf("rb_rdata 0x%h without rb_rack", rb_rdata));
