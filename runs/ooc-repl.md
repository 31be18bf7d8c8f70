# Replicator out of context

The replicator (`replicator`, with the hold buffer `hold_buffer` and the small
FIFOs `repl_fifo` inside it) and the slot pool (`slot_pool`) were placed and
routed alone at 167 MHz on speed grades 8 and 7. The hold buffer was also run
alone to show its share. You can repeat a run with these commands, where `S`
is 8 or 7:

```
yosys -p "read_verilog -Irtl/common rtl/repl/replicator.v rtl/repl/hold_buffer.v \
    rtl/repl/repl_fifo.v; synth_ecp5 -nowidelut -top replicator -json build/repl/replicator.json"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/repl/replicator.json \
    --out-of-context --freq 167 --placer static --log build/repl/replicator-sS.log
```

The slot pool and the hold buffer are run the same way with their own source
file and `-top slot_pool` or `-top hold_buffer`.

## Results

COMB, FF and the frequencies are from the routed design. COMB counts LUT4
cells, both halves of each CCU2C and the logic halves of distributed RAM.

| Unit | LUT4 | CCU2C | COMB | FF | DP16KD | Grade 8 | Grade 7 |
|---|---|---|---|---|---|---|---|
| Replicator with hold buffer | 4,594 | 858 | 8,108 | 5,382 | 52 | 154.4 | 129.0 |
| Hold buffer alone | 670 | 0 | 672 | 1,536 | 48 | 190.6 | 162.4 |
| Slot pool | 194 | 31 | 414 | 101 | 0 | 208.5 | 186.1 |

Frequencies are in MHz, against 167 MHz. The replicator misses 167 MHz on both
grades. The slot pool meets it on both grades, and the hold buffer alone meets
it on grade 8 and misses it on grade 7, where the path from the block RAM
output into its output register limits it.

The budgets are 4,000 LUTs and 4 block RAMs for the replicator and 3,000 LUTs
and 48 block RAMs for the hold buffer. The hold buffer alone uses 672 COMB, so
the replicator logic takes about 7,440 COMB, nearly twice its budget. Its
four block RAMs are the output-port table (two DP16KD, because a true
dual-port 32-bit table needs two) and the statistics record queue (two). The
largest users of logic are the twelve port queues and their room counters
(distributed RAM, three adders and three compares per port), the stream
table and word counters of the copy bus, and the per-slot reference counts.

## Run history

The first version decided a dispatch, allocated its stream and computed the
grant of the copy bus in single cycles, and ran at 64 MHz. Each later run
moved one long path behind a register. These are the causes and fixes, in
order:

1. The hold buffer read selected 12 banks with a 128-bit multiplexer (2,372
   LUT4 alone). Banks that are not read now give zero through the block RAM
   output reset, so an OR selects the bank (672 COMB). Port queues went from
   64 to 32 handles, and a lag limit above 32 acts as 32.
2. Index arithmetic such as `head[port*6 +: 6]` was mapped to a MULT18X18D.
   All such selects are one-hot AND-OR trees now.
3. The dispatch decision read the port state of the same cycle. It now works
   on a snapshot taken a cycle earlier and corrects it with the ports started
   and the queue pushes of the last two cycles. Stream starts, slot
   accounting and reference counts follow in later cycles.
4. The bus grant fed the table read and the word counters in one cycle. The
   grant is now registered as a one-hot, and the entry counters, the table
   read and the memory address each take their own cycle.
5. A block RAM without its output register needs 4.26 ns from the clock. The
   output-port table, the hold banks and the statistics records are now read
   into a register before any logic.
6. Remaining paths were cut by registered last-word flags, a balanced
   popcount, lowest-bit searches in groups of four, and registered FIFO fill
   flags.

The last runs still fail on grade 8. In run 17 the worst path went from the
slot of a dispatch through the 48-way `hold_busy` lookup and the free decision
into `free_pending`. Run 18, the same logic with one unused wire removed, was
placed differently, and its worst path is the subscription look-up with the
room compare into the dispatch snapshot:

```
Info:   clk-to-q  0.40  0.40 Source a2_slot_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.00 Source free_pending_TRELLIS_FF_Q_40.DI
ERROR: Max frequency for clock 'clk': 142.78 MHz (FAIL at 167.00 MHz)

Info:   clk-to-q  0.40  0.40 Source s0_ch_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.47 Source s1_ready_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 154.44 MHz (FAIL at 167.00 MHz)
```

| Run | Change | COMB | FF | Grade 8 |
|---|---|---|---|---|
| 1 | first version | 9,948 | 4,712 | 64.4 |
| 2 | hold banks selected by OR, 32-entry queues, tables in block RAM | 7,096 | 3,057 | 59.1 |
| 4 | decision from a snapshot, registered starts, new slot pool, no multiplier | 7,836 | 3,560 | 88.0 |
| 5 | one-hot grant, table read a cycle after the grant | 7,876 | 3,568 | 94.1 |
| 6 | slot accounting two cycles after the decision | 7,910 | 3,593 | 105.5 |
| 7 | grant computed from registers, round robin in rounds | 7,945 | 3,593 | 102.2 |
| 8 | block RAM outputs registered, queued starts fixed a cycle ahead | 7,968 | 5,183 | 118.0 |
| 9 | balanced popcount | 8,105 | 5,183 | 124.8 |
| 10 | dispatch start from registers, last-word flags, grouped searches | 8,087 | 5,267 | 129.2 |
| 11 | free decision registered | 8,045 | 5,274 | 133.8 |
| 12 | arbiter vectors kept through synthesis | 8,056 | 5,274 | 137.6 |
| 13 | slot taken for any lagging port, returned when unused | 8,028 | 5,275 | 118.9 |
| 14 | reference count independent of the hold decision | 8,049 | 5,275 | 132.1 |
| 15 | registered fill flag of the hold request FIFO | 8,171 | 5,276 | 121.8 |
| 16 | fill flag from a count, grouped free search | 8,096 | 5,329 | 135.5 |
| 17 | registered statistics records, slot lookup at the input | 8,117 | 5,382 | 142.8 |
| 18 | unused wire removed (committed source) | 8,108 | 5,382 | 154.4 |

