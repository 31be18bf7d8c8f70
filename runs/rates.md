# Full-length rate runs at line rate (commit 72b975f)

`make rates TB_JOBS=2` ran the two line-rate scenarios through the top-level
testbench in Verilator and the model checker, and `flow/rates.py` wrote the
figures below from the testbench's output files, with one line for every
forwarded packet (arrival, first and last start, latency range and spread
over its ports) in `build/rates/NAME-packets.txt`. The RTL is that of commit
72b975f, with the forwarding tracker. Each case simulates 11.4 ms, of which
10.26 ms carry traffic, and the two cases took 3 min 54 s side by side,
with five place-and-route runs on the machine.

| Case | Feed traffic | Subscription | Impairments |
|---|---|---|---|
| rate_min | one 12-byte message a packet, 80-byte frames, 800 ns apart on both feeds | all 32 channels to all twelve ports | 0.2% loss and 0.1% reordering a feed, 0.05% lost on both, 60 host frames a feed |
| rate_itch | 1 to 20 ITCH messages a packet in the usual mix, frames back to back | as above | 0.3% loss and 0.2% reordering a feed, 0.2% lost on both, 60 host frames a feed |

Feed A's receive clock runs 100 ppm fast and feed B's 100 ppm slow against
the transmit clock. Both cases pass: the testbench ends in `tb_top: PASS`,
and the checker compares every port frame, every request, every statistics
entry except the latency histogram, and the idle-port latency and skew with
the model (635 passed, 0 failed in each). No lag drop, slot drop, feed
buffer overflow or lost packet was counted. The smallest MoldUDP64 frame
that carries a message is 80 bytes with FCS, so the descriptor rate reaches
2.50 M/s, not the 2.98 M/s that 64-byte frames would give.

```
case rate_min: tb: 12836 frames in on feed A, 12838 on feed B, 153604 out, 0 cut by resets, 25590 trace events, 0 warnings
case rate_itch: tb: 2933 frames in on feed A, 2930 on feed B, 34568 out, 0 cut by resets, 5780 trace events, 0 warnings
case rate_itch: check: latency: ok 132 starts, worst 527 ns
case rate_min: check: latency: ok 396 starts, worst 530 ns
rates: 2 passed, 0 failed
```

## rate_min (minimum-size frames)

Traffic window 10.266 ms. Model check: 635 passed, 0 failed.

Traffic window 10.266 ms. Model check: 635 passed, 0 failed.

| Figure | Measured | Stated limit |
|---|---|---|
| Feed A frames in | 1.250 M/s (12836, 1 answers, 60 host frames) | 1.251 M/s at line rate for this mix |
| Feed A packets in | 1.244 M/s | |
| Feed A line load | 100.0% | 100% |
| Feed B frames in | 1.251 M/s (12838, 3 answers, 60 host frames) | 1.251 M/s at line rate for this mix |
| Feed B packets in | 1.244 M/s | |
| Feed B line load | 100.0% | 100% |
| Descriptors, both feeds | 2.501 M/s | 2.980 M/s |
| Packets forwarded | 1.247 M/s (12800) | |
| Requests sent | 4 | |
| Frames out, twelve ports | 14.962 M/s (153600) | |
| Port line load while sending | 99.8% to 99.8% | 100% |
| Egress words of the busiest port | 6.234 M/s | 7.810 M/s |
| Copy-bus words, inferred from start times | 6.234 M/s, 1.00 groups a packet | 125 M/s |
| Latency, every port copy | 153600 copies, mean 971 ns, worst 9458 ns | 800 ns on idle ports |
| Latency, idle ports | 396 copies, worst 530 ns | 800 ns |
| Start spread, every packet over all its ports | 12800 packets, worst 0 ns, 0 above 16 ns | idle ports only |
| Start skew, idle ports | 33 packets, worst 0 ns | 16 ns |

## rate_itch (ITCH message mix)

Traffic window 10.263 ms. Model check: 635 passed, 0 failed.

Traffic window 10.263 ms. Model check: 635 passed, 0 failed.

