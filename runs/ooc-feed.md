# Out-of-context timing of the feed units

The feed port (`feed_port` with `rgmii_rx_mac`, `crc32`, `feed_buffer`,
`desc_fifo` and the common synchronizers) and the channel classifier
(`classifier`) were each synthesized with `synth_ecp5 -nowidelut` (yosys 0.69)
and placed and routed out of context with nextpnr-ecp5 0.11 at 167 MHz, static
placer, default seed, on grades 8 and 7. You repeat the runs with
`sh tb/feed/ooc.sh`, which prints one line per clock and per resource. It fails
on a grade 8 clock below 167 MHz, on a unit above its LUT or block RAM budget
and on a log without its figures. Grade 7 is reported without a verdict.

## Result

| Unit | Clock | Grade 8 | Grade 7 | LUTs | FFs | LUT RAM | DP16KD |
|---|---|---|---|---|---|---|---|
| feed_port | clk_rx | 203.00 MHz | 171.97 MHz | 2,263 | 1,844 | 104 | 4 |
| feed_port | clk_core | 190.69 MHz | 162.23 MHz | | | | |
| classifier | clk | 171.06 MHz | 136.48 MHz | 2,697 | 3,839 | 32 | 2 |

LUTs are nextpnr's TRELLIS_COMB count, which includes the carry cells and the
LUTs of LUT RAM. LUT RAM is the TRELLIS_RAMW count. Both units meet 167 MHz on
grade 8. On grade 7 the core side of the feed port and the classifier do not,
which the second release must fix. The final lines of the grade 8 logs read:

```
Info: Max frequency for clock   'clk_rx': 203.00 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 190.69 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 171.06 MHz (PASS at 167.00 MHz)
```

## Budgets

| Unit | LUTs used | LUT budget | Block RAMs used | Block RAM budget |
|---|---|---|---|---|
| Feed port, each | 2,263 | 3,000 | 4 | 4 |
| Channel classifier | 2,697 | 1,500 | 2 | 2 |

The classifier misses its LUT budget. The figures below are from yosys runs in
which one part at a time was left out.

| Part | LUT4 | Why it is that large |
|---|---|---|
| Key compare and key ring | about 700 | 8 comparators of 64 key bits each, so that the 32 channel and 32 answer keys are all seen in the 4 cycles of a slot |
| Payload shifter | about 640 | 10 output bytes from any of 40 byte positions, used for three passes a slot |
| Intake multiplexer | about 330 | 350 descriptor bits from either feed |
| Everything else | about 500 | field registers, outputs, register bus |

Three changes were tried before the figure above: the keys circulate in a ring
of registers past 8 comparators instead of 32 parallel comparators (about 700
LUTs less than the parallel compare), the shifter stages run from the widest
shift down (about 200 less than the shifter yosys builds from `>>`), and the
register file is cleared during the core reset instead of per channel at its
first write (about 200 less). A rate of one descriptor in 4 cycles needs
512 key bits compared per cycle, which is about 340 LUTs before any
reduction tree, so the compare alone cannot shrink much further. The budget
is not met and stays in the known issues.

## Runs that decided something

| Run | feed_port clk_rx | feed_port clk_core | classifier clk | Change before the run |
|---|---|---|---|---|
| 1 | 136.43 MHz | 133.12 MHz | 109.59 MHz | first version |
| 2 | 152.84 MHz | 165.02 MHz | 159.34 MHz | kind decision in two registered steps, frees registered before the tag check; classifier block RAM outputs only registered |
| 3 | 145.94 MHz | 160.75 MHz | 156.18 MHz | byte position decoded a cycle ahead, free tags pre-decoded; two priority encoders |
| 4 | 152.14 MHz | 160.31 MHz | 155.57 MHz | descriptor room sampled a cycle ahead, flush wait counter; field masks moved out of the last stage |
| 5 | 144.18 MHz | 148.02 MHz | 162.36 MHz | descriptor output register, buffer room checked a cycle late; four copies of the shift amount |
| 6 | 153.35 MHz | 189.75 MHz | 158.78 MHz | private descriptor FIFO with a registered full flag, head advance in four steps; `no_rw_check` on the register file |
| 7 | 181.13 MHz | 189.57 MHz | 165.92 MHz | byte index kept as its own counter; End of Session found before the last stage |
| 8 | | | 161.63 MHz | masks applied in the last stage, eight copies of the shift amount |
| 9 | | | 165.04 MHz | sequence and count finished before the last stage |
| 10 | 181.13 MHz | 189.57 MHz | 168.55 MHz | one copy of the descriptor key per comparator |
| 11 | 161.16 MHz | 188.68 MHz | 146.84 MHz | shifter sized to 41 bytes (one byte was undefined), one loop variable per process |
| 12 | 203.00 MHz | 190.69 MHz | 171.06 MHz | parse registers cleared a cycle after the delimiter; stall made in six places from copies of the output flags |

