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
budget of 3,500 LUTs and 8 block RAMs. The target is not met.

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
