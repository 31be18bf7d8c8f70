# Tables of the gap unit, replicator and classifier in block RAM

At commit 8feaddb the whole design packs into 71,720 TRELLIS_COMB of the
device's 83,640, and router1 does not finish. A TRELLIS_DPR16X4 of
distributed RAM takes four logic cells and the two of its write slice, and a
32-deep table also needs a LUT per bit to join its halves, while a DP16KD
takes none. This series moves tables of the gap unit, the replicator and the
classifier into DP16KD, without changing what the units show at their ports
cycle by cycle, except where noted below.

Each unit was synthesized alone and placed and routed out of context at
167 MHz on grade 8 with the static placer, on seeds 1 to 3 and further seeds
where the spread made three too few:

```
yosys -q -p "read_verilog -DSYNTHESIS -Irtl/common rtl/*/*.v; \
    synth_ecp5 -nowidelut -top UNIT -json build/x.json; tee -o build/x-stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/x.json \
    --out-of-context --freq 167 --placer static --seed N --log build/x-s8-N.log
```

## What moved

| Unit | Table | Blocks | How the read keeps its cycle |
|---|---|---|---|
| gap unit | channel masks, 32 x 64 | 2 | read in S_START only and written only in the cycle after S_MASK or in reset; the walk takes the mask from `chan_old` |
| gap unit | CH_RETRY for operations and the scan, 32 x 33 with a nonzero flag | 1 | output register, address a cycle earlier; a write landing in the cycle of a read is held a cycle and forwarded |
| gap unit | copy of CH_RETRY, CH_SERVER_IP and CH_SERVER_PORT for register reads | 1 | answers in two cycles instead of one |
| replicator | CH_OUT_PORTS for the copy bus | 1 | output register from B2 into B4; writes land a cycle late and a read that meets one takes the written word |
| replicator | copy of CH_OUT_PORTS for register reads | 1 | read as before |
| replicator | tracker hold request queue, 64 x 35 | 1 | head in a register, the entry behind it from the output register or from the last two pushes |
| classifier | channel keys and UDP ports, 32 x 32 each | 2 | ring position 31 is the block output; a write to the channel read in that cycle waits a cycle |

The wrapper `table_ram` instantiates DP16KD in its 512 x 36 shape with both
register modes set alike, as the egress FIFO does. The read of a word that
the other port writes in the same cycle is taken as undefined, so every
table keeps such a read away from the write, forwards the written word, or
never uses the result, as the comment at each table states.

The only change at a unit's ports is the gap unit's register read, which is
answered two cycles after `rb_re` instead of one. "Interface" now gives that
figure, and it stays within the eight cycles of "Register bus".

## Results

Synthesis counts are from yosys, and COMB and RAMW from the packed design of
seed 1.

| Unit | Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | COMB | RAMW |
|---|---|---|---|---|---|---|---|---|
| gap unit | 72b975f | 3,410 | 440 | 309 | 3,058 | 5 | 6,294 | 309 |
| gap unit | this series | 3,217 | 425 | 197 | 3,004 | 9 | 5,395 | 197 |
| replicator | 72b975f | 5,522 | 868 | 242 | 4,727 | 51 | 9,576 | 242 |
| replicator | this series | 5,515 | 870 | 174 | 4,854 | 54 | 9,165 | 174 |
| classifier | 72b975f | 1,853 | 18 | 32 | 3,927 | 2 | 2,107 | 32 |
| classifier | this series | 1,832 | 18 | 0 | 3,902 | 4 | 1,894 | 0 |

The three units give up 1,523 COMB and 212 write slices, 1,947 logic-cell
sites in all, for nine DP16KD.

| Unit | Netlist | Grade 8 by seed (MHz) | Below 167 |
|---|---|---|---|
| gap unit | 72b975f | 176.2, 167.1, 170.4, 174.8, 171.4, 174.9, 179.3, 172.2, 169.6 | none of 9 |
| gap unit | this series | 172.1, 175.5, 168.9, 162.3, 170.1, 161.5, 175.0, 176.0, 171.5 | seeds 4 and 6 |
| gap unit | read-back copy only | 175.0, 175.2, 176.6, 167.6, 173.3, 179.0, 180.2, 168.3, 166.7 | seed 9 |
| replicator | 72b975f | 171.8, 165.7, 163.3, 175.2, 166.3, 162.1 | 4 of 6 |
| replicator | this series | 168.0, 169.4, 169.9, 172.6, 167.1, 167.5 | none of 6 |
| classifier | 72b975f | 176.9, 176.8, 176.1 | none of 3 |
| classifier | this series | 181.2, 185.2, 186.3 | none of 3 |

