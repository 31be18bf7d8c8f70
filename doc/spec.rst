Engine specification
====================

The fanout engine receives the A and B copies of 32 MoldUDP64 channels on two
RGMII feed ports and sends the first good copy of every in-sequence packet to
each of the twelve subscriber ports that the host has subscribed to its
channel. Packets that arrive out of order are held under a window of time and
message count, as in Section III of "Application-Specific Customisation of
Market Data Feed Arbitration", and every gap is requested from the exchange's
retransmission server as soon as it is seen. Traffic on no configured channel
goes to the host through the USB FIFO bridge, which also carries the register
bus.

Design
------

Every frame is stored once, in the 8 KB feed buffer of the port that received
it, and every decision about it is made in the core domain by one pipelined
sequence tracker that owns the state of all 32 channels. Frames move inside
the core on one 128-bit copy bus. A word on the bus is written into the egress
FIFO of every port of its group in the same core cycle, and each subscriber
port then rewrites the headers and sends the frame on its own transmit MAC.

================  ===========  ===========  ====================================
Unit              Module       Clocks       Contents
================  ===========  ===========  ====================================
Feed port (2)     feed_port    rx, core     receive MAC, checks, feed buffer,
                                            descriptor FIFO, feed state
Classifier        classifier   core         channel and answer keys, field
                                            extraction
Tracker           tracker      core         decisions, windows, holds, releases
Slot pool         slot_pool    core         free hold slots
Gap unit          gap_unit     core         gap ranges, request builder, feed
                                            transmit FIFO writes
Replicator        replicator   core         port queues, copy bus, hold
                                            buffer, host copies
Subscriber port   sub_port     core, tx     egress FIFO, rewrite, transmit MAC
Global registers  global_regs  core         time base, status, MDIO, PHY resets
Statistics        stats        core         counters
Host bridge       host_bridge  bridge,      byte protocol, register bus
                               core         master, host FIFOs
================  ===========  ===========  ====================================

The transmit sides of the feed ports are two more sub_port instances without
rewrite (ports 12 and 13). The unit formats are given in "Internal formats",
the decision rules in "Sequence tracker rules", the pins and registers in
"Interface" and the clocks in "Clock and reset plan".

Normal operation
----------------

Feed ports
~~~~~~~~~~

A feed port receives 1000 Mb/s RGMII, writes every frame into its feed buffer
as it arrives and checks it on the way. When the last byte has passed the FCS
check, the port commits the frame and pushes one descriptor to the classifier,
also for frames that failed a check. The checks are made in the order below,
and the first that applies gives the descriptor kind. Lengths are without FCS.

====  ==============================================================  ====
Step  Condition                                                       Kind
====  ==============================================================  ====
1     frame length below 60 or above 1514 bytes                       4
2     bad FCS, or RX_ER asserted during the frame                     2
3     EtherType other than 0x0800                                     1
4     IP version other than 4, or header length below 5 words         3
5     header length above 5 words (IPv4 options)                      1
6     bad header checksum, or total length other than the frame       3
      length less 14 (a 60-byte frame may carry 20 to 45 with
      padding)
7     a fragment, or a protocol other than UDP                        1
8     UDP length below 8 or other than the total length less 20, or   3
      a nonzero UDP checksum that does not match
9     none of the above                                               0
====  ==============================================================  ====

A frame of kind 0 or 1 that finds no room in the feed buffer becomes kind 5.
Descriptors cross into the core through a FIFO of 512 entries, and a frame
whose descriptor finds that FIFO full is lost and also counted as kind 5,
whatever its own kind. Kinds 2 to 5 are counted and discarded, so only a bad
FCS, a corrupt IPv4 or UDP header, a bad length or an overflow loses a frame. Every other good frame
is stored and reaches either a channel or the host, including ARP, IGMP,
VLAN-tagged frames, IPv4 options and fragments. The port takes any
destination MAC address. Every frame is counted in feed counter 0 with its
length without FCS as the amount, held at 2,044 for longer frames (the receive
count stops at 2,047 bytes with FCS).

The core frees a stored frame by its tag, and the space returns to the port
in arrival order. A free of a tag that is not outstanding, or one made during
a core reset, is ignored.

Classifier
~~~~~~~~~~

The classifier works in slots of four core cycles and takes one stored
descriptor (kind 0 or 1) per slot, which is 31.25 M descriptors/s, ten times
what two full feeds deliver. A discarded descriptor (kinds 2 to 5) is only
counted and is taken in any cycle. The two feed ports take turns, and the turn
passes to the other feed after every descriptor taken.

A stored descriptor waits 0 to 3 cycles for the next slot, and its tracker
event is valid 13 cycles after it is taken, so 13 to 16 core cycles after it
is offered to an idle classifier. When the A and B copies of a packet are
offered in the same cycle, the copy of the feed whose turn it is goes first,
and the other copy reaches the tracker four cycles later.

The classifier matches a kind 0 frame against the keys of the enabled
channels (CH_CTRL bit 0), trying channels from 0 upward and, for each, the
channel key before the answer key. The first match wins.

=============  ==========================================================
Key            Match
=============  ==========================================================
channel key    IPv4 destination equal to CH_DST_IP and UDP destination
               port equal to CH_UDP_PORTS bits 15:0
answer key     IPv4 destination equal to LOCAL_IP and UDP destination
               port equal to CH_UDP_PORTS bits 31:16
=============  ==========================================================

For a match, the classifier reads the session, sequence number and message
count from the first 32 UDP payload bytes at the channel's offsets and widths
(CH_FIELDS, CH_SESSION_FIELD). Fields are big-endian and payload bytes beyond
the end of the payload read as zero. The reset values select MoldUDP64, with
a 10-byte session at offset 0, an 8-byte sequence number at offset 10 and a
2-byte count at offset 18. A count equal to the channel's end value marks End
of Session (0xFFFF for MoldUDP64). Sequence widths of 1 to 8 and count widths
of 1 and 2 are defined, and an offset plus width must not pass byte 32.

