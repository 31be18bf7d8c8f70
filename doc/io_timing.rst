I/O timing
==========

Every external interface of the engine has a timing budget, and each budget
is checked against the routed design of a run by ``flow/check_io.py``. For
every pin the script finds the first register behind an input or the last
register in front of an output, adds up the routed delays that nextpnr wrote
for the run, and adds the device and board figures below. The start skew of
the subscriber ports is bounded the same way by ``flow/check_skew.py``.
``make pnr`` runs both after routing, and you can run them on a saved run
folder with::

    make routed-checks ROUTED_DIR=path/to/run SPEED=8

Each script prints the figures that it used, one table row per check with
its slack, and ``FAIL`` with the reason for every check that misses or that
it cannot make. The exit status is nonzero on any failure.

``make io-selftest`` runs both scripts on small netlists in CI, on both
grades. A bridge input into an input register, a bridge output from an
output register and an RGMII data pin into an IDDRX1F must each lose
exactly the difference between the table's and the database's figure
(section "Figures") from the setup slack that the table alone gives. A
pointer arrival spread halfway between what the table's and the database's
synchronizer window allow must cost a second transmit cycle and fail the
start skew bound, and a synchronous reset input must be timed with the
database's ``LSR`` setup. A database without I/O cells, I/O buffers or slice
cells, and an empty one, must fail.

Figures
-------

nextpnr-ecp5 gives every global clock network and every I/O buffer a delay of
zero, so the clock insertion and buffer delays are assumed figures for the
device class. The routed part of every path (fabric and I/O cell connections,
logic levels) comes from the run. For setup, flip-flop clock-to-output and
logic delays are the largest that nextpnr reports for the run itself
(0.395 ns and 0.18 ns on grade 8). The figures marked "database" are the
least delays (or the largest hold times) of the Project Trellis timing
database for the grade, the data that nextpnr-ecp5 itself times with.

The checks read this table, so a figure changes here and nowhere else. Each
row needs its name and both grades, and a check that cannot read the table
fails.

======================================================  ===================================  =======  =======  ========
Device figure (ns)                                      Name                                 Grade 8  Grade 7  Source
======================================================  ===================================  =======  =======  ========
Clock insertion to any cell, least                      ``clock_insertion_min``              2.0      2.3      assumed
Clock insertion to any cell, most                       ``clock_insertion_max``              3.5      4.0      assumed
Skew between two cells on one primary clock             ``clock_skew``                       0.5      0.6      assumed
Input buffer, pad to fabric, least                      ``input_buffer_min``                 0.5      0.6      assumed
Input buffer, pad to fabric, most                       ``input_buffer_max``                 1.2      1.4      assumed
Output buffer, LVCMOS25 or LVCMOS33, least              ``output_buffer_min``                1.5      1.7      assumed
Output buffer, LVCMOS25 or LVCMOS33, most               ``output_buffer_max``                3.0      3.5      assumed
I/O cell register clock to output, least                ``io_clock_to_output_min``           0.4      0.45     assumed
I/O cell register clock to output, most                 ``io_clock_to_output_max``           0.8      0.9      assumed
I/O cell register setup                                 ``io_setup``                         0.3      0.35     assumed
I/O cell register hold                                  ``io_hold``                          0.3      0.35     assumed
Fabric flip-flop setup                                  ``ff_setup``                         0.1      0.12     assumed
Fabric flip-flop hold                                   ``ff_hold``                          0.1      0.12     assumed
Output spread of two pins of one standard               ``output_spread``                    0.3      0.35     assumed
Input delay per DELAYG tap, least                       ``input_delay_step_min``             0.020    0.023    assumed
Input delay per DELAYG tap, most                        ``input_delay_step_max``             0.030    0.035    assumed
Fabric flip-flop clock to output, least                 ``ff_clock_to_output_min``           0.328    0.378    database
LUT input to output, least                              ``logic_min``                        0.153    0.176    database
Carry input to carry output, least                      ``carry_min``                        0.050    0.056    database
Distributed RAM write clock to read output, least       ``distributed_ram_clock_to_output``  0.706    0.806    database
Distributed RAM write port hold, largest                ``distributed_ram_hold``             0.278    0.320    database
Block RAM clock to output, no output register, least    ``block_ram_clock_to_output``        4.074    4.804    database
Block RAM clock to output, output register, least       ``block_ram_register_to_output``     0.679    0.781    database
Block RAM input hold, largest                           ``block_ram_hold``                   0.323    0.357    database
======================================================  ===================================  =======  =======  ========

