Clock and reset plan
====================

The engine has five clocks. Each feed's receive clock comes from its PHY, the
transmit and core clocks come from one PLL on the 25 MHz board oscillator, and
the bridge supplies its own clock. The oscillator also runs the reset
controller and the PHY reset registers, which are the only logic in its
domain. Every domain has its own
reset, and every signal that passes between domains goes through the
synchronizers of ``rtl/common`` or a Gray-coded FIFO with a reset handshake.

Clocks
------

==========  ==================================  =========  ======================================
Clock       Source                              Frequency  Logic
==========  ==================================  =========  ======================================
clk_rx_a    feed A RXC, pin N6 (PCLKT7_0)       125 MHz,   feed A receive MAC, checks, feed
                                                100 ppm    buffer write
clk_rx_b    feed B RXC, pin N21 (PCLKT2_0)      125 MHz,   the same for feed B
                                                100 ppm
clk_tx      PLL CLKOP                           125 MHz    14 transmit MACs, egress FIFO reads,
                                                           header rewrite, DDR output cells
clk_tx90    PLL CLKOS                           125 MHz,   TXC output cells only
                                                +90 deg
clk_core    PLL CLKOS2                          125 MHz    classifier, tracker, gap unit,
                                                           replicator, hold buffer, statistics,
                                                           registers, core sides of all FIFOs
clk_bridge  bridge CLKOUT, pin H2 (PCLKT6_0)    60 MHz     bridge interface (inputs sampled on
                                                           the falling edge), bridge sides of
                                                           the host FIFOs
clk25       oscillator, pin W2 (LLC_GPLL0T_IN)  25 MHz     PLL reference, reset controller, PHY
                                                           reset outputs
==========  ==================================  =========  ======================================

The PLL (``clock_gen``) runs its VCO at 25 MHz x 5 x 5 = 625 MHz, because the
feedback comes from CLKOP with CLKFB_DIV of 5 and CLKOP_DIV of 5. The
three outputs divide the VCO by 5.

=======  ==========  ===  ======  ======  ==============================
Output   Net         DIV  CPHASE  FPHASE  Phase
=======  ==========  ===  ======  ======  ==============================
CLKOP    clk_tx      5    4       0       reference
CLKOS    clk_tx90    5    5       2       1.25 VCO cycles late, 2.0 ns
CLKOS2   clk_core    5    4       0       as CLKOP
=======  ==========  ===  ======  ======  ==============================

CLKI_DIV is 1 and the phase is static. TXC leaves through an ODDRX1F cell
clocked by ``clk_tx90`` with a constant 1 on the rising edge and 0 on the
falling edge, so it is a copy of the 90-degree clock, and the data cells of
the same port run on ``clk_tx``. The core and transmit clocks have the same
frequency and phase, but every path between them is treated as
asynchronous, so you can change the core rate without a redesign.

Each clock has a FREQUENCY constraint in the pin constraints, at the port for
the three external clocks and the oscillator and at the net for the PLL
outputs.

Clock crossings
---------------

=======  =======  ====================================  ===========================
From     To       Signals                               Method
=======  =======  ====================================  ===========================
rx       core     feed descriptors                      Gray-coded FIFO with reset
                                                        handshake, words in
                                                        dual-clock block RAM read
                                                        only after the write
                                                        pointer has crossed
rx       core     feed buffer data                      dual-clock block RAM, read
                                                        only after the descriptor
                                                        naming the frame has
                                                        crossed
core     rx       feed buffer free pointer              Gray code stepped one word
                                                        per cycle, two-flop
                                                        synchronizer
rx       core     clock beat toggle, in-band link,      two-flop synchronizer
                  receive hold acknowledge
core     rx       receive hold while the feed is down   reset synchronizer, so it
                                                        takes effect without a
                                                        receive clock
core     rx, tx   ``tick_gray``                         Gray code, two-flop
                                                        synchronizer
core     tx       egress words (12 ports), request      Gray-coded FIFO with reset
                  and host frame words (2 feeds)        handshake
core     tx       port addresses                        quasi-static, taken at
                                                        each frame start and
                                                        changed only while the
                                                        port is disabled and idle
tx       core     transmit MAC idle                     two-flop synchronizer
tx       core     frame and underrun counts             Gray code, two-flop
                                                        synchronizer
tx       core     latency samples                       toggle handshake, sample
                                                        held until answered
bridge   core     register request                      toggle handshake, data
                                                        stable since the toggle
core     bridge   register answer                       toggle handshake, data
                                                        stable since the toggle
core     bridge   host receive frames                   Gray-coded FIFO with reset
                                                        handshake