Frames of kind 1 and kind 0 frames that match no key go to the host path.

Sequence tracker
~~~~~~~~~~~~~~~~

The tracker decides every packet, answer and internal event exactly as
"Sequence tracker rules" states, at most one event per core cycle. Feed
descriptors go ahead of internal events. While internal events wait, a
descriptor taken in one cycle leaves the next cycle to them, so window
expiries, releases and frees delay a packet by one core cycle at most (8 ns,
within the allowances of the latency budget). A forwarded packet is
dispatched to the replicator, a held packet is moved into a hold slot, and a
dropped packet is freed in its feed buffer at once.

The tracker is pipelined and forwards each decision to the stages behind it,
so it takes one event in every cycle and two events of one channel can be
decided in consecutive cycles. Its stages, the cycle in which each forwarding
path applies, and the spacing that an internal event keeps behind an event of
its channel are given under Pipeline in "Sequence tracker rules", and the
pipeline model checks them. The loop state of the 32
channels is kept in distributed RAM. After a core reset the tracker writes
the reset state of every channel into it in 32 cycles and holds ``ev_ready``
low until it has finished. The expected number of every channel resets to 1.

A gap opens the channel's window, which closes by time (CH_TIME_LIMIT, in
core cycles of ``tick``) or by message count (CH_COUNT_LIMIT), following
Section III of the reference paper. Both thresholds are per channel and can
be changed at run time. At reset both are zero, so every window closes as
soon as it opens and the engine never waits for a gap.

Gap ranges and requests
~~~~~~~~~~~~~~~~~~~~~~~

The tracker opens, fills and closes ranges in the gap unit. The unit keeps
them in eight banks of 64 entries, and the four channels 4b to 4b + 3 share
bank b. A new range is requested at once, whatever the state of its bank, and
then again every CH_RETRY core cycles until it is filled or closed. A
CH_RETRY of zero sends each range once. A retry falls due CH_RETRY cycles
after the previous request of the range. Due ranges are found by a scan that
passes an unused entry in two core cycles and reads a used one in seven, and
one lap of the scan over the 512 entries takes about 1,450 core cycles with
the 80 ranges of the bound (3,600 with all 512 entries used). A retry
therefore leaves within one lap after it falls due, unless operations or a
full request queue hold the scan up.

The builder takes requests from a queue of 16. An open that finds this queue
full is still taken at once and its range kept, but its first request is
deferred. The range is marked, and the scan takes a marked range as due
whatever its due time and CH_RETRY, sends it once the queue has room and
clears the mark. The range then falls due CH_RETRY cycles later as usual, or
never with a CH_RETRY of zero.

The unit counts the marked ranges of every channel. When the request queue
runs empty while a range is marked, the scan runs ahead of the queued
operations for as long as a marked range is left and the request queue has
room. A deferred first request therefore enters the request queue within one
lap of the scan and the operation in progress, about 1,450 + 67 = 1,520 core
cycles with the 80 ranges of the bound (3,670 with all 512 entries used),
after the request queue runs empty, whatever operations arrive meanwhile. If
the request queue fills again first, the transmitters have at least 16
requests to send, and the scan goes on when the queue next runs empty. While
the request queue holds requests, operations go first and the scan moves only
in idle cycles. The scan serves due ranges in the order it reaches them, so a
marked range does not overtake a due retry that the scan reaches first, and
a run ahead also sends the due retries that it passes.

An open that overlaps or touches a range of the same channel is merged with
it, and with every other range it overlaps or touches, into one range. An
open that is requested at once asks for exactly the opened numbers, and later
retries cover the merged range. A deferred first request asks for the range
as the scan finds it. That range contains every open and range merged into it
since, including numbers already requested, and leaves out the numbers that
fills the unit has already carried out have cut from it. Fills still queued
behind a run ahead of the scan (see above) have not cut it yet, so such a
request can ask again for numbers that have arrived. A merged range falls due at the earliest due time of
its parts, so no part waits longer for its retry than it would alone, and it
is marked if any part is. A fill cuts the filled numbers out of every range
of the channel, and a fill inside a range splits it in two, both keeping its
due time and mark.

A request asks for at most 65,535 messages, so a longer range is sent as
consecutive requests of 65,535 messages and one for the rest. A range makes
at most 16 requests in one turn.

The gap unit carries out one operation at a time from an input queue of 512.
The queue is held in four block RAMs and written from registers in the cycle
after an operation is pushed, and its head word and flags then reach the
unit in the same cycles as they would from LUT RAM. A close takes 5 core
cycles. An open or a fill reads every range of its channel, one per cycle,
and takes 11 to 18 cycles more than the channel has ranges, which is at most
67 cycles with the 49 ranges of the bound.

The last operation to arrive waits in front of the queue while the unit is
busy. A fill that continues it (a fill of the same channel whose first number
is the end of that operation, itself a fill) is merged into it. When ``E`` of
a channel advances faster than the unit walks its ranges, every fill that
arrives during one walk therefore joins the next walk, and the unit keeps
pace. An open of another channel that arrives meanwhile waits for at most the
walk in progress and one more, and also for a run ahead of the scan (at most
one lap) if one starts before it is taken.

The tracker takes no event while the queue has fewer than 15 free entries,
because any event can make an operation, so no operation is ever dropped.
"Gap operation queue" under "Sizes and margins" derives the figure. Held back
this way, descriptors wait in the classifier and frames in the feed buffers,
and a frame that then finds no room in its feed buffer becomes kind 5 as
described under "Feed ports". Operations wait for the scan only while it runs
ahead and never for a full request queue. While both feeds are down the
request queue stays full once it has filled, so the rate of operations then
depends only on the walks of the unit.

Global counter 5 counts an open that finds its bank full, which is not kept,
and a fill that would split a range in a full bank, which leaves the range
whole. Such an open is requested once if the request queue had room when the
open was taken, and never otherwise, because there is no entry to keep its
mark in. "Gap ranges" under "Sizes and margins" derives the bank size, and a
bank that keeps to that bound is never full.

