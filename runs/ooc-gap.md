# Gap unit out of context

The gap unit (`gap_unit` with `sync_fifo`) was placed and routed alone at
167 MHz on speed grades 8 and 7 with the static placer and the default seed.
You can repeat a run with these commands, where `S` is 8 or 7:

```
yosys -p "read_verilog -Irtl/common rtl/gap/gap_unit.v rtl/common/sync_fifo.v; \
    synth_ecp5 -nowidelut -top gap_unit -json build/gap/gap_unit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/gap/gap_unit.json \
    --out-of-context --freq 167 --placer static --log build/gap/gap-sS.log
```

## Result

The last run reaches 153 MHz on grade 8 and 132 MHz on grade 7, against
167 MHz. The best grade 8 figure of the series is 166.4 MHz (run 11). The
unit uses 2,658 LUT4, 277 distributed RAM cells and 5 DP16KD, within its
budget of 3,500 LUTs and 8 block RAMs. The target is not met by this series.
The later series under "Checksum, retry and statistics paths" meets it on
grade 8.

```
ERROR: Max frequency for clock 'clk': 153.28 MHz (FAIL at 167.00 MHz)
```

The worst path left runs from the fill walk's `todo` mask through the
lowest-set-bit carry and the one-hot encoder into `next_entry`, 2.2 ns of
logic and 4.3 ns of routing. A two-level priority encoder in place of the
carry is the next step.

## Run history

| Run | Change | LUT4 | DPR16X4 | FF | DP16KD | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|---|---|---|---|---|
| 1 | first version, channel settings in registers | 11,628 | 40 | 7,755 | 9 | 66.0 | 59.4 |
| 2 | settings and range valid bits in distributed RAM, cleared while in reset | 2,681 | 269 | 1,644 | 5 | 107.7 | not run |
| 3 | block RAM outputs and range comparisons registered before use | 2,579 | 261 | 1,841 | 5 | 127.7 | 113.1 |
| 4 | request size worked out over three cycles | 2,507 | 261 | 1,908 | 5 | 118.7 | 104.2 |
| 5 | FIFO full and empty flags kept in registers | 2,590 | 261 | 1,923 | 5 | 137.2 | 123.2 |
| 6 | request fields latched when a job is loaded | not recorded | not recorded | not recorded | 5 | 120.6 | 118.2 |
| 7 | merge comparison made as an operation enters | 2,530 | 261 | 2,199 | 5 | 142.4 | 126.8 |
| 8 | retry scan looks at one entry every other cycle | 2,522 | 261 | 2,201 | 5 | 143.1 | 127.6 |
| 9 | retry interval read into registers, encoder by carry | 2,608 | 277 | 2,265 | 5 | 123.8 | 109.5 |
| 10 | one-hot masks for the valid-bit updates | 2,616 | 277 | 2,297 | 5 | 140.0 | 119.3 |
| 11 | free entry taken from registered valid bits | 2,618 | 277 | 2,298 | 5 | 166.4 | 145.7 |
| 12 | next fill entry registered | 2,658 | 277 | 2,319 | 5 | 153.3 | 132.2 |

Run 1 read each channel's settings through 32-input multiplexers and fed a
block RAM output straight into 64-bit comparisons, so its worst path began at
the 4.26 ns clock-to-output of the block RAM. Runs 2 to 12 each removed the
worst path of the run before. From run 5 on, the figure moves by 10 to 20 MHz
between runs that change little, because a different placement comes out of
each netlist; the single seed does not separate a real gain from that spread.

## Not checked

Only the default seed was run. Hold was not looked at out of context. The
unit's behaviour was checked by a short development simulation (a range
opened, filled at the front, in the middle and by three merged fills, and
requested again after the retry interval); the unit testbench written from
the specification is separate.

## Checksum, retry and statistics paths

This series starts from commit 0b2b319, where the unit reached 108 to 113 MHz
on grade 8 and 98 to 101 MHz on grade 7. Every run was placed and routed on
seeds 1, 2 and 3 side by side, with the synthesis command of the whole source
list:

```
yosys -p "read_verilog -DSYNTHESIS -Irtl/common rtl/*/*.v; \
    synth_ecp5 -nowidelut -top gap_unit -json build/ooc/gap_unit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/ooc/gap_unit.json \
    --out-of-context --freq 167 --placer static --seed N --log build/ooc/gap_unit-sS-N.log
```

The UDP checksum of the request frame was the cause of the fall from
153 MHz. It summed 19 operands of 16 bits in one cycle of the request builder,
which abc built as 15 levels, and every seed on both grades ended on
`udp_sum`:

```
Info:   clk-to-q  0.40  0.40 Source req_lo_TRELLIS_FF_Q_57.Q
Info:      setup  0.00  9.25 Source udp_sum_TRELLIS_FF_Q_17.DI
Info: 2.65 ns logic, 6.60 ns routing
ERROR: Max frequency for clock 'clk': 108.10 MHz (FAIL at 167.00 MHz)
```

The builder now takes seven cycles for each request instead of three. Four
partial sums of at most four operands are formed first, then two, then the
sum, and the two carry folds and the final inversion each get their own
cycle. The IPv4 header sum reuses the address partial sum, and both
checksums are registered before the frame multiplexer. The old last step
added the message count again in every cycle that it waited with both feeds
down, so a request sent after such a wait carried a wrong UDP checksum
(0xa238 where 0xa7f0 was due in the unit testbench). The new last step only
reads settled registers. The `feed_choice` case now compares the checksum of
that request. It fails at commit 0b2b319 and passes now.

The runs after that each removed the worst path of the run before.

| Run | Change | LUT4 | FF | Grade 8 seeds 1, 2, 3 (MHz) | Grade 7 seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 13 | commit 0b2b319 | 3,151 | 2,340 | 108.1, 111.4, 113.2 | 101.4, 98.2, 98.8 |
| 14 | checksums over seven cycles | 2,915 | 2,500 | 165.8, 159.2, 161.3 | not run |
| 15 | fill address from the registered lowest-bit mask, statistics head registered | 2,902 | 2,519 | 147.8, 151.7, 173.0 | not run |
| 16 | retry interval tested for zero a cycle early, request data loaded without the decision | 2,853 | 2,520 | 170.0, 171.4, 168.8 | 147.9, 146.4, 146.8 |
| 17 | free entry by groups of four, statistics push registered | 2,839 | 2,546 | 174.9, 173.3, 173.6 | 152.5, 153.1, 149.4 |
| 18 | second register behind the block RAM (reverted) | 2,852 | 2,708 | not run | 152.9, 144.9, 145.1 |
| 19 | run 17 with the encoder written without an unused bit | 2,906 | 2,546 | 167.0, 171.3, 175.2 | not run |
| 20 | carry fold of the UDP sum split over two cycles | 2,896 | 2,562 | 159.8, 177.7, 171.6 | not run |
| 21 | last item of a statistics entry known a cycle ahead | 2,909 | 2,563 | 181.6, 176.2, 177.5 | 153.5, 151.7, 149.2 |

Every run has 277 DPR16X4 and 5 DP16KD. Run 14 left the fill walk (`todo`
through the carry encoder into `next_entry`) and the statistics queue, whose
head came from distributed RAM through the item decode into the pop and the
queue count. In run 15 the fill address is encoded from `todo_lowest`, and
the head is taken into a register that the item decode reads. Run 15 ended on
the zero test of the retry interval, which drove the clock enables of about
300 request and write-data flip-flops (5.47 ns of routing). From run 16 the
zero test is registered, and the open and retry states load their data
registers in every case, so only the write enables depend on the decision.
Run 16 ended on the free-entry encoder and the statistics push. Run 18 put a
register with no other load behind the block RAM to shorten its route, but
the route stayed at 1.29 to 1.64 ns and seeds 2 and 3 lost 4 to 8 MHz, so it
was taken out. Runs 19 and 20 each brought up a path that the spread of
placement had hidden: the second fold of the UDP sum into `udp_check`
(167.00 MHz on seed 1) and the last-item test of the statistics entry into
its own clock enable (159.8 MHz on seed 1).

