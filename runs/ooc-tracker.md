# Tracker out of context

The sequence tracker (`tracker`) was placed and routed alone at 167 MHz on
speed grades 8 and 7 with the static placer and the default seed. You can
repeat a run with these commands, where `S` is 8 or 7:

```
yosys -p "read_verilog -Irtl/common rtl/tracker/tracker.v; \
    synth_ecp5 -nowidelut -top tracker -json build/tracker/tracker.json"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/tracker/tracker.json \
    --out-of-context --freq 167 --placer static --log build/tracker/tracker-sS.log
```

## Result

Run 33, under Run 33 below, keeps the tables outside the loop state in 12
DP16KD and compares through fewer carry chains. It uses 12,362 LUT4, 3,170
CCU2C, 238 TRELLIS_DPR16X4 and 9,015 flip-flops (21,072 logic cells after
packing, against 25,564 before), and reaches 98.94, 96.04 and 102.81 MHz on
grade 8 and 90.95, 88.55 and 89.69 MHz on grade 7 with seeds 1 to 3,
against 98.79, 98.74 and 96.81 MHz and 83.33, 84.95 and 85.77 MHz for the
source before it.

The tracker now forwards between its stages. Run 32, under Run 32 below,
reaches 100.66, 100.77 and 99.70 MHz on grade 8 and 89.53, 85.47 and 85.46
MHz on grade 7 with seeds 1 to 3, and uses 22,728 LUT4 and 8,393
flip-flops. Run 31,
under Forwarding instead of the stall, reached 98.6 to 100.3 MHz on grade 8
and 82.7 to 87.8 MHz on grade 7.

Run 27, the last of the stalled tracker, under Runs 20 to 27 below, reaches
142.2, 139.2 and 153.8 MHz on grade 8 and 126.4, 115.4 and 128.6 MHz on
grade 7 with seeds 1 to 3. It uses 14,201 LUT4 and 8,772 flip-flops. The rest
of this section describes run 19.

Run 19 reaches 127.2 MHz on grade 8 and 110.6 MHz on grade 7,
against 167 MHz. Neither target is met. Grade 8 is just above the 125 MHz
of the core clock, with 0.14 ns of margin, which is not the margin that the
full device needs. The unit uses 16,885 LUT4 (10,675 logic, 3,492 carry,
1,812 distributed RAM and 906 of their write ports), 9,334 flip-flops and
no DP16KD. That is three times the budget of 5,500 LUTs, and 2,767 fewer
than in run 3.

```
ERROR: Max frequency for clock 'clk': 127.15 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk': 110.60 MHz (FAIL at 167.00 MHz)
```

On both grades the worst path runs from `m_head_seq` through the 64-bit
distance to `E` and its saturation test into `k_lost_to_head` (grade 8:
2.7 ns of cells and 5.2 ns of routing). It is the lost count of a closure,
which C only uses as a statistics amount.

The pipeline now has six stages (A, B, M, K, C, W). The decision in C only
chooses, and W writes the loop state, the hold records, the window and the
internal queue. The row of the rules is picked in K from compares made in M,
so C starts from one registered row. Placement varies a lot between runs of
nearly the same netlist (runs 11 to 13 moved between 106 and 113 MHz on
grade 8), so one run says little about a change worth less than a
nanosecond.

| Figure | Run 3 | Run 19 |
|---|---|---|
| LUT4 | 19,652 | 16,885 |
| Flip-flops | 8,171 | 9,334 |
| DP16KD | 4 | 0 |
| Grade 8 | 65.4 MHz | 127.2 MHz |
| Grade 7 | 59.2 MHz | 110.6 MHz |
| Stages | 4 | 6 |
| Bubbles between two events of one channel | up to 2 | up to 4 |

## Run history

| Run | Change | LUT4 | FF | DP16KD | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|---|---|---|---|
| 1 | first version, three stages | 19,729 | 7,239 | 4 | 57.9 | not routed |
| 2 | one-hot encoders in place of priority loops | 19,901 | 7,239 | 4 | 62.7 | 52.6 |
| 3 | compare stage M between read and decision, reset state written into the LUT RAM | 19,652 | 8,171 | 4 | 65.4 | 59.2 |
| 4 | write-back stage W, 34-bit record compares, R maxima compared in M, rank count in M | 14,758 | 7,556 | 4 | 90.4 | 75.8 |
| 5 | deadline compare registered, internal-event pick registered | 14,880 | 7,666 | 4 | 89.6 | 78.0 |
| 6 | hold of stage B worked out a cycle ahead, internal events no longer clear A | 14,877 | 7,667 | 4 | 99.6 | 93.8 |
| 7 | row of the rules picked in M, decision as a parallel case | 14,631 | 7,675 | 4 | 108.6 | 98.2 |
| 8 | record payload in LUT RAM, read in M | 15,345 | 7,379 | 0 | 110.9 | 92.7 |
| 9 | pick masked without the post, channel copy for the search, reset state through W | 15,047 | 7,389 | 0 | 111.8 | 98.5 |
| 10 | successor slot kept in the loop state, only the third record searched | 15,044 | 7,449 | 0 | 110.6 | 99.6 |
| 11 | rank count split between M and C, state RAM in two halves with their own address | 15,345 | 7,531 | 0 | 113.2 | 105.7 |
| 12 | E and R in a block of their own, copies of E, S and the end for the row compares | 15,103 | 7,737 | 0 | 112.7 | 98.2 |
| 13 | announced number in a block of its own, expired bit taken in B | 15,207 | 7,750 | 0 | 106.4 | 94.2 |
| 14 | stage K between M and C picks the row | 16,130 | 9,229 | 0 | 105.0 | 95.2 |
| 15 | throttles registered, expired bit from a compare one tick ahead | 16,955 | 9,264 | 0 | 117.3 | 95.0 |
| 16 | nonempty flag of the internal queue without the adder | 17,002 | 9,264 | 0 | 121.3 | 100.8 |
| 17 | S copied for each half of the records | 17,041 | 9,332 | 0 | 120.9 | 107.7 |
| 18 | room check of the internal queue registered | 16,984 | 9,333 | 0 | 122.7 | 99.0 |
| 19 | flag for a channel with nothing held registered in K | 16,885 | 9,334 | 0 | 127.2 | 110.6 |
| 33 | tables outside the loop state in block RAM, K and the count threshold compared through differences, rank updates from one difference (commit 3e1bc29, under Run 33) | 20,130 | 9,015 | 12 | 98.9, 96.0, 102.8 | 91.0, 88.6, 89.7 |

