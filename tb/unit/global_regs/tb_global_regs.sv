// Global registers testbench
`timescale 1ns / 1ps

module tb_global_regs;

    `include "unit_check.svh"

    reg clk = 0;
    reg rst = 1;

    always #4 clk = ~clk;

    reg         pps = 0;
    wire [63:0] tick;
    wire [15:0] tick_gray;
    reg  [1:0]  feed_up = 2'b00;
    reg         pll_locked = 1;
    reg  [31:0] sess_flag = 0;
    wire        host_enable;
    wire        mdc, mdio_out, mdio_oe;
    wire [4:0]  phy_reset;
    reg  [15:0] rb_addr = 0;
    reg  [31:0] rb_wdata = 0;
    reg         rb_we = 0, rb_re = 0;
    wire [31:0] rb_rdata;
    wire        rb_rack;

    // MDIO line with a pull-up and a PHY model
    reg  phy_drive = 0;
    reg  phy_bit = 1;
    wire mdio_line = mdio_oe ? mdio_out : phy_drive ? phy_bit : 1'b1;

    global_regs dut (
        .clk(clk), .rst(rst),
        .pps(pps), .tick(tick), .tick_gray(tick_gray),
        .feed_up(feed_up), .pll_locked(pll_locked), .sess_flag(sess_flag),
        .host_enable(host_enable),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line), .phy_reset(phy_reset),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack)
    );

    // register bus
    `include "register_bus.svh"

    task automatic read_reg(input [15:0] addr, output [31:0] data);
        bit answered;
        rb_read(addr, data, answered);
        check(answered, $sformatf("register 0x%04h not answered", addr));
    endtask

    // tick: one step per cycle out of reset, and its registered Gray copy
    reg [63:0] tick_last;
    bit        tick_seen = 0;

    always @(posedge clk) begin
        if (case_name != "" && !rst && tick_seen) begin
            check(tick == tick_last + 1, $sformatf("tick stepped from %0d to %0d", tick_last, tick));
            check(tick_gray == (tick_last[15:0] ^ (tick_last[15:0] >> 1)) || tick_gray == (tick[15:0] ^ (tick[15:0] >> 1)),
                  $sformatf("tick_gray 0x%04h for tick %0d", tick_gray, tick));
        end
        tick_last <= tick;
        tick_seen <= !rst;
    end

    // MDIO frames as the PHY sees them on rising MDC edges
    // A frame starts after at least 32 ones and the start bits 01. The PHY
    // answers a read with a zero in the second turnaround bit, then data.
    reg [63:0] mdio_bits = 0;
    reg [31:0] mdio_frame = 0;
    integer    mdio_edges = 0;
    integer    mdio_frames = 0;
    integer    since_start = -1;
    bit        read_op = 0;
    realtime   last_rise = 0, rise_period = 0;
    reg [15:0] phy_data = 16'hA55A;

    always @(posedge mdc) begin
        rise_period = $realtime - last_rise;
        last_rise = $realtime;
        mdio_bits = {mdio_bits[62:0], mdio_line};
        mdio_edges = mdio_edges + 1;
        if (since_start < 0 && mdio_bits[33:0] == {32'hFFFF_FFFF, 2'b01})
            since_start = 0;
        else if (since_start >= 0)
            since_start = since_start + 1;
        if (since_start == 2)
            read_op = mdio_bits[1:0] == 2'b10;
        if (since_start == 30) begin
            mdio_frame = mdio_bits[31:0];
            mdio_frames = mdio_frames + 1;
            since_start = -1;
        end
        #20;
        if (read_op && since_start >= 13 && since_start <= 29) begin
            phy_drive = 1;
            phy_bit = (since_start == 13) ? 1'b0 : phy_data[15 - (since_start - 14)];
        end else
            phy_drive = 0;
    end

    task automatic mdio_run(input bit read, input [4:0] phy, input [4:0] register, input [15:0] data, output [31:0] status);
        integer n;
        mdio_frames = 0;
        rb_write(16'h0018, {read, 5'd0, phy, register, data});
        read_reg(16'h0019, status);
        check(status[31], "MDIO_STATUS not busy after MDIO_CMD");
        for (n = 0; n < 10000 && status[31]; n = n + 1) begin
            repeat (50) @(negedge clk);
            read_reg(16'h0019, status);
        end
        check(!status[31], "MDIO transaction never finished");
    endtask

    integer n;
    reg [31:0] value, low, high, status;
    reg [63:0] edge_tick;
    bit answered;

    initial begin
        repeat (20) @(negedge clk);
        rst = 0;

        // identification, control, status and the address registers
        case_begin("registers");
        read_reg(16'h0000, value);
        check_eq(value, 32'h4D444631, "ID");
        read_reg(16'h0002, value);
        check_eq(value, 0, "CONTROL after reset");
        check(!host_enable, "host path enabled after reset");
        rb_write(16'h0002, 1);
        read_reg(16'h0002, value);
        check_eq(value, 1, "CONTROL");
        check(host_enable, "host_enable not set by CONTROL bit 0");
        feed_up = 2'b10;
        repeat (4) @(negedge clk);
        read_reg(16'h0003, value);
        check_eq(value & 7, 3'b110, "STATUS with feed B up");
        feed_up = 2'b01;
        repeat (4) @(negedge clk);
        read_reg(16'h0003, value);
        check_eq(value & 7, 3'b101, "STATUS with feed A up");
        rb_write(16'h0010, 32'h0000_1122);
        rb_write(16'h0011, 32'h3344_5566);
        rb_write(16'h0012, 32'h0A00_0001);
        rb_write(16'h0013, 32'h0000_AABB);
        rb_write(16'h0014, 32'hCCDD_EEFF);
        rb_write(16'h000A, 32'h1234_5678);
        rb_write(16'h000B, 32'h9ABC_DEF0);
        read_reg(16'h0010, value); check_eq(value, 32'h0000_1122, "LOCAL_MAC_HI");
        read_reg(16'h0011, value); check_eq(value, 32'h3344_5566, "LOCAL_MAC_LO");
        read_reg(16'h0012, value); check_eq(value, 32'h0A00_0001, "LOCAL_IP");
        read_reg(16'h0013, value); check_eq(value, 32'h0000_AABB, "GATEWAY_MAC_HI");
        read_reg(16'h0014, value); check_eq(value, 32'hCCDD_EEFF, "GATEWAY_MAC_LO");
        read_reg(16'h000A, value); check_eq(value, 32'h1234_5678, "TOD_OFFSET_LO");
        read_reg(16'h000B, value); check_eq(value, 32'h9ABC_DEF0, "TOD_OFFSET_HI");
        rb_write(16'h001A, 32'h15);
        read_reg(16'h001A, value);
        check_eq(value, 32'h15, "PHY_RESET");
        check_eq(phy_reset, 5'h15, "phy_reset outputs");
        rb_write(16'h001A, 0);
        rb_write(16'h0000, 32'hFFFF_FFFF);
        read_reg(16'h0000, value);
        check_eq(value, 32'h4D444631, "ID after a write");
        rb_read(16'h0100, value, answered);
        check(!answered, "channel register answered by global_regs");
        case_end();

        // SESSION_FLAGS: set by a mismatch, cleared by writing one, set wins
        case_begin("session_flags");
        @(negedge clk);
        sess_flag = 32'h8000_0005;
        @(negedge clk);
        sess_flag = 0;
        read_reg(16'h0004, value);
        check_eq(value, 32'h8000_0005, "SESSION_FLAGS after two mismatches");
        rb_write(16'h0004, 32'h0000_0001);
        read_reg(16'h0004, value);
        check_eq(value, 32'h8000_0004, "SESSION_FLAGS after clearing bit 0");
        // the write reaches the decode one cycle after its strobe
        @(negedge clk);
        rb_addr = 16'h0004;
        rb_wdata = 32'h8000_0000;
        rb_we = 1;
        @(negedge clk);
        rb_we = 0;
        sess_flag = 32'h8000_0000;
        @(negedge clk);
        sess_flag = 0;
        read_reg(16'h0004, value);
        check_eq(value, 32'h8000_0004, "SESSION_FLAGS bit set and cleared in one cycle");
        case_end();

        // tick counts every cycle, TICK_LO latches TICK_HI
        case_begin("tick");
        repeat (100) @(negedge clk);
        low = tick[31:0];
        read_reg(16'h0008, value);
        check(value >= low && value <= low + 10, $sformatf("TICK_LO %0d, tick was %0d at the read", value, low));
        read_reg(16'h0009, value);
        check_eq(value, 0, "TICK_HI");
        case_end();

        // PPS captures tick two to four cycles after the edge
        case_begin("pps");
        for (n = 0; n < 4; n = n + 1) begin
            repeat (50 + n) @(negedge clk);
            #(n * 1.7);
            edge_tick = tick;
            pps = 1;
            repeat (4) @(negedge clk);
            pps = 0;
            repeat (10) @(negedge clk);
            read_reg(16'h000C, value);
            check(value >= edge_tick[31:0] + 2 && value <= edge_tick[31:0] + 4,
                  $sformatf("PPS_TICK_LO %0d for an edge at tick %0d", value, edge_tick));
            read_reg(16'h000D, value);
            check_eq(value, 0, "PPS_TICK_HI");
        end
        case_end();

        // MDIO write and read, clause 22 frames at one core cycle in 64
        case_begin("mdio");
        mdio_run(0, 5'd3, 5'd9, 16'hBEEF, status);
        check_eq(mdio_frames, 1, "MDIO frames of a write");
        check_eq(mdio_frame, {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hBEEF}, "write frame");
        check(rise_period > 511.0 && rise_period < 513.0, $sformatf("MDC period %0.1f ns", rise_period));
        mdio_run(1, 5'd17, 5'd2, 16'h0000, status);
        check_eq(mdio_frames, 1, "MDIO frames of a read");
        check_eq(mdio_frame[31:18], {2'b01, 2'b10, 5'd17, 5'd2}, "read frame header");
        check_eq(mdio_frame[16:0], {1'b0, phy_data}, "read turnaround and data on the line");
        check_eq(status[15:0], phy_data, "MDIO_STATUS read data");

        // a command written while busy is ignored
        mdio_frames = 0;
        rb_write(16'h0018, {1'b0, 5'd0, 5'd1, 5'd1, 16'h1111});
        rb_write(16'h0018, {1'b0, 5'd0, 5'd2, 5'd2, 16'h2222});
        read_reg(16'h0018, value);
        check_eq(value, {1'b0, 5'd0, 5'd1, 5'd1, 16'h1111}, "MDIO_CMD after a write while busy");
        repeat (64 * 70) @(negedge clk);
        check_eq(mdio_frames, 1, "MDIO frames after two commands");
        check_eq(mdio_frame, {2'b01, 2'b01, 5'd1, 5'd1, 2'b10, 16'h1111}, "frame of the first command");
        case_end();

        // core reset clears the registers; the first access after it works
        case_begin("reset");
        rb_write(16'h0002, 1);
        rb_write(16'h001A, 5'h1F);
        @(negedge clk);
        rst = 1;
        repeat (10) @(negedge clk);
        rst = 0;
        rb_addr = 16'h0002;
        rb_re = 1;
        @(negedge clk);
        rb_re = 0;
        for (n = 0; n < 16 && !rb_rack; n = n + 1)
            @(negedge clk);
        check(rb_rack && rb_rdata == 0, "CONTROL not read as zero in the first cycle after the reset");
        check(!host_enable && phy_reset == 0, "outputs not cleared by the reset");
        check(tick < 40, $sformatf("tick %0d soon after the reset", tick));
        read_reg(16'h001A, value);
        check_eq(value, 0, "PHY_RESET after the reset");
        case_end();

        tests_done();
    end

    initial begin
        #10ms;
        $display("ERROR time-out");
        $finish(0);
    end

endmodule
