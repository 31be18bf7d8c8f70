// Global registers, time base and MDIO
`include "mdf_defs.vh"

module global_regs #(
    parameter [31:0] VERSION = 32'd1
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                pps,
    output wire [63:0]         tick,
    output wire [15:0]         tick_gray,

    input  wire [1:0]          feed_up,
    input  wire                pll_locked,
    input  wire [31:0]         sess_flag,
    output wire                host_enable,

    output wire                mdc,
    output wire                mdio_out,
    output wire                mdio_oe,
    input  wire                mdio_in,
    output wire [4:0]          phy_reset,

    input  wire [15:0]         rb_addr,
    input  wire [31:0]         rb_wdata,
    input  wire                rb_we,
    input  wire                rb_re,
    output wire [31:0]         rb_rdata,
    output wire                rb_rack
);

    // name register numbers
    localparam [7:0] R_ID          = 8'h00;
    localparam [7:0] R_VERSION     = 8'h01;
    localparam [7:0] R_CONTROL     = 8'h02;
    localparam [7:0] R_STATUS      = 8'h03;
    localparam [7:0] R_SESSION     = 8'h04;
    localparam [7:0] R_TICK_LO     = 8'h08;
    localparam [7:0] R_TICK_HI     = 8'h09;
    localparam [7:0] R_TOD_LO      = 8'h0A;
    localparam [7:0] R_TOD_HI      = 8'h0B;
    localparam [7:0] R_PPS_LO      = 8'h0C;
    localparam [7:0] R_PPS_HI      = 8'h0D;
    localparam [7:0] R_LMAC_HI     = 8'h10;
    localparam [7:0] R_LMAC_LO     = 8'h11;
    localparam [7:0] R_LOCAL_IP    = 8'h12;
    localparam [7:0] R_GMAC_HI     = 8'h13;
    localparam [7:0] R_GMAC_LO     = 8'h14;
    localparam [7:0] R_MDIO_CMD    = 8'h18;
    localparam [7:0] R_MDIO_STATUS = 8'h19;
    localparam [7:0] R_PHY_RESET   = 8'h1A;

    // Register the bus copy once more here, so that the group's copy drives
    // only these flops and the decode below stays local.
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_we, bus_re;

    pipe_reg #(.WIDTH(48)) bus_request (
        .clk(clk), .rst(1'b0), .d({rb_addr, rb_wdata}), .q({bus_addr, bus_wdata}));
    pipe_reg #(.WIDTH(2), .RESET(1)) bus_strobe (
        .clk(clk), .rst(rst), .d({rb_we, rb_re}), .q({bus_we, bus_re}));

    wire       global_page = (bus_addr[15:8] == 8'h00);
    wire       write       = bus_we && global_page;
    wire       read        = bus_re && global_page;
    wire [7:0] number      = bus_addr[7:0];

    // Count the tick in two halves to keep the carry chain short. The carry
    // into the upper half is registered one cycle ahead of the wrap.
    reg [31:0] tick_lo, tick_hi;
    reg        tick_carry;
    reg [15:0] gray;

    always @(posedge clk) begin
        if (rst) begin
            tick_lo    <= 32'd0;
            tick_hi    <= 32'd0;
            tick_carry <= 1'b0;
            gray       <= 16'd0;
        end else begin
            tick_lo    <= tick_lo + 32'd1;
            tick_carry <= (tick_lo == 32'hFFFF_FFFE);
            if (tick_carry)
                tick_hi <= tick_hi + 32'd1;
            gray <= tick_lo[15:0] ^ {1'b0, tick_lo[15:1]};
        end
    end

    assign tick      = {tick_hi, tick_lo};
    assign tick_gray = gray;

    // Capture the tick at a PPS rising edge. The capture is two to four
    // cycles behind the pin because of the synchronizer.
    wire       pps_sync;
    reg        pps_last;
    reg [63:0] pps_tick;

    sync_bit pps_cells (.clk(clk), .rst(rst), .d(pps), .q(pps_sync));

    always @(posedge clk) begin
        if (rst) begin
            pps_last <= 1'b0;
            pps_tick <= 64'd0;
        end else begin
            pps_last <= pps_sync;
            if (pps_sync && !pps_last)
                pps_tick <= tick;
        end
    end

    wire pll_sync;
    sync_bit pll_cells (.clk(clk), .rst(rst), .d(pll_locked), .q(pll_sync));

    // store writable registers
    reg        control;
    reg [31:0] session_flags;
    reg [31:0] tod_lo, tod_hi;
    reg [15:0] local_mac_hi, gateway_mac_hi;
    reg [31:0] local_mac_lo, local_ip, gateway_mac_lo;
    reg [31:0] mdio_cmd;
    reg [4:0]  phy_reset_bits;
    wire       mdio_busy;
    wire [15:0] mdio_rdata;
    reg        mdio_go;
    wire       mdio_start = write && (number == R_MDIO_CMD) && !mdio_busy && !mdio_go;

    always @(posedge clk) begin
        if (rst) begin
            control        <= 1'b0;
            session_flags  <= 32'd0;
            tod_lo         <= 32'd0;
            tod_hi         <= 32'd0;
            local_mac_hi   <= 16'd0;
            local_mac_lo   <= 32'd0;
            local_ip       <= 32'd0;
            gateway_mac_hi <= 16'd0;
            gateway_mac_lo <= 32'd0;
            mdio_cmd       <= 32'd0;
            mdio_go        <= 1'b0;
            phy_reset_bits <= 5'd0;
        end else begin
            // keep a flag set in the cycle of its clear
            session_flags <= (session_flags & ~((write && number == R_SESSION) ? bus_wdata : 32'd0)) | sess_flag;

            if (write) begin
                case (number)
                    R_CONTROL:   control        <= bus_wdata[0];
                    R_TOD_LO:    tod_lo         <= bus_wdata;
                    R_TOD_HI:    tod_hi         <= bus_wdata;
                    R_LMAC_HI:   local_mac_hi   <= bus_wdata[15:0];
                    R_LMAC_LO:   local_mac_lo   <= bus_wdata;
                    R_LOCAL_IP:  local_ip       <= bus_wdata;
                    R_GMAC_HI:   gateway_mac_hi <= bus_wdata[15:0];
                    R_GMAC_LO:   gateway_mac_lo <= bus_wdata;
                    R_PHY_RESET: phy_reset_bits <= bus_wdata[4:0];
                    default: ;
                endcase
            end

            if (mdio_start)
                mdio_cmd <= bus_wdata;
            mdio_go <= mdio_start;
        end
    end

    assign host_enable = control;
    assign phy_reset   = phy_reset_bits;

    // Start the MDIO master from the stored command a cycle after the write,
    // which keeps the register decode off its enables.
    mdio_master mdio (
        .clk(clk), .rst(rst),
        .start(mdio_go), .read(mdio_cmd[31]), .phy(mdio_cmd[25:21]), .register(mdio_cmd[20:16]),
        .wdata(mdio_cmd[15:0]), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
    );

    // answer reads one cycle later
    reg [31:0] tick_hi_latch, pps_hi_latch;
    reg [31:0] rdata;
    reg        rack;

    always @(posedge clk) begin
        if (rst) begin
            tick_hi_latch <= 32'd0;
            pps_hi_latch  <= 32'd0;
            rdata         <= 32'd0;
            rack          <= 1'b0;
        end else begin
            rack  <= read;
            rdata <= 32'd0;
            if (read) begin
                case (number)
                    R_ID:          rdata <= 32'h4D44_4631;
                    R_VERSION:     rdata <= VERSION;
                    R_CONTROL:     rdata <= {31'd0, control};
                    R_STATUS:      rdata <= {29'd0, pll_sync, feed_up};
                    R_SESSION:     rdata <= session_flags;
                    R_TICK_LO:     rdata <= tick_lo;
                    R_TICK_HI:     rdata <= tick_hi_latch;
                    R_TOD_LO:      rdata <= tod_lo;
                    R_TOD_HI:      rdata <= tod_hi;
                    R_PPS_LO:      rdata <= pps_tick[31:0];
                    R_PPS_HI:      rdata <= pps_hi_latch;
                    R_LMAC_HI:     rdata <= {16'd0, local_mac_hi};
                    R_LMAC_LO:     rdata <= local_mac_lo;
                    R_LOCAL_IP:    rdata <= local_ip;
                    R_GMAC_HI:     rdata <= {16'd0, gateway_mac_hi};
                    R_GMAC_LO:     rdata <= gateway_mac_lo;
                    R_MDIO_CMD:    rdata <= mdio_cmd;
                    R_MDIO_STATUS: rdata <= {mdio_busy || mdio_go, 15'd0, mdio_rdata};
                    R_PHY_RESET:   rdata <= {27'd0, phy_reset_bits};
                    default:       rdata <= 32'd0;
                endcase
                if (number == R_TICK_LO)
                    tick_hi_latch <= tick_hi;
                if (number == R_PPS_LO)
                    pps_hi_latch <= pps_tick[63:32];
            end
        end
    end

    assign rb_rdata = rdata;
    assign rb_rack  = rack;

endmodule