Run 1 encoded the successor of a channel's lowest held packet with a loop
that synthesized into a 48-deep priority chain, and its path ran from stage
B's channel through that chain into the block RAM address. Its grade 7 run was
stopped after placement (40.4 MHz estimated) to free the core for run 2.

Run 2 used OR trees for that encoder and for the picks of the internal-event
arbiter. Its worst path then ran from stage B's channel through the
32-channel validity multiplexer, the distributed RAM read and a 64-bit
subtraction into the lost-count register, 4.0 ns of logic and 15.0 ns of
routing.

Run 3 registered every read before any comparison (stage M), and replaced the
validity multiplexer by writing the reset state of all 32 channels into the
distributed RAM in the 32 cycles after a reset. Stage B now holds an event
while M or C carries the same channel.

Run 4 split the decision from the write-back. Stage C decides and stage W
writes the loop state, the hold records and the window, and stage B holds
behind W as well. The ranks get one increment and one decrement vector from
C, so no decision net reaches the 48 ranks. Each record keeps 34 bits of
`seq` and compares them as serial numbers (see the row 9 bound in Sequence
tracker rules). Together these took 3,300 logic LUTs and 800 carry cells
off. The run also fixed a deadlock: the queue throttle stopped internal
events together with descriptors, so a queue that grew past nine entries
never drained. Test case queue_full hangs the run-3 version until the
testbench time-out. The worst path then ran from the request vector of the
re-arms through the lowest-bit search and its encoder into the internal
queue.

```
ERROR: Max frequency for clock 'clk': 90.36 MHz (FAIL at 167.00 MHz)
```

Runs 5 and 6 moved control logic a cycle ahead: the pick of the next
expiry or re-arm, the deadline compare, and the hold of stage B, which had
run from W's channel through the stall into the enables of stage A. Run 7
picked the row of the rules in M, so that C starts from one registered row,
and wrote the decision as a parallel case. Run 8 put the record payload in
LUT RAM, because the successor encoder in B ran into the block RAM address.
Run 10 kept the successor slot in the loop state, so B only searches for the
third record and M encodes it.

From run 11 on, the worst paths were spread fanouts: the row register into
every 64-bit field, `m_E` into a dozen compares, `b_seq` into 48
subtractors, and the queue count into the enables of stage A. Runs 12, 13
and 17 copy those registers, and runs 14 to 18 add stage K and register the
throttles and the room check of the internal queue. Run 14 alone lost 8 MHz
against run 11 while it removed the path it was meant for, which shows how
much the placement moves from run to run. Run 19 registered the flag for a
channel with nothing held, which ended the last decision path of run 18
(`c_held` into `announced`).

Stage K made two testbench cases slower than their waits: the release
chain of r8_answer_span and r8_answer_straddle takes one cycle more per
probe, so those cases now wait 30 cycles where they waited 20, and 8 where
they waited 4. Their checks are unchanged, and the run-3 version passes
them with the new waits too.

## Testbench and models

The tracker testbench (`tb/tracker/run.sh`) passes all 45 cases with run
19's source, the 39 earlier ones and six new ones. Each new case was seen
to fail on a bad design:

| Case | Checks | Fails on |
|---|---|---|
| hold_bound | a packet 2^32 or more above `E` is a hold overflow, and one 2^34 above a record does not match it | the run-3 source, and a copy without the bound |
| time_limit_0 to 2 | the first closure comes the same number of cycles after the deadline for time limits 0, 1 and 2 | a copy without the direct set of the expired bit in W |
| hold_order | five packets held out of order are released in order | a copy that never makes a new record the successor |
| queue_full | 16 windows close under a steady stream of descriptors | the run-3 source, which hangs until the time-out |

`make model BUILD=build/tracker2` passed both Murphi models: the message
model with 6,476,618 states in 153 s, unchanged, and the pipeline model of
the six stages with 2,329,197 states in 51 s. The pipeline model fails with
"pipeline decision differs from the atomic reference" when stage B does not
hold behind W (85,090 states) or does not hold at all (81,250 states).

## Runs 20 to 27

Runs 20 to 27 start from commit 0b2b319, which holds run 19's source. They
read every RTL file with `-DSYNTHESIS`, as the project's out-of-context
check does, so run 19's source was synthesized and placed again in the same
way. Each run was placed with seeds 1 and 2 on grade 8 and seed 1 on grade
7, and the first and the last source with seeds 1 to 3 on both grades. You
can repeat a run with these commands, where `S` is the grade and `N` the
seed:

```
TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS -Irtl/common $(ls rtl/*/*.v | tr '\n' ' '); \
    synth_ecp5 -nowidelut -top tracker -json build/ooc/tracker.json; \
    tee -q -o build/ooc/tracker-stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/ooc/tracker.json \
    --out-of-context --freq 167 --placer static --seed N --log build/ooc/tracker-sS-N.log
```

