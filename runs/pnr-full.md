# Whole design on the LFE5U-85F

These runs place and route the whole engine on the LFE5U-85F in the CABGA554
package with `make pnr` (nextpnr-ecp5 0.11, static placer). Each run names
the commit it was made from.

## Run 1: first placement, router1 (commit 4a194fd, seed 1, grade 8)

The first run of the whole design used nextpnr's default router. Synthesis
gave 39,885 LUT4, 6,883 CCU2C, 1,102 distributed RAM cells, 47,214 flip-flops
and 140 DP16KD. After packing:

```
Info:           TRELLIS_IO:     120/    365    32%
Info:               DP16KD:     140/    208    67%
Info:           TRELLIS_FF:   47214/  83640    56%
Info:         TRELLIS_COMB:   63702/  83640    76%
Info:         TRELLIS_RAMW:    1102/  10455    10%
```

The placer's estimates after placement were far below every 125 MHz clock:

```
Info: Max frequency for clock               '$glbnet$clk_tx': 77.62 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 75.95 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 76.05 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_core': 38.75 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 123.41 MHz (PASS at 60.00 MHz)
```

The router started with 291,601 arcs. After 2,122 s it still had 206,183
arcs left to route and had cleared only about 30% of them, so at that rate it
would have needed well over an hour more. The run was stopped, and no routed
figures exist for it.

Three causes were read from the run and fixed before the next one:

| Cause | Fix |
|---|---|
| The core clock estimate followed the tracker, which reached 65 MHz even alone | tracker timing work (its own record) |
| Receive and transmit logic, each above 186 MHz alone, fell to 76 MHz because its paths crossed the die to the I/O cells | two registers before each ODDRX1F, one more after each IDDRX1F (commit 348106c) |
| One register chain fed the copy bus to ports on three sides of the die | one chain per bank group (commit 348106c) |
| The default router clears congestion slowly on a design this full | router2 for the following runs |

## Runs 2 and 3: router2 (commits d9a1b29 and 348106c, seeds 2 and 1, grade 8)

Run 2 took the design of commit d9a1b29 with router2 and seed 2. Run 3 took
commit 348106c, which adds the register stages toward the pads and the copy-bus
chain per bank group, with router2 and seed 1. The register stages raised the
placer's estimates for the receive clocks, but not for the transmit and core
clocks:

| Clock | Run 2 estimate (MHz) | Run 3 estimate (MHz) |
|---|---|---|
| clk_core | 44.2 | 47.8 |
| clk_tx | 51.6 | 56.2 |
| rx_a | 65.9 | 91.2 |
| rx_b | 79.5 | 102.8 |
| bridge | 105.6 | 130.1 |

Neither run routed. router2 started both with about 100,000 overused wires,
brought them down to 35,000 (run 2) and 39,000 (run 3) within six to eight
passes, and then stopped gaining; in run 2 the count grew again to 39,551 by
pass 12. Both were stopped after about 50 minutes of routing.

```
Info:     iter=9 wires=1439630 overused=34950 overuse=35595 archfail=NA
Info:     iter=12 wires=1471959 overused=39551 overuse=40260 archfail=NA
```

The placement leaves no routing room: 76% of the logic cells are used, and
the copy bus joins 96 block RAMs of the hold buffer and egress FIFOs with the
feed buffers through 128- and 144-bit paths. The following runs try a looser
placement (HeAP with a density cap of 0.8) and router1, both with
`--timing-allow-fail` as diagnostic runs, and the tracker, at 19,652 LUT4 the
largest unit, is being made smaller.

## Runs 4 to 7 (commits 07b4f05 and 5469b23, diagnostic, `--timing-allow-fail`)

These runs keep nextpnr's outputs when timing fails, so that the routed
delays can be read. None is a release run.

| Run | Commit | Placer and router | Outcome |
|---|---|---|---|
| 4 | 07b4f05 | HeAP with a density cap of 0.8, router2 | placement failed: no legal place for a flip-flop of port 0 after 10,001 tries |
| 5 | 07b4f05 | HeAP, placement tries raised, router2 | placement failed the same way |
| 6 | 07b4f05 | static, router1, seed 1 | still routing when this record was written: 80,820 of 291,601 arcs left after 4,634 s, about 10,000 cleared every 700 s |
| 7 | 5469b23 | static, router2, seed 1 | not routed: overused wires fell from 93,970 to 31,487 in seven passes, then grew again to 34,226 by pass 10; stopped |

Run 7 has the smaller tracker (16,885 LUT4 in place of 19,652), and the
whole design packs into 61,989 logic cells (74%) and 48,930 flip-flops (58%).
Its placer estimates and router2 passes:

```
Info: Max frequency for clock               '$glbnet$clk_tx': 77.11 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 106.76 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 103.19 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 110.62 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_core': 55.85 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 104.13 MHz (PASS at 60.00 MHz)
Info:     iter=1 wires=1253301 overused=93970 overuse=114116 archfail=NA
Info:     iter=5 wires=1360864 overused=33262 overuse=34425 archfail=NA
Info:     iter=7 wires=1383235 overused=31487 overuse=32376 archfail=NA
Info:     iter=10 wires=1412004 overused=34226 overuse=35162 archfail=NA
```

## Run 8: placement only (commit ef394b3, seed 1)

With routing out of reach in the session, one placement of the current
design was written out (`--no-route`) to see where the units sit. The
picture `runs/placement.png` shows it, one colour per unit: feed A red,
feed B blue, classifier orange, tracker magenta, gap unit cyan, replicator
green, slot pool light green, subscriber ports brown, feed transmitters
grey, bridge yellow, global registers light blue, statistics pink; the top of
the picture is the top of the die.

```
Info: 	              DP16KD:     136/    208    65%
Info: 	          TRELLIS_FF:   48967/  83640    58%
Info: 	        TRELLIS_COMB:   62158/  83640    74%
Info: Max frequency for clock               '$glbnet$clk_tx': 72.60 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 94.28 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 102.49 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 199.36 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_core': 56.42 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 119.57 MHz (PASS at 60.00 MHz)
```

Three things stand out, also in the mean cell positions of the placed design
(X runs 0 to 125 from left to right, Y 0 to 95 from top to bottom):

| Unit | Cells | Mean X | Mean Y |
|---|---|---|---|
| subscriber ports | 35,641 | 70.1 | 18.9 |
| tracker | 26,569 | 89.3 | 71.5 |
| replicator | 12,458 | 19.4 | 42.3 |
| feed A (pins at X 0) | 3,962 | 26.0 | 70.2 |
| feed B (pins at X 126) | 4,913 | 35.8 | 68.3 |

The tracker takes most of the lower right of the die. Feed B's logic sits on
the left, across the die from its pins in bank 2 on the right, so its receive
paths cross the whole die. The subscriber ports
fill the top rows under their pins, as intended. The next runs should place
feed B on the right and keep the tracker and replicator in the middle with
region constraints (nextpnr's Python `constrainCellToRegion` in a pre-place
script), and route with router1 given several hours; the tracker and the
replicator also need to become smaller.

## Run 9: a stale netlist (commit 9f5f9ed, stopped)

The first two runs of this series placed a netlist from commit 4a194fd,
although the work tree was at 9f5f9ed. The build folder had been copied, so
the netlist was newer than every source by date, and make skipped the
synthesis rule, whose content stamp was never consulted. The placer figures
gave it away: they were those of run 1 to the digit (core 38.75 MHz, 140
DP16KD). Since commit 0b2b319 the synthesis rule always runs the stage
script, which compares a digest of the sources and the command with its
stamp and synthesizes again when they differ.

