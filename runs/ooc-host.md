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
| host_bridge | clk_core | 181.42 MHz | 164.96 MHz | 1,536 | 1,227 | 10 | 5 |
| host_bridge | clk_bridge | 183.86 MHz | 158.15 MHz | | | | |
| global_regs | clk | 207.60 MHz | 189.57 MHz | 733 | 608 | 0 | 0 |
| stats | clk | 178.89 MHz | 143.43 MHz | 1,221 | 727 | 49 | 8 |

LUTs are nextpnr's TRELLIS_COMB count, which includes the carry cells and the
LUTs of LUT RAM. Every clock meets 167 MHz on grade 8. On grade 7 the bridge
and the statistics unit do not, which the second release must fix. The final
lines of the grade 8 logs read:

```
Info: Max frequency for clock   'clk_core': 181.42 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_bridge': 183.86 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 207.60 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 178.89 MHz (PASS at 167.00 MHz)
```

## Budgets

| Unit group | LUTs used | LUT budget | Block RAMs used | Block RAM budget |
|---|---|---|---|---|
| Host bridge and register bus | 1,536 | 1,800 | 5 | 4 |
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

## Not checked

- I/O timing of the bridge pins. The budget is in "Bridge interface timing"
  with assumed figures, and no tool run checks it. Hold at the engine inputs is
  at risk without input delay or a deskewed clock.
- Hold times in general. nextpnr reported no hold analysis for these runs.
- Placement of the bridge outputs in I/O registers, which the budget assumes.
- Seeds other than the default, and the units inside the full design.
- Line coverage of the testbench was not measured.