A request leaves on the transmitter of the channel's primary feed (CH_CTRL
bit 1), or on the other feed's transmitter while the primary feed is down. If
both feeds are down, the request waits and is counted when it is sent.
Requests go ahead of host frames on a feed transmitter and never interrupt a
frame. The request is a MoldUDP64 request in a 62-byte frame.

==============  ==============================================================
Field           Value
==============  ==============================================================
MAC addresses   destination GATEWAY_MAC, source LOCAL_MAC, EtherType 0x0800
IPv4 header     version 4, header length 5, DSCP 0, total length 48,
                identification 0, flags 0x4000 (do not fragment), TTL 64,
                protocol 17, computed header checksum
IPv4 addresses  source LOCAL_IP, destination CH_SERVER_IP
UDP header      source port CH_SERVER_PORT bits 31:16, destination port
                CH_SERVER_PORT bits 15:0, length 28, computed checksum (a
                computed zero is sent as 0xFFFF)
Payload         session (the 10 bytes of CH_SESSION_0 to CH_SESSION_2),
                first sequence number (8 bytes), message count (2 bytes)
==============  ==============================================================

Replication
~~~~~~~~~~~

The replicator looks up the channel's subscription mask (CH_SUBSCRIBE) for
every dispatched frame and gives it to each enabled subscribed port. Each port
keeps a queue of the frames it still has to copy, so every port sends the
frames of one channel in dispatch order.

A port is ready for a frame when its queue is empty, it has no copy in
progress and its egress FIFO has room for the whole frame. The ready ports,
which include every idle port, copy the frame straight from its feed buffer
as one group. Every other subscribed port is lagging, and gets the frame
through a hold slot. The frame moves once into a free slot (a hold copy) and
joins the queues of the lagging ports. A lagging port whose queue already
holds PORT_LAG_LIMIT live frames has the frame dropped and counted as a lag
drop. Released frames do not count toward the limit and are never dropped for
lag, and a queue of 64 entries cannot overflow because no more than 48 slots
exist. If no slot is free, the frame is
dropped for the lagging ports only and counted as a slot drop. The storage of
a frame is freed when its last copy has finished.

A port copies the frame at the head of its queue when it has no copy in
progress and its egress FIFO has room for the whole frame. A released frame
needs room for itself plus a reserve of 96 words, so released bursts never
take the space that a live frame needs. Ports that start the same frame in the
same cycle form one group and share its bus cycles.

No copy reads a hold slot before the hold copy into it has written its last
word. Each slot has a filling flag (``hold_busy``). It reads as set two
cycles after a tracker hold request, or three cycles after the dispatch
decision for a hold copy of lagging ports, and it is cleared when the last
word of the hold copy is written. A release reads the flag at its dispatch, with the
hold request of the cycle before forwarded, and while it is set every
subscribed port counts as lagging, so the release only joins the port queues.
A queued start looks the flag up for the slot at the head of the queues
and waits while it is set. A slot therefore reaches the head of a queue only
after its flag is set, and every copy from it starts after the hold copy has
ended, never in the same round. The tracker never dispatches a release in
the cycle of its slot's hold request, because a release names a slot that
the channel already held, and the replicator relies on this.

The copy bus moves one 16-byte word per core cycle between at most 15
streams: the active groups, the two hold copy streams and the host copy. The
streams take turns in rounds, and in each round every stream with a word
waiting has one turn of one word. The group of a live frame that contains an
idle port instead takes a priority turn, its first three words ahead of the
round robin, and they reach the egress FIFOs 19 core cycles after the
dispatch when the bus is otherwise idle. The group is given the stream of one
of its idle ports, and the priority turn counts as that stream's turn in the
round. A priority turn also needs a token. One token is added every 40 core
cycles and at most four are kept. A group that finds no token, or whose
stream has already had its turn in the round, takes all its words in the
round robin. Released frames and host copies never take a priority turn.

A host frame at the head of the host queue starts its copy four cycles after
it reaches the head, or in the first cycle after that without a direct start
of a dispatched frame. A host frame that is dropped there also waits for a
cycle without a decision on a frame from a feed buffer, because both free a
feed buffer tag through the same queue. On the way to the egress FIFOs the
bus replaces the UDP source and destination ports of every channel frame with
CH_OUT_PORTS and corrects the UDP checksum, so answers leave on the channel's
own ports. A word reaches the egress FIFOs of all 12 ports through the same
two pipeline registers.

Subscriber ports
~~~~~~~~~~~~~~~~

Each subscriber port has a 512-word egress FIFO, written in the core domain
and read in the transmit domain. The transmit MAC starts a frame when the
first three words or the whole frame are in the FIFO. It replaces the
destination and source MAC addresses and the IPv4 source and destination
addresses with the port's own registers, updates the IPv4 and UDP checksums
incrementally, pads to 60 bytes and appends a new FCS. A zero UDP checksum
stays zero and a computed zero is sent as 0xFFFF. No other field changes, and
the TTL is not decremented. If a word is missing in the middle of a frame, the
MAC ends the frame with TX_ER asserted and discards the rest of it. TX_EN
rises 41 to 49 ns after the third word is written into the FIFO.

A port is idle when its egress FIFO is empty, it is not transmitting and its
inter-frame gap has passed. A port with frames queued is idle only in the
few cycles before its next copy reaches the FIFO.

Latency and start skew
~~~~~~~~~~~~~~~~~~~~~~

Latency is measured on every idle port subscribed to a forwarded packet's
channel, from the last nibble of the winning copy's last byte at the feed's
RXD pins to TX_CTL rising at the subscriber port's pins. Start skew is the spread of the
TX_CTL rising edges of those ports. The limits are 800 ns and 16 ns.

