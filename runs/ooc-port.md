# Subscriber port out of context

The subscriber port (`sub_port` with `REWRITE=1`) and the feed transmitter
(`sub_port` with `REWRITE=0`) were placed and routed alone at 167 MHz on both
clocks, on speed grades 8 and 7. The port contains the egress FIFO
(`egress_fifo`, 512 x 144 in four DP16KD), the transmit MAC with the header
rewrite (`tx_mac`) and the port registers. You can repeat a run with these
commands, where `R` is 1 or 0 and `S` is 8 or 7:

```
yosys -p "read_verilog -Irtl/common rtl/common/sync_bit.v rtl/port/egress_fifo.v \
    rtl/port/tx_mac.v rtl/port/sub_port.v; chparam -set REWRITE R sub_port; \
    synth_ecp5 -nowidelut -top sub_port -json build/port/sub_port.json"
nextpnr-ecp5 --85k --package CABGA554 --speed S --json build/port/sub_port.json \
    --out-of-context --freq 167 --placer static --log build/port/sub_port-sS.log
```

## Results

LUT4 and CCU2C are from synthesis. COMB, FF and the frequencies are from the
routed design, where COMB counts LUT4 cells, both halves of each CCU2C carry
cell and the cells nextpnr adds.

| Variant | LUT4 | CCU2C | COMB | FF | DP16KD | clk_tx grade 8 | clk_core grade 8 | clk_tx grade 7 | clk_core grade 7 |
|---|---|---|---|---|---|---|---|---|---|
| Subscriber port (`REWRITE=1`) | 910 | 167 | 1,330 | 1,411 | 4 | 187.5 | 209.6 | 158.4 | 194.4 |
| Feed transmitter (`REWRITE=0`) | 588 | 52 | 726 | 843 | 4 | 188.8 | 238.5 | 162.8 | 201.6 |

Frequencies are in MHz, against 167 MHz. The budget of a port is 1,400 LUTs
and 4 block RAMs, so the subscriber port is 70 COMB under it. Grade 8 is met on
both clocks. Grade 7 is met on `clk_core` and missed on `clk_tx`.

## Run history

The first run missed timing on both clocks and used 1,433 COMB.

```
ERROR: Max frequency for clock   'clk_tx': 138.16 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk_core': 136.13 MHz (FAIL at 167.00 MHz)
```

In `clk_core` the frame and underrun counts crossed as 32 and 16-bit Gray
codes, and the conversion back to binary was mapped as a serial XOR chain of
16 levels. In `clk_tx` the FIFO fill level went through a compare, the read
scheduling and a 10-bit adder into the block RAM address. The counts now cross
as four-bit Gray codes that a core accumulator adds up. The FIFO gives
registered fill flags, computed with the pop applied last, and keeps registered
copies of the next two read addresses.

The second run still failed grade 8, because the read decision fed the block
RAM address in the same cycle and the core write decision fed two carry chains
into `wr_free`. Reads are now decided one cycle ahead and started from
registers. The free count is taken from registered pointers, with the write
applied by a final multiplexer.

The third run met grade 8. Run 4 added a one-hot byte multiplexer for grade 7
and equality compares for the free count. COMB rose to 1,406, over the budget,
and grade 7 `clk_tx` did not improve, because the block RAM read limits it.
Run 5 took the one-hot multiplexer out again and registered the FIFO hold and
`idle`, which have a wide fan-out. Run 7 replaced the 24-entry table of
replacement bytes (235 LUT4) by a one-hot position token and an AND-OR tree,
which saved 90 LUT4 and brought COMB under the budget. Run 8 registered the
probed end mark, which fed a clock enable straight from the block RAM output.
Run 9 changed only power-up values, so its differences from run 8 show how far
the figures move from one synthesis and placement to the next.

| Run | Change | COMB | clk_tx g8 | clk_core g8 | clk_tx g7 | clk_core g7 |
|---|---|---|---|---|---|---|
| 1 | first version | 1,433 | 138.2 | 136.1 | not read | not read |
| 2 | four-bit Gray counts, registered fill flags | 1,314 | 150.3 | 152.4 | 148.5 | 131.9 |
| 3 | registered reads, free count from registers | not read | 174.5 | 193.5 | 149.0 | 166.0 |
| 4 | one-hot byte multiplexer, equality compares | 1,406 | 171.8 | 179.8 | 148.7 | 155.5 |
| 5 | one-hot byte multiplexer removed, registered hold and `idle` | 1,410 | 179.9 | 221.5 | 151.6 | 203.8 |
| 6 | unused fill count removed | 1,410 | 174.8 | 235.4 | 149.2 | 190.0 |
| 7 | one-hot replacement token | 1,320 | 175.9 | 231.2 | 148.5 | 196.2 |
| 8 | registered probe end mark | 1,318 | 179.2 | 221.2 | 157.0 | 191.3 |
| 9 | power-up values kept on the transmit handshake only | 1,330 | 187.5 | 209.6 | 158.4 | 194.4 |

All rows are for `REWRITE=1` and are post-route figures. "Not read" marks a
figure that was not taken from the log before the next run overwrote it. The
feed transmitter went through the same changes and ends as in the results
table.

## Grade 7

Grade 7 fails on `clk_tx` in both variants. The limiting path is the block RAM
read into fabric registers. The DP16KD clock-to-output time alone is 5.05 ns
on grade 7, against a 5.99 ns period, and routing to the capture registers adds
0.9 to 1.7 ns.

```
Info:   clk-to-q  5.05  5.05 Source fifo.memory.0.1.DOB15
Info:    routing  1.69  6.73 Net read_data[69] (..)
```