| Figure | Measured | Stated limit |
|---|---|---|
| Feed A frames in | 0.286 M/s (2933, 5 answers, 60 host frames) | 0.286 M/s at line rate for this mix |
| Feed A packets in | 0.279 M/s | |
| Feed A line load | 100.0% | 100% |
| Feed B frames in | 0.285 M/s (2930, 3 answers, 60 host frames) | 0.286 M/s at line rate for this mix |
| Feed B packets in | 0.279 M/s | |
| Feed B line load | 99.9% | 100% |
| Descriptors, both feeds | 0.571 M/s | 2.980 M/s |
| Packets forwarded | 0.281 M/s (2880) | |
| Requests sent | 9 | |
| Frames out, twelve ports | 3.367 M/s (34560) | |
| Port line load while sending | 99.8% to 99.8% | 100% |
| Egress words of the busiest port | 7.511 M/s | 7.810 M/s |
| Copy-bus words, inferred from start times | 7.511 M/s, 1.00 groups a packet | 125 M/s |
| Latency, every port copy | 34560 copies, mean 9213 ns, worst 32795 ns | 800 ns on idle ports |
| Latency, idle ports | 132 copies, worst 527 ns | 800 ns |
| Start spread, every packet over all its ports | 2880 packets, worst 0 ns, 0 above 16 ns | idle ports only |
| Start skew, idle ports | 11 packets, worst 0 ns | 16 ns |

## Before the forwarding tracker

The same cases at commit e61ef3f, whose tracker stalled an event behind one
of its channel, gave these figures. The forwarding tracker decides a
descriptor five cycles after it is taken, and the idle-port latency grew by
15 ns in rate_min and 13 ns in rate_itch; the model checks grew by two
statistics entries.

| Figure | rate_min, e61ef3f | rate_min, 72b975f | rate_itch, e61ef3f | rate_itch, 72b975f |
|---|---|---|---|---|
| Worst idle-port latency (ns) | 515 | 530 | 514 | 527 |
| Idle-port copies | 396 | 396 | 144 | 132 |
| Busy-port latency, mean and worst (us) | 0.96, 8.65 | 0.97, 9.46 | 9.27, 32.76 | 9.21, 32.80 |
| Model checks | 633, 0 failed | 635, 0 failed | 633, 0 failed | 635, 0 failed |

## Clock offsets

The first run (commit a9a9485) had both feeds at 0 ppm. With the offsets
the figures of commit e61ef3f moved only slightly:

| Figure | rate_min, 0 ppm | rate_min, 100 ppm | rate_itch, 0 ppm | rate_itch, 100 ppm |
|---|---|---|---|---|
| Worst idle-port latency (ns) | 485 | 515 | 509 | 514 |
| Idle-port copies | 420 | 396 | 144 | 144 |
| Busy-port latency, mean and worst (us) | 0.90, 8.39 | 0.96, 8.65 | 9.49, 32.88 | 9.27, 32.76 |
| Model checks | 633, 0 failed | 633, 0 failed | 633, 0 failed | 633, 0 failed |

## What the runs show

Every port carries every forwarded packet, and the twelve ports always start
a packet together (one copy-bus group a packet, 0 ns spread), so the copy
bus moves 6.2 and 7.5 M words/s, well below its 125 M. Twelve ports in
separate groups (93.8 M words/s in "Sizes and margins") cannot be reached
with a steady pattern, because both feeds carry copies of the same packets;
that case arises only in bursts, and no burst case was run at full length.

With the feeds full, a port has no spare line time. After a gap is filled
and the held frames are released, the port's egress FIFO keeps a backlog
that drains only where host frames, answers and lost copies leave a gap on
the feeds. The latency of a copy on a busy port therefore reaches 9.5 us
(rate_min) and 32.8 us (rate_itch). The limits apply to idle ports only,
and these were met, but only 396 of 153,600 and 132 of 34,560 copies started
on an idle port, so the idle-port figures rest on few samples.

## Not run

- Resets, link loss and clock stops during line-rate traffic.
- A steady pattern with the ports in separate copy-bus groups.
- The gate-level netlist at full length.

## After the mends of lost operations, answer order, latency range, statistics and closures (commit 973154b)

`make rates` at commit 973154b, whose RTL is that of commit 8d554ca. Both
cases pass again with 635 checks each and 0 failures. The idle-port latency
is at most 530 ns in rate_min (396 copies) and 527 ns in rate_itch (132
copies), the start skew of idle ports 0 ns, and the busiest port's egress
words 6.234 and 7.511 M/s, as at commit 72b975f. The statistics
comparisons of the model check pass, so no statistics event was lost in
either run.