On grade 7, run 16 reached 125.4 MHz, run 17 105.3 MHz and run 18 129.0 MHz.
The grade-7 path of run 17 is a block RAM read of the hold buffer, 5.05 ns
from the clock to the output without the output register, plus 4.45 ns of
routing to the register that takes it:

```
Info:   clk-to-q  5.05  5.05 Source holds.bank[10].mem.0.0.DOB0
Info:    routing  4.45  9.50 Net holds.bank[10].q[18]
ERROR: Max frequency for clock 'clk': 105.26 MHz (FAIL at 167.00 MHz)
```

Synthesis maps every inferred block RAM with `REGMODE` set to `NOREG`, so on
grade 7 a block RAM read leaves less than 1 ns for routing at 167 MHz. In run
18 the grade-7 path is the read of the reference counts of a finished copy
from distributed RAM, with the forwarding multiplexer.

All rows are post-route. Run 3 was stopped before it finished. The frequency
moves by several MHz from one synthesis and placement to the next, as runs 17
and 18 show, and runs 13 and 15 each added one slow path that the following
run removed.

## Slot pool

The first slot pool searched the free map for the lowest two free slots in
every cycle and reached 102 MHz (two 48-bit carry chains and an encoder). A
grouped search reached 95 MHz, and a pipelined search would have handed out
one slot twice. The pool now gives never-used slots in ascending order and
then freed slots in the order they came back, from a ring whose two oldest
entries sit in registers. Each port holds an offer and a spare, so a port can
take in consecutive cycles. The ring version reached 148 MHz, and 208.5 MHz
once its pointers and fill flags depended on registers only.

## Testbench

`tb/repl/run.sh` builds `tb/repl/tb_replicator.v` with Verilator and runs it.
The testbench drives dispatches, hold requests and host frames against fake
feed buffers, egress FIFOs behind two registers and a host FIFO, and checks
every byte each port receives, the order per port, the rewritten UDP ports and
checksum (by recomputing it over the frame), the meta fields, the reserve rule
for released frames, every feed and slot free, and the port statistics against
what was received. Frames that a port did not receive must match its lag and
slot drop counts. The last run passed:

```
[13738] idle port start: word 0 after 17 cycles, word 2 after 19 cycles
[132504] line rate to all ports: 1911 frames received, 0 not delivered, 0 errors so far
[300355] slow port 11 dropped 75 frames, ports 0 to 10 dropped 0
[331629] release in the cycle after the hold: 3972 frames received, 243 not delivered, 0 errors so far
[412502] release burst to unequal ports: 4012 frames received, 303 not delivered, 0 errors so far
[686734] slot exhaustion and drops: 4080 frames received, 535 not delivered, 0 errors so far
[693059] feed frees 543, slots taken 332 and freed 332, released frames checked for reserve 58
PASS: replicator testbench, 543 frames built
```

`tb/repl/mutants.sh` plants four bugs in copies of the replicator and expects
the testbench to fail on each: copies read from a slot before its hold copy
ends, no reserve for released frames, a wrong sign in the checksum update, and
a feed frame freed at its first word. The last run caught all four:

```
mutant early_slot_read: caught (44 errors, first: ERROR cycle 322655: port 1 frame 0 out of order or not expected)
mutant no_reserve: caught (21 errors, first: ERROR cycle 334676: port 11 released frame 379 admitted without reserve)
mutant checksum_sign: caught (2675 errors, first: ERROR cycle 126: port 0 frame 1 UDP checksum 1c24 wrong after rewrite)
mutant early_feed_free: caught (6096 errors, first: ERROR cycle 126: port 0 frame 1 byte 80 is e0, expected 9a)
PASS: every mutant caught
```

## Not checked

These items failed or were not checked:

- 167 MHz is missed on both grades (154.4 and 129.0 MHz). On grade 8 the
  remaining paths are single-cycle decisions (subscription look-up, slot
  accounting, dispatch decision, free selection). On grade 7 a block RAM read
  without its output register leaves less than 1 ns for routing, so every
  block RAM of the unit is at risk there.
- The replicator uses about 7,440 COMB against its 4,000-LUT budget. No
  attempt was made to reduce it after the timing work.
- The first three words of a frame reach an idle port's egress FIFO 19 core
  cycles after the dispatch (152 ns, with the two top-level registers). The
  architecture's latency table gives 12 cycles for admission, first bus turn
  and the first three words, so the total estimate grows from 336 ns to
  392 ns, within the 800 ns limit. The testbench allows 20 cycles. It allowed
  16 until the pipelining for timing added stages.
- The slot pool does not offer the lowest free slot, as described above.
- A port queue holds 32 handles, so a lag limit above 32 acts as 32.
- The statistics record queue holds 512 records. A record that finds it full
  is lost without a count. The testbench would see a lost record only as a
  counter mismatch. A frame is counted as copied when its copy starts.
- The replicator keeps room for eg_free to show a write six cycles after its
  own `eg_we`. The subscriber port registers `wr_free` a cycle after the write,
  which fits, but the top level was not simulated.
- `slot_take` is decided in the same cycle as the dispatch and goes straight
  to the pool. Out of context this output path is not timed.
- Not simulated: a core reset in mid-traffic, a port disabled with frames
  queued, subscription changes during traffic, host FIFO room under load and
  `hr_online` falling during a host copy, and the round-robin share of each
  stream. The testbench runs in Verilator only. Icarus compiles the units but
  did not run the testbench.

## Fault fixes

Four faults were found after the runs above: two unit testbench cases of the
replicator and two of the slot pool failed, the top-level release burst case
lost released frames, and the host path had no bound on how long a host frame
keeps its feed buffer space. The port lists of `replicator` and `slot_pool`
are unchanged. The results below come from the sources as they now stand.

### Hold slots never freed

The unit cases `lagging_port` and `release_reserve` ended with 4 and 6 hold
slots taken. The per-slot reference counts live in distributed RAM without a
reset. In Icarus the done count of a slot that never had a copy reads as
unknown, so the free compare after the last copy never came true and the
slot stayed taken for good. Verilator starts memories at zero, which is why
the development testbench passed.

