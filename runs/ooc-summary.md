# Out-of-context timing of every unit

`make ooc` synthesizes each unit alone and places and routes it at 167 MHz on
speed grades 8 and 7 (static placer, default seed). This table is the run of
commit 51cca65, after the memories of the feed port, tracker, gap unit,
replicator and classifier moved into block RAM; LUT4 is the synthesis count
without the carry cells, and the frequencies are the routed figures for each
clock of the unit. The unit records (`ooc-feed.md`, `ooc-tracker.md`,
`ooc-gap.md`, `ooc-repl.md`, `ooc-port.md`, `ooc-host.md`, `ooc-tables.md`
and `block-ram-fifos.md`) give each unit's history, worst paths and the runs
on other seeds.

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
|---|---|---|---|---|---|---|
| feed_port | 1,000 | 0 | 1,873 | 15 | clk_core 173, clk_rx 181 | clk_core 156, clk_rx 156 |
| classifier | 1,832 | 0 | 3,902 | 4 | clk 181 | clk 158 |
| tracker | 12,306 | 238 | 9,015 | 12 | clk 104 | clk 88 |
| gap_unit | 3,360 | 129 | 3,412 | 13 | clk 171 | clk 149 |
| replicator | 5,515 | 174 | 4,854 | 54 | clk 176 | clk 148 |
| sub_port | 1,019 | 0 | 1,670 | 4 | clk_core 202, clk_tx 202 | clk_core 184, clk_tx 169 |
| host_bridge | 1,261 | 12 | 1,236 | 5 | clk_bridge 168, clk_core 186 | clk_bridge 140, clk_core 160 |
| global_regs | 625 | 0 | 659 | 0 | clk 177 | clk 163 |
| stats | 688 | 49 | 727 | 8 | clk 176 | clk 148 |

On grade 8 every unit but the tracker reaches 167 MHz in this run. The
tracker reaches 104 MHz. On grade 7 only the subscriber port reaches it on
both clocks. The run took 9 min 22 s with six jobs, beside seven
place-and-route runs of the whole design.

The run of commit 1d03974 before it gave:

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
| --- | --- | --- | --- | --- | --- | --- |
| feed_port | 1,030 | 104 | 1,846 | 4 | clk_core 191, clk_rx 191 | clk_core 157, clk_rx 166 |
| classifier | 1,853 | 32 | 3,927 | 2 | clk 178 | clk 153 |
| tracker | 7,720 | 467 | 8,772 | 0 | clk 154 | clk 131 |
| gap_unit | 2,909 | 277 | 2,563 | 5 | clk 172 | clk 151 |
| replicator | 4,588 | 210 | 5,127 | 52 | clk 169 | clk 131 |
| sub_port | 999 | 0 | 1,613 | 4 | clk_core 229, clk_tx 184 | clk_core 185, clk_tx 157 |
| host_bridge | 1,143 | 10 | 1,227 | 5 | clk_bridge 174, clk_core 193 | clk_bridge 158, clk_core 160 |
| global_regs | 629 | 0 | 608 | 0 | clk 225 | clk 192 |
| stats | 694 | 49 | 727 | 8 | clk 178 | clk 151 |

In that run every unit but the tracker reached 167 MHz on grade 8, and the
tracker reached 154 MHz. The replicator passed there with 169 MHz but missed
on each of seeds 1 to 4 of its own record (157 to 164 MHz), so its margin is
within the 10 MHz that placement moves a netlist, and it is not counted as
met. The gap unit (170 to 182 MHz on six seeds) and the classifier (176 MHz
on three) passed on every seed of their records.

On grade 7 only the global registers reached 167 MHz. In that run block RAM
reads without the DP16KD output register, which yosys does not use, end the
worst paths of the statistics unit, the bridge side of the host bridge, the
core side of the feed port and the subscriber port (5.05 ns from the clock
to the block output). Logic paths end those of the classifier (153 MHz), the
gap unit (151 MHz), the tracker and the replicator (131 MHz each).

The run of commit 5469b23, before the timing work on the classifier, gap
unit, replicator and tracker, gave 143, 115, 144 and 129 MHz for them on
grade 8.

## Units changed after the whole-design run 19

The whole-design runs 18 and 19 (`pnr-full.md`) traced their worst paths to
the slot pool's takes, the transmit MAC's word enable, the register bus
copies and block RAM reads. The units changed for them were run alone
before and after, each synthesized as in `make ooc` and placed and routed
at 167 MHz with `--seed 1`, `2` and `3` on grade 8 and `--seed 1` on grade 7.
Before is commit 60e1af4. After is commit ebd074b for the slot pool,
c3ac655 for the transmit MAC alone, 82cd6e7 for the global registers and
556016c for the subscriber port. Frequencies are routed figures in MHz.