In runs 3 to 5 the receive clock was held by the full flag of the shared
`async_fifo`, whose read pointer decode, subtraction and compare sit in the
write enable path. The feed port therefore uses `desc_fifo`, which keeps the
handshake and Gray pointers of `async_fifo` and registers the decoded read
pointer and a full flag raised one entry early. From run 5 on the classifier
alternated between three paths: the shifter, the stall signal made from the
tracker and host ready inputs (it enables nearly every register), and a key
comparator that abc built as a chain. Run 11 changed no path on purpose and
still lost 20 MHz on both units, so the margins of runs 10 and 12 are within
the spread of placement alone. Run 12 is the one recorded above. On grade 7
the classifier is held by the shifter (7.33 ns) and the feed port core side by
the feed buffer read (5.05 ns from the DP16KD clock to its output, because
yosys leaves the block's own output register unused).

## Not run or not met

* The classifier LUT budget is not met (see above).
* Grade 7 misses 167 MHz on the feed port core clock and on the classifier.
* Only the default seed was run.
* The cross-domain paths are not constrained. nextpnr reports them, and each
  starts at a Gray-coded or reset register in front of a synchronizer.

## Classifier from commit 0b2b319

At commit 0b2b319 the classifier missed 167 MHz on grade 8 on all three
seeds tried. The runs below read every RTL file with `-DSYNTHESIS`, ran
`synth_ecp5 -nowidelut -top classifier` (yosys 0.69) and placed and routed
out of context with nextpnr-ecp5 0.11.1 at 167 MHz, static placer, seeds 1,
2 and 3 side by side. Seeds 1 and 2 ended on the stall, seed 3 on the
shifter:

```
Info:   clk-to-q  0.40  0.40 Source host_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  7.83 Source o_seq_TRELLIS_FF_Q_62.LSR
ERROR: Max frequency for clock 'clk': 127.67 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source shift_copy[0]_TRELLIS_FF_Q_5.Q
ERROR: Max frequency for clock 'clk': 162.50 MHz (FAIL at 167.00 MHz)
```

Both paths start at a register that was meant to exist in several copies.
The JSON netlist shows that every copy of runs 5, 8, 10 and 12 was merged
into one flip-flop: the six `ev_copy` and `host_copy` bits alias `ev_v` and
`host_v`, the eight `shift_copy` words are one register and the eight
`m_ip` words are one. Yosys merges registers with the same inputs in
`opt_merge`, and `keep` on a `reg` only keeps the net name. The stall
therefore left one flip-flop, went through a LUT with both ready inputs and
fanned out to nearly every enable. The copies were removed.

### Stall

The stages now move once per slot, at its last edge, and only when the
event stage O and the host output will both be empty by then. That decision
(`step`) is registered in the third cycle of the slot, so neither ready input
reaches a stage enable. The phase counter, the key ring, the match and the
shifter run in every cycle. A slot that does not move is worked again on the
same stage contents, and three loads depend on whether the stages moved at
the start of the slot (`moved`): the channel that P takes from the match,
the field read address in the third cycle and the session words read into
X. An event leaves O in the first cycle in which the event register is free.
With both outputs ready the latency is unchanged, 13 cycles from take to
event and 4 cycles between the A and B copies of a pair. Under back-pressure
O holds one more event than before, and a ready that returns in the last
cycle of a slot costs that slot.

### Shifter

A register after the 8-byte stage splits every pass over two cycles of about
three LUT levels each. The passes enter in the order session, count, sequence. The
session shift is the session offset plus 8, which the first pass takes from
the session field register in the cycle after X is loaded. The count and
sequence shifts are registered a cycle ahead as before. The sequence pass
leaves the shifter in the last cycle of the slot and is masked into O, and
the session compare is registered per byte one cycle after the session pass,
so the event register is loaded from O without logic.

### Area

The sequence mask was a 32-bit compare per byte and cost 95 CCU2C. It is now
a constant mask shifted by the clamped width, as is the session mask, and
the register page is decoded by equality. The wide compares were built by
abc as chains. The 48-bit channel key compare alone synthesizes to 53 LUT4,
and to 39 when each pair of bits is compared on a kept net. The key, answer, LOCAL_IP, session and end value compares now use
kept bit pairs. The OR of channel and answer hits and the valid gate moved
back into the hit registers, which costs 38 LUT4 and shortens the path into
`cand_any`. The count is masked where it leaves the shifter.

| Step | Change | LUT4 | CCU2C | Grade 8, seeds 1, 2, 3 (MHz) | Grade 7, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 0b2b319 | start | 2,234 | 121 | 127.67, 152.35, 162.50 | 140.49, 133.32, 143.74 |
| a | stall registered per slot, copies removed | 2,231 | 121 | 161.06, 174.09, 159.31 | not run |
| b | shifter in two cycles, passes reordered | 2,156 | 121 | 173.49, 178.95, 183.92 | 153.23, 160.98, 159.57 |
| c | constant masks, page decode, session compare per byte | 2,174 | 18 | 183.82, 186.53, 188.50 | 158.96, 158.35, 156.79 |
| d | compares in kept bit pairs | 1,844 | 18 | 181.65, 174.43, 169.87 | not run |
| e | channel and answer hits joined in the hit registers | 1,882 | 18 | 180.96, 181.98, 178.22 | 156.32, 156.49, 152.70 |
| f | count masked at the shifter, end value in bit pairs | 1,853 | 18 | 176.87, 176.77, 176.12 | 160.59, 159.18, 160.05 |

| Version | LUT4 | CCU2C | COMB | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| 0b2b319 | 2,234 | 121 | 2,730 | 3,839 | 32 | 2 |
| step f | 1,853 | 18 | 2,107 | 3,927 | 32 | 2 |

COMB is nextpnr's TRELLIS_COMB count of seed 1. The flip-flops grow by 88,
mostly the 136-bit register inside the shifter less the 64 bits of `x_seq`.

Grade 8 now passes on all three seeds, and every seed ends on a key compare
of five LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source m_ip_TRELLIS_FF_Q_30.Q
Info:      setup  0.00  5.65 Source hit_any_TRELLIS_FF_Q_3.DI
Info: 1.29 ns logic, 4.36 ns routing
Info: Max frequency for clock 'clk': 176.87 MHz (PASS at 167.00 MHz)
```

Grade 7 ends on all three seeds at a block RAM output captured by a fabric
register, 5.05 ns from the DP16KD clock plus 1.2 ns of routing:

```
Info:   clk-to-q  5.05  5.05 Source regs_b.0.0.DOB13
Info:      setup  0.00  6.28 Source rd_data_TRELLIS_FF_Q_21.M
ERROR: Max frequency for clock 'clk': 159.18 MHz (FAIL at 167.00 MHz)
```

That path has no logic, so grade 7 stays near 160 MHz until the DP16KD
output register is used, which yosys does not infer. Comparing LOCAL_IP on
each feed ahead of the pick removed the last logic path of seed 3 but cost
28 LUT4 and left all three seeds on the same block RAM read, so it was not
kept.

### Tests

The unit testbench gained the case `long_stall`, which gives every channel
its own field layout and holds the event and host outputs back for 13 to 49
cycles at a time while both feeds send. Five faults were planted by hand, one
at a time: each of the three loads ignoring `moved`, and `step`
ignoring either output. `long_stall` caught all five, and the random
back-pressure case caught four of them. The case also passes on the RTL of
commit 0b2b319. `python3 tb/unit/run.py classifier` passes 6 of 6 cases,
`make test-top TB_JOBS=3` passes 21 cases with `s5_heartbeat_at_e` as its
listed miss, and `make lint` shows no `%Error` and the same four classifier
warnings as before.

### Not run or not met

* The LUT budget is not met: 2,107 COMB against 1,500. The intake
  multiplexer (about 350 LUT4), the shifter (about 600) and the eight
  comparators with the ring load (about 400) alone come to about 1,350.
* Grade 7 misses 167 MHz on the block RAM read (159 to 161 MHz).
* `tb/feed/ooc.sh` was not run, hold timing was not examined, and the unit
  was not placed in the full design. The classifier row of
  `ooc-summary.md` still shows commit 5469b23.

## Shared FIFO in the feed port (commit 6d3c34d)

The feed port's private `desc_fifo` is gone, and its descriptors now cross
in the shared `async_fifo`, which has registered flags and the four-phase
reset handshake described in "Clock and reset plan", section "Asynchronous
FIFO". Both flags are chosen by the push or pop between two values computed
from registers, so neither the receive write enable nor the core pop passes
any pointer arithmetic. The full flag no longer rises one entry early.

The runs below read every RTL file with `-DSYNTHESIS`, ran
`synth_ecp5 -nowidelut -top feed_port` (yosys 0.69) and placed and routed
the same netlist out of context with nextpnr-ecp5 0.11.1 at 167 MHz, static
placer, seeds 1, 2 and 3, on grades 8 and 7, three runs side by side. The
before column is commit 60e1af4 with `desc_fifo`, rerun the same way.

| Clock | Grade | 60e1af4, seeds 1, 2, 3 (MHz) | 6d3c34d, seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| clk_rx | 8 | 191.68, 182.45, 204.58 | 187.34, 201.45, 201.69 |
| clk_core | 8 | 173.76, **161.52**, 185.94 | 190.29, 189.00, 189.79 |
| clk_rx | 7 | 176.34, 179.02, 166.86 | 172.47, 175.41, 154.73 |
| clk_core | 7 | 156.91, 145.14, 157.28 | 158.13, 162.50, 153.73 |

Commit 7841ade, which moves the power-up values into initial blocks,
narrows the FIFO read address and the IP fragment field to their used bits
and drops a constant synchronizer bit for lint, was run the same way:

| Clock | Grade | 7841ade, seeds 1, 2, 3 (MHz) |
|---|---|---|
| clk_rx | 8 | 206.10, 203.92, 212.99 |
| clk_core | 8 | 185.98, 188.75, 189.36 |
| clk_rx | 7 | 185.98, 172.24, 177.49 |
| clk_core | 7 | 160.00, 154.75, 161.55 |

It synthesizes to 1,053 LUT4, 213 CCU2C and 1,873 flip-flops.

| Commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | COMB (seed 1) |
|---|---|---|---|---|---|---|
| 60e1af4 | 1,032 | 218 | 1,847 | 104 | 4 | 2,254 |
| 6d3c34d | 1,049 | 213 | 1,873 | 104 | 4 | 2,253 |

Commit 60e1af4 missed 167 MHz on the core clock on seed 2. Its path ran from
the synchronized write pointer through the combinational empty compare and
the pop into the enables of the read pointer:

```
Info:   clk-to-q  0.40  0.40 Source descriptors.w_ptr_sync.sync_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.19 Source descriptors.r_ptr_gray_TRELLIS_FF_Q_4.CE
ERROR: Max frequency for clock 'clk_core': 161.52 MHz (FAIL at 167.00 MHz)
```

With the registered empty flag that path is gone. On grade 8 every seed now
meets 167 MHz on both clocks, and no worst path touches the FIFO. The
receive clock ends in the MAC's length checks and the core clock in the
feed buffer read (the block RAM output alone is 4.26 ns):

```
Info:   clk-to-q  0.40  0.40 Source mac.ip_end_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.34 Source mac.f_tl_TRELLIS_FF_Q.DI
Info: Max frequency for clock   'clk_rx': 187.34 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source buffer.mem.0.1.DOB17
Info: Max frequency for clock 'clk_core': 190.29 MHz (PASS at 167.00 MHz)
```

On grade 7 the core clock still misses on all seeds, now in the `settle`
counter's reset term (6.3 to 6.5 ns from `head`), and the receive clock
misses on seed 3 in the MAC's length checks, as it nearly did before. The
FIFO adds 26 flip-flops, mostly the incremented pointers and the handshake.

The crossing check ran on seed 1 of grade 8, routed again with
`--post-route flow/dump_delays.py`. It finds the FIFO's storage read into
`out_desc` (350 paths, 0.92 ns against 16 ns), both pointer synchronizers
and the request and acknowledge synchronizers, each with no logic in front,
and passes 10 of 10 groups. A copy with an OR of `rst_w` in front of the
request synchronizer fails as `logic before synchronizer`.

`sh tb/feed/ooc.sh`, which reads only the feed files and no
`-DSYNTHESIS`, gives the feed port 203.96 MHz (clk_rx) and 187.55 MHz
(clk_core) on grade 8 and 169.32 and 158.81 MHz on grade 7. It still ends in
FAIL, on the classifier's LUT budget alone (2,108 COMB against 1,500).

The whole design was routed once on seed 1, grade 8, with `make pnr SEED=1
PNR_FLAGS=--timing-allow-fail` (commit 93ae97e, the same RTL). It is a
diagnostic run like run 19 of "Whole design on the LFE5U-85F", and the clocks
are where they were: core 86.28, tx 115.62, rx_a 140.83, rx_b 126.81 and
bridge 145.62 MHz. Both checks pass, and the crossing check names the FIFO
of each feed in the full hierarchy:

```
| rx_a | core | fifo storage | `feed_a.out_desc` | 350 | 0.92 | 16.00 | pass |
| rx_a | core | synchronizer | `feed_a.descriptors.w_to_r.meta` | 2 | 0.96 | 8.00 | pass |
| core | rx_b | synchronizer | `feed_b.descriptors.r_ptr_sync.meta` | 5 | 1.40 | 8.00 | pass |
check_crossings: 78 crossing groups, 0 failing
check_hold: 6 clocks, 0 failing
```

Not run: hold timing of the out-of-context runs, and seeds other than 1 for
the whole design.

## Feed port with the lost-frame count (commit badc85a)

The count of frames lost at the descriptor FIFO and the wait for room in
the statistics unit put two long paths into the feed port. At bb23c58 the
core clock ended on the overflow descriptor's byte total, through a 27-bit
compare and a subtraction from the FIFO output into `lost_rem`, and the
receive clock on the OR of `lost_n` into the push decision and across the
descriptor's write data.

```
Info:   clk-to-q  0.40  0.40 Source out_desc_TRELLIS_FF_Q_98.Q
Info:      setup  0.00  6.95 Source lost_rem_TRELLIS_FF_Q_25.DI
ERROR: Max frequency for clock   'clk_rx': 153.30 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk_core': 143.86 MHz (FAIL at 167.00 MHz)
```

The share of at most 2,044 bytes is now decoded from the bits without a
carry chain, and the first share is taken off the registered total in the
cycle after the pop. The flag that lets a descriptor go (`desc_go`) and the
overflow push (`lost_push`) are registered from the next values of their
terms, and a simulation check compares each with the expression it
replaces in every cycle. The unit bench's nine cases and the three
FIFO-full cases then gave the same results as before the change.

Each figure is from the command of `make ooc` for the unit, with
`--seed` added for seeds 1 to 3.

| Commit | Seed | Core, grade 8 (MHz) | Receive, grade 8 (MHz) | Core, grade 7 (MHz) | Receive, grade 7 (MHz) |
|---|---|---|---|---|---|
| bb23c58 | default | 143.86 | 153.30 | 119.55 | 133.33 |
| badc85a | default | 186.46 | 194.78 | 139.02 | 180.90 |
| badc85a | 1 | 178.48 | 208.86 | not run | not run |
| badc85a | 2 | 168.83 | 196.43 | not run | not run |
| badc85a | 3 | 187.72 | 182.82 | not run | not run |

Grade 8 meets 167 MHz on both clocks on all four seeds. Grade 7 misses it
on the core clock, as before the mends (155.47 MHz on seed 1 at the commit
that moved the descriptor FIFO into block RAM). The unit has 1,439 LUT4,
2,025 flip-flops and 15 DP16KD.

## Feed buffer room and the receive reset (commit 731fcce)

The buffer's room flag (`space`) and frame size flag (`short`) in the
receive MAC are registered from the write pointer a cycle before they are
used. The last full word and the partial last word of a frame of 16n + 1
bytes are written in consecutive cycles, so a flag taken before the first
of the two writes let the second through when the first took the last free
word, over the oldest stored frame. Each flag now also takes the write of
the cycle it is registered in (`write_ok` with a compare of the pointer
difference against 511 or 94 words), so the whole 512 words stay usable.
The descriptor FIFO no longer takes the receive reset, which only changes
the reset nets. The D input of each flag now waits for `write_ok`, and the
commands of `make ooc` with `--seed` added give:

| Commit | Seed | Core, grade 8 (MHz) | Receive, grade 8 (MHz) | Core, grade 7 (MHz) | Receive, grade 7 (MHz) |
|---|---|---|---|---|---|
| 731fcce | default | 184.91 | 185.36 | 152.11 | 170.91 |
| 731fcce | 1 | 169.61 | 187.72 | not run | not run |
| 731fcce | 2 | 182.42 | 187.93 | not run | not run |
| 731fcce | 3 | 181.75 | 207.73 | not run | not run |

Grade 8 meets 167 MHz on both clocks on all four seeds, and grade 7 meets
it on the receive clock only, as at badc85a. The unit has 1,466 LUT4 and
2,025 flip-flops, 27 LUT4 more than at badc85a, and 15 DP16KD. Hold was not
checked out of context.
