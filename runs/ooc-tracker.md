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

The last run (19) reaches 127.2 MHz on grade 8 and 110.6 MHz on grade 7,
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

- Keep one bank of deadline compares and derive the other from it, with
  direct sets for time limits of 0 to 2 (about 700 LUT4).
- Move the record payload back into block RAM with an instantiated output
  register, read from stage B (about 600 LUT4).
- Register the saturation of the lost counts in K instead of M, which is
  the worst path of run 19.
- Put the gap fields of C in a block of its own with a copy of the row, as
  for `E`, `R` and `announced`; the worst grade 7 path of run 16 ran into
  `gap_lo`.
- Try a placement region for the unit, because its spread, not its logic
  depth, sets the routing.

## Not checked

No run used another seed, and hold timing was not examined. The runs were
made out of context only, so the full design has not been placed with this
version. The top-level testbench and the Python model have not been run
against it, and the Python model does not yet drop a packet 2^32 or more
above `E` as a hold overflow (row 9 of Sequence tracker rules).