Each subscriber port also measures every frame it starts, from the frame's
arrival time to its TX_EN, and keeps the largest figure in PORT_LAT_MAX and a
histogram in port counters 8 to 13. The measured figure lies 30 to 46 ns
below the latency at the pins in simulation and up to 55.0 ns below on the
device, as "I/O timing", section "Latency offset", derives, so a port meets
the limit while PORT_LAT_MAX reads 744 ns or less (752 ns in simulation). A
frame released from a hold slot keeps its arrival time, so its figure
includes the time it was held. A frame whose slot was marked aged before its
copy (see "Latency figure range") has no figure. It is counted in port
counter 12 and shows PORT_LAT_MAX as out of range.

Host path
~~~~~~~~~

A host frame is copied into the host receive FIFO only if the FIFO has room for
all of it, the bridge domain is out of reset and the host path is enabled
(CONTROL bit 0). Otherwise it is freed at once and counted as a host frame
dropped, so a full host FIFO or a bridge reset never holds a feed buffer. The
replicator keeps at most two host frames, the one being copied included, and
a third that arrives while it keeps two is freed and counted in the same way. The host receive
FIFO holds 512 words, and the bridge reports at most 511 of them free
(``hr_free``), because it holds one word back so that the count never shows
a word already taken. The bridge sends each frame to the host as a RECEIVE
message. The host sends frames such as ARP replies and IGMP reports with
SEND, and they leave on the chosen feed transmitter behind any waiting
requests. Because the split between received
and dropped host frames depends on how fast the host reads, check their sum
in a testbench rather than each count.

Time base
~~~~~~~~~

``tick`` counts core cycles from the end of the core reset and is never
written. Windows, retries and latency figures all use it, so a correction of
the time of day moves none of them. The time of day in nanoseconds is
``8 x tick + TOD_OFFSET``. You correct the time of day by writing TOD_OFFSET,
which the engine keeps for the host and uses nowhere itself. A rising edge on the PPS input captures ``tick`` into
PPS_TICK two to four core cycles after the edge at the pin, because the input
passes a two-flop synchronizer. A registered Gray copy of ``tick[15:0]`` is
sampled in each receive domain, to stamp each frame's last byte, and in the
transmit domain. The tracker and the gap unit each take a registered copy of
``tick``, one cycle behind, placed beside their deadline compares. Each unit
takes every time it uses from its own copy, so its windows and retry
intervals are exact.

Statistics
~~~~~~~~~~

Each unit counts by presenting statistics events, and the statistics unit adds
them into 2,048 entries of an event count and an amount, kept in block RAM by
read-modify-write, one event per core cycle. The counters and their
identifiers are listed in "Internal formats". The tracker has a queue of 512
words in the unit, kept in block RAM, and every other source a queue of 16
events.

The replicator and the merge of the port latency samples wait for room in
their queues. The replicator keeps its records in a queue of 510 records and
turns each into one event per port and counter as the unit takes them. It is
served only in cycles in which no other source has an event waiting, and the
other sources take turns. A port holds its latency sample until its entry in
the merge is free. The feed ports, classifier, tracker, gap unit and host
bridge cannot wait without holding back frames or descriptors, so their
queues are sized by the bounds under "Statistics events" in "Sizes and
margins". The tracker sends one word per cycle from its own queue of 32
words whatever the unit's room. An event is lost and counted in global
counter 4 when it finds its queue in the unit full, when it finds the gap
unit's own queue of 8 entries full, or when its replicator record finds the
record queue full. A test whose statistics are compared must see that
counter at zero. For 2,048 cycles after a reset of the core the unit clears
its entries and takes no event, so the waiting sources hold theirs and the
others can lose events in that time.

MDIO and PHY resets
~~~~~~~~~~~~~~~~~~~

One clause 22 MDIO controller serves all 14 PHYs. A write to MDIO_CMD starts
one transaction, and MDIO_STATUS shows when it has finished and gives read
data. Each PHY reset output is driven from PHY_RESET and the core reset.

Special cases
-------------

Feed loss and rejoin
~~~~~~~~~~~~~~~~~~~~

The core watches a toggle from each receive domain and the in-band link status
of RGMII. A feed is taken down when the toggle stops for 64 core cycles
(512 ns), when the in-band status reports link down, or when its receive
domain is reset. The feed port then holds its receive side in reset, marks
the feed down (STATUS, ``feed_up``) and counts a link down. Frames committed
before that are still decided and copied. Once the core has freed every frame
of the feed buffer, the port clears the buffer pointers on both sides through
the reset handshake, as "Clock and reset plan" describes.

While a feed is down, its channels carry on from the other feed with no state
change, so no in-sequence packet is lost. Requests of channels whose primary
feed is down leave on the other feed, and row 3 of "Sequence tracker rules"
forwards heartbeats from the other feed.

The feed rejoins when its buffer pointers have been cleared, its receive clock
has toggled without a break for 16,384 core cycles (131 us) and the in-band
status reports link up. The port then releases its receive side, which
starts at the next start-of-frame delimiter, and marks the feed up. No channel state changes and no engine reset is needed.

Reset of one clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone has the effects below. The mechanism is in
"Clock and reset plan". While the logic behind a port is in reset the port
accepts no transfer, and the first transfer after the reset ends can come in
the first cycle after it.

=========  ===================================================================
Domain     Effect
=========  ===================================================================
rx A or B  The frame being received is lost. The feed goes down and rejoins
           as under feed loss. Committed frames are still decided, and the
           descriptor FIFO and the count of frames lost at its entry are
           kept, so every frame that ended before the reset is counted.
tx         Frames being sent are cut. Every egress FIFO and feed transmit FIFO
           is flushed through the reset handshake and reports no room until
           the handshake ends, so new frames wait in the port queues or are
           dropped as lag or slot drops. A transmitter starts again only at
           the first word of a frame. Lost requests are sent again at their
           next retry, if CH_RETRY is not zero.
core       Every channel state, held frame, queue, counter and register is
           cleared, which is an engine reset, and every crossing FIFO is
           flushed. The PHYs are reset with the core, and the bridge answers
           register commands as "Interface" describes.
bridge     The bridge and both host FIFOs are flushed, and any message in
           progress in either direction is lost. The register bus sees no
           master. Host frames are dropped and counted until the bridge is
           out of reset.
