Internal formats
================

The units of the engine exchange the formats below. Every unit reads and
writes them through the field macros of ``rtl/common/mdf_defs.vh``, so a
field moves in one place. Bit 0 is the least significant bit, and byte ``k``
of a 16-byte data word sits at bits ``8k+7:8k``, with byte 0 first on the
wire.

Clocks and resets
-----------------

Each domain has one clock and one active-high reset (``rst_rx_a``,
``rst_rx_b``, ``rst_tx``, ``rst_core``, ``rst_bridge``). A reset is asserted
asynchronously and released on the clock edge by ``reset_sync``. Within a
domain every register is reset synchronously from that signal. A unit that
straddles two domains gets both clocks and both resets and does its own
crossing through the modules of ``rtl/common``.

``tick`` is a 64-bit core-domain count of core cycles from the end of the
core reset. It is never written, so window deadlines, retry timers and latency
figures never move when the host corrects the time of day. ``tick_gray`` is
the Gray code of ``tick[15:0]``, registered, and is the only form of time that
leaves the core domain.

Frame handle
------------

A frame handle names one stored frame. The length excludes the FCS, because
every transmitter appends its own.

========  ======  ===========================================================
Bits      Name    Meaning
========  ======  ===========================================================
10:0      len     bytes from the destination MAC address to the last payload
                  byte, 60 to 1514
19:11     addr    first word in the feed buffer, 0 for a hold slot
26:20     id      feed buffer tag (0 to 127) or hold slot (0 to 47)
28:27     src     0 feed A buffer, 1 feed B buffer, 2 hold slot
31:29     \-      zero
========  ======  ===========================================================

A stored frame occupies ``ceil(len/16)`` words. A frame of 1514 bytes needs
95 words, which is the largest frame.

Feed descriptor
---------------

A feed port pushes one descriptor per received frame into the core, including
frames that failed a check, so that the core counts every frame. The
descriptor carries the frame handle fields and the parts of the headers that
the classifier needs. Only Ethernet II frames with an IPv4 header of 20 bytes
have the fixed layout below, with the UDP payload at byte 42.

==========  =========  =====================================================
Bits        Name       Meaning
==========  =========  =====================================================
6:0         tag        buffer tag, assigned in arrival order
15:7        addr       first word in the feed buffer
26:16       len        stored length in bytes
29:27       kind       0 UDP, 1 host only, 2 FCS error, 3 IPv4 or UDP error,
                       4 length error, 5 overflow
61:30       dst_ip     IPv4 destination address
77:62       dst_port   UDP destination port
333:78      payload    UDP payload bytes 0 to 31, zero beyond the payload;
                       for kind 5, bits 93:78 the number of frames and
                       bits 120:94 their byte total
349:334     arr        ``tick[15:0]`` seen by the feed port at the last byte
==========  =========  =====================================================

A kind of 0 means a good IPv4 UDP frame that is not fragmented, with a good
header checksum, a consistent UDP length and a good or zero UDP checksum.
Kind 1 is any other frame with a good FCS, such as ARP, IGMP, a VLAN-tagged
frame, an IPv4 header with options or a fragment. Such frames are stored and
go to the host. Kinds 2 to 5 own no buffer space and the classifier only
counts them.

A kind 5 descriptor stands for one or more lost frames. A frame that finds
no room in the feed buffer gets one of its own, with a count of 1 and its
length. Frames whose descriptors find the descriptor FIFO full are added up
in the receive clock domain, whatever their kind, and sent as one kind 5
descriptor with their count and byte total as soon as the FIFO has room
again; ``len`` is zero in it. The count stops at 65,535.

Tracker event
-------------

The classifier turns a descriptor of kind 0 that matches a channel or answer
key into a tracker event. The tracker makes its own internal events (window
expiry, release, free of a held packet, re-arm) in the same format.

==========  =======  =======================================================
Bits        Name     Meaning
==========  =======  =======================================================
31:0        fh       frame handle
36:32       ch       channel
63:37       \-       zero
127:64      seq      sequence number of the first message
143:128     cnt      message count, 0 for a heartbeat or End of Session
144         eos      count field equal to the channel's end value
145         sess_ok  session field equal to the channel's session
146         answer   matched an answer key
149:147     kind     0 packet, 1 expiry, 2 release probe, which releases,
                     frees or drops the lowest held packet, 3 re-arm (4 is
                     not used). In the trace a closure is kind 1 with
                     ``seq`` set to the new ``E`` and ``cnt`` 0, and a free
                     or drop of a held packet is kind 2 with the held
                     packet's ``seq`` and ``cnt``, its ``seq`` below ``E``
165:150     arr      arrival time from the descriptor
==========  =======  =======================================================

Dispatch and hold request
-------------------------

The tracker hands every decided frame to the replicator. A dispatch carries a
frame handle, the channel, ``arr``, a flag ``rel`` that marks a frame released
from a hold slot, and a flag ``drop`` that tells the replicator to free the
storage after any hold copy into it has finished and to copy nothing. The
replicator accepts one dispatch and one hold request in every cycle, so
neither has a ready signal.