| Figure | Run 19 source | Run 27 |
|---|---|---|
| LUT4 | 16,930 | 14,201 |
| Logic LUT4 | 10,714 | 7,741 |
| Carry LUT4 (two per CCU2C) | 3,498 | 3,658 |
| Distributed RAM and write ports | 2,718 | 2,802 |
| Flip-flops | 9,371 | 8,772 |
| DP16KD | 0 | 0 |
| Grade 8, seeds 1, 2, 3 (MHz) | 120.2, 128.5, 129.9 | 142.2, 139.2, 153.8 |
| Grade 7, seeds 1, 2, 3 (MHz) | 109.4, 111.8, 108.7 | 126.4, 115.4, 128.6 |

Neither grade reaches 167 MHz. The pipeline keeps its six stages and the
hold of stage B, so the pipeline model is unchanged. Run 19's source gives
45 LUT4 and 37 flip-flops more here than in the run 19 figures above, which
were synthesized from the tracker file alone.

### Cause and fix

Run 19's source, placed again, shows the twin of the worst path that the
next steps name, from `m_ann` through the 64-bit distance and its saturation
into `k_lost_ann`, on grade 8 with seed 1 and on grade 7 with seeds 1 and 2.
With seed 2 on grade 8 and seed 3 on grade 7 the worst path runs from
`exp_req` or `expired` through the lowest-bit search and its encoder into
`exp_pick_ch`, and with seed 3 on grade 8 from `k_cnt` through the row of K
into `c_row_ann`.

```
Info:   clk-to-q  0.40  0.40 Source m_ann_TRELLIS_FF_Q_44.Q
Info:      setup  0.29  8.32 Source k_lost_ann_TRELLIS_FF_Q_9.LSR
Info: 3.08 ns logic, 5.24 ns routing
```

Run 20 takes three of the next steps, starting with that path. M registers
the low 16 bits of each lost distance and one nonzero flag for each nibble
above them, and K saturates the count. The compare of every window with this
tick is gone. Its result is taken from the compare with the next tick made
one cycle before, which holds because `tick` advances by one every cycle.
The channel that W wrote in the cycle before was compared with its old
deadline, so its bit is set directly, and only for a time limit of 2. W's
own channel keeps the direct set for a limit of 1, and a limit of 0 still
sets the expired bit in W. This took 947 logic LUTs off. The gap fields of C
are worked out in a block of their own from a copy of the row, which is
cleared between events so that synthesis keeps it apart from `c_row`.

On grade 8 run 20 kept the seed 2 path of run 19 with both seeds, so run 21
keeps the pick of the next expiry or re-arm one-hot and encodes it when it
is posted. The worst grade 7 path of run 20 ran from `c_row_ann` through
seven LUTs into the announced number, so K now works out which value the
announced number takes and C only selects it.

The worst grade 7 path of run 21 ran from `st_throttle` through `ev_ready`
and the descriptor pick into the enables of the A registers, and both grade
8 paths from `b_search_low` or `b_search_high` through a record subtraction
and its zero test into `m_eq`. In run 22 the descriptor fields load whenever
A is free, and the channel match of the hold records is applied in M, after
the subtraction. The search value `b_search` went to four copies, but
synthesis merged them back into two, because a reset value of 0 or 1 only
keeps two copies apart. In run 23 two of the copies load only valid events.
The worst paths of run 22 ran through the stage A pick into the count of the
internal queue, so the count now steps to a neighbour worked out beforehand,
and the descriptor fields load whenever A does not hold an event, which
keeps the throttles off their wide enable. The zero test of each record
difference is split into three parts that M combines.

In run 23 the worst grade 8 path with seed 2 ran from `m_ann[49]` through
six LUT4 in series into `k_ann_le_head_end`. For a plain 64-bit `<=` or `>`
synthesis builds the top bits as a ripple of LUTs, and the host mirror's
flag R > E was built in the same way. Run 24 therefore takes every such
compare from the borrow of a subtraction one bit wider. That took 548 logic
LUTs off and added 78 carry cells.

The worst paths of run 24 ran from `c_row_bound` through five LUTs into
`n_R`, and from `c_row` through `d_retire` into the head fields. Run 25
picks the sources of `E`, `R` and the head fields in K as well. In run 25
the path ran from `c_row` through `d_retire` into the 48-bit record updates
of W, with 3.2 ns of routing across the records, so run 26 registers the
drop and the take of a record together with the valid bit. The seed 2 path
of run 25 ran from `b_stall` through five LUTs of the stage A pick into the
resets of the A registers, so run 26 also folds the throttles and the end of
the table writes into two registered opens of stage A.

The worst path of run 26 on grade 7 and with seed 2 on grade 8 ran from
`st_wr` through the write address of the statistics queue into the enables
of its entries. The queue takes two entries a cycle, so synthesis had built
it from 864 flip-flops with a decoder and a data select for each. Run 27
keeps it in two banks of LUT RAM, one for the even entries and one for the
odd ones. Two entries written in one cycle always fall into different banks,
so each bank has one write port. This took 1,319 logic LUTs and 800
flip-flops off.

| Run | Change | LUT4 | FF | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 |
|---|---|---|---|---|---|---|
| 19 | commit 0b2b319, placed again | 16,930 | 9,371 | 120.2 | 128.5 | 109.4 |
| 20 | lost counts saturated in K, one bank of deadline compares, gap fields in their own block | 15,989 | 9,417 | 127.2 | 128.0 | 116.2 |
| 21 | expiry pick encoded when posted, announced number selected in K | 15,928 | 9,399 | 145.1 | 136.7 | 117.5 |
| 22 | A fields loaded without the pick, channel match of the records in M | 15,914 | 9,399 | 133.8 | 142.2 | 114.3 |
| 23 | four copies of the search value, zero test in three parts, queue count by neighbours | 15,999 | 9,563 | 145.6 | 140.8 | 125.3 |
| 24 | compares as borrows | 15,607 | 9,563 | 146.6 | 141.3 | 121.4 |
| 25 | sources of E, R and the head fields picked in K | 15,416 | 9,571 | 136.9 | 148.5 | 119.3 |
| 26 | record drop and take registered, registered opens of stage A | 15,442 | 9,572 | 149.7 | 149.5 | 127.3 |
| 27 | statistics queue in two banks of LUT RAM | 14,201 | 8,772 | 142.2 | 139.2 | 126.4 |