bridge   core     host send frames, bridge statistics   Gray-coded FIFO with reset
                  events                                handshake
bridge   core     bridge out of reset                   two-flop synchronizer
bridge   clk25    domain reset requests                 two-flop synchronizer,
                                                        request held 16 bridge
                                                        cycles
pins     clk25    board reset, PLL lock                 two-flop synchronizer
core     clk25    PHY_RESET bits, core reset            two-flop synchronizer, then
                                                        one register per PHY reset
                                                        pin
clk25    all      domain resets                         reset synchronizer per
                                                        domain
pins     core     PPS, MDIO input, PLL lock             two-flop synchronizer
=======  =======  ====================================  ===========================

A Gray-coded value crosses correctly only if its bits arrive within one period
of the sending clock of each other. ``flow/check_crossings.py`` bounds every
synchronizer path by the shorter of the two periods and every path of FIFO
storage or handshake data by two cycles of the receiving clock, in the routed
delays of a run; the crossings without a synchronizer of their own are listed
in ``flow/crossings.txt`` with their reason. A multi-bit count crossed as Gray code (the free
pointer, ``tick_gray``, the frame counts) must change by at most one step per
cycle of its own clock, and the free pointer is stepped for that reason.

nextpnr times a block RAM output by the block's read clock alone, so a block
written on another clock never shows in its timing report. The check
therefore lists every path from such a block into a register of the read
clock as a crossing from the write clock. The path passes as block RAM
storage when the block's read address or enables come, within eight register
stages of the read clock, from a two-flop synchronizer whose source registers
are fed from a register that also feeds the block's write address, and the
table names that synchronizer. The descriptor FIFOs, egress FIFOs, feed
transmit FIFOs and host FIFOs are built to pass this way, and the run record
"FIFO and table memories in block RAM" gives the netlists on which they were
seen to. The feed buffer is read behind
the descriptor rather than a pointer of its own and is listed in
``flow/crossings.txt``. Note that the rule follows registers, not names, so
a synchronizer that carries another value from the write pointer's register
would pass as well. You can see the rule judged on three small netlists with
``python3 flow/check_crossings.py --self-test``. The one whose synchronizer
carries the write pointer passes, and the ones with a synchronizer that
carries an unrelated flop or with no synchronizer fail as unsynchronized.

Resets
------

Every domain has one active-high reset (``rst_rx_a``, ``rst_rx_b``,
``rst_tx``, ``rst_core``, ``rst_bridge``). The reset controller
(``reset_ctrl``) runs on the oscillator clock and drives one asynchronous
request per domain. A ``reset_sync`` of three flops in each domain asserts the
reset at once and releases it on the third edge of the domain's own clock, so
a domain whose clock has stopped stays in reset until the clock runs again.

===================  ==================================  =====================
Cause                Domains                             Length
===================  ==================================  =====================
power-up             all                                 128 oscillator cycles
                                                         (5.12 us), then as
                                                         below
board reset pin low  all                                 while low, then 64
                                                         oscillator cycles
PLL not locked       all                                 while unlocked, then
                                                         64 oscillator cycles
bridge RESET         those in the mask                   64 oscillator cycles
                                                         (2.56 us) after the
                                                         request ends
===================  ==================================  =====================

The controller passes the board reset, PLL lock and the five requests
through two-flop synchronizers and stretches each request to 64 oscillator
cycles after its last cause has gone. The bridge holds a request for 16
bridge cycles (267 ns), longer than the two oscillator cycles the
synchronizer needs to see it. The behaviour of the engine during each reset
is given in "Engine specification".

Reset handshake
~~~~~~~~~~~~~~~

Every crossing FIFO clears both of its pointers and both synchronizer chains
whenever either side is reset. Both sides stop accepting transfers (the write
side reports full and no room, the read side empty). The other side sees the
reset through a two-flop synchronizer, clears its own state and confirms, and
each side runs again only after it is out of reset itself and has seen the
other side cleared and out of reset. A core reset therefore also holds the
transmit side of every egress and feed transmit FIFO, the bridge side of the
host FIFOs and the receive side of both feed ports, and a transmit or bridge
reset flushes the core sides of its FIFOs. A write side cut in the middle of
a frame drops the tail of that frame, so a FIFO always starts with the first
word of a frame.

