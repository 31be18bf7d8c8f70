# Subscriber port out of context

The subscriber port (`sub_port` with `REWRITE=1`) and the feed transmitter
(`sub_port` with `REWRITE=0`) were placed and routed alone at 167 MHz on both
clocks, on speed grades 8 and 7. The port contains the egress FIFO
(`egress_fifo`, 512 x 144 in four DP16KD), the transmit MAC with the header
rewrite (`tx_mac`) and the port registers. You can repeat a run with these
commands, where `R` is 1 or 0 and `S` is 8 or 7:

```
yosys -p "read_verilog -Irtl/common rtl/common/sync_bit.v rtl/port/egress_fifo.v \
    rtl/port/tx_mac.v rtl/port/port_latency.v rtl/port/sub_port.v; chparam -set REWRITE R sub_port; \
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
| Subscriber port (`REWRITE=1`) | 1,013 | 183 | 1,473 | 1,613 | 4 | 186.6 | 208.3 | 156.5 | 176.9 |
| Feed transmitter (`REWRITE=0`) | 590 | 52 | 728 | 843 | 4 | 189.3 | 225.5 | 162.3 | 204.2 |

Frequencies are in MHz, against 167 MHz. The budget of a port is 1,400 LUTs
and 4 block RAMs. With the latency measurement the subscriber port is 73 COMB
over it (see "Latency statistics" below). Grade 8 is met on both clocks. Grade
7 is met on `clk_core` and missed on `clk_tx`.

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
passed all its checks, with a start latency of 41 ns because the two simulators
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
| total, with the latency cases below | 91 checks, 0 failures |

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
  yet listed under Port registers in the interface document. Offsets 12 to 15
  read as zero.
- FIFO overflow is not counted. A refused write drops the rest of its frame,
  and the MAC ends the partial frame with TX_ER when the next first word
  arrives, which also loses that next frame.
- `wr_free` does not include the two pipeline registers between the replicator
  and the port, and `idle` follows a write by about eight core cycles. The
  replicator has to allow for both.
- The start skew between ports and the quasi-static address rule are not
  checked by any test.
- The run used one placement seed.

## Latency statistics

Every subscriber port now measures the latency of each frame it starts. The
transmit side samples `tick_gray` with a two-flop synchronizer and takes the
time base in the cycle that TX_EN rises. It reads the arrival time from the
metadata of words 1 and 2, which the MAC already peeks at for the header
rewrite, and subtracts it modulo 2^16 core cycles. The sample crosses into
`clk_core` through a toggle handshake with a holding register. In `clk_core`
the port keeps PORT_LAT_MAX and raises one statistics event per sample in
port counters 8 to 12, with the latency in ns as the amount. A sample that
finds the holding register still busy is counted in port counter 13. Feed
transmitters (`REWRITE=0`) measure nothing, answer 0 at offset 11 and never
raise an event.

The logic is in `port_latency`, which `sub_port` instantiates for
`REWRITE=1`. The twelve ports' events meet in `stat_merge`, which keeps one
entry per port and visits the entries with a one-hot token, so an entry waits
at most 12 cycles. Each port spaces its events by 16 core cycles, so an entry
is always free before the port's next event. `stat_merge` is the eighth
source of the statistics unit.

### Port changes

| Module | Port | Dir | Width | Meaning |
|---|---|---|---|---|
| `sub_port` | `st_valid` | out | 1 | statistics event, `clk_core` |
| `sub_port` | `st_id` | out | 11 | `{2'd2, PORT, counter}`, counter 8 to 13 |
| `sub_port` | `st_amount` | out | 16 | latency in ns, held at 65,535, 0 for a lost sample |
| `stat_merge` (new) | `in_valid`, `in_id`, `in_amount` | in | 12, 132, 192 | the ports' events |
| `stat_merge` (new) | `st_valid`, `st_id`, `st_amount` | out | 1, 11, 16 | one statistics source |
| `stat_merge` (new) | `overrun` | out | 1 | an event found its entry full and was dropped |

In the top level the feed transmitters leave the new `sub_port` outputs open,
`stat_merge` takes the twelve subscriber ports, and `stats` has `NSRC` 8 with
the merged source as its most significant source. `overrun` is left open in
the top level and is watched by the testbench only.

### Results

| Run | Change | LUT4 | CCU2C | COMB | FF | clk_tx g8 | clk_core g8 | clk_tx g7 | clk_core g7 |
|---|---|---|---|---|---|---|---|---|---|
| 9 | before the latency measurement | 910 | 167 | 1,330 | 1,411 | 187.5 | 209.6 | 158.4 | 194.4 |
| 10 | latency, `async_fifo` crossing, bins by compare | 1,039 | 213 | 1,599 | 1,636 | 179.5 | 221.5 | 155.1 | 198.2 |
| 11 | toggle handshake, bins from constant masks | 1,032 | 183 | 1,492 | 1,632 | 177.4 | 222.7 | 154.7 | 188.8 |
| 12 | lost samples as a toggle instead of a Gray count | 1,013 | 183 | 1,473 | 1,613 | 186.6 | 208.3 | 156.5 | 176.9 |

All rows are `REWRITE=1`, four DP16KD each, frequencies in MHz after routing.
Run 10 used 213 CCU2C, because yosys mapped each of the four compares against
a bin limit to a carry chain, and the four-entry `async_fifo` added pointer
arithmetic and four LUT RAMs. Run 11 looks the low seven bits up in constant
masks and replaces the FIFO by a toggle. Run 12 replaces the four-bit Gray
count of lost samples by a single toggle, which is enough because frames
start at least 22 transmit cycles apart and the core reports a loss within 18.

The subscriber port ends at 1,473 COMB, 73 over the budget of 1,400, and
adds 143 COMB to run 9. Counted as LUT4 plus both halves of each CCU2C the
synthesized port is 1,379. Every part of the measurement costs 13 to 21 LUT4
(Gray decode, bins, saturation of the amount, maximum, event multiplexer), so
no single change brings the port under the budget. Grade 8 is met on both
clocks. The grade 7 `clk_core` limit in run 12 is the existing PORT_TX_FRAMES
accumulator, and `clk_tx` on grade 7 still fails on the block RAM read as
before.

The feed transmitter was rerun on the run 11 RTL, which is the same for
`REWRITE=0` as run 12. It gives 590 LUT4, 52 CCU2C, 728 COMB and 843 FF, with
189.3 and 225.5 MHz on grade 8 and 162.3 and 204.2 MHz on grade 7.

`stat_merge` alone, run with the same flow and `-top stat_merge`:

| Unit | LUT4 | CCU2C | COMB | FF | clk g8 | clk g7 |
|---|---|---|---|---|---|---|
| `stat_merge`, first version, round-robin priority | 326 | 0 | 327 | 388 | 151.4 | not run |
| `stat_merge`, one-hot token | 264 | 0 | 265 | 389 | 289.7 | 253.1 |

The first version picked the next full entry after the last grant, and the
priority chain into the pointer register missed grade 8.

```
ERROR: Max frequency for clock 'clk': 151.38 MHz (FAIL at 167.00 MHz)
```

### Offsets to the pins

Correction: the table below leaves out the second register of the receive
cells and the two pad registers of the transmit side, so its 8 to 24 ns and
776 ns are wrong. "I/O timing", section "Latency offset", derives the offset
again from the RTL (30 to 46 ns in simulation, up to 55.0 ns on the device,
744 ns as the reading that meets 800 ns).

The measured figure runs from the arrival time to the `clk_tx` cycle in which
TX_EN rises before the ODDRX1F. Both ends sample the same `tick_gray` through
two flops, so the register delay of `tick_gray` cancels. The offsets below are
read from the RTL and the cell models in `sim/ecp5_prims.v`. The transmit side
was also seen in the testbench.

| Point | Time | Source |
|---|---|---|
| First nibble of the last byte at the RXD pins, RXC rising edge | 0 | reference |
| First synchronizer flop in `clk_rx` samples the value that becomes `arr` | 0 | RTL reading, not simulated |
| IDDRX1F outputs, then `rx_data` register, then `arr` taken | +8, +16, +24 ns | RTL reading |
| First synchronizer flop in `clk_tx` samples the start time | TX_EN rise - 8 ns | testbench |
| TX_EN rises at the ODDRX1F input | start sample + 8 ns | testbench |
| TX_CTL rises at the pin (ODDRX1F model) | TX_EN + 8 ns | testbench |

The time base is therefore sampled at the receive pins and 16 ns before
TX_CTL rises at the transmit pins. Each sampling is quantized to a core
cycle, so the latency at the pins lies between the measured figure plus 8 ns
and plus 24 ns. A port meets the specification's 800 ns limit at the pins
when PORT_LAT_MAX reads 776 ns or less. Bin 11 (600 to 799 ns) can hold
frames that took up to 823 ns at the pins. The I/O buffer delays of the
device and the clock insertion delays are not in these figures and come from
the routed design.

In the testbench the running time base gives 384 or 392 ns measured where the
testbench's own `tick` has moved 400 or 408 ns at TX_EN and 408 or 416 ns at
TX_CTL (Icarus), which is the 16 ns above plus the one cycle by which
`tick_gray` trails `tick`. Verilator gives 376 to 384 ns for the same frames.

### Clock crossings added

| Signal | From | To | Kind | Cleared |
|---|---|---|---|---|
| `tick_gray`, 16 bits | `clk_core` | `clk_tx` | Gray code, `sync_bit` | `rst_tx` |
| sample request | `clk_tx` | `clk_core` | toggle, `sync_bit` | core hold |
| sample answer | `clk_core` | `clk_tx` | toggle, `sync_bit` | transmit clear |
| held sample, 16 bits | `clk_tx` | `clk_core` | holding register, read only between request and answer | none |
| lost sample | `clk_tx` | `clk_core` | toggle, `sync_bit` | core hold |

The held sample is loaded in the cycle the request toggles and is read at
least two core cycles later, after the request has passed both flops. It does
not change again until the answer has come back. A testbench assertion checks
that it never changes in a core cycle in which the request and answer differ.
nextpnr reports this path as a cross-domain path and constrains none of it.
In run 12 every routed path from `clk_tx` to `clk_core` is at most 1.20 ns on
grade 8 and 1.57 ns on grade 7, against the two core cycles. The toggles are cleared
inside the reset handshake of the egress FIFO, the transmit side on `flush`
and the core side while it is held, so both ends restart together. A sample
in flight when either domain resets is dropped without being counted as
lost.

### Testbench

The development testbench drives `tick_gray` from its own core-domain count,
which a test can hold at a chosen value, and writes the arrival time into
words 1 and 2 of every frame. It checks every event of port 3 against an
expected queue (counter and amount) while a test sets the time base, and the
identifier of every event at all times. `tb/port/stat_merge_tb.v` drives the
twelve inputs of `stat_merge` and checks that every event comes out once, in
order per source, unchanged.

| Case | Result |
|---|---|
| held time base, latencies 24, 25, 49, 50, 74, 75, 99, 100, 0, 9000, 16 and 60 cycles | 12 of 12 events in the right counter with the right amount |
| 16 cycles across the wrap of the 16-bit time base | 128 ns in counter 8 |
| 9000 cycles, amount held at its top | 65,535 in counter 12 |
| PORT_LAT_MAX after the first seven samples, write of any value, last five | 792, 0, 72,000 ns |
| PORT_LAT_MAX across a core reset | nonzero before, 0 after |
| offset 11 of the feed transmitter, events of the feed transmitter | 0, none |
| core side stopped for six frames (forced in the testbench) | 1 sample kept, 5 counted as lost |
| lost and held sample due in one cycle (pacing forced off for two frames) | lost event, then the sample 17 cycles later |
| events of one port at least 16 cycles apart (assertion) | pass |
| held sample steady while the core may read it (assertion) | pass |
| running time base, three frames | 384 to 392 ns measured, inside the expected window |
| `stat_merge`: all 12 sources in one cycle, then random traffic, 10,066 events | every event once, in order |
| `stat_merge`: events 4 cycles apart | overruns flagged, no event altered |
| port testbench total, Icarus | 91 checks, 0 failures |
| port testbench total, Verilator 5.046 `--binary --timing` | 91 checks, 0 failures |
| `stat_merge` testbench total, Icarus | 10,281 checks, 0 failures |

A run with `+wrong_latency` expects 8 ns more on the first held sample and
fails with one FAIL line, as it must:

```
67452000 FAIL latency event counter 8 amount 192, expected counter 8 amount 200
FAIL: 1 errors in 91 checks
```

`tb/port/mutate.sh` now also plants the faults below. Each was caught, and
the ten earlier faults are still caught.

| Fault planted | Failing check | FAIL lines |
|---|---|---|
| first bin limit at 26 cycles instead of 25 | latency event at 200 ns | 2 |
| maximum kept when a sample is smaller | PORT_LAT_MAX | 4 |
| low byte of the start time not corrected by the high byte | latency events | 9 |
| holding register reloaded while the core may read it | held sample assertion, lost count | 8 |
| lost samples never toggled | lost count | 3 |
| events paced by 2 cycles instead of 16 | event spacing assertion | 2 |
| `stat_merge` entry never freed | merge order and count | 30,541 |
| `stat_merge` token lost after one turn | events missing | 8,218 |
| testbench expects the first held sample 8 ns high (`+wrong_latency`) | latency event | 2 |

The first pass of the script missed two. The pacing fault passed, because no
case had a lost sample and a held one due together. The case "lost and held
sample due in one cycle" was added for it. The `stat_merge` fault was written
against the first version of the arbiter and its line was gone, which the
script counted as missed. It was rewritten for the token version.

The unit testbench `tb/unit/sub_port/tb_sub_port.sv` was run on the RTL before
and after this change. Both give 8 of 9 cases passing with the same failure
in `tx_reset` (PORT_TX_FRAMES reads 0x39 after the transmit reset, expected
0x1), so that failure is not caused by the latency logic. It is listed and
not fixed here.

### Not checked

- The receive-side offsets are read from the RTL and were not simulated,
  because no top-level run with the latency logic was made. The top level was
  linted with Verilator (no errors) but not simulated or synthesized as a
  whole.
- The statistics unit was not run with the eighth source, so the path from
  `stat_merge` through `stats` to the counter registers is unchecked.
- A frame released from a hold slot carries its original arrival time, so its
  latency includes the time it was held. Such frames land in counter 12 and
  set PORT_LAT_MAX, which then no longer shows the latency of in-sequence
  frames alone.
- The latency wraps at 2^16 core cycles (524 us). A frame that waited longer
  is counted with the remainder.
- Loss of a sample is only provoked by forcing the core side in the
  testbench. In the design it needs two frames that start within about 22
  transmit cycles of each other while the core is still pacing its events.
- A frame of one or two words on a subscriber port gives no sample, because
  the MAC starts it without the header peeks.
- The budget of 1,400 LUTs per port is missed by 73 COMB.
- `stat_merge` drops an event that finds its entry full and only raises
  `overrun`, which nothing counts. The 16-cycle spacing of the ports rules
  this out, and the port testbench asserts the spacing.
- With eight sources the three-bit sum of dropped events in `stats` wraps
  when all eight drop in the same cycle. `stats` was not changed here.
- `stat_merge_tb.v` was run under Icarus only.
- The run used one placement seed.
