Top-level testbench
===================

The top-level testbench runs the whole engine (``mdf_top`` with its pins) in
Verilator with ``--timing`` and a time precision of 1 ps. The testbench top
``tb_top`` drives both feed receivers, the oscillator, the board reset and
PPS pins, and the USB FIFO bridge, and it watches all fourteen RGMII
transmitters. A retransmission server answers the requests that leave on the
feed transmitters. The case files of the section "Verification files" in
the internal formats are its only input, and ``model/check.py`` judges what
it writes.

The testbench files are in ``tb/top``, and ``tb/run_case.py`` runs them.

==================  =========================================================
File                Contents
==================  =========================================================
tb_top.sv           engine, clocks, reset pin, PPS, trace dump, run sequence
rgmii_source.sv     one feed PHY with its receive timing, in-band status and
                    actions
rgmii_sink.sv       one transmitter monitor with its frame and timing checks
ft_host.sv          FT232H-class chip model and the host side of the byte
                    protocol
retrans_server.sv   MoldUDP64 retransmission server
tb_pkg.sv           shared state, parsers, FCS, latency and skew analysis
sim_main.cpp        Verilator main that writes coverage for failing runs too
==================  =========================================================

Run sequence
------------

The board reset pin is held low for 1 us. When the core and bridge domains
are out of reset, the host writes every line of ``setup.txt`` and waits for
each acknowledgement. Traffic starts at the next whole microsecond after the
last acknowledgement. Every time in the case files, and every time that the
testbench writes, counts in nanoseconds from this traffic start.

Feed frames and actions then run at their times. When both feeds have sent
every frame, every action has run and every answer has been sent, the
testbench waits until no transmitter and no feed has moved a frame for 20 us.
The host then reads all 2048 statistics entries and the testbench writes
``out/timing.txt``. The last line is ``tb_top: PASS`` or ``tb_top: FAIL`` with
the error count, and the exit status is nonzero on any error.

The testbench prints its progress every 50 us of simulated time, and every
error as ``tb: ERROR`` with the time. It stops early after 50 errors, when the
bridge leaves a command unanswered for 200 us, or at the time-out.

What it drives
--------------

=============  ===============================================================
Pins           Stimulus
=============  ===============================================================
clk25          25 MHz
rst_n          low for 1 us at the start, and for 1 us on a RESET with bit 5
pps            1 us pulse every ``pps_us`` (100 us by default)
fa_*, fb_* rx  RGMII at 125 MHz DDR, clock offset by the feed's ppm
ft_*           60 MHz CLKOUT, RXF#, TXE# and data from the chip model
mdio           pulled up
=============  ===============================================================

Feed receivers
~~~~~~~~~~~~~~

Each feed clock runs at 8 ns divided by ``1 + ppm / 10^6``, and every edge is
placed from its own index, so the offset holds over the whole run. Data and
RX_CTL change 2 ns before each clock edge, as a PHY with its receive delay
enabled does. RXD[3:0] carry bits 3:0 of a byte at the rising edge and bits
7:4 at the falling edge. RX_CTL is RX_DV at the rising edge and RX_DV xor
RX_ER at the falling edge.

A frame is sent as seven bytes 0x55, the delimiter 0xD5 and the bytes of the
file, FCS included. It starts on the first rising edge at or after its time,
and never less than 12 bytes after the previous frame. ``ERR k`` asserts
RX_ER on byte ``k`` of the file bytes. Between frames RXD carries the in-band
status: full duplex, 1000 Mb/s, and bit 0 set while the link is up.

``LINK feed down`` clears the in-band link bit and cuts a frame in progress,
and frames due before ``LINK feed up`` are dropped. ``CLOCK feed stop ns``
holds RXC low for that time and cuts a frame in progress, and frames due in
that time wait until the clock runs again. The log ``out/rx_A.txt`` (feed B
in ``out/rx_B.txt``) holds one record ``start_ns end_ns status source index``
for every frame, with status ``sent``, ``cut`` or ``dropped``, source
``file`` or ``answer``, and the line index in the feed file or answers file.
``end_ns`` is the falling clock edge of the last FCS byte.

Bridge and host
~~~~~~~~~~~~~~~

