# Model run over a tracker trace
import copy

from . import frames, moldudp64
from .arbiter import PACKET, REARM, Event, Tracker
from .case import CaseError, read_lines
from .gaps import GapBanks
from .regs import (CH_REARM, CH_TIME_LIMIT, CONTROL, GATEWAY_MAC_HI, GATEWAY_MAC_LO, LOCAL_IP, LOCAL_MAC_HI,
                   LOCAL_MAC_LO, CH_BASE, Registers)
from .replicator import port_frames
from .stats import GROUP_FEED, GROUP_GLOBAL, Counters

# A feed goes down 512 ns after its clock stops and rejoins after 131 us of
# steady clock. Either edge is uncertain by EDGE_NS.
CLOCK_LOSS_NS = 512
REJOIN_NS = 131072
# a receive reset rejoins 131 us after it ends: the bridge holds the request
# for 267 ns and the reset lasts 2.56 us
RX_RESET_REJOIN_NS = 267 + 2560 + REJOIN_NS
# a link that drops while its clock runs rejoins as soon as link up is seen,
# because the clock has been steady all along
LINK_REJOIN_NS = 0
EDGE_NS = 5000
BRIDGE_RESET_NS = 20000
# A host that stops reading fills the host receive FIFO, which then takes
# this long to drain at the bridge rate, so host frames may be dropped until
# then.
STALL_DRAIN_NS = 200000
TRACE_FIELDS = 10


class Timeline:
    """Register values and feed states over time, from setup and actions."""

    def __init__(self, case, tick0_ns, since_ns=None, until_ns=None):
        self.case = case
        self.tick0_ns = tick0_ns
        self.since_ns = since_ns
        self.until_ns = until_ns
        self.writes = [(a.time_ns, a.args[0], a.args[1]) for a in case.actions
                       if a.name == "W" and in_span(a.time_ns, since_ns, until_ns)]
        self.writes.sort(key=lambda w: w[0])
        self.cache = {}
        self.down = {0: [], 1: []}
        self.rx_resets = {0: [], 1: []}
        self.bridge_resets = []
        self.stalls = []
        state = {0: None, 1: None}
        for action in sorted(case.actions, key=lambda a: a.time_ns):
            if action.name == "LINK":
                feed, level = action.args
                if level == "down" and state[feed] is None:
                    state[feed] = action.time_ns
                elif level == "up" and state[feed] is not None:
                    self.down[feed].append((state[feed], action.time_ns + LINK_REJOIN_NS))
                    state[feed] = None
            elif action.name == "CLOCK":
                feed, length = action.args
                self.down[feed].append((action.time_ns + CLOCK_LOSS_NS, action.time_ns + length + REJOIN_NS))
            elif action.name == "RESET":
                mask = action.args[0]
                for feed in (0, 1):
                    if mask >> (2 + feed) & 1:
                        self.down[feed].append((action.time_ns, action.time_ns + RX_RESET_REJOIN_NS))
                        self.rx_resets[feed].append(self.down[feed][-1])
                if mask >> 4 & 1:
                    self.bridge_resets.append(action.time_ns)
                # a core reset holds both receive sides until they rejoin
                if mask & 1:
                    for feed in (0, 1):
                        self.down[feed].append((action.time_ns, action.time_ns + REJOIN_NS))
            elif action.name == "STALL":
                self.stalls.append((action.time_ns, action.time_ns + action.args[0] + STALL_DRAIN_NS))
        for feed in (0, 1):
            if state[feed] is not None:
                self.down[feed].append((state[feed], float("inf")))

    def ns(self, tick):
        return self.tick0_ns + 8 * tick

    def registers_at(self, tick):
        time_ns = self.ns(tick)
        count = sum(1 for w in self.writes if w[0] <= time_ns)
        if count not in self.cache:
            # after a core reset every register starts from its reset value
            registers = Registers() if self.since_ns is not None else copy.deepcopy(self.case.registers)
            for _, reg, value in self.writes[:count]:
                registers.write(reg, value)
            self.cache[count] = registers
        return self.cache[count]

    def feed_state(self, feed, time_ns):
        """Up, down or uncertain near a change."""
        for start, end in self.down[feed]:
            if abs(time_ns - start) < EDGE_NS or abs(time_ns - end) < EDGE_NS:
                return "uncertain"
            if start <= time_ns < end:
                return "down"
        return "up"

    def rx_reset_state(self, feed, time_ns):
        """Down, uncertain near an edge, or None outside the receive resets of a feed."""
        for start, end in self.rx_resets[feed]:
            if abs(time_ns - start) < EDGE_NS or abs(time_ns - end) < EDGE_NS:
                return "uncertain"
            if start <= time_ns < end:
                return "down"
        return None

    def feed_up(self, feed, tick):
        return self.feed_state(feed, self.ns(tick)) != "down"

    def limit_since(self, ch, tick):
        """First tick of the channel's current CH_TIME_LIMIT, from its last write."""
        number = CH_BASE + 32 * ch + CH_TIME_LIMIT
        written = [when for when, reg, _ in self.writes if reg == number and when <= self.ns(tick)]
        return (written[-1] - self.tick0_ns) // 8 if written else 0

    def feed_uncertain(self, feed, tick):
        return self.feed_state(feed, self.ns(tick)) == "uncertain"

    def request_feed(self, ch, tick):
        primary = self.registers_at(tick).channel(ch).primary
        state = self.feed_state(primary, self.ns(tick))
        if state == "up":
            return primary, True
        if state == "down":
            return 1 - primary, True
        return primary, False

    def host_fate(self, time_ns):
        """Delivered, dropped or uncertain for a host frame ending at time_ns."""
        for start in self.bridge_resets:
            if start <= time_ns < start + BRIDGE_RESET_NS:
                return "uncertain"
        for start, end in self.stalls:
            if start <= time_ns < end:
                return "uncertain"
        tick = (time_ns - self.tick0_ns) // 8
        if not self.registers_at(max(tick, 0)).get(CONTROL) & 1:
            return "dropped"
        return "delivered"