```
ERROR 391248 ns: lagging_port: lagging port: 4 hold slots never freed
ERROR 906720 ns: release_reserve: release reserve: 6 hold slots never freed
```

Both count memories now load zero at configuration through an `initial`
block, which synthesis places in the INITVAL of the LUT RAM at no cost. The
counts are only compared with each other, so values left by a core reset do
no harm.

### Release burst lost frames

In `r2_release_burst` ports 0 and 11 copied 24 of 45 released frames. The
statistics show the rest as lag drops (counter 1 of port 0 is entry 1025):

```
1025 21 0
1027 24 0
```

The lag limit was applied to released frames, and released frames counted
toward it, so a burst of 45 against the reset limit of 16 dropped 21. The
content error the checker gave for frame 25 was the first frame after the
drops compared with the frame it expected there. The lag count of a port now
counts live frames only, and a released frame is never dropped for lag, so
the live frames behind a burst are queued, not dropped. Port queues grew from
32 to 64 entries. Each entry is a distinct slot, so a queue never holds more
than 48 and never overflows. A PORT_LAG_LIMIT of 48 or more never drops a
frame for lag, and values above 63 act as 63.

### Slot pool offered one slot of two

With two slots free, port 0 could hold both as its offer and spare while
port 1 offered nothing. A spare now moves to the other port when that port
has no offer, and new slots fill the offer of port 0, the offer of port 1,
then the spares. The pool still does not offer the lowest free slot. The
number of slots taken from the ring is found from the registers and the takes
alone, because the first version of the fix put the move logic in front of
the ring pointers and fell to 155.9 MHz on grade 7.

### Host path bound

A host frame waited in a single buffer for bus cycles that nothing else
wanted, and `host_ready` stayed low while it waited. Now at most two host
frames wait: the head, and the next one or the copy in progress. A host frame
that arrives while two wait is freed at once and counted as a host frame
dropped (feed counter 6). A running host copy that has gone 14 cycles without
the bus takes the next cycle ahead of everything else, so it gets at least
one cycle in 16. `host_ready` is low only while such a drop waits for the
feed free FIFO.

The forced host turn takes 7.8 M words/s at most. With every priority turn
also taken, each of the 14 other streams is left (125 - 8.93 - 7.81)/14 =
7.73 M words/s, below the 7.81 M words/s that a port drains. Host copies only
start while the host FIFO has room for the whole frame, so over time they are
held to the bridge rate of 3.75 M words/s, which leaves 8.02 M words/s.

### Timing

The fixes added three long paths: the host drop register was judged from the
dispatch accounting (143.2 MHz), the 64-entry queue read fed the start search
(146.6 MHz), and the host wait counter was reset from the bus grant (121.9 MHz
on grade 7). The drop register now waits on registered dispatch flags, the
queue head and its empty flag are registered for the start search, and the
counter is reset from the registered grant. Synthesis also took the forwarded
read of the done counts for a transparent read port and moved the read into
the W stage, so the forwarding is now decided a cycle early from the b3 slot.
The head of the host queue moves a cycle after its start, to keep the start
decision off the move.

Two more changes were tried and taken out again. Choosing the hold request
FIFO from a flag a cycle old and keeping the host entry state in a register
gave 145.1 and 125.4 MHz, with the worst paths in logic that neither touched
(host room count, slot free decision).

| Run | Change | COMB | FF | Grade 8 | Grade 7 |
|---|---|---|---|---|---|
| 18 | before the fixes | 8,108 | 5,382 | 154.4 | 129.0 |
| 19 | four faults fixed | 8,709 | 5,490 | 143.2 | not run |
| 20 | host drop from registers | 8,703 | 5,490 | 142.7 | not run |
| 21 | done count forwarding a cycle early | 8,718 | 5,494 | 142.6 | 121.9 |
| 22 | host wait from the registered grant, head moves after the start | 8,722 | 5,494 | 146.6 | not kept |
| 23 | registered queue heads | 8,655 | 5,506 | 152.4 | 135.7 |
| 24 | hold FIFO flag, registered host entry state | 8,648 | 5,508 | 145.1 | 125.4 |
| 25 | run 23 sources again (final) | 8,655 | 5,506 | 152.4 | 135.7 |

Run 19 used a reset bit per slot for the done counts instead of the
configured zero. The grade-7 log of run 22 was overwritten before it was
read.

The slot pool reaches 196.9 MHz on grade 8 and 177.5 MHz on grade 7 with 440
COMB and 101 FF (414 and 101 before).

### Tests

| Test | Before | After |
|---|---|---|
| Unit, replicator | 5 passed, 2 failed | 7 passed |
| Unit, slot pool | 2 passed, 2 failed | 4 passed |
| `tb/repl/run.sh` | failed, 1,761 meta errors | passed, 789 frames |
| `tb/repl/mutants.sh` | 4 of 4 caught | 7 of 7 caught |
| `r2_release_burst` | 624 passed, 8 failed | 633 passed |
| `basic_ab` | not run | 633 passed |
| `r8_answer_span` | not run | 633 passed |

The development testbench failed before any change because the word 0 meta
field now carries the feed B bit. The testbench accepts that bit only for a
feed B frame that is not released, and accepts zero for it too, because it
does not know which copies went through a slot. It now also checks that the
40 released frames of the burst reach both ports, that three frames released
to a port over its lag limit all arrive, and that every port of a queued start
has that slot at the head of its live queue. The new case `host path bound`
keeps the bus busy with twelve one-port channels draining at four times line
rate and hands over three host frames of 1,000 bytes:

```
[849235] host path bound: bus busy 8947 of 9000 cycles, 66 host turns forced
[849235] host path bound: 2 copied, 1 dropped, longest word gap 15 cycles, longest feed buffer hold 1129 cycles, host_ready low at most 2 cycles
```

Run against the replicator as it was before the fixes, the same case fails
three of its checks:

```
[718053] host path bound: 3 copied, 0 dropped, longest word gap 827 cycles, longest feed buffer hold 975 cycles, host_ready low at most 967 cycles
ERROR: host frames copied 3 and dropped 0, expected 2 and 1
ERROR: host copy went 827 cycles without the bus
ERROR: host_ready low for 967 cycles
```

Three mutants were added to `tb/repl/mutants.sh`: released frames subject to
the lag limit, no forced host turn, and no limit on waiting host frames. A copy
of the replicator whose registered head ignores the empty flag makes the head
check fire (`port 3 joined a start of slot 0 with another head`). That copy
is not in the mutant script.

### Not checked

- Grade 8 is 152.4 MHz against 154.4 MHz before the fixes and 167 MHz
  required, so the unit is 2 MHz slower than before. The worst paths move
  between the slot free decision, the start multiplexer and the host room
  count from one placement to the next. Grade 7 is 135.7 MHz (129.0 before).
- The replicator grew from 4,605 to 4,853 LUT4 in synthesis and from 162
  to 210 distributed RAM blocks, against a budget of 4,000 LUTs that it
  already exceeded. About 150 LUT4 and all 48 extra RAM blocks are the
  64-entry queues. Nothing was cut elsewhere.
- The feed buffer hold check of the host case (3,104 cycles) did not fail on
  the replicator before the fixes, because the bus left 52 idle cycles in
  that run. A host start still waits behind dispatch starts and hold starts,
  which the forced turn does not cover.
- A forced host turn can delay an idle port's first three words by a cycle.
  The idle start still measures 19 cycles against the testbench limit of 20.
- The slot pool change was run in the unit testbench and the development
  testbench, but its spare move was not checked for fairness between the
  ports.
- The top-level cases were first run on a copy of the repository and then in
  the working tree with the final sources, where each passed with 633 checks.
  Each was run once, on its committed seed.

## Timing pass from commit 0b2b319

This pass starts from commit 0b2b319. Synthesis reads all of the RTL with
`-DSYNTHESIS`, as `make ooc` does, and each netlist was placed and routed
at 167 MHz with the static placer on seeds 1 to 3. At the start the unit
reached 141 to 145 MHz on grade 8. The worst paths were the hold look-up
of a dispatched slot into `free_pending` (seven LUTs), the statistics
serializer through its lowest-bit carry chains into `st_id_q`, and the
host start from the compare on the started table entry (six LUTs with
5.6 ns of routing), which also limited grade 7:

```
Info:   clk-to-q  0.40  0.40 Source a2_slot_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.90 Source free_pending_TRELLIS_FF_Q_12.DI
ERROR: Max frequency for clock 'clk': 144.91 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source x_lag_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.97 Source st_id_q_TRELLIS_FF_Q_8.DI
ERROR: Max frequency for clock 'clk': 143.39 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source start_q_entry_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.28 Source hb_fh_TRELLIS_FF_Q_6.CE
ERROR: Max frequency for clock 'clk': 120.71 MHz (FAIL at 167.00 MHz)
```

Out of context a net between two logic cells takes 0.5 to 2 ns after
placement, so six LUT levels just meet 6.0 ns and seven do not. Before each
run the synthesized netlist was searched for paths of six or more LUT levels
between registers, and each one found was cut, mostly by forming a term a
cycle early from the registers that feed it. The changes keep every port
value in the same cycle, except the subscription look-up noted below.

- Slot accounting. The hold state and the done count of a dispatched slot
  are looked up in the A stage with the changes of that cycle applied, and
  the slot is decoded to a one-hot there. The reference count is summed in
  two steps, its zero test comes from two flags, and the lowest pending free
  comes from a carry chain.
- Queued starts. The filling test reads a group of eight slots in one cycle
  and the slot's bit in the next. The pops, the live pops, the entry and the
  lowest port are registered with the group, and a repeat of the slot just
  committed is found from registers in the cycle it would commit.
- Start arbitration. Hold and host readiness leave out the cycle after
  their own start, so the idle test of a queued start is one gate. The
  started entry is kept as a one-hot (`start_q_hot`) beside its number, the
  next hold request is registered (`hold_next`, with an entry pushed into an
  empty FIFO passed straight in), and the push of each port takes its hold
  terms from the decision stage.
- Copy bus arbiter. The last-word and last-turn flags of the granted stream
  are registered with the grant from their next values (`b1_last`,
  `b1_prio_last`), and the group flags of the lowest-bit searches are kept
  through synthesis.
- Other paths. The empty and full flags of `repl_fifo` are registered. The
  ones' complement adds form the sum and the sum plus one side by side. The
  statistics serializer keeps one work vector, a phase one-hot and a
  registered flag for the last port of the vector, and sends the same
  records in the same cycles as before.

The subscription of a dispatch is now read at the input register, beside
`s0_filling`. A dispatch therefore no longer sees a subscription write made
in the cycle in which the dispatch arrives. Out of context this input path
is not timed.

The hold buffer went from twelve banks of four blocks (512x36) to six banks
of eight blocks (1024x18), still 48 DP16KD. The read is an OR of six banks
instead of twelve, which saves 536 LUT4 and 768 registers. The bank enables
are decoded a cycle ahead, because they reach blocks all over the die. The
hold buffer section of the engine specification still describes twelve
banks of four blocks.

The final netlist misses 167 MHz on every seed. Its worst paths are six
LUTs with 4.6 to 4.8 ns of routing, in the dispatch decision, in the busy
flags through the queued pops, and in the arbiter loop:

```
Info:   clk-to-q  0.40  0.40 Source a_want_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  6.10 Source a_push_any_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 163.99 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source a_start_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.24 Source busy_TRELLIS_FF_Q_8.DI
ERROR: Max frequency for clock 'clk': 160.23 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source entry[1].prio_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.09 Source b1_prio_last_TRELLIS_FF_Q_11.DI
ERROR: Max frequency for clock 'clk': 164.20 MHz (FAIL at 167.00 MHz)
```

Grade 7 is limited by the same logic paths, the arbiter on seed 1 and the
busy flags on seeds 2 and 3, and no block RAM read appears in any report.
The DP16KD output register was therefore not used, and no DP16KD model was
added for simulation.

