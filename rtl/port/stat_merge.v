// Port statistics merge
`include "mdf_defs.vh"

module stat_merge #(
    parameter N = 12
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [N-1:0]              in_valid,
    input  wire [N*`ST_W-1:0]        in_id,
    input  wire [N*`ST_AMT_W-1:0]    in_amount,
    output wire [N-1:0]              in_ready,
    input  wire                      st_ready,
    output reg                       st_valid,
    output reg  [`ST_W-1:0]          st_id,
    output reg  [`ST_AMT_W-1:0]      st_amount,
    output reg                       overrun
);

    localparam EW = `ST_W + `ST_AMT_W;

    // one entry per source
    reg  [N-1:0]  full;
    reg  [N-1:0]  grant;
    reg  [EW-1:0] entry [0:N-1];

    wire [N-1:0] load = in_valid & ~full;

    genvar k;
    generate
        for (k = 0; k < N; k = k + 1) begin : source
            always @(posedge clk)
                if (load[k])
                    entry[k] <= {in_id[k*`ST_W +: `ST_W], in_amount[k*`ST_AMT_W +: `ST_AMT_W]};
        end
    endgenerate

    // Visit the entries with a one-hot token, one step per cycle, and take
    // one only while the statistics unit has room. A source presents an
    // event only when its entry is free.
    reg  [N-1:0] token;
    wire [N-1:0] take = token & full & {N{st_ready}};

    assign in_ready = ~full;

    always @(posedge clk) begin
        if (rst) begin
            token   <= {{(N-1){1'b0}}, 1'b1};
            full    <= {N{1'b0}};
            grant   <= {N{1'b0}};
            overrun <= 1'b0;
        end else begin
            token   <= {token[N-2:0], token[N-1]};
            full    <= (full & ~take) | load;
            grant   <= take;
            overrun <= |(in_valid & ~load);
        end
    end

    // forward the granted entry
    reg [EW-1:0] chosen;
    integer      j;

    always @(*) begin
        chosen = {EW{1'b0}};
        for (j = 0; j < N; j = j + 1)
            chosen = chosen | (entry[j] & {EW{grant[j]}});
    end

    always @(posedge clk) begin
        if (rst)
            st_valid <= 1'b0;
        else
            st_valid <= grant != {N{1'b0}};
        st_id     <= chosen[EW-1:`ST_AMT_W];
        st_amount <= chosen[`ST_AMT_W-1:0];
    end

endmodule