| Unit, clock | LUT4 before, after | FF before, after | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---|---|---|---|---|
| slot_pool, clk | 232, 248 | 101, 105 | 187.7, 200.6, 210.6 | 177.9, 197.4, 183.9 | 159.5 | 150.8 |
| tx_mac alone, clk | 574, 588 | 920, 922 | 196.2, 188.7, 211.8 | 228.4, 210.3, 229.6 | 155.8 | 194.8 |
| sub_port, clk_tx | 999, 1,021 | 1,613, 1,670 | 183.2, 183.9, 175.3 | 177.2, 212.1, 181.8 | 155.6 | 170.2 |
| sub_port, clk_core | | | 231.9, 221.0, 216.2 | 216.0, 209.7, 207.9 | 188.6 | 177.7 |
| global_regs, clk | 629, 625 | 608, 659 | 224.8, 221.4, 243.3 | 188.7, 181.5, 182.6 | 196.5 | 163.3 |

The slot pool now registers the takes, so its run includes the path from
the take flops through the refill logic (seven LUT levels, 5.6 ns on
seed 1), which began at an untimed input port before. In the whole design
that path began in the tracker or the replicator. The pool meets 167 MHz
on grade 8 on all three seeds and misses it on grade 7.

The transmit MAC alone gains 18 to 32 MHz on grade 8 and 39 MHz on grade 7
from the word enable taken from two flops. Inside the subscriber port the
egress FIFO's block RAM read (4.26 ns from the clock on grade 8, 5.05 ns on
grade 7) ended the worst transmit path on every seed until the read went
through the DP16KD output register:

```
before, grade 7:
Info:   clk-to-q  5.05  5.05 Source fifo.memory.0.2.DOB13
Info:    routing  1.38  6.43 Net read_data[103] (64,46) -> (64,50)
after, grade 7, ending 5.88 ns later in the MAC's start logic:
Info:   clk-to-q  0.46  0.46 Source mac.state_TRELLIS_FF_Q.Q
```

With only REGMODE_B at OUTREG, nextpnr still timed the DOA half of the
36-bit read as unregistered (4.85 ns on grade 7, 162.5 MHz), so both
register modes are set. The subscriber port now meets 167 MHz on both
clocks on all four runs.

The global registers and the ports lost some of their figure because the
register decode is now timed from the new bus flops, where the bus inputs
were untimed ports before. Their worst core paths are that decode (4.6 to
6.1 ns). The global registers miss 167 MHz on grade 7 (163.3 MHz). A
version that split the read select into two cycles came out slower (164.8
to 178.7 MHz, 144.1 on grade 7), because synthesis turned the select's
default into a synchronous reset behind five LUT levels, and it was not
kept.

The other units with block RAM reads were left as they were, because no
report shows such a read on a slow path. At commit 60e1af4 the feed
buffer's read ends the worst core path of the feed port only on seed 3
(185.9 MHz), and seed 2 (161.5 MHz) and grade 7 (156.9 MHz) end in the
descriptor FIFO. The host send FIFO's read ends the bridge unit's worst
core path only on seed 2 (185.1 MHz). The statistics unit ends in its
arbiter on all seeds (169.9 to 178.5 MHz, 144.2 on grade 7).

No whole-design run was made with these changes, and only three seeds per
unit were run.

## Slot pool with the last slot withdrawn for the tracker

With one free slot left, the pool could keep it in the replicator's offer,
so the tracker saw none and dropped a packet as a hold overflow. The pool
now hides the replicator's last offer when the tracker's port is empty and
moves it there at the edge. The change adds one term to port 0's next offer
and gates port 1's offer with port 0's state. The unit was synthesized as in
`make ooc` and placed and routed at 167 MHz with `--seed 1`, `2` and `3` on
grade 8 and `--seed 1` and `2` on grade 7. Before is commit ebd074b (the
figures above) and after is commit 989a0b2. Frequencies are routed figures
in MHz.

| Unit, clock | LUT4 before, after | FF before, after | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---|---|---|---|---|
| slot_pool, clk | 248, 264 | 105, 105 | 177.9, 197.4, 183.9 | 188.3, 189.2, 194.4 | 150.8 | 161.3, 164.8 |

