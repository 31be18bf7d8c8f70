# Full-length rate runs at line rate (commit b1b60c4)

`make rates TB_JOBS=2` ran the two line-rate scenarios through the top-level
testbench in Verilator and the model checker, and `flow/rates.py` wrote the
figures below from the testbench's output files. It also writes one line for
every forwarded packet (arrival, first and last start, latency range and
spread over its ports) to `build/rates/NAME-packets.txt`; that file was
added after the run and made from the same output files. The RTL is that of commit
0366fc2 (unchanged at b1b60c4). Each case simulates 11.4 ms, of which
10.26 ms carry traffic. On one core, rate_min took 78 s to simulate and 10 s
to check, and rate_itch 99 s and 5 s, after a 68 s build.

| Case | Feed traffic | Subscription | Impairments |
|---|---|---|---|
| rate_min | one 12-byte message a packet, 80-byte frames, 800 ns apart on both feeds | all 32 channels to all twelve ports | 0.2% loss and 0.1% reordering a feed, 0.05% lost on both, 60 host frames a feed |
| rate_itch | 1 to 20 ITCH messages a packet in the usual mix, frames back to back | as above | 0.3% loss and 0.2% reordering a feed, 0.2% lost on both, 60 host frames a feed |

Both cases pass: the testbench ends in `tb_top: PASS`, and the checker
compares every port frame, every request, every statistics entry and the
idle-port latency and skew with the model (633 passed, 0 failed in each).
The smallest MoldUDP64 frame that carries a message is 80 bytes with FCS, so
the descriptor rate reaches 2.50 M/s, not the 2.98 M/s that 64-byte frames
would give.

```
case rate_min: tb: 12836 frames in on feed A, 12838 on feed B, 153604 out, 0 cut by resets, 25590 trace events, 0 warnings
case rate_min: check: latency: ok 420 starts, worst 485 ns
case rate_itch: check: latency: ok 144 starts, worst 509 ns
rates: 2 passed, 0 failed
```

## rate_min (minimum-size frames)

Traffic window 10.265 ms. Model check: 633 passed, 0 failed.

| Figure | Measured | Stated limit |
|---|---|---|
| Feed A frames in | 1.250 M/s (12836, 1 answers, 60 host frames) | 1.251 M/s at line rate for this mix |
| Feed A packets in | 1.245 M/s | |
| Feed A line load | 100.0% | 100% |
| Feed B frames in | 1.251 M/s (12838, 3 answers, 60 host frames) | 1.251 M/s at line rate for this mix |
| Feed B packets in | 1.245 M/s | |
| Feed B line load | 100.0% | 100% |
| Descriptors, both feeds | 2.501 M/s | 2.980 M/s |
| Packets forwarded | 1.247 M/s (12800) | |
| Requests sent | 4 | |
| Frames out, twelve ports | 14.963 M/s (153600) | |
| Port line load while sending | 99.8% to 99.8% | 100% |
| Egress words of the busiest port | 6.235 M/s | 7.810 M/s |
| Copy-bus words, inferred from start times | 6.235 M/s, 1.00 groups a packet | 125 M/s |
| Latency, every port copy | 153600 copies, mean 902 ns, worst 8389 ns | 800 ns on idle ports |
| Latency, idle ports | 420 copies, worst 485 ns | 800 ns |
| Start spread, every packet over all its ports | 12800 packets, worst 0 ns, 0 above 16 ns | idle ports only |
| Start skew, idle ports | 35 packets, worst 0 ns | 16 ns |

## rate_itch (ITCH message mix)

Traffic window 10.264 ms. Model check: 633 passed, 0 failed.

| Figure | Measured | Stated limit |
|---|---|---|
| Feed A frames in | 0.286 M/s (2933, 5 answers, 60 host frames) | 0.286 M/s at line rate for this mix |
| Feed A packets in | 0.279 M/s | |
| Feed A line load | 100.0% | 100% |
| Feed B frames in | 0.285 M/s (2929, 2 answers, 60 host frames) | 0.286 M/s at line rate for this mix |
| Feed B packets in | 0.279 M/s | |
| Feed B line load | 99.9% | 100% |
| Descriptors, both feeds | 0.571 M/s | 2.980 M/s |
| Packets forwarded | 0.281 M/s (2880) | |
| Requests sent | 9 | |
| Frames out, twelve ports | 3.367 M/s (34560) | |
| Port line load while sending | 99.9% to 99.9% | 100% |
| Egress words of the busiest port | 7.510 M/s | 7.810 M/s |
| Copy-bus words, inferred from start times | 7.510 M/s, 1.00 groups a packet | 125 M/s |
| Latency, every port copy | 34560 copies, mean 9487 ns, worst 32877 ns | 800 ns on idle ports |
| Latency, idle ports | 144 copies, worst 509 ns | 800 ns |
| Start spread, every packet over all its ports | 2880 packets, worst 0 ns, 0 above 16 ns | idle ports only |
| Start skew, idle ports | 12 packets, worst 0 ns | 16 ns |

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
the feeds. The latency of a copy on a busy port therefore reaches 8.4 us
(rate_min) and 32.9 us (rate_itch), with means of 0.9 and 9.5 us. The limits
apply to idle ports only, and these were met, but only 420 of 153,600 and
144 of 34,560 copies started on an idle port, so the idle-port figures rest
on few samples. No lag drop, slot drop, feed buffer overflow or lost packet was counted.

## Not run

- Clock offsets between the feeds and the transmit clock (both feeds at
  0 ppm). A feed faster than the transmit clock would make the backlog grow
  until lag drops start.
- Resets, link loss and clock stops during line-rate traffic.
- The gate-level netlist at full length.
