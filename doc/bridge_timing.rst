Bridge interface timing
=======================

The bridge chip drives its 60 MHz clock into the engine on ``ft_clk``, and
every bridge-side register of the engine runs on that clock. The chip launches
data, RXF# and TXE# after a rising edge and samples data, RD#, WR# and OE# at
the next rising edge. A byte moves on every edge that sees RD# and RXF# low
(chip to engine) or WR# and TXE# low (engine to chip). The chip figures used
below are those of "Interface", section "Bridge", all of them assumed.

Engine behaviour at the pins
----------------------------

You can expect the following from ``host_bridge`` at the pins.

==================  =========  =================================================
Signal              Direction  Behaviour
==================  =========  =================================================
ft_oe_n             out        Asserted one cycle before ft_rd_n, released with
                               it.
ft_rd_n             out        Low only while ft_rxf_n was low at the edge that
                               set it and the receive buffer has room for three
                               more bytes.
ft_wr_n             out        Held low with the same byte until an edge sees
                               ft_txe_n low, and released in the cycle ft_txe_n
                               is seen high.
ft_data             in/out     Driven by the engine only while ft_oe_n is high,
                               and never in the cycle after ft_oe_n is released.
ft_rxf_n, ft_txe_n  in         Used at the edge they are sampled, so the engine
                               stops in the cycle they rise.
==================  =========  =================================================

ft_rxf_n and ft_txe_n go straight from the pins into the logic that sets
ft_rd_n and ft_wr_n for the next edge (two LUT levels). The data byte is
captured by a register with no logic in front of it, and every output comes
from a register with no logic behind it. The bus is idle for at least one
cycle at each change of direction. A burst in one direction is cut after 64
bytes when the other direction has work.

Budget
------

The engine figures below are assumed as well, because the out-of-context runs
have no pins and report no I/O timing.

=====================================================  ==========
Engine or board figure                                 Value
=====================================================  ==========
Board trace, each signal and the clock                 0.5 ns
Clock insertion, pin to register (min, max)            2.0, 3.5 ns
Clock pin to output pin with I/O registers, grade 8    6.0 ns
Input pin to the strobe logic register, grade 8        4.0 ns
=====================================================  ==========

Engine to chip (ft_rd_n, ft_wr_n, ft_oe_n, ft_data), setup at the chip:

=====================================================  ========
Step                                                   Time
=====================================================  ========
Clock period                                           16.67 ns
Clock trace to the engine                              -0.50 ns
Engine clock pin to output pin                         -6.00 ns
Trace to the chip                                      -0.50 ns
Chip setup                                             -8.00 ns
Margin                                                 1.67 ns
=====================================================  ========

Chip to engine (ft_rxf_n, ft_txe_n into the strobe logic), setup at the
engine:

=====================================================  ========
Step                                                   Time
=====================================================  ========
Clock period                                           16.67 ns
Clock trace and minimum insertion (later edge)         +2.50 ns
Chip clock to output, maximum                          -7.15 ns
Trace to the engine                                    -0.50 ns
Input pin to strobe logic register                     -4.00 ns
Margin                                                 7.52 ns
=====================================================  ========

The hold check at the engine is the weak point. The chip may change its
outputs 1.0 ns after its clock edge, which reaches the engine pins after
1.5 ns, while the engine registers see the same edge up to 4.0 ns after it
leaves the chip (trace and insertion). An input path shorter than 2.5 ns
therefore breaks hold. You must place the data register in the I/O cell with
its input delay enabled and give ft_rxf_n and ft_txe_n the same delay, or
clock the bridge domain from a PLL that removes the insertion delay. The
margin at the chip holds only with the outputs in I/O registers.

What was not checked
--------------------

No tool run has checked this budget. The out-of-context runs time the bridge
domain between registers at 167 MHz, which covers the logic depth inside the
engine but neither pin nor board delays. The chip model of the development
testbench applies every edge rule above but no delays.
