Sequence tracker rules
======================

The tracker owns the state of every channel and decides every packet. The
Python model, the Murphi models and the RTL follow the rules on this page, in
this order, and nothing else.

Channel state
-------------

=============  =============================================================
Field          Meaning
=============  =============================================================
``E``          expected number, the first message not yet delivered
``R``          requested-up-to mark, the end of the highest range opened
               or held so far, never below ``E``
``announced``  highest number announced by a heartbeat, End of Session or
               dropped packet beyond ``E``, or zero
``window``     open or closed, with its start ``T0`` in ticks
``held_msgs``  messages held in slots of the channel
held packets   up to 48 records (slot, ``seq``, ``cnt``) shared by all
               channels
=============  =============================================================

A packet covers messages ``S`` to ``S + C - 1``, where ``S`` is its sequence
number and ``C`` its count. End of Session is a packet whose count field
equals the channel's end value, and it is decided with ``C = 0``.

Packet events
-------------

A packet from feed A, feed B or an answer is decided by the first row that
applies. An answer is decided exactly as a feed packet.

===  ================================  ========================================
Row  Condition                         Action
===  ================================  ========================================
1    session differs                   drop, count *session mismatch*, set the
                                       channel's SESSION_FLAGS bit
2    ``C = 0`` and ``S < E``           drop, count *heartbeat* (or *End of
                                       Session*)
3    ``C = 0`` and ``S = E``           forward if it came from the channel's
                                       primary feed (CH_CTRL bit 1), or from
                                       the other feed while the primary feed
                                       is down, else drop; count *heartbeat*
                                       or *End of Session* either way; ``E``
                                       is unchanged
4    ``C = 0`` and ``S > E``           drop, count *heartbeat* or *End of
                                       Session*, announce ``S``, open the gap
                                       up to ``S``
5    ``S = E``                         forward, count *forwarded*, advance
                                       ``E`` to ``S + C``
6    ``S + C <= E``                    drop, count *stale*
7    ``S < E``                         drop, count *overlap*, announce
                                       ``S + C``, open the gap up to ``S + C``
8    ``S - E < 2^32`` and a held       drop, count *duplicate*
     packet of the channel starts at
     ``S``
9    ``S - E < 2^32`` and the pool     hold, count *held*, open the gap up to
     offers a slot                     ``S``, fill ``S`` to ``S + C``, add
                                       ``C`` to ``held_msgs``, then apply the
                                       count check
10   otherwise                         drop, count *hold overflow*, announce
                                       ``S + C``, open the gap up to ``S + C``
===  ================================  ========================================

A packet 2^32 or more messages above ``E`` is never held, so row 10 drops it
as a hold overflow even when a slot is free. This is a bound of the design,
not a change of the 64-bit sequence rule, because ``S`` is still compared
with ``E`` in 64 bits. It lets the hold records keep only the low 34 bits of
``seq``. Every held packet of a channel then lies less than 2^32 above ``E``,
and a held packet that ``E`` has passed only waits for its probe. At most 48
such packets each wait behind at most 16 queued events, and ``E`` moves by at
most 65,535 per advance, so they stay within 2^27 below ``E``. Rows 8 and 9
therefore compare ``S`` only with records less than 2^33 away, which 34-bit
serial-number arithmetic decides exactly. The condition ``S - E < 2^32`` of
row 8 changes nothing in 64 bits, because no held packet starts that far
above ``E``. It must still be tested before the records are, because a record
can match the low 34 bits of a packet far above ``E`` (a record at 5 and a
packet at 5 + 2^34 with ``E`` = 1 is a hold overflow, not a duplicate).

Every dropped packet frees its feed buffer frame at once. The counters are the
channel counters of the internal formats. An answer that is forwarded or held
also counts *answer used*.

Opening the gap up to ``X`` means: if ``X > R``, open the range
``max(E, R)`` to ``X`` in the gap banks and set ``R = X``. If the window is
closed, it opens with ``T0`` set to the current tick. Filling ``S`` to
``S + C`` cuts that part out of the channel's ranges and sets
``R = max(R, S + C)``. Announcing ``X`` sets ``announced = max(announced, X)``.

Advancing
---------

When ``E`` advances (row 5, a release or a window closure), the tracker does
the following, in order, before the channel's next event is decided:

1. fill the ranges from the old ``E`` to the new ``E``, and set
   ``R = max(R, E)``;
2. free every held packet of the channel with ``seq + cnt <= E``, counting
   *held copy freed*;
3. drop every held packet of the channel with ``seq < E < seq + cnt``,
   counting *overlap* and announcing ``seq + cnt``, and open the range ``E``
   to ``seq + cnt`` in the gap banks (``R`` is already at or above
   ``seq + cnt``, so opening the gap up to it would request nothing);
4. if a held packet starts at ``E``, release it: forward it from its slot,
   count *released* and *forwarded*, subtract its count from ``held_msgs``,
   and advance again;
5. otherwise, if no packet is held and ``announced <= E``, close the window,
   close all ranges of the channel and clear ``announced``; if the window stays
   open, restart it with ``T0`` set to the current tick.

Freed and dropped held packets also leave ``held_msgs``. In the RTL each
release and each free of a held packet is an internal event of its own, so
packet events of other channels, and of the same channel, may be decided
between them. A packet of the same channel decided in between sees the state
as left by the last internal event. Step 5 is then applied by every event that
advances ``E`` and by every free that leaves the channel with no held packet,
and ``T0`` restarts only when ``E`` advances. Note that a packet at ``S = E`` that
arrives while the held copy of the same packet waits for its release event is
forwarded by row 5, and the held copy is then freed as *held copy freed*. The
outputs are the same frames in the same order either way.

Window closure
--------------

The window closes at an expiry event. While the window is open, the
deadline compare posts one in the first cycle in which
``tick - T0 > CH_TIME_LIMIT``, and a hold that makes
``held_msgs > CH_COUNT_LIMIT`` posts one as well. A closed window has no
deadline, so ``T0`` left over from the last window never posts an expiry.
A CH_TIME_LIMIT write moves the deadline of an open window but not its
``T0``. The tracker keeps ``T0`` of every window beside its deadline. Five
cycles after it takes the write it reads ``T0`` and the new limit, and two
cycles later it writes the recomputed deadline. From that cycle on the
compare uses the new limit, and a window with ``tick - T0`` already above it
is expired in that cycle. The wait is needed because stage B reads the limit
four cycles before W writes a restart's deadline, so every restart decided on
the old limit must be written first. A restart or closure of the channel in
W from the cycle of the read on has used the new limit, and the
recomputation then gives way to it. A raised limit also clears an expired
bit that the old limit set, so an expiry decided after the recomputation does
nothing.

The expiry is decided against the state at that moment. If the window is
closed, it does nothing. Otherwise the window closes by count if
``held_msgs > CH_COUNT_LIMIT``, by time if the deadline has passed since the
last restart of ``T0``, and otherwise the event does nothing. When
the lowest held packet of the channel is below ``E`` (its free is still
waiting), the expiry frees or drops that packet as in Advancing, is posted
again, and counts nothing lost. At closure:

1. ``E'`` is the lowest held ``seq`` of the channel, or ``announced`` if
   nothing is held;
2. count *lost* with the amount ``E' - E`` (saturated at 65,535), and count
   *window closed by time* or *by count*;
3. set ``E = E'``, and clear ``announced`` if it is not above ``E'``;
4. advance as above, which cuts the lost part out of the ranges and keeps the
   ranges of later gaps requested.

A gap that only a heartbeat, End of Session, an overlap or a hold overflow
revealed has nothing held behind it, so its window closes only by time, and
``E`` then moves to the announced number. Its requests stop when its range is
closed.

Re-arm
------

Writing CH_REARM re-arms the channel through an internal event: every held
packet of the channel is discarded (counted *held copy freed*), all ranges
are closed, ``E`` and ``R`` take the staged value, ``announced`` is cleared
and the window closes. The host writes the new session into CH_SESSION_0 to
CH_SESSION_2 before it re-arms.

Event order
-----------

The tracker takes one event per core cycle. Feed descriptors go ahead of
internal events (expiry, release, free of a held packet, re-arm). While an
internal event waits, or while the statistics queue holds more than 17
entries, a descriptor taken in one cycle closes the next cycle to
descriptors, which then goes to an internal event. A descriptor therefore
waits at most one cycle in the tracker, and internal events get at least
every other cycle. While the statistics queue holds more than 17 entries,
internal events are not taken at all.