Seeds 4, 5 and 6 of run 21 on grade 8 give 176.6, 170.1 and 177.7 MHz. The
worst path of all six seeds is now the block RAM read into `entry_lo`,
`entry_hi` or `entry_due`:

```
Info:   clk-to-q  4.26  4.26 Source range_mem.0.1.DOB16
Info:    routing  1.11  5.38 Net range_mem.0.1_DOB16[0] (73,46) -> (73,42)
Info:      logic  0.18  5.56 Source mem_rdata_LUT4_Z_100.F
Info:    routing  0.12  5.67 Net mem_rdata[70] (73,42) -> (73,42)
Info:      setup  0.00  5.67 Source entry_lo_TRELLIS_FF_Q_7.DI
Info: Max frequency for clock 'clk': 176.24 MHz (PASS at 167.00 MHz)
```

The LUT on that path is the collision bypass that yosys adds to the inferred
block RAM. The request builder adds four cycles to each request and the
statistics events leave two cycles later. The specification leaves both free.

| | LUT4 | FF | DP16KD | Grade 8 (MHz) | Grade 7 (MHz) | Seeds |
|---|---|---|---|---|---|---|
| Before (0b2b319) | 3,151 | 2,340 | 5 | 108.1 to 113.2 | 98.2 to 101.4 | 1, 2, 3 |
| After (run 21) | 2,909 | 2,563 | 5 | 170.1 to 181.6 | 149.2 to 153.5 | 1 to 6 (grade 8), 1, 2, 3 (grade 7) |

### Grade 7

Grade 7 is not met. Seeds 1 and 2 end on the block RAM read, whose clock to
output time is 5.05 ns against the 5.99 ns period, and seed 3 on the 64-bit
comparison of `cur_lo` into `covers_front` (3.22 ns of carry chain and
3.48 ns of routing, 149.2 MHz). Run 18 also showed the scan look-up from
`valid_mem` into `scan_hit` at 144.9 MHz (seed 2, six levels and 5.19 ns of
routing). Only the DP16KD output register would remove the block RAM path.
yosys 0.69 does not infer it, and the DP16KD model of the gate-level
simulation stops on an output register, so an explicit instance was not
tried.

### Checks and what was not run

The gap unit testbench passes 11 of 11 cases, and all 11 unit testbenches
pass 87 cases. The top-level testbench passes 21 cases, and
`s5_heartbeat_at_e` fails as its listed miss. `make lint` shows no new
warning and no error, and `make xcheck` passes. Hold was not checked out of
context, the gate-level simulation and the whole-design place and route were
not run, and `make ooc` was not rerun, so the summary table still shows
commit 5469b23.

## Range banks sized from the bound

The gap unit kept 16 ranges per channel, while a channel can need 49. This
series replaces the per-channel table with eight banks of 64 entries, each
shared by four channels, merges every open with the ranges it overlaps or
touches, and reads a channel's ranges at one per cycle, as "Gap ranges" in
the specification derives. It starts from commit 60e1af4, whose netlist was
routed again on seeds 1, 2 and 3 of both grades for the table below, and uses
the commands of the series before.

The first version held the four channel masks of a bank in one 256-bit word
of distributed RAM and found the owner of a scanned entry with four 64-way
selections. It took 5,213 LUT4 against the budget of 3,500. The channel masks
moved to a 32 x 64 memory with a separate mask of used entries per bank, the
entry's channel moved into the block RAM word, the range fields got separate
write enables so that every write takes its data from the union registers,
the fill and open comparisons share one comparator pair through an extra low
bit, and the walk shifts the mask down a group of eight at a time instead of
keeping a lowest member per group. Over runs 23 to 27 these steps brought
the unit to 3,398 LUT4.