No run uses a DP16KD.

### Limiting paths of run 27

```
ERROR: Max frequency for clock 'clk': 142.23 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source b_search[3]_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.03 Source m_zero_TRELLIS_FF_Q_68.DI
Info: 2.13 ns logic, 4.90 ns routing
```

Run 27 reaches 153.8 MHz at best on grade 8 and 128.6 MHz on grade 7. Its
six worst paths fall on four places, each between 6.5 and 8.7 ns, of which
routing is 70 to 83 percent:

| Path | Seeds where it is worst | Delay |
|---|---|---|
| `b_search` through a record subtraction and four LUTs of its zero test into `m_zero` | grade 8 seed 1, grade 7 seed 3 | 7.03 ns, 7.78 ns |
| `exp_hot` or `rearm_pick` through the pick encoder and the queue input select into the `iq_mem` write data | grade 8 seed 2, grade 7 seed 2 | 7.18 ns, 8.67 ns |
| `k_held` through the row of K into the select `c_R_keep` | grade 8 seed 3 | 6.50 ns |
| `m_neg` through the rank count into `k_one_lower` | grade 7 seed 1 | 7.91 ns |

167 MHz is not reached because no single path sets the figure. The worst
paths of runs 20 to 27 fall in more than ten places, each a few LUTs deep
with long routes across the sixth of the device that the unit fills, and the
same netlist moves by 15 MHz between seeds (run 27, grade 8). The mapper
also makes the zero test of a record four LUTs deep behind the carry chain,
where two would do. The next cuts are listed under Next steps.

### Tests

The tracker testbench passes all 60 cases with run 27's source, the 45
earlier ones and 15 new ones. The new cases check the hazard of the derived
deadline compare.

| Case | Checks | Fails on |
|---|---|---|
| restart_at_deadline_20 to 34 | a window restarted 21 to 35 cycles after a hold, around its old deadline, closes exactly the time limit plus the closure delay of time_limit_0 after the restart | a copy without the direct set for the channel that W wrote the cycle before (time_limit_2 fails, and the cases after it fail on a slot it leaves in use), and a copy that sets the bit only for a limit of 2 and otherwise keeps the old compare (restart_at_deadline_27 closes 12 cycles after the restart instead of 39) |

Run 19's source passes the new cases too. `make test-top TB_JOBS=3` with run
27's source passes the self-test and 21 cases, and s5_heartbeat_at_e fails
as the listed miss. `make lint` shows no `%Error` and 112 warnings against
110, with three new unused-bit warnings on the borrow subtractions.

### Statistics gate

The tracker's statistics queue now sends only while `st_ready` of the
statistics unit is high (registered once more in the tracker), and the
issue gate stops descriptors and internal events alike while more than 16
words wait. Both versions were run with `make build/ooc/tracker-s8.log`
(grade 8, default seed) in the same hour, beside other place-and-route runs.

| Source | LUT4 | FF | DPR16X4 | DP16KD | Grade 8 (MHz) |
|---|---|---|---|---|---|
| before the gate | 12,348 | 9,016 | 238 | 12 | 97.95 |
| with the gate | 12,344 | 9,017 | 238 | 12 | 102.25 |

The worst path before ran from `c_decide_patch` to `w_r_keep` (2.19 ns of
cells, 8.01 ns of routing), and with the gate from `k_seq` to `c_s_eq`
(3.69 and 6.09 ns). No net of the statistics queue, its count or the ready
is on either path. The difference of 4.3 MHz is within the spread that
placement gives a netlist, so the change is taken as neutral. Grade 7 and
other seeds were not run.

The gate was taken back before it reached the main line: while it is
closed a live descriptor waits about 28 cycles, which the latency budget
does not cover. The tracker's source in the statistics unit got a queue
of 512 words in block RAM instead, and the tracker presents its words as
before ("Statistics events" under "Sizes and margins" in the
specification).

## Not checked or failed

`python3 tb/unit/run.py tracker` fails with "unknown unit: tracker", because
the unit runner has no tracker testbench. `make model` was not run, because
neither the stages nor the hold of stage B changed. Hold timing was not
examined, and the full design has not been placed with this source. Runs 20
to 26 were judged on two seeds on grade 8 and one on grade 7 only.

The derived deadline compare is exact only while `tick` advances by one
every cycle, as "Time base" in the specification requires. Stage M's expired
bit already relied on that. Values of `gap_lo`, `gap_hi` and `gap_op` while
`gap_valid` is low now differ from run 19, as does the sequence number of
the decision trace for internal events, which is not a port.

## Forwarding instead of the stall

The tracker no longer holds an event while a later stage carries its
channel. It takes one event per cycle and forwards between its stages
(Pipeline in Sequence tracker rules). Four versions were placed, each
synthesized as the `ooc` rule does (`make build/ooc/tracker.json`) and placed
with seeds 1 to 3:

```
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/ooc/tracker.json \
    --out-of-context --freq 167 --placer static --seed N --log build/ooc/r4/sS-N.log
```

