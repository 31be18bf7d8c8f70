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
8    a held packet of the channel      drop, count *duplicate*
     starts at ``S``
9    a slot is free                    hold, count *held*, open the gap up to
                                       ``S``, fill ``S`` to ``S + C``, add
                                       ``C`` to ``held_msgs``, then apply the
                                       count check
10   otherwise                         drop, count *hold overflow*, announce
                                       ``S + C``, open the gap up to ``S + C``
===  ================================  ========================================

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
   counting *overlap*, announcing ``seq + cnt`` and opening the gap up to it;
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
as left by the last internal event. Note that a packet at ``S = E`` that
arrives while the held copy of the same packet waits for its release event is
forwarded by row 5, and the held copy is then freed as *held copy freed*. The
outputs are the same frames in the same order either way.

Window closure
--------------

The window closes by time in the first cycle in which
``tick - T0 > CH_TIME_LIMIT``, and by count as soon as a hold makes
``held_msgs > CH_COUNT_LIMIT``. At closure:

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
internal events (expiry, release, free of a held packet, re-arm). Internal
events are served oldest first. Two events of one channel always see each
other's result, at any spacing.