The feed port is the exception, because the core may still be reading
committed frames from the feed buffer. Its descriptor FIFO takes no reset
from the receive side, and only the round of a core reset clears it. When
the feed goes down, by loss or by a receive reset, the core holds the
receive side, keeps reading descriptors that have already crossed or are
still in the FIFO, and waits until every frame of the buffer has been
freed and the buffer has stayed empty for 16 core cycles. Only then does it
clear the pointers on both sides, so no committed frame is lost or read twice
and no descriptor still crossing is lost behind the clear. The receive side
starts again at the next start-of-frame delimiter once the feed rejoins.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``async_fifo`` carries the descriptors of each feed from its receive clock to
the core clock, 512 entries deep. Its pointers cross as Gray code through
two-flop synchronizers. The words are held in LUT RAM, or in block RAM when
``BLOCK_RAM`` is set, as it is for both descriptor FIFOs (ten DP16KD each).
In both builds ``r_data`` is valid whenever ``r_empty`` is low. LUT RAM is
read at the read pointer without a register. The block RAM reads, at every
read clock edge, the address that the read pointer takes at that edge, so
its output follows the pointer as the LUT RAM read does.

A word is read only after its write pointer has passed the synchronizer, at
the third read clock edge after its write or later, so a block RAM read never
returns a word written at the same time and the FIFO needs no bypass. A read
of the empty entry can meet a write to it, and that result is not used. The
block output comes 4.26 ns after the read clock edge on grade 8 (5.1 ns on
grade 7), so the reader must register ``r_data`` before any logic, as the
feed port does.

The flags are registered. Each flag register takes one of two values, both
computed from registers, and the push or pop selects between them, so the
write enable passes through one multiplexer and no pointer arithmetic. The
write side decodes the synchronized read pointer into a register of its own
before it compares. ``w_full`` rises with the write that fills the last
entry, never earlier, and ``w_free`` is the free space as the write side
knows it. Because the write side sees reads late, ``w_free`` can be lower
than the true free space but never higher. The only gate after a flag
register is an OR with the side's own reset.

=====================  ==============================  ==========================
Event                  Flag                            Latest change
=====================  ==============================  ==========================
write accepted         ``r_empty`` falls               4th read clock edge
read accepted          ``w_full`` falls, ``w_free``    5th write clock edge
                       rises
end of the last reset  ``w_ready`` and ``r_ready``     13 read plus 13 write
                       high                            clock cycles later
own reset high         ``w_full`` high, ``w_free`` 0,  same cycle
                       ``r_empty`` high, ready low
=====================  ==============================  ==========================

A synchronizer takes two edges of the receiving clock, and one more when a
bit that changed just before an edge is taken late. The first two rows are
therefore three and four edges when no bit is late. The unit testbench
models late bits (see below) and checks each row as given.

A reset of either side, of any length that one edge of its own clock sees,
flushes the FIFO in a four-phase handshake:

1. The reset side holds (it reports full or empty and not ready) and raises
   its request.
2. The other side sees the request, holds, clears its pointers and raises
   its acknowledge.
3. The reset side sees the acknowledge, clears its own pointers and drops
   its request once its reset has ended.
4. The other side sees the request fall, drops its acknowledge and runs. The
   reset side runs once it sees the acknowledge fall.

A side clears its pointers only when the other side is known to be held, so
a pointer never jumps under a running synchronizer. Every signal that
crosses comes straight from a register. Rounds started from both sides at
once run side by side, and each side runs only when both are complete. A
reset that comes while its side's last round is closing (request low,
acknowledge still high) is kept and starts a new round when the
acknowledge falls, because the other side may already be running and
writing. If the other side's clock has stopped, a reset side stays held
until that clock runs again.

The release bound follows from three edges per crossing. A round from the
write side takes at most 9 read and 8 write cycles from the first edge that
sees the reset: three edges to see the request, two register stages to hold
and acknowledge, four write edges to see the acknowledge and drop the
request, four read edges to see it fall and run, and four write edges to see
the acknowledge fall and run. A reset kept during a closing round waits at
most 4 cycles of each clock before its own round starts. Both sides are
therefore ready at most 13 read and 13 write cycles after the last reset
ends, and the same holds with the sides swapped.

Words written before a write-side reset can still be read until the read
side sees the request. With two resets close together, the first words
written between them can be read after the second has begun. No word
written before a read-side reset is read after it, and once the write side
is ready again no word written before its hold is read.

The unit testbench (``python3 tb/unit/run.py async_fifo``) checks these
rules. It takes a synchronizer input bit that changed less than the shorter
clock period before an edge one edge late, at random one time in four, so
the bits of a value that jumps in several bits arrive apart, as they can in
the device. Pointers that are cleared while the other side runs are caught
this way, which a simulation with ideal synchronizers does not show. The
block RAM build runs beside the LUT RAM build with the same traffic and late
bits, every output of the two must match at every edge, and no word of the
block RAM build may be taken before the fourth read edge after its write.
