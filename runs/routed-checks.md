# Start skew and I/O budgets on the routed runs of commit 4732240

The start skew check (`flow/check_skew.py`) and the I/O budget check
(`flow/check_io.py`) were run on the five routed netlists of run 19 in
`runs/pnr-full.md`: commit 4732240, seeds 1 to 4 on grade 8 and seed 1 on
grade 7, each with `--timing-allow-fail`. The skew check was at commit
bf98223 and the I/O check at 23e0246, and each run folder held `routed.json`, `delays.json`, `report.json` and
`nextpnr.log` as `make pnr` left them. The commands were the ones that the
`pnr` rule now runs after routing:

```
python3 flow/check_skew.py RUN --grade 8 --table RUN/skew.md
python3 flow/check_io.py RUN --grade 8 --table RUN/io.md
```

Each takes 40 s and 10 s on one core. The figures for clock insertion, I/O
buffers and I/O cells are assumed (doc "I/O timing", section "Figures"),
because nextpnr-ecp5 0.11 gives global clock networks and I/O buffers zero
delay. That was confirmed by loading the routed netlist of seed 1 into
nextpnr again and summing the pip delays of the `clk_tx` and `fa_rxc`
networks to their I/O cells and flip-flops: 0.10 to 0.14 ns at every sink,
with no difference between the top and bottom sides.

## Start skew

| Run | Worst pair (first, last) | Pointer arrival spread (ns) | Output spread (ns) | Skew bound (ns) | Ports with a stage over its period | Verdict |
|---|---|---|---|---|---|---|
| grade 8, seed 1 | 10, 1 | 2.20 | 0.80 | 8.80 | 1, 3, 7 (MAC, by up to 0.20 ns) | FAIL |
| grade 8, seed 2 | 1, 7 | 1.64 | 0.80 | 8.80 | 6, 9 (MAC, up to 0.38 ns) | FAIL |
| grade 8, seed 3 | 9, 1 | 1.97 | 0.80 | 8.80 | none | pass |
| grade 8, seed 4 | 0, 5 | 1.66 | 0.80 | 8.80 | all twelve (MAC, up to 2.43 ns) | FAIL |
| grade 7, seed 1 | 8, 0 | 2.17 | 0.95 | 8.95 | 0 (pointer binary, 0.36 ns), 3, 4, 6, 7, 9, 11 (MAC, up to 0.97 ns) | FAIL |

```
Worst pair: port 10 first, port 1 last. Pointer arrival spread 2.20 ns, so 1 transmit cycle(s) of synchronizer uncertainty, and output spread 0.80 ns: start skew at most 8.80 ns against 16 ns.
check_skew: FAIL port 3: transmit MAC (port[3].sub.mac.current_word_TRELLIS_FF_Q_14.CE) misses its period by 0.20 ns, so the start cycle is not fixed
check_skew: 12 ports, worst bound 8.80 ns, 3 problems
```

On every port of every run each start path stage is fed by the stage before
it, and all twelve ports have the same 17 stages (11 in the core, 6 groups
in the transmit domain).

The bound is one transmit cycle for the pointer synchronizers plus the output
spread, on every run and every pair of ports, against 16 ns. The pointer
crossings take 0.76 to 1.97 ns from the core clock edge on grade 8 (0.90 to
1.87 ns on grade 7), routed delay and clock-to-output together, so the
arrival spread stays far below the 7.8 ns that would cost a second cycle. The output spread is the routed I/O cell to pad connection (0.10 ns
on every pin of every run) plus the assumed clock skew and output spread, so
the difference between the top ports (0 to 9) and the bottom ports (10 and
11) is assumed, not measured.

The check fails on four runs because the transmit MAC of some ports misses
8 ns, the same paths that hold the transmit clock to 112 to 123 MHz in
run 19 (the enable of `current_word`). While a stage misses its period the
port's start cycle is not fixed, so the bound does not hold for that port.
On seed 3, where every stage on the start path of every port meets its
period, the check passes, with 0.08 ns to spare in the transmit domain. The
core stages from `start_q_mask` to the write pointer meet 8 ns on every port
of every run, with at least 1.08 ns to spare on grade 8 and 0.54 ns on
grade 7.

```
check_skew: worst stage slack 1.77 ns in the core, 0.08 ns in the transmit domain
check_skew: 12 ports, worst bound 8.80 ns, 0 problems
```

