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

A transmit or core reset during traffic is written to ``out/resets.txt``
with the first register access after it. A port frame that is cut, has a bad
FCS or ends with TX_ER while it overlaps such a reset (within 100 ns) goes to
``out/cut_P.txt`` instead of failing, and the checker accepts it only as the
start of a frame that the reset may lose. After a core reset the host reads
the registers of ``probes.txt`` back to back until eight reads after the
release, and each answer must be zero or the register's reset value.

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
``STALL ns``                none, the host holds TXE# high for ``ns``, so the
                            engine can send it nothing and the host receive
                            FIFO fills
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
after the release. The answer must be 0x4D444631. The host also reports the
bridge cycle after the release in which the engine takes its first byte
(cycle 3 in r6_bridge_reset and h1_host_worst, because the engine drives OE#
before RD#). The specification sets no bound on it, so it is not judged.

When a receive domain is reset during traffic, the feed source takes its
next frame as soon as it is idle and holds it in its preamble (RX_DV high,
0x55) until the reset request ends. The receive cells delay RX_DV by three
cycles and ``reset_sync`` releases the domain on the third edge, so the frame
then reaches the MAC in its first cycle out of reset, and the source checks
that ``rx_dv`` is high in that cycle. A source that is still busy with a frame
at the release fails the run, because the case no longer tests that cycle.
The reset is written to ``out/resets.txt`` as ``rx_a`` or ``rx_b`` with the
request and the release of the domain. The checker requires every frame that
ended in the 5 us before the reset to be decided, and the frame in progress
when it began, the frame of the first cycle after it and every frame until
the feed rejoins to be lost, because the feed stays down until then.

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

Checks that a scenario asks for
-------------------------------

Beyond the comparison with the model, ``model/check.py`` makes the checks
below when the scenario has the key, so that a case keeps the load it was
written for and states what the specification requires of it.

=====================  ======================================================
Key                    Check
=====================  ======================================================
``expect``             least counts in the model run, summed over the
                       epochs between core resets
``zero``               statistics entries that must read zero in the run
``exact``              statistics entries whose event count, and amount where
                       a second figure is given, the run must reach exactly
``run_at_least``       least counts in the run, such as the host frames that
                       a full host FIFO drops
``spacing``            least number of trace events that follow an event of
                       the same channel within ``ticks`` core cycles, listed
                       by the kinds of the pair
``zero_registers``     registers read at ``at_ns`` that must read zero, such
                       as PORT_UNDERRUNS
``latency_max``        ports whose PORT_LAT_MAX, read with ``read`` events,
                       must be no less than the largest latency at the pins
                       of a frame started since the ``write`` before the
                       read, less 24 ns, so a figure that is too large to
                       show may read as any larger value
``expect_reads``       CH_EXPECT_LO and CH_EXPECT_HI reads in three orders:
                       every LO value is one that ``E`` held while the read
                       was under way, and every HI read returns the half of
                       that value latched by the last LO read of the channel
``hold_back``          from ``from_ns`` on the gap unit may hold the tracker
                       back: a channel frame that ends later and never
                       reaches the tracker must be counted in its feed's
                       buffer overflow counter, exactly one event each, and
                       live frames that end later are not judged on latency,
                       but the longest of their latencies must reach
                       ``least_wait_ns``
``deferred_requests``  channels whose requests are judged by their numbers
                       alone: every request lies inside a range of the
                       channel opened before it, and every first request
                       lies inside a request sent no earlier than itself,
                       unless its numbers later left every range of the
                       channel by a fill or a window closure, because the
                       scan sends a deferred request only for a range that
                       is still open
``frame_balance``      statistics entries whose event counts add up to the
                       channel frames of both feed files
``delivered``          ports that must carry every packet of a channel once,
                       in sequence order
``request_wait``       first requests of the named channels, judged from the
                       pins alone instead of against the model's request
                       times: every number that a frame opens above ``R`` is
                       requested after the open, no request asks for a number
                       not yet opened, the primary feed transmitter is never
                       idle for longer than the limit of the checker while an
                       open waits, and at least ``least_overtaken`` opens are
                       requested after a later open, as a deferred one is
``reset_counts``       feed counter 0 of ``feed`` across its receive resets:
                       every frame that ended more than ``before_ns`` before
                       a RESET command or began more than ``after_ns`` after
                       the rejoin is counted, and a frame between the two
                       may be counted or not
=====================  ======================================================

A few checks follow from the actions alone. A heartbeat at ``E`` from the
other feed that is decided within 5 us of a change of the primary feed's
state is optional on the ports, as "Feed state near a change" in the
interface specification allows. Requests and host frames lost to a
transmit reset may be missing, a frame cut on a feed transmitter must be the
start of a request or host frame, and a lost first request must be sent again
unless its range was closed or CH_RETRY is zero. Every host-bound frame must
be counted as received or dropped, less at most a full host receive FIFO for
each bridge reset.

Cases from the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below each test one rule of the specification at the top level.
Those marked as a listed miss fail today and are listed in
``tests/known_misses.txt`` with the reason.

=====================  ======================================================
Case                   What it tests
=====================  ======================================================
r9_rx_a_reset,         a receive reset of one feed alone in mid-traffic, with
r9_rx_b_reset          a frame in the first receive cycle after it
r4_tx_reset_requests   a transmit reset with a request on the wire of feed
                       transmitter A
r4_core_reset_held     a core reset with two gaps open, frames held and
                       requests going out
c1_expect_reads        CH_EXPECT_LO and CH_EXPECT_HI of two channels read
                       while ``E`` crosses a multiple of 2^32
f1_forwarding          A and B copies of four channels at line rate, the
                       feeds 80 ppm apart, with holds, release chains and
                       answers, and the latency limit on idle ports
g1_gap_ranges          48 held packets behind 49 gaps of one channel, with a
                       silent server
g2_closure_storm       32 windows that close within a few core cycles, each
                       with one range, so that the gap unit takes 64
                       operations at once
g3_fill_stream         fills from both feeds at line rate on a channel with
                       45 ranges, while three other channels open and close
                       twelve gaps
g4_hold_back_counts    heartbeats at line rate that each open a range of a
                       channel with 49 ranges, until the gap unit holds the
                       tracker back, with every frame counted and another
                       channel's packets delivered
g5_deferred_requests   400 opens of one channel at twice the request rate,
                       so that the later opens are deferred, followed by fills
                       at line rate that walk the 41 ranges of another
                       channel
w1_zero_limits         five one-message gaps on each of three channels with
                       CH_TIME_LIMIT, CH_COUNT_LIMIT or both at 0, each
                       counted as exactly one loss and one closure
h1_host_worst          host frames at line rate, a host FIFO that overflows
                       and a bridge reset while it is full
c2_copy_bus            all twelve ports at line rate with 1,505-byte frames in
                       groups of their own, host frames and a released burst
s7_held_latency        PORT_LAT_MAX and latency counter 12 for frames released
                       after holds of 600 us and of 2^16 ticks plus about
                       100 ns
s8_burst_stats         three bursts of 47 held frames released at once to all
                       twelve ports, with no statistics event lost and the
                       frame and released frame counters of every port equal
                       to the frames at its pins
g6_buffer_full_storm   the storm of g4_hold_back_counts run on until both
                       feed buffers overflow, with packets of channel 5 in
                       97-byte frames, each of which every port must send
                       with only its own fields changed
r9_rx_a_reset_backlog  a receive reset of feed A while the tracker is held
                       back and dozens of frames of A wait in its descriptor
                       FIFO, after which every committed frame is decided
                       and counted
=====================  ======================================================

In c2_copy_bus all twelve ports transmit at once for 164 us of the run, and
each port sends up to 24 frames back to back.

The gap cases require global counter 5 to stay at zero. A first request is
judged against the bound of the checker, 4 us after the tracker decided the
gap plus the wire time of the frames queued ahead of it on its transmitter.
"Gap ranges and requests" in the engine specification requests a new range
at once. An open waits for at most the operation in progress and then takes
its own turn, and each takes at most 67 cycles with the 49 ranges of the
bound, so the 4 us leave room for the frame build and the transmitter. A
retry is accepted only for a range that was open in the 4,096 cycles before
it, so g2_closure_storm keeps CH_RETRY at 2,500 for 120 us after the closure
before it sets it to 0 to end the run.

The case files of g4_hold_back_counts, g5_deferred_requests,
g6_buffer_full_storm and r9_rx_a_reset_backlog are generated by the scripts
of the same name in ``tests/gen``, whose first lines give the command that
writes them.

g6_buffer_full_storm needs a frame whose last word holds one byte, written
one cycle after its last full word, to arrive when that full word takes the
last free word of a full feed buffer. ITCH message lengths rule out the
65-byte frame of one message, so channel 5 sends two messages (S and D) in a
97-byte frame (16 x 6 + 1). When such a frame finds the buffer full is set by
the clock phases, so the case runs 290 groups, which reach it with B 352 ns
behind A. With B 480 ns behind A the limit is not reached, so the case
guards it only at its own phases. The feed port cases ``buffer_full_tail_word`` and
``buffer_full_length_limit`` set up the same limit word by word.

In g4_hold_back_counts the gap unit's operation queue fills on purpose, so a
first request of channel 0 can leave long after the tracker decided its gap.
The case therefore judges those requests by their numbers, and the time
bound above applies to every other channel. By the walk times of "Gap ranges
and requests" in the engine specification, the tracker is held back for at
most the last 162 us of the storm, in which each feed buffer gains at most 58
frames (about 240 of its 512 words). A port that keeps its frames in the feed
buffer while the tracker is held back therefore loses none there.

The model sends every first request at its open, so it cannot place a
deferred one. g5_deferred_requests therefore judges the requests of channel 1
with the ``request_wait`` key. The request queue cannot be seen at the pins,
but a transmitter that stays idle for longer than one request slot has an
empty queue. While an open waits, transmitter A may therefore stay idle for
no longer than the figure of "Gap ranges and requests" for a deferred first
request and one request slot, 12,826 ns with the clock offsets
(``IDLE_LIMIT_NS`` in ``model/check.py``).

A comparison with the model alone cannot see a loss counted twice, because
the model and the tracker follow the same rules. w1_zero_limits therefore
states its figures with the ``exact`` key.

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
* A receive reset places a frame in the first receive cycle after the
  domain reset, while the feed is still down. No frame is placed in the first
  cycle after the feed rejoins, because the testbench cannot see that moment
  at the pins.
* A read of the ID register after a core reset checks the register bus, not
  the other units.
* PPS is a fixed pulse train. The PPS_TICK registers are not read unless a
  case reads them.

Unit testbenches
----------------

Each unit has its own self-checking testbench in ``tb/unit/<unit>``, written
from "Interface", "Internal formats", "Engine specification", "Clock and reset
plan" and "Sequence tracker rules" rather than from the RTL. The testbenches
are SystemVerilog for Icarus Verilog (``iverilog -g2012``). Each one drives
the unit's ports, keeps its own model of what the documents say must come
out, and compares every output with it. You run all of them with::

    make test-units

which calls ``tb/unit/run.py``. The script builds every testbench into
``build/unit/<unit>``, runs four at a time, prints one line per unit as it
finishes and ends with ``N passed, M failed``, counting cases. It exits
nonzero on any failed case, and it counts a build error, a missing file, a
time-out, a simulation that ends without its ``DONE`` line or any output line
it cannot parse as a failure. You can name units to run only those
(``python3 tb/unit/run.py gap_unit stats``). The whole run takes about one
minute on four cores, most of it in the feed port testbench.

Every testbench reports through ``tb/unit/lib/unit_check.svh``. A case
prints ``CASE name PASS n checks`` or ``CASE name FAIL m of n checks``, and
the first eight failed checks of a case are printed as ``ERROR`` lines with
the simulation time. A check that fails outside any case counts as a failed
case of its own, and a case in which no check ran fails. The classifier, gap
unit, global register and subscriber port testbenches drive the register bus
through ``tb/unit/lib/register_bus.svh``.

Checking the checks
~~~~~~~~~~~~~~~~~~~

``python3 tb/unit/run.py --self-test`` runs every case a second time with
``+skew=<case>``, which inverts every check of that one case. It passes only
if each check of the case changes its verdict and no other case changes, so
every check is seen to fail at least once. The self-test takes about ten
minutes on two cores. In its last run every case of every unit passed it.
The slot pool did not build at the time, so its self-test ran against a
copy in ``build/`` with one declaration moved ahead of its use.

What each testbench covers
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ============================================================
Unit            Cases
==============  ============================================================
async_fifo      fill and drain with equal, fast-writer, fast-reader and
                drifting clocks. A reset of either side alone in
                mid-traffic, 40, 3 and 1 cycles long, with an access forced
                into the first cycle after it. Both sides reset together, a
                second reset swept across the first one's handshake, and 80
                resets of random side, length and clock ratio. Every word
                is tagged with its epoch and number, so a stale, duplicated
                or lost word is caught, and ``w_free`` is checked against
                the words really free. The flag latencies and the release
                time are checked against the rules in the clock and reset
                plan, and synchronizer input bits arrive one edge late at
                random. The block RAM build runs beside the LUT RAM build on
                the same traffic and late bits, and every output of the two
                must match at every edge. No word of the block RAM build may
                be taken before the fourth read edge after its write.
sync_fifo       random traffic at three balances, full and empty, reset with
                words held and an access in the first cycle after it, and
                every pattern of three push and pop cycles from fills of 0
                to 3 words and from full. The block RAM build runs beside
                the LUT RAM build on the same traffic, its flags must match
                at every edge, and its head word is checked whenever it is
                not empty.
gap_unit        the registers it answers, the request frame byte by byte
                with both checksums computed from scratch, a computed zero
                UDP checksum, retry timing, fills that cut the front, back
                and middle, close, the 65,535-message split and the limit of
                16 requests, feed choice for each primary feed and
                ``feed_up``, both feeds down, a request ahead of a waiting
                host frame and behind a started one, one channel with 48
                held packets behind 49 gaps closed in turn with a silent
                server, merged and split ranges, a full bank of 64 entries,
                a burst of 40 opens all requested, 60 continuing fills
                44 cycles apart on a channel of 40 ranges with opens of
                three other channels among them (each requested within
                300 cycles, fewer walks than operations), 600 operations
                at one a cycle taken on ``gap_room`` as the tracker sees it
                (queue filled to 490 or more, no push into a full queue),
                CH_RETRY written at the edge where an
                open or the retry scan reads it (timed from the unit's
                state), and a core reset followed by an open in the first
                cycle.
slot_pool       lowest offers on both ports, takes in consecutive cycles,
                exhaustion and frees, 20,000 cycles of random takes and
                frees with a model of the allocated slots, a reset in
                mid-traffic, and the cycle without an offer after a take
                that leaves no spare, with a take in it that must be ignored.
                The last slot withdrawn from port 1 while port 1 takes in
                the same cycle, in the next one or not at all, and 20,000
                cycles with slots scarce. Every edge checks that port 0
                offers a slot whenever one has been free for 3 cycles,
                except in the cycle after its own take.
stats           one event per source, seven sources on one entry at once,
                one entry every cycle, two entries interleaved, the 32-bit
                wrap of an amount, ignored writes, reads that meet updates
                of their own entry, an overload with the lost-event counter,
                and a reset in mid-traffic.
sub_port        registers, rewrite of MAC and IPv4 addresses with both
                checksums computed from scratch over ten length classes, a
                zero UDP checksum kept, a computed zero sent as 0xFFFF, the
                start rule, a full egress FIFO, inter-frame gap, ``idle``,
                an underrun with TX_ER and PORT_UNDERRUNS, the feed
                transmitter without rewrite and with padding, a transmit
                reset and a core reset in mid-frame.
classifier      registers and their reset values, keys, first match,
                answer keys, field extraction with MoldUDP64 and two other
                layouts, End of Session, the host path, back-pressure on
                both outputs, A and B copies in one cycle, keys written at
                the edge where the key ring reads them (timed from the
                phase), a reset with a descriptor in the first cycle after
                it, and a core reset after which a channel enabled again
                without a new key matches neither its old key nor its old
                answer port, with CH_DST_IP read in the first cycle after
                the reset.
feed_port       bring-up, good frames read back from the feed buffer, every
                step of the kind table, buffer overflow, descriptor
                back-pressure, receive clock loss, in-band link down, a
                receive reset in mid-frame and a core reset, frames of
                16n to 16n + 2 bytes and of 1,505 to 1,522 bytes against
                a full buffer with n, n + 1 or n + 2 words free, a receive
                reset and an in-band link loss while descriptors wait
                behind ``desc_ready`` or ``st_ready``, and backlogs past the
                512 entries of the descriptor FIFO across a link loss and a
                receive reset.
replicator      registers, fan-out with the UDP port rewrite, a disabled
                port, dropped dispatches, a lagging port with hold slots and
                lag drops, released frames with the 96-word reserve and a
                live frame behind them, host copies online and offline, a
                core reset followed by a dispatch in the first cycle,
                CH_OUT_PORTS written at the edge where the copy bus reads a
                frame's ports (timed from stage C), and runs of tracker
                hold requests one to three cycles apart.
global_regs     every global register, SESSION_FLAGS, ``tick`` and
                ``tick_gray``, PPS capture, MDIO write and read against a
                PHY model, a command while busy, and a core reset.
host_bridge     WRITE and READ in order, an unanswered read, stray bytes,
                SEND with good and bad feed bytes and lengths, RECEIVE,
                an answer ahead of a RECEIVE that has not begun and
                behind one that has, a RECEIVE between READs spaced
                closer than its length scan, READs of ID among waiting
                1,000-byte frames with the host reading at full speed and
                1 us in every 5 us, a core reset while answers hold a
                frame scan aside, host back-pressure,
                RESET, commands while the core is in reset, and a bridge
                reset in mid-message.
==============  ============================================================

Readings of the documents
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the documents leave a point open, the testbenches take the reading
below. If a reading is wrong, change the testbench and this list together.

* The FIFO read data is valid while the FIFO is not empty, and a read enable
  takes the word shown (first-word fall-through).
* A registered output may still show its value from the cycle before on the
  first edge of a reset, because every register is reset synchronously. The
  checks that nothing leaves a unit in reset start on the second edge.
* A retry is due CH_RETRY cycles after the first word of the previous request
  of the range, less 4 cycles for the pipeline, and must leave within 4,096
  cycles after that. A new range must be requested within 64 cycles.
* A port that has ended a frame with TX_ER is not required to report idle
  while the rest of that frame is still being written.
* Feed buffer bytes past the end of a frame in its last word are not
  compared. Tags and buffer addresses start again from zero after the feed
  has been down.
* Bit 7 (feed) of the first word's meta field is not checked for channel
  frames.
* A frame of kind 0 or 1 that fits in the space left is stored, so only a
  frame that runs out of space becomes kind 5.
* A descriptor's ``arr`` lies between 8 ticks before and 4 ticks after the
  tick at which the last FCS byte was driven.
* Channel keys and port settings take effect within 100 core cycles of their
  register write, and statistics events are counted within 30 cycles when
  nothing else is queued.
* ``idle`` falls within 8 core cycles of the first word written and rises
  within 8 core cycles after the 12-byte inter-frame gap.

Results
~~~~~~~

At commit 5469b23 every unit testbench passes: 87 cases passed and 0 failed.
Their first run, on the RTL as it was then, failed 17 cases, and each of those
faults was fixed in the RTL or, where the unit was right and the document
wrong, in the document and then the test: the asynchronous FIFO's reset
handshake, three faults of the gap unit's request builder and job queue, the
slot pool's offers, the statistics unit's drop count under four-state
simulation, the replicator's slot leak and feed bit, the feed port's kind
table and the classifier's four-cycle slot.

Pipeline and hold slot hazard cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second set of cases is written from "Sequence tracker rules" and "Engine
specification" alone, for the cycles in which two events meet on one channel
or one hold slot. ``tb/tracker/tb_tracker_review.sv`` is a tracker testbench
of its own with the slot and replicator model of the development testbench,
and ``make test-tracker`` runs it after that testbench and judges its log with
``tb/tracker/check_cases.py``. The replicator cases are in
``tb/unit/replicator/hold_race_cases.svh``, which the replicator testbench
includes after its own cases. A spacing d is counted in cycles between the
takes of two events of one channel at stage A, so d = 1 is consecutive cycles.

=======================================  ==================================================
Case                                     Passes when
=======================================  ==================================================
ab_copies_forwarded_once_d1 to d6        the A and B copies of the packet at ``E`` are
                                         forwarded once
ab_copies_held_once_d1 to d6             the copies of a packet above ``E`` are held once,
                                         so a CH_COUNT_LIMIT of 1 is not passed
live_packet_around_release               a live packet at ``E``, taken 1 to 15 cycles behind
                                         the forward that starts a release, leaves within
                                         20 cycles of being taken
hold_beside_free_of_passed_record        a packet held while the free of a record that ``E``
                                         has passed waits keeps its record and its range,
                                         and the fill releases it
expiry_beside_answer                     with the answer around the expiry, a loss is counted
                                         exactly when the window closed
internal_event_2_and_4_behind_packet     the sweeps above took a probe and an expiry 2 and 4
                                         cycles behind a packet of their channel
session_change_d1 to d6                  packets of another session beside in-sequence ones
                                         are dropped and counted
expiry_burst_32_channels                 32 windows expiring on consecutive cycles under a
                                         stream of descriptors: every window closes, the
                                         internal queue stays below 16 and no descriptor
                                         waits more than 31 cycles
expiry_burst_32_channels_one_cycle       the same with every deadline in one cycle
expiry_burst_16_channels_3_held          the same with 16 channels of three held packets
far_packet_beside_record                 S = 5 + 2^34 beside a record at 5 is a hold
                                         overflow that opens the gap to S + 1
record_rank_below_d1 to d4               records 10, 15 and 40, then packets 20 and 30:
                                         all five are released in order
no_expiry_after_fill_10, 50, 90          no expiry follows a fill that closed the window, and
                                         ``E`` never decreases
no_expiry_after_announced_fill           the same after a heartbeat announced the gap
release_before_hold_copy                 a 95-word frame released 0 to 15 cycles after its
                                         hold, behind another 95-word hold, reaches both
                                         ports byte for byte
lagging_start_meets_hold_copy            a 1514-byte frame dispatched 0 to 5 cycles after a
                                         short one to port 2 reaches idle port 1 directly
                                         and lagging port 2 from its slot, byte for byte
two_lagging_ports_share_slot             the same while port 1 still drains its last frame,
                                         so both ports lag on one slot
=======================================  ==================================================

The limit of 31 cycles is the 255 ns that the latency budget leaves for pad
and clock insertion delays. It is a necessary bound only, because those
delays take part of it.

A failing case that ``tests/known_misses.txt`` names as ``tracker/<case>`` or
``replicator/<case>`` is printed with its reason and does not fail the run.
An unlisted failure, or a listed case that passes, fails it. The unit runner
follows the same rule for every unit.

At commit e78ede3, 33 of the 34 tracker cases pass and 13 of the 14
replicator cases pass, and the two others are listed misses. The longest
descriptor wait was 21 cycles (168 ns) in the 32-channel bursts, with at most
12 events queued, and 8 cycles with 11 queued in the 16-channel burst. The
tracker holds an internal event back while either of the two events before it
carries its channel, so no spacing of 2 is reached. A copy of the tracker in
``build/`` with the one-cycle hold-back of "Event order" failed the live
packet, free, expiry and burst cases. Copies with row 8 matched on the low
34 bits alone, or with the deadline compare and the expiry taken on a closed
window, failed the far packet and the fill cases. No such copy was made for
the record rank cases.

What they do not cover
~~~~~~~~~~~~~~~~~~~~~~

* Apart from the hazard cases above, the tracker has no unit testbench
  written apart from its RTL. Its
  development testbench (``tb/tracker``, 150 cases in Icarus), written
  together with the RTL, runs in CI as ``make test-tracker``, and the
  top-level cases and the Murphi pipeline model cover its rules.
* ``tick`` is not run to the 32-bit carry, so TICK_HI and PPS_TICK_HI are
  only seen at zero.
* The replicator testbench checks the reserve of released frames on one
  port only, and never fills the host receive FIFO.
* The slot pool testbench checks the lowest slot only at the start and after
  frees of a full pool.
* Latency through each unit is not checked against the latency budget.

Netlist smoke test
------------------

The smoke test runs one top-level case on the gate-level netlist of the whole
engine in place of the RTL, with the same testbench and the same checker.
``flow/gatesim.sh`` copies ``rtl`` to ``build/gate/rtl``, so that the
netlist belongs to one snapshot, synthesizes ``mdf_top`` from the copy with
the ``read_verilog`` and ``synth_ecp5 -nowidelut`` commands of ``make
synth``, writes the result with
``write_verilog -noattr`` to ``build/gate/mdf_top_netlist.v``, builds
``tb_top`` around it in Verilator (``--timing``) and runs the case. You start
it with::

    make gatesim                     # basic_ab
    make gatesim GATE_CASE=name

Each step prints a ``gatesim:`` line with the elapsed time, the testbench and
checker lines follow with their own prefixes, and the last line is
``gatesim: PASS`` or ``gatesim: FAIL`` with the reasons. The exit status is
nonzero on a failure. Every product is written under ``build/gate``, and the
case is generated into ``build/gate/cases`` so that it never overwrites a
run of the RTL testbench.

=======================  ====================================================
Setting                  Effect
=======================  ====================================================
``GATE_CASE``            case of ``tests/cases`` to run (``basic_ab``)
``GATE_JOBS``            compile jobs of the Verilator build (2)
``GATE_OPT``             C++ optimization of the netlist code (``-O1``)
``GATE_SIM_LIMIT``       wall-clock limit of the simulation in s (5400)
``GATE_NETLIST``         run this netlist of an earlier run, no synthesis
=======================  ====================================================

Names inside the netlist
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens the design, so the nets that the testbench reaches inside
``mdf_top`` would be renamed or removed. The flow sets ``keep`` on
``rst_async``, ``rst_core``, ``rst_rx_a``, ``rst_rx_b``, ``rst_bridge``,
``rx_dv_a``, ``rx_dv_b``, ``ft_data_oe``, ``clk_core`` and the tracker's
``trace_valid``, ``trace_ev`` and ``trace_tick`` before synthesis, and after
synthesis ``expose`` makes them output ports of the netlist. The netlist top
is renamed ``mdf_top_netlist``. The wrapper ``tb/gate/mdf_top_gate.v`` is a
module ``mdf_top`` with the RTL port list. It instantiates the netlist, gives
the extra ports their RTL names, and carries the trace on an instance
``track`` of an empty module, so ``tb_top`` compiles unchanged.

Note that nothing in the design reads the trace wires. ``make synth``
removes their logic, while the smoke test netlist keeps it, so the two
netlists differ by that logic. On the RTL snapshot of the last run the
smoke test netlist had 139 LUT4 and 3 TRELLIS_FF more than the ``make
synth`` commands gave for the same files (37,064 LUT4 and 47,025
TRELLIS_FF), with the same CCU2C, TRELLIS_DPR16X4 and DP16KD counts.

When the tracker has no trace wires, the flow says so, builds the netlist
without them and runs the case with the trace tied off in the wrapper
(``GATE_NO_TRACE``), so that every other step is still exercised. Such a run
always ends in ``gatesim: FAIL``.

Cell models
~~~~~~~~~~~

The yosys models are read in place from the yosys data directory
(``yosys-config --datdir``) and never copied.

==================================  =========================================
Cell                                Model
==================================  =========================================
LUT4, TRELLIS_FF, CCU2C,            ``ecp5/cells_sim.v`` of yosys
TRELLIS_DPR16X4, PFUMX, L6MUX21
``$_TBUF_`` (MDIO)                  ``simcells.v`` of yosys
DP16KD                              ``tb/gate/dp16kd.v``
IDDRX1F, ODDRX1F, EHXPLLL, DCCA     ``sim/ecp5_prims.v``
DELAYG, BB, TRELLIS_IO (bridge      ``sim/ecp5_io.v``
data)
==================================  =========================================

The installed ``cells_sim.v`` declares DP16KD as a black box without
behaviour, and ``cells_bb.v`` does the same for IDDRX1F, ODDRX1F, DCCA,
DELAYG and EHXPLLL. The yosys TRELLIS_IO model tests its tristate input
against Z, which Verilator cannot build at a top-level pin. The project
models are therefore read first, because Verilator keeps the first
definition of a module and warns about the later one (MODDUP). The flow
fails unless exactly these seven cells are replaced. Synthesis turns every
BB into a TRELLIS_IO, so the BB model serves the RTL simulations only.
``NO_INCLUDES`` is defined so that ``cells_sim.v`` reads its flip-flop and
I/O wrappers once. Synthesis fails if the netlist holds any cell type outside
the table, because such a cell would simulate as an empty black box.

The DP16KD model covers what ``synth_ecp5`` instantiates and the output
register that the egress FIFO instantiates itself: ports of 9, 18 and 36
bits, byte enables, the three write modes, the synchronous and the
asynchronous read reset, the chip selects, inverted clocks, ``INITVAL`` and
``REGMODE`` ``OUTREG``. The 36-bit mode keeps the even and odd 18-bit words
of the yosys ``INIT`` layout. Ports of 1, 2 and 4 bits stop the simulation
with an error. A write during a synchronous read reset is reported as
``DP16KD: ERROR`` and fails the run, because the model does not decide
whether the write takes place. ``tb/gate/dp16kd_tb.v`` checks the 36-bit
mode with and without the output register and the 18-bit mode against a
reference array in Icarus or Verilator. It does not cover
the 9-bit ports or the asynchronous reset, which only the netlist run
exercises::

    mkdir -p build/gate/dp16kd
    iverilog -g2012 -o build/gate/dp16kd/tb.vvp tb/gate/dp16kd.v tb/gate/dp16kd_tb.v
    vvp -n build/gate/dp16kd/tb.vvp            # dp16kd_tb: PASS 5586 checks
    vvp -n build/gate/dp16kd/tb.vvp +plant     # must end in dp16kd_tb: FAIL

Results
~~~~~~~

The table gives the last run, on a snapshot of the RTL that already had
the tracker trace wires. Times are wall-clock, with one compile job.

==============================  ==========  =================================
Step                            Time        Result
==============================  ==========  =================================
synthesis and netlist           333 s       37,203 LUT4, 6,131 CCU2C,
                                            47,028 TRELLIS_FF, 1,258
                                            TRELLIS_DPR16X4, 136 DP16KD
Verilator build at ``-O1``      1,011 s
simulation of ``basic_ab``      173 s       ``tb_top: PASS``, 298 frames
(1,366 us simulated)                        out, 223 trace events
model check                     4 s         632 passed, 0 failed
==============================  ==========  =================================

Every output file of that run (port frames with their start times, trace,
statistics, requests and timing records) was byte for byte the same as
that of an RTL simulation of the same snapshot, built with the ``tb_top``
options less coverage. That comparison was made by hand and is not part of
the flow.

The earlier netlist gave these figures with other build options.

=========================  ==============  ==================================
Build                      Build time      Simulation of ``basic_ab``
=========================  ==============  ==================================
``-Os`` (Verilator         1,447 s         stopped at once by the DP16KD
default), 2 jobs                           model (asynchronous read reset,
                                           since added)
``-O1``, 1 job             1,113 s         219 s
``-O0``, 1 job             707 s           about 540 s
=========================  ==============  ==================================

On that netlist the testbench passed and the checker passed 630 checks and
failed 2. Every request left feed transmitter A with a UDP checksum of
zero, so the checker counted three unexpected frames and three requests
never sent. The gap unit results above list the same symptom. The RTL
changed before the last run, which no longer shows it, and the RTL of
the earlier netlist was not kept, so that run was not compared with an RTL
simulation.

Checking the checks
~~~~~~~~~~~~~~~~~~~

Each check of the flow was seen to fail once on a bad input.

=============================  ==============================================
Check                          Bad input and outcome
=============================  ==============================================
trace wires                    a copy of the tree with ``trace_valid``
                               renamed in the tracker. The flow reported the
                               missing wires and went on to synthesis with
                               the trace tied off. That run was stopped
                               there, so the tied-off build and its final
                               ``FAIL`` have not been run.
unmodelled cell type           an 18 x 18 multiplier through ``synth_ecp5``
                               and the same selection. The assertion failed
                               and named the MULT18X18D cell.
replaced black boxes           the build log of a run without
                               ``NO_INCLUDES``, in which 39 modules were
                               defined twice. The list check rejected it.
DP16KD model                   ``+plant`` in ``dp16kd_tb.v``, which ended in
                               ``FAIL 1 of 4562 checks``.
simulation and checker         a run stopped at time zero by the DP16KD
                               model, and a run with two checker failures.
                               Both ended in ``gatesim: FAIL``.
=============================  ==============================================

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

* The netlist is simulated without delays. It is taken before placement and
  routing, so it shows that synthesis kept the function, not that timing
  closes.
* Verilator has two states, so an unknown value is not seen. The four-state
  check in Icarus covers the RTL only.
* The DP16KD model follows the mapping rules of yosys, not a model from the
  vendor, and the device's global set and reset (GSR) is not modelled.
  Every flip-flop starts at its ``REGSET`` value from the model.
* One case is run. The ``tb`` build options that write line coverage are left
  out, so the run adds nothing to ``make coverage``.