Seeds are listed from 1. On seeds 1 to 3 every unit's worst seed is faster
than before (gap unit 168.9 against 167.1 MHz, replicator 168.0 against
163.3). Further seeds show how far one netlist moves, by up to 15 MHz in
the gap unit, and its mean over nine seeds falls from 172.9 to 170.3 MHz.
The read-back copy alone, one block and 510 logic-cell sites, gives a mean
of 173.5 MHz with one seed below 167 MHz, so a seed below the target does
not by itself mark a slower netlist. The gap unit's seeds 4 and 6 end on
the walk's split decision into the clock enable of `split_hi`, a path that
was there before, with 5.1 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source act_TRELLIS_FF_Q.Q
Info:    routing  1.15  1.54 Net act (79,44) -> (67,44)
Info:      setup  0.00  6.16 Source split_hi_TRELLIS_FF_Q_27.CE
Info: 1.12 ns logic, 5.05 ns routing
ERROR: Max frequency for clock 'clk': 162.31 MHz (FAIL at 167.00 MHz)
```

The replicator's seeds end on the round-robin block flags, the pop gate of
the queued starts and the hold flag of a lagging port, all with 4.3 to
4.5 ns of routing.

## Tried and taken out

| Change | Saving | Why it was taken out |
|---|---|---|
| the twelve port queues of the replicator in block RAM, head through the output register with the push forwarded | 96 DPR16X4, 12 DP16KD | seeds 1 to 3 gave 161.5, 162.3 and 163.8 MHz, against 165.0, 175.9 and 178.2 without them; the worst paths moved into the start logic (round-robin taken flags, `q_pop_go`) with 4.7 ns of routing |
| the replicator's slot records in block RAM, read with the head pick as address | 27 DPR16X4, 1 DP16KD | the pick from the queue heads into the block address took 6.57 ns, 2.0 ns of it routing into the block (152.3 MHz on seed 2) |
| the gap unit's request fields (CH_SERVER_IP, CH_SERVER_PORT, CH_SESSION_0 to 2) in five blocks, loaded by the output register at step 0 | 72 DPR16X4, 5 DP16KD | 163.8, 159.9 and 160.1 MHz on seeds 1 to 3; the step-1 sums now start at a block output with a forwarding LUT |
| the gap unit's zero flags of CH_RETRY in 32 registers, in place of the held write | | 159.3 to 175.3 MHz, two of six seeds below 167 |
| the gap unit's range comparisons made as two halves and a merge | | 77 more LUT4, and 153.4 MHz on seed 6 with the walk's due-time decision |
| the gap unit's channel masks back in distributed RAM | | 165.5 to 177.5 MHz, seed 3 of six below 167 |

## Tests

| Test | Result |
|---|---|
| `python3 tb/unit/run.py -j 3 gap_unit replicator slot_pool classifier` | 49 passed, 0 failed (gap unit 14, replicator 21, slot pool 7, classifier 7) |
| `make lint` | no warning |
| `make test-top TB_JOBS=3` | self-test 2 passed; 32 cases passed, 0 failed; worst idle-port latency 559 ns (f1_forwarding) |
| `make xcheck` | 20,000 samples of 102 outputs without X or Z after reset |
| `make gatesim` (basic_ab on the synthesized netlist) | 635 passed, 0 failed; the netlist has 44,214 LUT4, 7,703 CCU2C, 1,178 TRELLIS_DPR16X4, 51,061 TRELLIS_FF and 144 DP16KD |

New unit cases time register writes from the unit's state onto the reads
that the tables forward: `retry_write_at_read` (gap unit), `out_ports_write_at_read`
(replicator) and `key_write_at_ring_read` (classifier). Each fails with its
forwarding or held write removed, and passes on the RTL of 72b975f.
`hold_requests_back_to_back` sends runs of two to five tracker hold requests
one to three cycles apart, which take the hold queue's entry from the
block, the push before and the push two cycles before.

The unit testbenches were also run with the RTL of 72b975f beside the new
RTL and every output compared in every cycle, with a scratch harness that
is not kept. The outputs agreed in every cycle (149,146 cycles for the gap
unit, 293,952 for the replicator, 8,624 for the classifier), except the
gap unit's read answers, one cycle later as intended. In the replicator
run the hold queue took the entry behind its head from the push before 4
times, from the push two cycles before 3 times and from the block 19
times, and the copy bus took 5 port words from its bypass. Runs with
register writes added agreed as well: 6,437 CH_RETRY writes at every
spacing around the reads of operations and of the scan, a third of them
zero (117 forwarded to an operation, 934 to the scan), and 428 key writes
to the classifier during traffic (12 of them held).

## Not checked

Grade 7 was not run, nor `make ooc`, the whole design's packing or its
place and route, so the whole-design counts above have no figure from
72b975f beside them. The classifier's and the gap unit's block RAM
budgets (2 and 8) are exceeded, with 4 and 9, and the replicator has 6
beside the hold buffer's 48 against its 4. No device run confirms that a
DP16KD read meets a write of the other port the way the tables assume, and
none relies on a particular result.