The runs after that each removed the worst path of the run before: the mask
update from the open decision (run 24), the scan's 64-way used-bit selection
into the read address (run 25), the 64-bit zero test of the walk mask into
the walk state (runs 26 and 27), the 32-way primary-feed selection into
`req_feed` (run 28), and the two range comparisons, which synthesis had
chained into one carry of 130 bits:

```
Info:   clk-to-q  0.40  0.40 Source cur_hi_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  6.03 Source hit_TRELLIS_FF_Q.DI
Info: 2.95 ns logic, 3.08 ns routing
ERROR: Max frequency for clock 'clk': 165.73 MHz (FAIL at 167.00 MHz)
```

| Run | Change | LUT4 | FF | Grade 8 seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| 22 | banks of 64 entries, bank masks in one 256-bit word | 5,213 | 3,758 | stopped, stopped, 151.5 |
| 23 | channel and bank masks apart, channel in the range word | 4,171 | 3,436 | 143.7, 154.2, 147.4 |
| 24 | range fields with their own write enables (commit b11fea0) | 3,769 | 3,053 | 140.1, 145.9, 148.4 |
| 25 | one comparator pair, mask changed a cycle after the decision | 3,659 | 3,066 | 155.1, 146.7, 152.4 |
| 26 | walk shifted a group at a time (commit e3a5bce) | 3,458 | 3,037 | 138.2, 154.1, 149.4 |
| 27 | scan bit and walk end registered (commit 974b8c9) | 3,398 | 3,039 | 173.8, 157.3, 145.8 |
| 28 | a flag per walk group | 3,406 | 3,047 | 159.7, 169.5, 172.3 |
| 29 | primary feed registered | 3,422 | 3,048 | 165.7, 169.6, 167.4 |
| 30 | comparison halves registered apart (commit 745b0c4) | 3,454 | 3,049 | 170.5, 170.8, 171.5 |
| 31 | one loop index per block (commit f745e09) | 3,453 | 3,049 | 171.6, 162.3, 169.6 |
| 32 | mask change decoded a cycle ahead (commit c351375) | 3,410 | 3,058 | 176.2, 167.1, 170.4 |

Every run has 5 DP16KD, and runs 23 to 32 have 309 DPR16X4. Run 22 was
stopped on seeds 1 and 2 once its size was known, and one run between runs 24
and 25 was stopped before it finished. Two synthesis-only steps between runs
23 and 24 are not listed. Run 31 only gave two loops their own index, because
synthesis reported a second driver of the shared one, yet its netlist came
out different and seed 2 fell to 162.3 MHz on the one-entry mask change,
which went through a carry cell to decode the entry. Run 32 registers the
entry decoded into its group and bit. All three seeds of run 32 end on the
block RAM read into `entry_hi` (4.26 ns clock to output and the collision
bypass LUT that yosys adds), seed 2 with 0.06 MHz to spare:

```
Info:   clk-to-q  4.26  4.26 Source hi_mem.0.1.DOB8
Info:      setup  0.00  5.99 Source entry_hi_TRELLIS_FF_Q_63.DI
Info: 4.44 ns logic, 1.54 ns routing
Info: Max frequency for clock 'clk': 167.06 MHz (PASS at 167.00 MHz)
```

| | LUT4 | FF | DPR16X4 | DP16KD | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|---|---|---|---|
| Before (60e1af4) | 2,909 | 2,563 | 277 | 5 | 176.2 to 181.6 | 149.2 to 153.5 |
| After (run 32) | 3,410 | 3,058 | 309 | 5 | 167.1 to 176.2 | 143.1 to 149.8 |

The unit grows by 501 LUT4 and stays within its budget of 3,500 LUT4 and 8
block RAMs, with 90 LUT4 to spare.

### Grade 7