| Netlist | LUT4 | CCU2C | COMB | FF | DP16KD | Grade 8, seeds 1/2/3 | Grade 7, seeds 1/2/3 |
|---|---|---|---|---|---|---|---|
| 0b2b319 | 4,834 | 858 | 8,636 | 5,506 | 52 | 144.9 / 141.2 / 143.4 | 120.7 / 118.9 / 129.7 |
| this pass | 4,588 | 871 | 8,436 | 5,127 | 52 | 164.0 / 160.2 / 164.2 | 146.2 / 141.0 / 145.8 |

Frequencies are in MHz, against 167 MHz. LUT4, CCU2C and FF are synthesis
counts and COMB is the routed count. A fourth seed of the final netlist
reached 157.4 MHz on grade 8.

Intermediate netlists moved by up to 10 MHz from seed to seed, and the
worst path moved with them. One of them reached 167.8 MHz on seed 1 and 157.8 and
157.7 MHz on seeds 2 and 3, so it is not counted as meeting 167 MHz.

Two later changes were tried and taken out. The idle test of queued starts
was registered from the next values of the four start flags, and then the
subscription select was made an AND-OR of a decoded channel. The first
reached 163.1, 146.6 and 171.1 MHz on seeds 1 to 3, the second 166.0, 154.3
and 155.0 MHz, both lower at worst than the final netlist. With the busy
path gone, three of the six placements were limited by block RAM reads, a
hold bank or the output-port table, 4.26 ns from the clock to DOB and 1.8
to 2.6 ns of routing to the register that takes the data:

```
Info:   clk-to-q  4.26  4.26 Source holds.bank[0].mem.0.2.DOB1
Info:    routing  2.56  6.82 Net holds.bank[0].q[37] (35,46) -> (86,47)
ERROR: Max frequency for clock 'clk': 146.56 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source out_ports.0.0.DOB0
Info:    routing  1.76  6.03 Net b3_port_word[0] (58,46) -> (75,48)
ERROR: Max frequency for clock 'clk': 165.95 MHz (FAIL at 167.00 MHz)
```

The DP16KD output register would remove these paths on both grades, once
the logic paths are shorter. It was not made in this pass.

### Tests

The registered hold request is new, so the unit testbench has a new case,
`hold_push_meets_start`. A lagging frame waits for its hold copy while a
tracker hold enters the empty tracker FIFO, at six offsets between the two.
The hold start in the next cycle must take the tracker hold, and the case
counts the cycles where that happens:

```
INFO 293888 ns: hold_push_meets_start: 1 pushes met a hold start
CASE hold_push_meets_start PASS 1737 checks
```

With the bypass of the pushed entry removed, the case fails 16 of its 614
checks (`feed 1 tag 41 freed but not in use`), and the other cases pass.

| Test | Result |
|---|---|
| Unit, replicator | 8 passed |
| `tb/repl/run.sh` | passed, 789 frames |
| `tb/repl/mutants.sh` | 7 of 7 caught |
| `make test-top TB_JOBS=3` | 21 passed, `s5_heartbeat_at_e` failed as its listed miss |
| `make lint` | no `%Error` |

### Not checked

- 167 MHz is missed on both grades. The best grade-8 figure of the final
  netlist is 164.2 MHz, and the remaining paths are six LUT levels in the
  dispatch decision, the busy flags and the arbiter loop. Behind them come
  the block RAM reads, for which no DP16KD output register was tried.
- The unit uses 4,588 LUT4 against its budget of 4,000.
- The subscription look-up and `s0_filling` now share the input path from
  the tracker, and the whole design was not placed and routed.
- The registered hold request relies on a hold start never following a hold
  start. The new case met that timing once in its six offsets.
- `make ooc` and the summary of all units were not rerun.

## Copy-bus share, host limits and 167 MHz from commit 60e1af4

This pass changes the copy-bus arbitration to the one that "Copy bus share"
in the engine specification derives, builds the two host limits into the
replicator, and closes 167 MHz on grade 8. Every netlist was synthesized
from all of the RTL with `-DSYNTHESIS` and placed and routed alone at
167 MHz with the static placer, on seeds 1 to 3, with the commands at the
top of this record and `--seed`.

### Arbitration and host path

The host copy is now one of the 15 round-robin streams, so the forced host
turn is gone. A host frame at the head starts ahead of hold starts and
waits only for direct starts (a drop also for a feed frame decision). The
limit of two waiting host frames was already in the replicator, in its head
and next registers, and the feed port is unchanged. Priority turns are for
live frames of four words or more, run as the stream of an idle port, need
one of four tokens (one added every 40 cycles), and mark the stream as
having had its turn in the round. The priority choice is registered a cycle
ahead and masks the round-robin requests while it runs.

### Timing

The first netlist with the new arbitration fell to 147 to 154 MHz, on the
queued-start and direct-start entry searches that the idle-port stream
added. The fixes, in order, cut one path each: both entry searches
registered and chosen at the start, the queue head compare a cycle before
the room compare, a copy of the busy flags beside the queued starts, the
hold buffer and the statistics record queue on DP16KD with the output
register (`ram_1024x18`, three blocks for the records instead of two), the
output-port table in LUT RAM (two blocks fewer), the B4 and W slot compares
and decodes from registers, the queue pop gate and the dispatched flag of
an ending hold copy registered from the next values of their terms, the
any-direct and any-want flags registered in four groups, the feed free
push registered once, the record push registered as three terms, the
priority choice a cycle ahead with one block register for last words and
priority turns, and the slot free picked per group of eight without a carry
chain. The last netlists moved between 156 and 177 MHz from seed to seed
before the free pick was changed:

```
Info:   clk-to-q  0.40  0.40 Source free_pending_TRELLIS_FF_Q.Q
ERROR: Max frequency for clock 'clk': 164.61 MHz (FAIL at 167.00 MHz)
```

Commit ec0881f met 167 MHz on all three seeds. Its worst paths are the
round-robin taken flags, the dispatched hold-slot compare and the block
flags, each five or six LUTs:

```
Info:   clk-to-q  0.40  0.40 Source entry[12].running_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.90 Source taken_TRELLIS_FF_Q_11.DI
Info: Max frequency for clock 'clk': 169.43 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source s1_fh_TRELLIS_FF_Q_28.Q
Info:      setup  0.00  5.94 Source a_hold_set_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 168.32 MHz (PASS at 167.00 MHz)
```

The next commit, c2a92b1, only named unused bits for lint, and moved seeds
1 and 3 to 165.3 and 161.7 MHz, so the margin lies within what a new
placement changes. Two more paths were cut after it, the hold-set flag of
the dispatch look-up (split into two registers, commit 5186a5b) and the
full flag of the record queue, which then limited seed 3:

```
Info:   clk-to-q  0.40  0.40 Source rec_rd_TRELLIS_FF_Q_1.Q
Info:      setup  0.13  6.01 Source rec_block[2].ram.ram.WEA
ERROR: Max frequency for clock 'clk': 166.47 MHz (FAIL at 167.00 MHz)
```

A full flag registered from the next pointers put the pop and a ten-bit
add in front of it and fell to 133.6 to 148.6 MHz (commit 1495abe,
reverted). The room flag of commit 76cd724 is registered from pointers a
cycle old instead and keeps two entries spare, so the queue now drops a
record at 510 entries rather than 512. Commit 76cd724 meets 167 MHz on all
three seeds, with the arbiter and the queued-start entry search as its
worst paths:

```
Info:   clk-to-q  0.40  0.40 Source q4_match_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.93 Source q5_idle_entry_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 168.61 MHz (PASS at 167.00 MHz)
```

Grade 7 reaches 133.6 to 151.1 MHz at commit 76cd724, against 136.1 to
148.1 at 60e1af4, and no block RAM read appears in its reports. Its worst
paths are the subscription look-up from the dispatch channel into
`s0_subscribed` and the round-robin taken flags:

```
Info:   clk-to-q  0.46  0.46 Source subscribe_set_TRELLIS_FF_Q_12.Q
Info:      setup  0.36  7.49 Source s0_subscribed_TRELLIS_FF_Q_6.LSR
ERROR: Max frequency for clock 'clk': 133.56 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source b1_block_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  6.79 Source taken_TRELLIS_FF_Q_14.DI
```

| Netlist | LUT4 | CCU2C | COMB | FF | DP16KD | Grade 8, seeds 1/2/3 | Grade 7, seeds 1/2/3 |
|---|---|---|---|---|---|---|---|
| 60e1af4 | 4,559 | 871 | 8,407 | 5,127 | 52 | 163.1 / 161.4 / 155.1 | 146.5 / 136.1 / 148.1 |
| 18dff9d, arbitration alone | 4,663 | 874 | | 5,148 | 52 | 153.6 / 147.4 / 149.3 | not run |
| ec0881f | 5,505 | 859 | 9,533 | 4,725 | 51 | 169.4 / 168.3 / 177.2 | 146.9 / 141.1 / 145.0 |
| c2a92b1, lint names only | | | | | 51 | 165.3 / 168.2 / 161.7 | not run |
| 5186a5b, hold-set flag split | | | | | 51 | 170.0 / 167.9 / 166.5 | 147.9 / 150.3 / 153.5 |
| 76cd724, record room flag (final) | 5,503 | 868 | 9,557 | 4,727 | 51 | 172.3 / 172.5 / 168.6 | 151.1 / 133.6 / 147.2 |

Frequencies are in MHz, against 167 MHz. LUT4, CCU2C and FF are synthesis
counts, FF including the two `pipe_reg` copies, and COMB is the routed count
of seed 1. The 21 netlists between 18dff9d and ec0881f were run on grade 8
only. The build folder is not kept, so the logs quoted here are the record
of those runs.

### Tests

The unit testbench checks every grant of every case against the bound of
the specification, (24 + 15j) x 20/19 cycles from a stream's start or from
any earlier turn, and three new cases:

```
INFO 330304 ns: worst mix: stream 12 moved 253 words in 3975 waiting cycles, 7.96 M words/s
INFO 330312 ns: worst mix: 101 priority turns in 4000 cycles, fewest tokens 0, 19 holds, 10 host frames
INFO 408672 ns: worst mix: 157504 turns checked against the bound, least margin 7 cycles
INFO 459072 ns: host turn: stream 14 moved 436 words in 5988 waiting cycles, 9.10 M words/s
INFO 461472 ns: host turn: 6 host frames, longest wait at the head 4 cycles
CASE host_two_waiting PASS 7718 checks
```

`worst_mix` keeps all 15 streams waiting and every port idle, so that each
live start asks for a priority turn and the tokens run out. Each stream
moved 7.95 to 8.43 M words/s, against 7.92 derived, and the hold and host
streams are asserted against the bound with its constant. `host_turn` keeps
the bus full and sends 95-word host frames back to back, and
`host_two_waiting` offers four host frames behind a running copy and
expects two copied and two counted drops. Three registered flags are
asserted in every cycle against the terms they replace.

Each new check was seen to fail on a planted fault, in a copy of the
replicator run with the unit testbench by hand:

| Fault | Cases that failed | First error |
|---|---|---|
| no token limit | `worst_mix`, `host_turn` | stream 12: turn 1 after an earlier turn came 51 cycles later, bound 41 |
| priority turn not counted as the round's turn | `worst_mix`, `host_turn` | stream 12: turn 5 after an earlier turn came 105 cycles later, bound 104 |
| host copy left out of the rounds | `worst_mix`, `host_turn`, `host_two_waiting` | stream 14: turn 1 after its start came 4779 cycles later, bound 41 |
| no limit on waiting host frames | `host_two_waiting` | host frames holding feed tags after the offers is 0x4, expected 0x2 |
| pop gate without the direct-start term | eight cases | q_pop_go is 1, q_idle and q_repeat give 0 |

The development testbench checks the host against the round bound (a word
gap of at most 41 cycles and two frames within 2 x (20 + 1,526) cycles),
and its forced-turn mutant became a host left out of the rounds:

```
[849197] host path bound: bus busy 8993 of 9000 cycles, 126 host turns
[849197] host path bound: 2 copied, 1 dropped, longest word gap 14 cycles, longest feed buffer hold 898 cycles, host_ready low at most 1 cycles
```