## Runs 10 and 11: region constraints and the HeAP placer (commit 9f5f9ed)

`flow/floorplan.py` is run by nextpnr before placement. It places the 112
block RAMs of the egress FIFOs, the hold buffer and the feed buffers, and can
constrain the logic of each feed port to a region on its own side of the die
(columns 2 to 42 for feed A, 84 to 124 for feed B, 5,518 and 6,496 cells).

| Run | Placer | Floorplan | Outcome |
|---|---|---|---|
| 10 | static, seeds 1 (router2 and router1) | block RAMs and feed regions | legalisation of 71,189 cells had not ended after 35 minutes; stopped |
| 11a | HeAP, default density | block RAMs and feed regions | `Unable to find legal placement for cell 'feed_tx_b.read_ack...' after 10001 attempts` |
| 11b | HeAP, default density | none | `Unable to find legal placement for cell 'port[10].sub.latency.measure.arrival_high...'` |

The static placer solves the positions without regard to regions and only
meets them at legalisation, where a cell solved far outside its region
widens its search one step at a time. That does not finish on this design,
so the regions are off unless `FLOORPLAN_REGIONS=1` is set. HeAP fails
legalisation with or without them, as it did with a density cap of 0.8 in
runs 4 and 5. The control sets are not the cause: the 48,967 flip-flops
fall into 1,688 sets of clock, enable and reset, which need at least 24,882
of the 41,820 slices.

## Runs 12 and 13: where router2 stalls (commit 9f5f9ed, diagnostic)

Run 12 is the static placement of seed 1 without a floorplan, routed with
router2 and its congestion heat maps. Run 13 is the same with the block RAMs
placed by the floorplan script (hold buffer along the middle block RAM row,
egress FIFOs under their pins, feed buffers at their own side).

| Clock | Run 12 estimate (MHz) | Run 13 estimate (MHz) |
|---|---|---|
| clk_core | 56.42 | 48.31 |
| clk_tx | 72.60 | 80.57 |
| rx_a | 102.49 | 109.45 |
| rx_b | 94.28 | 81.84 |
| bridge | 119.57 | 119.66 |

```
run 12: iter=7 wires=1383929 overused=32050 overuse=33015 archfail=NA
run 12: iter=9 wires=1405139 overused=33428 overuse=34389 archfail=NA
run 13: iter=8 wires=1394347 overused=30712 overuse=31547 archfail=NA
```

Both stall near 31,000 overused wires, as runs 2, 3 and 7 did. The heat map
of run 12 puts the overuse in one band across the middle of the die, rows 40
to 55 from column 32 to 111, around the block RAM row at row 46 that holds
the hold buffer. By unit, the overuse of pass 3 (106,246 in all) falls on
the subscriber ports (26,307, spread over the twelve), the tracker (19,106),
the replicator with the hold buffer (17,369, of which 7,768 on the hold
banks), the gap unit (11,983), and the register bus write data (2,895), which
reaches every unit. In run 13 the middle band is narrower, and two smaller
spots appear beside the feed buffers in the lower corners. Placing the block
RAMs alone does not relieve the middle band, because the hold buffer's 48
blocks, their 144-bit outputs and the copy-bus writes all meet in that one
row.

A count of the registers in the same netlist showed that synthesis had
merged the three copy-bus register chains into one, despite their keep
attribute: it held 144 word registers per stage, not 432. Since commit
959598e each stage is a `pipe_reg` instance with `keep_hierarchy`, the flow
flattens after `synth_ecp5`, and the floorplan puts six hold banks in the
middle row and six in the row below it.

## Runs 14 to 17: router1 given hours, and the hold buffer in two rows

| Run | Commit | Placement | Router | Outcome |
|---|---|---|---|---|
| 14 | 9f5f9ed | static, seed 1 | router1 | stopped after 7,072 s with 80,248 of 291,601 arcs left, clearing about 500 a minute |
| 15 | 9f5f9ed | static, seed 1, floorplan with the hold buffer in two rows | router2 | overuse fell to 24,892 wires at pass 9, then rose to 27,287 by pass 12; stopped |
| 16 | 959598e | static, seed 1, with and without the floorplan | router1 | stopped for run 18, with 111,609 and 36,861 arcs left after 3,858 and 5,457 s |
| 17 | 959598e | static, seeds 1 and 2, floorplan | router2 | least overuse 29,036 and 24,413 wires at pass 7 and 8, rising after; stopped |

Putting half of the hold buffer in the block RAM row below the middle one
(run 15) cut the least overuse of router2 from 31,000 to 25,000 wires, and
the heat map moved from the middle band to the tracker, which filled the
lower right of the die. Commit 959598e, with three real copy-bus chains, did
not change that (run 17). Router1 did not finish within two hours on either
netlist.

## Run 18: the first whole-design route (commit 1d03974)

Commit 1d03974 adds the timing work on the classifier, gap unit, replicator
and tracker (1,900 LUT4 fewer in the tracker alone), the register bus
registered per group of units, and local copies of `tick`. Synthesis gives
34,820 LUT4 (38,771 at 9f5f9ed), 6,244 carry cells, 1,276 DPR16X4, 49,411
flip-flops and 136 DP16KD. Seven runs started side by side:

| Run | Placement | Router | Outcome |
|---|---|---|---|
| 18a | static, seed 1, floorplan | router1 | routed in 2,143 s |
| 18b | static, seed 1 | router1 | routed in 1,457 s |
| 18c | static, seed 2 | router1 | routed in 2,948 s |
| 18d, 18e, 18f | static, seeds 1, 2 and 3, floorplan | router2 | least overuse 4,537, 6,625 and 6,045 wires near pass 15, rising after; stopped |
| 18g | static, seed 1 | router2 | least overuse 5,174 wires at pass 17, 11,972 by pass 27; stopped |

Run 18b is the first run of the whole design that routed. It is a
diagnostic run with `--timing-allow-fail`, so it is not a release result.

```
Info: 	          TRELLIS_IO:     120/    365    32%
Info: 	              DP16KD:     136/    208    65%
Info: 	          TRELLIS_FF:   49411/  83640    59%
Info: 	        TRELLIS_COMB:   58525/  83640    69%
Info: 	        TRELLIS_RAMW:    1276/  10455    12%
Info: Routing 271055 arcs.
Info: Router1 time 1456.93s
```

| Clock | Target (MHz) | Run 18b, seed 1 (MHz) | Run 18c, seed 2 (MHz) | Run 18a, seed 1, floorplan (MHz) |
|---|---|---|---|---|
| core | 125 | 99.99 | 100.65 | 94.46 |
| tx | 125 | 121.98 | 126.15 | 118.71 |
| rx_a | 125 | 142.27 | 125.63 | 131.86 |
| rx_b | 125 | 128.60 | 121.71 | 128.40 |
| bridge | 60 | 131.32 | 143.20 | 126.26 |
| osc | 25 | 216.08 | 207.21 | 205.72 |

