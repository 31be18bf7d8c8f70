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
overused wires and had cleared only about 30% of them, so at that rate it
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