Internal events are served oldest first, and one waits while either of the
two events taken before it carries its channel (see Pipeline). Two events of
one channel always see each other's result, at any spacing.

At most one event enters the internal queue of 16 per cycle, and only while
it held 13 events or fewer in the cycle before, so the queue never fills.
W posts the probe or the next re-arm step of its decision directly when
there is room. Otherwise the post is kept as a request bit of its channel,
and it waits beside the expiry and re-arm requests:

===========  =================================  ===========================
Request      Set by                             Posted
===========  =================================  ===========================
re-arm       a CH_REARM write, or a re-arm      first
             step that finds no room
expiry       the deadline compare or a hold     second, at most one queued
             over the count threshold, while    per channel
             the window is open
probe        a probe that finds no room         last, and not while one
                                                that a request posted for
                                                the channel is queued
===========  =================================  ===========================

A request is posted in a cycle in which W posts nothing. Posting clears the
request even when W sets it again in that cycle, because the posted event is
taken after W's write and sees its result. A probe request waits while a
probe that an earlier request of its channel posted is queued, for the same
reason.

Pipeline
--------

The tracker has six stages and takes one event in every cycle. Stage A
selects the event, B reads the channel's state and searches the hold records,
M combines the search, K compares and counts the records below ``S``, C
decides, and W puts the new state together and writes it, the records and the
window back. Every stage moves in every cycle, so a descriptor is decided
exactly five cycles after A takes it and dispatched in the sixth.

C registers its decision as selects (which value E, R, the announced number,
the head and the next record take, and whether a record is held or dropped)
together with the values they choose from. W combines them into the new
state in its own cycle.

Every stage register loads at the clock edge that ends its cycle, and W
writes the state RAM, the hold records and the window bit at the edge that
ends its own cycle. B reads the state RAM, which is distributed RAM,
asynchronously, so in the cycle in which W writes a channel B still reads
the old word. Take an event X and a later event Y of the same channel that A
takes d cycles after X. Y sees the result of X at every spacing as follows:

===  ==================  ====================================================
d    Stages              What gives Y the result of X
===  ==================  ====================================================
1    X in C, Y in K      K compares Y with every value that X's decision can
                         leave (below). In the next cycle, with X in W, C
                         selects those compares with X's selects and takes
                         the state that W puts together (``c_patch``).
2    X in W, Y in K      K compares Y with the values that W chooses from
                         and selects the compares as W selects. C's state
                         register loads W's state (``k_patch``).
3    X in W, Y in M      K's state register loads W's state instead of M's
                         (``m_patch``).
4    X in W, Y in B      B reads the old word, and M's state register loads
                         W's state instead of it (``b_fwd_w``).
5+   X written           B reads the word that W wrote.
===  ==================  ====================================================

For a packet in K at d = 1, the decision of X can leave E, R and the
announced number only at the old value or at one of the values that C holds
(its ``S``, its end, the head and its end, the announced number and the staged
E). K compares the packet's ``S`` and end with all eight values, and with
three counts of held messages for the count threshold. In the next cycle, C
takes the compares that the selects now in W name. The old values in turn are
those that W puts together in the cycle of K, so K compares with every value
that W chooses from and selects the compares as W selects. The decision of a
packet therefore never waits for a 64-bit compare of the decision before it,
and two packets of one channel can be decided in consecutive cycles.

An internal event needs compares between state fields (the head against E,
the announced number against E and R), which K makes on its own state
register, without the forwarding of rows 1 and 2. An internal event
therefore waits in the queue while either of the two events that A took in
the two cycles before carries its channel, and a descriptor or nothing enters
instead. An internal event thus follows an event of its channel by three
cycles at least, and the same holds for a probe of a queued free that a hold
overtakes (a probe taken three cycles behind the hold of 12 finds 12 held,
frees 8 and posts the next probe).