In run 18b the receive, bridge and oscillator clocks meet their targets, and
the core and transmit clocks do not. The worst core path of run 18b runs
inside the tracker, from `k_cnt` through the row decision of stage K into
`c_take_hold`, with 1.84 ns of logic and 8.17 ns of routing, 3.44 ns of it
on one net from column 92 to column 19. The tracker is spread over the right
half of the die, and some of its flip-flops sit at the left, near the slot
pool that they feed. The worst transmit path runs from the feed
transmitter's word count into the enable of its 72-bit word register, with
6.54 ns of routing.

The worst core paths of runs 18a and 18c start in the replicator
(`s1_ready`, `a_want`) and end on an enable of the slot pool, with 8.57 and
7.92 ns of routing. On seed 2 the transmit clock meets 125 MHz and feed B's
receive clock misses it (121.71 MHz), so both sit within a few percent of
the target and move with the placement.

Router2 came much nearer to a legal route on this netlist than on the
earlier ones, with or without the floorplan (least overuse 4,537 wires with
it and 5,174 without, on seed 1), but still turned back up. The floorplan
gave router1 no better timing, so `make pnr` leaves it off.

The placement picture `runs/placement.png` is that of run 18b. The tracker
(magenta) takes most of the right half, the subscriber ports (brown) the top
rows and the bottom right, and feed B's logic still sits at the left.

The crossing and hold checks ran on the routed netlists of runs 18a and
18b. The hold check passes on all six clocks, with its assumed figures
(clock to output 0.3 ns, 0.1 ns a logic level, hold 0, skew 0.3 ns):

```
check_hold: 6 clocks, 0 failing
```

The crossing check first failed 29 of 89 groups. Most were errors of the
check, which had only ever read a small design: it took the outputs of a
36-bit DP16KD for its write clock, missed the storage of LUT RAM FIFOs
because their cells carry the library's source attribute, and did not
recognise the asynchronous reset input of a reset synchronizer whose
flip-flop took another net's name. With those mended, and the register
request, register answer and latency samples listed as handshake data and
the port addresses as quasi-static in `flow/crossings.txt`, two failures are
left, and they are real: the descriptor FIFO of each feed ORs its read-side
reset in front of the synchronizer to the write side.

```
| core | rx_a | logic before synchronizer | `feed_a.descriptors.r_to_w.meta` | 1 | 1.61 | - | FAIL |
| core | rx_b | logic before synchronizer | `feed_b.descriptors.r_to_w.meta` | 1 | 1.29 | - | FAIL |
check_crossings: 78 crossing groups, 2 failing
```

Commit 4732240 registers that OR. Every other group passes. The slowest
path left is a synchronizer input of 2.75 ns against its 8 ns bound, and the
slowest LUT RAM storage read 0.92 ns against 16 ns. The feed buffers and
egress FIFOs cross inside their dual-clock block RAMs, so no routed path of
theirs is checked; their reads wait for a descriptor or pointer that has
crossed through a synchronizer.

## Run 19: four seeds and grade 7 (commit 4732240, diagnostic)

Commit 4732240 differs from 1d03974 only in the descriptor FIFO's
registered reset. `make pnr` ran on seeds 1 to 4 on grade 8 and on seed 1 on
grade 7, side by side, each with `--timing-allow-fail`; every one routed
with router1.