The chip model follows the edge rules of the bridge interface timing. A byte
moves to the engine at an edge that sees RD# and RXF# low, and to the host at
an edge that sees WR# and TXE# low. RXF#, TXE# and the data change just after
an edge. TXE# goes high at random for 1 to 16 cycles, about once every 32
cycles, so the engine must hold WR# and its byte. The host keeps up to 32
register commands outstanding and expects the answers in order.

Each action of ``actions.txt`` is applied at its time.

==========================  ==================================================
Action                      Bridge traffic
==========================  ==================================================
``W reg value``             WRITE, answered by WRITE_ACK
``R reg``                   READ, with the answer written to ``out/reads.txt``
``SEND feed bytes``         SEND of the bytes as given, without FCS
``RESET mask``              RESET with bits 4:0 of the mask
``LINK``, ``CLOCK``         none, applied by the feed source
==========================  ==================================================

Bit 5 of a RESET mask is a testbench extension that pulses the board reset
pin instead of sending a command. The testbench never repeats ``setup.txt``
after a reset, so a case that needs its registers again writes them with
``W`` actions. Every RECEIVE message is written to
``out/host.txt`` as ``time_ns feed bytes``.

Resets
~~~~~~

Before a RESET the host waits for every outstanding answer, so that no answer
is lost to the reset. It then waits for the requested domain resets to be
asserted and released (50 us at most each). When the core or the bridge
domain is reset, the host queues a READ of the ID register as soon as the
reset is seen asserted, so that the read is waiting in the first bridge cycle
after the release. The answer must be 0x4D444631.

When a receive domain is reset during traffic, the feed source starts its
next frame so that the preamble reaches the MAC in the first ``rx`` cycle
after ``rst_rx_a`` or ``rst_rx_b`` falls, and then checks that ``rx_dv`` is
high in that cycle. This relies on the three-stage ``reset_sync`` of the top
level. A source that is busy with a frame at the release prints a warning
instead.

Retransmission server
~~~~~~~~~~~~~~~~~~~~~

Every IPv4 UDP frame on a feed transmitter is matched against the channel
registers as written through the bridge. A frame is a request for channel
``c`` when its destination address is CH_SERVER_IP, its destination port is
CH_SERVER_PORT bits 15:0 and its source port is bits 31:16 (or any source
port if those bits are zero). The server checks the IPv4 checksum, a UDP
length of 28 and a nonzero UDP checksum, and takes the sequence number and
count from payload bytes 10 to 19. After the server delay it sends, on the
feed that carried the request, every frame of ``answers.txt`` of that channel
whose range overlaps the request. A frame in ``answers.txt`` that does not end
in a valid FCS gets one. Requests are logged in ``out/requests.txt`` as
``time_ns feed ch seq count frames``.

What it checks and measures
---------------------------

Every transmitter monitor samples TXD and TX_CTL at both TXC edges, so the
90-degree TXC of the engine is assumed.

===================================  ========================================
Check                                Fails when
===================================  ========================================
preamble and delimiter               not exactly seven 0x55 and one 0xD5
FCS                                  the residue is wrong
frame length                         shorter than 64 bytes with FCS
inter-frame gap                      fewer than 12 idle bytes
TX_ER                                asserted in or between frames
data against TXC                     setup or hold below 1 ns
bridge data bus                      engine drives while OE# is low
bridge reset                         a byte moves while ``rst_bridge`` is high
bridge read without OE#              a byte is taken while OE# is high
bridge protocol                      a byte starts no message, or an answer
                                     comes out of order or unasked
ID after reset                       not 0x4D444631
first rx cycle after reset           ``rx_dv`` low in that cycle
case files                           a file is missing or a line is not
                                     parsed
===================================  ========================================

Every frame that passes the checks is written without preamble and FCS to
``out/port_P.txt`` with the time of TX_CTL rising. ``out/trace.txt`` holds
every cycle with ``trace_valid`` high on the tracker instance ``track``, and
``out/stats.txt`` every statistics entry.