def in_span(time_ns, since_ns, until_ns):
    return (since_ns is None or time_ns >= since_ns) and (until_ns is None or time_ns < until_ns)


def split_epochs(events):
    """Trace events between core resets, which restart the tick count."""
    epochs = [[]]
    for event in events:
        if epochs[-1] and event.tick < epochs[-1][-1].tick:
            epochs.append([])
        epochs[-1].append(event)
    return epochs


def request_frame(registers, request):
    cfg = registers.channel(request.ch)
    payload = moldudp64.request(registers.session(request.ch), request.seq, request.count)
    return frames.udp_frame(registers.mac(GATEWAY_MAC_HI, GATEWAY_MAC_LO),
                            registers.mac(LOCAL_MAC_HI, LOCAL_MAC_LO),
                            registers.get(LOCAL_IP), cfg.server_ip,
                            cfg.request_port, cfg.server_port, payload, with_udp_checksum=True)


def parse_trace(path):
    events = []
    for where, fields in read_lines(path):
        if len(fields) != TRACE_FIELDS:
            raise CaseError(f"{where}: expected {TRACE_FIELDS} fields, found {len(fields)}")
        try:
            values = [int(field, 0) for field in fields]
        except ValueError:
            raise CaseError(f"{where}: unparsable trace line") from None
        tick, kind, feed, answer, ch, seq, cnt, eos, sess_ok, length = values
        if not 0 <= ch < 32 or kind not in (0, 1, 2, 3) or not 0 <= feed <= 3:
            raise CaseError(f"{where}: field out of range")
        if kind == PACKET and feed > 1:
            raise CaseError(f"{where}: packet event from source {feed}, not a feed buffer")
        events.append(Event(tick, kind, ch, feed, bool(answer), seq, cnt, bool(eos),
                            bool(sess_ok), length))
    return events


class Expectation:
    """Expected statistics as ranges, since a few entries depend on timing."""

    def __init__(self):
        self.low = Counters()
        self.extra = Counters()
        self.sums = []

    def count(self, group, index, counter, amount=0, certain=True):
        (self.low if certain else self.extra).count(group, index, counter, amount)


class Result:
    pass


