Design review
=============

The review worked from the plan and the requirements only. Each finding below
is a case that breaks the plan as first written, the change that the design
makes for it, and the tests and runs that now cover it. Where a test fails
today or nothing covers a finding yet, the row says so. The results are
those of the last run of each testbench. At commit 8feaddb every top-level
case passes, s5_heartbeat_at_e included (row S5).

The tracker departs from the forwarding of the reviewed plan (R1). Its
forwarding pipeline and the copy-bus arbitration had a review of their own,
which the last section gives.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Tests and runs
   * - R1
     - Channel 3 expects 5000. The A copy (5000, count 4) reads the state in
       cycle 100 and the B copy in cycle 102, still sees 5000 because the
       bypass covered only consecutive cycles, and both are forwarded. An
       expiry in cycle t and an answer in t+1 release one slot twice. With
       the state in block RAM the read, a 64-bit compare and setup take
       6.6 ns on grade 8, so the loop cannot close in one cycle either.
     - high
     - Loop state of all 32 channels in distributed RAM. Every stage takes
       the state that W writes for its channel, in the cycles that Pipeline
       in "Sequence tracker rules" gives for each spacing. A packet in K is
       compared with every value that the decision ahead of it can leave,
       so two packets of one channel are decided in consecutive cycles. An
       internal event is taken no closer than three cycles behind an event
       of its channel. Nothing stalls.
     - Murphi pipeline model, which passes with the forwarding and fails on
       the A and B copies of packet 1 without it. Hazard cases
       ``ab_copies_forwarded_once_d1`` to ``d6``. Tracker testbench cases
       ``r1_ab_spacing_0`` to ``5``, ``r1_release_vs_live_0`` to ``5`` and
       ``r1_closure_answer_34`` to ``56``, all passing. Classifier unit case
       ``same_cycle_pair``. Top-level cases r1_spacing, murphi_3 and
       basic_ab, which passed.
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
     - Top-level case r2_release_burst, which passed. It had failed on the
       earlier replicator, with 23 of 45 released copies on each port.
       Replicator unit cases ``release_reserve`` and ``lagging_port``, which
       pass. The replicator development testbench has a release burst to
       two ports of unequal load, last run on the earlier replicator.
   * - R3
     - End of Session (count 0xFFFF) is forwarded as 65,535 messages and
       moves the expected number past the stream. When the next session
       restarts at 1, every packet is stale until an engine reset.
     - high
     - Per-channel session and end value. End of Session counts as a
       heartbeat. A packet of another session is dropped, counted and
       flagged, and the host re-arms the channel.
     - Murphi message model (End of Session, new session and re-arm). Model
       tests of End of Session during an open gap and of a gap that only
       End of Session reveals. Classifier unit case ``single_feed`` (End of
       Session field). Top-level case r3_session, which passed.
   * - R4
     - A core reset clears an egress write pointer from 700 to 0 while the
       read pointer is at 650, and the transmitter sends 324 words of old
       frames with a fresh FCS. A flush after a receive reset moves the
       pointer in the middle of a frame.
     - high
     - Reset handshake in every crossing FIFO, a core reset holding the
       other side of every FIFO, receive restart at the next delimiter and
       rejoin only on a steady clock with link up.
     - Unit cases that reset the unit in mid-traffic, most of them with an
       access in the first cycle after the reset: ``async_fifo`` (either
       side alone, 40 and 3 cycles long), ``sync_fifo``, ``feed_port`` ``rx_reset``, ``core_reset``,
       ``clock_loss`` and ``link_down_in_band``, ``sub_port`` ``tx_reset``
       and ``core_reset``, ``host_bridge`` ``core_release_boundary`` and
       ``bridge_reset``, ``replicator``, ``classifier``, ``gap_unit``,
       ``slot_pool``, ``stats`` and ``global_regs``. Top-level cases
       feed_loss (link drop and clock stop) and r6_bridge_reset, which
       passed.

       Top-level case r4_tx_reset, which passed (634 checks). Four
       channels run on ports 0, 1, 2, 6, 7 and 11 when the transmit domain
       alone is reset. The reset cut a frame on ports 0, 2, 7 and 11 and
       flushed one more queued frame from port 0. The checker accepts a
       missing frame only if it had not started before the reset and was
       dispatched at most 2 us after the reset began, and a cut frame only
       as a prefix of such a frame. Every other frame matched the model
       whole and in order. The first frame that the reset could not flush
       was dispatched 23 ns before the reset request ended, about six
       ``clk_tx`` cycles before the domain left reset on the third edge
       after the request. It waited for the handshake and came out whole on
       its three ports, the first start 416 ns after the request ended. The case must place that
       dispatch within 100 ns of the end of the request.

       Top-level case r4_core_reset, which passes. The core domain alone
       is reset in mid-traffic, which cut one frame each on ports 0 and 11,
       and the host writes the setup again, with every channel armed at its
       first packet after both feeds rejoin. The model restarts from reset
       state at the reset. The host reads ID, CH_EXPECT_LO and
       CH_TIME_LIMIT of channel 0, CONTROL and one port counter back to
       back across the reset. Reads that met the reset returned zero, and
       the first read after it was taken in the first core cycle and
       returned the ID. Its first run failed because CH_TIME_LIMIT still
       read its value from before the reset: the tracker kept its
       thresholds and staged expected numbers in LUT RAM that no reset
       cleared. The tracker now clears them while the core is in reset. A
       transmit reset during requests on the feed transmitters and a core
       reset with an open gap or held frames are not covered.
   * - R5
     - With 32 windows open, a sweep that presents each window once every
       32 cycles takes every tracker cycle, so descriptors starve and both
       feed buffers overflow within 61 to 86 us.
     - high
     - Deadlines compared with ``tick`` beside the tracker every cycle. Only
       an expired window becomes an event, and descriptors go first.
     - Top-level case r5_all_windows, which passed. Tracker testbench case
       ``queue_full`` (sixteen windows expiring under a steady stream of
       descriptors).
   * - R6
     - The host FIFO is full or the bridge is in reset. An IGMP query waits
       for its host copy, the feed buffers stop freeing behind it and both
       feeds drop market data after 66 us.
     - high
     - A host frame is freed and counted unless the host FIFO has room for
       all of it and the bridge is out of reset. At most two host frames,
       the one being copied included, hold feed buffer space, and a third
       is freed and counted. The host copy is one of the 15 streams of the
       copy bus and has a turn in every round. The host path has a stated
       budget.
     - Top-level case r6_bridge_reset, which passed. Replicator unit cases
       ``host_copies`` (host FIFO offline), ``host_two_waiting`` (four host
       frames behind a running copy, two copied and two counted drops, at
       most two holding a tag in any cycle) and ``host_turn`` (95-word
       host frames on a full bus, 9.10 M words/s against 7.92 derived),
       which pass.
   * - R7
     - A count threshold of 2 and a held packet of 5 messages close the
       window at once, and the idle group reads the slot ahead of the hold
       copy, sending old headers with the new body.
     - medium
     - Each slot counts the words written, and no copy reads past them.
     - Top-level case r7_thresholds (count threshold 2, time threshold 20
       cycles), which passed. Tracker testbench cases ``time_limit_0`` to
       ``2``. The replicator development testbench releases a frame in the
       cycle after its hold, last run on the earlier replicator.
   * - R8
     - Channel 7 expects 1000, with 1005 to 1012 held in slot 9 and 1013 to
       1015 in slot 5. An answer for 1000 to 1012 moves the expected number
       to 1013 and releases slot 5, but slot 9 is never matched again and
       leaks.
     - medium
     - When the expected number advances, held packets ending at or below it
       are freed as duplicates and a held packet across it is dropped as an
       overlap with its rest requested.
     - Tracker testbench cases ``r8_answer_span`` and
       ``r8_answer_straddle``, which end with all 48 slots free, and
       ``murphi_straddle``. Model tests of a spanning and a straddling
       answer. Top-level cases r8_answer_span and murphi_2, which passed.

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - S1
     - ARP requests and IGMP queries were discarded at the feed port as
       non-IPv4 or non-UDP and never reached the host, so the gateway and
       the multicast router could not be answered.
     - high
     - Only a bad FCS, a corrupt IPv4 or UDP header or a bad length is
       discarded. Every other good frame goes to the host as kind
       "host only".
     - Top-level case s1_host_frames, which passed. It sends 27 host frames
       on each feed (ARP requests, IGMP queries and unmatched UDP, some on
       one feed only) among three channels of market data. Every host frame
       reached the host as RECEIVE on its own feed, in feed order and byte
       for byte as the checker compares them, and all 120 market packets
       were forwarded. Feed port unit case ``kind_table`` (ARP, VLAN tag,
       IPv4 options, fragment, other protocol). Top-level cases basic_ab and
       r6_bridge_reset also send ARP requests and IGMP queries to the host.
   * - S2
     - A recovered packet left on the answer's UDP ports instead of the
       channel's, so subscribers listening on the channel missed it.
     - high
     - The copy bus writes the channel's output ports (CH_OUT_PORTS) into
       every channel frame and corrects the UDP checksum.
     - Top-level case s2_answer_ports, which passed. Three gaps were filled
       only by the server's answers, and the ten port copies of the four
       answers carried the channel's CH_OUT_PORTS and matched the model byte
       for byte. Their UDP checksums also verify from the port bytes alone.
       Replicator unit case ``fanout`` and its development testbench, which
       recompute the checksum of every rewritten frame. Top-level cases
       loss_answer, r1_spacing and r8_answer_span also forward answers.
   * - S3
     - Correcting the time of day moved window deadlines and the Gray copy
       of time, so windows closed early or late and latency figures jumped.
     - medium
     - Windows, retries and latency use ``tick``, which is never written.
       The host's correction is an offset to the reported time of day only.
     - Top-level case s3_tod_step, which passed. TOD_OFFSET is stepped
       forward by more than 2^48 ns while channel 8 holds a packet behind a
       gap, and back to 0xFFFF0000_00000000 while channel 9 does, with both
       values read back inside the window. Each window closed by time 634
       cycles after it opened, against a threshold of 625 cycles. Global
       registers unit case ``registers`` writes TOD_OFFSET and reads it back.
       No retry fell inside these windows, so retry timing across a step is
       not covered.
   * - S4
     - One busy port delayed idle ports past 800 ns, because the whole frame
       went through a hold copy whenever any of its ports was busy.
     - high
     - Ports with empty queues copy straight from the feed buffer as one
       priority group, and a hold copy serves only the lagging ports.
     - Top-level case s4_busy_port, which passed. Channel 20 loads port 0 alone
       with frames of up to 1,314 bytes at about 77% of line rate, and a gap in
       it closes with a burst of six held frames, so port 0 starts each frame
       of channel 21 37 to 62 us late for the rest of the run. The 34 frames of
       channel 21 that were judged on idle ports 6 and 11 in that time started
       at most 509 ns after their last byte, with a skew of 0 ns. The other
       frames of channel 21 found an idle port still sending the previous one
       and were not judged. Replicator unit cases ``lagging_port`` and
       ``fanout``, which checks that the third word reaches every idle port in
       the same cycle within 19 cycles of the dispatch.
   * - S5
     - A heartbeat at the expected number matched both the forward rule and
       the drop rule.
     - medium
     - Row 3 of "Sequence tracker rules": forwarded from the primary feed,
       or from the other feed while the primary is down, and the expected
       number is unchanged.
     - Top-level case s5_heartbeat_at_e, which passes since the interface
       specification allows either outcome within 5 us of a change of the
       primary feed's state ("Feed state near a change") and the checker
       follows it. Its heartbeats at E come on both feeds in either order and
       on one feed alone, with each channel's primary feed up, down, and
       back up. The model's feed timeline now ends a link outage at link up
       when the receive clock never stopped, as "Feed loss and rejoin" in
       the specification states and the RTL does. The remaining failure is a
       heartbeat from the other feed 2 us before the primary feed's link
       came back up: the RTL forwarded it, which row 3 asks for, but the
       model treats a feed as up within 5 us of a link edge and expected no
       such frame. The fault was in the checker's handling of that margin.
       Model tests of row 3 from the primary feed, from the other
       feed and while the primary feed is down. Murphi message model
       (primary feed fails and rejoins).
   * - S6
     - A gap with nothing held behind it, such as End of Session after a
       lost last packet, never closed, so the channel stalled.
     - high
     - Revealing a gap opens the window, and its closure counts the loss and
       moves the expected number to the announced number.
     - Top-level case s6_eos_gap, which passed. The last data packet of
       channel 6 and the last two of channel 7 are lost on both feeds and
       their servers are silent, so only End of Session reveals each gap.
       The windows closed 1,259 and 2,009 cycles after End of Session
       (thresholds 1,250 and 2,000), counted 5 and 9 messages lost, moved E
       to the announced numbers 51 and 4,057, and no request left after the
       closure. Model test of a gap that only End of Session reveals.