The hold records are not forwarded. B searches the records as they stand at
the start of its cycle, and W adds or removes at most one record at the end
of its cycle, so the searches of the events at d = 1 to 4 behind it miss that
change. Each stage compares its ``S`` with the ``seq`` of the event in C and
with that event's head. When W then holds or drops for the same channel,
the stage sets or clears its duplicate flag and moves its count of lower
records by one. This covers B at d = 4 (B searches in the cycle in which W
writes the record), M at d = 3, K at d = 2 and C at d = 1, so the B copy of
a held packet is never held a second time.

The loop state keeps the lowest held packet (head) and the next one. When an
internal event drops the head, the next one becomes the head and the one after
it becomes next. W keeps a successor for every record: a new record takes the
successor of the record one rank below it, or the old head if it is the new
head, and that record then points to the new one. W finds the record one
rank below from the ranks as they stand in its own cycle, which W alone
writes, and not from the search of B. Records 10, 15 and 40 and then packets
20 and 30 in consecutive cycles thus link 30 after 20. These links are
written a cycle after W. Only internal events drop records and read the
successors, and they follow an event of their channel by three cycles at
least, so every link of the channel is written when C reads it.

The expired bit sits beside the loop. K reads it for C, and W only clears
it. Only internal events read it, and W never carries the channel of an
internal event in K or C, so no clear of W falls between.

The gap operation of an event is worked out in W from C's row and compares,
so it reaches the gap banks a cycle after the dispatch of the same event.

Memories
--------

The loop state stays in distributed RAM, because B reads it in the cycle in
which W may write it (see Pipeline). The other tables that are read at one
address per cycle are block RAM with a registered read wherever the address
is known a cycle before its value is needed.

===========================  ============  ===========  =========================
Table                        Words x bits  Memory       Read
===========================  ============  ===========  =========================
loop state                   32 x 377      LUT RAM      in B, at B's channel
CH_TIME_LIMIT,               4 x 32 x 32   4 DP16KD     at A's channel, for B
CH_COUNT_LIMIT and the
staged E halves
host copies of the limits    3 x 32 x 32   1 DP16KD     at a register read
and the CH_EXPECT_HI
latches
state mirror (E, R > E,      32 x 72       2 DP16KD     at a register read
window, held packets)
record payload (``seq``,     48 x 144      4 DP16KD     in K, at the next record
end, ``cnt``)                                           that K loaded
record frame fields          48 x 27       1 DP16KD     in M, at the head that K
(length, arrival time)                                  will load
window start ``T0`` and a    2 x 32 x 32   LUT RAM      five cycles after a
copy of CH_TIME_LIMIT                                   CH_TIME_LIMIT write
statistics queue             2 x 16 x 27   LUT RAM      at the head of the queue
internal queue               16 x 7        LUT RAM      at the head of the queue
===========================  ============  ===========  =========================

A block RAM read in the cycle of a write to the same word returns an
undefined word, and the tracker never uses such a word:

* A register write in the cycle in which the thresholds of its channel are
  read for B is taken from the bus in M. Every event therefore sees the
  writes made before its cycle in B, as a read in B would.
* Only internal events use the record payload and the frame fields, and an
  internal event follows an event of its channel by three cycles or more
  (Event order). While the payload is read in K, W carries another channel,
  whose hold can only write a slot that the channel of the read does not
  hold. The frame fields are read in M, where W can carry a hold of the same
  channel three cycles ahead that writes the new head. C then takes the
  fields of that hold instead.
* W writes the mirror of its channel in most cycles, and a register read that
  meets that write answers with the written word.

The testbench keeps a LUT RAM copy of each of these tables and checks every
read that a decision or an answer uses against it.

The window start and the copy of the time limit stay in LUT RAM. The
recomputed deadline reads both five cycles after a CH_TIME_LIMIT write and
adds them in the same cycle, and it must see every restart written up to the
cycle before. A registered read would need a bypass of the last two restarts
in front of the adder, which costs about as much as the LUT RAM it would
replace.

The tables are cleared one word per cycle while the core is in reset, which
takes 128 cycles for the host block. The core reset lasts at least 320 core
cycles (64 cycles of the 25 MHz oscillator).

Register reads
~~~~~~~~~~~~~~