The DP16KD output register (`REGMODE_B = "OUTREG"`) would remove this path,
but yosys 0.69 does not infer it from behavioural Verilog and leaves
`REGMODE_B = "NOREG"`. Closing grade 7 therefore needs either a post-synthesis
step that moves the first fabric register into the block RAM or an explicit
DP16KD with a simulation model. Neither has been done. Any unit that reads an
inferred block RAM straight into fabric registers meets the same limit.

## Clock crossings

Every crossing goes through `sync_bit` (two flops) from `rtl/common`.

| Signal | From | To | Kind | Cleared |
|---|---|---|---|---|
| write pointer, 10 bits | `clk_core` | `clk_tx` | Gray code | transmit hold |
| read pointer, 10 bits | `clk_tx` | `clk_core` | Gray code | core hold |
| flush | `clk_core` | `clk_tx` | level from its own flop | `rst_tx` |
| request, acknowledge | `clk_tx` | `clk_core` | two levels, each changes only in handshake order | `rst_core` |
| idle | `clk_tx` | `clk_core` | level | core hold |
| frame count, 4 bits | `clk_tx` | `clk_core` | Gray code, summed into PORT_TX_FRAMES | core hold |
| underrun count, 4 bits | `clk_tx` | `clk_core` | Gray code, summed into PORT_TX_UNDERRUNS | core hold |
| MAC and IPv4 addresses, 160 bits | `clk_core` | `clk_tx` | quasi-static, latched at each frame start | none |

The address registers may only change while PORT_CTRL.enable is 0 and the port
is idle (PORT_STATUS bit 0). A write while a frame starts can latch a mix of old
and new bytes, and nothing detects it. nextpnr reports the address paths as
cross-domain paths and constrains none of them.

## Reset handshake

A reset of either side freezes that side's pointer and holds it. The core side
raises `flush`, and the transmit side clears its read pointer and acknowledges.
Only then does the core side clear its write pointer. The transmit side is
released when `flush` falls, and the core side is released when the
acknowledge falls. A running side therefore never sees the other pointer jump.
`wr_free` is 0 from the first cycle of `rst_core` until one cycle after the
core side is released. After a release the FIFO drops words until the next
first word, so the tail of a frame cut by the flush is never sent. The
PORT_TX_FRAMES and PORT_TX_UNDERRUNS totals are cleared by a core reset only.
A frame that starts within about three cycles before a reset of either side
may be missing from PORT_TX_FRAMES, because the core clears its copy of the
count as soon as it holds.

## Development testbench

`tb/port/run_tb.sh` runs `tb/port/sub_port_tb.v` under Icarus. It writes frames
into port 3 (`REWRITE=1`) and port 12 (`REWRITE=0`), decodes the RGMII pins
through the ODDRX1F model, and checks the preamble, every data byte against a
frame rewritten and checksummed from scratch, the FCS, the padding and the
gap. The same testbench was built with `verilator --binary --timing` and also
passed all 42 checks, with a start latency of 41 ns because the two simulators
order the testbench clocks differently.

| Case | Result |
|---|---|
| registers, reset values, other port's block, unused offset | pass |
| start latency, third word written to TX_EN before ODDRX1F | 49 ns |
| eight frames back to back, 60 to 1514 bytes | pass, 7 of 7 gaps at 12 bytes |
| zero UDP checksum kept, computed zero sent as 0xFFFF | pass |
| feed transmitter, 42 and 59-byte frames padded, 16 and 30-byte frames alone | pass |
| underrun after three words | cut with TX_ER, next frame good |
| first word inside a frame | cut with TX_ER, next frame lost, following frame good |
| transmit reset during a copy, and in mid-frame | cut, queued frame flushed, tail dropped, next frame good |
| write while held, write in the first cycle with room | dropped, accepted |
| core reset in mid-frame, register write in its first cycle | pass |
| checksum results settled before header byte 24 (assertion) | pass |
| total | 42 checks, 0 failures |

`tb/port/mutate.sh` plants one fault at a time in a copy of `rtl/port` and
expects the testbench to fail. Each of the faults below was caught:

| Fault planted | Failing check | FAIL lines |
|---|---|---|
| gap of 11 bytes | gap | 13 |
| computed zero UDP checksum sent as 0x0000 | data | 2 |
| destination and source MAC swapped | data | 17 |
| wrong CRC polynomial | FCS | 24 |
| no padding to 60 bytes | length, FCS | 5 |
| peek at word 1 never sent | settle assertion, data | 17 |
| `wr_free` open in the first cycle of `rst_core` | reset | 2 |
| frame tail kept after a flush | reset during a copy | 3 |
| first word inside a frame accepted | first word inside a frame | 6 |
| PORT_LAG_LIMIT reset to 15 | register | 4 |

The script counts a fault as caught only on the simulation's own FAIL verdict.
A planted fault that stopped the build was counted as missed and made the
script fail, as intended.

## Not checked

- The unit tests proper, written from the specification, have not been run
  against this RTL.
- Grade 7 timing is not met (see above).
- PORT_TX_UNDERRUNS (offset 10, bits 15:0) is answered by the port but is not
  yet listed under Port registers in the interface document. Offsets 11 to 15
  read as zero.
- FIFO overflow is not counted. A refused write drops the rest of its frame,
  and the MAC ends the partial frame with TX_ER when the next first word
  arrives, which also loses that next frame.
- `tick_gray` is not used, because the port has no output that carries a start
  time.
- `wr_free` does not include the two pipeline registers between the replicator
  and the port, and `idle` follows a write by about eight core cycles. The
  replicator has to allow for both.
- The start skew between ports and the quasi-static address rule are not
  checked by any test.
- The run used one placement seed.