Review of the forwarding tracker and the copy-bus arbitration
-------------------------------------------------------------

The forwarding tracker and the copy-bus arbitration were reviewed in the same
way, from the requirements, "Sequence tracker rules" and the specification.
Where the RTL already handled a case that the text left open, the row says
which register covers it and the text now states it. The tracker's cases
were run at commit 524d181. Rows F2, F6 and F7, and the host frames of F9,
concern the copy-bus arbitration and follow the tracker's rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - F1
     - The rules did not say when a stage register loads or when the write
       of W lands. Read one way, live packet 4, taken two cycles behind the
       probe that moves E from 3 to 4, compares with E = 3 in K and is held
       instead of forwarded. Read the other way, the B copy of packet 1,
       taken four cycles behind the A copy, reads E = 1 in the cycle in
       which W writes E = 2 and is forwarded again. A queued probe that
       frees record 8, taken two or four cycles behind the hold of 12,
       closes the window and leaks the slot of 12. At four cycles the B copy
       of a held packet is held again and, with CH_COUNT_LIMIT = 1, closes
       the window by count.
     - high
     - None of the four occurs in the RTL. At two cycles, K compares the
       packet with the values that W chooses from and selects as W selects,
       so packet 4 matches E = 4 and is forwarded. At four cycles, M's state
       register loads W's state instead of the word that B read, and B's
       search is corrected for W's hold in the same cycle. An internal event
       is never taken one or two cycles behind an event of its channel, so
       the probe is taken three cycles or more behind the hold, finds 12
       held, frees 8 and posts the next probe. Pipeline in "Sequence tracker
       rules" now gives, for each spacing, the register that covers it.
     - Hazard cases ``ab_copies_forwarded_once_d1`` to ``d6``,
       ``ab_copies_held_once_d1`` to ``d6`` (count threshold 1),
       ``live_packet_around_release``, ``hold_beside_free_of_passed_record``,
       ``expiry_beside_answer`` and ``session_change_d1`` to ``d6``, which
       pass. Their sweeps take a probe and an expiry three to six cycles
       behind a packet of the channel. Case
       ``internal_event_2_and_4_behind_packet`` asks for a spacing of two,
       which the design excludes, and stays a listed miss. Murphi pipeline
       model run 8, in which B reads the old word in the cycle of W's write.
   * - F3
     - Stepping the rules with 32 channels of one held packet each and their
       deadlines on consecutive cycles, the internal queue peaks at 18 of 16
       and a descriptor waits up to 44 cycles, 849 to 897 ns with the rest
       of the latency budget. What a post to a full queue does was not
       stated.
     - high
     - The overflow did not occur in the RTL. Expiries and re-arms reached
       the queue through a pick that checks for room, one event entered per
       cycle, and the descriptor throttle left room for a post of every
       event in flight (at most 15 entries). The wait was real. Descriptors stopped while more
       than seven events were queued, 21 cycles in the burst above and 23
       cycles behind ten probes of one channel, which are taken three cycles
       apart. Descriptors now go first, and one taken while an internal
       event waits leaves the next cycle to internal events, so a descriptor
       waits one cycle at most behind internal events (a row of 8 ns in the
       latency budget, now 553 ns). The tracker never waits for the
       statistics unit, whose queue for it holds 512 words, more than the
       backlog of 105 that "Statistics events" in the specification derives
       from the tracker's burst. A post of W that finds no room sets a probe or re-arm
       request of its channel, which is posted like an expiry, so no post is
       lost and the queue never fills.
     - Tracker testbench case ``probe_chain_wait``, which failed (23 cycles)
       and passes (1 cycle), and its checks of every cycle for a post to a
       full internal queue or more than 32 statistics entries. Hazard cases
       ``expiry_burst_32_channels``, ``expiry_burst_32_channels_one_cycle``
       and ``expiry_burst_16_channels_3_held``: longest wait 1 cycle (21, 21
       and 8 before), queue peak 15, every window closed once. Top-level
       cases, worst idle-port latency 553 ns (f1_forwarding).
   * - F4
     - E = 1, a record at 5, and a packet at S = 5 + 2^34 with C = 1. The
       low 34 bits match the record, so the packet is dropped as a
       duplicate, where in 64 bits rows 8 and 9 do not apply and row 10
       does.
     - medium
     - Not a fault of the RTL. Rows 8 and 9 apply only when the 64-bit
       compare in K finds S - E < 2^32, so the packet is a hold overflow.
       Row 8 of the rules now carries that condition.
     - Hazard case ``far_packet_beside_record`` (hold overflow, no
       duplicate, gap opened from 6 to 6 + 2^34), which passes.
   * - F5
     - Records 10, 15 and 40 with E = 5, then packets 20 and 30 one to three
       cycles apart. The search for 30 names 15 as the record one rank
       below, and 30 is linked after it (10, 15, 30, 20, 40), so 20 is never
       released and is counted lost at the closure. The pipeline model, with
       two slots, could not reach the case.
     - medium
     - Not a fault of the RTL. W finds the record one rank below from the
       ranks as they stand in its own cycle, which W alone writes, and not
       from the search, so 30 is linked after 20. The rules now say so. The
       pipeline model now has three slots and keeps the head, the next
       record and the successor links as the RTL does.
     - Hazard cases ``record_rank_below_d1`` to ``d4`` (five releases, E =
       41, nothing lost), which pass. Murphi pipeline model run 8, which
       found no error, and run 8d, which takes the record below from the
       search of B and fails with "new record linked after no record".
   * - F8
     - A window opens at tick 1000 with a limit of 100 and a fill closes it
       at 1050. At 1101 the deadline compare posts an expiry, which finds
       nothing held and moves E back to the cleared announced number 0.
     - low
     - Not a fault of the RTL. The deadline compare runs only on open
       windows, a closure clears the expired bit, and C ignores an expiry
       on a closed window. "Sequence tracker rules" now states both.
     - Hazard cases ``no_expiry_after_fill_10``, ``50`` and ``90`` and
       ``no_expiry_after_announced_fill`` (E never goes back, no closure),
       which pass.
   * - F9
     - The specification's Sequence tracker section said that expiries,
       releases and frees never delay a packet, and it did not describe the
       forwarding that the rules give.
     - low
     - The section now refers to the pipeline of the rules, with the
       spacing of internal events, and gives the wait of one cycle.
     - ``make docs``.

