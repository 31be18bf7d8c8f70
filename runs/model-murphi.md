# Murphi models of the tracker rules

The two models in `murphi/` check the decision rules in Sequence tracker
rules, and `make model` runs them with rumur 2025.02.02. Each checker is
generated with `--threads 2 --deadlock-detection off --pack-state off`,
compiled with `cc -O2 -mcx16` and stopped after 300 seconds. The section
Model checking of Sequence tracker rules describes what the models contain and
what they found. This record keeps the runs that decided something.

## Final runs

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| messages | 6,194,904 | 47,188,505 | 115 s | no error |
| pipeline | 5,256,850 | 20,550,820 | 113 s | no error |

These are the runs of `make model` with the pipeline model's queue of three
and the expiry held back behind a probe request, under Expiry behind a probe
request below. The runs with the expiry that waits for the release of the
packet at E gave 6,194,904 states in 121 s for messages and 5,156,791 states
in 117 s for pipeline, under Expiry with the head at E. Before
that change the same command gave 6,476,618 states in 124 s for messages
and 6,916,133 states in 170 s for pipeline, which are the figures of the
runs below.

The earlier pipeline figure is run 8 below, the model of three slots with
linked records, from `make model MURPHI_MODELS=pipeline` at commit 385ecfc.
Run 7, the two-slot model of the forwarding tracker of commit de7d94b,
explored 2,499,410 states in 46 s. The model
of the stalled tracker of commit 1060b9f passed with 2,329,197 states in
46 s, and failed with "pipeline decision differs from the atomic reference"
after 85,090 states when the stall left out W, and after 81,250 states
without the stall.

## Pipeline without the stall

The tracker now takes one event per cycle and forwards between its stages,
so the pipeline model was changed before the RTL. Its first version forwarded
the decision of C to every earlier stage in the cycle it was made, and
corrected the record search of each stage for the hold or drop that W writes
after the search. With every descriptor allowed in every cycle it did not end
within five minutes, and three cuts brought it under:

| Run | Configuration | States | Result |
|---|---|---|---|
| 1 | decision of C forwarded to every stage, any descriptor in any cycle, replicator takes on port 1 | over 6,400,000, 3,600,000 queued | no error, cut at 300 s |
| 2 | each packet sent at most twice (its A and B copies), the answer at most twice | over 9,290,000, 2,000,000 queued | no error, cut at 300 s |
| 3 | as 2, without port 1 takes | over 13,470,000 | no error, stopped at 181 s |
| 4 | as 3, without the answer | 1,604,247 | no error, 21 s |
| 5 | as 3, the answer once | 8,034,855 | no error, 121 s on three threads |
| 5a | run 5 without forwarding | 6,310 | decision differs from the reference |
| 5b | run 5 without the search correction | 11,857 | decision differs from the reference |
| 5c | run 5 with the expired bit read before W's write-back | 949,845 | decision differs from the reference |

Run 5 held, but the RTL written to it placed at 73 to 82 MHz on grade 8
(Tracker out of context), because the compares of an event, its row and the
selection of the new 64-bit state had to finish in the cycle before the next
event of the channel compared. The model was therefore changed again. Every
stage now takes only the state that W writes back, a packet in C decides on
W's state (the RTL reaches it by comparing the packet in K with every value
that the decision ahead can leave), and an internal event waits one cycle
behind an event of its channel, because it decides on compares that K made
on its own state:

| Run | Configuration | States | Result |
|---|---|---|---|
| 6 | forwarding from W, internal events spaced, environment of run 5 | 3,215,660 | no error, 49 s on three threads |
| 6a | run 6 without forwarding (`FORWARD_STATE` false) | 6,310 | decision differs from the reference |
| 6b | run 6 without the search correction (`PATCH_SEARCH` false) | 11,857 | decision differs from the reference |
| 6c | run 6 without the spacing (`SPACE_INTERNAL` false) | 886,405 | decision differs from the reference |

Run 6's RTL placed at 79 to 81 MHz. Comparing in K with the state that W
puts together was among its worst paths, so K now compares the packet with
the values W chooses from, and an internal event, which needs compares
between state fields, decides on the state that K loaded. It must then wait
while either of the two events taken before it carries its channel. The
model follows that:

| Run | Configuration | States | Result |
|---|---|---|---|
| 7 | as 6, internal events spaced by two and decided on K's loaded state | 2,499,410 | no error, 48 s on two threads |
| 7a | run 7 without forwarding | 6,310 | decision differs from the reference |
| 7b | run 7 without the search correction | 11,857 | decision differs from the reference |
| 7c | run 7 without the spacing | 999,013 | decision differs from the reference |

The counterexamples of runs 7a and 7b are those of 6a and 6b. Run 7c is a
probe two cycles behind the forward of packet 2 that moves E to 3 while 3 is
held, with the drop of a stale copy of 1 between them: decided on the state
that K loaded before the forward, the probe finds nothing to release.

The counterexamples of runs 6a to 6c are these:

- 6a: the A and B copies of packet 1 in consecutive cycles. The second copy
  reads E before the first one's write-back and is forwarded again. This is
  the old case murphi_3 and the testbench cases r1_ab_spacing_0 to 5.
- 6b: the A and B copies of packet 2 in consecutive cycles while E is 1. The
  search of the second copy runs before the first copy's record is written,
  so it is held a second time instead of dropped as a duplicate. It is the
  new scenario murphi_4 and the testbench cases r1_duplicate_0 to 5.
- 6c: a probe directly behind the forward of packet 2 that moves E to 3
  while 3 is held. Its compares were made before that forward, so it finds
  nothing to release and 3 stays held. The testbench cases
  r1_release_vs_live_0 to 5 and r1_hold_vs_release_0 to 12 put a probe and a
  packet of one channel next to each other. A copy of run 6's RTL without
  the spacing failed 90 of the 118 cases, and a copy of run 7's RTL that
  spaces by one event or not at all fails 92. The spacing decides only when an
  internal event is taken, which the top-level testbench cannot set to the
  cycle, so 6c has no scenario of its own.

Run 5c was the counterexample for the expired bit in the first version, an
expiry directly behind a forward that restarts the window. Internal events no
longer follow an event of their channel directly, so the hazard cannot arise.
The testbench cases r1_forward_before_expiry_35 to 50 keep the pair in
neighbouring cycles.

## Three slots and linked records

A review of the forwarding tracker asked for three slots, so that the record
one rank below a new record can be other than the head, and for a state RAM
that returns the old word when it is read in the cycle of its write. The
model already read the state at the start of the cycle, before W's
write-back, so the second point needed no change. Run 8 adds the third slot
and a fourth packet, and keeps the head and the next record in the loop state
and a successor link per record as the RTL does. W names the record one rank
below a new one from the ranks of its own cycle, the links are written a
cycle after W, and a drop of the head takes next as the head and the
successor of next, read in C, as next. The reference takes head and next from
the ranks, so the comparison of states checks the pointers, and an invariant
checks every written link. The same run follows the new event order:
descriptors go first, a descriptor taken while an internal event waits closes
the next cycle to descriptors, and a probe that finds the queue without room
waits as a request.

| Run | Configuration | States | Result |
|---|---|---|---|
| 8 | three slots, packets 1 to 3 on both feeds and 4 on feed A, one answer | 6,916,133 | no error, 180 s |
| 8' | as 8 with packet 3 on feed A only | 1,698,971 | no error, 41 s |
| 8a | run 8' without forwarding | 396 | state differs from the reference |
| 8b | run 8' without the search correction | 11,183 | decision differs from the reference |
| 8c | run 8' without the spacing | 54,261 | internal event reads a successor before its link is written |
| 8d | run 8' with the record below taken from the search of B (`PRED_FROM_SEARCH`) | 101,987 | new record linked after no record |
| 8e | run 8' without the link of the record below to the new one | 46,022 | successor links follow sequence order fails |

Runs 8a to 8e were made on the model of run 8' and stop within a second, so
they were not repeated on run 8's environment. Run 8d is the case of the
review: a record is added between the search of a packet and its hold, and
the record below that the search named is no longer the one below. The RTL
takes it from the ranks in W, which run 8 checks, and the tracker's hazard
cases `record_rank_below_d1` to `d4` pass. Run 8c shows that an internal event
one or two cycles behind a hold would read a successor link that is not yet
written, so the spacing also protects the links. Run 8e was made by deleting
one line of the model and shows that the invariant on the links can fail.

