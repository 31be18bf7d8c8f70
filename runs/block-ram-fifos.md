# FIFO and table memories in block RAM

At 72b975f the whole design packs into 71,720 of the 83,640 TRELLIS_COMB
sites (85.7%), and router1 did not finish at that density (runs 23 and 24 in
`pnr-full.md`). LUT RAM is costly on
ECP5, because a TRELLIS_DPR16X4 takes four logic cells and two more in its
write slice. This change moves three memories of the feed port and the gap
unit into DP16KD block RAM, 26 blocks in all, with every port showing the
same values in the same cycles as before.

| Memory | Shape | LUT RAM before | Block RAM after |
|---|---|---|---|
| Descriptor FIFO, each feed (`descriptors`, `async_fifo`) | 350 x 16, two clocks | 88 DPR16X4 | 10 DP16KD |
| Frame length by tag, each feed (`words`) | 7 x 128 | 16 DPR16X4 | 1 DP16KD |
| Gap unit operation queue (`op_queue`, `sync_fifo`) | 135 x 32 | 68 DPR16X4 | 4 DP16KD |

`async_fifo` and `sync_fifo` take a `BLOCK_RAM` parameter, off by default.
In the asynchronous FIFO the block reads the address that the read pointer
takes at each edge, and no bypass is needed because a word is read only
after its write pointer has crossed. In the synchronous FIFO the block reads
the word behind the head ahead of the pop, straight into a register, and
the head is taken from registers when its word was written in the same or
the previous cycle. The frame length table already had a registered read.

## Result

Each unit alone, synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and
packed with `nextpnr-ecp5 --pack-only` (0.11):

| Unit | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD | TRELLIS_COMB packed | TRELLIS_RAMW packed |
|---|---|---|---|---|---|---|---|
| feed_port before | 1,053 | 213 | 104 | 1,873 | 4 | 2,257 | 104 |
| feed_port after | 1,000 | 213 | 0 | 1,873 | 15 | 1,580 | 0 |
| gap_unit before | 3,410 | 440 | 309 | 3,058 | 5 | 6,294 | 309 |
| gap_unit after | 3,546 | 440 | 241 | 3,466 | 9 | 6,022 | 241 |

The feed port saves 677 logic cells and 104 write slices for each feed, and
the gap unit 272 cells and 68 write slices. The gap unit's LUT4 count rises
by 136 and its flip-flops by 408, because the block RAM queue keeps its head
in two registers, one loaded from the block and one from the writes, and
its last write in a third.

The whole design, `make synth pack`, before (main at 72b975f) and after:

| Design | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD | TRELLIS_COMB packed | TRELLIS_RAMW packed |
|---|---|---|---|---|---|---|---|
| before | 43,979 | 7,716 | 1,390 | 50,981 | 135 | 71,720 (85.7%) | 1,390 |
| after | 44,068 | 7,716 | 1,114 | 51,389 | 161 | 70,151 (83.9%) | 1,114 |

With the 26 blocks the design saves 1,569 logic cells and 276 write slices,
which takes it from 85.7% to 83.9% of the logic cells.

Out of context at 167 MHz on grade 8 with the static placer, routed
figures:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| feed_port clk_core before | 185.98 | 188.75 | 189.36 |
| feed_port clk_core after | 190.04 | 183.02 | 186.53 |
| feed_port clk_rx before | 206.10 | 203.92 | 212.99 |
| feed_port clk_rx after | 198.45 | 215.47 | 205.55 |
| gap_unit before | 176.15 | 167.06 | 170.39 |
| gap_unit after | 168.21 | 170.33 | 169.29 |

Every run meets 167 MHz. The worst gap unit paths after the change are
still in the range banks (`hi_mem` to `entry_hi`, 5.87 ns on seed 2), not in
the queue.

## Runs that failed first

The first attempt fed both block outputs into logic. In the feed port the
frame length went from the block (4.26 ns clock to output) into the free
pointer adder, and clk_core fell to 147.45, 142.84 and 142.98 MHz on seeds 1
to 3. A register between the block and the adder fixed it, since the adder
uses the value two cycles after the read. In the gap unit the queue head
was a register loaded through two LUTs from the block, and the unit reached
163.11, 162.21 and 160.13 MHz:

```
Info:   clk-to-q  4.26  4.26 Source op_queue.block.mem.0.2.DOB4
Info:      setup  0.00  6.13 Source op_queue.block.head_TRELLIS_FF_Q_97.DI
```

The block output now goes into a register of its own with no logic in
front, and the head is chosen between that register and one loaded from the
writes.

## What was not moved

| Memory | LUT RAM | Why it stays |
|---|---|---|
| Gap unit job queue, 133 x 16 | 34 DPR16X4 | in block RAM it packs into 323 TRELLIS_COMB and 421 TRELLIS_FF against 251 TRELLIS_COMB, 34 TRELLIS_RAMW and 19 TRELLIS_FF, so it gains nothing |
| Statistics source queues, 8 of 27 x 16 | 56 DPR16X4 | one block per queue, and each head feeds the grant multiplexer in the cycle it is read, so the block output would need a register and a pipeline stage that changes the statistics timing |
| Bridge byte buffers | 12 DPR16X4 | three blocks for about 12 DPR16X4, and the buffers are read without a register on the bridge clock |

The 26 blocks are spent where they save the most a block: the length
tables (152 logic cells and 16 write slices), the operation queue (68 cells
and 17 write slices) and the descriptor FIFOs (53 cells and 9 write
slices).

## Budgets

The plan gives the feed port 4 block RAMs and the gap unit 8. The feed port
now uses 15 and the gap unit 9, so both block RAM budgets are missed.
`tb/feed/ooc.sh`, which was not run, checks the feed port against 4 blocks
and will report the count as a failure. The design uses 161 of 208 blocks.

## Clock crossing check

nextpnr times a DP16KD output by its read clock only, so
`flow/check_crossings.py` had never listed a block RAM written on another
clock. It now lists each such path from the write clock and passes it only
behind a pointer synchronizer, as "Clock crossings" in the clock and reset
plan describes. On the routed netlist left from an earlier whole-design run
in the main build folder (seed 1, commit not recorded) it gave 97 groups,
of which 17 are block RAM storage (egress FIFOs, feed transmit FIFOs and
host FIFOs) and pass, and the two feed buffers failed as unsynchronized
until they were listed in `flow/crossings.txt`. On an out-of-context route of
the feed port after this change:

```
| other:clk_rx | core | block RAM storage | `out_desc` behind `descriptors.w_ptr_sync.meta` | 350 | 5.35 | 16.00 | pass |
```

`--self-test` judged the fragment with the pointer synchronizer as passing
and the ones with an unrelated synchronizer and with none as unsynchronized.

## Tests

| Run | Result |
|---|---|
| `python3 tb/unit/run.py -j 2 async_fifo sync_fifo feed_port stats gap_unit host_bridge` | 67 passed, 0 failed (66 before, the new case is `sync_fifo/head_patterns`) |
| `python3 tb/unit/run.py --self-test sync_fifo` and `async_fifo` | every check of the 4 and the 22 cases fails when inverted |
| `python3 tb/unit/run.py async_fifo`, block RAM build with its write pointer taken from the first synchronizer flop | all 22 cases fail |
| `python3 tb/unit/run.py sync_fifo`, either bypass of the block RAM build removed | 2 or 3 of the 4 cases fail |
| `make lint` | no warning |
| `make test-top TB_JOBS=2` | self-test 2 passed, 32 cases passed, 0 failed |
| `make xcheck` | PASS, 20,000 samples of 102 outputs without X or Z after reset |
| `make gatesim` (case `basic_ab` on the synthesized netlist) | PASS after 1,274 s, checker 635 passed and 0 failed, worst idle-port latency 525 ns |

## Grade 7, and what was not run

Grade 7 was run on seed 1 only, and misses 167 MHz before and after, as
the unit records already list. The feed port's clk_core went from 160.00 to
155.47 MHz and its clk_rx from 185.98 to 172.95 MHz, and the gap unit from
149.84 to 150.92 MHz. The feed port's worst path in both runs is the feed
buffer's own block output into `buffer.rdata`, 5.05 ns from the clock and
1.20 or 1.39 ns of routing, with no logic. The descriptor FIFO adds ten more
block outputs of that kind, so on grade 7 they need the DP16KD output
register, which costs a cycle, or the placement has to keep the routing
under 0.9 ns. Seeds 2 and 3 were not run on grade 7.

No whole-design place and route was run, so the new crossing rows and the
effect on routing at 84% are not seen on a netlist of this RTL.
