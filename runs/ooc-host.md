# Out-of-context timing of the host units

The host bridge (`host_bridge` with its crossing FIFOs), the global registers
(`global_regs` with `mdio_master`) and the statistics unit (`stats`) were each
synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed
out of context with nextpnr-ecp5 0.11.1 at 167 MHz, static placer, default
seed, on grades 8 and 7. `tb/host/ooc.sh` runs every step and prints one line
per clock. It fails on a grade 8 clock below 167 MHz and on a log without its
figures, and it failed that way on the first nine runs below.

## Result

| Unit | Clock | Grade 8 | Grade 7 | LUTs | FFs | LUT RAM | DP16KD |
|---|---|---|---|---|---|---|---|
| host_bridge | clk_core | 187.69 MHz | 148.08 MHz | 1,675 | 1,236 | 12 | 5 |
| host_bridge | clk_bridge | 177.43 MHz | 156.05 MHz | | | | |
| global_regs | clk | 207.60 MHz | 189.57 MHz | 733 | 608 | 0 | 0 |
| stats | clk | 178.89 MHz | 143.43 MHz | 1,221 | 727 | 49 | 8 |

The host bridge figures are those of commit 5bfbadf, seed 1, after its pins
moved into I/O cell registers (see "Bridge pins in I/O registers" below). The
other two units are unchanged. LUTs are nextpnr's TRELLIS_COMB count, which
includes the carry cells and the LUTs of LUT RAM. Every clock meets 167 MHz
on grade 8. On grade 7 the bridge and the statistics unit do not, which the
second release must fix. The final lines of the grade 8 logs read:

```
Info: Max frequency for clock   'clk_core': 187.69 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_bridge': 177.43 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 207.60 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 178.89 MHz (PASS at 167.00 MHz)
```

## Budgets

| Unit group | LUTs used | LUT budget | Block RAMs used | Block RAM budget |
|---|---|---|---|---|
| Host bridge and register bus | 1,675 | 1,800 | 5 | 4 |
| Timestamps and statistics | 1,954 | 3,500 | 8 | 8 |

The host bridge misses its block RAM budget by one. The host receive FIFO
holds 512 words of 144 bits, which is 73,728 bits, and a DP16KD is at most
36 bits wide, so it takes four blocks whatever its depth. A SEND frame must be
held whole before it is offered to a feed transmitter, and the largest is
1,514 bytes (12,112 bits). In LUT RAM at 64 bits per 16x4 cell that is 190
cells, roughly 760 LUTs before the read multiplexer, which would break the LUT
budget instead. The send buffer therefore takes a fifth block (512 x 36,
2,048 bytes). The statistics memory is 2,048 x 64 bits, exactly 131,072 bits,
in eight blocks.

## Runs that decided something

The first complete run failed on both units with block RAM and crossing FIFOs.

| Run | host_bridge clk_core | host_bridge clk_bridge | stats clk | Change before the run |
|---|---|---|---|---|
| 1 | 120.64 MHz | 111.71 MHz | 130.96 MHz | first version |
| 2 | 153.63 MHz | 115.57 MHz | 171.17 MHz | FIFO Gray decode registered, FIFO RAM output registered, arbiter without carry logic |
| 3 | 181.92 MHz | 134.12 MHz | | FIFO free count from the previous pointer, read strobe without empty decode |
| 4 | 186.67 MHz | 150.29 MHz | | event write registered |
| 5 | 189.14 MHz | 164.34 MHz | | receive byte count kept in a register |
| 6 | 189.83 MHz | 161.45 MHz | | transmit byte count kept in a register |
| 7 | 187.44 MHz | 165.32 MHz | | SEND length check moved out of the byte path |
| 8 | 193.12 MHz | 153.16 MHz | | SEND room check made once per frame |
| 9 | 183.79 MHz | 158.45 MHz | | command bytes classified on the way into the buffer |
| 10 | 187.37 MHz | 188.47 MHz | | SEND header checked in a cycle of its own |
| 11 | 187.37 MHz | 188.47 MHz | 171.82 MHz | dropped statistics events summed a cycle late |
| 12 | 187.37 MHz | 188.47 MHz | 178.89 MHz | lost events served ahead of the sources once their count is half full |
| final | 181.42 MHz | 183.86 MHz | 178.89 MHz | core answers requests during its reset, RECEIVE feed from the first word |

In run 1 the read side of the crossing FIFOs decoded the synchronized Gray
pointer, compared it and advanced the read pointer in one cycle (6.5 ns), and
the bridge side used a block RAM output directly, whose clock-to-output is
4.26 ns. The Gray decode was registered and both block RAM FIFOs got a second
output register. The statistics arbiter found its lowest requester with a
subtraction, which was replaced by a plain priority chain. Run 2 then failed
on the empty test in front of the read pointer increment and on the free count,
which added the write of the current cycle through a second carry chain. The
reader now asks only after it has seen data, and the free count is taken from
the previous pointer with one word held back, so it can never show a word that
is already taken.