| Figure | Run 27 (stall) | Run 28 | Run 29 | Run 30 | Run 31 |
|---|---|---|---|---|---|
| Commit | 4a70a1e | 3b914d2 | a33ba9f | not committed | de7d94b |
| LUT4 | 14,201 | 18,005 | 19,247 | 22,285 | 22,338 |
| Logic LUT4 | 7,741 | 10,973 | 11,407 | 13,125 | 13,178 |
| Carry LUT4 (two per CCU2C) | 3,658 | 4,230 | 5,038 | 6,358 | 6,358 |
| Distributed RAM and write ports | 2,802 | 2,802 | 2,802 | 2,802 | 2,802 |
| Flip-flops | 8,772 | 7,858 | 8,242 | 8,314 | 8,328 |
| Grade 8, seeds 1, 2, 3 (MHz) | 142.2, 139.2, 153.8 | 77.9, 81.7, 72.9 | 80.7, 81.0, 78.9 | 93.2, 97.2, 99.9 | 98.6, 99.3, 100.3 |
| Grade 7, seeds 1, 2, 3 (MHz) | 126.4, 115.4, 128.6 | not run | 71.0, 67.3, 68.8 | not run | 84.8, 87.8, 82.7 |
| Cycles between two events of one channel | 1 to 5 | 1 | 1, 2 for a release, expiry or re-arm | 1, up to 3 for a release, expiry or re-arm | as run 30 |

Neither grade reaches 167 MHz, and every forwarding version is slower than
the stalled tracker and than the 125 MHz core clock. Run 31 is the source of
this branch. Run 28's source is commit 3b914d2 with the loop variable of the
record update renamed, which changed no cell, and run 30's is commit de7d94b
without its last two changes (the expired bit read in K, the gap operation
worked out in W).

### Cause and fix

In run 28 stage C compared each event with the state that the decision of
the event ahead had just selected, so a 64-bit compare, the row, the
selection of the new 377-bit state and the forwarding multiplexers lay in
one cycle. Its worst paths ran from the window outputs of the decision into
the forwarded word of M (13.7 ns) and from the new record's rank through the
successor update (12.8 ns), with 10 to 12 ns of routing each.

Run 29 took the compares out of that loop. K compares a packet with the
eight values that the decision in C can leave in E, R and the announced
number, C selects among the compares by the decision that W now holds, and
W puts the new state together from registered selects. The figure moved
only to 79 to 81 MHz, because three paths of 12.3 to 12.7 ns took the loop's
place: W's selects through the new state and K's state multiplexer into a
64-bit subtraction (`c_near`), `c_patch` through the row into the gap fields
(`gap_hi_q`), and the new record's rank through the rank compares of the 48
records into the successor table (`rec_succ`).

Run 30 cut all three. K compares the packet with the values that W chooses
from and selects the compares after the carry chain as W selects; the gap
fields are worked out as selects that W applies to the values it holds; and
the successor of a new record is linked a cycle after W. An internal event
then decides on the state that K loaded, without the two decisions made
since, so it waits while either of the two events taken before it carries
its channel, and the successor links are never read a cycle too early. Run
31 also reads the expired bit in K and works out the whole gap operation in
W from C's registered row, which took the worst path of run 30 on seed 2.

| Path of run 31 | Seed | Delay |
|---|---|---|
| `k_seq` through a 64-bit subtraction, its upper-half zero test and the select of W's candidates into `c_near` | 1 | 10.14 ns, 6.96 ns routing |
| `k_end` through an equality compare and the select of W's candidates into `c_end_eq` | 2 | 10.07 ns, 8.05 ns routing |
| `c_patch` through the compare select, the row and the hold row into the statistics word `w_st_word1` | 3 | 9.98 ns, 7.85 ns routing |

```
ERROR: Max frequency for clock 'clk': 98.64 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source k_seq_TRELLIS_FF_Q_3.Q
Info:      setup  0.00 10.14 Source c_near_TRELLIS_FF_Q_1.DI
Info: 3.17 ns logic, 6.96 ns routing
```

Routing is 70 to 80 percent of every path. The forwarding adds a 377-bit
state word that W assembles and that the forwarding multiplexers of M, K and
C and the state RAM all read, and 18 compares of 64 bits in K. The unit grew
by 8,100 LUT4 against run 27, which lengthens every route, and its worst
paths now lie in K and in the decision of C, each five to seven LUTs after a
register or a carry chain.

### Next steps

- Work out the statistics words in W from the registered row, as the gap
  operation is, so that C only makes the selects of the new state.
- Register the raw compares of K and select them in C together with the
  decision of W, or split the 64-bit compares of K into halves a stage
  earlier for the values that are known then.
- Copy W's state word for each of its readers, as `pipe_reg` instances that
  synthesis keeps apart.
- Keep the record search and the state RAM of one channel group close to
  each other with a placement region.

### Tests

The tracker testbench passes 118 cases with run 31's source: the 60 earlier
ones and 58 new ones. Every descriptor is now checked to be decided exactly
five cycles after it is taken. Each new group was seen to fail on a bad
design:

| Cases | Checks | Fails on |
|---|---|---|
| r1_ab_spacing_0 to 5, r1_release_vs_live_0 to 5, r1_session_0 to 5 | two events of one channel at spacings of 0 to 5 cycles are taken that many cycles apart and decided as one at a time | a copy that always selects the compares of the state before the decision ahead (r1_ab_spacing_0, r1_session_0 and 1, and r1_forward_before_expiry_39) |
| r1_duplicate_0 to 5 | a copy of a held packet is dropped as a duplicate | a copy without the correction of the search for holds (all six) |
| r1_hold_vs_release_0 to 12 | a packet held in the cycles around two releases keeps the records in order | a copy that spaces internal events by one event, or not at all (r1_hold_vs_release_4 to 12, r1_release_vs_live_4 and 5, and 81 other cases) |
| r1_forward_before_expiry_35 to 50 | a forward that restarts the window just ahead of its expiry does not let the expiry close it | run 28's source without the override of the expired bit that it then had (37 and 38) |
| r1_rearm_discard_0 to 16 | a copy of a held packet decided after the re-arm discarded it is held, not counted a duplicate | a copy without the correction of the search for drops (3 to 6) |

The check that a jump in the delivered sequence is covered by a counted loss
now settles when a case drains, because the loss of a closure leaves through
the statistics queue and can follow the release behind it. A copy of run
28's source that counts every loss as zero fails it in 33 cases.