For ``out/timing.txt`` each subscriber frame is matched by its UDP payload to
the earliest good copy that reached a feed pin (a frame without RX_ER and
with a good FCS). A record ``L packet port start_ns arrival_ns feed
latency_ns idle`` is written for the first copy of a packet on each port.
A port counts as idle when its previous frame ended at least 96 ns before
the arrival and it started no other frame since. A record ``S packet ports
skew_ns`` gives the spread of the start times over the idle ports. Note that
the earliest copy need not be the one that the tracker forwarded, so
latencies in this file can be longer than the real ones. The checker
computes the judged latency (800 ns at most) and start skew (16 ns at most)
itself, from the logged end time of the copy that the trace names and from
the port records.

Running it
----------

========================  ===================================================
Command                   Result
========================  ===================================================
``make tb``               builds the simulator under ``build/tb/tb_top``
``make sim CASE=name``    generates, simulates and checks one case
``make test-top``         runs the self-test and the CI cases (``TOP_CASES``)
``make tb-selftest``      runs the self-test alone
``make xcheck``           runs the four-state check in Icarus
``make coverage``         merges the line coverage of the last runs
========================  ===================================================

``tb/run_case.py NAME...`` runs ``python3 -m model.gen NAME``, the simulator
and ``python3 -m model.check NAME`` for each case, two at a time by default
(``--jobs`` or ``TB_JOBS``), and ends with ``N passed, M failed``. A case that
cannot be generated, built, simulated or checked counts as failed. The build
is cached by the content of every source and of the Verilator command, and a
case writes ``build/cases/NAME/sim.log``, ``check.log`` and ``coverage.dat``
beside its ``out/``.

The simulator takes these plus arguments. ``run_case.py`` passes
``server_delay_ns`` from ``case.json`` and the others from the ``testbench``
object of the scenario.

========================  =======  ==========================================
Argument                  Default  Meaning
========================  =======  ==========================================
``+case_dir=DIR``         ``.``    directory of the case files
``+timeout_us=N``         2000     simulated time limit
``+server_delay_ns=N``    2000     delay from a request to its first answer
``+pps_us=N``             100      PPS period
``+ft_window=N``          32       outstanding register commands
``+ft_no_stalls``         off      keep TXE# low
``+seed=N``               0        TXE# stall pattern
========================  =======  ==========================================

The build fails with a clear message while the tracker has no
``trace_valid``, ``trace_ev`` and ``trace_tick`` wires.

Self-test
~~~~~~~~~

``tb/top/selftest.py`` builds ``loopback_tb``, in which feed A loops into the
monitor of port 0 and feed B into the monitor of the feed A transmitter, and
a small behavioural bridge answers the host. Case ``loop_good`` sends frames
with offset clocks, a request with two overlapping answers, host frames, a
link drop, a clock stop and a bridge reset, and compares every output file
with its expected content. Case ``loop_bad`` feeds a bad FCS, RX_ER, bad lines in
``setup.txt``, ``feed_a.txt`` and ``actions.txt``, a 150 ppm offset and no
``answers.txt``, and passes only when the testbench fails with each of those
errors.

Four-state check
~~~~~~~~~~~~~~~~

``tb/top/xcheck.v`` runs ``mdf_top`` in Icarus (``-g2012``) with idle feeds
and an idle bridge. After all five domain resets are released it samples the
93 outputs and the pulled-up MDIO and bridge data lines every nanosecond for
20 us. Any X, or Z on an output, fails the check. ``make xcheck
XCHECK_ARGS=+plant_x`` forces one TX_CTL to X and must fail.

Coverage
~~~~~~~~

The simulator is built with ``--coverage-line``. ``make coverage`` merges the
``coverage.dat`` of every case run with the current build and reports the
covered lines of each file under ``rtl/``. The target fails below the 90%
that a release needs.

What it does not cover
----------------------

* No pin or board delay is modelled, so interface timing is covered only by
  the timing budgets.
* The 90-degree TXC is checked against a 1 ns setup and hold only.
* MDIO has no PHY model. MDC is not checked.
* A tx reset is applied, but no transfer is forced into the first ``tx``
  cycle after it, because the transmitters only start frames that the core
  queued.
* A read of the ID register after a core reset checks the register bus, not
  the other units.
* PPS is a fixed pulse train. The PPS_TICK registers are not read unless a
  case reads them.