The hold, I/O and start skew checks also read the Trellis timing database
of the run's grade (``speed_8`` or ``speed_7``). It gives a figure for every
row above except the clock insertion, the clock skew, the output spread and
the DELAYG tap, which stay assumed. The database gives its figures per cell
mode and pin, so a check looks each one up for the pin group that it judges
(``M``, ``DI``, ``LSR``, ``RXDATA``, ``IOLDO``, ``PADDI`` and so on), over the
database cells that have that pin. A setup, a hold or a largest delay takes
the largest value there, and a least delay the least. The check then uses
the larger setup, hold or largest delay and the smaller least delay of the
database and the table. The I/O budgets and the start skew bound look up an
I/O cell figure in the modes of the cell that they judge (IDDRX1F and
ODDRX1F, or the input, output and tristate registers). A mode without the
figure takes that of the other I/O cell modes, which is how the ODDRX1F data
inputs get their setup. The hold check takes every I/O cell figure over all
modes. A check fails if the database of the grade is missing or lacks a
figure that it needs, and prints every figure it used with both values.

The database is stricter than the table for these figures:

===============================  ==================  =======  =======  =======  =======
Figure (ns)                      Cell and pin        Table,   Data-    Table,   Data-
                                                     grade 8  base,    grade 7  base,
                                                              grade 8           grade 7
===============================  ==================  =======  =======  =======  =======
Flip-flop hold                   ``M``               0.1      0.232    0.12     0.269
Flip-flop hold                   ``DI``              0.1      0.232    0.12     0.268
Flip-flop hold                   ``CE``              0.1      0.116    0.12     0.133
Flip-flop setup                  ``LSR``             0.1      0.287    0.12     0.356
I/O cell register setup          IDDRX1F ``DI``      0.3      0.305    0.35     0.353
I/O cell register setup          input register      0.3      0.317    0.35     0.378
                                 ``DI``
I/O cell clock to output, least  IDDRX1F ``RXDATA``  0.4      0.281    0.45     0.318
I/O cell clock to output, least  input register      0.4      0.364    0.45     0.419
                                 ``INFF``
I/O cell clock to output, most   output register     0.8      1.018    0.9      1.109
                                 ``IOLDO``
===============================  ==================  =======  =======  =======  =======

For every other figure the table is at least as strict. The database puts
the LVCMOS25 and LVCMOS33 buffers at 0.83 to 0.97 ns from pad to fabric and
1.74 to 2.54 ns to the pad on grade 8 (0.86 to 1.06 and 1.79 to 2.78 ns on
grade 7), inside the table's ranges. Its ODDRX1F and tristate registers
reach the pad at most 0.743 and 0.763 ns after the clock (0.865 and
0.898 ns on grade 7), below the table's most, and its fabric flip-flops need
no setup on ``M``, ``DI`` and ``CE``.

The board and external device figures are those of "Interface", section
"External interfaces", and are assumed as well. The board trace of every
bridge signal and of its clock is taken as 0.5 ns. Traces of one RGMII port
are taken as matched. You must replace the assumed figures with the vendor's
timing model and the data of the parts fitted before the budgets below can
be trusted.

RGMII receive
-------------

RXD and RX_CTL of each feed enter IDDRX1F cells in their I/O cells, clocked
by the feed's own RXC through its PCLK pin, a DCCA and a primary clock
network. The feed PHY adds the receive clock delay, so data is valid 1.0 ns
before and after each RXC edge at the pins. The clock reaches the IDDRX1F
cells 2.0 to 3.5 ns after the pin edge, which puts the sampling point after
the end of the data window. Each data pin is therefore delayed in its I/O
cell by a DELAYG of 75 taps (``DATA_DELAY`` of ``rgmii_rx_phy``), which is
1.50 to 2.25 ns with the assumed tap:

* setup slack = 1.0 + insertion (least) - input buffer (most) - route -
  delay (most) - I/O setup;
* hold slack = 1.0 + input buffer (least) + route + delay (least) -
  insertion (most) - I/O hold.

=========================  ===========  ===========  ===========
Slack (ns)                 No delay,    75 taps,     75 taps,
                           grade 8      grade 8      grade 7
                                                     figures
=========================  ===========  ===========  ===========
Setup at the IDDRX1F       1.44         -0.81        -1.13
Hold at the IDDRX1F        -2.30        -0.80        -1.02
=========================  ===========  ===========  ===========