Copy bus and hold copies
~~~~~~~~~~~~~~~~~~~~~~~~

The rows below cover the copy bus, the hold copies and the host frames. The
unit cases named here were run at the commit that added this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - F2
     - A 95-word frame is held and its release is dispatched about 15
       cycles later, while at most one word of the slot is written. Or a
       lagging port starts from the slot in the round of the hold copy,
       with its stream ahead of the hold stream. Either copy reads words
       that the hold copy has not written yet.
     - high
     - Not a fault of the RTL. The filling flag of the slot (``hold_busy``)
       is set from the hold request, or from the dispatch decision of a
       hold copy for lagging ports, and cleared only when the last word of
       the hold copy is written. A release that finds the flag set, or the
       hold request of the cycle before, makes every port lag and only
       queues the frame, and a queued start waits while the slot at the
       head of its queue is filling. Every copy from a slot therefore starts
       after the hold copy has ended. The tracker never releases a slot in
       the cycle of its hold request. "Replication" in the specification
       now states the rule.
     - Replicator unit cases ``release_before_hold_copy`` (release 0 to
       15 cycles after the hold of the second of two 95-word frames),
       ``lagging_start_meets_hold_copy``,
       ``lagging_starts_before_hold_stream``,
       ``two_lagging_ports_share_slot``,
       ``three_lagging_ports_share_slot``,
       ``lagging_port_and_release_share_slot`` and
       ``reset_with_lagging_ports``, which pass and check every byte that
       each port receives. With the release gate removed,
       ``release_before_hold_copy`` and
       ``lagging_port_and_release_share_slot`` fail. With the queued-start
       gate removed, ``lagging_starts_before_hold_stream`` fails (port 1
       reads the last word of the slot before it is written), and no
       earlier case did. ``two_lagging_ports_share_slot`` had failed on
       an unknown busy flag, which came from a queued-start pick and not
       from this rule ("Two lagging ports on one slot" in the replicator
       run record).
   * - F6
     - Ten released frames of 95 words go to idle port 4, then a live
       frame of another channel comes. The specification said that a live
       frame behind a released burst always finds room at once and is
       copied directly, but the queue is not empty, so the port lags and
       the frame goes through a hold slot.
     - medium
     - The text was wrong and the RTL is as intended. "Egress FIFO reserve"
       now says that a live frame is copied directly only once the released
       frames have left the queue. Until then it goes through a hold slot
       and starts behind the last of them without waiting for room.
     - Replicator unit case ``live_frame_behind_release_burst`` (the case
       of the finding: no direct copy, 11 copies through a slot, 10 queued
       starts) and ``release_reserve`` (a live frame behind six released
       frames of 63 words finds the queue empty and is copied directly),
       which pass.
   * - F7
     - Short error frames (fragments of 16 bytes or less, 36 byte-times
       each) queue behind the oldest frame for 37.2 us and need 129 or more
       of the 128 feed buffer tags.
     - medium
     - Not a fault of the RTL. A feed port stores and tags only frames of
       kind 0 and 1, which have at least 60 bytes. A runt or fragment is
       kind 4 and is rewound at its end, so it takes neither space nor a
       tag. A stored frame takes at least four of the 512 words, so at most
       128 stored frames fit and the tags never run out before the space
       does. No good frame is lost for want of a tag. "Feed buffer" in the
       specification now says so.
     - Read from the receive MAC and feed port RTL (commit and rewind at
       the end of a frame, tag count). Feed port unit case ``kind_table``
       sends a 59-byte frame of kind 4 between stored frames, which
       passes. No case sends fragments of 16 bytes or fills the tags.
   * - F9
     - The specification said in "Host path" that at most two host frames
       wait for the bus, and in "Feed buffer" that a host frame waits for
       at most one other. If the copy in progress is not among the two,
       three host frames hold feed buffer space.
     - low
     - The replicator counts the copy in progress among the two, so the
       bound of 37.2 us stands. Both sections now say so, and "Feed buffer"
       gives the bound without the copy counted, 49.6 us, 6.2 KB and 74
       frames, within 8 KB and 128 tags.
     - Replicator unit case ``host_two_waiting``, which passes.

