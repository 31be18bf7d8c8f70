Design review
=============

The review worked from the plan and the requirements only. Each finding below
is a case that breaks the plan as first written, the change that the design
makes for it and the test or run that must show the change works. No test
covers a finding yet.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
   * - R1
     - Channel 3 expects 5000. The A copy (5000, count 4) reads the state in
       cycle 100 and the B copy in cycle 102, still sees 5000 because the
       bypass covered only consecutive cycles, and both are forwarded. An
       expiry in cycle t and an answer in t+1 release one slot twice. With
       the state in block RAM the read, a 64-bit compare and setup take
       6.6 ns on grade 8, so the loop cannot close in one cycle either.
     - high
     - Loop state of all 32 channels in registers. Every stage between read
       and write-back forwards its result to the reader for every event
       type, and the hold search sees allocations in flight.
     - Murphi pipeline model at every spacing up to the pipeline depth.
       Testbench cases with A/B spacings of 0 to 5 cycles and an expiry
       against an answer. Not yet covered.
   * - R2
     - Ports 0 and 11 carry channel X and port 11 also carries Y at 60 MB/s.
       Forty held 1,000-byte packets of X are released only when both ports
       have room, so idle port 0 starts a new X packet about 600 us after
       its last byte. A release also fills a lightly loaded FIFO and drops
       live frames.
     - high
     - Queues and pacing per port, a 96-word reserve for released frames,
       hold slots for lagging ports and a per-port lag limit with counted
       drops.
     - Testbench release burst to two ports of unequal load, checking the
       800 ns start on the idle port and no live drop. Not yet covered.
   * - R3
     - End of Session (count 0xFFFF) is forwarded as 65,535 messages and
       moves the expected number past the stream. When the next session
       restarts at 1, every packet is stale until an engine reset.
     - high
     - Per-channel session and end value. End of Session counts as a
       heartbeat. A packet of another session is dropped, counted and
       flagged, and the host re-arms the channel.
     - Model and testbench cases with End of Session during an open gap and
       a session change on one channel while others run. Not yet covered.
   * - R4
     - A core reset clears an egress write pointer from 700 to 0 while the
       read pointer is at 650, and the transmitter sends 324 words of old
       frames with a fresh FCS. A flush after a receive reset moves the
       pointer in the middle of a frame.
     - high
     - Reset handshake in every crossing FIFO, a core reset holding the
       other side of every FIFO, receive restart at the next delimiter and
       rejoin only on a steady clock with link up.
     - Each domain reset alone in mid-traffic, then an access in the first
       cycle after it ends, with no stale or duplicated frame. Not yet
       covered.
   * - R5
     - With 32 windows open, a sweep that presents each window once every
       32 cycles takes every tracker cycle, so descriptors starve and both
       feed buffers overflow within 61 to 86 us.
     - high
     - Deadlines compared with ``tick`` beside the tracker every cycle. Only
       an expired window becomes an event, and descriptors go first.
     - Testbench case with all 32 channels holding an open window at line
       rate on both feeds. Not yet covered.
   * - R6
     - The host FIFO is full or the bridge is in reset. An IGMP query waits
       for its host copy, the feed buffers stop freeing behind it and both
       feeds drop market data after 66 us.
     - high
     - A host frame is freed and counted unless the host FIFO has room for
       all of it and the bridge is out of reset. The host path has a stated
       budget.
     - Testbench case with the bridge held in reset and host traffic on both
       feeds. Not yet covered. A host copy that starts but then waits behind
       a busy bus is still open (see "Engine specification").
   * - R7
     - A count threshold of 2 and a held packet of 5 messages close the
       window at once, and the idle group reads the slot ahead of the hold
       copy, sending old headers with the new body.
     - medium
     - Each slot counts the words written, and no copy reads past them.
     - Testbench cases with a count threshold below the held count and a
       time threshold shorter than one hold copy. Not yet covered.
   * - R8
     - Channel 7 expects 1000, with 1005 to 1012 held in slot 9 and 1013 to
       1015 in slot 5. An answer for 1000 to 1012 moves the expected number
       to 1013 and releases slot 5, but slot 9 is never matched again and
       leaks.
     - medium
     - When the expected number advances, held packets ending at or below it
       are freed as duplicates and a held packet across it is dropped as an
       overlap with its rest requested.
     - Model and testbench case with an answer spanning held packets, ending
       with all 48 slots free. Not yet covered.

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Test or run
   * - S1
     - ARP requests and IGMP queries were discarded at the feed port as
       non-IPv4 or non-UDP and never reached the host, so the gateway and
       the multicast router could not be answered.
     - high
     - Only a bad FCS, a corrupt IPv4 or UDP header or a bad length is
       discarded. Every other good frame goes to the host as kind
       "host only".
     - Testbench case with ARP, IGMP, fragments and IPv4 options on both
       feeds, all reaching the host. Not yet covered.
   * - S2
     - A recovered packet left on the answer's UDP ports instead of the
       channel's, so subscribers listening on the channel missed it.
     - high
     - The copy bus writes the channel's output ports (CH_OUT_PORTS) into
       every channel frame and corrects the UDP checksum.
     - Testbench case comparing live and recovered packets byte for byte on
       every port. Not yet covered.
   * - S3
     - Correcting the time of day moved window deadlines and the Gray copy
       of time, so windows closed early or late and latency figures jumped.
     - medium
     - Windows, retries and latency use ``tick``, which is never written.
       The host's correction is an offset to the reported time of day only.
     - Testbench case writing TOD_OFFSET while windows are open, with
       unchanged closure times. Not yet covered.
   * - S4
     - One busy port delayed idle ports past 800 ns, because the whole frame
       went through a hold copy whenever any of its ports was busy.
     - high
     - Ports with empty queues copy straight from the feed buffer as one
       priority group, and a hold copy serves only the lagging ports.
     - Testbench case with one port loaded and the others idle, measuring
       latency and skew on the idle ports. Not yet covered.
   * - S5
     - A heartbeat at the expected number matched both the forward rule and
       the drop rule.
     - medium
     - Row 3 of "Sequence tracker rules": forwarded from the primary feed,
       or from the other feed while the primary is down, and the expected
       number is unchanged.
     - Model and testbench cases with heartbeats at the expected number on
       both feeds, with the primary feed up and down. Not yet covered.
   * - S6
     - A gap with nothing held behind it, such as End of Session after a
       lost last packet, never closed, so the channel stalled.
     - high
     - Revealing a gap opens the window, and its closure counts the loss and
       moves the expected number to the announced number.
     - Model and testbench case with the last packet before End of Session
       lost on both feeds. Not yet covered.
