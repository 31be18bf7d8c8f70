Interface
=========

Register map
------------

Registers are 32 bits wide and are addressed by a 16-bit register number
through the bridge. A read of an unused number returns zero, and a write to it
is ignored. Reset values are zero unless the table gives another.

Global registers
~~~~~~~~~~~~~~~~

=======  ===============  ======  ============================================
Number   Name             Access  Fields
=======  ===============  ======  ============================================
0x0000   ID               RO      0x4D444631
0x0001   VERSION          RO      release number
0x0002   CONTROL          RW      0 host path enable
0x0003   STATUS           RO      0 feed A up, 1 feed B up, 2 PLL locked
0x0004   SESSION_FLAGS    W1C     one bit per channel, set on a session
                                  mismatch
0x0008   TICK_LO          RO      ``tick[31:0]``; reading it latches TICK_HI
0x0009   TICK_HI          RO      ``tick[63:32]`` as latched
0x000A   TOD_OFFSET_LO    RW      time of day in ns = 8 x tick + offset
0x000B   TOD_OFFSET_HI    RW
0x000C   PPS_TICK_LO      RO      tick at the last PPS rising edge; reading
                                  it latches PPS_TICK_HI
0x000D   PPS_TICK_HI      RO
0x0010   LOCAL_MAC_HI     RW      15:0, source MAC address of requests
0x0011   LOCAL_MAC_LO     RW
0x0012   LOCAL_IP         RW      source IPv4 address of requests
0x0013   GATEWAY_MAC_HI   RW      15:0, destination MAC address of requests
0x0014   GATEWAY_MAC_LO   RW
0x0018   MDIO_CMD         RW      writing starts a transaction: 31 read,
                                  25:21 PHY, 20:16 register, 15:0 data
0x0019   MDIO_STATUS      RO      31 busy, 15:0 read data
0x001A   PHY_RESET        RW      a bit set asserts a PHY reset output:
                                  0 feed A, 1 feed B, 2 ports 0 to 4,
                                  3 ports 5 to 9, 4 ports 10 and 11
=======  ===============  ======  ============================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 31) has 32 registers at ``0x0100 + 32c``.

======  ================  ======  ============================================
Offset  Name              Access  Fields
======  ================  ======  ============================================
0       CH_CTRL           RW      0 enable, 1 request feed (0 A, 1 B)
1       CH_DST_IP         RW      channel key: IPv4 destination address
2       CH_UDP_PORTS      RW      15:0 channel key UDP port, 31:16 answer key
                                  UDP port
3       CH_FIELDS         RW      4:0 sequence offset, 11:8 sequence width in
                                  bytes, 20:16 count offset, 25:24 count
                                  width; reset 0x0212080A
4       CH_SESSION_FIELD  RW      4:0 session offset, 11:8 session width,
                                  31:16 end value; reset 0xFFFF0A00
5       CH_SESSION_0      RW      session bytes 0 to 3, byte 0 in 7:0
6       CH_SESSION_1      RW      session bytes 4 to 7
7       CH_SESSION_2      RW      session bytes 8 and 9 in 15:0
8       CH_TIME_LIMIT     RW      window time threshold in core cycles
9       CH_COUNT_LIMIT    RW      window message count threshold
10      CH_RETRY          RW      request retry interval in core cycles
11      CH_SUBSCRIBE      RW      11:0 subscriber port mask
12      CH_OUT_PORTS      RW      15:0 output UDP source port, 31:16 output
                                  UDP destination port
13      CH_SERVER_IP      RW      IPv4 address of the retransmission server
14      CH_SERVER_PORT    RW      15:0 server UDP port, 31:16 local source
                                  port of requests
15      CH_EXPECT_LO      RW      reads the expected number; a write stages
                                  the re-arm value
16      CH_EXPECT_HI      RW
17      CH_REARM          WO      writing 1 re-arms the channel with the staged
                                  expected number
18      CH_STATE          RO      0 window open, 1 gap open, 15:8 held
                                  packets
======  ================  ======  ============================================

Port registers
~~~~~~~~~~~~~~

Subscriber port ``p`` (0 to 11) has 16 registers at ``0x0800 + 16p``. Feed
port transmit sides use ``p`` = 12 (feed A) and 13 (feed B) for their
addresses. Address registers are used in the transmit domain and may only be
changed while the port is disabled.

======  ================  ======  ============================================
Offset  Name              Access  Fields
======  ================  ======  ============================================
0       PORT_CTRL         RW      0 enable
1       PORT_MAC_DST_HI   RW      15:0
2       PORT_MAC_DST_LO   RW
3       PORT_MAC_SRC_HI   RW      15:0
4       PORT_MAC_SRC_LO   RW
5       PORT_IP_SRC       RW
6       PORT_IP_DST       RW
7       PORT_LAG_LIMIT    RW      queued frames beyond which new frames are
                                  dropped for this port; reset 16
8       PORT_STATUS       RO      0 idle
9       PORT_TX_FRAMES    RO      frames started by the transmit MAC
======  ================  ======  ============================================

Statistics
~~~~~~~~~~

Counter entry ``n`` (an identifier of the internal formats) is read at
``0x1000 + 2n`` (events) and ``0x1001 + 2n`` (amount). Counters are 32 bits,
wrap, and are cleared only by a core reset.

Bridge byte protocol
--------------------

The host and the engine exchange messages over the bridge, each starting with
a command byte. Multi-byte fields are sent most significant byte first.

=====  =========  =========  =================================================
Byte   Direction  Name       Rest of the message
=====  =========  =========  =================================================
0xA1   to engine  WRITE      register number (2), data (4)
0xA2   to engine  READ       register number (2)
0xA3   to engine  SEND       feed (1), length (2), frame bytes without FCS
0xA4   to engine  RESET      domain mask (1): 0 core, 1 tx, 2 rx A, 3 rx B,
                             4 bridge
0xB1   to host    WRITE_ACK  none
0xB2   to host    READ_DATA  data (4)
0xB3   to host    RECEIVE    feed (1), length (2), frame bytes without FCS
=====  =========  =========  =================================================

Register commands are answered in order. A byte that starts no message is
dropped and counted as a bridge protocol error.