Review of the memories in block RAM
-----------------------------------

The move of the feed, gap unit, classifier, replicator and tracker tables
from distributed RAM into block RAM (commits 72b975f to 51cca65) was
reviewed from the requirements, the specification and the RTL diff by a
reviewer who had no part in it. The reviewer stepped register writes in the
cycle of a read of the same word, writes one and two cycles before a read,
back-to-back pushes and pops, FIFOs at one entry and resets during reads and
clears through the new RTL, and ran the block RAM FIFO options and the hold
request queue against queue models in scratch benches that were not kept.
None of those cases failed. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - M1
     - The interface specification gave the register read latency of the
       statistics unit, the replicator and the gap unit, but not the
       tracker's three cycles, which only the tracker rules stated.
     - low
     - "Register map" in the interface specification now gives it. Every read
       stays within the twelve cycles it states.
     - Read from the documents (commit 943a2d0).
   * - M2
     - Run traffic so that channel 31 has E = 0x1_0000_1000, reset the
       core, and read CH_EXPECT_LO of channel 31 in the first cycle after
       the reset ends: the answer is 0x1000, not 1. The tracker rewrites
       its channel state and the host mirror one channel a cycle for 32
       cycles after the reset, and a read of a channel not yet rewritten
       returned its state from before the reset. The fault predates the
       block RAM change.
     - medium
     - A read taken while the rewrite runs is answered with the reset
       state, which every channel has then, because no event is taken
       until the rewrite ends. "Register access and a core reset" in the
       interface specification states it.
     - Tracker case ``channel_reads_after_core_reset`` reads CH_EXPECT_LO,
       CH_EXPECT_HI and CH_STATE of channels 30 and 31 in every cycle from
       0 to 35 after the reset; it failed 189 of 618 checks before the fix
       and passes after it.
   * - M3
     - Write a key for channel 5, reset the core, enable channel 5 again
       without a new key, and send a frame with the old key: the frame is
       classified to channel 5, although CH_DST_IP reads 0. The core reset
       cleared the classifier's register file but not the key tables that
       the compare ring reads. The fault predates the block RAM change.
     - medium
     - The key tables are cleared during the core reset with the register
       file, one entry a cycle. The interface specification states that a
       channel enabled again matches only a key written after the reset.
     - Classifier unit case ``reset_clears_keys``; it failed 13 of 436
       checks before the fix and passes after it.
   * - M4
     - The simulation model of the block RAM wrapper returns the old word
       when a read meets a write of the same word from the other port,
       while the device leaves that read undefined. A table that relied on
       such a read would pass its unit cases.
     - low
     - Not changed. Each table's comment gives the reason why no used read
       meets a write. Only the tracker's tables are checked against a shadow
       copy in simulation (``tb/tracker/ram_check.svh``); for the other
       units the reason was read, not simulated.
     - Listed among the known issues in the README.

