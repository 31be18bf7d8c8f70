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

The last run reaches 65.4 MHz on grade 8 and 59.2 MHz on grade 7, against
167 MHz. The target is not met on either grade. The unit uses 19,652 LUT4
(12,578 logic, 5,028 carry, 1,364 distributed RAM and 682 of their write
ports), 8,171 flip-flops and 4 DP16KD. That is 3.6 times the budget of 5,500
LUTs. The block RAMs are within the budget of 8.

```
ERROR: Max frequency for clock 'clk': 65.43 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk': 59.17 MHz (FAIL at 167.00 MHz)
```

The worst grade 8 path starts at stage C's channel register, runs through the
decision to the free of a held packet and ends at the ranks of the 48 hold
records (2.7 ns of logic and 12.6 ns of routing). The worst grade 7 path runs
from stage C's copy of `R` through the decision into the write data of the
host mirror, where `R > E` is compared after the new values are chosen
(4.4 ns of logic, 11.9 ns of routing). Both are single-cycle paths from the
decision into a write-back, and routing is three quarters of each.

## Run history

| Run | Change | LUT4 | FF | DP16KD | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|---|---|---|---|
| 1 | first version, three stages | 19,729 | 7,239 | 4 | 57.9 | not routed |
| 2 | one-hot encoders in place of priority loops | 19,901 | 7,239 | 4 | 62.7 | 52.6 |
| 3 | compare stage M between read and decision, reset state written into the LUT RAM | 19,652 | 8,171 | 4 | 65.4 | 59.2 |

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

## Why the unit is large and slow

Most of the area is in the 48 hold records. Each record compares its 64-bit
sequence number with the event's for equality (row 8 and the release) and for
order (the rank of a new record). From the comparator widths that is about
2,500 LUT4 and 1,500 carry cells (3,000 LUT4), an estimate that no run has
measured. The 32-channel loop state of 371 bits lives in distributed RAM with a
second copy for host reads, and the 32 window deadlines are compared with the
tick every cycle. The decision in stage C chooses among many sources for each
64-bit field and drives the rank update of all 48 records, and with the unit
spread over a quarter of the device the routing of these fan-outs dominates.

## Next steps

These have not been tried.

- Register the decision in a write stage W, so that stage C only decides.
  Stage B must then also hold behind W, and a deadline written in W needs a
  direct set of the expired bit when `CH_TIME_LIMIT` is 0.
- Move the `R > E` compare of the host mirror behind a register.
- Compare only 33 bits of sequence number in the records, with the rule that
  a packet more than 2^32 above `E` is treated as a hold overflow. That
  roughly halves the record comparators, but it changes a rule of the
  specification and needs the models run again.

## Not checked

No run used another seed. Hold timing is reported by nextpnr but was not
examined.