The tracker answers your read of CH_TIME_LIMIT, CH_COUNT_LIMIT,
CH_EXPECT_LO, CH_EXPECT_HI, CH_REARM or CH_STATE three cycles after it takes
the read, well within the eight cycles that "Register bus" in "Internal
formats" allows. A
read of CH_EXPECT_LO or CH_STATE returns the state as W has written it up to
the end of the cycle in which the tracker takes the read. A read of
CH_EXPECT_LO latches the high half of the same value for CH_EXPECT_HI in the
cycle before the answer. The bus waits for the answer before its next access,
so that latch write never meets a register write.

Neither the loop state nor the mirror has a reset. After a core reset W writes
the reset state of one channel per cycle for 32 cycles, and until it has
written a channel, the mirror of that channel still holds its state from
before the reset. A read taken in those 32 cycles is therefore answered with
the reset state (CH_EXPECT_LO 1, CH_STATE 0) of whatever channel it names.
No event is taken before the last channel is written, so that is the state of
every channel. A read taken in the cycle after the 32 meets the write of
channel 31 and answers with the written word, as any read that meets a write
of W does.

Model checking
--------------

The rules on this page are checked in two Murphi models before the RTL
follows them. ``make model`` builds both with rumur and runs each for at most
300 seconds, and a model passes only when rumur reports no error within that
time. The run record of the models lists the states explored and the run
times.

The message model (``murphi/messages.m``) decides one event at a time, in
every order that the feeds, the retransmission server, the replicator and time
allow. Channel 0 carries messages 1 to 3 as packets of one message on feeds A
and B, each feed in order with any packet lost, and then End of Session.
Channel 1 only takes a hold slot and gives it up, so that the two slots are
shared. The server answers from the first message of a requested range with
one or two messages, at most one answer in flight, and an answer may arrive
after its window has closed. The primary feed of channel 0 can fail and
rejoin, the exchange can start a new session after End of Session, and the
host then writes the session and re-arms. The count threshold of channel 0 is
1, and the time threshold is a nondeterministic expiry that can only fire
while the window is open.

The pipeline model (``murphi/pipeline.m``) steps the tracker pipeline one
clock at a time for one channel with three slots, with the six stages, the
forwarding and the search corrections described under Pipeline. B reads the
state as it stood at the start of the cycle, so a read in the cycle of W's
write returns the old word. The model keeps the head and the next record in
the loop state and the successor links beside it, writes the links a cycle
after W from the ranks as W sees them, and drops a head as the RTL does. In
every cycle the model may present a descriptor (packet 1, 2, 3 or 4 with one
message, or an answer covering 1 and 2), let the time threshold pass or free
a slot in the replicator. Descriptors go first as Event order describes, and
a probe that finds the queue without room waits as a request. Every event is
decided twice, once in stage C from the forwarded state, the corrected search
and the linked head, and once atomically on a reference copy that takes the
head and next record from the ranks, and the two decisions and the states
after them must be equal.

===================  =========================================================
Check                Meaning
===================  =========================================================
slot ownership       a held record owns its slot, no slot in use is left
                     without a record or a dispatch, no dispatch names a free
                     slot, and no slot gets two dispatches
data                 a forwarded packet starts exactly at the next message the
                     subscribers expect, and a counted loss starts there and
                     moves forward, so no message is delivered or lost twice
order                the next message the subscribers expect equals ``E``
requests             every message from ``E`` to ``R`` is held or lies in an
                     open range
closed window        ``R = E``, nothing held and no open range
deadlock             an expired window has its expiry queued, and an open
                     window holds a packet or has an announced number above
                     ``E``
pipeline             same decision and state as the atomic reference, no slot
                     allocated or released twice, ranks in sequence order
links                every successor link of a record names the record one
                     rank above, and no internal event reads a link before it
                     is written
===================  =========================================================

Deadlock is checked by invariants because rumur's liveness proof did not end
within five minutes on the message model. The invariants are enough: every
open window gets an expiry, every closure moves ``E`` to the lowest held
``seq`` or to the announced number, both above ``E``, and every release moves
``E`` forward, so ``E`` rises until the window closes.

Findings
~~~~~~~~