The worst path still runs from a registered take through the refill logic
to a staged slot, six LUT levels on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source take1_q_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.73 Source fill_spare1_LUT4_Z.F
Info:    routing  0.58  5.31 Net fill_spare1 (57,61) -> (56,62)
```

Seed 2 ends in the ring's head flags (5.28 ns from `spare1_ok`). The pool
meets 167 MHz on grade 8 on all three seeds and misses it on grade 7 on both
seeds run (6.20 ns on seed 1, from `take1_q` to the fresh counter's enable).
The logic between the take flops and the refill is not shorter than
before, so the gain over the earlier run is taken to be placement. Only the
pool alone was run, with no whole-design run.

## Every unit at commit 8feaddb

`make -k -j3 ooc` ran on commit 8feaddb, after the forwarding tracker, the
new gap banks, the copy-bus arbitration, the shared asynchronous FIFO and
the bridge's I/O registers were merged. It places each unit with nextpnr's
default seed, so the figures below are one seed each; the unit records give
three seeds for the units that were changed. `flow/ooc_summary.py` read the
first cell counts of a statistics report, which became those of a submodule
once the units had `pipe_reg` and block RAM wrappers inside them; it now
reads the totals of the design hierarchy.

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
|---|---|---|---|---|---|---|
| feed_port | 1053 | 104 | 1873 | 4 | clk_core 191, clk_rx 205 | clk_core 160, clk_rx 173 |
| classifier | 1853 | 32 | 3927 | 2 | clk 178 | clk 153 |
| tracker | 14887 | 515 | 8605 | 0 | clk 92 | clk 84 |
| gap_unit | 3410 | 309 | 3058 | 5 | clk 169 | clk 146 |
| replicator | 5522 | 242 | 4727 | 51 | clk 169 | clk 142 |
| sub_port | 1019 | 0 | 1670 | 4 | clk_core 202, clk_tx 202 | clk_core 184, clk_tx 169 |
| host_bridge | 1256 | 12 | 1236 | 5 | clk_bridge 165, clk_core 182 | clk_bridge 144, clk_core 162 |
| global_regs | 625 | 0 | 659 | 0 | clk 177 | clk 163 |
| stats | 688 | 49 | 727 | 8 | clk 176 | clk 148 |

On grade 8 the tracker (92 MHz) and, with this seed, the host bridge's
bridge clock (165 MHz, 167.56 to 177.43 MHz on seeds 1 to 3 in the host
record) miss 167 MHz. Every other unit meets it. On grade 7 only the
subscriber port meets it on both clocks. The tracker's worst paths are its
K compares against the values of W's decision (records of the tracker).

## After the mends of lost operations, answer order, latency range, statistics and closures (commit 973154b)

`make -j3 ooc` at commit 973154b, whose RTL is that of commit 8d554ca, with
seven place-and-route runs of the whole design beside it. One seed each.

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
|---|---|---|---|---|---|---|
| feed_port | 1000 | 0 | 1873 | 15 | clk_core 173, clk_rx 181 | clk_core 156, clk_rx 156 |
| classifier | 1841 | 0 | 3902 | 4 | clk 184 | clk 157 |
| tracker | 12307 | 238 | 9016 | 12 | clk 103 | clk 88 |
| gap_unit | 3444 | 129 | 3445 | 13 | clk 155 | clk 147 |
| replicator | 5678 | 174 | 5036 | 54 | clk 181 | clk 149 |
| sub_port | 1038 | 0 | 1676 | 4 | clk_core 197, clk_tx 208 | clk_core 174, clk_tx 168 |
| host_bridge | 1271 | 12 | 1235 | 5 | clk_bridge 172, clk_core 189 | clk_bridge 146, clk_core 158 |
| global_regs | 625 | 0 | 659 | 0 | clk 177 | clk 163 |
| stats | 771 | 42 | 850 | 9 | clk 178 | clk 152 |

On grade 8 the tracker (103 MHz) and the gap unit (155.30 MHz) miss
167 MHz. The gap unit's worst path is new with the operation back-pressure:

```
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q.Q
Info:    routing  0.53  0.93 Net state[0] (68,48) -> (68,49)
Info:      logic  0.18  2.67 Source op_queue.push_LUT4_Z.F
Info:    routing  1.05  6.44 Net op_queue.pop_LUT4_C_Z (81,47) -> (86,43)
Info:      setup  0.00  6.44 Source op_queue.block.read_word_TRELLIS_FF_Q_110.CE
Info: 1.48 ns logic, 4.96 ns routing
ERROR: Max frequency for clock 'clk': 155.30 MHz (FAIL at 167.00 MHz)
```

The waiting operation is pushed when the unit is idle with an empty queue,
and that condition, taken from `state`, runs through the push into the
block RAM queue's write and read-ahead logic to the enable of its read
register, six levels in all. A registered idle flag would cut the first two
levels; it was not tried on this RTL, because the layout of run 29 had
started. The replicator meets 167 MHz on this seed (181 MHz), where its
branch measured 161.7 MHz on the default seed (`runs/ooc-repl.md`), so the
seed-to-seed spread is about 20 MHz. Grade 7 was run for every unit, and
only the subscriber port meets 167 MHz there.

## The gap unit alone at commit 620ac5d

The range comparisons of the gap unit now run on the carry chain, and its
range memories have no collision logic, as "Range comparisons on the carry
chain" in the gap unit's record describes. With the commands of
`make ooc` on the default seed, the unit gives:

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
|---|---|---|---|---|---|---|
| gap_unit | 3,123 | 133 | 3,284 | 13 | clk 174 | clk 151 |

Seeds 1, 2 and 3 of grade 8 give 170.10, 185.29 and 179.12 MHz. The other
units were not run again.