`make test-top TB_JOBS=3` passes the self-test and 22 cases with run 31's source,
murphi_4 among them, and s5_heartbeat_at_e fails as the listed miss. `make
lint` shows no `%Error`; the tracker has 10 warnings against 12 before.

### Not checked

Hold timing was not examined, and the whole design was not placed with this
source. It was synthesized and packed (`make synth`, `make pack` at commit
9756a26: 40,175 LUT4, 7,637 CCU2C, 1,276 TRELLIS_DPR16X4, 136 DP16KD and
48,968 flip-flops, packed without error). Runs 28 to 31 were placed with
seeds 1 to 3 only, and runs 28 and 30 not on grade 7.

## Run 32: review corrections

Run 32 is the source of commit 524d181, which gives every channel its own
CH_EXPECT_HI latch (a 32 x 32 LUT RAM) and replaces the descriptor throttle.
Descriptors now go first, one taken while an internal event waits closes the
next cycle to descriptors, and a post of W that finds the internal queue
without room becomes a probe or re-arm request of its channel, picked beside
the expiry requests. It was synthesized and placed as the runs above, with
seeds 1 to 3 on both grades:

```
TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS -Irtl/common $(ls rtl/*/*.v | tr '\n' ' '); \
    synth_ecp5 -nowidelut -top tracker -json build/ooc/tracker.json; \
    tee -q -o build/ooc/tracker-stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/ooc/tracker.json \
    --out-of-context --freq 167 --placer static --seed N --log build/ooc/tracker-sS-N.log
```

| Figure | Run 31 | Run 32 |
|---|---|---|
| Commit | de7d94b | 524d181 |
| LUT4 | 22,338 | 22,728 |
| Logic LUT4 | 13,178 | 13,442 |
| Carry LUT4 (two per CCU2C) | 6,358 | 6,388 |
| Distributed RAM and write ports | 2,802 | 2,898 |
| Flip-flops | 8,328 | 8,393 |
| Grade 8, seeds 1, 2, 3 (MHz) | 98.6, 99.3, 100.3 | 100.66, 100.77, 99.70 |
| Grade 7, seeds 1, 2, 3 (MHz) | 84.8, 87.8, 82.7 | 89.53, 85.47, 85.46 |

The figure did not move, because the change lies off the worst paths, which
are still the compares of K with the values that W chooses from. The latch
adds 96 LUT4 of distributed RAM, and the probe requests and their pick add
264 logic LUT4 and 65 flip-flops.

| Path of run 32 | Seed | Delay |
|---|---|---|
| `w_pre` into the candidates of K, a 64-bit compare and the select of W's E into `c_near` | 1 | 9.93 ns, 6.44 ns routing |
| `k_seq` through a 64-bit compare and the select of W's head end into `c_near` | 2 | 9.92 ns, 6.46 ns routing |
| `k_seq` through a 64-bit compare and the select of W's head end into `c_near` | 3 | 10.03 ns, 6.70 ns routing |
| grade 7: `w_pre` into `c_near`, as seed 1 of grade 8 | 1 | 11.17 ns, 7.09 ns routing |
| grade 7: `c_patch` through the compare select and the row into `w_r_end` | 2, 3 | 11.70 ns, 9.37 ns routing |

```
ERROR: Max frequency for clock 'clk': 100.66 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source w_pre_TRELLIS_FF_Q_246.Q
Info:      setup  0.00  9.93 Source c_near_TRELLIS_FF_Q.DI
Info: 3.49 ns logic, 6.44 ns routing
```

No timing change was tried in this run. The next steps of Forwarding
instead of the stall still apply. Hold timing was not examined and the whole
design was not placed with this source.

The source of commit e3aaef4, which keeps each window's start and recomputes its deadline when CH_TIME_LIMIT is written, gives 99.90 MHz on grade 8 seed 1 with the same commands (seeds 2 and 3 96.86 and 93.15 MHz, grade 7 seed 1 86.09 MHz, 8,605 flip-flops), and every worst path is still `k_seq` through K's compares into `c_near` or `c_s_eq` (seed 1 10.01 ns, 7.82 ns routing).

## Run 33: block RAM tables and smaller compares

Run 33 is the source of commit 3e1bc29. It moves the tables outside the loop
state from distributed RAM into 12 DP16KD and cuts the compares of K, the
count threshold and the rank updates of the hold records, with no change of
what the ports show in any cycle in which they are valid, except that
register reads are answered three cycles after the access instead of one and
return the state as W has written it up to the cycle of the access (Memories
in Sequence tracker rules). Each step was synthesized from the tracker file
alone and placed with one thread:

```
yosys -q -p "read_verilog -DSYNTHESIS -Irtl/common rtl/tracker/tracker.v; \
    synth_ecp5 -nowidelut -top tracker -json build/x/tracker.json; tee -q -o build/x/tracker-stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/x/tracker.json --out-of-context \
    --freq 167 --placer static --seed N --threads 1 --log build/x/tracker-sS-N.log
```

The source of commit 72b975f was placed again in the same way, as the figure
before the change.

| Figure | 72b975f | Run 33 (3e1bc29) |
|---|---|---|
| LUT4 | 14,846 | 12,362 |
| CCU2C | 3,249 | 3,170 |
| TRELLIS_DPR16X4 | 515 | 238 |
| TRELLIS_FF | 8,605 | 9,015 |
| DP16KD | 0 | 12 |
| LUT4 with carries and RAM (two per CCU2C, six per TRELLIS_DPR16X4) | 24,434 | 20,130 |
| TRELLIS_COMB after packing | 25,564 | 21,072 |
| Grade 8, seeds 1, 2, 3 (MHz) | 98.79, 98.74, 96.81 | 98.94, 96.04, 102.81 |
| Grade 7, seeds 1, 2, 3 (MHz) | 83.33, 84.95, 85.77 | 90.95, 88.55, 89.69 |