+----------------------------------------+----------------------------------------+
| Counterexample                         | Change                                 |
+========================================+========================================+
| Feed A holds 2, feed B forwards 1 and  | The count threshold now closes the     |
| then 2, so the held copy of 2 waits    | window through an expiry event, and an |
| for its free. Feed A holds 4, which    | expiry that finds the lowest held      |
| passes the count threshold of 1. The   | packet below E frees it first (Window  |
| closure at that hold takes the lowest  | closure). Test case murphi_1.          |
| held seq, 2, and moves E back from 3   |                                        |
| (message model).                       |                                        |
+----------------------------------------+----------------------------------------+
| A held answer (2, count 2) straddles E | Step 3 of Advancing opens the range E  |
| = 3 after feed B delivers 2. It is     | to seq + cnt itself. Test case         |
| dropped as an overlap, but opening the | murphi_2.                              |
| gap up to 4 requests nothing because R |                                        |
| is already 4, so message 3 is never    |                                        |
| requested (message model).             |                                        |
+----------------------------------------+----------------------------------------+
| The A and B copies of packet 1 in      | Every stage takes the state that W     |
| consecutive cycles. The second copy    | writes back as it loads, and a packet  |
| reads E before the first one's write-  | in C takes the compares that the       |
| back and is forwarded again (pipeline  | decision in W selects. Test cases      |
| model without forwarding).             | murphi_3 and r1_ab_spacing_0 to 5.     |
+----------------------------------------+----------------------------------------+
| The deadline compare sets a channel's  | The bit sits beside the loop. Stage C  |
| expired bit while that channel is      | reads it when it decides and stage W   |
| between read and write-back. Writing   | only clears it (restart or closure).   |
| back the bit as read loses the expiry  | The clear wins over the compare in the |
| (pipeline model).                      | cycles of C and W.                     |
+----------------------------------------+----------------------------------------+
| A probe two cycles behind the forward  | An internal event waits while either   |
| of packet 2 that moves E to 3 while 3  | of the two events ahead carries its    |
| is held. Deciding on the state that K  | channel. 92 of the 118 testbench cases |
| loaded before that forward, it finds   | fail without it.                       |
| nothing to release, and 3 stays held   |                                        |
| (pipeline model without the spacing).  |                                        |
+----------------------------------------+----------------------------------------+
| The A and B copies of packet 2, held   | Every stage applies to its search the  |
| while E is 1, in consecutive cycles.   | hold or drop that W writes after the   |
| The search of the second copy runs     | search. Test cases r1_duplicate_0 to 5 |
| before the first copy's record is      | and murphi_4.                          |
| written, and the copy is held a second |                                        |
| time (pipeline model without the       |                                        |
| correction).                           |                                        |
+----------------------------------------+----------------------------------------+

Decisions
~~~~~~~~~

The RTL splits Advancing into internal events, and the models follow it.
Every event that advances ``E`` while the channel holds a packet posts a
probe (an internal event of kind release). A probe looks at the lowest held
packet of the channel and frees, drops or releases exactly that one, and posts
the next probe while packets remain. A probe that finds nothing to do does
nothing. A re-arm discards one held packet per event and posts itself again,
and changes the state only when nothing is held.

The slot of a hold is taken from the pool in the cycle of the decision. The
pool offers the tracker every free slot, except that in the cycle after a hold
it can show none while a slot is still on its way to the tracker's port. A
post that finds the internal queue without room waits as a request of its
channel (Event order), so no post is lost and descriptors are never held
back for the queue.

The trace of decisions has one line for every packet event and for every
internal event that changed something. A free or drop of a held packet is
traced as kind release with the held packet's ``seq`` and ``cnt``, and its
``seq`` below ``E`` tells it from a release. A closure is traced as kind
expiry with ``seq`` set to the new ``E`` and ``cnt`` 0, and a re-arm as kind
re-arm with the new ``E``. The discards of a re-arm are not traced.

Each model leaves out what the other covers. The message model has no
pipeline, no statistics and no gap-bank capacity, and its streams are three
messages long. The pipeline model has one channel, no heartbeat, End of
Session, session or re-arm, and no gap operations or statistics. Packets 1
to 3 come on both feeds and packet 4 on feed A only, the server answers
once, and the replicator never takes a slot on its own allocation port, so
that the run ends within five minutes. The A and B copies of a packet that
fills the third slot are therefore not checked.
A re-arm is the only event that drops a held packet above ``E``, so the
correction of a search for such a drop is checked by neither model, only by
the testbench cases r1_rearm_discard_0 to 16.
