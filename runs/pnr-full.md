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