```
ERROR: Max frequency for clock 'clk': 96.04 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source c_decide_patch_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.41 Source w_st_word1_TRELLIS_FF_Q_14.LSR
Info: 2.30 ns logic, 8.11 ns routing
```

### Cause and fix

The distributed RAM of the tracker took about 3,100 logic-cell sites, a
sixth of the unit. The thresholds and staged values are now read at the
channel of A, one cycle before B needs them. The host copies of the limits
and the CH_EXPECT_HI latches share one block, because they share the bus's
write and read. The record payload is read in K at the next record that K
loaded, and the frame fields of the head in M at the head that K will load.
A block RAM read in the cycle of a write to the same word returns an
undefined word, so the tracker takes a bus write in the cycle of the
threshold read from the bus, W's hold of a new head in the cycle of the
frame read from W, and W's mirror write in the cycle of a register read from
W. The recomputed deadline keeps its two tables in LUT RAM, because it adds
them in the cycle of the read. This took 1,988 logic cells off (commit
d8cd68a).

K compared each packet with 18 values through two 65-bit subtractions and two
64-bit equalities. Commit 32e9bfb took the end compares from the difference
S - V and took 2,428 more cells off, but the end compares then waited for one
LUT more behind the carry chain, and seeds 1 and 2 fell to 92.87 and 91.88
MHz on paths from `k_seq` into `c_end_eq` (10.77 ns). Taking the carry of
the low sum from borrows instead of a second adder (86.66, 92.46 and 89.92
MHz) did not help, so run 33 compares through S - V and end - V again. The
equality of S now comes from a zero test of S - V, kept in three groups so
that the select in K takes them in one LUT, and the end keeps its equality.
C only used the end's equality together with its order, so K passes on the
end at or below each value. With zero tests of end - V as well, the end
compares were still the worst paths on two seeds (94.62 and 95.74 MHz), so
the end equality stays.

The count threshold was compared through three 64-bit chains in a row (the
held messages plus the count, less the head count, against the threshold),
which became the worst path on two seeds once K shrank. The counts stay below
2^25, and M now works out the room between the threshold and the packet
counts, so K compares the forwarded held messages behind one chain. The rank
updates take the order of a record against the new rank from one 7-bit
difference and step it with one adder (commit 67fbbd5, 628 cells). ABC mapped
the 32 deadline compares with the shared next tick into about 42 LUT4 each,
and 16 kept two-bit equalities per compare bring that to about 23 (commit
16bfe88, 532 LUT4). The decision of C takes a copy of `c_patch` of its own,
away from the 377 selects of C's state. Every rewrite of a pure function is
proved equal to the expression it replaces by `tb/tracker/compare_equiv.sh`
(yosys `sat`), which the tracker testbench runs.

| Step | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Grade 8, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 72b975f | 14,846 | 3,249 | 8,605 | 25,564 | 98.79, 98.74, 96.81 |
| d8cd68a, tables in 12 DP16KD | 14,518 | 3,250 | 8,951 | 23,576 | not placed (seed 1 stopped while routing) |
| 32e9bfb, end compares from S - V | 12,952 | 2,819 | 8,955 | 21,148 | 92.87, 91.88, not placed |
| 67fbbd5, rank updates | 12,522 | 2,720 | 8,955 | not packed | not placed |
| 16bfe88, deadline compares in pairs | 11,990 | 2,720 | 8,955 | not packed | not placed |
| not committed, low carry from borrows | 12,033 | 2,720 | 8,955 | 19,835 | 86.66, 92.46, 89.92 |
| not committed, zero tests of both differences | 11,877 | 3,135 | 8,947 | not packed | 99.00, 99.64, 94.77 |
| 6b929a9, as above with the count room from M | 11,916 | 3,170 | 9,014 | not packed | 98.69, 92.19, 98.24 |
| not committed, as above with the copy of `c_patch` | 11,893 | 3,170 | 9,015 | not packed | 98.56, 94.62, 95.74 |
| 3e1bc29, end equality kept | 12,362 | 3,170 | 9,015 | 21,072 | 98.94, 96.04, 102.81 |

On grade 8 run 33 is 0.8 MHz below 72b975f on its worst seed and above it on
the other two, and on grade 7 it is 4 to 8 MHz above it on every seed. Its
worst grade 8 paths are the decision of C into the statistics words (seeds 1
and 2, 10.11 and 10.41 ns, 77 and 78 percent routing) and W's new E through
the R > E flag into the data input of the mirror block (seed 3, 9.73 ns). On
grade 7 they are the zero test of S - V into `c_s_eq` (seeds 1 and 3, 10.99
and 11.15 ns) and the decision of C (seed 2, 11.29 ns), where 72b975f had the
equalities of the end and of S with the shared `k_end` and `k_seq` (11.66 to
12.00 ns, with 7.9 to 9.7 ns of routing). The unit still uses 20,130 LUT4
with carries and RAM against the budget of 5,500, and neither grade reaches
167 MHz.

### Tests

`make test-tracker` passes the 151 cases of the tracker testbench, the 150
earlier ones and registers_during_forwards, which reads and writes the
registers of a channel while W writes its state in almost every cycle. The
hazard cases pass 33 of 34, and internal_event_2_and_4_behind_packet fails as
the listed miss. The testbench keeps a LUT RAM copy of every moved table
(`tb/tracker/ram_check.svh`) and compares each read that a decision or an
answer uses. Copies of the source without the bus write in M, without W's
frame fields in C, and without W's mirror word each fail it, and so does a
copy that reads the payload a cycle earlier, at the next record that K will
load (r1_hold_vs_release_10 to 12). The three proofs of `compare_equiv.sh`
pass, and a copy whose equality of S leaves out the low bits, whose rank
test ignores the top bit of the difference, or that drops the negative count
fails its proof. `make test-top TB_JOBS=3` passes the self-test and 32
cases. `make lint` passes with no warning, and `make xcheck` passes.