| Clock (target, MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Grade 7, seed 1 |
|---|---|---|---|---|---|
| core (125) | 88.57 | 68.48 | 85.17 | 89.54 | 74.33 |
| tx (125) | 123.44 | 117.10 | 118.60 | 111.94 | 105.54 |
| rx_a (125) | 135.24 | 126.77 | 122.01 | 124.10 | 121.98 |
| rx_b (125) | 139.31 | 123.02 | 133.35 | 126.01 | 117.62 |
| bridge (60) | 113.08 | 130.41 | 140.88 | 144.26 | 118.11 |
| Router1 time (s) | 2,083 | 1,850 | 2,113 | 1,346 | 2,072 |

```
check_crossings: 78 crossing groups, 0 failing
check_hold: 6 clocks, 0 failing
```

Both checks pass on all five routed netlists: the descriptor FIFO's reset
now reaches its synchronizer from a register. No seed meets the core or
transmit clock. The worst core path of seeds 1, 2 and 3 and of grade 7 ends
in the slot pool again (`spare1` enable or `fresh_one`), from the
replicator or from the pool's own offer, with 9.3 to 13.0 ns of routing;
that of seed 4 runs from the register bus copy of group 1 into a
replicator lag-limit register (8.90 ns of routing). The core clock moves
between 68 and 101 MHz over the six grade 8 routes of runs 18 and 19 on
nearly the same netlist, so the slot pool's placement between the tracker
and the replicator, not its logic, sets it.

## Next steps from run 18

- Every worst core path of run 18 ends in the slot pool, whose next offer
  depends at once on `take0` from the tracker and `take1` from the
  replicator, two units placed far apart. Registering the takes at the pool,
  with each offered slot held back for one cycle after it is taken, would
  cut both paths at the pool's edge. A port would then see no offer for a
  cycle when the pool has no spare for it, which changes hold-overflow
  decisions when slots run short, so the model's slot accounting must
  follow.
- The tracker spreads over the right half of the die. Its largest outputs
  (the hold and dispatch handles and the slot take) can be registered once
  more at their consumers, so that the placer is free to keep the tracker
  together.
- The transmit MAC loads its 72-bit word register on an enable decoded from
  the word count; the decode can be registered a cycle ahead, as the gap
  unit's write enables were.
- The register bus copies are now single registers that feed each unit's
  write decode; a second register at the unit would take seed 4's path.
- Router2 came within 4,537 overused wires; router1 finishes in 22 to 50
  minutes, so four seeds side by side fit in one hour.

## Changes after run 19

These changes address the causes named above. No whole-design run has been
made with them yet, so their effect on the routed clocks is not known. The
out-of-context figures of the changed units are in `ooc-summary.md`.

| Cause in runs 18 and 19 | Change | Commit |
|---|---|---|
| The slot pool's next offer depends on `take0` and `take1` in the same cycle | The takes go straight into flip-flops at the pool, which acts on them a cycle later. Until then the taken slot is hidden and the port's spare is offered, or nothing when the port has no spare. | ebd074b |
| The transmit MAC decodes its word enable from the byte count and state | The last byte of a word and the end of the preamble are flagged a cycle ahead, and the word registers load on the OR of the two flags | c3ac655 |
| A register bus copy feeds a unit's write decode directly | The global registers, the subscriber ports and the feed transmitters register the copy once more before decoding it | 82cd6e7 |
| Block RAM reads without the output register | The egress FIFO reads through the DP16KD output register (both register modes at OUTREG), one cycle later | 556016c |

The slot pool change removes the refill logic from the paths that begin in
the tracker and the replicator, but not the round trip itself. The tracker
still forms `slot_take` from `slot_avail` in the same cycle (`hold_now`),
and so does the replicator (`d_got_slot`), so a path runs from the pool's
offer flip-flops to the tracker or the replicator and back to the take
flip-flops at the pool, with two long routes and the consumer's own logic.
Only registering `slot_avail` and `slot_id` at the consumers would cut it.

The model gives the tracker 47 slots, because the replicator's offer keeps
one free slot that never moves to the tracker's port. The checker fails a
case in which a hold decision could have gone either way because a slot
that the tracker gave up, or one the replicator took, might not have come
back yet ("slot decisions"). No case of the current set comes near that
point.

The seed 4 path of run 19 ends in a replicator lag-limit register. Commit
cc61c9b gives every unit its own copy of the register bus after its group
copy, and registers the tracker's dispatch, hold, gap and free outputs again
at the replicator, the gap unit and each feed buffer.

The next whole-design run should show whether the core clock still ends in
the slot pool, whether the transmit clock still ends in the word enable of
a feed transmitter, and how the egress FIFO's DP16KD with both output
registers is timed and packed on the full die.

## Run 20: a register bus copy at every unit, tracker outputs registered (commit cc61c9b, diagnostic)

`make pnr` on seeds 1 and 2, grade 8, with `--timing-allow-fail`. Only the
top-level change of cc61c9b is in this netlist, not the four changes above.

| Clock (target, MHz) | Seed 1 | Seed 2 |
|---|---|---|
| core (125) | 91.81 | 98.63 |
| tx (125) | 124.07 | 121.29 |
| rx_a (125) | 142.39 | 142.69 |
| rx_b (125) | 146.26 | 153.19 |
| bridge (60) | 95.55 | 120.85 |
| Router1 time (s) | 2,194 | 1,957 |

Crossings (78 groups) and hold (6 clocks) pass on both. Seed 4's register
bus path of run 19 is gone, but the worst core path of both seeds runs from
the replicator through its slot take into the slot pool's refill logic:

```
replicate.s1_valid -> replicate.d_direct -> slots.offer1_ok -> replicate.d_got_slot
  -> slots.spare0_ok -> slots.keep2_ok -> slots.head2_ok    10.89 ns, 8.88 ns routing (seed 1)
```

## Run 21: registered takes and the transmit MAC enable (commit 6b21e1e, diagnostic)

Commit 6b21e1e is cc61c9b with the four changes above (9205d0d) merged.
Seeds 1 to 3 on grade 8, with `--timing-allow-fail`.

| Clock (target, MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core (125) | 96.06 | 101.28 | 97.53 |
| tx (125) | 130.01 | 137.06 | 129.87 |
| rx_a (125) | 148.04 | 148.88 | 163.75 |
| rx_b (125) | 146.09 | 119.99 | 124.15 |
| bridge (60) | 145.82 | 155.01 | 144.97 |
| Router1 time (s) | 1,657 | 1,378 | 1,952 |

The transmit clock now meets 125 MHz on all three seeds, and the start skew
check passes on seeds 1 and 2 (bound 8.80 ns, transmit stages 0.49 and
0.89 ns to spare). Crossings and hold pass on all three. The I/O check fails
on all three, on the bridge and RGMII receive budgets that the I/O record
describes.

The core clock gained about 5 MHz. Its worst path no longer passes the
pool's refill logic but still makes the round trip between the pool and a
consumer, because each consumer decides from `slot_avail` in the cycle it
sees it:

```
slots.shown0_q -> slots.take0_q (LUT) -> track.slot_avail -> track.c_s_lt_r
  -> track.gap_hi_q                                          10.41 ns, 8.94 ns routing (seed 1)
slots.take1_q -> replicate.slot_avail -> replicate.d_got_slot
  -> replicate.a_live_any                                    9.87 ns, 8.58 ns routing (seed 2)
track.c_take_hold -> slots.take0 (LUT) -> track.c_none_lower
  -> track.w_word                                            10.25 ns, 9.14 ns routing (seed 3)
```

Feed B's receive clock missed on seeds 2 and 3, once in the descriptor
FIFO's write-side push (`w_local_rst` to `w_ptr_gray`, 8.33 ns) and once in
the MAC's start-of-frame decode (`end2` to `arr`, 8.06 ns, 6.94 ns routing),
with feed B's logic placed across the die from its pins as before.

The next change is a slot port beside each consumer that registers the
pool's offer and spare, so that neither consumer decides from a signal that
crosses the die in the same cycle.

## Run 22: registered slot offers at the consumers (experiment, not merged)

A slot port between the pool and each consumer registered the pool's first
slot and its spare, so that the tracker and the replicator decided from a
register instead of the pool's offer multiplexer. The pool exposed its
spares and withdrew the replicator's last slot in two steps. The RTL was
built on a branch from commit 3398b47 with the slot pool of 989a0b2 (the
stalled tracker), and `make pnr` ran on seeds 1 and 2, grade 8, without
`--timing-allow-fail`.

| Seed | core | tx | rx_a | rx_b | bridge |
|---|---|---|---|---|---|
| 1 | 94.34 | 113.19 | 149.54 | 129.68 | 152.23 |
| 2 | 93.70 | 128.09 | 156.99 | 112.79 | 128.50 |

The worst core path no longer touched the slot pool on either seed. It ran
from the replicator's register bus copy, placed 15 columns away, into its
port limits (10.60 ns, 8.66 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source bus_unit[5].request.q_TRELLIS_FF_Q_8.Q
Info:    routing  1.30  1.69 Net unit_wdata[5][9] (78,43) -> (93,43)
Info:      setup  0.00  10.60 Source replicate.port_limit[2].limit_m1_TRELLIS_FF_Q_1.M
```

The placer put both slot ports beside the pool (x 24 and 21, y 91 and 90,
against the pool at x 15, y 92), not beside the tracker (x 83, y 69), so
3.7 ns of routing still ran from the tracker's port register into its
decision. A port could also take a slot in only two of any three cycles,
and the tracker could see no slot for up to three cycles after a hold while
slots were free. The core clock did not gain, and the port changed the
tracker's hold decisions, so the experiment was not merged. The slot pool
of main keeps its registered takes and its one-step withdrawal.

The core clock is now limited by long wires between units in general
rather than by one path: in runs 20 to 22 its worst path moved from the
pool's refill logic to the pool's round trip with a consumer and then to a
register bus copy, each between 9.9 and 10.9 ns with 8.1 to 9.1 ns of
routing. Registering a signal does not help when the placer puts the new
register beside its source.

## Runs 23 and 24: the forwarding tracker on the whole die (commits 4fd2d29 and 8feaddb)

Commit 4fd2d29 brought the forwarding tracker, the gap banks of 64 shared
entries, the copy-bus arbitration of rounds and tokens, the shared
asynchronous FIFO and the slot pool that withdraws its last slot for the
tracker. Commit 8feaddb added the bridge's I/O cell registers, the receive
data delay lines, the registered PHY resets, the per-channel CH_EXPECT_HI
latch, the one-cycle descriptor wait and the CH_TIME_LIMIT recomputation.
`make pnr` ran without `--timing-allow-fail`, on seeds 1 and 2 and grade 7
seed 1 for run 23 and on seeds 1 to 4 and grade 7 seed 1 for run 24.

The forwarding tracker grew from 14,201 to 22,728 LUT4 with carries, and
the design from 69% to 85% of the logic cells:

```
run 24, seed 1, after packing:
Info: 	          TRELLIS_COMB:   71720/  83640    85%
Info: 	          TRELLIS_FF:   50952/  83640    60%
Info: 	              DP16KD:     135/    208    64%
```

The placer's estimates of run 23 fell to 55 to 73 MHz for the core clock
and 59 to 70 MHz for the transmit clock, against 96 to 101 and 130 to 137
routed in run 21. Router1 did not finish either run in this session:

| Run | Seed, grade | Router1 time so far (s) | Arcs left then | At the start of routing |
|---|---|---|---|---|
| 23 | 1, grade 8 | 5,988 | 71,413 | about 270,000 |
| 23 | 2, grade 8 | 5,995 | 79,260 | about 260,000 |
| 23 | 1, grade 7 | 6,180 | 51,492 | about 255,000 |
| 24 | 1, grade 8 | 2,291 | 107,728 | about 270,000 |
| 24 | 2, grade 8 | 2,272 | 133,028 | |
| 24 | 3, grade 8 | 2,318 | 157,969 | |
| 24 | 4, grade 8 | 1,986 | 167,949 | |
| 24 | 1, grade 7 | 2,194 | 149,523 | |

Run 21 had about 20,000 arcs left after 1,300 s and finished in
1,378 to 1,952 s. At the rate of runs 23 and 24, about 1,000 arcs every
100 s near the end, router1 needs hours more for the current netlist.
The runs were left going when this record was written.

The placement picture (`placement.png`, seed 1 of run 24, drawn from the
placement before routing) shows the tracker (magenta) spread over more than
half of the die, between the subscriber ports along the top edge and the
feed ports and bridge along the bottom and sides.

No routed figure exists for the RTL of 4fd2d29 or 8feaddb, so the crossing,
hold, skew and I/O checks were not run on it. The checks of run 21 and the
I/O figures of the bridge branch (`routed-checks.md`) are the latest.

## Runs 25 to 27: the memories in block RAM (commits 72b975f, e55f09d and 51cca65)

Run 25 repeated run 24 on commit 72b975f with seeds 1 to 4 and grade 7
seed 1, to see how long router1 needs at 85% of the logic cells. A count of
the netlist showed why the design is so full: a TRELLIS_DPR16X4 of
distributed RAM packs into four logic cells and the two of its write slice,
and a 32-deep table adds a LUT per bit to join its halves. The 1,390
distributed RAMs of 72b975f took about 8,300 logic-cell sites, a tenth of
the device, while 73 DP16KD stood free. Measured with `--pack-only`, a
32 x 32 table with a registered read packs into 131 TRELLIS_COMB.

So the memories whose read can be registered moved into DP16KD
(`block-ram-fifos.md`, `ooc-tables.md`, run 33 of `ooc-tracker.md`): the
feed descriptor FIFOs and tag lengths, the gap unit's operation queue,
masks and retry intervals, the classifier's keys, the replicator's
CH_OUT_PORTS and hold request queue, and every tracker table outside the
loop state. The tracker's compares of the packet end and its record rank
updates were also rebuilt from shared differences, each proved equal to
the old expression with yosys `sat`. Run 26 placed the intermediate state
(main at 7bf5a50 with the tracker commits up to 3e1bc29 and the table
commits up to 27d2766, merge e55f09d on branch run-26) on seeds 1 and 2,
and run 27 the merged commit 51cca65 on seeds 1 to 4 and grade 7 seed 1.

| Run | Commit | TRELLIS_COMB | RAMW LUTs | DP16KD | Arcs to route |
|---|---|---|---|---|---|
| 25 | 72b975f | 71,720 (85%) | 2,780 | 135 | 316,925 |
| 26 | e55f09d | 64,555 (77%) | 1,386 | 179 | 283,139 |
| 27 | 51cca65 | 64,139 (76%) | 1,250 | 182 | 280,987 |

The placer's estimates of the core clock stayed at 47.8 to 71.1 MHz in all
three runs, as in runs 23 and 24. Router1 shows the arcs it still has to
route; the table gives the count at the time shown.

Router1's progress column counts the arcs it still has to route. The
records of runs 1, 23 and 24 called these overused wires when they were
first written; they are arcs, as the log's column heading says.

| Run | Seed, grade | Arcs left after about 2,300 s | Last count | At time (s) |
|---|---|---|---|---|
| 25 | 1, grade 8 | 104,830 | 0 | 14,804 (routed) |
| 25 | 2, grade 8 | 133,028 | 107,562 | 4,606 (stopped) |
| 25 | 3, grade 8 | 156,209 | 109,543 | 4,702 (stopped) |
| 25 | 4, grade 8 | 160,992 | 134,473 | 4,411 (stopped) |
| 25 | 1, grade 7 | 145,825 | 78,670 | 8,787 (stopped) |
| 26 | 1, grade 8 | 125,258 | 59,079 | 7,478 (stopped) |
| 26 | 2, grade 8 | 94,242 | 0 | 14,303 (routed) |
| 27 | 1, grade 8 | 94,261 | 0 | 11,244 (routed) |
| 27 | 2, grade 8 | 115,308 | 20,388 | 12,840 |
| 27 | 3, grade 8 | 81,102 | 0 | 12,421 (routed) |
| 27 | 4, grade 8 | 92,997 | 0 | 12,555 (routed) |
| 27 | 1, grade 7 | 118,275 | 27,469 | 12,818 |

The lower fill did not make router1 much faster. At about 5,450 s the four
seeds of run 27 had 41,000 to 64,000 arcs left, and seed 1 of run 25, which
then needed another 9,400 s, had 50,154. Router1 spends its time on the
last congested spots, not on the total, so the logic-cell count alone does
not predict the routing time. Run 27 was still routing when this record was
written.

Seeds 2 to 4 and grade 7 of run 25 were stopped to free their cores once
the netlist of run 27 was ready, and seed 1 of run 26 once its count had
stopped falling (59,000 arcs from 7,300 s on).

Router2 was tried once more on the netlist of run 27 (seed 1,
`--router router2 --threads 4`). As in runs 2, 3, 7, 12, 13, 15 and 17 it
came down fast and then turned back up, so it was stopped after pass 13:

```
Info:     iter=1 wires=1305367 overused=106031 overuse=126959 archfail=NA
Info:     iter=7 wires=1440722 overused=36230 overuse=37111 archfail=NA
Info:     iter=13 wires=1512356 overused=53328 overuse=54809 archfail=NA
```

### Run 25, seed 1: the forwarding tracker routed

Seed 1 of run 25 finished after 14,804 s of router1 (4 h 7 min), the first
route of the forwarding tracker. `make pnr` then ran every routed check.

```
ERROR: Max frequency for clock               '$glbnet$clk_tx': 121.58 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 147.89 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 139.02 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 190.66 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 96.17 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_core': 86.58 MHz (FAIL at 125.00 MHz)
pnr r25-s8-seed1: nextpnr 1, picture 0, crossings 0, hold 0, skew 1, io 1 (exit codes)
```

| Check | Run 21, seeds 1 to 3 (6b21e1e) | Run 25, seed 1 (72b975f) |
|---|---|---|
| Core clock (MHz) | 96.06, 101.28, 97.53 | 86.58 |
| Transmit clock (MHz) | 130.01, 137.06, 129.87 | 121.58 |
| Receive clocks A and B (MHz) | 148.04 to 163.75, 119.99 to 146.09 | 139.02, 147.89 |
| Bridge clock (MHz) | 144.97 to 155.01 | 96.17 |
| Crossing groups failing | 0 of 78 | 0 of 79 |
| Hold | met on 6 clocks | met on 6 clocks |
| Start skew bound at the balls | 8.80 ns | 8.80 ns, but port 3's transmit stage fails by 0.25 ns |
| I/O budgets | RGMII receive -0.80 ns, the rest met | the same |

The core clock's worst path stays inside the tracker but crosses the die:
from `c_patch` through the decision's session and E-end terms at (80,50)
to the record frame fields at (32,72) and back to `disp_valid_q` at (70,61),
11.55 ns with 10.07 ns of routing. The transmit clock's runs from port 3's
FIFO reset hold at (86,40) to its MAC's `probe_eop` reset at (33,66), 8.23 ns
with 7.18 ns of routing, because the placer spread port 3 over 60 rows. The
bitstream packs from this route (`make bit`, 1,782,255 bytes, not kept), but
the route does not meet its clocks and does not count for a release. The
crossing check of this run predates the rule for block RAMs written on
another clock (commit 43be864).

### Run 26, seed 2: the intermediate block RAM netlist routed

Seed 2 of run 26 (e55f09d, 77%) finished after 14,303 s of router1, about
as long as seed 1 of run 25 at 85%.

```
ERROR: Max frequency for clock               '$glbnet$clk_tx': 97.89 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 125.49 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 139.30 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 204.83 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 123.67 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_core': 79.03 MHz (FAIL at 125.00 MHz)
pnr r26-s8-seed2: nextpnr 1, picture 0, crossings 0, hold 0, skew 1, io 1 (exit codes)
```

The crossing check, now with its rule for block RAMs written on another
clock, passes 98 groups and fails none, and hold is met on all six clocks.
The start skew bound is 8.80 ns, but the transmit stages miss their clock,
so the skew check fails; the I/O budgets fail only at the RGMII receive, as
before. Both failing clocks now end in one subscriber port whose logic the
placer spread across the die: the core clock from port 9's latency maximum
at (19,48) to its compare at (90,4), 12.65 ns with 11.00 ns of routing, and
the transmit clock from port 7's FIFO reset hold at (33,61) through (84,7)
to its MAC's reset at (25,39), 10.21 ns with 9.17 ns of routing. A region
for each subscriber port by its own pins is the next thing to try; the
static placer did not legalise with regions in runs 10 and 11, so that
needs a placer or a legaliser that keeps a unit together.

### Run 27, seed 1: the current memories routed

Seed 1 of run 27 (51cca65, 76%) finished after 11,244 s of router1, a
quarter faster than runs 25 and 26. Its RTL differs from the head of main
only by the two reset fixes of the block RAM review (tracker channel reads
and classifier keys after a core reset).

```
ERROR: Max frequency for clock               '$glbnet$clk_tx': 91.29 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 130.57 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 130.40 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 193.99 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 102.41 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_core': 85.48 MHz (FAIL at 125.00 MHz)
pnr s8-seed1: nextpnr 1, picture 0, crossings 0, hold 0, skew 1, io 1 (exit codes)
```

| Check | Run 25 seed 1 (72b975f) | Run 26 seed 2 (e55f09d) | Run 27 seed 1 (51cca65) |
|---|---|---|---|
| Router1 time (s) | 14,804 | 14,303 | 11,244 |
| Core clock (MHz) | 86.58 | 79.03 | 85.48 |
| Transmit clock (MHz) | 121.58 | 97.89 | 91.29 |
| Receive clocks A and B (MHz) | 139.02, 147.89 | 139.30, 125.49 | 130.40, 130.57 |
| Bridge clock (MHz) | 96.17 | 123.67 | 102.41 |
| Crossing groups failing | 0 of 79 | 0 of 98 | 0 of 98 |
| Hold | met on 6 clocks | met on 6 clocks | met on 6 clocks |
| Start skew bound at the balls | 8.80 ns | 8.80 ns | 8.80 ns |
| Transmit stages failing in the skew check | port 3 | several | ports 0, 1, 3, 5, 6, 7 and 8 (-0.01 to -2.77 ns) |
| I/O budgets | RGMII receive -0.80 ns, the rest met | the same | the same |

The core clock's worst path is the tracker's compare stage K: from
`k_end` at (103,47) through the compares of E, the announced number and R
down to (110,50), 11.70 ns with 9.68 ns of routing, the tracker's own logic
spread over 20 rows. The transmit clock's worst path again runs inside one subscriber
port, from port 6's FIFO reset hold at (45,72) through (94,11) to its MAC
at (62,85), 10.95 ns with 9.91 ns of routing. Feed B's receive path runs
from its input register at (118,45) to its MAC at (60,44) and on to (49,85),
because the placer put feed B's logic on the left half (see the placement
picture). The bitstream packs from this route (`make bit`, 1,841,637 bytes,
not kept); the route does not meet its clocks and does not count.

Seeds 3 and 4 finished after 12,421 and 12,555 s:

| Clock or check | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| Core (MHz) | 85.48 | 89.32 | 82.52 |
| Transmit (MHz) | 91.29 | 100.25 | 93.48 |
| Receive A (MHz) | 130.40 | 110.42 | 119.98 |
| Receive B (MHz) | 130.57 | 130.12 | 131.27 |
| Bridge (MHz) | 102.41 | 98.73 | 105.35 |
| Oscillator (MHz) | 193.99 | 177.24 | 225.99 |
| Crossing groups failing | 0 of 98 | 0 of 98 | 0 of 98 |
| Hold | met on 6 clocks | met on 6 clocks | met on 6 clocks |
| Transmit stages failing in the skew check | 7 ports | 6 ports | 7 ports |
| I/O budgets failing | RGMII receive | RGMII receive | RGMII receive |

The core clock's worst path of seed 3 starts at the tracker's `w_drop`
(11.20 ns with 9.18 ns of routing), and that of seed 4 at the slot pool's
registered take `take0_q` (12.12 ns with 11.00 ns of routing), the
inter-unit path of runs 20 and 21. Seed 2 and grade 7 seed 1 were still
routing when this was written, with 20,388 and 27,469 arcs left after about
12,830 s, so the four-seed report and the grade 7 figure of this RTL do
not exist.

## Runs 28 and 29: the registered transmit hold and the mended RTL (commits 0b94341 and 8d554ca)

The "Hold" rows of runs 21 to 27 come from a hold check that could not
fail: it compared 0.30 ns of clock-to-output plus 0.10 ns a logic level
plus the routed delay with 0.30 ns, so any routed delay of zero or more
passed. The check now takes the least routed delay of every connection,
the least cell delays of the run's grade and the hold and skew figures of
"I/O timing", section "Figures", and checks every clocked input of
flip-flops, I/O cell registers and both RAM kinds (`flow/check_hold.py`,
with a self-test in CI). The runs of this machine's earlier sessions are
gone, and their delay files lack the least delays, so none of them was
checked again.

### Run 28: the transmit read-side hold in a register (stopped)

In runs 26 and 27 the transmit clock's worst path ran from one port's
egress FIFO handshake register `tx_hold` through an OR with `rst_tx`, which
the placer put 50 to 70 rows away, into the reset of that port's MAC.
Commit 0b94341 (commit 7b0b042 with the read-side hold in a register of its
own) was placed on grade 8 and grade 7, seed 1, to see the transmit paths
before the mends were ready. The placer's estimates were 66.18 MHz for
the transmit clock and 65.09 MHz for the core clock on grade 8. Both routes
were stopped after 12,564 and 12,695 s of router1 with 65,129 and 59,853
arcs left, falling by about 2,000 arcs in 1,000 s, because run 29 carries
the same change with the mended RTL. No routed figure of run 28 exists.

### Run 29: the mended RTL (commit 8d554ca)

Commit 8d554ca carries the mends of lost gap operations, answer order,
latency range, lost statistics events and double closures, the review
fixes of the open pacing and the probe starvation, and the registered
transmit hold of run 28. It fills 64,684 of 83,640 logic cells (77%) and
183 of 208 DP16KD. Seeds 1 to 4 of grade 8 and seed 1 of grade 7 were
placed and routed side by side with the static placer and router1, five
cores in all, from 23:58 on.

Grade 7, seed 1, finished after 10,630 s of router1, the first grade 7
route of the design since commit 4732240:

```
Info: Max frequency for clock             '$glbnet$clk_core': 66.46 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_tx': 65.21 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 112.30 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 118.15 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 169.69 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 107.90 MHz (PASS at 60.00 MHz)
pnr s7-seed1: nextpnr 1, picture 0, crossings 0, hold 1, skew 1, io 1 (exit codes)
```

The core clock's worst path starts at feed A's descriptor valid at (9,42),
runs through the classifier's pick at (29,66) and back into feed A's FIFO
pop, and ends at the read address of feed A's descriptor block RAM at
(69,82), 15.05 ns with 12.94 ns of routing. The transmit clock's worst path
is port 6's MAC register `probe_eop` at (22,72), whose reset logic the
placer put at (83,2), 15.34 ns with 13.90 ns of routing, so the registered
read-side hold did not keep that port together: its register and the
MAC's reset terms sit near the other ports' instead of near their own.
All 99 crossing groups pass. The start skew bound is 8.95 ns against 16 ns,
but the transmit stages of most ports miss their clock, so the skew check
fails; the I/O budgets fail at the RGMII receive (-1.13 and -1.02 ns) and
the bridge's setup at the chip (-0.83 ns), as the grade 7 figures did
before.

The hold check, with the grade 7 figures (flip-flop hold 0.12 ns, clock
skew 0.6 ns), judged 108,035 clocked inputs on six clocks and found 3,590
failing (after the change that stops it calling the tied-off controls of
the input delays unknown):

| Clock | Inputs | Failing | Worst slack (ns) |
|---|---|---|---|
| core | 73,751 | 2,706 | -0.502 |
| tx | 26,258 | 784 | -0.502 |
| rx_b | 2,902 | 43 | -0.502 |
| rx_a | 2,902 | 36 | -0.059 |
| bridge | 2,019 | 12 | -0.175 |
| osc | 203 | 9 | -0.058 |

3,327 of the failures are flip-flop data inputs fed straight from another
flip-flop (synchronizer and pipeline stages), whose least path of about
0.38 ns clock to output and 0.3 ns of routing is below the 0.72 ns that
hold and the assumed skew require; the median failing slack is -0.053 ns.
The rest are block RAM and distributed RAM write inputs (0.957 and 0.92 ns
required). Every such miss depends on the assumed clock skew between two
cells on one primary clock, which no vendor figure confirms, and nextpnr
cannot lengthen a connection for hold, so the misses are listed, not
mended.

Grade 8, seed 1, finished after 12,585 s of router1:

```
ERROR: Max frequency for clock             '$glbnet$clk_core': 85.80 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_tx': 111.67 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 119.67 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 132.84 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 186.46 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 117.41 MHz (PASS at 60.00 MHz)
pnr s8-seed1: nextpnr 1, picture 0, crossings 0, hold 1, skew 1, io 1 (exit codes)
```

| Check | Run 27 seed 1 (51cca65) | Run 29 seed 1 (8d554ca) | Run 29 grade 7 seed 1 |
|---|---|---|---|
| Router1 time (s) | 11,244 | 12,585 | 10,630 |
| Core clock (MHz) | 85.48 | 85.80 | 66.46 |
| Transmit clock (MHz) | 91.29 | 111.67 | 65.21 |
| Receive clocks A and B (MHz) | 130.40, 130.57 | 132.84, 119.67 | 118.15, 112.30 |
| Bridge clock (MHz) | 102.41 | 117.41 | 107.90 |
| Crossing groups failing | 0 of 98 | 0 of 99 | 0 of 99 |
| Hold inputs failing (current check) | not checked | 2,451 of 108,035 | 3,590 of 108,035 |
| Start skew bound | 8.80 ns | 8.80 ns | 8.95 ns |
| I/O budgets failing | RGMII receive | RGMII receive | RGMII receive, bridge setup at the chip |

The core clock's worst path on grade 8 runs from the register bus copy of
unit group 1 at (84,56) through the classifier's write decode, spread over
(55,65), (70,80) and (37,81), to the write address of its key table at
(28,82), 11.65 ns with 9.62 ns of routing. The transmit clock's worst path
is port 2's MAC, from `probe_eop` at (50,49) through its start logic at
(27,9) to the reset of `eop_fetched` at (65,52), 8.95 ns with 7.73 ns of
routing, and the transmit stages of several ports miss by 0.04 to 0.77 ns
in the skew check. The hold check, counted with the grade 8 figures again
by the current script (the run's own call predates the change for the
input delays' controls and counted their 40 inputs as unknown), finds
2,451 failing inputs, 2,250 of them flip-flop data inputs from a
flip-flop, with a median slack of -0.009 ns and the worst -0.172 ns.
Seed 4 of grade 8 finished after 16,596 s of router1:

```
ERROR: Max frequency for clock             '$glbnet$clk_core': 89.21 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_tx': 92.79 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 137.70 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 131.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 251.38 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 92.59 MHz (PASS at 60.00 MHz)
pnr s8-seed4: nextpnr 1, picture 0, crossings 0, hold 1, skew 1, io 1 (exit codes)
```

All 99 crossing groups pass, the skew bound is 8.80 ns with transmit stages
failing, and the RGMII receive budget fails by 0.80 ns as on seed 1. The
current hold check finds 2,503 of 108,035 inputs failing, 2,306 of them
flip-flop data inputs from a flip-flop. The core clock's worst path is the
tracker's compare stage, from `k_seq` to `c_s_eq`, 11.21 ns with 7.64 ns
of routing, and the transmit clock's again one port's MAC, port 1's
`probe_eop` into the reset of `eop_fetched`, 10.78 ns with 9.73 ns of
routing. Seeds 2 and 3 were still routing when this was written, with
24,051 and 51,138 arcs left after about 16,300 s, so the four-seed report
of this RTL does not exist, and no run of it counts.

## Runs 30 to 33: the RTL of the feed port and gap unit mends

The feed port now counts every frame lost at its descriptor FIFO and waits
for room in the statistics unit, and the gap unit sends a deferred first
request ahead of queued operations once its request queue runs empty. Each
run below is `make pnr` (static placer, router1) on the netlist of its
commit, seeds side by side. No run of this RTL has finished routing.

| Run | Commit | Seeds | Ended | Arcs left when it ended |
|---|---|---|---|---|
| 30 | 0f4fba6 | grade 8 seed 1, grade 7 seed 1 (seeds 2 to 4 of grade 8 stopped when run 31 started) | machine stopped after 11,770 and 11,939 s of router1 | 58,430 and 63,536 of about 288,000 |
| 31 | bb23c58 | grade 8 seeds 1 to 4, grade 7 seed 1 | machine stopped after 10,150 to 10,338 s of router1 | 73,989, 50,715, 85,386 and 80,367 (grade 8), 93,377 (grade 7) |
| 32 | bb23c58 | as run 31 | stopped after 10,163 to 10,399 s of router1, because the out-of-context run of the same commit showed the feed port at 143.86 MHz core and 153.30 MHz receive | 77,125, 55,397, 87,845 and 85,529 (grade 8), 95,001 (grade 7) |
| 33 | 3e8d712 | grade 8 seeds 1 to 4, grade 7 seed 1 | machine stopped after about 6,600 s of router1, the last count read | about 106,000 to 144,000 |

The netlist of run 33 has 42,768 LUT4, 7,801 CCU2C, 622 DPR16X4, 52,775
flip-flops and 183 DP16KD, against 42,861 LUT4 and 7,892 CCU2C at 0f4fba6.
Its placement picture has been replaced by that of run 35.

Runs 27 and 29 finished seed 1 after 11,244 and 12,585 s, but seed 4 of
run 29 needed 16,596 s and its seeds 2 and 3 still had 24,051 and 51,138
arcs left after about 16,300 s. At about 10,300 s, runs 31 and 32 had more
arcs left than that on every seed, about 6,000 fewer every 1,600 s on
grade 8 seed 1, so router1 needs more than five hours for these netlists,
which is longer than the machine stayed up for runs 30 and 31. The cause of
the slower routing against run 29 was not found. The netlist is about the
same size (42,768 against 42,861 LUT4), and these runs shared the machine
with unit and top-level simulations. The estimates that nextpnr printed at
the end of placement (run 31, grade 8 seed 1: core 50.14, transmit 61.84,
receive A 81.76 and B 91.08, bridge 91.58 MHz) are of unrouted nets and
are not figures of the design.

What follows is therefore open for this RTL: routed clock figures, the
crossing, hold, start skew and I/O checks on routed delays, and the
hold counts with the Trellis database's stricter figures.

## Router2 with its alternate weights (commit af652fd, diagnostic)

Router2 stalled on every netlist since run 2, and its alternate cost
weights (`--router2-alt-weights`) had not been tried. One run placed
af652fd on grade 8 seed 1 with the static placer and routed it with
`--router router2 --router2-alt-weights --threads 4`. It started lower than
the default weights on the netlist of run 27 (68,943 against 106,031
overused wires at pass 1) and fell every pass for longer, but flattened
out at about 36,500 from pass 20 on, the floor that the default weights
reached at pass 7:

```
Info:     iter=1 wires=1350495 overused=68943 overuse=75054 archfail=NA
Info:     iter=7 wires=1391677 overused=43590 overuse=45146 archfail=NA
Info:     iter=13 wires=1398566 overused=38879 overuse=39941 archfail=NA
Info:     iter=18 wires=1402031 overused=37553 overuse=38425 archfail=NA
Info:     iter=24 wires=1406503 overused=36443 overuse=37205 archfail=NA
```

A pass took about 80 s, so the run was stopped after pass 24 to free its
four cores for run 35. Router1 stays the router of `make pnr`.

## Runs 34 and 35: the feed buffer, receive reset and gap unit timing mends

Commit 731fcce makes the feed buffer's room and frame size flags count the
write of the cycle they are taken in, and keeps the descriptor FIFO and the
count of frames lost at its entry across a receive reset. Run 34 placed it
on grade 8 seeds 1 to 3 and was stopped during placement when the gap unit's
timing change (620ac5d, range comparisons on the carry chain) was ready, so
that both are laid out once. Run 35 is `make pnr` on the merge of the two,
commit 0fad326, on grade 8 seeds 1 to 4 and grade 7 seed 1, five cores side
by side from 22:48, with CI and a unit bench self-test beside them for part
of the time. Synthesis gives 42,425 LUT4, 7,809 CCU2C, 622 DPR16X4, 52,401
flip-flops and 183 DP16KD, against 42,768 LUT4 and 52,775 flip-flops at
3e8d712. Placement took about ten minutes. `runs/placement.png` is the placement
of grade 8 seed 4, drawn from its routed netlist.

| Seed, grade | Arcs to route | Left after about 3,100 s | 7,700 s | 11,300 s | 12,400 s | 14,700 s |
|---|---|---|---|---|---|---|
| 1, grade 8 | 285,969 | 113,771 | 71,091 | 60,210 | 53,241 | 49,201 |
| 2, grade 8 | 285,785 | 107,609 | 68,957 | 53,387 | 48,720 | 42,069 |
| 3, grade 8 | 286,019 | 106,089 | 58,735 | 43,061 | 36,681 | 32,866 |
| 4, grade 8 | 286,168 | 92,956 | 43,299 | 25,182 | 23,176 | 19,497 |
| 1, grade 7 | 285,989 | 109,838 | 77,955 | 68,473 | 66,882 | 61,583 |

Seed 4 cleared about 5,000 arcs every 1,000 s between 7,700 and 11,300 s,
and then about 1,700 every 1,000 s up to 14,700 s, so router1 again spends its
time on the last congested spots. It then cleared its last 14,379 arcs,
left at 16,625 s, in about 2,600 s.

### Run 35, grade 8 seed 4: the mended RTL routed

Seed 4 finished after 19,251 s of router1 (5 h 21 min), the first route of
the RTL of both mend series. `make pnr` then ran every routed check.

```
ERROR: Max frequency for clock               '$glbnet$clk_tx': 97.34 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$fb_rxc$TRELLIS_IO_IN': 119.83 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$fa_rxc$TRELLIS_IO_IN': 134.34 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$clk25$TRELLIS_IO_IN': 182.42 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock '$glbnet$ft_clk$TRELLIS_IO_IN': 103.00 MHz (PASS at 60.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_core': 76.03 MHz (FAIL at 125.00 MHz)
check_crossings: 99 crossing groups, 0 failing
check_hold: 108943 inputs on 6 clocks, 4060 failing
check_skew: 12 ports, worst bound 8.80 ns, 5 problems
check_io: 42 checks, 4 failing
pnr s8-seed4: nextpnr 1, picture 0, crossings 0, hold 1, skew 1, io 1 (exit codes)
```

| Check | Run 29 seed 4 (8d554ca) | Run 35 seed 4 (0fad326) |
|---|---|---|
| Router1 time (s) | 16,596 | 19,251 |
| Core clock (MHz) | 89.21 | 76.03 |
| Transmit clock (MHz) | 92.79 | 97.34 |
| Receive clocks A and B (MHz) | 131.04, 137.70 | 134.34, 119.83 |
| Bridge clock (MHz) | 92.59 | 103.00 |
| Crossing groups failing | 0 of 99 | 0 of 99 |
| Hold inputs failing | 2,503 of 108,035 (assumed figures) | 4,060 of 108,943 (stricter of assumed and database figures) |
| Transmit stages failing in the skew check | several | ports 1, 3, 4, 6 and 7 (-0.21 to -2.27 ns) |
| I/O budgets failing | RGMII receive | RGMII receive (-0.81 ns setup, -0.80 ns hold) |

The core clock's worst path runs from port 3's latency maximum
`max_cycles` at (15,90) to its compare at (62,16), 13.16 ns with 12.04 ns
of routing, so the placer again spread one subscriber port across the die.
The transmit clock's worst path is port 4's MAC, from `probe_eop` at
(16,62) through (40,2), 10.27 ns with 9.05 ns of routing. The hold check
now takes the stricter figures and counts 3,060 failing inputs on the core
clock (worst -0.249 ns), 855 on the transmit clock, 31 and 55 on the
receive clocks, 44 on the bridge and 15 on the oscillator. The route does
not meet its clocks and does not count for a release. Seeds 1 to 3 and
grade 7 seed 1 were still routing when this was written (30,682 arcs left on
seed 3 after 18,486 s), so the four-seed report of this RTL does not
exist.
