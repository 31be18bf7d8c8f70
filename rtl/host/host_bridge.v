// USB FIFO bridge
`include "mdf_defs.vh"

module host_bridge #(
    parameter PIN_REGISTERS = 0
) (
    input  wire                clk_bridge,
    input  wire                rst_bridge,
    input  wire [7:0]          ft_data_in,
    output wire [7:0]          ft_data_out,
    output wire                ft_data_oe,
    output wire [7:0]          ft_data_t,
    input  wire                ft_rxf_n,
    input  wire                ft_txe_n,
    output wire                ft_rd_n,
    output wire                ft_wr_n,
    output wire                ft_oe_n,

    // domain reset requests, bridge domain: 0 core, 1 tx, 2 rx A, 3 rx B, 4 bridge
    output wire [4:0]          dom_reset_req,

    input  wire                clk_core,
    input  wire                rst_core,

    // register bus master
    output wire [15:0]         rb_addr,
    output wire [31:0]         rb_wdata,
    output wire                rb_we,
    output wire                rb_re,
    input  wire [31:0]         rb_rdata,
    input  wire                rb_rack,

    // host receive FIFO, core side
    input  wire                hr_we,
    input  wire [`EW_W-1:0]    hr_word,
    output wire [10:0]         hr_free,
    output wire                hr_online,

    // host frames to a feed transmitter
    output wire                htx_valid,
    input  wire                htx_ready,
    output wire [`EW_W-1:0]    htx_word,
    output wire                htx_feed,

    output wire                st_valid,
    output wire [`ST_W-1:0]    st_id,
    output wire [`ST_AMT_W-1:0] st_amount
);

    // name protocol bytes
    localparam [7:0] CMD_WRITE = 8'hA1;
    localparam [7:0] CMD_READ  = 8'hA2;
    localparam [7:0] CMD_SEND  = 8'hA3;
    localparam [7:0] CMD_RESET = 8'hA4;
    localparam [7:0] RSP_WACK  = 8'hB1;
    localparam [7:0] RSP_RDATA = 8'hB2;
    localparam [7:0] RSP_RECV  = 8'hB3;

    // feed flag, meta bit 7 of a first word
    localparam FEED_BIT = 134 + 7;

    // name global counters
    localparam [1:0] CNT_RECEIVED = 2'd0;
    localparam [1:0] CNT_SENT     = 2'd2;
    localparam [1:0] CNT_PROTOCOL = 2'd3;

    // bridge domain

    // chip pins
    reg       oe_n, rd_n, wr_n, data_oe;
    reg [7:0] data_out;
    reg [7:0] in_data;
    reg       in_valid;
    reg       rxf_q, txe_q;
    wire [7:0] data_pin;
    wire       rxf_pin, txe_pin;
    wire       oe_n_next, rd_n_next, wr_n_next, data_oe_next;
    wire [7:0] data_out_next;

    assign ft_data_oe = data_oe;

    // Sample the chip outputs on the falling edge. The chip changes them 1.0 to
    // 7.15 ns after its rising edge, so the falling edge sees the value that the
    // next rising edge acts on, and paths from here are half a cycle long.
    // With PIN_REGISTERS set every pin register is placed in its I/O cell. An
    // I/O cell register drives one pin only, so each tristate enable is a
    // register of its own, and the kept processes stop synthesis from merging
    // the equal copies. Out of context there are no pads to pack into, so only
    // the top level sets PIN_REGISTERS.
    genvar pin;
    generate
        if (PIN_REGISTERS) begin : io_cells
            (* syn_useioff *) reg [9:0] sampled;
            (* syn_useioff *) reg [10:0] driven = 11'h700;
            (* syn_useioff *) reg [7:0] tristate = 8'hff;

            always @(negedge clk_bridge)
                sampled <= {ft_rxf_n, ft_txe_n, ft_data_in};

            for (pin = 0; pin < 8; pin = pin + 1) begin : data
                (* keep *) always @(posedge clk_bridge) begin
                    driven[pin]   <= data_out_next[pin];
                    tristate[pin] <= !data_oe_next;
                end
            end

            (* keep *) always @(posedge clk_bridge)
                driven[10:8] <= {oe_n_next, rd_n_next, wr_n_next};

            assign {rxf_pin, txe_pin, data_pin} = sampled;
            assign {ft_oe_n, ft_rd_n, ft_wr_n, ft_data_out} = driven;
            assign ft_data_t = tristate;
        end else begin : fabric
            reg [9:0] sampled;

            always @(negedge clk_bridge)
                sampled <= {ft_rxf_n, ft_txe_n, ft_data_in};

            assign {rxf_pin, txe_pin, data_pin} = sampled;
            assign {ft_oe_n, ft_rd_n, ft_wr_n, ft_data_out} = {oe_n, rd_n, wr_n, data_out};
            assign ft_data_t = {8{!data_oe}};
        end
    endgenerate

    // buffer received bytes with their command class
    reg [10:0] rx_buf [0:15];
    reg [3:0] rx_wp, rx_rp;
    reg [4:0] rx_count;
    reg       rx_have;
    wire      rx_pop;
    wire [7:0] rx_byte  = rx_buf[rx_rp][7:0];
    wire [2:0] rx_class = rx_buf[rx_rp][10:8];
    wire [2:0] in_class = (in_data == CMD_WRITE) ? 3'd1 : (in_data == CMD_READ) ? 3'd2 :
                          (in_data == CMD_SEND)  ? 3'd3 : (in_data == CMD_RESET) ? 3'd4 : 3'd0;

    // buffer bytes for the chip
    reg [7:0] tx_buf [0:15];
    reg [7:0] tx_buf_ahead [0:15];
    reg [3:0] tx_wp, tx_rp;
    reg [4:0] tx_count;
    reg       tx_any, tx_several, tx_full;
    wire      tx_push;
    wire [7:0] tx_push_byte;
    wire      tx_room = !tx_full;
    wire [3:0] tx_rp_next = tx_rp + 4'd1;
    wire [4:0] tx_count_up   = tx_count + 5'd1;
    wire [4:0] tx_count_down = tx_count - 5'd1;

    // Read both candidate bytes straight from the pointer registers. The
    // buffer is held twice, because synthesis would otherwise share one read
    // port and put the byte choice in front of its address.
    wire [7:0] tx_byte_first = tx_buf[tx_rp];
    wire [7:0] tx_byte_next  = tx_buf_ahead[tx_rp_next];

    // capture every delivered byte
    always @(posedge clk_bridge) begin
        in_data  <= data_pin;
        in_valid <= !rst_bridge && !rd_n && !rxf_pin;
        rxf_q    <= rxf_pin;
        txe_q    <= txe_pin;
    end

    always @(posedge clk_bridge)
        if (in_valid)
            rx_buf[rx_wp] <= {in_class, in_data};

    always @(posedge clk_bridge) begin
        if (rst_bridge) begin
            rx_wp    <= 4'd0;
            rx_rp    <= 4'd0;
            rx_count <= 5'd0;
            rx_have  <= 1'b0;
        end else begin
            if (in_valid)
                rx_wp <= rx_wp + 4'd1;
            if (rx_pop)
                rx_rp <= rx_rp + 4'd1;
            rx_count <= rx_count + {4'd0, in_valid} - {4'd0, rx_pop};
            rx_have  <= in_valid || (rx_count > 5'd1) || (rx_count == 5'd1 && !rx_pop);
        end
    end

    always @(posedge clk_bridge)
        if (tx_push) begin
            tx_buf[tx_wp]       <= tx_push_byte;
            tx_buf_ahead[tx_wp] <= tx_push_byte;
        end

    // sequence the chip port
    localparam IO_IDLE = 3'd0, IO_OE = 3'd1, IO_READ = 3'd2, IO_WRITE = 3'd3, IO_TURN = 3'd4;
    reg [2:0] io_state;
    reg [5:0] burst;
    reg       last_write;
    reg       writing;

    // Keep RD# low only with room for three more bytes. The byte on the bus
    // now and the one at the edge where RD# rises are still delivered.
    wire rx_room_run   = (rx_count <= 5'd12);
    wire rx_room_start = (rx_count <= 5'd8);
    wire want_write    = tx_any;
    wire burst_end     = (burst == 6'd63);

    // Work out the next state for both levels of the sampled RXF# and TXE#,
    // and select with the samples last, because they arrive half a cycle
    // late. In every state at most one of the two pins matters, so both take
    // the level of the option. The selects sit in modules of their own to
    // stop synthesis from pulling the samples back into the logic. Only the
    // low option carries last_write, which no pin affects.
    reg [34:0] next_low;
    reg [33:0] next_high;
    reg [2:0] n_state;
    reg [5:0] n_burst;
    reg       n_last, n_oe_n, n_rd_n, n_wr_n, n_data_oe;
    reg [7:0] n_data_out;
    reg [3:0] n_tx_rp;
    reg [4:0] n_tx_count;
    reg       n_tx_any, n_tx_several, n_tx_full;
    reg       high, taken;
    integer   level;

    always @(*) begin
        next_low  = 35'd0;
        next_high = 34'd0;
        for (level = 0; level < 2; level = level + 1) begin
            high  = (level == 1);
            taken = (io_state == IO_WRITE) && !wr_n && !high;

            n_state    = io_state;
            n_burst    = burst;
            n_last     = last_write;
            n_oe_n     = oe_n;
            n_rd_n     = rd_n;
            n_wr_n     = wr_n;
            n_data_oe  = data_oe;
            n_data_out = data_out;

            case (io_state)
                IO_IDLE: begin
                    n_burst = 6'd0;
                    if (!rxf_q && rx_room_start && (!want_write || txe_q || last_write)) begin
                        n_oe_n  = 1'b0;
                        n_state = IO_OE;
                        n_last  = 1'b0;
                    end else if (want_write && !txe_q) begin
                        n_data_oe  = 1'b1;
                        n_data_out = tx_byte_first;
                        n_wr_n     = 1'b0;
                        n_state    = IO_WRITE;
                        n_last     = 1'b1;
                    end
                end

                // turn the bus around first
                IO_OE: begin
                    if (!high && rx_room_run) begin
                        n_rd_n  = 1'b0;
                        n_state = IO_READ;
                    end else begin
                        n_oe_n  = 1'b1;
                        n_state = IO_TURN;
                    end
                end

                // stop when RXF# rises
                IO_READ: begin
                    if (!high && rx_room_run && !(want_write && burst_end)) begin
                        if (want_write)
                            n_burst = burst + 6'd1;
                    end else begin
                        n_rd_n  = 1'b1;
                        n_oe_n  = 1'b1;
                        n_state = IO_TURN;
                    end
                end

                // hold each byte until taken
                IO_WRITE: begin
                    if (taken && tx_several && !(burst_end && !rxf_q)) begin
                        n_data_out = tx_byte_next;
                        n_burst    = burst + 6'd1;
                    end else if (taken || high) begin
                        n_wr_n    = 1'b1;
                        n_data_oe = 1'b0;
                        n_state   = IO_TURN;
                    end
                end

                default: n_state = IO_IDLE;
            endcase

            // register level flags off the pin path
            n_tx_rp      = taken ? tx_rp_next : tx_rp;
            n_tx_count   = (tx_push && !taken) ? tx_count_up : (!tx_push && taken) ? tx_count_down : tx_count;
            n_tx_any     = tx_push || (tx_count > 5'd1) || (tx_count == 5'd1 && !taken);
            n_tx_several = (tx_count > 5'd2) || (tx_count == 5'd2 && (tx_push || !taken)) ||
                           (tx_count == 5'd1 && tx_push && !taken);
            n_tx_full    = (tx_count == 5'd16 && !taken) || (tx_count == 5'd15 && tx_push && !taken);

            if (rst_bridge) begin
                n_state      = IO_IDLE;
                n_burst      = 6'd0;
                n_last       = 1'b0;
                n_oe_n       = 1'b1;
                n_rd_n       = 1'b1;
                n_wr_n       = 1'b1;
                n_data_oe    = 1'b0;
                n_data_out   = 8'd0;
                n_tx_rp      = 4'd0;
                n_tx_count   = 5'd0;
                n_tx_any     = 1'b0;
                n_tx_several = 1'b0;
                n_tx_full    = 1'b0;
            end

            if (high)
                next_high = {n_state == IO_WRITE, n_state, n_burst, n_oe_n, n_rd_n, n_wr_n, n_data_oe,
                             n_data_out, n_tx_rp, n_tx_count, n_tx_any, n_tx_several, n_tx_full};
            else
                next_low  = {n_state == IO_WRITE, n_state, n_burst, n_last, n_oe_n, n_rd_n, n_wr_n,
                             n_data_oe, n_data_out, n_tx_rp, n_tx_count, n_tx_any, n_tx_several, n_tx_full};
        end
    end

    // name the fields of both options
    wire       low_writing, high_writing;
    wire [2:0] low_state, high_state;
    wire [5:0] low_burst, high_burst;
    wire       low_last;
    wire [1:0] low_read, high_read;
    wire [9:0]  low_write, high_write;
    wire [11:0] low_tx, high_tx;

    assign {low_writing, low_state, low_burst, low_last, low_read, low_write, low_tx} = next_low;
    assign {high_writing, high_state, high_burst, high_read, high_write, high_tx} = next_high;

    // select by the pin that each register depends on
    wire        either;
    wire        writing_next;
    wire [2:0]  io_state_next;
    wire [5:0]  burst_next;
    wire [11:0] tx_next;

    bridge_select #(.WIDTH(1)) pin_in_use (
        .select(writing), .high(txe_pin), .low(rxf_pin), .out(either));
    bridge_select #(.WIDTH(10)) state_select (
        .select(either), .high({high_writing, high_state, high_burst}), .low({low_writing, low_state, low_burst}),
        .out({writing_next, io_state_next, burst_next}));
    bridge_select #(.WIDTH(2)) read_select (
        .select(rxf_pin), .high(high_read), .low(low_read), .out({oe_n_next, rd_n_next}));
    bridge_select #(.WIDTH(22)) write_select (
        .select(txe_pin), .high({high_write, high_tx}), .low({low_write, low_tx}),
        .out({wr_n_next, data_oe_next, data_out_next, tx_next}));

    always @(posedge clk_bridge) begin
        io_state   <= io_state_next;
        writing    <= writing_next;
        burst      <= burst_next;
        last_write <= low_last;
        oe_n       <= oe_n_next;
        rd_n       <= rd_n_next;
        wr_n       <= wr_n_next;
        data_oe    <= data_oe_next;
        data_out   <= data_out_next;
        {tx_rp, tx_count, tx_any, tx_several, tx_full} <= tx_next;
    end

    always @(posedge clk_bridge)
        if (rst_bridge)
            tx_wp <= 4'd0;
        else if (tx_push)
            tx_wp <= tx_wp + 4'd1;

    // hand requests to the core
    // Toggles and bundles are never reset. A reset on one side must not look
    // like a new request or answer on the other.
    reg        rq_toggle, ack_toggle;
    reg [15:0] rq_addr;
    reg [31:0] rq_wdata, rs_data;
    reg        rq_we;

    initial begin
        rq_toggle  = 1'b0;
        ack_toggle = 1'b0;
        rq_addr    = 16'd0;
        rq_wdata   = 32'd0;
        rs_data    = 32'd0;
        rq_we      = 1'b0;
    end

    reg        bridge_up;
    wire       ack_s, rq_s, bridge_up_s;
    reg        ack_seen;

    sync_bit core_to_bridge (
        .clk(clk_bridge), .rst(1'b0), .d(ack_toggle), .q(ack_s)
    );

    always @(posedge clk_bridge)
        bridge_up <= !rst_bridge;

    // post events to the core
    wire        ev_ready;
    wire [4:0]  ev_free;
    reg         gen_ev;
    reg  [1:0]  gen_ev_counter;
    reg  [15:0] gen_ev_amount;
    wire        par_ev;
    wire [1:0]  par_ev_counter;
    wire [15:0] par_ev_amount;
    reg         ev_we;
    reg  [17:0] ev_data;

    // An event is written one cycle after it is posted. Two free words are
    // needed because the event still in the register may take one.
    wire        ev_blocked = gen_ev || (ev_ready && ev_free < 5'd2);

    always @(posedge clk_bridge) begin
        ev_we   <= !rst_bridge && (gen_ev || par_ev);
        ev_data <= gen_ev ? {gen_ev_counter, gen_ev_amount} : {par_ev_counter, par_ev_amount};
    end

    // pass frames to the core
    wire        sf_ready;
    wire [9:0]  sf_free;
    reg         sf_we;
    reg  [35:0] sf_data;
    reg         sf_commit;

    // parse host messages
    localparam P_CMD = 4'd0, P_ARGS = 4'd1, P_REG = 4'd2, P_WAIT = 4'd3, P_SEND = 4'd4, P_SKIP = 4'd5,
               P_ERR = 4'd6, P_HEAD = 4'd7, P_CHECK = 4'd8;
    reg [3:0]  p_state;
    reg [7:0]  p_cmd;
    reg [2:0]  p_need;
    reg [47:0] p_arg;
    reg [10:0] p_len;
    reg [10:0] p_total;
    reg        p_last;
    reg [15:0] p_skip;
    reg [1:0]  p_pos;
    reg        p_feed;
    reg        p_discard;
    reg [31:0] p_word;
    reg [4:0]  reset_hold;
    reg [3:0]  reset_count;

    reg        resp_valid;
    reg        resp_read;
    reg [31:0] resp_data;
    wire       resp_take;

    wire [47:0] arg_next = {p_arg[39:0], rx_byte};
    wire [15:0] send_len  = arg_next[15:0];
    reg         send_ok;

    // pack four bytes per entry
    wire        entry_end = (p_pos == 2'd3) || p_last;
    wire        entry_ok  = !(p_last && ev_blocked);
    reg  [9:0]  send_need;

    // check SEND headers
    always @(posedge clk_bridge) begin
        send_ok   <= (p_arg[23:16] <= 8'd1) && (p_arg[15:0] >= 16'd60) && (p_arg[15:0] <= 16'd1514);
        send_need <= {1'b0, p_len[10:2]} + ((p_len[1:0] != 2'b00) ? 10'd2 : 10'd1);
    end

    wire [31:0] word_next = p_word | ({24'd0, rx_byte} << {p_pos, 3'b000});

    assign rx_pop = rx_have && (
        (p_state == P_CMD) ||
        (p_state == P_ARGS) ||
        (p_state == P_SEND && entry_ok) ||
        (p_state == P_SKIP));

    assign par_ev         = (p_state == P_ERR && !ev_blocked) ||
                            (p_state == P_SEND && rx_have && entry_ok && p_last && !p_discard && sf_ready);
    assign par_ev_counter = (p_state == P_SEND) ? CNT_SENT : CNT_PROTOCOL;
    assign par_ev_amount  = (p_state == P_SEND) ? {5'd0, p_total} : 16'd1;

    always @(posedge clk_bridge) begin
        if (rst_bridge) begin
            p_state     <= P_CMD;
            p_cmd       <= 8'd0;
            p_need      <= 3'd0;
            p_arg       <= 48'd0;
            p_len       <= 11'd0;
            p_total     <= 11'd0;
            p_last      <= 1'b0;
            p_skip      <= 16'd0;
            p_pos       <= 2'd0;
            p_feed      <= 1'b0;
            p_discard   <= 1'b0;
            p_word      <= 32'd0;
            reset_hold  <= 5'd0;
            reset_count <= 4'd0;
            resp_valid  <= 1'b0;
            resp_read   <= 1'b0;
            resp_data   <= 32'd0;
            sf_we       <= 1'b0;
            sf_commit   <= 1'b0;
            sf_data     <= 36'd0;
            ack_seen    <= ack_s;
        end else begin
            sf_we     <= 1'b0;
            sf_commit <= 1'b0;

            // hold reset requests sixteen cycles
            if (reset_count != 4'd0)
                reset_count <= reset_count - 4'd1;
            else
                reset_hold <= 5'd0;

            if (resp_take)
                resp_valid <= 1'b0;

            case (p_state)
                P_CMD: begin
                    if (rx_pop) begin
                        p_cmd <= rx_byte;
                        p_arg <= 48'd0;
                        case (rx_class)
                            3'd1: begin p_need <= 3'd6; p_state <= P_ARGS; end
                            3'd2: begin p_need <= 3'd2; p_state <= P_ARGS; end
                            3'd3: begin p_need <= 3'd3; p_state <= P_ARGS; end
                            3'd4: begin p_need <= 3'd1; p_state <= P_ARGS; end
                            default: begin
                                p_skip  <= 16'd0;
                                p_state <= P_ERR;
                            end
                        endcase
                    end
                end

                P_ARGS: begin
                    if (rx_pop) begin
                        p_arg  <= arg_next;
                        p_need <= p_need - 3'd1;
                        if (p_need == 3'd1) begin
                            case (p_cmd)
                                CMD_WRITE, CMD_READ: p_state <= P_REG;

                                CMD_SEND: begin
                                    p_len     <= send_len[10:0];
                                    p_total   <= send_len[10:0];
                                    p_feed    <= arg_next[16];
                                    p_pos     <= 2'd0;
                                    p_word    <= 32'd0;
                                    p_skip    <= send_len;
                                    p_discard <= 1'b0;
                                    p_last    <= 1'b0;
                                    p_state   <= P_CHECK;
                                end

                                default: begin
                                    reset_hold  <= rx_byte[4:0];
                                    reset_count <= 4'd15;
                                    p_state     <= P_CMD;
                                end
                            endcase
                        end
                    end
                end

                // issue one register access; the core answers even in reset
                P_REG: begin
                    ack_seen <= ack_s;
                    if (!resp_valid) begin
                        rq_addr   <= (p_cmd == CMD_WRITE) ? p_arg[47:32] : p_arg[15:0];
                        rq_wdata  <= p_arg[31:0];
                        rq_we     <= (p_cmd == CMD_WRITE);
                        rq_toggle <= !rq_toggle;
                        p_state   <= P_WAIT;
                    end
                end

                P_WAIT: begin
                    if (ack_s != ack_seen) begin
                        ack_seen   <= ack_s;
                        resp_valid <= 1'b1;
                        resp_read  <= !rq_we;
                        resp_data  <= rq_we ? 32'd0 : rs_data;
                        p_state    <= P_CMD;
                    end
                end

                P_CHECK: p_state <= P_HEAD;

                // Write the header only once the whole frame fits, because the
                // frame entries do not check for room. Drop the frame while the
                // core is in reset.
                P_HEAD: begin
                    if (!send_ok)
                        p_state <= P_ERR;
                    else if (!sf_ready) begin
                        p_discard <= 1'b1;
                        p_state   <= P_SEND;
                    end else if (sf_free >= send_need) begin
                        sf_we   <= 1'b1;
                        sf_data <= {1'b1, 18'd0, p_feed, 5'd0, p_len};
                        p_state <= P_SEND;
                    end
                end

                // commit with the last entry
                P_SEND: begin
                    if (!sf_ready)
                        p_discard <= 1'b1;
                    if (rx_pop) begin
                        p_len  <= p_len - 11'd1;
                        p_last <= (p_len == 11'd2);
                        p_pos  <= p_pos + 2'd1;
                        p_word <= entry_end ? 32'd0 : word_next;
                        if (entry_end && !p_discard && sf_ready) begin
                            sf_we     <= 1'b1;
                            sf_data   <= {4'd0, word_next};
                            sf_commit <= p_last;
                        end
                        if (p_last)
                            p_state <= P_CMD;
                    end
                end

                P_ERR: begin
                    if (!ev_blocked)
                        p_state <= (p_skip == 16'd0) ? P_CMD : P_SKIP;
                end

                P_SKIP: begin
                    if (rx_pop) begin
                        p_skip <= p_skip - 16'd1;
                        if (p_skip == 16'd1)
                            p_state <= P_CMD;
                    end
                end

                default: p_state <= P_CMD;
            endcase
        end
    end

    assign dom_reset_req = reset_hold;

    // read host frames
    wire         hf_empty, hf_ready;
    wire [143:0] hf_data;
    reg          hf_en, hf_rewind, hf_release;
    wire         hf_hold;

    // generate host messages
    localparam G_IDLE = 3'd0, G_RESP = 3'd1, G_SCAN = 3'd2, G_HDR = 3'd3, G_DATA = 3'd4, G_DROP = 3'd5,
               G_WAIT = 3'd6;
    reg [2:0]  g_state;
    reg [2:0]  g_resume;
    reg [39:0] g_shift;
    reg [2:0]  g_left;
    reg [1:0]  g_pipe;
    reg        g_first;
    reg        g_feed;
    reg [6:0]  g_words;
    reg [10:0] g_len;
    reg [10:0] g_rem;
    reg [3:0]  g_byte;

    assign resp_take = (g_state == G_IDLE) && resp_valid;
    assign hf_hold   = (g_state == G_SCAN) || (g_state == G_WAIT) || (g_state == G_HDR) ||
                       (g_state == G_DATA) || (g_resume != G_IDLE);

    wire [7:0] frame_byte = hf_data[{1'b0, g_byte, 3'b000} +: 8];

    assign tx_push = tx_room && (
        (g_state == G_RESP) || (g_state == G_HDR) || (g_state == G_DATA && !hf_en && !g_pipe[0]));
    assign tx_push_byte = (g_state == G_DATA) ? frame_byte : g_shift[39:32];

    wire [10:0] scan_len = {g_words, 4'd0} +
                           ((hf_data[`EW_LAST] == 4'd0) ? 11'd16 : {7'd0, hf_data[`EW_LAST]});

    always @(posedge clk_bridge) begin
        if (rst_bridge) begin
            g_state        <= G_IDLE;
            g_resume       <= G_IDLE;
            g_shift        <= 40'd0;
            g_left         <= 3'd0;
            g_pipe         <= 2'd0;
            g_first        <= 1'b0;
            g_feed         <= 1'b0;
            g_words        <= 7'd0;
            g_len          <= 11'd0;
            g_rem          <= 11'd0;
            g_byte         <= 4'd0;
            hf_en          <= 1'b0;
            hf_rewind      <= 1'b0;
            hf_release     <= 1'b0;
            gen_ev         <= 1'b0;
            gen_ev_counter <= 2'd0;
            gen_ev_amount  <= 16'd0;
        end else begin
            hf_en      <= 1'b0;
            hf_rewind  <= 1'b0;
            hf_release <= 1'b0;
            gen_ev     <= 1'b0;
            g_pipe     <= {g_pipe[0], hf_en};

            case (g_state)
                // answer registers first, then go on with a frame
                G_IDLE: begin
                    if (resp_valid) begin
                        g_shift <= resp_read ? {RSP_RDATA, resp_data} : {RSP_WACK, 32'd0};
                        g_left  <= resp_read ? 3'd4 : 3'd0;
                        g_state <= G_RESP;
                    end else if (g_resume != G_IDLE) begin
                        g_resume <= G_IDLE;
                        g_state  <= g_resume;
                    end else if (!hf_empty) begin
                        hf_en   <= 1'b1;
                        g_first <= 1'b1;
                        g_words <= 7'd0;
                        g_state <= G_SCAN;
                    end
                end

                G_RESP: begin
                    if (tx_push) begin
                        g_shift <= {g_shift[31:0], 8'd0};
                        g_left  <= g_left - 3'd1;
                        if (g_left == 3'd0)
                            g_state <= G_IDLE;
                    end

                    // give up a set-aside frame when the core side resets
                    if (!hf_ready && g_resume != G_IDLE) begin
                        hf_rewind <= 1'b1;
                        g_resume  <= G_IDLE;
                    end
                end

                // Find the frame length. An answer that becomes ready sets the
                // scan aside once no word is in flight, and the scan goes on
                // from the same word afterwards, so answers cannot starve it.
                G_SCAN: begin
                    if (g_pipe[1]) begin
                        g_first <= 1'b0;
                        g_words <= g_words + 7'd1;
                        if (g_first)
                            g_feed <= hf_data[FEED_BIT];
                        if (g_first && !hf_data[`EW_SOP]) begin
                            hf_rewind <= 1'b1;
                            g_state   <= G_DROP;
                        end else if (hf_data[`EW_EOP]) begin
                            hf_rewind <= 1'b1;
                            g_len     <= scan_len;
                            g_rem     <= scan_len;
                            g_state   <= G_WAIT;
                        end else if (!hf_ready) begin
                            hf_rewind <= 1'b1;
                            g_state   <= G_IDLE;
                        end else if (resp_valid) begin
                            g_resume <= G_SCAN;
                            g_state  <= G_IDLE;
                        end else begin
                            hf_en <= !hf_empty;
                        end
                    end else if (!hf_ready) begin
                        hf_rewind <= 1'b1;
                        g_state   <= G_IDLE;
                    end else if (!hf_en && g_pipe == 2'd0) begin
                        if (resp_valid) begin
                            g_resume <= G_SCAN;
                            g_state  <= G_IDLE;
                        end else
                            hf_en <= !hf_empty;
                    end
                end

                // Begin the RECEIVE only when its first byte can leave at once.
                // A byte left waiting in the transmit buffer would hold back
                // every answer that becomes ready behind it.
                G_WAIT: begin
                    if (!hf_ready) begin
                        hf_rewind <= 1'b1;
                        g_state   <= G_IDLE;
                    end else if (resp_valid) begin
                        g_resume <= G_WAIT;
                        g_state  <= G_IDLE;
                    end else if (!tx_any && !txe_q) begin
                        g_shift <= {RSP_RECV, 7'd0, g_feed, 5'd0, g_len, 8'd0};
                        g_left  <= 3'd3;
                        g_state <= G_HDR;
                    end
                end

                // drop a stray word
                G_DROP: begin
                    if (!hf_empty) begin
                        hf_en      <= 1'b1;
                        hf_release <= 1'b1;
                        g_state    <= G_IDLE;
                    end else if (!hf_ready)
                        g_state <= G_IDLE;
                end

                // send header and bytes
                G_HDR: begin
                    if (tx_push) begin
                        g_shift <= {g_shift[31:0], 8'd0};
                        g_left  <= g_left - 3'd1;
                        if (g_left == 3'd0) begin
                            hf_en   <= 1'b1;
                            g_byte  <= 4'd0;
                            g_state <= G_DATA;
                        end
                    end
                end

                G_DATA: begin
                    if (tx_push) begin
                        g_rem  <= g_rem - 11'd1;
                        g_byte <= g_byte + 4'd1;
                        if (g_rem == 11'd1) begin
                            hf_release     <= 1'b1;
                            gen_ev         <= 1'b1;
                            gen_ev_counter <= CNT_RECEIVED;
                            gen_ev_amount  <= {5'd0, g_len};
                            g_state        <= G_IDLE;
                        end else if (g_byte == 4'd15)
                            hf_en <= 1'b1;
                    end
                end

                default: g_state <= G_IDLE;
            endcase
        end
    end

    // core domain

    sync_bit #(.WIDTH(2)) bridge_to_core (
        .clk(clk_core), .rst(1'b0), .d({rq_toggle, bridge_up}), .q({rq_s, bridge_up_s})
    );

    // drive the register bus
    reg        m_busy;
    reg        m_read;
    reg [4:0]  m_timer;
    reg        rq_seen;
    reg [15:0] m_addr;
    reg [31:0] m_wdata;
    reg        m_we, m_re;

    assign rb_addr  = m_addr;
    assign rb_wdata = m_wdata;
    assign rb_we    = m_we;
    assign rb_re    = m_re;

    always @(posedge clk_core) begin
        if (rst_core) begin
            m_busy  <= 1'b0;
            m_read  <= 1'b0;
            m_timer <= 5'd0;
            m_addr  <= 16'd0;
            m_wdata <= 32'd0;
            m_we    <= 1'b0;
            m_re    <= 1'b0;

            // Answer zero to a request cut by the reset or made during it, so
            // the bridge never waits. The first request after the reset runs.
            if (m_busy || (bridge_up_s && rq_s != rq_seen)) begin
                rs_data    <= 32'd0;
                ack_toggle <= !ack_toggle;
            end
            rq_seen <= rq_s;
        end else begin
            m_we <= 1'b0;
            m_re <= 1'b0;

            if (!m_busy) begin
                // take a new request
                if (!bridge_up_s)
                    rq_seen <= rq_s;
                else if (rq_s != rq_seen) begin
                    rq_seen <= rq_s;
                    m_addr  <= rq_addr;
                    m_wdata <= rq_wdata;
                    m_we    <= rq_we;
                    m_re    <= !rq_we;
                    m_read  <= !rq_we;
                    m_timer <= 5'd0;
                    m_busy  <= 1'b1;
                end
            end else begin
                m_timer <= m_timer + 5'd1;

                // finish writes at once
                if (!m_read) begin
                    m_busy     <= 1'b0;
                    ack_toggle <= !ack_toggle;
                end else if (rb_rack) begin
                    rs_data    <= rb_rdata;
                    m_busy     <= 1'b0;
                    ack_toggle <= !ack_toggle;
                end else if (m_timer == 5'd15) begin
                    rs_data    <= 32'd0;
                    m_busy     <= 1'b0;
                    ack_toggle <= !ack_toggle;
                end
            end
        end
    end

    // store host frames
    reg  hr_in_frame;
    wire hr_ready;
    wire [9:0] hr_free_words;
    wire hr_sop = hr_word[`EW_SOP];
    wire hr_take = hr_we && hr_ready && (hr_sop || hr_in_frame);

    // drop tails cut by resets
    always @(posedge clk_core) begin
        if (rst_core || !hr_ready)
            hr_in_frame <= 1'b0;
        else if (hr_we && hr_sop)
            hr_in_frame <= 1'b1;
    end

    host_fifo #(.WIDTH(144), .DEPTH_LOG2(9), .OUTREG(1)) receive_fifo (
        .clk_w(clk_core), .rst_w(rst_core),
        .w_en(hr_take), .w_data(hr_word), .w_commit(1'b1), .w_free(hr_free_words), .w_ready(hr_ready),
        .clk_r(clk_bridge), .rst_r(rst_bridge),
        .r_en(hf_en), .r_data(hf_data), .r_empty(hf_empty),
        .r_rewind(hf_rewind), .r_release(hf_release), .r_hold(hf_hold), .r_ready(hf_ready)
    );

    assign hr_free   = {1'b0, hr_free_words};
    assign hr_online = hr_ready;

    // read host SEND frames
    wire        sr_empty, sr_ready;
    wire [35:0] sr_data;
    reg         sr_en;
    wire        sr_hold;

    host_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .OUTREG(1)) send_fifo (
        .clk_w(clk_bridge), .rst_w(rst_bridge),
        .w_en(sf_we), .w_data(sf_data), .w_commit(sf_commit), .w_free(sf_free), .w_ready(sf_ready),
        .clk_r(clk_core), .rst_r(rst_core),
        .r_en(sr_en), .r_data(sr_data), .r_empty(sr_empty),
        .r_rewind(1'b0), .r_release(1'b1), .r_hold(sr_hold), .r_ready(sr_ready)
    );

    // rebuild egress words
    localparam T_IDLE = 2'd0, T_HDR = 2'd1, T_FILL = 2'd2, T_OUT = 2'd3;
    reg [1:0]   t_state;
    reg [1:0]   t_pipe;
    reg [10:0]  t_rem;
    reg [1:0]   t_slot;
    reg         t_first;
    reg         t_feed;
    reg [127:0] t_data;
    reg [3:0]   t_last;
    reg         t_eop;

    assign sr_hold   = (t_state != T_IDLE);
    assign htx_valid = (t_state == T_OUT);
    assign htx_feed  = t_feed;
    assign htx_word  = {10'd0, t_eop ? t_last : 4'd0, t_eop, t_first, t_data};

    always @(posedge clk_core) begin
        if (rst_core) begin
            t_state <= T_IDLE;
            t_pipe  <= 2'd0;
            t_rem   <= 11'd0;
            t_slot  <= 2'd0;
            t_first <= 1'b0;
            t_feed  <= 1'b0;
            t_data  <= 128'd0;
            t_last  <= 4'd0;
            t_eop   <= 1'b0;
            sr_en   <= 1'b0;
        end else begin
            sr_en  <= 1'b0;
            t_pipe <= {t_pipe[0], sr_en};

            case (t_state)
                T_IDLE: begin
                    if (!sr_empty && !sr_en) begin
                        sr_en   <= 1'b1;
                        t_state <= T_HDR;
                    end
                end

                T_HDR: begin
                    if (t_pipe[1]) begin
                        t_feed  <= sr_data[16];
                        t_rem   <= sr_data[10:0];
                        t_last  <= sr_data[3:0];
                        t_first <= 1'b1;
                        t_slot  <= 2'd0;
                        t_data  <= 128'd0;
                        sr_en   <= 1'b1;
                        t_state <= T_FILL;
                    end
                end

                // fill one entry slot
                T_FILL: begin
                    if (t_pipe[1]) begin
                        t_data[{t_slot, 5'd0} +: 32] <= sr_data[31:0];
                        t_slot <= t_slot + 2'd1;
                        if (t_rem <= 11'd4) begin
                            t_eop   <= 1'b1;
                            t_state <= T_OUT;
                        end else begin
                            t_rem <= t_rem - 11'd4;
                            if (t_slot == 2'd3) begin
                                t_eop   <= 1'b0;
                                t_state <= T_OUT;
                            end else
                                sr_en <= 1'b1;
                        end
                    end
                end

                T_OUT: begin
                    if (htx_ready) begin
                        t_first <= 1'b0;
                        t_data  <= 128'd0;
                        t_slot  <= 2'd0;
                        if (t_eop)
                            t_state <= T_IDLE;
                        else begin
                            sr_en   <= 1'b1;
                            t_state <= T_FILL;
                        end
                    end
                end
            endcase
        end
    end

    // emit statistics events
    wire        er_empty;
    wire [17:0] er_data;
    wire        er_en = !er_empty;
    reg         er_valid;

    host_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) event_fifo (
        .clk_w(clk_bridge), .rst_w(rst_bridge),
        .w_en(ev_we), .w_data(ev_data), .w_commit(1'b1), .w_free(ev_free), .w_ready(ev_ready),
        .clk_r(clk_core), .rst_r(rst_core),
        .r_en(er_en), .r_data(er_data), .r_empty(er_empty),
        .r_rewind(1'b0), .r_release(1'b1), .r_hold(1'b0), .r_ready()
    );

    always @(posedge clk_core)
        er_valid <= !rst_core && er_en;

    assign st_valid  = er_valid;
    assign st_id     = {`ST_GRP_GLOB, 5'd0, 2'b00, er_data[17:16]};
    assign st_amount = er_data[15:0];

endmodule

// Two-way select kept apart from the logic in front of it
(* keep_hierarchy *)
module bridge_select #(
    parameter WIDTH = 1
) (
    input  wire             select,
    input  wire [WIDTH-1:0] high,
    input  wire [WIDTH-1:0] low,
    output wire [WIDTH-1:0] out
);

    assign out = select ? high : low;

endmodule
