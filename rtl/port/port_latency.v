// Port latency measurement
`include "mdf_defs.vh"

module port_latency #(
    parameter PORT = 0
) (
    input  wire                 clk_tx,
    input  wire                 rst_tx,
    input  wire                 hold_tx,
    input  wire                 clear_tx,
    input  wire [15:0]          tick_gray,
    input  wire                 tx_en,
    input  wire                 rd_en,
    input  wire [1:0]           rd_offset,
    input  wire                 rd_pop,
    input  wire [9:0]           rd_meta,

    input  wire                 clk_core,
    input  wire                 rst_core,
    input  wire                 hold_core,
    input  wire                 clear_max,
    output reg  [16:0]          max_cycles,
    input  wire                 st_ready,
    output reg                  st_valid,
    output reg  [`ST_W-1:0]     st_id,
    output reg  [`ST_AMT_W-1:0] st_amount
);

    // histogram bins, bit n set for a latency of n cycles of 8 ns below the limit
    localparam [127:0] BELOW_200NS = (128'd1 << 25) - 128'd1;
    localparam [127:0] BELOW_400NS = (128'd1 << 50) - 128'd1;
    localparam [127:0] BELOW_600NS = (128'd1 << 75) - 128'd1;
    localparam [127:0] BELOW_800NS = (128'd1 << 100) - 128'd1;

    localparam [3:0] COUNTER_LOST = 4'd13;

    // Space events by 16 core cycles, so that the entry of the port in the
    // merge shows the last event before the next one looks at st_ready.
    localparam [3:0] SPACING = 4'd15;

    // time base in the transmit domain
    wire [15:0] tick_gray_tx;

    sync_bit #(.WIDTH(16)) tick_sync (.clk(clk_tx), .rst(rst_tx), .d(tick_gray), .q(tick_gray_tx));

    // snoop the arrival time from the header peeks
    reg       reading_low, reading_high, landing_low, landing_high;
    reg [9:0] arrival_low;
    reg [5:0] arrival_high;
    reg       arrival_aged;

    always @(posedge clk_tx) begin
        if (hold_tx) begin
            reading_low  <= 1'b0;
            reading_high <= 1'b0;
            landing_low  <= 1'b0;
            landing_high <= 1'b0;
        end else begin
            reading_low  <= rd_en && !rd_pop && rd_offset == 2'd1;
            reading_high <= rd_en && !rd_pop && rd_offset == 2'd2;
            landing_low  <= reading_low;
            landing_high <= reading_high;
        end
        if (landing_low)
            arrival_low <= rd_meta;
        if (landing_high) begin
            arrival_high <= rd_meta[5:0];
            arrival_aged <= rd_meta[6];
        end
    end

    // take the start time in the cycle TX_EN rises
    reg        tx_en_last;
    reg [3:0]  step;
    reg        arrival_fresh;
    reg [15:0] start_gray;
    reg [7:0]  start_high, start_low;
    reg [15:0] start_time;
    reg [16:0] latency;

    wire sample_ready = step[3] && arrival_fresh;

    always @(posedge clk_tx) begin
        if (hold_tx) begin
            tx_en_last    <= 1'b0;
            step          <= 4'd0;
            arrival_fresh <= 1'b0;
        end else begin
            tx_en_last <= tx_en;
            step       <= {step[2:0], tx_en && !tx_en_last};

            // a frame without a peek at word 2 gives no sample
            if (landing_high)
                arrival_fresh <= 1'b1;
            else if (step[3])
                arrival_fresh <= 1'b0;
        end
        if (tx_en && !tx_en_last)
            start_gray <= tick_gray_tx;

        // decode in two halves to keep the XOR chain short
        start_high <= gray_to_binary(start_gray[15:8]);
        start_low  <= gray_to_binary(start_gray[7:0]);
        start_time <= {start_high, start_low ^ {8{start_high[0]}}};

        // Carry the aged mark as bit 16. Such a figure is out of range, and
        // its low bits mean nothing.
        latency    <= {arrival_aged, start_time - {arrival_high, arrival_low}};
    end

    // Hand each sample to the core with a toggle. The held value stays put
    // until the core has answered, and the core reads it at least two cycles
    // after the toggle, so the 17 bits need no synchronizer of their own.
    reg        request;
    reg [16:0] held;
    wire       answer_seen;
    wire       busy = request != answer_seen;
    wire       sample_take;

    always @(posedge clk_tx) begin
        if (clear_tx)
            request <= 1'b0;
        else if (sample_ready && !busy)
            request <= !request;
        if (sample_ready && !busy)
            held <= latency;
    end

    // Toggle once per lost sample. Frame starts are at least 22 transmit
    // cycles apart and the core reports a loss within 18 cycles, so it sees
    // every toggle before the next.
    reg lost_toggle;

    always @(posedge clk_tx) begin
        if (clear_tx)
            lost_toggle <= 1'b0;
        else if (sample_ready && busy)
            lost_toggle <= !lost_toggle;
    end

    // Both ends of both toggles are cleared inside the reset handshake of
    // the egress FIFO, so they always restart together.
    wire       lost_seen, request_seen;
    reg        lost_told, answer;

    sync_bit lost_sync (.clk(clk_core), .rst(hold_core), .d(lost_toggle), .q(lost_seen));
    sync_bit request_sync (.clk(clk_core), .rst(hold_core), .d(request), .q(request_seen));
    sync_bit answer_sync (.clk(clk_tx), .rst(clear_tx), .d(answer), .q(answer_seen));

    // pace the events
    reg        quiet;
    reg  [3:0] spacing;
    wire       lost_due  = lost_seen != lost_told;
    wire       lost_emit = quiet && st_ready && lost_due;

    assign sample_take = quiet && st_ready && !lost_due && request_seen != answer;

    always @(posedge clk_core) begin
        if (hold_core) begin
            lost_told <= 1'b0;
            answer    <= 1'b0;
        end else begin
            if (sample_take)
                answer <= request_seen;
            if (lost_emit)
                lost_told <= lost_seen;
        end
    end

    reg        sample_valid;
    reg [16:0] sample_cycles;

    always @(posedge clk_core) begin
        if (rst_core) begin
            spacing      <= 4'd0;
            quiet        <= 1'b1;
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= sample_take;
            if (sample_take || lost_emit) begin
                spacing <= SPACING;
                quiet   <= 1'b0;
            end else if (!quiet) begin
                spacing <= spacing - 4'd1;
                quiet   <= spacing == 4'd1;
            end
        end
        if (sample_take)
            sample_cycles <= held;
    end

    // Bin by looking the low seven bits up in constant masks. Compares
    // against constants were mapped to carry chains, four per port.
    wire       long_wait = sample_cycles[16:7] != 10'd0;
    wire [6:0] short_wait = sample_cycles[6:0];
    wire [3:0] counter = long_wait                 ? 4'd12 :
                         BELOW_200NS[short_wait]   ? 4'd8 :
                         BELOW_400NS[short_wait]   ? 4'd9 :
                         BELOW_600NS[short_wait]   ? 4'd10 :
                         BELOW_800NS[short_wait]   ? 4'd11 : 4'd12;

    // amount in ns, held at its top beyond 65,535 ns
    wire [15:0] amount = sample_cycles[16:13] != 4'd0 ? 16'hFFFF : {sample_cycles[12:0], 3'd0};

    always @(posedge clk_core) begin
        if (rst_core) begin
            st_valid   <= 1'b0;
            max_cycles <= 17'd0;
        end else begin
            st_valid <= sample_valid || lost_emit;

            // Keep the out-of-range flag apart, so that the compare stays
            // 16 bits wide. The low bits are not read while the flag is set.
            if (clear_max)
                max_cycles <= 17'd0;
            else begin
                if (sample_valid && sample_cycles[15:0] > max_cycles[15:0])
                    max_cycles[15:0] <= sample_cycles[15:0];
                if (sample_valid && sample_cycles[16])
                    max_cycles[16] <= 1'b1;
            end
        end
        st_id     <= {`ST_GRP_PORT, PORT[4:0], sample_valid ? counter : COUNTER_LOST};
        st_amount <= sample_valid ? amount : 16'd0;
    end

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

endmodule