The first column is seed 1 of commit 4732240 and the others are run
io-s8-seed1 of commit 5bfbadf, with the grade 7 figures applied to its
grade 8 routing. Those runs were checked with the table's I/O setup, so the
setup row is their slack less the database's larger IDDRX1F setup
(0.005 ns, 0.003 ns on grade 7). Neither side closes, and with the assumed figures no remedy
closes both. The data window is 2.0 ns wide, and the spreads that it must
cover are larger for every remedy that the table allows you to compute:

===============================  ================================  ==============
Remedy                           Spread to cover (grade 8)         Best slack on
                                                                   each side
===============================  ================================  ==============
Fixed input delay (built)        insertion 1.5, input buffer 0.7,  -0.40, or
                                 setup and hold 0.61, and the      -0.78 with the
                                 delay's own spread                assumed tap
PLL per feed, fed back through   clock pin buffer 0.7, skew 1.0    -0.50, less the
the primary network              (0.5 either way), input buffer    PLL's phase
                                 0.7, setup and hold 0.61          error
Edge clock                       no insertion figure for edge      not computed
                                 clocks
===============================  ================================  ==============

The fixed delay leaves the smaller deficit by the figures that the table
states (0.40 against 0.50 ns on each side), needs no PLL, and leaves a feed
that loses its clock to behave as before. It stays ahead of the PLL only
while the spread of the delay line itself is below 0.2 ns, which the assumed
tap figure does not give, and the PLL adds its own phase error, which the
table does not give either. The vendor's figures for the insertion delay,
the delay line and the PLL therefore decide whether either remedy closes. An
edge clock would need IDDRX2F cells, because an IDDRX1F takes no edge clock,
and with them a receive domain at half the rate. This is listed among the
known issues.

RGMII transmit
--------------

All fourteen transmitters launch TXD and TX_CTL from ODDRX1F cells on
``clk_tx`` and TXC from an ODDRX1F with a constant pattern on ``clk_tx90``,
2.0 ns later. Data and clock leave through the same kind of I/O cell in the
same bank, so their paths differ only by the routed I/O cell to pad
connections (0.10 ns each on every run), the skew between the two primary
clocks (0.5 ns assumed) and the spread of two output cells (0.3 ns assumed),
0.80 ns in all. The PHY needs 1.0 ns of setup and hold with its transmit
delay off:

* setup slack = 2.0 - 0.80 - 1.0 = 0.20 ns;
* hold slack = 4.0 - 2.0 - 0.80 - 1.0 = 0.20 ns.

Every transmitter meets both, with little to spare, and only through the
assumed skew figures.

Start skew at the balls
-----------------------

