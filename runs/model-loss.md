# Loss statistics of the named scenarios

These figures come from the reference model alone. Each scenario was expanded by the generator and fed to the event-order
simulator in `model/sim.py`, which hands the tracker model every descriptor in
arrival order, 20 core cycles after its last byte on the feed. Internal events
(releases, frees and expiries) are served one per cycle behind descriptors,
and an expiry is raised in the first cycle past its deadline. The retransmission
server is emulated as the testbench has it: after the case's server delay it
sends, on the feed that carried the request, every stored packet that overlaps
the requested range, and it never answers a silent channel. The model then
replayed the simulator's own trace, and that replay found no rule violation in
any scenario.

You can make the table again with this command, which writes its cases under
`build/model/cases/`:

```
python3 -m model.scenarios --table build/model/loss-table.md
```

It prints one progress line per scenario, for example:

```
scenarios: loss_answer: 259 feed frames, 138 packets (624 messages) forwarded, 8 messages lost
scenarios: r7_thresholds: 84 feed frames, 42 packets (654 messages) forwarded, 91 messages lost
```

## Results

Counts are summed over all channels of a scenario. Lost messages are the
amount of the *lost* counter, and requests include those that a closure in the
same cycles makes optional for the checker.

| Scenario | Feed frames | Msgs fwd | Packets fwd | Lost msgs | Held | Overflow | Closed by time | Closed by count | Dup | Overlap | Session | Requests | Answers used |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| basic_ab | 235 | 618 | 109 | 0 | 3 | 0 | 0 | 0 | 3 | 0 | 0 | 3 | 3 |
| drift | 231 | 729 | 118 | 0 | 2 | 0 | 0 | 0 | 1 | 0 | 0 | 2 | 1 |
| feed_loss | 135 | 532 | 120 | 0 | 6 | 0 | 0 | 0 | 4 | 0 | 0 | 3 | 3 |
| loss_answer | 259 | 624 | 138 | 8 | 11 | 0 | 2 | 0 | 10 | 0 | 0 | 14 | 6 |
| murphi_1 | 5 | 3 | 3 | 1 | 2 | 0 | 1 | 0 | 1 | 0 | 0 | 4 | 0 |
| murphi_2 | 3 | 2 | 1 | 1 | 1 | 0 | 0 | 1 | 1 | 0 | 0 | 1 | 1 |
| murphi_3 | 4 | 2 | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| r1_spacing | 220 | 257 | 119 | 14 | 16 | 0 | 7 | 0 | 16 | 0 | 0 | 16 | 9 |
| r2_release_burst | 162 | 663 | 82 | 0 | 43 | 0 | 0 | 0 | 43 | 0 | 0 | 1 | 1 |
| r3_session | 180 | 310 | 87 | 10 | 3 | 0 | 2 | 0 | 3 | 0 | 2 | 8 | 1 |
| r5_all_windows | 384 | 413 | 208 | 40 | 32 | 0 | 16 | 0 | 32 | 0 | 0 | 144 | 16 |
| r6_bridge_reset | 242 | 435 | 100 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| r7_thresholds | 84 | 654 | 42 | 91 | 6 | 0 | 3 | 3 | 0 | 0 | 0 | 6 | 0 |
| r8_answer_span | 12 | 37 | 6 | 3 | 4 | 0 | 1 | 0 | 4 | 2 | 0 | 3 | 2 |

The merge scenarios (basic_ab, drift, feed_loss) lose nothing. Each loss on
one feed is covered by the other, and packets lost on both feeds are answered
before their windows close. In loss_answer, only the silent channel 9 loses
messages (8 in two closures by time). In r1_spacing, channels 1 to 16 each
lose one packet on both feeds, with time thresholds of 600 to 645 cycles in
steps of 3 around the answer's arrival. The first seven close before the
answer arrives and lose 2 messages each, and the other nine are filled by it.
In r5_all_windows every channel loses its sixth packet on both feeds and holds
the seventh, so all 32 windows are open at once with 32 slots in use, and the
16 silent channels close by time while the 16 answered ones are filled. The 91
messages of r7_thresholds are three closures by count on channel 0 (threshold
2) and three closures by time on channel 1 (threshold 20 cycles), on silent
channels.

In r8_answer_span, channel 7's answer spans both held packets and nothing is
lost. Channel 8's answer ends inside a held packet, which is dropped as an
overlap, and its 3 undelivered messages are requested again. The server's only
packet that covers them is the same straddling one, which is dropped as an
overlap once more, so the 3 messages are lost when the window closes.

The three counterexample cases are short, and two of them ask for spacings
that one feed cannot carry. In murphi_1, feed B's copies of messages 1 and 2
are 8 ns apart on the same feed, so the generator moves the second one and
everything after it back by one frame time. The held copy of message 2 is then
released before feed B's copy arrives, the free that the counterexample needs
never waits, and message 3 is lost by time. In murphi_2 the count threshold
posts an expiry, and the simulator decides feed B's copy of message 2 before
that expiry, so the copy is a duplicate of the held answer and the straddling
drop of the counterexample is not reached. The unit tests and r8_answer_span
cover that path. In murphi_3 the second packet on each feed moves back in the
same way, and both copies of each packet meet in consecutive cycles and one of
each is stale.

## Limits of these figures

The simulator has no back-pressure, so a descriptor never waits behind the
other feed for more than a cycle, and the hold slots never run short while a
copy is still in flight. Lag drops and slot drops are zero by construction.
The answer frames enter the feed at their own time and do not wait for the
feed's planned frames, as they can in the testbench. The RTL will therefore
decide near-coincident events (a closure against an answer in r1_spacing, in
particular) at other cycles, and its loss counts can differ from these while
still matching the model on its own trace. None of these figures has been
compared with an RTL run.

## Checker against one RTL run

All 14 cases were also run once through the top-level testbench
(`tb/run_case.py --jobs 2`) on a copy of the working tree, with the RTL as it
stood at that time, and `model/check.py` compared each run with the model on
the RTL's own trace. Thirteen cases passed every check (632 checks each, 630
for murphi_2, which forwards no live frame). r2_release_burst failed 8 checks:

```
check: port 0: FAIL frame 25 differs at byte 17 (ch 10 seq 179, expected 284 bytes, got 348)
check: port0.released_copied: FAIL got 23 / 0, expected 45
check: port11.released_copied: FAIL got 23 / 0, expected 45
```

The released burst of 45 frames reached ports 0 and 11 with only 23 copies,
so frames of the burst were lost or replaced in the replicator or hold buffer.
This is an RTL fault that the case was written to find, and it stays open.
The first runs of the cases also showed that a feed comes up only after
131 us of steady clock, so the generator now starts every case 150 us after
the testbench's traffic start and keeps copies 140 us clear of an outage.