The delay from the start decision to the ball is at most 232.4 ns on every
port on grade 8, from the specification's latency budget for the cycles and
the assumed output path. The worst idle-port latency of the testbench,
533 ns at commit 5fda8a3 without pad delays, plus the assumed receive clock
insertion (3.5 ns) and output path (7.4 ns) gives at most 544 ns at the
pins, against 800 ns.

## I/O budgets

| Check (slack, ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Grade 7 |
|---|---|---|---|---|---|
| RGMII receive setup at the IDDRX1F | 1.45 | 1.45 | 1.45 | 1.45 | 1.50 |
| RGMII receive hold at the IDDRX1F | -2.30 | -2.30 | -2.30 | -2.30 | -2.75 |
| RGMII transmit setup and hold at the PHY (14 transmitters) | 0.20 | 0.20 | 0.20 | 0.20 | 0.05 |
| Bridge setup at the engine | 3.29 | 4.22 | 4.68 | 3.19 | 1.54 |
| Bridge hold at the engine | -0.95 | -0.52 | -0.25 | -0.13 | -0.75 |
| Bridge setup at the chip | -3.37 | -2.25 | -2.23 | -3.26 | -3.47 |
| Bridge hold at the chip | 4.90 | 4.90 | 4.90 | 4.90 | 5.45 |
| MDIO setup and hold at the PHY | 244.00 | 244.39 | 244.59 | 244.62 | 244.68 |
| MDIO read data at the engine | 188.97 | 187.72 | 185.23 | 187.42 | 187.47 |
| PPS pulse at the synchronizer | 8.00 | 8.00 | 8.00 | 8.00 | 8.00 |
| PHY reset hold after power-up (us) | 485.76 | 485.76 | 485.76 | 485.76 | 485.76 |

```
| USB FIFO bridge | setup at the chip | -3.37 | FAIL | clock to chip pin 12.04 ns worst: ft_data[1], 4.54 ns from the clock at its register, fabric register |
check_io: 41 checks, 4 failing
```

Four checks fail on every run. The RGMII receive hold fails because the
receive clock reaches the IDDRX1F cells through a primary network, 2.0 to
3.5 ns after the pin edge (assumed), while the PHY keeps the data only
1.0 ns after it. The bridge budget fails in both directions because none of
its signals uses an I/O cell register, which the earlier budget took for
granted.

| Bridge figure | Earlier budget (assumed) | This run, seed 1 |
|---|---|---|
| Clock pin to output pin | 6.0 ns, with I/O registers | 12.04 ns to the chip pin, fabric registers and 4.54 ns of routing |
| Input pin to the strobe logic register | 4.0 ns | 8.12 ns (buffer and 6.92 ns routed) |
| Margin at the chip | 1.67 ns | -3.37 ns |
| Margin at the engine (setup) | 7.52 ns | 3.29 ns |

The fixes belong to the RTL and the constraints and were not made here: I/O
cell registers for every bridge signal, an input delay on the bridge and
RGMII data, or clocks that reach the I/O cells with less insertion delay
(edge clocks, or a PLL that removes it). The assumed figures must first be
replaced by the vendor's.

## Checks of the checks

Both scripts were run on a copy of seed 1 whose `delays.json` lacked the 31
connections of port 5's pointer crossing and of the `fa_rxd[0]` pad. The
skew check failed with `no routed delay from port[5].sub.fifo.write_gray...`
for each missing connection, and the I/O check with `fa_rxd[0] reaches no
register`. Seed 3 shows that the skew check can pass.

## I/O cell registers, RGMII input delay and PHY reset registers (commit 5bfbadf)

The bridge and PHY reset budgets above failed because of the RTL, so the RTL
changed: every bridge pin got a register in its I/O cell (inputs sampled on
the falling edge of `ft_clk`, outputs and each data bit's output enable on
the rising edge), each RGMII receive data pin got a DELAYG of 75 taps in
front of its IDDRX1F, and each PHY reset pin became a register of the
oscillator domain. The I/O check was changed with the structure: a bridge
input that reaches a fabric register, a bridge output or output enable that
leaves a fabric register, or a PHY reset pin that is not driven straight from
an oscillator-domain register now fails the check, and the sampling edge and
the input delay are read from the routed cells. On seed 1 of 4732240 the
changed check fails 24 of 59 checks, each for one of those reasons.

The netlist of commit 5bfbadf was routed once on grade 8, seed 1, in 38 min
on one core:

```
make synth
make pnr SEED=1 RUN=io-s8-seed1 PNR_FLAGS=--timing-allow-fail
python3 flow/check_io.py build/pnr/io-s8-seed1 --grade 7 --table build/pnr/io-s8-seed1/io-grade7.md
```

The last command applies the grade 7 figures to the grade 8 routing, because
no grade 7 run of this commit was made. The routed netlist holds 35 IOLOGIC
cells, among them the ten bridge input registers with `CLKIMUX` inverted,
the three control and eight data output registers, the eight tristate
registers in the same cells as the data, and the ten RGMII receive cells
with `DELAY.DEL_VALUE` 75.

| Check (slack, ns) | 4732240 seed 1 | 5bfbadf seed 1 | 5bfbadf seed 1, grade 7 figures |
|---|---|---|---|
| RGMII receive setup at the IDDRX1F | 1.45 | -0.80 | -1.13 |
| RGMII receive hold at the IDDRX1F | -2.30 | -0.80 | -1.02 |
| RGMII transmit setup and hold at the PHY | 0.20 | 0.20 | 0.05 |
| Bridge setup at the engine | 3.29 | 1.63 | 1.68 |
| Bridge hold at the engine | -0.95 | 6.03 | 5.58 |
| Bridge setup at the chip | -3.37 | 0.27 | -0.83 |
| Bridge hold at the chip | 4.90 | 4.90 | 5.45 |
| MDIO setup and hold at the PHY | 244.00 | 244.34 | 244.19 |
| MDIO read data at the engine | 188.97 | 187.48 | 186.78 |
| PPS pulse at the synchronizer | 8.00 | 8.00 | 8.00 |
| PHY reset pins, each from an oscillator register | not checked (LUT) | pass | pass |
| PHY reset hold after power-up (us) | 485.76 | 485.76 | 485.76 |

```
| USB FIFO bridge | setup at the engine | 1.63 | pass | ft_data[0] to ft_data_pad[0]$IOL.PADDI, 0.05 ns routed, I/O register on the falling edge |
| USB FIFO bridge | setup at the chip | 0.27 | pass | clock to chip pin 8.40 ns worst: ft_rd_n, 0.90 ns from the clock at its I/O register |
| PHY resets | register at every pin | 0.00 | pass | 5 pins, each driven straight from an oscillator-domain register |
check_io: 42 checks, 4 failing
```

The bridge budget is met on grade 8 with the assumed figures. Setup at the
engine fell from 3.29 to 1.63 ns because the falling edge leaves half a
period, but the chip's latest output time still fits in it. Setup at the
chip rose by 3.64 ns, because the register moved from the fabric (4.54 ns of
routing to the pad) into the I/O cell (0.10 ns). On grade 7 the assumed
insertion and output buffer take 0.83 ns more than the period leaves, so the
second release still needs a bridge clock with less insertion or the
vendor's figures.

The four failing checks are the RGMII receive setup and hold on both feeds.
The delay of 75 taps balances them at -0.80 ns, against 1.45 and -2.30 ns
without it, and "I/O timing" shows why no remedy that the figures allow
closes both sides. The 75 taps suit grade 8, and grade 7 would need its own
value and still fail.

The other checks of the run: 79 crossing groups with none failing (the new
one is the PHY reset synchronizer from the core to the oscillator domain,
1.84 ns routed), hold met on 6 clocks, and the start skew bound at 8.80 ns
but failing on ports 5, 7 and 10, where the transmit MAC misses 8 ns by up
to 0.62 ns, as on the earlier runs. The run meets neither the core clock
(77.12 MHz) nor the transmit clock (117.32 MHz), as before. The bridge clock
reaches 111.57 MHz and the receive clocks 140.41 and 146.20 MHz.

A first run of commit da74923, which had the same pins but the earlier
bridge sequencer, was stopped during routing when the sequencer changed, and
gave no figures. Commit 9e0765a later split the array of eight BB cells in
`mdf_top` into a generate loop, because the netlist smoke test elaborates
without the cell library. The RTL of commit 7db9f39 differs from 5bfbadf by
that loop and by comments only. It was synthesized and routed again the
same way (`make pnr SEED=1 RUN=io-s8-seed1-final PNR_FLAGS=--timing-allow-fail`,
about 40 min), and every I/O slack, the 79 crossing groups, hold on 6 clocks,
the skew check with the same three ports failing, and the Fmax of every
clock came out as in run io-s8-seed1.

## Not checked

- No vendor timing model was available, so insertion, buffer and I/O cell
  delays are assumed on both grades.
- None of these runs meets the core or transmit clock, so no release run
  was checked.
- Commit 5bfbadf was routed on grade 8 seed 1 only.
- The minimum delays of the hold checks count only the last connection of a
  path.