Run 32 gives 149.8, 145.9 and 143.1 MHz on grade 7, seeds 1, 2 and 3, which
is still short of 167 MHz, as before this series, and 3.7 MHz lower at its
best. Every seed ends on a block RAM read, whose clock to output time is
5.05 ns against the 5.99 ns period:

```
Info:   clk-to-q  5.05  5.05 Source hi_mem.0.0.DOB6
Info:      setup  0.00  6.99 Source entry_hi_TRELLIS_FF_Q_25.DI
Info: 5.25 ns logic, 1.73 ns routing
ERROR: Max frequency for clock 'clk': 143.14 MHz (FAIL at 167.00 MHz)
```

Run 30 on grade 7 gave 150.2, 145.3 and 149.7 MHz, with seeds 1 and 2 on the
one-entry mask change that run 32 decodes ahead. As the series before found,
only the DP16KD output register would remove the block RAM path.

### Checks and what was not run

At commit 51afd4c, whose RTL is that of commit c351375, all 13 gap unit cases
pass, among them `held_48_gaps_49`, `merge_and_split` and `bank_full`, which
fail on the unit of commit 60e1af4. `make synth` builds the whole design.
`make model-test` passes 122 tests. `make test-top TB_JOBS=3` passes 21
cases, and `s5_heartbeat_at_e` fails as its listed miss. `make lint` shows no
new warning in the gap unit, and `make xcheck` passes. Replayed through the
model, no top-level case holds more than two ranges on one channel at a time,
so the new storage is exercised at its bound only by the unit and model
tests. Hold was not checked out of context, the gate-level simulation and the
whole-design place and route were not run, and `make ooc` was not rerun, so
the summary table still shows the unit before this series.

## The waiting operation's push from a register (after commit 973154b)

With the operation back-pressure, the waiting operation in front of the
queue is pushed when the unit is idle with an empty queue, and that
condition came from `state` through the push into the block RAM queue's
write and read-ahead logic, six levels to the enable of its read register
(155.30 MHz on the default seed at 973154b, `runs/ooc-summary.md`). The
flag is now a register, a cycle old. A push a cycle early or late changes
only which fills merge. Grade 8, out of context at 167 MHz, static placer:

| Seed | Before (973154b) | After |
|---|---|---|
| default | 155.30 | 144.93 |
| 1 | 153.54 | 176.96 |
| 2 | 152.77 | 170.10 |
| 3 | 150.63 | 171.29 |

On the default seed the worst path after the change runs from the request
transmitter's `req_feed` through the `req_ready` compare's carry chain to
`word_index`, 6.90 ns with 4.67 ns of routing, logic that the change did
not touch. The 19 gap unit cases and the 37 top-level cases pass. Grade 7
and the whole-design layout were not run with this change; run 29 was
made before it.

## Transmitter room flags and the deferred-mark count (after commit 2d76178)

At 2d76178 the unit reached 144.93 MHz on grade 8 on the default seed. The
worst path ran from `req_feed` through the selection of the two FIFO free
counts and the carry chain of `req_room >= 4` into `word_index`, with two
long routes to and from the carry chain:

```
Info:   clk-to-q  0.40  0.40 Source req_feed_TRELLIS_FF_Q.Q
Info:      setup  0.29  6.90 Source word_index_TRELLIS_FF_Q_1.LSR
Info: 2.25 ns logic, 4.65 ns routing
ERROR: Max frequency for clock 'clk': 144.93 MHz (FAIL at 167.00 MHz)
```

Each FIFO's room for a request and for the longest host frame is now tested
into a flag register a cycle ahead, and the start decision selects a flag.
A flag misses the words written in the two cycles before a start, so it asks
for 6 free words for a request and 98 for a host frame. Both kinds of frame
test flags of the same age, so a request still goes ahead of a waiting host
frame when a FIFO frees up (`host_behind_request`). The later steps each
took out the worst path of a seed: the CH_RETRY hold no longer compares the
channel on the table's write path (the compare only picks the word for the
interval), the empty-range test of an operation is made in two registered
halves, the operation queue is written from registers a cycle after the
push, and a fill takes the back of a split from every range it hits, so the
cut decision no longer selects `union_due`. The deferred-mark count of the
same series (commit 128f599) first took the unit to 3,550 LUT4, and a count
of channels with marks in place of a flag per channel brought it back to
the budget of 3,500.