Review of the mends for gap operations, answer order, latency range and closures
---------------------------------------------------------------------------------

The back-pressure of the gap unit, the expiry that waits for a release at
``E``, the aged mark of hold slots and the bridge's set-aside scan were
reviewed from the specification and the RTL diffs by a reviewer who had no
part in them. The reviewer checked the in-flight margin of ``gap_room``,
every way a fill merges into the waiting operation, the aged mark's bound
and the scan's resume and give-up paths, and read the Python and Murphi
model changes without running them. The statistics mend was not part of
this review. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - N1
     - Opens arrive every 42 cycles, each a new range, with the feed
       transmitters sending one request in 84 cycles. An open at the head
       of the operation queue waited for room in the request queue, and
       every operation behind it waited too, so the queue filled,
       ``gap_room`` fell and the tracker took one event in 84 cycles.
     - medium
     - An open is taken whatever the state of the request queue. A range
       whose first request finds no room is marked, and the retry scan
       sends it as soon as the queue has room, also with a CH_RETRY of 0
       ("Gap ranges and requests").
     - Gap unit case ``open_rate_at_line_rate``; after ``gap_room`` fell it
       saw one open taken in 84 cycles before the fix, and 1,904 opens
       with ``gap_room`` never low after it. Case
       ``deferred_open_retry_zero`` was written with the fix.
   * - N2
     - 32 channels with CH_TIME_LIMIT 0 (or 24 with CH_COUNT_LIMIT 0) each
       hold a packet behind a one-message gap, and internal events are held
       back while their windows close. A probe that found the internal
       queue full waited as a request, expiries were picked ahead of it,
       and each expiry that found the held packet at ``E`` set its request
       again, so no probe was posted. 15 channels were never released and
       17 never closed.
     - high
     - An expiry is not picked while its channel has a probe request, so
       every probe request is posted once new traffic stops (Event order
       in "Sequence tracker rules"). The pipeline model's queue is three
       entries, so that a probe waits as a request in the model.
     - Tracker hazard cases ``release_probes_under_expiry_storm`` and
       ``release_probes_under_expiry_storm_count``; they failed 179 of 494
       and 117 of 376 checks before the fix and pass after it. No model
       has several channels, so the starvation itself is not model checked.
   * - N3
     - A RECEIVE counts as begun when the bridge commits to it, one cycle
       before its first byte goes to the bridge port. If TXE# rises in that
       cycle, an answer that becomes ready waits behind the whole frame.
     - low
     - Not changed. "Bridge byte protocol" in the interface specification
       states when a RECEIVE counts as begun.
     - None.

