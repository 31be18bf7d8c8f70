# Event-order simulator of the tracker inputs
import argparse
import heapq
import math
import os
import sys

from . import check, frames, gen, replay
from .case import Case, FeedFrame
from .arbiter import EXPIRE, PACKET, REARM, RELEASE, Event, Tracker
from .gaps import GapBanks
from .regs import (CH_BASE, CH_EXPECT_HI, CH_EXPECT_LO, CH_REARM, CH_TIME_LIMIT, PORT_BASE, PORT_LAT_MAX,
                   Registers)
from . import stats
from .stats import GROUP_CHANNEL, GROUP_FEED, GROUP_PORT, LATENCY_BINS, Counters

# Core cycles from the last byte on a feed to the tracker decision, taken
# from the latency budget of the architecture (capture, crossing, classify).
DECODE_TICKS = 20
REARM_TICKS = 4
# core cycles from a register write action to its effect, through the bridge
WRITE_TICKS = 64
# A run that has not settled this many core cycles after its last arrival
# and the longest wait that its ranges can add is taken to loop. Every gap
# can wait one whole time limit, and the engine holds at most 80 ranges ("Gap
# ranges" under "Sizes and margins" of the specification), so the bound adds
# 81 time limits to the last arrival.
LIMIT_TICKS = 2_000_000
RANGES_BOUND = 80


def ready_tick(end_ns):
    return math.ceil(end_ns / 8) + DECODE_TICKS