All results below are from commit 76cd724 unless marked.

| Test | Result |
|---|---|
| Unit, replicator | 11 passed (8 before) |
| Unit, replicator with `-DSYNTHESIS` and the gate-level DP16KD model | 11 passed |
| `tb/repl/run.sh` | passed, 789 frames (at ec0881f) |
| `tb/repl/mutants.sh` | 7 of 7 caught (at 5186a5b; the first run missed the host mutant because its pattern still named `b1_last`) |
| `make model-test` | 138 passed |
| `make test-top TB_JOBS=3` | 21 passed, `s5_heartbeat_at_e` failed as its listed miss; worst idle-port latency 533 ns |
| `make lint` | no error; 114 warnings, none new in the replicator files |

### Not checked

- Grade 7 misses 167 MHz by 12 to 16%. The subscription look-up would need
  a register on the dispatch channel, which adds a cycle to every idle
  start, and that was not tried.
- The unit grew from 4,559 to 5,503 LUT4, against its budget of 4,000. Most
  of the growth is the bank masking of the hold buffer read (the block RAM
  output reset would clear a read in the same cycle in some modes, which
  the gate-level model does not cover, so it was not used), the LUT RAM
  output-port table and the registered copies.
- The bound that a really idle port never loses its priority turn to the
  round rule rests on its idle flag falling at least 34 cycles after its
  last write, read from the subscriber port RTL and not simulated.
- A host drop at the head waits for a cycle without a feed frame decision,
  which the specification does not bound.
- The grade 8 margin is thin: commit c2a92b1, which changed no logic,
  missed on two seeds, and the final netlist's worst seed has 1.6 MHz to
  spare. Any later change to the unit can move it under 167 MHz again.
- `make ooc` and the whole-design place and route were not rerun, and the
  gate-level smoke test (`make gatesim`), which needs the DP16KD output
  register that the model now has, was not run.

## Two lagging ports on one slot, from commit 4fd2d29

The unit case `two_lagging_ports_share_slot` sends a short frame to port 2
and a 1514-byte frame to ports 1 and 2, with port 1 still draining the frame
before, so both ports lag and queue the long frame on one hold slot. With a
124-byte short frame dispatched in the same cycle, port 2 never started its
copy and the slot was never freed:

```
ERROR 1126624 ns: two_lagging_ports_share_slot: two lagging ports share a slot: port 2 still waits for 1 frames
ERROR 1126624 ns: two_lagging_ports_share_slot: two lagging ports share a slot: 1 hold slots never freed
INFO 1126624 ns: two_lagging_ports_share_slot: port 1 busy 0 queue empty 1, port 2 busy x queue empty 0
```

### Cause

The queued-start search picks a port from eligible flags (`q_eligible`)
that are two cycles old when the head of the picked port is read. Port 1
started the long frame alone, because port 2 was still copying the short
one, and its queue was then empty. The search picked port 1 twice more from
the old flags, and `q2_slot` read port 1's head register, which held a
queue entry that had never been written. Port 2 had by then finished its
short copy, so its head compare against the unknown slot gave an unknown
group, and the unknown pop set `busy[2]` to unknown. An unknown busy flag
is never cleared, because no copy of port 2 ever ends, so port 2 was never
picked again:

```
966636000 q4slot= x q4m=000000000x00 q4g=000000000x00 head1= x head2= 0 hok=000000000100
966644000 busy=000000000010 sm=000000000x00 qpop=000000000x00
966652000 busy=000000000x10
```

In the device the entry holds an older slot number, or zero from
configuration, and the group search only takes ports whose head equals that
slot, so such a start would have been a correct one. This was read from the
RTL and not shown by a gate-level run. The fault is one of the four-state
simulation, but it hides every later fault on that port.

### Fix

The stage that reads the head now drops the pick when the picked port has
no valid head (`q2_valid` also needs `q1_hot & head_ok`). A dropped pick
forms no group, so the unknown slot reaches no control flag. The group
search, the room compare and the busy flags are unchanged, and the fix adds
a 25-input AND-OR in front of one register.

The testbench now checks in every cycle that the busy flags, the queue
pops, the release mask and the start flags are known. Icarus 13 returned 1
from `$isunknown` on a concatenation of known values, so the check uses
`^{...} === 1'bx`.

### Timing

The netlist of commit 384d4f7 was placed and routed alone with the
commands at the top of this record and `--seed 1` to `3`, on grades 8
and 7. Grade 8 meets 167 MHz on all three seeds. Its worst paths are the
round-robin taken flags, the start data of a host drop and the block flags:

```
Info:   clk-to-q  0.40  0.40 Source taken_TRELLIS_FF_Q_14.Q
Info:      setup  0.00  5.76 Source taken_TRELLIS_FF_Q_3.DI
Info: Max frequency for clock 'clk': 173.49 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source host_drop_q2_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.65 Source start_q_data_TRELLIS_FF_Q_6.DI
Info: Max frequency for clock 'clk': 177.09 MHz (PASS at 167.00 MHz)
```

Grade 7 is limited on all three seeds by the block flags of the arbiter:

```
Info:   clk-to-q  0.46  0.46 Source entry[7].running_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.63 Source b1_block_TRELLIS_FF_Q_14.DI
ERROR: Max frequency for clock 'clk': 150.92 MHz (FAIL at 167.00 MHz)
```

| Netlist | LUT4 | CCU2C | COMB | FF | DP16KD | Grade 8, seeds 1/2/3 | Grade 7, seeds 1/2/3 |
|---|---|---|---|---|---|---|---|
| 76cd724 (before) | 5,503 | 868 | 9,557 | 4,727 | 51 | 172.3 / 172.5 / 168.6 | 151.1 / 133.6 / 147.2 |
| 384d4f7, stale pick dropped | 5,520 | 868 | 9,574 | 4,727 | 51 | 173.5 / 177.1 / 181.9 | 150.9 / 151.6 / 155.6 |

