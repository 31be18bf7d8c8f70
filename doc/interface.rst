Interface
=========

The engine meets the board at two full RGMII feed ports, twelve transmit-only
RGMII subscriber ports, a shared MDIO bus with five PHY reset lines, a USB FIFO
bridge, a PPS input, the 25 MHz oscillator and the board reset. The host
controls everything through registers and exchanges frames with the engine
over the bridge. Behaviour is specified in "Engine specification", and the
clocks and resets in "Clock and reset plan".

Top-level ports
---------------

Banks 0, 1, 2, 4 and 7 run at 2.5 V with LVCMOS25, and bank 6 runs at 3.3 V
with LVCMOS33. Double data rate signals change on both edges of their clock.

=================  ======  =====  ======================  ====================================
Port               Dir     Bank   Clock                   Meaning
=================  ======  =====  ======================  ====================================
clk25              in      6      own (25 MHz)            board oscillator, PLL reference
rst_n              in      6      none                    board reset, active low
pps                in      6      none                    pulse per second, rising edge used
fa_rxc             in      7      own (125 MHz)           feed A receive clock
fa_rxd[3:0]        in      7      fa_rxc, both edges      feed A receive data
fa_rx_ctl          in      7      fa_rxc, both edges      RX_DV on the rising edge, RX_DV
                                                          xor RX_ER on the falling edge
fa_txc             out     7      clk_tx90                feed A transmit clock, 2 ns after
                                                          data
fa_txd[3:0]        out     7      clk_tx, both edges      feed A transmit data (requests and
                                                          host frames)
fa_tx_ctl          out     7      clk_tx, both edges      TX_EN rising, TX_EN xor TX_ER falling
fa_phy_rst_n       out     7      clk25, static           feed A PHY reset, active low
fb_rxc             in      2      own (125 MHz)           feed B receive clock
fb_rxd[3:0]        in      2      fb_rxc, both edges      as for feed A
fb_rx_ctl          in      2      fb_rxc, both edges      as for feed A
fb_txc             out     2      clk_tx90                as for feed A
fb_txd[3:0]        out     2      clk_tx, both edges      as for feed A
fb_tx_ctl          out     2      clk_tx, both edges      as for feed A
fb_phy_rst_n       out     2      clk25, static           feed B PHY reset, active low
mdc                out     7      core                    MDIO clock for all 14 PHYs
mdio               inout   7      mdc                     MDIO data
sp_txc[11:0]       out     0,1,4  clk_tx90                port ``p`` transmit clock
sp_txd[47:0]       out     0,1,4  clk_tx, both edges      port ``p`` data in bits
                                                          ``4p+3:4p``
sp_tx_ctl[11:0]    out     0,1,4  clk_tx, both edges      port ``p`` TX_CTL
sp_phy_rst_n[2:0]  out     0,1,4  clk25, static           PHY resets of ports 0 to 4, 5 to 9,
                                                          10 and 11, active low
ft_clk             in      6      own (60 MHz)            bridge clock
ft_data[7:0]       inout   6      ft_clk                  bridge data
ft_rxf_n           in      6      ft_clk                  bridge has a byte for the engine
ft_txe_n           in      6      ft_clk                  bridge can take a byte
ft_rd_n            out     6      ft_clk                  read strobe
ft_wr_n            out     6      ft_clk                  write strobe
ft_oe_n            out     6      ft_clk                  bridge drives ft_data
ft_siwu_n          out     6      none                    send immediate, held high
=================  ======  =====  ======================  ====================================

Subscriber ports 0 to 4 are in bank 0, ports 5 to 9 in bank 1 and ports 10
and 11 in bank 4, each with its PHY reset. The balls of every pin are listed
in "Pinout", and the clock pins in "Clock and reset plan".

External interfaces
-------------------

The figures marked assumed come from the usual data of the named device class
and must be confirmed against the parts fitted to the board.

RGMII
~~~~~

Every RGMII port runs at 1000 Mb/s only. The receive side delays the data in
its I/O cells and captures it with IDDRX1F cells on the feed's own receive
clock, so the feed PHYs must add the receive clock delay themselves. The transmit side launches data with ODDRX1F
cells on ``clk_tx`` and drives TXC from an ODDRX1F cell on the 90-degree
phase, so TXC edges come 2.0 ns after data edges at the I/O cells, and the
PHYs must have their transmit clock delay turned off. Between frames the
receive side reads the in-band status on RXD, and the feed is up only while
it reports link up.