def simulate(case):
    """Tracker trace in arrival order, as an RTL with no back-pressure would make it."""
    timeline = replay.Timeline(case, 0)
    clock = replay.Clock()
    counters = Counters()
    gaps = GapBanks(lambda ch: timeline.registers_at(clock.tick).channel(ch).retry,
                    timeline.request_feed, counters)
    tracker = Tracker(lambda ch: timeline.registers_at(clock.tick).channel(ch),
                      timeline.feed_up, gaps, counters)

    # feed descriptors
    arrivals = []
    order = 0
    for feed, items in enumerate(case.feeds):
        for item in items:
            if item.ch is None or item.lost_to_reset:
                continue
            heapq.heappush(arrivals, (ready_tick(item.end_ns), feed, order, item, item.answer))
            order += 1

    # queue re-arm writes
    future = []
    staged = Registers()
    rearm_count = 0
    writes = [(0, reg, value) for reg, value in case.setup]
    writes += [(a.time_ns, a.args[0], a.args[1]) for a in sorted(case.actions, key=lambda a: a.time_ns)
               if a.name == "W"]
    for time_ns, reg, value in writes:
        staged.write(reg, value)
        offset = reg - CH_BASE
        if 0 <= offset < 32 * 32 and offset % 32 == CH_REARM and value & 1:
            ch = offset // 32
            rearm_count += 1
            when = math.ceil(time_ns / 8) + REARM_TICKS + rearm_count
            heapq.heappush(future, (when, order, Event(when, REARM, ch, seq=staged.staged_expect(ch))))
            order += 1

    # wake at threshold writes, since a lowered time limit moves the deadline
    limits = sorted(math.ceil(a.time_ns / 8) + WRITE_TICKS for a in case.actions
                    if a.name == "W" and 0 <= a.args[0] - CH_BASE < 32 * 32
                    and (a.args[0] - CH_BASE) % 32 == CH_TIME_LIMIT)

    # the settle bound of this run, from its last arrival and its largest time limit
    time_limits = [value for _, reg, value in writes
                   if 0 <= reg - CH_BASE < 32 * 32 and (reg - CH_BASE) % 32 == CH_TIME_LIMIT]
    last_arrival = max((a[0] for a in arrivals), default=0)
    settle_limit = LIMIT_TICKS + last_arrival + (RANGES_BOUND + 1) * max(time_limits, default=0)

    fifo = []
    queued_release = set()
    queued_expiry = {}
    posted = set()
    server_free = {0: 0, 1: 0}
    requests_seen = 0
    trace = []
    tick = 0

    while arrivals or future or fifo:
        if tick > settle_limit:
            raise RuntimeError("simulation did not settle")

        # post expiries that a threshold write moved
        while limits and limits[0] <= tick:
            limits.pop(0)
            clock.tick = tick
            for ch in range(32):
                deadline = tracker.deadline(ch)
                if deadline is not None and queued_expiry.get(ch) != deadline:
                    queued_expiry[ch] = deadline
                    heapq.heappush(future, (max(deadline, tick), order, Event(max(deadline, tick), EXPIRE, ch)))
                    order += 1

        # queue due internal events
        while future and future[0][0] <= tick:
            fifo.append(heapq.heappop(future)[2])

        # descriptors go ahead of internal events
        event = None
        if arrivals and arrivals[0][0] <= tick:
            _, feed, _, item, answer = heapq.heappop(arrivals)
            registers = timeline.registers_at(tick)
            fields = item.fields
            count = 0 if fields["eos"] else fields["cnt"]
            event = Event(tick, PACKET, item.ch, feed, answer, fields["seq"], count,
                          fields["eos"], fields["session"] == registers.session(item.ch),
                          len(item.body), item.body, item.end_ns)
        elif fifo:
            event = fifo.pop(0)
            event.tick = tick
            if event.kind == EXPIRE:
                # decide expiry on current state
                posted.discard(event.ch)
                clock.tick = tick
                action = tracker.expiry_action(event.ch, tick)
                if action is None:
                    continue
                if action[0] == "wait":
                    # decide again behind the release
                    fifo.append(Event(tick + 1, EXPIRE, event.ch))
                    posted.add(event.ch)
                    continue
                if action[0] == "free":
                    held = action[1]
                    event = Event(tick, RELEASE, event.ch, seq=held.seq, cnt=held.cnt,
                                  length=len(held.event.frame or b""))
                    fifo.append(Event(tick + 1, EXPIRE, event.ch))
                    posted.add(event.ch)
                else:
                    event.seq = None
            if event.kind == RELEASE:
                queued_release.discard((event.ch, event.seq))
        else:
            pending = [t for t in (arrivals[0][0] if arrivals else None,
                                   future[0][0] if future else None,
                                   limits[0] if limits else None) if t is not None]
            tick = max(tick + 1, min(pending))
            continue

        # decide
        clock.tick = tick
        tracker.event(event)
        if event.kind == EXPIRE:
            event.seq = tracker.channels[event.ch].expected
        trace.append(event)

        # queue due releases
        for held in tracker.due_internal(event.ch):
            key = (event.ch, held.seq)
            if key not in queued_release:
                queued_release.add(key)
                fifo.append(Event(tick + 1, RELEASE, event.ch, seq=held.seq, cnt=held.cnt,
                                  length=len(held.event.frame or b"")))

        # post expiries
        for ch in range(32):
            deadline = tracker.deadline(ch)
            if deadline is not None and queued_expiry.get(ch) != deadline:
                queued_expiry[ch] = deadline
                heapq.heappush(future, (deadline, order, Event(deadline, EXPIRE, ch)))
                order += 1
        state = tracker.channels[event.ch]
        if state.count_since == tick and event.ch not in posted:
            fifo.append(Event(tick + 1, EXPIRE, event.ch))
            posted.add(event.ch)

        # retransmission server
        gaps.run_until(tick)
        while requests_seen < len(gaps.requests):
            request = gaps.requests[requests_seen]
            requests_seen += 1
            if request.ch in case.silent:
                continue
            start = max(request.tick * 8 + case.server_delay, server_free[request.feed])
            for answer in sorted(case.answers, key=lambda a: a.seq):
                # send overlapping packets
                last = answer.seq + max(answer.cnt, 1)
                if answer.ch == request.ch and answer.seq < request.seq + request.count and last > request.seq:
                    item = answer_item(case, answer, request.feed, start)
                    start = item.end_ns + 12 * 8
                    heapq.heappush(arrivals, (ready_tick(item.end_ns), request.feed, order, item, True))
                    order += 1
            server_free[request.feed] = start
        tick += 1
    return trace


