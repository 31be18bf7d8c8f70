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