From run 4 on the bridge domain failed on paths from its 16-byte LUT RAM
buffers into the message parser. Each run moved one decision out of that path
(byte counts and level flags kept in registers, command class stored with the
byte, SEND checks done in their own cycle). The spread between runs 6 and 9 is
partly placement noise of a few MHz, so only run 10 is taken as the fix. The
statistics unit moved from 171.82 to 178.89 MHz on grade 8, and from 154.39 to
143.43 MHz on grade 7, with a change that does not touch its worst path, which
shows the size of that noise.

## Statistics loss input

The statistics unit gained an input for losses that other units report (a
record that finds the replicator's record queue full, an overrun of the port
statistics merge). With `make build/ooc/stats-s8.log` (grade 8, default
seed) it reaches 177.75 MHz with 704 LUT4 and 735 flip-flops, against
174.58 MHz, 697 LUT4 and 734 flip-flops for the source before it. Grade 7
was not run.

## Deep tracker queue

The tracker's queue in the statistics unit became 512 entries in block RAM
(a `sync_fifo` with `BLOCK_RAM`), and the unit takes the gap unit's queue
losses as a third loss input in the top level. The default parameters used
out of context keep the deep queue at source 3. With
`make build/ooc/stats-s8.log` (grade 8, default seed):

```
Info: 	              DP16KD:       9/    208     4%
Info: 	          TRELLIS_FF:     850/  83640     1%
Info: 	        TRELLIS_COMB:    1373/  83640     1%
Info: Max frequency for clock 'clk': 178.35 MHz (PASS at 167.00 MHz)
```

| Source | LUT4 | FF | DP16KD | Grade 8 (MHz) |
|---|---|---|---|---|
| loss input, 16-entry tracker queue | 704 | 735 | not recorded | 177.75 |
| 512-entry tracker queue | 771 | 850 | 9 | 178.35 |

The entries take eight of the nine block RAMs and the tracker's queue one.
The added flip-flops are mostly the four 27-bit head and bypass registers
of the queue. Grade 7 and other seeds were not run.

## Crossings

Every crossing in `host_bridge` is listed here. The worst routed bundle paths
reported by nextpnr in the final run are 1.91 ns (bridge to core) and 1.37 ns
(core to bridge), against at least two destination cycles of synchronizer
delay.

| Crossing | Direction | Method |
|---|---|---|
| Register request (address, data, write flag) | bridge to core | toggle through `sync_bit`, bundle held stable |
| Register answer (read data) | core to bridge | toggle through `sync_bit`, bundle held stable |
| Bridge out of reset | bridge to core | `sync_bit` |
| Host receive FIFO, 512 x 144 | core to bridge | Gray pointers with reset handshake (`host_fifo`) |
| SEND frames, 512 x 36 | bridge to core | Gray pointers with reset handshake, committed per frame |
| Statistics events, 16 x 18 | bridge to core | Gray pointers with reset handshake |

`host_fifo` is a private FIFO in rtl/host with the port names of the common
one plus commit, rewind, release and hold inputs, which the two-pass RECEIVE
and the store-and-forward SEND need.

## Tests

`tb/host/run.sh` runs the development testbench in Icarus and in Verilator.
Both report 59 checks and 0 failures. The Icarus run also watches every
control output for unknown values after reset, which Verilator cannot show.
`tb/host/mutants.py` plants ten bugs one at a time (no forwarding in the
statistics update, RD# with OE#, SEND bytes in the wrong lane, reader hold
ignored, clear winning over set, uncounted drops, RD# without a reset value, a
request swallowed by a core reset, the RECEIVE feed from the wrong bit, MDIO
sampling short) and the testbench fails on each. An eleventh change, MDIO
sampling one slot early, is equivalent because the extra sample is shifted
out, and it is listed but not counted.

## Bridge pins in I/O registers

Commit da74923 put every bridge pin in an I/O cell register, because the
routed I/O check failed setup at the chip and hold at the engine on every
run of commit 4732240 (run record of the routed checks). The chip outputs are
sampled on the falling edge, so that the engine still acts on RXF# and TXE#
at the rising edge where the chip sees RD# and WR#, as "Interface" states.
Every decision that used the pins in the same cycle then had half a period.
In the out-of-context runs a half period is 3.0 ns, and the bridge clock fell
to 139 MHz on seed 2:

```
Info: Critical path report for clock 'clk_bridge' (negedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source txe_pin_TRELLIS_FF_Q.Q
Info:      setup  0.00  3.59 Source data_out_TRELLIS_FF_Q_6.DI
```

