// Host path development testbench
`timescale 1ns/1ps
`include "mdf_defs.vh"

module tb_host;

    // generate clocks and resets
    reg clk_core = 1'b0, clk_bridge = 1'b0;
    reg rst_core = 1'b1, rst_bridge = 1'b1;
    always #4 clk_core = !clk_core;
    always #8.333 clk_bridge = !clk_bridge;

    integer errors = 0;
    integer checks = 0;

    // declare chip pins
    wire [7:0] ft_data_out;
    wire       ft_data_oe, ft_rd_n, ft_wr_n, ft_oe_n;
    reg  [7:0] ft_data_in = 8'h00;
    reg        ft_rxf_n = 1'b1, ft_txe_n = 1'b1;
    wire [4:0] dom_reset_req;

    // merge register answers
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    wire        rb_we, rb_re;
    wire [31:0] rd_global, rd_stats;
    wire        ack_global, ack_stats;
    reg  [31:0] rd_dummy = 32'd0;
    reg         ack_dummy = 1'b0;
    wire [31:0] rb_rdata = rd_global | rd_stats | rd_dummy;
    wire        rb_rack  = ack_global | ack_stats | ack_dummy;

    // drive host FIFOs, core side
    reg              hr_we = 1'b0;
    reg  [`EW_W-1:0] hr_word = {`EW_W{1'b0}};
    wire [10:0]      hr_free;
    wire             hr_online;
    wire             htx_valid, htx_feed;
    reg              htx_ready = 1'b0;
    wire [`EW_W-1:0] htx_word;

    // feed statistics sources 0 to 5; 6 is the bridge
    reg  [5:0]             tb_st_valid = 6'd0;
    reg  [6*`ST_W-1:0]     tb_st_id = {6*`ST_W{1'b0}};
    reg  [6*`ST_AMT_W-1:0] tb_st_amount = {6*`ST_AMT_W{1'b0}};
    wire                   st_valid_host;
    wire [`ST_W-1:0]       st_id_host;
    wire [`ST_AMT_W-1:0]   st_amt_host;

    wire [63:0] tick;
    wire [15:0] tick_gray;
    wire        host_enable, mdc, mdio_out, mdio_oe;
    wire [4:0]  phy_reset;
    reg         pps = 1'b0;
    reg  [31:0] sess_flag = 32'd0;
    reg         mdio_phy = 1'b1;
    wire        mdio_line = mdio_oe ? mdio_out : mdio_phy;

    host_bridge bridge (
        .clk_bridge(clk_bridge), .rst_bridge(rst_bridge),
        .ft_data_in(ft_data_in), .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe),
        .ft_rxf_n(ft_rxf_n), .ft_txe_n(ft_txe_n), .ft_rd_n(ft_rd_n), .ft_wr_n(ft_wr_n), .ft_oe_n(ft_oe_n),
        .dom_reset_req(dom_reset_req),
        .clk_core(clk_core), .rst_core(rst_core),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rb_rdata), .rb_rack(rb_rack),
        .hr_we(hr_we), .hr_word(hr_word), .hr_free(hr_free), .hr_online(hr_online),
        .htx_valid(htx_valid), .htx_ready(htx_ready), .htx_word(htx_word), .htx_feed(htx_feed),
        .st_valid(st_valid_host), .st_id(st_id_host), .st_amount(st_amt_host)
    );

    global_regs globals (
        .clk(clk_core), .rst(rst_core),
        .pps(pps), .tick(tick), .tick_gray(tick_gray),
        .feed_up(2'b01), .pll_locked(1'b1), .sess_flag(sess_flag),
        .host_enable(host_enable),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line), .phy_reset(phy_reset),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rd_global), .rb_rack(ack_global)
    );

    stats #(.NSRC(7)) counters (
        .clk(clk_core), .rst(rst_core),
        .st_valid({st_valid_host, tb_st_valid}),
        .st_id({st_id_host, tb_st_id}),
        .st_amount({st_amt_host, tb_st_amount}), .st_ready(), .st_lost(1'b0),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_we(rb_we), .rb_re(rb_re),
        .rb_rdata(rd_stats), .rb_rack(ack_stats)
    );

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("tb_host: FAIL at %0t ns: %0s", $time, what);
        end
    endtask

    // answer 0x2000 to 0x20FF after 1 to 8 cycles
    reg [31:0] dummy_regs [0:255];
    reg [3:0]  dummy_wait = 4'd0;
    reg [7:0]  dummy_index = 8'd0;
    integer    n;
    initial for (n = 0; n < 256; n = n + 1) dummy_regs[n] = 32'd0;

    always @(posedge clk_core) begin
        ack_dummy <= 1'b0;
        rd_dummy  <= 32'd0;
        if (rb_we && rb_addr[15:8] == 8'h20)
            dummy_regs[rb_addr[7:0]] <= rb_wdata;
        if (rb_re && rb_addr[15:8] == 8'h20) begin
            dummy_wait  <= 4'd1 + (rb_addr[2:0]);
            dummy_index <= rb_addr[7:0];
        end else if (dummy_wait == 4'd1) begin
            ack_dummy  <= 1'b1;
            rd_dummy   <= dummy_regs[dummy_index];
            dummy_wait <= 4'd0;
        end else if (dummy_wait != 4'd0)
            dummy_wait <= dummy_wait - 4'd1;
    end

    // queue host to engine bytes
    reg [7:0] to_engine [0:65535];
    integer   to_engine_wr = 0, to_engine_rd = 0;
    reg       rxf_stall = 1'b0, txe_stall = 1'b0;
    reg       oe_was_high = 1'b1;

    // collect engine to host bytes
    reg [7:0] to_host [0:65535];
    integer   to_host_wr = 0, to_host_rd = 0;

    always @(posedge clk_bridge) begin
        // move bytes on edges with strobe and flag low
        if (!ft_rd_n && !ft_rxf_n) begin
            if (ft_oe_n || oe_was_high)
                fail("RD# low without OE# low one cycle before");
            to_engine_rd = to_engine_rd + 1;
        end
        if (!ft_wr_n && !ft_txe_n) begin
            if (!ft_data_oe)
                fail("WR# low with the data bus not driven");
            to_host[to_host_wr[15:0]] = ft_data_out;
            to_host_wr = to_host_wr + 1;
        end
        oe_was_high = ft_oe_n;
        if (!ft_oe_n && ft_data_oe)
            fail("bus driven by both sides");

        // change flags and data after the edge
        rxf_stall = ($random % 11) == 0;
        txe_stall = ($random % 7) == 0;
        #1;
        ft_rxf_n   = rst_bridge || (to_engine_rd >= to_engine_wr) || rxf_stall;
        ft_txe_n   = txe_stall;
        ft_data_in = ft_oe_n ? 8'hxx : to_engine[to_engine_rd[15:0]];
    end

    // drive the host side
    task put(input [7:0] b);
        begin
            to_engine[to_engine_wr[15:0]] = b;
            to_engine_wr = to_engine_wr + 1;
        end
    endtask

    task get(output [7:0] b);
        integer waited;
        begin
            waited = 0;
            while (to_host_rd >= to_host_wr && waited < 200000) begin
                @(posedge clk_bridge);
                waited = waited + 1;
            end
            if (to_host_rd >= to_host_wr) begin
                fail("no answer from the engine");
                b = 8'h00;
            end else begin
                b = to_host[to_host_rd[15:0]];
                to_host_rd = to_host_rd + 1;
            end
        end
    endtask

    task reg_write(input [15:0] number, input [31:0] data);
        reg [7:0] b;
        begin
            put(8'hA1); put(number[15:8]); put(number[7:0]);
            put(data[31:24]); put(data[23:16]); put(data[15:8]); put(data[7:0]);
            get(b);
            checks = checks + 1;
            if (b !== 8'hB1)
                fail("WRITE not answered by WRITE_ACK");
        end
    endtask

    task reg_read(input [15:0] number, output [31:0] data);
        begin
            put(8'hA2); put(number[15:8]); put(number[7:0]);
            read_answer(data);
        end
    endtask

    task read_answer(output [31:0] data);
        reg [7:0] b;
        begin
            get(b);
            if (b !== 8'hB2)
                fail("READ not answered by READ_DATA");
            get(b); data[31:24] = b;
            get(b); data[23:16] = b;
            get(b); data[15:8]  = b;
            get(b); data[7:0]   = b;
        end
    endtask

    task expect_reg(input [15:0] number, input [31:0] want);
        reg [31:0] got;
        begin
            reg_read(number, got);
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("tb_host: FAIL register 0x%04h read 0x%08h, expected 0x%08h", number, got, want);
            end else
                $display("tb_host: register 0x%04h = 0x%08h ok", number, got);
        end
    endtask

    // derive frame bytes from seed and index
    function [7:0] frame_byte(input integer seed, input integer index);
        frame_byte = (seed * 37 + index * 11 + (index >> 3)) & 8'hFF;
    endfunction

    task host_send(input integer feed, input integer length, input integer seed);
        integer i;
        begin
            put(8'hA3); put(feed[7:0]); put(length[15:8]); put(length[7:0]);
            for (i = 0; i < length; i = i + 1)
                put(frame_byte(seed, i));
        end
    endtask

    // collect frames from the send path
    reg [7:0] sent_bytes [0:4095];
    integer   sent_count = 0;
    integer   sent_frames = 0;
    reg       sent_feed;
    integer   b_i;

    always @(posedge clk_core) begin
        htx_ready <= ($random % 4) != 0;
        if (htx_valid && htx_ready) begin
            if (htx_word[`EW_SOP]) begin
                sent_count = 0;
                sent_feed  = htx_feed;
            end
            for (b_i = 0; b_i < 16; b_i = b_i + 1)
                if (!htx_word[`EW_EOP] || htx_word[`EW_LAST] == 4'd0 || b_i < htx_word[`EW_LAST]) begin
                    sent_bytes[sent_count] = htx_word[8*b_i +: 8];
                    sent_count = sent_count + 1;
                end
            if (htx_word[`EW_EOP])
                sent_frames = sent_frames + 1;
        end
    end

    task check_sent(input integer feed, input integer length, input integer seed);
        integer i, waited, bad;
        begin
            waited = 0;
            while (sent_frames == 0 && waited < 100000) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            checks = checks + 1;
            bad = 0;
            if (sent_frames != 1 || sent_count != length || sent_feed !== feed[0])
                bad = 1;
            for (i = 0; i < length; i = i + 1)
                if (sent_bytes[i] !== frame_byte(seed, i))
                    bad = 1;
            if (bad) begin
                errors = errors + 1;
                $display("tb_host: FAIL sent frame: %0d frames, %0d bytes, feed %0d", sent_frames, sent_count, sent_feed);
            end else
                $display("tb_host: host frame of %0d bytes reached feed %0d ok", length, feed);
            sent_frames = 0;
        end
    endtask

    // write frames into the host receive FIFO
    task core_frame(input integer length, input integer seed, input integer feed);
        integer w, i, words;
        begin
            words = (length + 15) / 16;
            while (!hr_online || hr_free < words)
                @(posedge clk_core);
            for (w = 0; w < words; w = w + 1) begin
                @(negedge clk_core);
                hr_we = 1'b1;
                hr_word = {`EW_W{1'b0}};
                for (i = 0; i < 16; i = i + 1)
                    if (w * 16 + i < length)
                        hr_word[8*i +: 8] = frame_byte(seed, w * 16 + i);
                hr_word[`EW_SOP]  = (w == 0);
                hr_word[`EW_EOP]  = (w == words - 1);
                hr_word[`EW_LAST] = (w == words - 1) ? length[3:0] : 4'd0;
                hr_word[`EW_META] = (w == 0) ? (10'h040 | (feed << 7)) : 10'h000;
            end
            @(negedge clk_core);
            hr_we = 1'b0;
        end
    endtask

    task expect_receive(input integer length, input integer seed, input integer feed);
        reg [7:0] b;
        integer i, got_length, bad;
        begin
            bad = 0;
            get(b); if (b !== 8'hB3) bad = 1;
            get(b); if (b !== feed[7:0]) bad = 1;
            get(b); got_length = b << 8;
            get(b); got_length = got_length | b;
            if (got_length != length) bad = 1;
            for (i = 0; i < got_length && i < 2000; i = i + 1) begin
                get(b);
                if (b !== frame_byte(seed, i)) bad = 1;
            end
            checks = checks + 1;
            if (bad) begin
                errors = errors + 1;
                $display("tb_host: FAIL RECEIVE of %0d bytes (header length %0d)", length, got_length);
            end else
                $display("tb_host: RECEIVE of %0d bytes from feed %0d ok", length, feed);
        end
    endtask

    // count reset request cycles
    integer reset_req_cycles = 0;
    always @(posedge clk_bridge)
        if (dom_reset_req[0])
            reset_req_cycles = reset_req_cycles + 1;

    // drive 0xA5C3 after MDC rises 48 to 63
    reg [15:0] phy_value = 16'hA5C3;
    integer    mdc_rises = 0;
    integer    rise;
    always @(posedge mdc) begin
        rise = mdc_rises;
        mdc_rises = mdc_rises + 1;
        #40;
        if (rise >= 48 && rise <= 63)
            mdio_phy = phy_value[63 - rise];
        else
            mdio_phy = 1'b1;
    end

    // check eight-cycle read answers
    integer read_age = -1;
    always @(posedge clk_core) begin
        if (rb_re && (rb_addr[15:8] == 8'h00 || rb_addr[15:12] == 4'h1))
            read_age = 0;
        else if (read_age >= 0)
            read_age = read_age + 1;
        if (ack_global || ack_stats)
            read_age = -1;
        if (read_age > 8) begin
            fail("register read not answered within eight cycles");
            read_age = -1;
        end
    end

    // check for unknown control outputs
    reg x_armed = 1'b0;
    initial begin
        wait (!rst_core && !rst_bridge);
        #100 x_armed = 1'b1;
    end
    always @(posedge clk_core)
        if (x_armed && ^{ft_rd_n, ft_wr_n, ft_oe_n, ft_data_oe, dom_reset_req, rb_we, rb_re, rb_rack,
                         htx_valid, hr_online, hr_free, st_valid_host, host_enable, mdc, mdio_oe,
                         phy_reset, tick_gray} === 1'bx) begin
            fail("unknown control output");
            x_armed = 1'b0;
        end

    // set a flag while its clear is written
    reg        clash = 1'b0;
    reg [31:0] sess_pulse = 32'd0;
    always @(negedge clk_core)
        sess_flag = sess_pulse | ((clash && rb_we && rb_addr == 16'h0004) ? 32'h0000_0100 : 32'd0);

    // end a core reset as a request arrives
    reg release_on_request = 1'b0;
    always @(bridge.rq_s)
        if (release_on_request) begin
            release_on_request = 1'b0;
            #1 rst_core = 1'b0;
        end

    reg [31:0] value, value2, total;
    integer    k, m;

    initial begin
        $display("tb_host: start");
        #200;
        @(posedge clk_core) rst_core = 1'b0;
        @(posedge clk_bridge) rst_bridge = 1'b0;

        // run register round trips
        $display("tb_host: register round trips");
        expect_reg(16'h0000, 32'h4D44_4631);
        reg_write(16'h0012, 32'hC0A8_0102);
        expect_reg(16'h0012, 32'hC0A8_0102);
        for (k = 0; k < 8; k = k + 1)
            reg_write(16'h2000 + k, 32'h1111_0000 * k + k);
        for (k = 0; k < 8; k = k + 1)
            expect_reg(16'h2000 + k, 32'h1111_0000 * k + k);
        expect_reg(16'h3000, 32'h0000_0000);
        expect_reg(16'h0003, 32'h0000_0005);

        // check the time base
        $display("tb_host: time base");
        reg_read(16'h0008, value);
        reg_read(16'h0008, value2);
        checks = checks + 1;
        if (value2 <= value || value2 - value > 32'd2000)
            fail("TICK_LO does not advance as expected");
        else
            $display("tb_host: TICK_LO advanced by %0d cycles between reads", value2 - value);

        // set and clear session flags
        @(posedge clk_core) sess_pulse = 32'h0000_0011;
        @(posedge clk_core) sess_pulse = 32'd0;
        expect_reg(16'h0004, 32'h0000_0011);
        reg_write(16'h0004, 32'h0000_0001);
        expect_reg(16'h0004, 32'h0000_0010);

        // clear a flag as it is set
        clash = 1'b1;
        reg_write(16'h0004, 32'h0000_0110);
        clash = 1'b0;
        expect_reg(16'h0004, 32'h0000_0100);

        // enable the host path
        reg_write(16'h0002, 32'h0000_0001);
        checks = checks + 1;
        if (host_enable !== 1'b1)
            fail("CONTROL bit 0 does not drive host_enable");
        expect_reg(16'h0002, 32'h0000_0001);

        // capture a PPS edge between reads
        reg_read(16'h0008, value);
        #500 pps = 1'b1;
        #500 pps = 1'b0;
        reg_read(16'h0008, value2);
        reg_read(16'h000C, total);
        checks = checks + 1;
        if (total <= value || total >= value2)
            fail("PPS capture outside the reads around the pulse");
        else
            $display("tb_host: PPS captured tick %0d between %0d and %0d", total, value, value2);

        // read PHY 3 register 2
        $display("tb_host: MDIO read");
        mdc_rises = 0;
        reg_write(16'h0018, 32'h8000_0000 | (3 << 21) | (2 << 16));
        value = 32'h8000_0000;
        k = 0;
        while (value[31] && k < 100) begin
            reg_read(16'h0019, value);
            k = k + 1;
        end
        checks = checks + 1;
        if (value !== 32'h0000_A5C3)
            fail("MDIO read did not return the PHY value");
        else
            $display("tb_host: MDIO status 0x%08h after %0d MDC cycles", value, mdc_rises);

        // send host frames to the feeds
        $display("tb_host: SEND");
        host_send(1, 100, 5);
        check_sent(1, 100, 5);
        host_send(0, 1514, 9);
        check_sent(0, 1514, 9);

        // receive host frames from the core
        $display("tb_host: RECEIVE");
        core_frame(77, 3, 0);
        expect_receive(77, 3, 0);
        core_frame(64, 4, 1);
        core_frame(1514, 6, 0);
        expect_receive(64, 4, 1);
        expect_receive(1514, 6, 0);

        // send stray bytes
        $display("tb_host: protocol error");
        put(8'h55);
        put(8'h00);
        expect_reg(16'h0000, 32'h4D44_4631);

        // send a short SEND
        host_send(0, 20, 2);
        expect_reg(16'h0000, 32'h4D44_4631);

        // count back to back on one entry
        $display("tb_host: counter updates");
        @(negedge clk_core);
        tb_st_valid = 6'b000011;
        tb_st_id = {4{11'h000}} | {11'h025, 11'h025};
        tb_st_amount = {16'd0, 16'd0, 16'd0, 16'd0, 16'd7, 16'd5};
        for (k = 0; k < 3; k = k + 1)
            @(negedge clk_core);
        tb_st_valid = 6'd0;
        #200;
        expect_reg(16'h1000 + 2 * 11'h025, 32'd6);
        expect_reg(16'h1001 + 2 * 11'h025, 32'd36);

        // overload six sources for 40 cycles
        @(negedge clk_core);
        tb_st_valid = 6'b111111;
        tb_st_id = {11'h040, 11'h041, 11'h042, 11'h043, 11'h044, 11'h045};
        tb_st_amount = {6{16'd1}};
        for (k = 0; k < 40; k = k + 1)
            @(negedge clk_core);
        tb_st_valid = 6'd0;

        // drain 96 queued events
        #2000;
        total = 0;
        for (m = 0; m < 6; m = m + 1) begin
            reg_read(16'h1000 + 2 * (11'h040 + m), value);
            total = total + value;
        end
        reg_read(16'h1000 + 2 * 11'h604, value);
        checks = checks + 1;
        if (total + value != 240 || value == 0)
            begin fail("events lost without being counted"); $display("tb_host: counted %0d, lost %0d", total, value); end
        else
            $display("tb_host: 240 events: %0d counted, %0d counted as lost", total, value);

        // read global counters 0, 2 and 3
        expect_reg(16'h1000 + 2 * 11'h600, 32'd3);
        expect_reg(16'h1001 + 2 * 11'h600, 32'd1655);
        expect_reg(16'h1000 + 2 * 11'h602, 32'd2);
        expect_reg(16'h1001 + 2 * 11'h602, 32'd1614);
        expect_reg(16'h1000 + 2 * 11'h603, 32'd3);

        // request a core reset
        $display("tb_host: RESET");
        put(8'hA4); put(8'h01);
        #1000;
        checks = checks + 1;
        if (reset_req_cycles < 15 || reset_req_cycles > 17)
            fail("reset request not held about sixteen cycles");
        else
            $display("tb_host: core reset request held %0d bridge cycles", reset_req_cycles);

        // reset the core during RECEIVE
        $display("tb_host: core reset during RECEIVE");
        core_frame(1514, 7, 1);
        k = to_host_wr;
        while (to_host_wr < k + 300)
            @(posedge clk_bridge);
        rst_core = 1'b1;
        put(8'hA2); put(8'h00); put(8'h00);
        #3000;
        checks = checks + 1;
        if (hr_online)
            fail("host receive FIFO online during a core reset");
        @(posedge clk_core) rst_core = 1'b0;
        expect_receive(1514, 7, 1);
        read_answer(value);
        checks = checks + 1;
        if (value !== 32'd0)
            fail("READ during a core reset not answered with zero");
        else
            $display("tb_host: READ during the core reset answered with zero");
        expect_reg(16'h0000, 32'h4D44_4631);
        k = 0;
        while (!(hr_online && hr_free == 11'd511) && k < 100000) begin
            @(posedge clk_core);
            k = k + 1;
        end
        checks = checks + 1;
        if (!hr_online || hr_free != 11'd511)
            fail("host receive FIFO not empty and online after a core reset");
        else
            $display("tb_host: host receive FIFO online with 511 free words after the core reset");

        // access the core as its reset ends
        $display("tb_host: access at the end of a core reset");
        @(negedge clk_core) rst_core = 1'b1;
        #3000;
        release_on_request = 1'b1;
        put(8'hA2); put(8'h00); put(8'h00);
        wait (!rst_core);
        read_answer(value);
        checks = checks + 1;
        if (value !== 32'h4D44_4631)
            fail("access at the end of a core reset not carried out");
        else
            $display("tb_host: access in the first cycle after the core reset read ID");
        #20000;

        // reset the bridge during SEND
        $display("tb_host: bridge reset during SEND");
        #20000;
        sent_frames = 0;
        host_send(0, 1000, 11);
        k = to_engine_rd;
        while (to_engine_rd < k + 300)
            @(posedge clk_bridge);
        #1;
        rst_bridge = 1'b1;
        #3000;
        @(posedge clk_bridge) rst_bridge = 1'b0;

        // drop what the host had queued
        to_engine_rd = to_engine_wr;
        to_host_rd = to_host_wr;
        expect_reg(16'h0000, 32'h4D44_4631);
        #20000;
        checks = checks + 1;
        if (sent_frames != 0 || htx_valid)
            fail("part of a frame cut by a bridge reset was sent");
        else
            $display("tb_host: frame cut by the bridge reset was dropped");
        host_send(1, 200, 12);
        check_sent(1, 200, 12);

        // check nothing is left unread
        #20000;
        checks = checks + 1;
        if (to_host_rd != to_host_wr)
            fail("unexpected bytes from the engine");

        $display("tb_host: %0d checks, %0d failures", checks, errors);
        if (errors == 0)
            $display("tb_host: PASS");
        else
            $display("tb_host: FAIL");
        $finish;
    end

    // limit the whole run
    initial begin
        #3000000;
        $display("tb_host: FAIL time-out");
        $finish;
    end

endmodule