# The testbench sees a receive reset asserted about RX_ASSERT_NS after the
# RESET action and released RX_LENGTH_NS later.
RX_ASSERT_NS = 600
RX_LENGTH_NS = 2827


def receive_resets(case):
    """Receive resets as the testbench would record them. The frame after each
    is moved into the first cycle after it, and every frame from the reset to
    the rejoin is lost, as it is in the RTL."""
    timeline = replay.Timeline(case, 0)
    records = []
    for feed in (0, 1):
        for item in case.feeds[feed]:
            item.lost_to_reset = timeline.rx_reset_state(feed, item.end_ns) == "down"
        for start, _ in timeline.rx_resets[feed]:
            begin = start + RX_ASSERT_NS
            release = begin + RX_LENGTH_NS
            records.append((feed, begin, release))
            for item in case.feeds[feed]:
                if item.time_ns < begin < item.end_ns:
                    item.lost_to_reset = True
            later = [item for item in case.feeds[feed] if item.time_ns >= begin]
            if later:
                later[0].actual_start_ns = release - 100
                later[0].actual_end_ns = later[0].actual_start_ns + (8 + len(later[0].data)) * 8
                later[0].lost_to_reset = True
    return records


def answer_item(case, answer, feed, start_ns):
    item = FeedFrame(feed, -1, start_ns, answer.data)
    item.classify(case.registers)
    return item



# Time from a tracker decision to the start on a port. The value only
# has to pass the latency and skew checks, it is not a prediction.
START_NS = 400
# The port measures from the arrival time to its TX_EN, this much below the
# latency at the pins.
MEASURE_NS = 8