def match_frames(case, events):
    """Attach feed and answer frames to the packet events of a trace.

    Each feed's frames reach the tracker in file order. Answer frames come
    from the server, or from a feed file where a case places one at a set time."""
    problems = []
    planned = {feed: [item for item in case.feeds[feed] if item.ch is not None and not item.answer]
               for feed in (0, 1)}
    placed = {feed: [item for item in case.feeds[feed] if item.ch is not None and item.answer]
              for feed in (0, 1)}
    cursors = {0: 0, 1: 0}
    unseen = []
    for event in events:
        if event.kind != PACKET:
            continue
        if event.answer:
            queue = placed[event.feed]
            if queue and matches(queue[0], event):
                attach(event, queue.pop(0), problems)
                continue
            answer = case.answer_frame(event.ch, event.seq, event.cnt)
            if answer is None:
                problems.append(f"tick {event.tick}: answer ch {event.ch} {event.seq}+{event.cnt} "
                                f"is not in answers.txt")
                continue
            event.frame = answer.data[:-4]
            if event.length != len(event.frame):
                problems.append(f"tick {event.tick}: answer ch {event.ch} {event.seq}+{event.cnt} has length "
                                f"{event.length}, the frame has {len(event.frame)} bytes")
            continue
        items = planned[event.feed]
        position = cursors[event.feed]
        while position < len(items):
            item = items[position]
            position += 1
            if matches(item, event):
                attach(event, item, problems)
                break
            unseen.append(item)
        else:
            problems.append(f"tick {event.tick}: feed {event.feed} event ch {event.ch} "
                            f"{event.seq}+{event.cnt} matches no remaining frame of the case")
        cursors[event.feed] = position
    for feed in (0, 1):
        unseen += planned[feed][cursors[feed]:] + placed[feed]
    return problems, unseen


def matches(item, event):
    # the classifier hands End of Session on with a count of 0
    fields = item.fields
    count = 0 if fields["eos"] else fields["cnt"]
    return item.ch == event.ch and fields["seq"] == event.seq and event.cnt in (count, fields["cnt"])


def attach(event, item, problems):
    if event.length != len(item.body):
        problems.append(f"tick {event.tick}: ch {event.ch} {event.seq}+{event.cnt} has length "
                        f"{event.length}, the frame has {len(item.body)} bytes")
    event.frame = item.body
    event.end_ns = item.end_ns
    event.source = item


def estimate_tick0(events):
    offsets = [e.end_ns - 8 * e.tick for e in events if e.kind == PACKET and e.end_ns is not None]
    return max(offsets) if offsets else 0


def run(case, events, tick0_ns=None, end_tick=None, since_ns=None, until_ns=None, matched=None):
    """Model run over the trace of one epoch. since_ns and until_ns bound the
    epoch by its core resets, and matched carries a frame match made over the
    whole trace."""
    result = Result()
    if matched is None:
        matched = match_frames(case, events)
    result.problems, result.unseen = matched
    if tick0_ns is None:
        tick0_ns = estimate_tick0(events)
    timeline = Timeline(case, tick0_ns, since_ns, until_ns)
    result.timeline = timeline

    # tracker over the trace
    clock = Clock()
    counters = Counters()
    gaps = GapBanks(lambda ch: timeline.registers_at(clock.tick).channel(ch).retry,
                    timeline.request_feed, counters)
    tracker = Tracker(lambda ch: timeline.registers_at(clock.tick).channel(ch),
                      timeline.feed_up, gaps, counters, timeline.feed_uncertain, timeline.limit_since)
    rearms = rearm_values(case, since_ns, until_ns)
    result.expected = []
    for event in events:
        clock.tick = event.tick
        # check re-arm value
        if event.kind == REARM:
            staged = rearms[event.ch].pop(0) if rearms[event.ch] else None
            if staged is None:
                tracker.error(event.tick, f"ch {event.ch}: re-arm with no CH_REARM write")
            elif event.seq not in (0, staged):
                tracker.error(event.tick, f"ch {event.ch}: re-arm to {event.seq}, staged value is {staged}")
            else:
                event.seq = staged
        tracker.event(event)
        result.expected.append((event.tick, event.ch, tracker.channels[event.ch].expected))
    for ch, staged in rearms.items():
        if staged:
            tracker.error(events[-1].tick if events else 0,
                          f"ch {ch}: {len(staged)} CH_REARM writes have no re-arm event")
    if end_tick is None:
        end_tick = events[-1].tick if events else 0
    clock.tick = end_tick
    tracker.finish(end_tick)
    result.tracker = tracker
    result.errors = result.problems + tracker.errors

    # port frames and statistics
    expect = Expectation()
    expect.low = counters
    result.ports = port_frames(tracker.dispatches, timeline.registers_at, counters)
    for port, items in result.ports.items():
        released = sum(1 for item in items if item.dispatch.released)
        expect.sums.append((port, len(items) - released, len(items)))

    # requests on the feed transmitters
    result.requests = []
    for request in gaps.requests:
        registers = timeline.registers_at(request.tick)
        request.frame = request_frame(registers, request)
        request.time_ns = timeline.ns(request.tick)
        result.requests.append(request)
        certain = not request.optional
        expect.count(0, request.ch, "request", request.count, certain)
        if request.feed_certain:
            expect.count(GROUP_FEED, request.feed, "request_sent", 0, certain)
        else:
            expect.count(GROUP_FEED, 0, "request_sent", 0, False)
            expect.count(GROUP_FEED, 1, "request_sent", 0, False)

    feed_counters(case, events, timeline, expect)
    result.expect = expect
    result.sends = [a for a in case.actions if a.name == "SEND"]
    return result