=========================================  ===========  =====================
Figure                                     Value        Source
=========================================  ===========  =====================
RXD and RX_CTL valid before each RXC edge  1.0 ns min   assumed, RGMII 2.0
                                                        with receive delay
RXD and RX_CTL valid after each RXC edge   1.0 ns min   assumed, as above
TXD and TX_CTL to TXC at the FPGA pins     2.0 ns       clock plan, less the
                                                        output path skew
PHY setup and hold on TXD and TX_CTL       1.0 ns min   assumed, RGMII 2.0
                                                        without delay
=========================================  ===========  =====================

The receive budget depends on the insertion delay of the receive clock from
its PCLK pin to the I/O cells of the data pins, which shifts the sampling
point after the pin edge. The routed design gives that delay. If it takes the
sampling point outside the 1.0 ns hold window, the data inputs need a
matching input delay. The transmit budget leaves 1.0 ns on each side for the
skew between the data and clock output paths and the board traces.

Bridge
~~~~~~

The bridge is an FT232H-class device in synchronous FIFO mode. The engine
drives every bridge signal on the rising edge of ``ft_clk``, which the
bridge supplies, and samples data, RXF# and TXE# on the falling edge before
the rising edge at which they take effect. The bridge outputs must therefore
settle within half a period of its clock edge.

===================================================  ============  =========
Figure                                               Value         Source
===================================================  ============  =========
ft_clk period                                        16.67 ns      assumed
ft_data, ft_rxf_n, ft_txe_n valid after ft_clk rise  1.0 to 7.15   assumed
                                                     ns
ft_oe_n, ft_rd_n, ft_wr_n, ft_data setup to ft_clk   8.0 ns min    assumed
Hold of the same                                     0 ns min      assumed
Throughput                                           60 MB/s max   assumed
===================================================  ============  =========

An input that changes 7.15 ns after one edge leaves 1.2 ns before the
falling edge, less board delay and the input setup. An output must be
launched no later than 8.67 ns after the edge at the pin, including the clock
insertion delay. Inputs may change as early as 1.0 ns after the edge, which
is half a period after the falling edge that samples them, so hold needs no
input delay.

PPS, reset and oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~

The PPS input is asynchronous and passes a two-flop synchronizer in the core
domain, so a pulse must stay high for at least 24 ns (three core cycles). The
board reset is asynchronous and must stay low for at least 80 ns (two
oscillator cycles). The oscillator feeds the PLL at 25 MHz.

MDIO and PHY resets
~~~~~~~~~~~~~~~~~~~

MDC runs at one core cycle in 64 (1.95 MHz), below the 2.5 MHz limit of
clause 22. The engine drives MDIO after the falling edge of MDC and samples
read data on the rising edge. A PHY reset output is low while its PHY_RESET
bit is set, while the core domain is in reset, and for 2^18 oscillator cycles
(10.49 ms) after the power-up reset or a board reset. A core reset lasts
only about 3 us, which is shorter than most PHYs need, so set PHY_RESET for
the time that your PHY requires.

Register map
------------

Registers are 32 bits wide and are addressed by a 16-bit register number
through the bridge. A read of an unused number returns zero, and a write to it
is ignored. Reset values are zero unless the table gives another. Every
register is cleared by a core reset.