The fix works out the next state of the pin sequencer for both levels of the
sampled RXF# and TXE# and selects last. Synthesis at first pulled the select
back into the logic (99.70 MHz), so the selects went into a small module
with `keep_hierarchy`. That moved the worst path to the full cycle, through
the byte count adders and then through a transmit buffer read whose address
synthesis had merged from two read ports. The count now steps between
precomputed values, and the buffer is held twice so that each read port
keeps its own address.

| Step | Commit | Seed | clk_bridge grade 8 | Worst path |
|---|---|---|---|---|
| before the change | 1d03974 | default | 183.86 MHz | LUT RAM into the message parser |
| pins in I/O registers | da74923 | 2 | 139.24 MHz | TXE# sample to `data_out`, half period |
| both levels, selects inline | (not kept) | 2 | 99.70 MHz | TXE# sample into the sequencer logic |
| selects in their own module | (not kept) | 2 | 164.96 MHz | byte count adders into the select |
| count from precomputed values | (not kept) | 2 | 145.77 MHz | merged buffer read address |
| buffer held twice | 5bfbadf | 1, 2, 3 | 177.43, 170.44, 167.56 MHz | `rxf_q` through the IDLE decision to `data_out` |

The core clock of the bridge is 187.69, 186.53 and 184.57 MHz on the three
grade 8 seeds. On grade 7 the bridge clock reaches 156.05, 134.44 and
150.38 MHz on seeds 1 to 3 (158.15 MHz before, default seed), and the core
clock 148.08, 161.94 and 153.68 MHz (164.96 MHz before). The core side was
not changed, so placement moves it by more than the noise of a few MHz that
the runs above showed. Grade 7 missed 167 MHz before the change and misses
it by more now. The unit grew by 139 LUTs, from the two copies of
the sequencer logic and the second transmit buffer, and stays within its
budget of 1,800.

Each step was run with

```
make build/ooc/host_bridge.json
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/ooc/host_bridge.json \
    --out-of-context --freq 167 --placer static --seed N --log build/ooc/host_bridge-s8-seedN.log
```

Out of context the pin registers are ordinary flip-flops, because the I/O
cell packing of nextpnr needs pads. `host_bridge` asks for I/O cells only
when `mdf_top` sets its `PIN_REGISTERS` parameter. The routed check of the
whole design confirms the packing.

## Answers ahead of a RECEIVE not yet begun

The message generator used to commit to a host frame as soon as no answer
was waiting and then read the whole frame to find its length, without
looking at `resp_valid`, so a READ answered during that scan (up to 4.75 us
for 1,514 bytes) waited for the entire RECEIVE. A RECEIVE header placed in a
transmit buffer that the host was not reading held answers back in the same
way. The scan now stops for a ready answer once no word is in flight and
goes on from the same word afterwards, keeping the receive FIFO hold. A
frame whose length is known waits in `G_WAIT` until no answer is ready, the
transmit buffer is empty and TXE# is low. A rewind on each answer was not
used, because READs spaced closer than the scan would then hold a frame back
for good, which the unit case `receive_between_answers` shows (no RECEIVE in
24 READs with that variant).

The out-of-context runs of `host_bridge` at 167 MHz, grade 8, static placer,
before (main at 023687f) and after the change:

| Seed | clk_core before | clk_core after | clk_bridge before | clk_bridge after |
|---|---|---|---|---|
| default | 185.67 MHz | 189.11 MHz | 168.24 MHz | 172.00 MHz |
| 2 | 180.47 MHz | 178.64 MHz | 169.95 MHz | 170.39 MHz |
| 3 | 187.27 MHz | 183.05 MHz | 183.79 MHz | 169.06 MHz |

The unit has 1,685 TRELLIS_COMB cells and 1,235 flip-flops after the change
(1,675 and 1,236 before) and still five DP16KD. The worst bridge path is
unchanged in kind, from `g_state` through `tx_push` into the transmit level
flags:

```
Info:   clk-to-q  0.40  0.40 Source g_state_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.81 Source tx_full_TRELLIS_FF_Q.DI
```

On grade 7, default seed, both clocks still miss 167 MHz: clk_core 158.10
and clk_bridge 146.16 MHz (159.87 and 139.72 MHz before).

`tb/host/run.sh` fails the same way before and after the change, and the
Makefile does not run it. Its Icarus build lacks `pipe_reg` in its source
list, and its Verilator run reads 0 from register 0x0004 where it expects
0x100. The figures in "Tests" above are from an earlier commit.

## Not checked

- Hold times in general. nextpnr reported no hold analysis for these runs.
- Seeds other than the default for the other two units.
- Line coverage of the testbench was not measured.
