# Out-of-context timing of every unit

`make ooc` synthesizes each unit alone and places and routes it at 167 MHz on
speed grades 8 and 7 (static placer, default seed). This table is the run of
commit 5469b23; LUT4 is the synthesis count without the carry cells, and the
frequencies are the routed figures for each clock of the unit. The unit
records (`ooc-feed.md`, `ooc-tracker.md`, `ooc-gap.md`, `ooc-repl.md`,
`ooc-port.md`, `ooc-host.md`) give each unit's history and worst paths.

| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |
|---|---|---|---|---|---|---|
| feed_port | 1,033 | 104 | 1,846 | 4 | clk_core 186, clk_rx 197 | clk_core 160, clk_rx 177 |
| classifier | 2,234 | 32 | 3,839 | 2 | 143 | 138 |
| tracker | 10,742 | 453 | 9,334 | 0 | 129 | 109 |
| gap_unit | 3,151 | 277 | 2,340 | 5 | 115 | 95 |
| replicator | 4,834 | 210 | 5,506 | 52 | 144 | 124 |
| sub_port | 1,003 | 0 | 1,613 | 4 | clk_core 219, clk_tx 178 | clk_core 195, clk_tx 157 |
| host_bridge | 1,143 | 10 | 1,227 | 5 | clk_bridge 174, clk_core 193 | clk_bridge 158, clk_core 160 |
| global_regs | 629 | 0 | 608 | 0 | 225 | 192 |
| stats | 694 | 49 | 727 | 8 | 178 | 151 |

Grade 8 meets 167 MHz for the feed port, the subscriber port, the host
bridge, the global registers and the statistics unit. The classifier (143),
replicator (144), tracker (129) and gap unit (115) miss it. The gap unit
reached 153 MHz at commit 7cc1fd6 and falls here because the request
checksum added later (commit d9a1b29) lengthened its request path, and
because figures of one netlist move by 10 to 20 MHz between placements; only
one seed was run. On grade 7 only the global registers and the receive side
of the feed port reach 167 MHz, and the block RAM reads limit most of the
others (yosys does not use the DP16KD output register).