## Expiry with the head at E

With CH_TIME_LIMIT 0 the window that a closure restarts is expired again at
once, and an expiry taken before the release probe of the new head found
the lowest held packet at E. The old rule closed the window again with
E' = E, so the tracker counted a second closure and a second lost event of
amount 0 for every gap. Neither model failed, because a closure to E passed
"loss does not start at the next message" and no model counts closures.

Both models now check that a closure moves E forward ("window closure
loses nothing"), and the message model checks that a held packet at E has
its probe queued. An expiry that finds the head at E does nothing and is
posted again behind the release, and `WAIT_FOR_RELEASE` false gives back
the old rule:

| Run | Configuration | States | Result |
|---|---|---|---|
| messages, old rule | `WAIT_FOR_RELEASE` false, one thread | 691 | window closure loses nothing |
| pipeline, old rule | `WAIT_FOR_RELEASE` false, one thread | 783,238 | window closure loses nothing, 27 s |
| messages | new rule, `make model` | 6,194,904 | no error, 121 s |
| pipeline | new rule, `make model` | 5,156,791 | no error, 117 s |

In the message model feed A loses 1 and holds 2 and 3, which passes the
count threshold of 1 and queues an expiry. Feed B then forwards 1, and the
probe of 2 is queued behind that expiry, which closes at 2. In the pipeline
model packet 2 is held and time expires its window. The expiry is taken
while the forward of packet 1 is in the pipeline, and it is decided after
that forward has moved E onto 2 and queued the probe of 2, so it closes at
2 too. Both
models explore fewer states with the new rule, because the closures with
nothing lost and the probes they posted are gone.

## Expiry behind a probe request

The pipeline model had a queue of nine, which its one channel never filled,
so no probe ever waited as a request. An added invariant that the probe
request is never set held over all 5,156,791 states. With a queue of three
the same invariant fails after 28,618 states, so the request path is now
reached, and the queue stays at three.

An expiry that finds the head at E is posted again, and the RTL picks
expiries ahead of probes, so several channels in that state could keep a
probe request from ever being posted. The arbiter of the model, like the
RTL, now picks no expiry while the probe waits as a request
(`EXPIRY_AFTER_PROBE`), and the deadlock check accepts a window that waits
for its probe:

| Run | Configuration | States | Result |
|---|---|---|---|
| a | queue of three, expiry held back, deadlock check as before | 58,556 | an expired window has its expiry on the way |
| b | as a, the check accepts only a waiting request | 92,893 | an expired window has its expiry on the way |
| c | as a, the check accepts a waiting request or a queued probe | 5,256,850 | no error, 110 s |
| d | queue of three, `EXPIRY_AFTER_PROBE` false | 5,181,069 | no error, 103 s |

Run b fails in the cycle in which the probe is posted, because the expiry
is picked in the cycle after. Run d passes because the starvation needs
several channels, and the model has one, so it is checked by neither model.

## What each model leaves out

The message model decides events atomically, so it says nothing about the
pipeline. Its channel 0 carries three messages and End of Session, answers
start at the first message of a requested range and hold one or two messages,
and only one answer is in flight. Channel 1 is reduced to a competitor for the
two hold slots and has no rules of its own. Only the primary feed of channel
0 fails and rejoins, because row 3 is the only rule that reads the feed state.
Time thresholds are a nondeterministic expiry, so no deadline arithmetic is
checked. Statistics, gap-bank capacity and the request builder are not
modelled.

The pipeline model has one channel with three slots and the packets (1, 1),
(2, 1), (3, 1), (4, 1) and an answer (1, 2). Packets 1 to 3 are sent at
most twice, packet 4 and the answer once, and the replicator frees slots but
never takes one on its own port. It has no heartbeat, End of Session, session change or re-arm, and
no gap operations or statistics. The ranks of the hold records are modelled
as in the RTL, and so are the forwarding from W, the corrections of the
record search, the spacing of internal events, the internal queue with its
room check, the expired bit and the slot pool, which offers port 0 the lowest
free slot from the cycle after a take. The model decides a packet in C on the
exact state after the decision ahead; that the RTL's selection among the
compares of K gives the same result is checked by the tracker testbench, not
by the model. Each request bit of the model stands for the one of its
channel, and with one channel the pick among channels is not checked.

## Cutting the message model down

The first complete message model had both channels with their own streams,
every feed able to reorder, and answers of any length from any message ever
requested. It passed 28 million states after 595 seconds without an error and
still had 12 million in its queue. These cuts brought it under five minutes:

| Change | Reason it is safe |
|---|---|
| Each feed sends in order and may lose any packet | A and B skew and the answers still reorder the tracker's input |
| Delivered and lost messages are not kept as sets | The subscribers' next message only moves forward, and every delivery and loss must start at it |
| Channel 1 only takes and gives up a slot | The channels share nothing but slots |
| One answer in flight, from the first message of a range | The server answers requests, which start at range ends |
| Only the primary feed fails | Row 3 is the only rule that reads the feed state |
| Liveness property replaced by invariants | rumur's liveness proof had 13 million constraints left after five minutes |

## Counterexamples

Two rules of Sequence tracker rules fail in the message model. Both came up while
the model was written, so it was written with the new rules, and the
constants `DEFER_COUNT_CLOSURE` and `REOPEN_STRADDLE` in `murphi/messages.m`
give back the old ones. The runs below set them to false and show both
failures.

With both constants false and three messages, rumur stopped after 80,703
states in 1 s on the invariant "gaps are requested". Feed A lost 1 to 3 and
sent a heartbeat at 4, an answer (2, 2) was held and passed the count
threshold, the closure moved E to 2, and feed B's copy of 2 then moved E to 3.
The held answer straddled E and was dropped, but opening the gap up to 4
requested nothing because R was already 4. Message 3 was in no range.

With `REOPEN_STRADDLE` true, `DEFER_COUNT_CLOSURE` false and four messages,
rumur stopped after 3,523 states in 0 s with "window closure moves E
backward". Feed A held 2, feed B forwarded 1 and then 2 ahead of the release
probe, and feed A held 4. That hold passed the count threshold of 1, and the
closure took the lowest held sequence number, 2, while E was 3.

The pipeline model at first found nothing even with the stall switched off,
because it took stage B's snapshot after stage C's write-back, which is a
forwarding path that the RTL does not have. With the snapshot taken before
the write-back, the run without the stall failed after 3,250 states, and the
run with the stall failed after 9,266 states on the expired bit: the decision
wrote back the bit that stage B had read and lost a deadline that passed in
between. With the expired bit read at the decision and only cleared by it,
the model passed. With `STALL_SAME_CHANNEL` false it still fails at once with
"pipeline decision differs from the atomic reference", on the A and B copies
of packet 1 in consecutive cycles.

| Run | Configuration | States | Result |
|---|---|---|---|
| messages, first complete | both channels full, free reordering | over 28,000,000 | no error, cut at 595 s |
| messages, old rules | first cut-down model, three messages | 80,703 | gaps are requested fails |
| messages, old count closure | first cut-down model, four messages | 3,523 | E moves backward |
| messages, old rules | final model, three messages | 735,782 | gaps are requested fails |
| messages, old count closure | final model, four messages | 2,813 | E moves backward |
| pipeline, snapshot after write-back | three stages, stall off | 110,295 | passes, which was wrong |
| pipeline, expired bit written back | three stages, stall on | 9,266 | state differs from reference |
| pipeline, final rules | three stages, stall on | 204,997 | no error, 7 s |
| pipeline, no stall | final model, four stages | 16,250 | decision differs from reference |

The final message model differs from the first cut-down one in that answers
start at a range start and only the primary feed fails. On it the old rules
fail later and through a longer trace (a session change and re-arm come first),
but on the same invariant. The pipeline model was first written for three
stages and then given the compare stage M when the RTL got it for timing, and
the stall now covers both M and C.

Each counterexample is a scenario in `tests/cases/murphi_1.json` to
`murphi_3.json`, and the tracker development testbench runs the first two
event sequences directly (cases `murphi_count_closure` and
`murphi_straddle`).

## Not checked

The four-message configuration of the message model with the final rules was
not run to completion, because it does not end within five minutes. The
scenario files have not yet been run through the top-level testbench, since
the generator does not read their shape yet.