Review of the feed port and gap unit mends
------------------------------------------

The count of frames lost at the descriptor FIFO and the scan that runs ahead
of queued gap operations were reviewed from the specification and the RTL
diffs, apart from their authors, with three feed port cases written for the
review (``fifo_full_added_up``, ``fifo_full_link_loss`` and
``fifo_full_rx_reset``), which fill the descriptor FIFO with 530 frames.
The gap unit cases were read, not rerun. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 32

   * - ID
     - Failing case
     - Severity
     - Outcome in the design
     - Tests and runs
   * - N4
     - A receive reset while frames wait in the descriptor FIFO. The reset
       empties the FIFO and the count of frames lost at its entry, so up to
       512 frames and the lost count are counted nowhere, where "Reset of
       one clock domain" keeps the counts of the other domains.
     - medium
     - The descriptor FIFO takes no reset from the receive side, and the
       count is cleared only with the FIFO, so the waiting frames are still
       decided and the lost ones still counted.
     - Feed port case ``fifo_full_rx_reset`` counts all 530 frames.
   * - N5
     - A backlog of descriptors, or one overflow descriptor of many frames,
       gave the statistics unit an event in every cycle, up to 1,060 in a
       row, against a queue of 16 a feed, and the events beyond it were
       lost to global counter 4.
     - medium
     - The feed port waits on the statistics unit's ``st_ready``, so no
       descriptor is taken and no event made while the unit has no room
       ("Statistics events" under "Sizes and margins").
     - ``fifo_full_added_up`` counts all 530 frames in feed counter 0. Its
       check of the run length was written against the earlier rule and
       is replaced by a model of the unit's room.
   * - N6
     - A core reset cleared the statistics counters but not the count of
       frames lost at the FIFO entry, which then arrived after the reset.
     - low
     - The count is cleared with the descriptor FIFO, so a core reset
       clears it with the counters.
     - Read from the RTL. No case of its own.
   * - N7
     - The gap unit keeps a count of marked ranges for every channel, and
       the scan runs ahead of queued operations while a count is not zero.
       A count that drifts from the marks would stop operations behind an
       endless scan or leave a mark unsent.
     - low
     - No path that makes the count drift was found.
     - The gap unit bench compares a channel's count with the marks of its
       ranges at every write of the count, in every case.
   * - N8
     - A deferred first request sent by a run ahead of the scan covers the
       whole merged range, and can ask again for numbers whose fills still
       wait behind it.
     - low
     - "Gap ranges and requests" states both.
     - Gap unit case ``deferred_behind_fills`` and top-level case
       ``g5_deferred_requests``.
   * - N9
     - A CH_RETRY write that meets a read of the table is held for a cycle
       without comparing its channel with the next read, so a second write
       in the next cycle would meet the held one.
     - low
     - Not changed. Register writes come many cycles apart through the
       bridge's request handshake.
     - A simulation check in the gap unit reports a write in the cycle
       after a held one.