Frequencies are in MHz, against 167 MHz. LUT4, CCU2C and FF are synthesis
counts and COMB is the routed count. The worst grade-8 seed now has
6.5 MHz to spare, against 1.6 MHz before. The change is small, so most of
the gain is a different placement, and the margin can move again with the
next change.

### Tests

Four neighbouring cases were added. `three_lagging_ports_share_slot` does
the same with ports 1 to 3. `lagging_port_and_release_share_slot` releases
a held frame of ports 1 and 2 0 to 20 cycles after its hold, while port 2
copies a short frame, so both ports queue on the slot being filled.
`reset_with_lagging_ports` resets the core 2 to 37 cycles after the long
frame of the first case, then dispatches in the first cycle after the
reset and runs the first case again. `live_frame_behind_release_burst` is
the egress reserve case of the specification (ten released frames of 95
words to idle port 4, then a live frame of another channel, which must go
through a hold slot).

On the RTL before the fix, run by hand with the new testbench, the unknown
flag check and `three_lagging_ports_share_slot` fail on their own (with
`two_lagging_ports_share_slot` taken out):

```
ERROR 966644 ns: three_lagging_ports_share_slot: unknown control flag: busy 000000000010, queue pop 000000000x00, release 000000000000, start 0 000000000000000
CASE three_lagging_ports_share_slot FAIL 20009 of 24230 checks
```

Both gates of "Replication" in the specification were also removed by hand
in copies of the fixed RTL. Without the release gate
(`!(s0_src_slot && s0_filling)` in the ready flags),
`release_before_hold_copy` and `lagging_port_and_release_share_slot` fail.
Without the queued-start gate (`q4_filling`), no case failed, so
`lagging_starts_before_hold_stream` was added: ports 1 and 2 both copy a
short frame when the long frame comes, so it goes through the hold stream
alone, and each port queues its start a few cycles later, ahead of the hold
stream in every round. It passes on the fixed RTL and fails without the
gate:

```
ERROR 1872524 ns: lagging_starts_before_hold_stream: port 1 frame 898: 10 bytes differ, first is byte 1504
CASE lagging_starts_before_hold_stream FAIL 3 of 3046 checks
```

The release and reset cases pass on the old RTL when the earlier cases are
taken out, so they did not meet the window in which a port becomes free
within two cycles of another port's last queued start. They stay in as
checks of the neighbouring orders.

| Test | Result |
|---|---|
| Unit, replicator | 19 passed (13 of 14 before, the listed miss now passes) |
| `tb/repl/mutants.sh` | 7 of 7 caught |
| `tb/repl/run.sh` | passed, 789 frames |
| `make test-top TB_JOBS=2` | 30 passed, `c1_expect_reads` and `g1_gap_ranges` failed as listed misses; worst idle-port latency 559 ns |
| `make lint` | fails on three warnings in the tracker that main also has; the replicator files add none |
| `make docs` | 10 passed |

### Not checked

- Grade 7 still misses 167 MHz by 7 to 10%, on the arbiter's block flags.
- `make ooc`, `make gatesim`, the unit self-test (`--self-test`) and the
  whole-design place and route were not rerun.
- The fix was not simulated at gate level, and no unit case showed the
  window for the release and reset orders. A sweep of a 1514-byte frame to
  port 2, dispatched 0 to 117 cycles after the hold of a frame released 4
  cycles after it, also passed on the old RTL and was not kept.
- The top-level cases were run with two jobs instead of three, to stay
  within three cores beside a unit run.

## Aged mark of hold slots, from commit 9a6d131

A port took its latency figure as ``tick[15:0]`` at TX_EN minus the 16-bit
arrival time, so a frame that waited 2^16 ticks or more in a hold slot read
short by a multiple of 524,288 ns. A frame held for 65,500 ticks was counted
at 328 ns in port counter 9. The replicator now marks a slot aged at the
second epoch of 2^14 cycles after its hold began and passes the mark in bit 6
of the meta of word 2. The port counts a marked frame in counter 12 and
shows PORT_LAT_MAX as 0xFFFFFFFF. The margin is derived in the
specification, "Latency figure range". A first version widened the port's
maximum compare to 17 bits, which became the worst core path of the port
(185 MHz), so the out-of-range flag is now kept beside the 16-bit maximum.

Out of context on grade 8 at 167 MHz, static placer, against main at
023687f:

| Unit | LUT4 | FF | Fmax, seeds default, 2, 3, 4 (MHz) |
|---|---|---|---|
| replicator, main | 5,515 | 4,854 | 175.6, 169.4, 169.9, 172.6 |
| replicator, aged mark | 5,648 | 4,975 | 161.7, 166.0, 171.5, 175.0 |
| sub_port, main | 1,019 | 1,670 | core 202.3, 204.4, 195.5; tx 201.9, 197.8, 187.5 |
| sub_port, aged mark | 1,039 | 1,675 | core 187.0, 202.1, 206.7; tx 191.8, 210.7, 185.1 |

The replicator misses 167 MHz on the default seed and on seed 2. None of its
four worst paths touches the new logic. They run through the dispatch
accounting into the write enable of `slot_info` (default seed), the
round-robin search (seeds 2 and 3) and the queued group (seed 4), with 4.2
to 4.8 ns of routing, so the added 133 LUT4 and 121 flip-flops moved the
placement. The port's worst core path on the default seed is the register
bus decode.

| Test | Result |
|---|---|
| `make lint` | pass, no warning |
| `python3 tb/unit/run.py -j 2` | 119 passed, 0 failed |
| `make test-top TB_JOBS=3` | self-test passed, 32 passed, 0 failed |
| `make xcheck` | pass, 102 outputs without X or Z after reset |
| `make docs` | 10 passed |

### Not checked

- Grade 7 and `make ooc` for the other units were not run.
- The whole design was not synthesized, so its cell count after the change
  is not known. Twelve ports and the replicator add about 370 LUT4 out of
  context.
- No committed test covers the mark. A case held for 65,500 ticks was run
  outside the tree: on main it counted the frame in counter 9 and PORT_LAT_MAX
  stayed at 488 ns, and with the mark it counted it in counter 12 with
  65,535 ns and PORT_LAT_MAX read 0xFFFFFFFF.