The commands are those of the series above, on the default seed and seeds 1
to 3 of grade 8 and the default seed of grade 7. Step A is the mark count
with the request flag alone, step B adds the host flags and the CH_RETRY
hold, step C the halves and the registered queue write, step D the count of
marked channels, step E the split registers.

| Step | LUT4 | FF | DPR16X4 | Grade 8 default, 1, 2, 3 (MHz) | Grade 7 default (MHz) |
|---|---|---|---|---|---|
| 2d76178 | 3,435 | 3,446 | 129 | 144.93, 167.67, 170.10, 171.29 | 137.10 |
| A | 3,524 | 3,508 | 133 | 172.38, 171.59, 165.78, 156.57 | 152.46 |
| B | 3,550 | 3,512 | 133 | 169.15, 171.35, 160.00, 166.47 | 140.96 |
| C | 3,545 | 3,650 | 133 | 166.67, 169.46, 160.28, 161.73 | 145.43 |
| D | 3,500 | 3,625 | 133 | 167.14, 173.73, 165.40, 159.59 | 150.42 |
| E | 3,497 | 3,658 | 133 | 169.98, 162.92, 158.73, 165.34 | 151.56 |

Every step has 13 DP16KD. Step A used an earlier form of the run ahead, so
its netlist differs from the committed one beyond the flag. The default seed
meets 167 MHz again from step B on, but no step meets it on all four seeds.
Seeds 1 to 3 of step E end on the walk's 64-bit range comparisons, which
synthesis builds as chains of six LUTs with about 4.6 ns of routing (seed 2,
`entry_lo` into `hit_front`, 6.30 ns), and on the retry interval adder
from the CH_RETRY table into `union_due` (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source entry_lo_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.30 Source hit_front_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.82 ns routing
ERROR: Max frequency for clock 'clk': 158.73 MHz (FAIL at 167.00 MHz)
```

The same comparisons passed on seeds 1 to 3 at 2d76178 with 62 fewer LUT4.
Splitting them into registered halves would add a cycle to every walk and
about 40 LUT4, beyond the budget, and was not tried.

### Checks and what was not run

All 20 gap unit cases pass, `deferred_behind_fills` among them, and
`make lint` shows no warning. The top-level cases g1_gap_ranges,
g2_closure_storm, g3_fill_stream, r4_tx_reset_requests, loss_answer and
basic_ab pass. Hold was not checked out of context, `make ooc` was not
rerun for the other units, and the whole-design layout was not run.

## Range comparisons on the carry chain (after commit af652fd)

At af652fd the unit met 167 MHz on grade 8 only on the default seed. Seeds
2 and 3 ended on comparisons that synthesis had built as ripples of LUTs:
`{cur_hi, opening} > {entry_lo, 1'b0}` into `hit_front` through six LUTs
(seed 2), and `cur_hi[63:32] > cur_lo[63:32]` into `high_above` through five
(seed 3), each with about 4.6 ns of routing. Seed 1 ended on the retry
interval adder, whose sum passed two LUTs of the three-way selection in front
of `union_due`:

```
Info:   clk-to-q  0.40  0.40 Source entry_lo_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.30 Source hit_front_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.82 ns routing
ERROR: Max frequency for clock 'clk': 158.73 MHz (FAIL at 167.00 MHz)
```

Every 64-bit comparison of the walk and the empty-range test are now written
as subtractions one bit wider than their operands, and the top bit, the
borrow, is the result. Synthesis keeps these on the CCU2C carry chain. The
empty-range test becomes one registered borrow in place of three registered
halves. A fill writes no due time before S_END, so the due time and mark of
a range it hits go straight into `union_due` and `union_deferred`, and
`split_due` and `split_deferred` are gone. `union_due` then selects between
two sources instead of three (step F).

Step F left the default seed on `hit_back` through four LUTs to the enable of
`walk_marks` (163.77 MHz). The kept marks are now counted a cycle after the
decision, from two registered flags (`act_marked`, `act_removes`). The walk
stays in S_WALK for a cycle after its last action, so the count is complete
by S_END (step G).

Step G left the default seed on the block RAM read into `entry_hi`, 4.10 ns
from the clock and 1.77 ns of routing to the collision LUT that yosys adds to
an inferred block RAM (162.13 MHz). The range memories `lo_mem`, `hi_mem` and
`due_mem` now carry `no_rw_check`. A read meets a write of its own entry only
where the read is discarded: in the cycle after S_END or S_SCAN, and in walk
cycles that issue nothing. A simulation-only check follows every read that
met a write to the point where the walk or the scan would use it and prints
an error there. A temporary print counted 1,480 such reads in the gap unit
cases, and none of them was used. The change relies on the DP16KD completing
a write while its other port reads the same address, with only that read
undefined (step H). Removing the collision logic also took off 175 LUT4 and
341 flip-flops.

None of the steps adds a cycle. The walk and the scan take the same cycles
as before, so the figures of "Gap ranges and requests" in the specification
hold. The unit's outputs, written to a file in every cycle of the 20 gap unit
cases with the RTL of af652fd and of e9ad119, are identical. The RTL
simulation does not model the block RAM collisions of step H.

The commands are those of the series above, on the default seed and seeds 1
to 3 of grade 8 and the default seed of grade 7. LUT4 and FF are from the
yosys `stat` of the same synthesis.

| Step | LUT4 | FF | CCU2C | Grade 8 default, 1, 2, 3 (MHz) | Grade 7 default (MHz) |
|---|---|---|---|---|---|
| E (af652fd) | 3,497 | 3,658 | 476 | 169.98, 162.92, 158.73, 165.34 | 151.56 |
| F | 3,291 | 3,623 | 481 | 163.77, 176.65, 174.16, 176.49 | 147.12 |
| G | 3,298 | 3,625 | 481 | 162.13, 170.71, 172.98, 173.85 | 147.69 |
| H (commit 620ac5d) | 3,123 | 3,284 | 481 | 173.94, 170.10, 185.29, 179.12 | 151.31 |

Every step has 133 DPR16X4 and 13 DP16KD. Step H meets 167 MHz on all four
seeds and gives 186.53, 180.18 and 180.67 MHz on seeds 4, 5 and 6. It uses
3,123 LUT4 of the budget of 3,500. Commit e9ad119 adds only the simulation
check, and its netlist is the same cell for cell. The worst path of seed 1
is now the scan's 64-way selection of the used bit, six LUTs deep:

```
Info:   clk-to-q  0.40  0.40 Source scan_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  5.88 Source scan_used_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.40 ns routing
Info: Max frequency for clock 'clk': 170.10 MHz (PASS at 167.00 MHz)
```

The default seed ends on the walk's issue logic into the reset of
`walk_group` (5.75 ns). Grade 7 is still not met, and its default seed ends
on the operation queue's empty flag through the pop into the queue's
read-ahead logic (6.61 ns).

### Checks and what was not run

At commit e9ad119 all 20 gap unit cases pass, and the top-level cases
g1_gap_ranges, g2_closure_storm, g3_fill_stream, g5_deferred_requests,
r4_tx_reset_requests, loss_answer and basic_ab pass with no message from the
gap unit's checks in their logs. `make lint` shows no warning. The rest of
`make test-top`, the model tests and `make xcheck` were not run. The
gate-level simulation, which would model the block RAM collisions, was not
run. Hold was not checked out of context, seeds 1 to 3 of grade 7 were not
run, and neither the whole-design layout nor `make ooc` for the other units
was run.