A hold request carries the handle of a frame in a feed buffer and the hold slot
that the tracker has taken for it. The replicator moves the frame into the
slot and then frees it in the feed buffer.

Hold buffer and slot pool
-------------------------

Slot ``s`` is rows ``(s mod 4) * 128`` to ``(s mod 4) * 128 + 127`` of bank
``s / 4``. A bank is 512 x 144 in four DP16KD blocks, of which bits 127:0 hold
data. The slot pool offers a free slot on each of two allocation ports (port 0
for the tracker, port 1 for the replicator) whenever one is free for it. The
order is free: slots never used come first in ascending order, then freed
slots in the order they came back. A slot taken on port 0 in a cycle is never
offered on port 1 in the same cycle. Only the replicator frees slots.

A port takes the offered slot by asserting ``take`` in the cycle of the offer.
The pool registers the takes and acts on them one cycle later. In the cycle
after a take it offers the port's spare slot, so a port can take in every
cycle, or no slot if the port has no spare. A take in a cycle without an offer
is ignored.

The tracker comes first. When port 0 has no slot and port 1 has one without
a spare, the pool withdraws port 1's slot: it is hidden from port 1 in that
cycle and offered on port 0 from the next, unless port 1 took it in the
cycle before. The tracker can therefore hold all 48 slots, and port 1 is
offered a slot only while at least two are free. Port 0 offers a slot
whenever one has been free for 3 cycles, except in the cycle after its own
take, when the slot may still be on its way from port 1 or the spare may
still be empty.

Egress word
-----------

Frames travel on the copy bus and through every egress FIFO, the host receive
FIFO and the feed transmit FIFOs as 144-bit egress words.

=========  =======  ========================================================
Bits       Name     Meaning
=========  =======  ========================================================
127:0      data     16 frame bytes
128        sop      first word of a frame
129        eop      last word of a frame
133:130    last     valid bytes in the last word, 0 meaning 16
143:134    meta     word 0: channel (4:0), released (5), host (6),
                    feed B (7, zero for a copy from a hold slot);
                    word 1: ``arr[9:0]``; word 2: ``arr[15:10]`` in 5:0,
                    the source slot aged (6); zero elsewhere
=========  =======  ========================================================

Before a word reaches the egress FIFOs the copy bus replaces the UDP source
and destination ports in word 2 with the channel's output ports and corrects
the UDP checksum there (word 2 holds bytes 32 to 47, so ports and checksum
share it). Each subscriber port then replaces the MAC addresses in word 0 and
the IPv4 addresses in words 1 and 2, and corrects both checksums again.

Statistics events
-----------------

A unit counts by presenting ``st_valid`` with an 11-bit counter ``st_id`` and
a 16-bit ``st_amount``. Each counter entry holds an event count, which grows
by one, and an amount, which grows by ``st_amount``. The identifier is
``{group[1:0], index[4:0], counter[3:0]}``. The feed ports, the replicator
and the port latency merge present an event only in a cycle in which
``st_ready`` of their source is high. The flag is registered and falls while
three entries are still free, so up to three events can be in flight when it
is seen. The other sources, the tracker among them, present their events
whatever the flag. A unit that loses an event of its own reports it on ``st_lost``, which
adds one to global counter 4 (the replicator for a record that finds its
record queue full, the port latency merge for an event that finds its entry
full, and the gap unit for an entry that finds its statistics queue full).

======  ==========  ========================================================
Group   Index       Counters
======  ==========  ========================================================
0       channel     0 forwarded (messages), 1 duplicate, 2 stale, 3 overlap,
                    4 held, 5 hold overflow, 6 lost (messages), 7 session
                    mismatch, 8 heartbeat, 9 End of Session, 10 window closed
                    by time, 11 window closed by count, 12 request (messages),
                    13 answer used, 14 released, 15 held copy freed
1       feed 0, 1   0 frame received (bytes), 1 FCS error, 2 IPv4 or UDP
                    error, 3 length error, 4 buffer overflow, 5 host-only
                    frame (kind 1), 6 host frame dropped, 7 link down,
                    8 request sent, 9 host frame sent, 10 unmatched UDP
2       port        0 frame copied (bytes), 1 lag drop, 2 slot drop,
                    3 released frame copied, 4 direct copy, 5 copy through a
                    hold slot, 8 latency below 200 ns (ns), 9 latency 200 to
                    399 ns (ns), 10 latency 400 to 599 ns (ns), 11 latency
                    600 to 799 ns (ns), 12 latency 800 ns or more or out
                    of range (ns, held at 65,535), 13 latency sample lost
3       0           0 RECEIVE message sent to the host, 1 not used, 2 SEND
                    frame taken for a feed transmitter, 3 bridge protocol
                    error, 4 statistics event lost, 5 gap operation lost
                    to a full bank
======  ==========  ========================================================

The amount of a counter without a unit is not defined. Every copy counts in
port counter 0 and in either 4 or 5, and a copy of a released frame also in 3.
Feed counters 8 and 9 count a frame when it is written into the feed transmit
FIFO, and global counter 2 when the bridge takes the SEND frame, so a transmit
reset can flush a frame that was counted.

Gap operations
--------------