=========  ===================================================================

The board reset pin and a loss of PLL lock reset every domain. The bridge
RESET command resets the domains named in its mask.

Disabled ports and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing PORT_CTRL bit 0 stops the replicator from giving new frames to the
port. Frames already in its queue or egress FIFO are still sent, and the
transmit MAC takes its addresses at each frame start, so you can change the
address registers once the queue has drained and PORT_STATUS shows the port
idle. Clearing CH_CTRL bit 0 stops only the classification of the channel.
Its held frames and open window run on until they close or you re-arm the
channel, and its new frames go to the host as unmatched UDP.

Sizes and margins
-----------------

Core clock
~~~~~~~~~~

The requirements derive the core clock from the 2 Gb/s of both feeds. On a
128-bit bus, 2 Gb/s is only 15.6 M words/s, which cannot feed twelve ports
that each pace themselves. The twelve one-gigabit ports are the external
figure, so the core clock is set by them. A frame of L bytes without FCS fills
ceil(L/16) words and takes L + 24 bytes of wire time, and
ceil(L/16) <= (L + 15)/16 < (L + 24)/16, so a port drains fewer than
125/16 = 7.81 M words/s at any length (7.77 M at L = 1505, the worst case).
Twelve ports in separate groups need 93.8 M words/s, and hold copies of both
feeds at line rate at most 15.6 M words/s more. The total, 109.4 M words/s,
is 87.5% of a 125 MHz bus. Retransmission answers arrive on the same two
links, so they are inside these figures and need no further headroom. The
reference paper's arbitrator also runs a 128-bit datapath at 125 MHz (Section
V-A).

The tracker sees at most 2.98 M descriptors/s, with both feeds full of 84-byte
wire slots, which is 2.4% of its cycles. Releases, expiries and frees use the
rest.

Copy bus share
~~~~~~~~~~~~~~

A port is in one group at a time, so at most 12 groups, the two hold copy
streams and the host copy take part, which is 15 streams. A round gives each
of them at most one turn, either one word or a priority turn of three words,
so a round with p priority turns lasts at most 15 + 2p cycles. Tokens allow
at most 4 + ceil(W/40) priority turns in any W consecutive cycles, and at
most 125/40 = 3.125 M priority turns/s over time. That is more than the
2.98 M frames/s that both feeds can deliver, so live frames do not run out of
tokens.

The worst mix has all 15 streams with words waiting and priority turns at
the token rate. Each priority turn takes two cycles beyond the turn it
replaces, 2 x 3.125 = 6.25 M words/s in all, so every stream gets at least

  (125 - 6.25)/15 = 7.92 M words/s.

That is more than one cycle in 16 (7.81 M words/s), and a port drains less
than 7.81 M words/s at every frame length (7.77 M words/s at the worst
length of 1,505 bytes). The figure covers every mix. Hold copy streams and
the host copy have one turn per round like any group, and released frames
are ordinary groups without priority, so a released burst adds no cycles
beyond its own turns.

The same count bounds the cycles. From a turn of a stream, its j-th next turn
follows after at most 14 other turns in the rest of the round and 15 turns
in each of the next j rounds, its own included, plus two cycles for each
priority turn among them. In W cycles at most 5 + W/40 priority turns fit, so

  W <= 14 + 15j + 2 x (5 + W/40), which gives W <= (24 + 15j) x 20/19.

A port that starts on three words needs its fourth word about 56 cycles
after the third is written (8 bytes of preamble and 48 bytes of data) and
every later word 16 cycles after the one before. All words pass the same
pipeline, so the spacing of writes equals the spacing of grants. Word 3 + j
is granted within (24 + 15j) x 20/19 cycles of the third, and it is needed
within 40 + 16j cycles. The margin is (280 + 4j)/19 cycles, at least 14.9.
The fourth word, for example, comes within 41 cycles against 56.

The priority turn of a port that is really idle is never refused for its
stream's turn. Its last copy ended at least 34 cycles earlier, because the
last word is written 11 cycles after its grant and the port then sends at
least one byte, the FCS and the inter-frame gap before its idle flag crosses
into the core. A round lasts at most 15 + 2 x 5 = 25 cycles, since no more
than 4 + 1 priority turns fit in it, so that round has ended. Only a port
whose idle flag has not yet fallen after its last copy loses the turn, and it
is not idle.

Feed buffer
~~~~~~~~~~~

The feed buffer is 512 words (8 KB) with 128 tags, and its space returns in
arrival order, so the oldest frame not yet freed holds back everything behind
it. A frame leaves the buffer at its decision when it is dropped, after its
direct copy, or after its hold copy. It never waits for a lagging port,
because lagging ports get it through a hold slot, and it never waits for a
slot, because a frame that finds none is dropped for the lagging ports. The
lag limit therefore does not enter this bound.

Only frames of kind 0 and 1 are stored and take a tag. A frame that fails a
check, such as a runt or a fragment of 16 bytes, is rewound at its end and
takes neither space nor a tag. A stored frame has at least 60 bytes, so it
takes at least four words and 84 byte-times (672 ns) on the wire. The
512 words hold at most 128 stored frames, so the tags never run out before
the space does, and the frame counts below are the window divided by
672 ns.

The oldest frame arrives for at most 12.3 us (1,538 bytes of wire time), waits
about 0.2 us for its decision and is copied in at most 12.2 us, because a copy
of 95 words has its last turn within (24 + 15 x 95) x 20/19 = 1,526 cycles
(see "Copy bus share"). A stored frame never takes more buffer bytes than it
takes bytes of wire time, so the buffer holds at most
125 MB/s x 24.7 us = 3.1 KB, and 8 KB holds at line rate with 5.1 KB to
spare. The same 24.7 us window holds at most 37 frames, well within 128 tags.

The descriptor FIFO of a feed holds 512 descriptors, and at most 128 of them
can be of stored frames, so a stored frame finds the buffer full before it
finds the FIFO full, unless 384 or more discarded descriptors are waiting
with it. Either way the frame is counted as kind 5.