The whole design at 3e1bc29, with the other units as on 72b975f, gives 41,511
LUT4, 7,635 CCU2C, 1,113 TRELLIS_DPR16X4, 51,391 TRELLIS_FF and 147 DP16KD
(`make synth`), and packs into 67,236 TRELLIS_COMB of 83,640, 80% against
the 85% of the figures before this run (`make pack`). `make gatesim` passes
basic_ab on the netlist (`tb_top: PASS`, 298 frames out, 223 trace events,
635 checks passed) after 1,195 s. `make model` passes both Murphi models (messages 6,476,618
states in 143 s, pipeline 6,916,133 states in 188 s); they do not read the
RTL, and the pipeline of their model is unchanged.

### Not checked

Hold timing was not examined, and the whole design was not placed with this
source. Values at the dispatch ports while `disp_valid` is low can differ
from 72b975f, because the frame fields of a head are read a cycle earlier
and a block RAM read that meets a write is not used. The intermediate steps
were placed with one to three seeds as the table shows, and only run 33 and
72b975f on grade 7. The window start and the copy of the time limit were
left in LUT RAM, for the reason given in Memories of Sequence tracker rules,
and no DP16KD beyond the 12 was tried.

## Expiry with the head at E

An expiry that finds the head at E now does nothing and sets the channel's
expiry request (Window closure in Sequence tracker rules), which adds one
compare term to two rows of stage C. The tracker was placed out of context
with `make build/ooc/tracker-s8.log` (grade 8, seed 1, static placer), from
the source before the change and after it:

| Figure | Before | After |
|---|---|---|
| LUT4 | 12,355 | 12,344 |
| CCU2C | 3,170 | 3,170 |
| TRELLIS_FF | 9,016 | 9,016 |
| TRELLIS_COMB after packing | 21,065 | 21,054 |
| Grade 8, seed 1 (MHz) | 97.00 | 100.23 |

```
before: ERROR: Max frequency for clock 'clk': 97.00 MHz (FAIL at 167.00 MHz)
before: Source k_seq_TRELLIS_FF_Q.Q to c_near_TRELLIS_FF_Q.DI, 3.50 ns logic, 6.81 ns routing
after:  ERROR: Max frequency for clock 'clk': 100.23 MHz (FAIL at 167.00 MHz)
after:  Source k_word_TRELLIS_FF_Q_3.Q to c_s_eq_TRELLIS_FF_Q_1.DI, 3.02 ns logic, 6.96 ns routing
```

Neither worst path passes through the expiry rows, so the difference is
placement noise. Other seeds and grade 7 were not run.

## Expiry held back behind a probe request

The expiry pick now leaves out a channel whose probe waits as a request
(Event order in Sequence tracker rules), which adds one input to each bit of
the expiry request vector ahead of the lowest-bit search. The tracker was
placed out of context with `make build/ooc/tracker-s8.log` (grade 8, seed 1,
static placer). The source before the change differs from the one of the
record above by the gap unit's room input, and it was not placed again, so
the column before is that record's:

| Figure | Before (previous record) | After |
|---|---|---|
| LUT4 | 12,344 | 12,253 |
| CCU2C | 3,170 | 3,170 |
| TRELLIS_FF | 9,016 | 9,016 |
| TRELLIS_COMB after packing | 21,054 | 20,963 |
| Grade 8, seed 1 (MHz) | 100.23 | 103.89 |

```
after: ERROR: Max frequency for clock 'clk': 103.89 MHz (FAIL at 167.00 MHz)
after: Source k_word_TRELLIS_FF_Q_265.Q to c_s_eq_TRELLIS_FF_Q_4.DI, 3.21 ns logic, 6.42 ns routing
```

The worst path does not pass through the pick, so the difference is
placement noise. Other seeds and grade 7 were not run.

## Why the unit is large and slow

The report has no hierarchy, so the split below is estimated from the
widths. The 48 hold records take about 3,000 LUT4 (a 34-bit subtraction and
zero detect each, the rank and its update). The 32 window deadlines are
compared with the tick twice, with this tick for the expired bit and with
the next one for stage M, which is about 1,400 LUT4 and 1,100 flip-flops.
The loop state of 377 bits per channel, the limits, the host mirror and
the record payload use 453 distributed RAM cells (2,718 LUT4 with their
write ports) and about 800 read multiplexers. The 64-bit compares of M,
the 64-bit fields that C chooses from, and the six stages of 64-bit
operands make up most of the rest.

Routing is two thirds of the worst path of every run. The unit fills a
fifth of the device, and each run's worst path is a different fanout or
control loop, so the gains of the last runs came from cutting one path at a
time.

## Next steps

- Keep the zero test of the record compare at two LUTs behind the carry
  chain, or compare for equality without the chain, because it is the worst
  path of run 27 on two seeds.
- Cut the path from the expiry and re-arm pick into the write data of the
  internal queue (`iq_mem`), the worst of run 27 on two seeds, whose route
  crosses the unit twice between the pick encoder and the select of the
  event that W posts.
- Register the channel match of the lower records for the rank count and
  `k_one_lower`, as M did before run 22.
- Move the record payload back into block RAM with an instantiated output
  register, read from stage B (about 600 LUT4).
- Try a placement region for the unit, because its spread, not its logic
  depth, sets the routing.

## Not checked

Runs 1 to 19 used one seed each, and hold timing was not examined. The runs
were made out of context only, so the full design has not been placed with
run 19's source. The top-level testbench and the Python model were not run
against that source, and the Python model does not yet drop a packet 2^32 or
more above `E` as a hold overflow (row 9 of Sequence tracker rules).