def write_out(case, result, directory):
    """Outputs that an RTL matching the model would write, for a self-test of check.py."""
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "trace.txt"), "w") as handle:
        for event in result.events:
            handle.write(event.trace_line() + "\n")

    counters = result.expect.low
    figures = {}
    for port in range(14):
        lines = []
        free = 0
        if port < 12:
            items = [(item.dispatch.tick * 8 + START_NS, item.data, item.dispatch.released)
                     for item in result.ports[port]]
        else:
            items = [(r.time_ns + START_NS, r.frame, False) for r in result.requests
                     if r.feed == port - 12]
            items += [(a.time_ns + START_NS, a.args[1], False) for a in result.sends
                      if a.args[0] == port - 12]
            items.sort(key=lambda item: item[0])
        for number, (when, data, released) in enumerate(items):
            start = max(when, free)
            free = start + frames.wire_ns(len(data) + 4)
            lines.append(f"{start} {data.hex()}")
            if port < 12:
                counters.count(GROUP_PORT, port, "hold_copy" if released else "direct_copy")

                # measure from the arrival time, as the port does
                arrival = result.ports[port][number].dispatch.event.end_ns
                if arrival is not None:
                    figure = start - arrival - MEASURE_NS
                    counters.count(GROUP_PORT, port, LATENCY_BINS[0] + min(max(figure, 0) // 200, 4))
                    figures.setdefault(port, []).append((start, figure))
        with open(os.path.join(directory, f"port_{port}.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    # send host frames that are due
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        for feed, items in enumerate(case.feeds):
            for item in items:
                if item.ch is None and item.kind not in ("fcs", "ipudp", "length") and \
                        result.timeline.host_fate(item.end_ns) == "delivered":
                    handle.write(f"{item.end_ns + START_NS} {feed} {item.body.hex()}\n")

    # answer register reads, CH_EXPECT from the model's E with a latch per channel
    latched = {}
    with open(os.path.join(directory, "reads.txt"), "w") as handle:
        for action in sorted(case.actions, key=lambda a: a.time_ns):
            if action.name != "R":
                continue
            number = action.args[0]
            offset, ch = (number - CH_BASE) % 32, (number - CH_BASE) // 32
            value = 0
            if 0 <= ch < 32 and offset in (CH_EXPECT_LO, CH_EXPECT_HI):
                expected = 1
                for tick, channel, after in result.expected:
                    if channel == ch and result.timeline.ns(tick) <= action.time_ns:
                        expected = after
                if offset == CH_EXPECT_LO:
                    latched[ch] = expected >> 32
                    value = expected & 0xFFFFFFFF
                else:
                    value = latched.get(ch, 0)
            port, offset = (number - PORT_BASE) // 16, (number - PORT_BASE) % 16
            if 0 <= port < 12 and offset == PORT_LAT_MAX:
                cleared = max((a.time_ns for a in case.actions if a.name == "W" and a.args[0] == number
                               and a.time_ns < action.time_ns), default=float("-inf"))
                value = max((figure for start, figure in figures.get(port, [])
                             if cleared < start < action.time_ns), default=0)
            handle.write(f"{action.time_ns + START_NS} 0x{number:04X} 0x{value:08X}\n")

    # count requests as they were written to the transmitters
    sent = Counters()
    for request in result.requests:
        sent.count(GROUP_CHANNEL, request.ch, "request", request.count)
        sent.count(GROUP_FEED, request.feed, "request_sent")
    requests = {stats.ident(GROUP_CHANNEL, ch, 12) for ch in range(32)}
    requests |= {stats.ident(GROUP_FEED, feed, 8) for feed in (0, 1)}

    # receive resets, with the feed logs that place the frame after each
    if result.receive:
        with open(os.path.join(directory, "resets.txt"), "w") as handle:
            for feed, begin, release in result.receive:
                handle.write(f"{'rx_b' if feed else 'rx_a'} {begin} {release}\n")
            handle.write("origin 0\n")
        for port in range(14):
            open(os.path.join(directory, f"cut_{port}.txt"), "w").close()
        for feed, name in ((0, "A"), (1, "B")):
            with open(os.path.join(directory, f"rx_{name}.txt"), "w") as handle:
                for item in case.feeds[feed]:
                    start = item.actual_start_ns if item.actual_start_ns is not None else item.time_ns
                    handle.write(f"{start} {item.end_ns} sent file {item.index}\n")

    with open(os.path.join(directory, "stats.txt"), "w") as handle:
        for key, events, amount in counters.entries():
            if key in requests:
                events, amount = sent.events.get(key, 0), sent.amounts.get(key, 0)
            elif key == stats.ident(stats.GROUP_GLOBAL, 0, 0):
                # a host frame of uncertain fate counts as dropped
                pass
            else:
                events += result.expect.extra.events.get(key, 0)
                amount += result.expect.extra.amounts.get(key, 0)
            handle.write(f"{key} {events} {amount}\n")


def run_case(directory, out_directory=None):
    case = Case(directory)
    receive = receive_resets(case)
    events = simulate(case)
    result = replay.run(case, events, tick0_ns=0)
    result.events = events
    result.receive = receive
    if out_directory:
        write_out(case, result, out_directory)
    return case, result


def main(argv=None):
    parser = argparse.ArgumentParser(description="run scenarios through the model alone and check the result")
    parser.add_argument("scenarios", nargs="+", help="case name or tests/cases/NAME.json")
    parser.add_argument("--out", default="build/model/cases")
    args = parser.parse_args(argv)
    failed = 0
    for name in args.scenarios:
        directory, _ = gen.generate(name, args.out)
        print(f"sim: {name}: simulating in {directory}", flush=True)
        _, result = run_case(directory, os.path.join(directory, "out"))
        print(f"sim: {name}: {len(result.events)} events, {len(result.tracker.dispatches)} dispatches, "
              f"{len(result.requests)} requests", flush=True)
        report = check.check(directory)
        print(f"sim: {name}: {report.passed} passed, {report.failed} failed", flush=True)
        failed += report.failed > 0
    print(f"{len(args.scenarios) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