The tracker drives the gap banks with one operation per cycle: ``open``
(channel, first missing number, first number not missing), ``fill`` (the same
fields, for a part delivered by a held packet or an answer) and ``close`` (all
ranges of a channel, at window closure or re-arm). The gap unit drives ``gap_room`` back,
and the tracker takes no event while it is low.

Register bus
------------

The bridge is the only master. In the core domain it drives ``rb_addr``,
``rb_wdata`` and a one-cycle ``rb_we`` or ``rb_re``, and waits for ``rb_rack``
before it starts the next access. Every unit that keeps registers decodes its
own numbers. A write is seen by every unit, so a unit that needs a value owned
by another (a channel's session, say) keeps its own copy from the same write.
Exactly one unit answers a read, with ``rb_rdata`` valid while ``rb_rack`` is
high for one cycle, at most eight cycles after ``rb_re``. All other units hold
``rb_rdata`` and ``rb_rack`` at zero, and the answers are ORed. A read that
no unit answers within 16 cycles returns zero.

The top level registers the request once for each of five groups of units,
placed toward the group, and registers each group's answer once on the way
back. A unit therefore sees an access one cycle after the bridge drives it,
and the bridge sees the answer one cycle after the unit gives it, at most ten
cycles after ``rb_re``. The global registers and the ports register the access
once more inside the unit, which counts toward their eight cycles.

=====  ====================================================
Group  Units
=====  ====================================================
0      global registers, classifier, statistics
1      tracker, gap unit, replicator
2      subscriber ports 0 to 4
3      subscriber ports 5 to 9
4      subscriber ports 10 and 11, both feed transmitters
=====  ====================================================

==================================  =============  ==========================
Registers                           Answered by    Also kept by
==================================  =============  ==========================
global, 0x0000 to 0x00FF            global_regs    gap_unit (local and
                                                   gateway addresses)
channel offsets 0 to 7              classifier     gap_unit (CH_CTRL,
                                                   session), tracker
                                                   (CH_CTRL)
channel offsets 8, 9, 15 to 18      tracker
channel offsets 10, 13, 14          gap_unit
channel offsets 11, 12              replicator
port registers of port ``p``        sub_port p     replicator (PORT_CTRL,
                                                   PORT_LAG_LIMIT)
statistics, 0x1000 to 0x1FFF        stats
==================================  =============  ==========================

Read ports
----------

Feed buffers and hold banks are read with an enable and an address in cycle
``t`` and give their data in cycle ``t + 2``.

Verification files
------------------

A test case is a scenario file ``tests/cases/NAME.json`` (seed, channels,
feed impairments, timed actions). ``model/gen.py`` expands it into
``build/cases/NAME/``, the top-level testbench runs it and writes
``build/cases/NAME/out/``, and ``model/check.py`` compares the result with the
model. All files are text, one record per line, numbers in decimal unless
written with ``0x``, frame bytes in hexadecimal without separators.

====================  ======================================================
File                  Record
====================  ======================================================
``setup.txt``         ``W reg value``: register writes through the bridge before
                      traffic starts
``feed_a.txt``        ``time_ns bytes [ERR k]``: one frame from the destination
``feed_b.txt``        MAC address to the FCS; ``ERR k`` asserts RX_ER on byte k
``actions.txt``       ``time_ns ACTION args``: ``W reg value``, ``R reg``,
                      ``RESET mask``, ``LINK feed up|down``,
                      ``CLOCK feed stop ns``, ``SEND feed bytes``,
                      ``STALL ns``
``answers.txt``       ``ch seq cnt bytes``: the frames that the retransmission
                      server sends for a request that covers them
``ppm.txt``           ``feed ppm``: offset of each feed's receive clock
``case.json``         the generator's record of the case: name, server delay
                      (``server_delay_ns``), slow ports and the scenario it
                      was expanded from, whose ``testbench`` settings
                      ``tb/run_case.py`` passes to the simulator
``out/trace.txt``     ``tick kind feed answer ch seq cnt eos sess_ok len``: every
                      event in the order the tracker decided it (kind and
                      fields as in the tracker event)
``out/rx_A.txt``      ``start_ns end_ns status source index``: every frame that
``out/rx_B.txt``      the feed source was to send, with status ``sent``,
                      ``cut`` or ``dropped``, source ``file`` or ``answer``
                      and its line in that file. ``end_ns`` is the last FCS
                      byte, and the checker times each sent frame from it
``out/port_P.txt``    ``start_ns bytes``: every frame started on subscriber port
                      ``P`` (0 to 11) or feed transmitter 12 or 13, without
                      preamble and FCS, after the FCS was checked
``out/stats.txt``     ``id events amount``: every statistics entry, read through
                      the bridge after traffic
====================  ======================================================

The model replays ``out/trace.txt``, so it decides every event in the order
and at the tick that the RTL did. It checks that every internal event was due
(a release at ``E``, an expiry after its deadline and no later than 256 cycles
after it) and that none was missed, and it predicts every frame on every port
and every statistics entry.

The tracker provides ``trace_valid``, ``trace_ev`` (tracker event format) and
``trace_tick`` as plain wires at its decision stage, for the testbench only.