While the tracker is held back by the gap unit (see "Gap ranges and
requests"), the classifier passes no stored descriptor, and the descriptors
of every channel on both feeds wait behind the one in front, in arrival
order. The packets of the other channels are therefore delayed by the
hold-back as well, and their start latency grows by as much. The tracker
then takes events at the rate of the gap unit ("Gap operation queue"), and
once more frames arrive than it takes, the feed buffers fill: a buffer of
8 KB holds 128 minimum frames, 86 us at line rate. After that the stored
frames of every channel on that feed are lost as kind 5 until the tracker
catches up, and a packet is lost only if its copy on the other feed is lost
too.

At most two host frames hold feed buffer space at once, and a host copy in
progress is one of them (see "Host path"). A host frame therefore waits for
the copy of at most one other host frame and then for its own copy. Each of
the two starts within 20 cycles of reaching the head of the host queue and
moves at most 95 words within 1,526 cycles, so together they take at most
3,092 cycles (24.7 us). The oldest frame then leaves within
12.3 + 0.2 + 24.7 = 37.2 us, which at line rate is 4.7 KB and 56 frames,
within 8 KB and 128 tags. If the copy in progress were not counted, three
host copies would give 3 x 1,546 cycles + 12.5 us = 49.6 us, 6.2 KB and
74 frames, which still fit.

The start bound comes from the direct starts, which are the only starts that
go ahead of a host copy. Each direct start needs a port that no running copy
holds, and its ports are free again only after its copy has moved at least
four words, so in n consecutive cycles of direct starts at most 12 + n/4 of
them fit, and n is at most 16. With the four cycles at the head, a host copy
starts within 20 cycles.

Egress FIFO reserve
~~~~~~~~~~~~~~~~~~~

Every copy starts only when the FIFO has room for the whole frame, counting
words still in the bus pipeline as used, so no copy ever overflows an egress
FIFO. A released frame also leaves 96 words free after it, so a released
burst fills at most 512 - 96 = 416 words. The largest frame is 95 words, so
a live frame always finds room behind a released burst, with one word to
spare.

A live frame is copied directly only once the released frames of the port
have left its queue. While any of them still waits, the queue is not empty,
so the port lags for the live frame and gets it through a hold slot. The
frame then starts when the last released frame ahead of it has been copied,
and it does not wait for room. For example, after ten released frames of
95 words to idle port 4, a live frame of another channel that comes while
some of them still wait goes through a hold slot. If no slot is free, it is
counted as a slot drop on that port.

Hold buffer
~~~~~~~~~~~

The hold buffer has 48 slots of 2 KB (128 words) in 48 block RAMs, arranged
as six banks of eight blocks in their 1024 x 18 shape. Each bank is 16 bytes
wide and holds eight slots, so a slot moves 16 bytes per cycle, and a read
is an OR of six banks.
A slot holds the largest frame of 95 words. On one channel at line rate, 48
slots cover a skew between the feeds of 32 us with the smallest packets
(672 ns each) and 390 us with 1,000-byte packets. Lagging ports share the
same slots. Twelve ports at the reset lag limit of 16 could queue 192 frames,
so slots run out before the lag limits do, and the excess is counted as slot
drops.

The slot pool hands free slots to the tracker and the replicator on two
allocation ports, and the tracker comes first. A packet that finds no slot is
dropped as a hold overflow and has to be requested again, while a frame that
finds none for its hold copy is dropped only for the lagging ports. The pool
therefore moves the replicator's last offered slot to the tracker when the
tracker has none, so the tracker can hold all 48 slots, and the replicator
gets a slot only while at least two are free. Because the pool acts on a take
one cycle late, the slot is first hidden from the replicator for one cycle,
and moves to the tracker's port at the end of it unless the replicator took it
in the cycle before. A slot is therefore never given twice. "Internal formats"
gives the port rules in its section on the hold buffer and slot pool.

Gap ranges
~~~~~~~~~~

The ranges of a channel lie between its expected number ``E`` and its
requested-up-to mark ``R``, and every number in that span that is in no range
is covered by a held packet. Every open but one starts at ``R``, and the
exception, the reopening behind a dropped held packet that ``E`` has passed,
starts at ``E``. Because the gap unit merges every open with the ranges it
overlaps or touches, no two ranges of a channel overlap or touch, so the
number just above every range but the highest is held. Take for each such
range the held packet that covers that number. Two ranges can share one
packet only if the upper range lies inside it, which needs a reopening that
overlaps a packet still held, and so two held packets that overlap. While the
held packets of a channel do not overlap each other, the channel therefore
has at most one range more than it has held packets.

The 48 hold slots are shared by all channels, so one channel needs at most
48 + 1 = 49 ranges and the engine at most 48 + 32 = 80. A bank serves four
channels and needs at most 48 + 4 = 52 of its 64 entries. An open that merges
reuses the entry of the first range it takes in, and a fill splits at most
one range, so no operation needs more than one free entry.

Held packets of one channel overlap only when an answer is packed
differently from the feed. That case is not bounded here, and the 12 entries
of every bank beyond 52 are its margin.

The merge is what keeps the bound. Hold overflows, overlaps and heartbeats
beyond ``R`` each open a range that starts where the last one ended, and
without the merge a run of hold overflows at line rate would take one entry
per packet.

The banks take 512 entries, each with a 64-bit range start and end, the
channel within the bank and a 32-bit due time. In the 512 x 36 shape these
fill five block RAMs. The entries of each channel are kept as 64-bit masks
in two more block RAMs, and the used entries of each bank in distributed
RAM.

Gap operation queue
~~~~~~~~~~~~~~~~~~~

The gap unit sets ``gap_room`` from its count of queued operations in a
register, the top level registers it again, and the tracker registers it once
more into the opens of stage A. An event that the tracker takes passes stages
A, B, M, K, C and W, the tracker's output register, the copy at the gap unit
and the unit's ``in_op`` register, and reaches ``pend``, the register in
front of the queue, ten cycles after it is taken. Take a count of queued
operations in some cycle. The events that the tracker takes from ten cycles
before that cycle up to the third cycle after it, 14 in all, can still be
written after the count, and the operation that waits in ``pend`` can be one
more. Each event makes at most one operation and a merge only removes one,
so a count of 497 or less leaves room for all of them. The unit drives
``gap_room`` high exactly while its count is 497 or less. The margin counts
operations between the count and the write, whatever the unit does
meanwhile, so it still holds while the scan runs ahead of the queue.

A 135-bit queue word takes four DP16KD at every depth up to 512, so the full
depth costs no more memory than a shorter queue would. The queue fills only
while operations come faster than the unit works for a long time. An open
that finds the request queue full is deferred and does not wait, and the
scan runs ahead of operations only after the request queue has run empty.
Both feeds full of minimum frames, each frame making one operation that no
merge removes, give one operation every 42 cycles. Each request leaves in an
86-cycle wire slot of its transmitter, so with every such operation an open
the request queue fills, stays full, and most first requests are deferred.
The scan then never runs ahead. A channel with 49 ranges takes 67 cycles for
each operation, so the queue gains an entry in about 112 cycles and reaches
497 entries after about 56,000 cycles (450 us). The tracker then takes
events at the rate of the unit. An open that enters the full queue waits
behind up to 497 operations, about 33,300 cycles at 67 cycles each. Its
first request then waits behind up to 144 requests, 16 in the request queue
and 128 of four words in the 512-word transmit FIFO of its feed, which take
about 12,400 cycles, so a first request can leave about 45,700 cycles
(365 us) after its open. With fewer ranges per channel the unit keeps pace,
and the queue stays nearly empty. Once the opens stop, the request
queue runs empty and the scan sends the deferred requests. One run ahead
holds the operations back for at most one lap of about 1,450 cycles, in
which at most 35 operations arrive at the 42-cycle spacing.

Statistics events
~~~~~~~~~~~~~~~~~

The statistics unit takes one event per core cycle, less one cycle for each
register read of its page. A read costs 8 bytes of the 60 MB/s bridge, so
reads take at most 7.5 M cycles/s (0.060 of the cycles). The bounds below
are per core cycle, with one byte-time of a feed or a port equal to one
cycle. A MoldUDP64 packet without messages has 62 bytes before its FCS, so
every packet takes at least 86 byte-times on the wire, and a feed brings at
most one packet in 86 cycles. A frame that a feed port discards takes at
least 36 byte-times. Every figure counts the events that the RTL presents.

================  ====================================  ==========  =========
Source            Events                                Rate bound  Burst
================  ====================================  ==========  =========
Feed port (each)  one per frame with its length, one    2/36        waits
                  more for a frame not of kind 0, one
                  per link loss
Classifier        one per kind 0 frame that matches no  2/84        1
                  key, at most one per 4-cycle slot
Tracker           at most two words per decision, and   12/86       160
                  at most three decisions per packet
                  (its arrival, its release or free,
                  and the closure of a window it
                  opened)
Gap unit          two per request frame, one per host   4/86        4
                  frame sent on a feed transmitter,
                  one per range lost to a full bank
Host bridge       one per frame to or from the host,    0.0075      1
                  at least 64 bytes each at 60 MB/s,
                  one per protocol error
Port latency      one per frame start on each port      12/86       waits
Replicator        two per copy, one more per released   48/86       waits
                  copy, one per lag drop, slot drop
                  and dropped host frame
================  ====================================  ==========  =========

The replicator's bound follows from the egress FIFOs. A port copies a frame
only when its FIFO has room for the whole frame, so over a long span a port
copies at most one packet in 86 cycles. Every packet that is forwarded or
released reaches every port of its group once, as a copy or as a drop, and
the two feeds bring at most two new packets in 86 cycles. A port with c
copies in 86 cycles therefore makes at most 3c + (2 - c) events, which is 4
at c = 1, and the twelve ports 48. Its latency samples add one per copy.

The worst sustained mix has both feeds full of distinct packets, each
forwarded or released to all twelve ports, each held and closing a window of
its own. The feed ports then present two events in 86 cycles, not the bound
of discarded frames, because a discarded frame carries no packet. The
total is (2 + 12 + 4 + 12 + 48)/86 + 0.0075 + 0.060 = 0.975 events per
cycle, below the one that the unit takes, with 2.5% to spare. Clock offsets
of 100 ppm change this by 0.02%. Ranges that find their bank full are left
out, because they are not bounded here.

Because the total rate is below one, every backlog is bounded by the bursts
of the sources. The other sources are served ahead of the replicator, and
the seven of them take turns, so an event that waits behind at most six
other sources and one register read is taken within eight cycles.

* A feed port presents at most one event per cycle and waits on
  ``st_ready``: it takes no descriptor and makes no further event of an
  overflow descriptor while the flag is low, so its descriptors wait in the
  descriptor FIFO and no event of it is lost. Its descriptors back up while
  the classifier holds them for the tracker, which is at most one cycle
  while the gap unit has room (see Event order in "Sequence tracker
  rules"); while the gap unit has no room (see "Gap operation queue") they
  can back up for as long as that lasts, and come out at one event per
  cycle. An overflow descriptor of n frames makes 2n events in a row.
* The classifier presents at most one event in four cycles, and every event
  is taken within eight, so at most two wait.
* The gap unit sends one frame at a time on each feed transmitter, so at
  most four events come together. A run of ranges that find their bank full
  can add one event per cycle, and its length is not bounded here (see "Gap
  ranges and requests"). Such a run can also fill the gap unit's own queue
  of 8 entries, and a push that finds it full is counted in global
  counter 4.
* The host bridge writes at most one event per frame of 64 bytes or more,
  which takes more than 64 bridge cycles, so at most one waits. Protocol
  errors, which only a host that breaks the byte protocol causes, are not
  bounded here.

The tracker does not wait for the unit, so its burst lands in its queue of
512 words. The burst comes from internal events, at most 2 x 48 words for
the releases of every held packet and 2 x 32 for the closures of every
window, 160 words above the rate bound of 12/86. The tracker presents at
most one word per cycle, so in any t cycles it presents at most the smaller
of t and 160 + 0.14t words. While its queue holds a word, the tracker is
served in every cycle that no register read and no other source among the
seven takes. Those take at most 0.39 of the cycles at their bounds (2 x 2/36
for the feeds, 2/84, 4/86, 0.0075, 0.060 and 12/86), plus their bursts of
less than 20 events and the 12 latency samples that the ports can hold at
once, so the tracker gets at least 0.61t - 32 of any t cycles. The backlog
is largest where the tracker stops presenting a word in every cycle, at
t = 160/0.86 = 186, and is then at most 186 - (0.61 x 186 - 32) = 105
words. This is within the 512 of the queue with 407 to spare.

The worst replicator burst releases all 48 hold slots to all 12 ports, 576
copies and 1,728 events. The replicator writes one record for each start of
a group of ports and one for each dispatch with a direct start or a drop,
and every group moves at least four words on the copy bus, so R records are
written in no fewer than 4R cycles. The other sources take at most 0.53 of
the cycles with every source at its own bound (2 x 2/36 for the feeds,
2/84, 12/86, 4/86, 0.0075, 0.060 and 12/86), plus their bursts. The tracker's
burst of 160 words is the largest, and the other bursts add less than 20.
A group of one port makes three events, so in 4R cycles the replicator
drains at least (0.47 x 4R - 180)/3 = 0.63R - 60 records, and at most
0.37R + 60 wait. With R = 576 that is 273 of the 510 in the queue, with 237
to spare. Larger groups give fewer records. The serializer spends the larger
of four cycles and one cycle per event on a record, which is never more than
the copy bus and the unit give it.

The bound on the record queue is derived for a release burst on top of the
sustained mix, not for every sequence of bursts. A record that finds the
queue full is counted in global counter 4, so a test whose statistics are
compared sees such a loss.

Latency budget
~~~~~~~~~~~~~~

The figures below are those of the units as built. Some were measured in the
unit simulations and the rest are read from the RTL. The priority wait is an
allowance for one other group's turn.

===============================================  =============  ======  ==========
Step                                             Cycles         Time    Source
===============================================  =============  ======  ==========
RGMII capture, checks and descriptor commit      about 6 rx     48 ns   RTL
Descriptor crossing and output register          about 5 core   40 ns   RTL
Classifier, from the offer to the event          13 to 16 core  128 ns  simulation
Other feed's descriptor first in its turn        4 core         32 ns   RTL
Tracker wait behind an internal event            1 core         8 ns    RTL
Tracker stages A to W                            6 core         48 ns   RTL
Wait behind another group's priority turn        3 core         24 ns   allowance
Dispatch to the third word in the egress FIFOs   19 core        152 ns  simulation
Third word to TX_EN, pointer crossing and start  41 to 49 ns    49 ns   simulation
Two pad registers and ODDRX1F to TX_CTL          3 tx           24 ns   RTL
Total                                                           553 ns
===============================================  =============  ======  ==========

The total leaves 247 ns of the 800 ns limit for pad and clock insertion
delays. It leaves out one wait that has no fixed bound, more than one other
group's priority turn in a burst. The top-level testbench judges the
latency of every idle port at the pins, with no pad or board delay, and the
worst in the twenty cases at commit 5469b23 was 541 ns.

Latency figure range
~~~~~~~~~~~~~~~~~~~~

The arrival time is ``tick[15:0]``, so a port's figure is exact only for a
frame that starts less than 2^16 ticks (524,288 ns) after it arrived. A frame
copied from a feed buffer leaves it within 37.2 us of its arrival (see "Feed
buffer") and then waits at most 86.3 us in the egress FIFO (below), far inside
that range. A frame in a hold slot can wait much longer, because the tracker
holds it for up to CH_TIME_LIMIT and a lagging port's queue can take about
0.8 ms to drain.

The replicator therefore counts epochs of 2^14 core cycles and keeps an aged
mark for every slot. A hold begins with the tracker's hold request or with the
decision on a hold copy for lagging ports, and it clears the mark. The mark
is set at the second epoch boundary after that, between 2^14 and 2 x 2^14
cycles after the hold began, and stays set until the slot is taken again.
The copy bus looks the mark up with word 2 of every copy from the slot and
passes it in that word's meta.

A frame copied without the mark has waited at most the sum below.

================================================================  ============
Step                                                              Ticks
================================================================  ============
Arrival to the start of the hold, within the feed buffer bound    4,650
Start of the hold to the look-up of word 2, without the mark      32,768
Word 2 to TX_EN, behind at most 509 words (127 frames of 672 ns)  10,788
and with the first three words of each in the FIFO within 1 us
Total                                                             48,206
================================================================  ============

That leaves 17,330 ticks (138.6 us) below 2^16. A marked frame has waited at
least 2^14 ticks (131 us), far beyond 800 ns, so counting it in port counter
12 is always right.

Start skew budget
~~~~~~~~~~~~~~~~~

Ports of one group get every word in the same core cycle through the same
number of registers. Each port crosses its own write pointer with a two-flop
synchronizer, so two ports can see it one transmit cycle apart (8 ns). The
rest of the 16 ns limit, 8 ns, is left for the difference in clock insertion
and output buffer delay between the ports' I/O cells, which the routed timing
report gives and which must stay below it.

Host path budget
~~~~~~~~~~~~~~~~

The bridge throughput given in "Interface" is shared between host frames and
register traffic. A RECEIVE message adds 4 bytes to each frame, and a register
read or write costs 8 bytes in all. Host-bound traffic above what the host
reads fills the 8 KB host receive FIFO, and later host frames are dropped and
counted. A host copy gets at least 7.92 M words/s (127 MB/s) of the copy
bus, about twice the bridge rate.