A group of idle ports gets its write enables from one register of the
replicator (``start_q_mask``), through the stream bundle, the rewrite stages,
``eg_we`` and the two copy-bus registers of its bank group, into the write
pointer of each egress FIFO. All twelve paths pass the same eleven core
register stages, so every port of a group writes its third word in the same
core cycle as long as each stage meets the core period. The script checks
that each stage is fed by the one before it (except the step through the
stream table's storage, which all ports share) and times it against the core
clock. The Gray pointer then crosses into ``clk_tx`` through a two-flop
synchronizer per port, and from there the transmit MAC, two pad registers
and the ODDRX1F take the same number of transmit cycles on every port. The
script times every register group of that part (six in all, the MAC's
registers as one) and the connections into the ODDRX1F cells against the
transmit clock.

The skew between ports ``p`` and ``q`` is bounded by:

* ``1 + floor((A + W) / 8)`` transmit cycles for the synchronizers, where
  ``A`` is the spread of the pointer arrival times at the two synchronizers
  (routed delays plus twice the assumed clock skew) and ``W`` the setup and
  hold window of the first synchronizer flip-flop, 0.33 ns (0.39 ns on
  grade 7) with the database's hold;
* plus the output spread, the routed I/O cell to pad delays plus the assumed
  clock skew and output spread.

With ``A`` below 7.67 ns (7.61 ns on grade 7) the first term is one cycle
(8 ns), which the
specification's start skew budget allows, and the second must stay within
the other 8 ns. On the runs of commit 4732240 ``A`` is 1.6 to 2.2 ns and the
output spread 0.80 ns (0.95 ns on grade 7), so the bound is 8.80 ns on grade 8
and 8.95 ns on grade 7 against 16 ns. The balls of ports 0 to 9 are on the
top side and those of ports 10 and 11 on the bottom, on one primary clock,
and nextpnr shows no routed difference between them, so the difference
between the sides rests on the assumed clock skew.

The bound holds only where every stage meets its clock. The transmit MAC
misses 8 ns on some ports of every run except seed 3 of grade 8, so the
check fails on those runs. The delay from the decision to the ball is at
most 232.4 ns on every port, from the 19 core cycles to the third word and
the 49 ns to TX_EN of the specification's latency budget, three pad cycles
and the output path at its most.

Latency offset
--------------

A port measures from the frame's arrival time to the start time that it takes
when TX_EN rises. Both are values of ``tick_gray``, which trails ``tick`` by
one core cycle, sampled through two flops in the receive or transmit domain.
The table follows the last byte of a frame through the registers of the RTL,
with the cells as the simulation models give them. The reference is the
falling RXC edge that samples the last nibble (``t``) and the transmit cycle
in which TX_EN is set (``e``).

==========================================================  ==============
Step                                                        Time
==========================================================  ==============
IDDRX1F presents the last byte                              t + 4
``rx_data`` after the two registers of the receive cells    t + 20
Arrival time taken, the ``tick_gray`` value that the first  t + 28
synchronizer flop sampled at t + 4
Arrival time, as a core edge                                t - 12 to t - 4
Start time taken, from the flop that sampled at e - 8       e + 8
Start time, as a core edge                                  e - 24 to e - 16
TX_CTL rises at the pin, after two pad registers and the    e + 24
ODDRX1F
==========================================================  ==============

TX_CTL therefore rises 40 to 48 ns after the start time, and the arrival time
lies 4 to 12 ns before the RXC edge of the last nibble. RGMII with internal
delay presents RXD 2 ns ahead of RXC, so the latency at the pins, from the
last nibble at RXD to TX_CTL rising, lies 30 to 46 ns above the measured
figure in simulation. On the device the receive clock insertion, the I/O cell
clock to output and the output buffer of "Figures" add 3.9 to 7.3 ns on
grade 8 and 4.5 to 8.4 ns on grade 7, and the clock skew between the
transmit synchronizer and the ODDRX1F up to 0.6 ns more, so the latency at the
pins lies at most 55.0 ns above the measured figure. Because the figure is a
whole number of core cycles, a port meets 800 ns at the pins while
PORT_LAT_MAX reads 744 ns or less (752 ns in simulation). A difference between
the routed delays of ``tick_gray`` to the receive and the transmit
synchronizers adds to the offset as well, and is not in these figures.

Bridge interface timing
-----------------------

The bridge chip drives its 60 MHz clock into the engine on ``ft_clk``, and
every bridge-side register of the engine runs on that clock. The chip launches
data, RXF# and TXE# after a rising edge and samples data, RD#, WR# and OE# at
the next rising edge. A byte moves on every edge that sees RD# and RXF# low
(chip to engine) or WR# and TXE# low (engine to chip). The chip changes its
outputs 1.0 to 7.15 ns after its clock edge and needs 8.0 ns of setup and no
hold, as "Interface" gives.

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
ft_rxf_n, ft_txe_n  in         Sampled on the falling edge and used at the rising
                               edge after it, so the engine stops in the cycle
                               they rise.
==================  =========  =================================================

The bus is idle for at least one cycle at each change of direction. A burst
in one direction is cut after 64 bytes when the other direction has work.

Every bridge pin has its register in its I/O cell. The engine samples data,
RXF# and TXE# on the falling edge of ``ft_clk``, half a period before the
rising edge at which the chip moves a byte. The chip holds each of them from
its output time after one rising edge until 1.0 ns after the next, so the
falling edge sees the level that the chip acts on at the following rising
edge, and the engine still stops in the cycle in which RXF# or TXE# rises.
The engine works out its next state for both levels of RXF# and TXE# in the
full cycle and selects with the samples last, so the half-period path from
the falling-edge registers passes the selects only. nextpnr times it with
the rest of the bridge clock, which reaches 111.57 MHz against 60 MHz in run
io-s8-seed1. RD#, WR#,
OE#, each data bit and the output enable of each data bit leave I/O
registers on the rising edge. Each output register is loaded with the same
next value as the state register behind it, so no cycle is added at the
pins.

Chip to engine, setup at the falling-edge register:

=====================================================  ===========
Step                                                   Time (ns)
=====================================================  ===========
Half clock period                                      8.33
Clock trace and least insertion (later edge)           +2.50
Chip clock to output, latest, and trace                -7.65
Input buffer, most                                     -1.20
Routed pad to I/O register (run io-s8-seed1)           -0.05
I/O register setup (database)                          -0.32
Margin                                                 1.62
=====================================================  ===========

Hold at the engine is met with room, because the level sampled on the
falling edge changes only 1.0 ns after the chip's next rising edge. The
margin is the full period, 1.0 ns and the least buffer and trace, less half
a period, the latest clock and the I/O hold, 6.03 ns.

Engine to chip, setup at the chip:

=====================================================  ===========
Step                                                   Time (ns)
=====================================================  ===========
Clock period                                           16.67
Clock trace and most insertion                         -4.00
I/O register clock to output, most (database), and     -1.12
routed connection to the pad (ft_rd_n)
Output buffer, most, and trace                         -3.50
Chip setup                                             -8.00
Margin                                                 0.05
=====================================================  ===========

Hold at the chip is met with room, because no output can change earlier
than 4.9 ns after the chip's clock edge (traces, least insertion, I/O cell
and buffer, with every routed connection taken as zero). A data bit and its
output enable leave registers of the same I/O cell, so the bus is driven no
later than the data is valid. The routed figures are those of run
io-s8-seed1 of commit 5bfbadf, with the database's I/O register setup and
clock to output in place of the table's 0.3 and 0.8 ns that the run was
checked with. With the grade 7 figures the margin at the chip is -1.04 ns,
because the most insertion (4.0 ns), the output register (1.109 ns) and the
output buffer (3.5 ns) leave too little of the period, so the second release
needs a bridge clock with less insertion delay or the vendor's figures. The margins before the
change are in the run record of the routed checks.

