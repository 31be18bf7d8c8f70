// Lint waivers
`verilator_config

// Every waiver names its file, its rule and the signal in the message, never a
// line number, so edits elsewhere in the file leave it in force.

// feed port
// The descriptor FIFO's free count is not needed because its full flag gates the MAC.
lint_off -rule PINCONNECTEMPTY -file "*rtl/feed/feed_port.v" -match "*'w_free'*"
// The receive hold enters both a reset synchronizer, so that it asserts without a
// receive clock, and a two-flop synchronizer for its acknowledge.
lint_off -rule SYNCASYNCNET -file "*rtl/feed/feed_port.v" -match "*.hold'*"

// receive MAC
// Only the top bit of the buffer fill is read. It is set when all 512 words are in use.
lint_off -rule UNUSEDSIGNAL -file "*rtl/feed/rgmii_rx_mac.v" -match "*'used'*"

// classifier
// The field registers are loaded whole from 32-bit register file words and only
// the offset, width and end fields are read. Synthesis removes the other bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/feed/classifier.v" -match "*'x_fields'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/feed/classifier.v" -match "*'x_sfield'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/feed/classifier.v" -match "*'x_s2'*"

// host bridge
// The pin-side next-state selector is a small module kept in the bridge's own file.
lint_off -rule DECLFILENAME -file "*rtl/host/host_bridge.v" -match "*'bridge_select'*"
// A host FIFO reports empty while its read side is held, so its ready output adds
// nothing for the reader.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_bridge.v" -match "*'sr_ready'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_bridge.v" -match "*'r_ready'*"
// The send FIFO word is 36 bits wide, the width of a block RAM port, and the
// frame words use 32 of them.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_bridge.v" -match "*'sr_data'*"

// clock generator
// PLL outputs that the design does not use.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.v" -match "*'CLKOS3'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.v" -match "*'CLKINTFB'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.v" -match "*'INTLOCK'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.v" -match "*'REFCLK'*"

// top level
// The two feed transmitters (sub_port with REWRITE 0) have no idle use and no
// statistics of their own.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mdf_top.v" -match "*'idle'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mdf_top.v" -match "*'st_valid'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mdf_top.v" -match "*'st_id'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mdf_top.v" -match "*'st_amount'*"

// gap unit
// The clear index starts at zero at power-up and is stepped during the reset.
lint_off -rule PROCASSINIT -file "*rtl/gap/gap_unit.v" -match "*'clear_count'*"

// statistics
// The statistics registers are read-only, and the write inputs keep the common
// register bus port list.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/stats.v" -match "*'rb_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/stats.v" -match "*'rb_we'*"

// subscriber port
// Power-up values of the egress FIFO handshake, also set by its own logic.
lint_off -rule PROCASSINIT -file "*rtl/port/egress_fifo.v" -match "*'tx_hold'*"
lint_off -rule PROCASSINIT -file "*rtl/port/egress_fifo.v" -match "*'tx_request'*"
lint_off -rule PROCASSINIT -file "*rtl/port/egress_fifo.v" -match "*'tx_ack'*"
lint_off -rule PROCASSINIT -file "*rtl/port/egress_fifo.v" -match "*'read_hold'*"
// The time base, the latency clear and the statistics ready are used only by the
// latency unit, which a feed transmitter (REWRITE 0) does not have.
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/sub_port.v" -match "*'tick_gray'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/sub_port.v" -match "*'latency_clear'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/sub_port.v" -match "*'st_ready'*"
// The egress word is 144 bits, four block RAM lanes of 36, and a frame word uses 134.
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/tx_mac.v" -match "*'rd_data'*"
// The last stage of the checksum token is named but not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/tx_mac.v" -match "*'sums_ready'*"

// replicator
// Shared lowest-bit and count functions, whose callers leave the top bits unused.
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'low'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'any'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'c'*"
// Slices of wider words: the register address, frame handles, the subscription
// table entry, the pipeline bundle and its slot field.
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'ch_offset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'h0_fh'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'hb_fh'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'a_fh'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'c_table'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'b2_bundle'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'b2_slot'*"
// Lengths rounded up to 16-byte words, of which only the word count is kept.
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'disp_round'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'hold_round'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'host_round'*"
// The full flags of the hold and free queues are not read, so the replicator
// relies on the depth of each queue. Whether the depth always suffices was not
// checked with these waivers.
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'hold_fifo_t_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'hold_fifo_i_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'free_x_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/repl/replicator.v" -match "*'free_y_full'*"
// Only the interactive hold queue uses its nearly-full flag.
lint_off -rule PINCONNECTEMPTY -file "*rtl/repl/replicator.v" -match "*'nearly_full'*"
// The block RAM wrapper of the hold banks and the record queue sits in the
// hold buffer's file, beside its main user.
lint_off -rule DECLFILENAME -file "*rtl/repl/hold_buffer.v" -match "*'ram_1024x18'*"

// tracker
// Event fields that the tracker does not use.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'ev'*"
// Compares and limits that use only the sign or the upper half of a difference.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'d'*"
// Register block index, of which the channel bits are used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'rb_block'*"
// The row code in W keeps the bit positions of C's rows, and only the rows
// with a gap operation are read from it.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'g_row'*"
// Decision trace, read by the tracker testbench through the hierarchy.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'trace_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'trace_ev'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker/tracker.v" -match "*'trace_tick'*"
// The clear index starts at zero at power-up and is stepped during the reset.
lint_off -rule PROCASSINIT -file "*rtl/tracker/tracker.v" -match "*'clear_ch'*"

// simulation models of the ECP5 cells
// One file holds all the cell models.
lint_off -rule DECLFILENAME -file "*sim/ecp5_prims.v" -match "*'IDDRX1F'*"
// Reset of the DDR cells, which the design ties low.
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'RST'*"
// The PLL model makes fixed 125 MHz clocks, CLKOS 2 ns late, and ignores the
// divider, phase and control settings that it accepts.
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKFB_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKI_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOP_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS2_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS3_DIV'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOP_ENABLE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS_ENABLE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS2_ENABLE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS3_ENABLE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOP_CPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS_CPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS2_CPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS3_CPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOP_FPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS_FPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS2_FPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'CLKOS3_FPHASE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'FEEDBK_PATH'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'INTFB_WAKE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'PLLRST_ENA'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'DPHASE_SOURCE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'STDBY_ENABLE'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'OUTDIVIDER_MUXA'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'OUTDIVIDER_MUXB'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'OUTDIVIDER_MUXC'*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_prims.v" -match "*'OUTDIVIDER_MUXD'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'CLKFB'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PHASESEL0'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PHASESEL1'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'STDBY'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PHASEDIR'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PHASELOADREG'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PHASESTEP'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'PLLWAKESYNC'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'ENCLKOP'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'ENCLKOS'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'ENCLKOS2'*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_prims.v" -match "*'ENCLKOS3'*"

// I/O cell models
// The bidirectional buffer model shares one file with the other I/O cell models.
lint_off -rule DECLFILENAME -file "*sim/ecp5_io.v" -match "*'BB'*"
