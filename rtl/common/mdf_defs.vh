// Engine field layout
`ifndef MDF_DEFS_VH
`define MDF_DEFS_VH

// sizes
`define NCH     32
`define NPORT   12
`define NSLOT   48

// frame handle
`define FH_W         32
`define FH_LEN       10:0
`define FH_ADDR      19:11
`define FH_ID        26:20
`define FH_SRC       28:27
`define SRC_FEED_A   2'd0
`define SRC_FEED_B   2'd1
`define SRC_HOLD     2'd2

// feed descriptor
`define DESC_W       350
`define DESC_TAG     6:0
`define DESC_ADDR    15:7
`define DESC_LEN     26:16
`define DESC_KIND    29:27
`define DESC_DST_IP  61:30
`define DESC_DPORT   77:62
`define DESC_PAYLOAD 333:78
`define DESC_ARR     349:334
// an overflow descriptor's frame count and byte total, inside the payload field
`define DESC_LOST_N  93:78
`define DESC_LOST_B  120:94
`define KIND_UDP     3'd0
`define KIND_HOST    3'd1
`define KIND_FCS     3'd2
`define KIND_IPUDP   3'd3
`define KIND_LENGTH  3'd4
`define KIND_OVERRUN 3'd5

// tracker event
`define EV_W         166
`define EV_FH        31:0
`define EV_CH        36:32
`define EV_SEQ       127:64
`define EV_CNT       143:128
`define EV_EOS       144
`define EV_SESS_OK   145
`define EV_ANSWER    146
`define EV_KIND      149:147
`define EV_ARR       165:150
`define EVK_PACKET   3'd0
`define EVK_EXPIRE   3'd1
`define EVK_RELEASE  3'd2
`define EVK_REARM    3'd3
`define EVK_FREE     3'd4

// egress word
`define EW_W         144
`define EW_DATA      127:0
`define EW_SOP       128
`define EW_EOP       129
`define EW_LAST      133:130
`define EW_META      143:134

// statistics identifier {group, index, counter}
`define ST_W         11
`define ST_AMT_W     16
`define ST_GRP_CH    2'd0
`define ST_GRP_FEED  2'd1
`define ST_GRP_PORT  2'd2
`define ST_GRP_GLOB  2'd3

// gap operations
`define GAP_OPEN     2'd0
`define GAP_FILL     2'd1
`define GAP_CLOSE    2'd2

`endif