MDIO and MDC
------------

MDC is a core register that toggles every 32 core cycles (1.95 MHz), and
MDIO changes in the same cycle as the falling MDC edge, so it is stable
256 ns before and after each rising edge. The routed difference between the
two output paths is about 1.2 ns on seed 1, and the setup and hold margin at
the PHY is about 244 ns against clause 22's 10 ns. Read data passes a two-flop
synchronizer and is taken at the next rising edge, two core cycles after the
synchronizer saw it. A PHY that drives MDIO 300 ns after MDC rises leaves
189 ns of margin on seed 1.

PPS and PHY resets
------------------

PPS goes straight from its pad into a two-flop synchronizer in the core
domain (1.26 ns routed on run io-s8-seed1). A pulse of 24 ns, as "Interface" requires,
is seen by the synchronizer with 8 ns to spare, and PPS_TICK is taken two to
four core cycles after the edge at the pin.

Each PHY reset output is a register of the oscillator domain. The PHY_RESET
bits and the core reset pass a two-flop synchronizer into that domain and
are joined there with the power-up hold, so no pin sees a glitch of the
logic that joins the two domains. An output follows its causes two to three
oscillator cycles (80 to 120 ns) later, and it is low from configuration
on. The power-up hold lasts 2^18 oscillator cycles (10.49 ms) from the end
of the power-up reset or of a board reset, against an
assumed 10 ms that PHYs need after power-up. A core reset alone lasts
2.56 us, so set PHY_RESET for as long as your PHY needs. The check confirms
in the routed design that every PHY reset pin is driven straight from an
oscillator-domain register.

Hold inside each clock
----------------------

nextpnr-ecp5 analyses setup only, so ``flow/check_hold.py`` checks hold on
the routed design. ``make pnr`` runs it after routing, and ``make
routed-checks`` runs it on a saved run, with the grade given by ``SPEED``.
Every clocked input is checked against the registers of its own clock:

* data, clock enable and set or reset of fabric flip-flops;
* data, tristate, clock enable and set or reset of I/O cell registers
  (IDDRX1F, ODDRX1F and the input and output flip-flops);
* address, data, enables, chip selects, write enables and resets of block
  RAM;
* write data, write address and write enable of distributed RAM.

An input passes only when its shortest path from a register of its clock is
longer than the hold time of the input's cell and pin plus the clock skew.
The path starts with the least clock to output of its register, and each LUT
adds ``logic_min`` and each carry cell ``carry_min``. The least delay of each
routed connection is summed over the pips of its route by
``flow/dump_delays.py`` when the run is routed, because nextpnr reports
only the largest.