Inside the core a write takes effect three cycles after the bridge drives it
on the register bus, two for the group and unit registers and one in the
unit. The global registers, subscriber ports and feed transmitters register
the bus once more before they decode it, so their writes take effect after
four cycles and their reads are answered one cycle later. A read is answered
within twelve cycles, at most eight in the unit ("Register bus" in "Internal
formats"), three registers on the way and one for the answer. The
statistics unit answers within six cycles, the tracker (CH_TIME_LIMIT,
CH_COUNT_LIMIT, CH_EXPECT_LO, CH_EXPECT_HI, CH_REARM, CH_STATE) within three,
and the replicator (CH_SUBSCRIBE, CH_OUT_PORTS) and the gap unit (CH_RETRY,
CH_SERVER_IP, CH_SERVER_PORT) within two.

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
0x0008   TICK_LO          RO      ``tick[31:0]``, and a read latches TICK_HI
0x0009   TICK_HI          RO      ``tick[63:32]`` as latched
0x000A   TOD_OFFSET_LO    RW      time of day in ns = 8 x tick + offset
0x000B   TOD_OFFSET_HI    RW
0x000C   PPS_TICK_LO      RO      tick at the last PPS rising edge, and a
                                  read latches PPS_TICK_HI
0x000D   PPS_TICK_HI      RO
0x0010   LOCAL_MAC_HI     RW      15:0, source MAC address of requests
0x0011   LOCAL_MAC_LO     RW
0x0012   LOCAL_IP         RW      source IPv4 address of requests, and the
                                  destination of answers
0x0013   GATEWAY_MAC_HI   RW      15:0, destination MAC address of requests
0x0014   GATEWAY_MAC_LO   RW
0x0018   MDIO_CMD         RW      writing starts a transaction: 31 read,
                                  25:21 PHY, 20:16 register, 15:0 data
0x0019   MDIO_STATUS      RO      31 busy, 15:0 read data
0x001A   PHY_RESET        RW      a bit set asserts a PHY reset output:
                                  0 feed A, 1 feed B, 2 ports 0 to 4,
                                  3 ports 5 to 9, 4 ports 10 and 11
=======  ===============  ======  ============================================

STATUS bit 2 reads 1 whenever you can read it, because a loss of lock resets
the core.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 31) has 32 registers at ``0x0100 + 32c``.

======  ================  ======  ============================================
Offset  Name              Access  Fields
======  ================  ======  ============================================
0       CH_CTRL           RW      0 enable, 1 primary feed (0 A, 1 B)
1       CH_DST_IP         RW      channel key: IPv4 destination address
2       CH_UDP_PORTS      RW      15:0 channel key UDP port, 31:16 answer key
                                  UDP port
3       CH_FIELDS         RW      4:0 sequence offset, 11:8 sequence width in
                                  bytes, 20:16 count offset, 25:24 count
                                  width (reset 0x0212080A)
4       CH_SESSION_FIELD  RW      4:0 session offset, 11:8 session width,
                                  31:16 end value (reset 0xFFFF0A00)
5       CH_SESSION_0      RW      session bytes 0 to 3, byte 0 in 7:0
6       CH_SESSION_1      RW      session bytes 4 to 7
7       CH_SESSION_2      RW      session bytes 8 and 9 in 15:0
8       CH_TIME_LIMIT     RW      window time threshold in core cycles
9       CH_COUNT_LIMIT    RW      window message count threshold
10      CH_RETRY          RW      request retry interval in core cycles,
                                  below 2^31, 0 for no retry
11      CH_SUBSCRIBE      RW      11:0 subscriber port mask
12      CH_OUT_PORTS      RW      15:0 output UDP source port, 31:16 output
                                  UDP destination port
13      CH_SERVER_IP      RW      IPv4 address of the retransmission server
14      CH_SERVER_PORT    RW      15:0 server UDP port, 31:16 local source
                                  port of requests
15      CH_EXPECT_LO      RW      reads the expected number and latches
                                  CH_EXPECT_HI, and a write stages the
                                  re-arm value (reads 1 after reset)
16      CH_EXPECT_HI      RW      reads the latched half, and a write
                                  stages it
17      CH_REARM          WO      writing 1 re-arms the channel with the staged
                                  expected number
18      CH_STATE          RO      0 window open, 1 messages requested
                                  beyond the expected number (R > E),
                                  15:8 held packets
======  ================  ======  ============================================

You read a 64-bit expected number as CH_EXPECT_LO and then CH_EXPECT_HI of the
same channel. Each channel latches its own high half, so reads of other
channels in between do not change it, and the two halves always belong to one
value that ``E`` held while the LO read was under way.

Port registers
~~~~~~~~~~~~~~