class Clock:
    tick = 0


def rearm_values(case, since_ns=None, until_ns=None):
    """Staged values of every CH_REARM write, per channel, in write order."""
    registers = Registers()
    values = {ch: [] for ch in range(32)}
    writes = list(case.setup) if since_ns is None else []
    writes += [(a.args[0], a.args[1]) for a in sorted(case.actions, key=lambda a: a.time_ns)
               if a.name == "W" and in_span(a.time_ns, since_ns, until_ns)]
    for reg, value in writes:
        registers.write(reg, value)
        if reg >= CH_BASE and reg < CH_BASE + 32 * 32 and (reg - CH_BASE) % 32 == CH_REARM and value & 1:
            ch = (reg - CH_BASE) // 32
            values[ch].append(registers.staged_expect(ch))
    return values


def feed_counters(case, events, timeline, expect):
    kinds = {"fcs": "fcs_error", "ipudp": "ipudp_error", "length": "length_error"}
    since, until = timeline.since_ns, timeline.until_ns
    for feed, items in enumerate(case.feeds):
        for item in items:
            if not in_span(item.end_ns, since, until):
                continue

            # a receive side held in reset takes no frame, and one near the edges may
            state = timeline.rx_reset_state(feed, item.end_ns)
            if state == "down":
                continue
            certain = state is None
            expect.count(GROUP_FEED, feed, "frame_received", len(item.body), certain)
            if item.kind in kinds:
                expect.count(GROUP_FEED, feed, kinds[item.kind], certain=certain)
                continue
            if item.ch is not None:
                continue
            # count host frames
            if item.kind == "udp":
                expect.count(GROUP_FEED, feed, "unmatched_udp", len(item.body), certain)
            else:
                expect.count(GROUP_FEED, feed, "host_frame", certain=certain)

            # predict host delivery
            fate = timeline.host_fate(item.end_ns) if certain else "uncertain"
            if fate == "delivered":
                expect.count(GROUP_GLOBAL, 0, "host_received")
            elif fate == "dropped":
                expect.count(GROUP_FEED, feed, "host_frame_dropped")
            else:
                expect.count(GROUP_GLOBAL, 0, "host_received", certain=False)
                expect.count(GROUP_FEED, feed, "host_frame_dropped", certain=False)

    # count answer frames
    for event in events:
        from_server = getattr(event, "source", None) is None
        if event.kind == PACKET and event.answer and event.frame is not None and from_server:
            expect.count(GROUP_FEED, event.feed, "frame_received", len(event.frame))

    for action in case.actions:
        if not in_span(action.time_ns, since, until):
            continue
        if action.name == "LINK" and action.args[1] == "down" or action.name == "CLOCK":
            expect.count(GROUP_FEED, action.args[0], "link_down")
        if action.name == "RESET":
            for feed in (0, 1):
                if action.args[0] >> (2 + feed) & 1:
                    expect.count(GROUP_FEED, feed, "link_down")
        if action.name == "SEND":
            expect.count(GROUP_FEED, action.args[0], "host_frame_sent")
            expect.count(GROUP_GLOBAL, 0, "host_sent")