=====================  ===================================  ========================
Cell                   Clock to output                      Hold
=====================  ===================================  ========================
Fabric flip-flop       ``ff_clock_to_output_min``           ``ff_hold``
I/O cell register      ``io_clock_to_output_min``           ``io_hold``
Block RAM              ``block_ram_clock_to_output``, or    ``block_ram_hold``
                       ``block_ram_register_to_output``
                       with the output register
Distributed RAM        ``distributed_ram_clock_to_output``  ``distributed_ram_hold``
=====================  ===================================  ========================

Each figure of this table, ``logic_min`` and ``carry_min`` is the
stricter of the table and the Trellis timing database for the pin that the
check judges, as section "Figures" describes. Only ``clock_skew`` comes from
the table alone. The database gives a flip-flop ``LSR`` hold of zero, I/O
cell holds of at most 0.062 ns (0.069 ns on grade 7) on the pins that this
check judges, and no hold at all for the ODDRX1F data inputs. The block RAM
and distributed RAM rows of the table are already the database's largest
hold over all pins and its least clock to output over both ports. A LUT must
drive its path through ``F``, and a carry cell through ``F`` or ``FCO``. An
output of any other pin (a wide-function multiplexer, which ``-nowidelut``
keeps out of the design) fails the check, because the database gives those
paths less delay than ``logic_min``.

A cell type, a cell mode or a connected input that the check does not know
fails the check, and so does a connection without a routed delay. Paths
from registers of the opposite clock edge are checked as if both used the
same edge, which can only make them shorter. The release of an asynchronous
reset is checked as hold, with the hold figure of its cell. Paths between
clocks are left to the crossing check.

``make hold-selftest`` runs in CI. On both grades it judges two fabric
flip-flops joined by a connection of zero routed delay, which must fail, and
of 0.05 ns more than the hold needs, which must pass. A connection halfway
between what the table's flip-flop hold needs and what the database's needs,
and an IDDRX1F output joined to a flip-flop halfway between what the two
clock to output figures need, must both fail. So must an empty database, a
database without the ``SLOGICB`` cell (the only one with an ``M`` hold) and
a cell of an unknown type. It then synthesizes and routes a small test design
(``tests/cases/hold_pair.v``) with two flip-flops in a row, a block RAM,
distributed RAM, an IDDRX1F, an ODDRX1F and I/O cell flip-flops on one
clock, on both grades. Every kind of clocked cell must be checked there,
and its first to second flip-flop connection must fail at zero routed
delay and pass at 1 ns. The test design itself is reported but not judged:

==========  ======  =======  ==============  ==============================
Grade       Inputs  Failing  Least slack     Failing inputs
                             (ns)
==========  ======  =======  ==============  ==============================
8           90      22       -0.160          3 block RAM, 8 distributed RAM,
                                             11 flip-flop
7           90      24       -0.208          4 block RAM, 8 distributed RAM,
                                             12 flip-flop
==========  ======  =======  ==============  ==============================

Every failure there is a path from a register through at most one LUT or
carry cell, which the assumed clock skew of 0.5 ns (0.6 ns on grade 7)
outweighs.

What was not checked
--------------------

* The clock insertion, clock skew, output spread and delay line figures
  are assumed, and the buffer and I/O cell figures are the stricter of an
  assumed figure and the Trellis database, because nextpnr-ecp5 gives them
  zero delay. No vendor timing model was run.
* The hold check applies the assumed clock skew in full to every path, also
  between neighbouring cells.
* No whole-design run has been checked with the database figures. The
  bridge and RGMII receive margins above are the earlier routed results with
  the database's figures put in by hand. The start skew bounds stay as
  those runs gave them, because no pointer arrival spread came near the
  narrower window, but a stage whose worst path ends at a synchronous reset
  can lose up to 0.19 ns of slack (0.24 ns on grade 7). The self-tests exercise the I/O and skew checks only on
  small hand-made netlists, not on routed ones.
* The start skew check takes the largest flip-flop clock to output that
  nextpnr reports for the run on both ends of the pointer crossing, not the
  database's least on the earlier one.
* Board traces, their matching and simultaneous switching are not modelled.
* The grade 7 figures are the grade 8 ones raised by about 15 percent.
* The testbenches change the bridge inputs at most 7.15 ns after the rising
  edge and do not delay the RGMII data, so the falling-edge sampling and the
  input delay are checked by these budgets only.
* The figures above come from one routed run (io-s8-seed1 of commit
  5bfbadf, grade 8, seed 1), which does not meet every clock, so no release
  run has been checked yet. No grade 7 run of that commit was made.