Subscriber port ``p`` (0 to 11) has 16 registers at ``0x0800 + 16p``. The
feed transmitters answer at ``p`` = 12 (feed A) and 13 (feed B), but they
rewrite nothing and are always enabled, so only PORT_STATUS, PORT_TX_FRAMES
and PORT_UNDERRUNS mean anything there. Address registers are
used in the transmit domain and may only be changed while the port is
disabled and idle.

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
7       PORT_LAG_LIMIT    RW      lag limit in live frames (reset 16); 48
                                  or more never drops, and a value above
                                  63 acts as 63
8       PORT_STATUS       RO      0 idle
9       PORT_TX_FRAMES    RO      frames started by the transmit MAC
10      PORT_UNDERRUNS    RO      frames ended with TX_ER because a word was
                                  missing
11      PORT_LAT_MAX      RW      largest latency in ns, from the arrival time
                                  of a frame to its TX_EN, since a core reset
                                  or a write of any value, which clears it.
                                  It reads 0xFFFFFFFF after a frame whose
                                  figure is out of range (see "Latency and
                                  start skew")
======  ================  ======  ============================================

PORT_TX_FRAMES and PORT_UNDERRUNS restart from zero only after a core reset,
and a transmit reset leaves them counting. A frame started in the last three
core cycles before a reset of either domain may be left out.

Statistics
~~~~~~~~~~

Counter entry ``n`` (an identifier of the internal formats) is read at
``0x1000 + 2n`` (events) and ``0x1001 + 2n`` (amount). Counters are 32 bits,
wrap, ignore writes, and are cleared only by a core reset.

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

Register commands are answered in order. A register answer goes ahead of
every RECEIVE message that has not begun when the answer is ready, and never
breaks into one that has. The engine reads each host frame once to find its
length before it begins the RECEIVE, which takes up to 4.75 us for 1,514
bytes. An answer that becomes ready meanwhile is sent first, and the reading
then goes on from where it stopped. A RECEIVE begins when the engine commits
to it, one bridge cycle before it hands the first byte to the bridge port,
and it commits only when no answer is ready, every byte before it has been
taken and TXE# is low. The byte then reaches the pins unless TXE# rises
first, at the latest after one read burst, which the engine ends at 64 bytes
when it has a byte to write.

A RECEIVE therefore waits only while answers are ready or still being
taken, and a host that keeps register traffic going back to back can hold
host frames back for as long as it does so. Host frames that arrive
meanwhile are dropped and counted once the host receive FIFO is full (see
"Host path" in the specification).

RESET has no answer. After a RESET that names the bridge, wait 1 us before
you send the next command, because bytes taken before the reset acts are
lost. A READ or WRITE that meets a core reset is answered with zero data or
acknowledged, and has no effect. One that reaches the core in the first
cycle after the reset ends is carried out. SEND frames are dropped while the
core is in reset.

The feed byte of SEND and RECEIVE is 0 for feed A and 1 for feed B. RECEIVE
takes it from bit 7 of the meta field of the frame's first word. The length
of SEND must be 60 to 1514. A SEND with another feed byte or length is
counted as one bridge protocol error and its frame bytes are skipped. A byte
that starts no message is dropped and counted as a bridge protocol error.

Feed state near a change
------------------------

Two decisions depend on whether a feed is up: row 3 of "Sequence tracker
rules" forwards a heartbeat from the other feed only while the primary feed
is down, and a request leaves on the other feed's transmitter only while the
primary feed is down. The feed state changes at the times below, measured at
the pins.

==========================  ==========================  ==========================
Cause                       Feed down from              Feed up again from
==========================  ==========================  ==========================
in-band link status         the first status byte that  the first status byte that
                            reports link down           reports link up, if RXC
                                                        kept running
receive clock stops         512 ns after the last RXC   131,072 ns after RXC runs
                            edge                        again
bridge RESET of rx A or B   the last byte of the RESET  134 us after that byte
                            command at the bridge pins  (request, 2.56 us reset,
                                                        131,072 ns of steady
                                                        clock)
==========================  ==========================  ==========================

A decision made 5 us or more away from every change of the feed's state sees
the state of this table. A decision made within 5 us of a change may see
either state, so a heartbeat at the expected number from the other feed may be
forwarded or dropped there, and a request may leave on either transmitter.
The margin covers the synchronizers, the time from the last byte of a frame
to its decision and the bridge's command latency. Whichever state a decision
sees, ``E`` does not change and every counter except the port counters of
the heartbeat's copies gets the same update.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as below.
"Free order" means that either order can occur and the testbench must accept
both.

===================================  =========================================
Case                                 Outcome
===================================  =========================================
A and B copies of one packet reach   The copy of the feed whose turn it is
the classifier in the same cycle     goes first and the other reaches the
                                     tracker four cycles later. The first is
                                     forwarded and the second is dropped as
                                     stale (or as a heartbeat). The turn is
                                     not visible at the pins, so at the top
                                     level the order is free.
Two events of one channel at any     Each sees the result of the other, in
spacing                              the order the tracker decided them.
Descriptor and internal event in     The descriptor is decided first.
one cycle
Window expiry and an answer for      Decided in tracker order. If the answer
the same gap                         comes first it is forwarded and the
                                     window closes or restarts, and the
                                     expiry then finds nothing due and does
                                     nothing. If the expiry comes first the
                                     gap is counted lost and the answer is
                                     dropped as stale or overlap. An answer
                                     that arrives after the deadline can
                                     still win, because descriptors go first.
Window expiry and the release of     The release goes first. An expiry taken
the held packet at ``E``             ahead of it counts nothing and is taken
                                     again after it, so every closure moves
                                     ``E`` forward and each gap is counted
                                     lost once.
Register write to CH_TIME_LIMIT or   A new CH_TIME_LIMIT applies to the
CH_COUNT_LIMIT while a window is     deadline compare nine cycles after the
open                                 bridge drives the write, six cycles
                                     later than other writes take effect. The
                                     window start does not move, so a window
                                     that has been open longer than the new
                                     limit expires in that cycle. A new
                                     CH_COUNT_LIMIT applies from the next
                                     hold.
Register write and counter update    Counters ignore writes, so the update is
of the same statistics entry         always counted.
Register read and counter update     The read returns the value before or
of the same entry                    after the update (free order). Events
                                     and amount are two reads and can
                                     straddle an update.
SESSION_FLAGS bit set and cleared    The bit stays set.
in one cycle
PORT_LAT_MAX written in the cycle    The write wins and the maximum is zero.
a latency sample reaches it          The sample is still counted in its
                                     latency counter.
Host frame and a full host receive   The frame is freed at once and counted as
FIFO                                 a host frame dropped. No part of it
                                     enters the FIFO.
Request for a feed that is down      The request leaves on the other feed. If
                                     both are down it waits and is counted
                                     when it is sent.
Heartbeat at ``E`` from the other    Either outcome within 5 us of a change
feed and a change of the primary     of the primary feed's state (see "Feed
feed's state                         state near a change").
Request and host frame for one feed  The request goes first. Neither
transmitter                          interrupts a frame already started.
Two frees of one feed buffer tag     Never occurs, because the tracker frees
                                     the frames it drops and the replicator
                                     frees all others. The testbench treats a
                                     second free as an error. Frees of two
                                     different tags in one cycle both take
                                     effect.
Two slot allocations in one cycle    The slot pool offers different free
                                     slots on its two ports. The last free
                                     slot goes to the tracker's port. The
                                     order of the offered slots is free.
Copy from a slot and the hold copy   The copy never reads past the words the
into it                              hold copy has written.
Port disabled with frames queued     Queued frames are still copied and sent.
                                     No new frame is given to the port.
CH_SUBSCRIBE or CH_OUT_PORTS         A frame uses the values at its dispatch
written with frames in flight        and at the start of each copy, so frames
                                     near the write can use old or new values
                                     (free order).
PORT_LAG_LIMIT lowered below the     No queued frame is dropped. New frames
queue length                         are dropped until the queue is below the
                                     limit.
CH_REARM and packets of the channel  Packets decided before the re-arm event
                                     see the old state, later ones the new.
MDIO_CMD written while busy          The write is ignored.
Register access and a core reset     As under the bridge protocol. Whether
                                     an access near the end of the reset
                                     meets it or is carried out is free, but
                                     every access is one or the other. A read
                                     carried out after the reset returns the
                                     reset value, also of CH_EXPECT_LO,
                                     CH_EXPECT_HI and CH_STATE in the 32
                                     cycles in which the tracker rewrites
                                     its channel state, and a channel that
                                     you enable again matches only a key
                                     written after the reset.
===================================  =========================================
