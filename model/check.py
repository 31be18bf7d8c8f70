# Comparison of a testbench run with the model
import argparse
import os
import sys
import traceback

from . import frames, regs, replay, stats
from .arbiter import TRACKER_SLOTS
from .case import Case, CaseError, read_lines
from .gen import FEED_NAMES, LEAD_NS
from .stats import GROUP_CHANNEL, GROUP_FEED, GROUP_PORT

LATENCY_LIMIT_NS = 800
SKEW_LIMIT_NS = 16
# A request may start this much before its model time, because the tick origin
# is estimated from the trace. It may start REQUEST_LATE_NS after it, plus the
# wire time of the frames due on its transmitter in the REQUEST_QUEUE_NS before.
REQUEST_EARLY_NS = 2000
REQUEST_LATE_NS = 4000
REQUEST_QUEUE_NS = 20000

# A retry is sent up to 4,096 cycles after it falls due, and falls due after
# the actual previous request, so a retry is judged only against the ranges
# that were open in the sweep before it.
SWEEP_TICKS = 4096
TAIL_NS = 5000

# The channels of the scenario key request_wait are judged at the pins alone.
# An open reaches the gap unit within OPEN_NS of the end of its frame: the
# decision, then the walk in progress and one more (2 x 67 cycles). A deferred
# first request enters the request queue within the operation in progress (67
# cycles) and one lap of the scan (about 1,450 cycles with the 80 ranges of
# the bound) after the queue runs empty, as "Gap ranges and requests" states.
# The queue cannot be seen, but a queued request reaches the wire within one
# request slot (its build and the crossing to the transmit clock), so a
# transmitter idle for longer than that had an empty queue. While an open
# waits, the primary feed transmitter may therefore stay idle for SCAN_TICKS
# and one request slot, plus the oscillator's 100 ppm.
OPEN_NS = 2000
SCAN_TICKS = 1450 + 67
REQUEST_SLOT_NS = frames.wire_ns(66)
IDLE_LIMIT_NS = int((SCAN_TICKS * 8 + REQUEST_SLOT_NS) * (1 + 100e-6)) + 1

# A transmit reset may flush a frame whose dispatch came up to COPY_NS after
# the reset request, because its copy into the egress FIFO can still be under
# way. A frame that ends up to UNDECIDED_NS before a core reset may be lost
# before the tracker decides it.
COPY_NS = 2000
UNDECIDED_NS = 1000
# frames that end this long before a receive reset begins must all be decided
EDGE_BEFORE_NS = 5000

# A reset case places its first access at the end of the reset: a frame
# dispatched within FIRST_AFTER_NS of a transmit reset's end, and a register
# request taken in the first core cycle after a core reset.
FIRST_AFTER_NS = 100

# A slot that the tracker gives up goes back to the pool when the replicator's
# last copy out of it has ended, which is before that copy's frame ends on the
# wire, and the pool offers it a few cycles later. SLOT_RETURN_TICKS covers
# those cycles and the error of the estimated tick origin.
SLOT_RETURN_TICKS = 64

# PORT_LAT_MAX lies at most this far below the latency at the pins, and a
# write that clears it has taken effect this long after its action.
LATENCY_OFFSET_NS = 24
CLEAR_MARGIN_NS = 2000

# A register read samples its value between the read action and the answer.
# The tick origin is estimated from the trace, so decisions are placed in ns
# within EXPECT_MARGIN_NS.
EXPECT_MARGIN_NS = 500


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def result(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(name)
        if detail or not ok:
            print(f"check: {name}: {'ok' if ok else 'FAIL'} {detail}".rstrip(), flush=True)

    def note(self, text):
        print(f"check: {text}", flush=True)


def read_port(path):
    items = []
    for where, fields in read_lines(path):
        if len(fields) != 2:
            raise CaseError(f"{where}: expected 'start_ns bytes'")
        try:
            items.append((int(fields[0], 0), bytes.fromhex(fields[1])))
        except ValueError:
            raise CaseError(f"{where}: unparsable port record") from None
    return items


def read_stats(path):
    values = {}
    for where, fields in read_lines(path):
        if len(fields) != 3:
            raise CaseError(f"{where}: expected 'id events amount'")
        try:
            key, events, amount = (int(field, 0) for field in fields)
        except ValueError:
            raise CaseError(f"{where}: unparsable statistics record") from None
        values[key] = (events, amount)
    return values


def read_feed_log(path, items):
    """End times of the feed frames as the testbench sent them, where it logged them."""
    if not os.path.isfile(path):
        return 0
    count = 0
    for where, fields in read_lines(path):
        if len(fields) != 5:
            raise CaseError(f"{where}: expected 'start_ns end_ns status source index'")
        if fields[3] != "file" or fields[2] != "sent":
            continue
        index = int(fields[4])
        if not 0 <= index < len(items):
            raise CaseError(f"{where}: frame index {index} is not in the case")
        items[index].actual_end_ns = int(fields[1])
        items[index].actual_start_ns = int(fields[0])
        count += 1
    return count


def read_resets(path):
    """Transmit and core resets that the testbench saw, the first register
    access after each core reset, the end of the first core reset, which is
    the origin of the trace ticks, and the receive resets. None where the run
    has no such record."""
    if not os.path.isfile(path):
        return None
    resets, accesses, origin, receive = [], [], None, []
    for where, fields in read_lines(path):
        try:
            values = [int(field, 0) for field in fields[1:]]
        except ValueError:
            raise CaseError(f"{where}: unparsable reset record") from None
        if fields[0] in ("tx", "core") and len(values) == 2 and values[0] <= values[1]:
            resets.append((fields[0], values[0], values[1]))
        elif fields[0] in ("rx_a", "rx_b") and len(values) == 2 and values[0] <= values[1]:
            receive.append((fields[0] == "rx_b", values[0], values[1]))
        elif fields[0] == "access" and len(values) == 2:
            accesses.append(tuple(values))
        elif fields[0] == "origin" and len(values) == 1:
            origin = values[0]
        else:
            raise CaseError(f"{where}: expected 'tx|core|rx_a|rx_b start_ns end_ns', "
                            f"'access time_ns cycle' or 'origin ns'")
    if origin is None and resets:
        raise CaseError(f"{path}: no origin line")
    return resets, accesses, origin, receive


def read_cuts(path):
    items = []
    for where, fields in read_lines(path):
        if len(fields) != 3:
            raise CaseError(f"{where}: expected 'start_ns end_ns bytes'")
        try:
            data = b"" if fields[2] == "-" else bytes.fromhex(fields[2])
            items.append((int(fields[0], 0), int(fields[1], 0), data))
        except ValueError:
            raise CaseError(f"{where}: unparsable cut frame record") from None
    return items


def read_pairs(path):
    items = []
    for where, fields in read_lines(path):
        if len(fields) != 2:
            raise CaseError(f"{where}: expected 'reg value'")
        try:
            items.append((int(fields[0], 0), int(fields[1], 0)))
        except ValueError:
            raise CaseError(f"{where}: unparsable line") from None
    return items


def read_reads(path):
    items = []
    for where, fields in read_lines(path):
        if len(fields) != 3:
            raise CaseError(f"{where}: expected 'time_ns reg value'")
        try:
            items.append(tuple(int(field, 0) for field in fields))
        except ValueError:
            raise CaseError(f"{where}: unparsable read record") from None
    return items


def read_host(path):
    items = []
    for where, fields in read_lines(path):
        if len(fields) != 3:
            raise CaseError(f"{where}: expected 'time_ns feed bytes'")
        try:
            items.append((int(fields[0], 0), int(fields[1], 0), bytes.fromhex(fields[2])))
        except ValueError:
            raise CaseError(f"{where}: unparsable host record") from None
    return items


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


def match_optional(expected, actual):
    """Pairs of expected and actual frames, where an optional frame may be absent.

    Returns the pairs, the optional frames left out and the index of the first
    expected frame that no choice could match (None if every frame matched,
    len(expected) if frames are left over)."""

    def walk(i, j, pairs, skipped):
        pairs, skipped, best = list(pairs), list(skipped), None
        while i < len(expected):
            item = expected[i]
            got = actual[j] if j < len(actual) else None
            fits = got is not None and got[1] == item.data
            if item.dispatch.optional:
                # try it sent first, then left out
                if fits:
                    outcome = walk(i + 1, j + 1, pairs + [(item, got)], skipped)
                    if outcome[2] is None:
                        return outcome
                    best = outcome
                skipped.append(item)
                i += 1
                continue
            if not fits:
                break
            pairs.append((item, got))
            i, j = i + 1, j + 1
        failed = None if i == len(expected) and j == len(actual) else min(i, len(expected))
        outcome = (pairs, skipped, failed)
        if failed is not None and best is not None and len(best[0]) > len(pairs):
            return best
        return outcome

    return walk(0, 0, [], [])


def compare_port(report, port, expected, actual, slow, lag_events):
    """Frames of one subscriber port, with lag drops allowed only on a slowed port.
    Returns the lag-dropped frames, the matched pairs and the optional frames
    that were not sent."""
    name = f"port {port}"
    if port in slow:
        position, dropped = 0, []
        for item in expected:
            if position < len(actual) and actual[position][1] == item.data:
                position += 1
            else:
                dropped.append(item)
        ok = position == len(actual) and len(dropped) == lag_events
        report.result(name, ok, f"{len(actual)} frames, {len(dropped)} missing, "
                                f"{lag_events} lag drops counted")
        return dropped, [], []
    pairs, skipped, failed = match_optional(expected, actual)
    either = sum(1 for item in expected if item.dispatch.optional)
    note = f", {either - len(skipped)} of {either} optional frames sent" if either else ""
    if failed is None:
        report.result(name, True, f"{len(actual)} frames match{note}")
        return [], pairs, skipped
    if failed < len(expected):
        item = expected[failed]
        got = actual[len(pairs)] if len(pairs) < len(actual) else None
        dispatch = item.dispatch
        if got is None:
            report.result(name, False, f"expected {len(expected) - len(skipped)} frames, got {len(actual)}, "
                                       f"first missing frame {failed} (ch {dispatch.ch} seq {dispatch.event.seq})")
        else:
            offset = first_difference(item.data, got[1])
            report.result(name, False, f"frame {failed} differs at byte {offset} "
                                       f"(ch {dispatch.ch} seq {dispatch.event.seq}, "
                                       f"expected {len(item.data)} bytes, got {len(got[1])}){note}")
        return [], pairs, skipped
    report.result(name, False, f"expected {len(expected) - len(skipped)} frames, got {len(actual)}{note}")
    return [], pairs, skipped


def compare_port_resets(report, port, expected, actual, cuts, resets):
    """Frames of one port across transmit and core resets.

    A frame may be missing only where a reset explains it: it had not started
    before the reset, and it was dispatched before a core reset or at most
    COPY_NS after a transmit reset began. A frame on the wire when the reset
    began may come out cut, and then it must be a prefix of that frame. Every
    other frame must come out whole and in order, with nothing stale or twice.
    Returns the missing frames and the pairs of expected and actual frames."""
    name = f"port {port}"
    missing, pairs, problems = [], [], []
    position, cut_used = 0, [False] * len(cuts)
    previous_end = float("-inf")
    for index, item in enumerate(expected):
        got = actual[position] if position < len(actual) else None
        if got is not None and got[1] == item.data:
            pairs.append((item, got))
            position += 1
            previous_end = got[0] + frames.wire_ns(len(got[1]) + 4)
            continue
        if item.dispatch.optional:
            missing.append(item)
            continue

        # latest end on the wire had no reset come
        latest = max(item.dispatch_ns + LATENCY_LIMIT_NS, previous_end) + frames.wire_ns(len(item.data) + 4)
        previous_end = latest
        next_start = got[0] if got is not None else float("inf")
        allowed = None
        for kind, start, end in resets:
            if next_start < start or latest + COPY_NS < start:
                continue
            if kind == "core" and item.dispatch_ns < start:
                allowed = (kind, start)
            elif kind == "tx" and item.dispatch_ns < start + COPY_NS:
                allowed = (kind, start)
            if allowed:
                break
        if allowed is None:
            dispatch = item.dispatch
            detail = (f"frame {index} (ch {dispatch.ch} seq {dispatch.event.seq}, dispatched at "
                      f"{item.dispatch_ns} ns) ")
            detail += "missing" if got is None else f"missing or replaced by a frame at {got[0]} ns"
            problems.append(detail)
            break
        missing.append(item)

        # match a cut frame to the frame on the wire at the reset
        wire = item.data + frames.fcs(item.data)
        for number, (start, end, data) in enumerate(cuts):
            if not cut_used[number] and start < next_start and wire[:len(data)] == data:
                cut_used[number] = True
                break
    if not problems and position < len(actual):
        start, data = actual[position]
        problems.append(f"{len(actual) - position} frames more than expected, first at {start} ns "
                        f"({describe(data)})")
    stray = [cut for cut, used in zip(cuts, cut_used) if not used]
    if stray:
        problems.append(f"{len(stray)} cut frames are no prefix of a frame that the reset may cut, "
                        f"first at {stray[0][0]} ns")
    detail = f"{len(pairs)} frames match, {len(missing)} lost to resets, {sum(cut_used)} of them cut"
    report.result(name, not problems, detail + ("; " + "; ".join(problems) if problems else ""))
    return missing, pairs


def check_first_after(report, resets, ports, pairs):
    """The first frame that a transmit reset cannot have flushed arrives whole."""
    for kind, start, end in resets:
        if kind != "tx":
            continue
        label = f"first frame after the tx reset at {start} ns"
        firsts = [(item.dispatch_ns, port, item) for port, items in ports.items() for item in items
                  if item.dispatch_ns >= start + COPY_NS]
        if not firsts:
            report.result(label, False, "no frame was dispatched after the reset began")
            continue
        first_ns = min(entry[0] for entry in firsts)
        group = [entry for entry in firsts if entry[0] == first_ns]
        starts = [got[0] for _, port, item in group for pair_item, got in pairs[port] if pair_item is item]
        dispatch = group[0][2].dispatch
        when = f"{first_ns - end} ns after" if first_ns >= end else f"{end - first_ns} ns before"
        detail = (f"ch {dispatch.ch} seq {dispatch.event.seq} dispatched {when} the end of the reset "
                  f"request, whole on {len(starts)} of {len(group)} ports")
        if starts:
            detail += f", first start {min(starts) - end} ns after it"
        report.result(label, len(starts) == len(group) and abs(first_ns - end) <= FIRST_AFTER_NS, detail)


def check_probes(report, directory, resets, accesses):
    """Register reads across each core reset: zero while it lasts, then the reset value."""
    cores = [entry for entry in resets if entry[0] == "core"]
    if not cores:
        return
    try:
        probes = dict(read_pairs(os.path.join(directory, "probes.txt")))
        reads = read_reads(os.path.join(directory, "out", "reads.txt"))
    except CaseError as problem:
        report.result("reads across the core reset", False, str(problem))
        return
    for _, start, end in cores:
        seen = [access for access in accesses if access[0] >= end]
        label = f"reads across the core reset at {start} ns"
        if not seen:
            report.result(label, False, "no register access recorded after the release")
            continue
        problems = []
        during = [got for time_ns, _, got in reads if start <= time_ns < end]
        if any(during):
            problems.append("a read answered during the reset returned nonzero data")
        for reg, value in probes.items():
            after = [got for time_ns, number, got in reads if number == reg and time_ns >= end]
            if not after:
                problems.append(f"0x{reg:04X} not read after the release")
            elif any(got not in (0, value) for got in after):
                problems.append(f"0x{reg:04X} returned a stale value")
            elif value != 0 and value not in after:
                problems.append(f"0x{reg:04X} never returned its reset value 0x{value:08X}")
        if seen[0][1] != 1:
            problems.append("the case no longer places a request in the first cycle")
        report.result(label, not problems,
                      f"{len(probes)} registers, {len(during)} reads answered during the reset, "
                      f"first access in core cycle {seen[0][1]} after the release"
                      + ("; " + "; ".join(problems) if problems else ""))


def compare_transmitters(report, result, actual, resets=(), cuts=None, runs=None, apart=()):
    """Requests and host frames on the feed transmitters, ports 12 and 13.

    A transmit reset flushes the feed transmit FIFOs. A request or host frame
    due near one may be lost, and a request then needs a later request of its
    range, unless the channel's CH_RETRY is zero. A frame on the wire when the
    reset began may come out cut, as the prefix of a request or host frame.
    The requests of the channels in apart need only be well formed here,
    because check_request_wait judges their ranges and times."""
    cuts = cuts or {12: [], 13: []}
    pool = []
    for request in result.requests:
        if request.retry:
            continue
        pool.append({"time": request.time_ns, "data": request.frame, "feeds": (request.feed,)
                     if request.feed_certain else (0, 1), "optional": request.optional or request.ch in apart,
                     "what": f"request ch {request.ch} {request.seq}+{request.count}", "used": False})
    for action in result.sends:
        pool.append({"time": action.time_ns, "data": action.args[1], "feeds": (action.args[0],),
                     "optional": False, "what": "host frame", "used": False})
    pool.sort(key=lambda entry: entry["time"])

    # allow for transmitter queue
    for entry in pool:
        queued = sum(frames.wire_ns(len(other["data"]) + 4) for other in pool
                     if other is not entry and set(other["feeds"]) & set(entry["feeds"])
                     and entry["time"] - REQUEST_QUEUE_NS <= other["time"] <= entry["time"])
        entry["latest"] = entry["time"] + REQUEST_LATE_NS + queued

    # Each frame is judged against the run of its epoch between core resets,
    # and only the last epoch is counted, because a core reset clears the counters.
    runs = runs or [result]

    def epoch(start):
        return next((run for run in runs if replay.in_span(start, run.timeline.since_ns,
                                                           run.timeline.until_ns)), runs[-1])

    observed, sent = {}, 0
    deferred = set(getattr(result, "deferred_channels", ()))
    for feed in (0, 1):
        extra = []
        for start, data in actual[12 + feed]:
            run = epoch(start)
            tick = (start - run.timeline.tick0_ns) // 8
            request = parse_request(data, run.timeline.registers_at(max(tick, 0)))
            if request is not None:
                ch, seq, count = request
                sent += 1
                total = observed.setdefault(ch, [0, 0, {0: 0, 1: 0}])
                if run is runs[-1]:
                    total[0] += 1
                    total[1] += count
                    total[2][feed] += 1
            for entry in pool:
                if (not entry["used"] and feed in entry["feeds"] and entry["data"] == data
                        and entry["time"] - REQUEST_EARLY_NS <= start <= entry["latest"]):
                    entry["used"] = True
                    entry["feed"] = feed
                    break
            else:
                # take a retry if its range was open during the sweep before it
                early = REQUEST_EARLY_NS // 8
                if request is not None and ch in apart and \
                        data == replay.request_frame(run.timeline.registers_at(tick), _Request(ch, seq, count)):
                    continue
                if request is None or data != replay.request_frame(run.timeline.registers_at(tick),
                                                                   _Request(ch, seq, count)):
                    extra.append((start, data))
                elif ch in deferred:
                    if not inside_opened(run.tracker.gaps, ch, seq, count, tick + early):
                        extra.append((start, data))
                elif not run.tracker.gaps.could_request(ch, seq, count, tick - SWEEP_TICKS - early,
                                                        tick + early):
                    extra.append((start, data))
        detail = f"{len(actual[12 + feed])} frames"
        if extra:
            start, data = extra[0]
            detail += f", {len(extra)} unexpected, first at {start} ns ({describe(data)})"
        report.result(f"feed transmitter {'AB'[feed]}", not extra, detail)

    missing = [entry for entry in pool if not entry["used"] and not entry["optional"]]
    missing, deferred = covered_later(missing, actual, result, runs[-1].timeline.registers_at(0))
    flushed, unsent = [], []
    for entry in missing:
        reset = next(((start, end) for kind, start, end in resets if kind == "tx"
                      and start - REQUEST_LATE_NS <= entry["time"] <= end + COPY_NS), None)
        if reset is None:
            unsent.append(entry)
            continue
        if entry["what"].startswith("request") and not resent(entry, reset[1], result, actual):
            entry["what"] += " (lost to a transmit reset and never requested again)"
            unsent.append(entry)
            continue
        flushed.append(entry)
    missing = unsent
    stray = []
    for port in (12, 13):
        wires = [data + frames.fcs(data) for _, data in actual[port]] + \
                [entry["data"] + frames.fcs(entry["data"]) for entry in pool]
        stray += [(port, start) for start, _, data in cuts[port]
                  if not any(wire.startswith(data) for wire in wires)]
    if stray:
        report.result("feed transmitter cut frames", False,
                      f"{len(stray)} cut frames are no prefix of a request or host frame, first on "
                      f"port {stray[0][0]} at {stray[0][1]} ns")
    elif any(cuts[port] for port in (12, 13)):
        report.result("feed transmitter cut frames", True,
                      f"{sum(len(cuts[port]) for port in (12, 13))} cut by transmit resets")
    optional = sum(1 for entry in pool if entry["optional"])
    retries = sent - sum(
        1 for entry in pool if entry["used"] and entry["what"].startswith("request"))
    # requests due at a transmit reset may be counted although the reset lost them
    lost = {}
    for kind, start, end in resets:
        if kind != "tx":
            continue
        for request in result.requests:
            if start - REQUEST_LATE_NS <= request.time_ns <= end + COPY_NS:
                entry = lost.setdefault(request.ch, [0, 0, {0: 0, 1: 0}])
                entry[0] += 1
                entry[1] += request.count
                for feed in ((request.feed,) if request.feed_certain else (0, 1)):
                    entry[2][feed] += 1
    detail = f"{len(pool) - optional} first requests required, {optional} optional, {retries} retries sent"
    if deferred:
        detail += f", {deferred} deferred and covered by a later request of their range or left unsent because the range went"
    if flushed:
        detail += f", {len(flushed)} lost to transmit resets and sent again or not needed"
    if missing:
        detail += f", {len(missing)} never sent, first {missing[0]['what']} at {missing[0]['time']} ns"
    report.result("requests", not missing, detail)
    return observed, lost


def inside_opened(gaps, ch, seq, count, tick):
    """True if the numbers of a request lie in one range of the channel that
    was open at some tick up to the given one."""
    return any(lo <= seq and seq + count <= hi for when, ranges in gaps.history.get(ch, [])
               if when <= tick for lo, hi in ranges)


def covered_later(missing, actual, result, registers):
    """First requests of the channels whose requests the scenario judges by
    their numbers alone, each found inside a request of its channel sent after
    it. A deferred request is sent by the scan only while its numbers are in a
    range, so one whose numbers all left the channel's ranges later, by a
    fill or a window closure, is not owed. Returns the requests still missing
    and the number found or excused so."""
    channels = set(getattr(result, "deferred_channels", ()))
    if not channels:
        return missing, 0
    sent = [(start, parse_request(data, registers)) for port in (12, 13) for start, data in actual[port]]
    sent = [(start, request) for start, request in sent if request is not None]
    history = result.tracker.gaps.history
    left = []
    for entry in missing:
        words = entry["what"].split()
        if words[0] != "request" or int(words[2]) not in channels:
            left.append(entry)
            continue
        ch = int(words[2])
        seq, count = (int(part) for part in words[3].split("+"))
        if any(request[0] == ch and request[1] <= seq and seq + count <= request[1] + request[2]
               and start >= entry["time"] - REQUEST_EARLY_NS for start, request in sent):
            continue
        tick = (entry["time"] - result.timeline.tick0_ns) // 8
        if any(when > tick and not any(lo < seq + count and seq < hi for lo, hi in ranges)
               for when, ranges in history.get(ch, [])):
            continue
        left.append(entry)
    return left, len(missing) - len(left)


def resent(entry, after_ns, result, actual):
    """Whether a request lost to a transmit reset was requested again after it,
    or its channel sends no retries."""
    ch = int(entry["what"].split()[2])
    seq, count = (int(part) for part in entry["what"].split()[3].split("+"))
    tick = (entry["time"] - result.timeline.tick0_ns) // 8
    if result.timeline.registers_at(max(tick, 0)).channel(ch).retry == 0:
        return True
    registers = result.timeline.registers_at(0)
    for port in (12, 13):
        for start, data in actual[port]:
            request = parse_request(data, registers)
            if start > after_ns and request is not None and request[0] == ch and \
                    request[1] < seq + count and seq < request[1] + request[2]:
                return True

    # no retry is owed if the range was filled or closed before it fell due
    retry = result.timeline.registers_at(max(tick, 0)).channel(ch).retry
    due = (after_ns - result.timeline.tick0_ns) // 8 + retry + SWEEP_TICKS
    states = [ranges for when, ranges in result.tracker.gaps.history.get(ch, []) if when <= due]
    return not any(lo < seq + count and seq < hi for lo, hi in (states[-1] if states else []))


class _Request:
    def __init__(self, ch, seq, count):
        self.ch, self.seq, self.count = ch, seq, count


def parse_request(data, registers):
    """Channel, sequence number and count of a request frame, or None."""
    parsed = frames.Parsed(data)
    if parsed.kind != "udp" or len(parsed.payload) != 20:
        return None
    for ch in range(32):
        cfg = registers.channel(ch)
        if cfg.enable and parsed.dst_port == cfg.server_port and parsed.src_port == cfg.request_port:
            return ch, int.from_bytes(parsed.payload[10:18], "big"), int.from_bytes(parsed.payload[18:20], "big")
    return None


def describe(data):
    parsed = frames.Parsed(data)
    if parsed.kind == "udp" and len(parsed.payload) >= 20:
        seq = int.from_bytes(parsed.payload[10:18], "big")
        count = int.from_bytes(parsed.payload[18:20], "big")
        return f"UDP to port {parsed.dst_port}, {seq}+{count}"
    return f"{len(data)} bytes"


def compare_stats(report, result, actual, dropped, lag_events, observed, flushed=None, lost=None,
                  overflowed=None):
    expect = result.expect
    flushed = flushed or {}
    overflowed = overflowed or {}
    lost = lost or {}
    sums = {port: (low, high) for port, low, high in expect.sums}
    missing = 0
    for key in stats.all_ids():
        if key not in actual:
            missing += 1
            report.result(stats.name(key), False, "missing from stats.txt")
            continue
        group, index, counter = stats.split(key)
        got_events, got_amount = actual[key]
        low_events, low_amount = expect.low.events.get(key, 0), expect.low.amounts.get(key, 0)
        high_events = low_events + expect.extra.events.get(key, 0)
        high_amount = low_amount + expect.extra.amounts.get(key, 0)
        # requests are counted as the transmitters sent them
        if group == GROUP_CHANNEL and counter == 12:
            low_events = high_events = observed.get(index, [0, 0])[0]
            low_amount = high_amount = observed.get(index, [0, 0])[1]
            high_events += lost.get(index, [0, 0])[0]
            high_amount += lost.get(index, [0, 0])[1]
        if group == GROUP_FEED and counter == 4 and index in overflowed:
            low_events = high_events = len(overflowed[index])
        if group == GROUP_FEED and counter == 8:
            low_events = high_events = sum(count[2][index] for count in observed.values())
            high_events += sum(count[2][index] for count in lost.values())

        # remove lag-dropped frames
        if group == GROUP_PORT:
            lost = dropped.get(index, [])
            if counter == 0:
                low_events -= len(lost)
                high_events -= len(lost)
                low_amount -= sum(len(item.data) for item in lost)
                high_amount = low_amount
            elif counter == 1:
                low_events = high_events = lag_events.get(index, 0)
            elif counter == 3:
                released = sum(1 for item in lost if item.dispatch.released)
                low_events -= released
                high_events -= released
            elif counter in (4, 5) or counter in stats.LATENCY_BINS:
                continue

            # a frame lost to a reset may or may not have been counted
            gone = flushed.get(index, [])
            if counter == 0:
                low_events -= len(gone)
                low_amount -= sum(len(item.data) for item in gone)
            elif counter == 3:
                low_events -= sum(1 for item in gone if item.dispatch.released)
                low_amount -= sum(len(item.data) for item in gone if item.dispatch.released)

        ok = low_events <= got_events <= high_events
        if (group, counter) in stats.AMOUNT_UNIT:
            ok = ok and low_amount <= got_amount <= high_amount
            want = f"{low_events}..{high_events} / {low_amount}..{high_amount}"
        else:
            want = f"{low_events}..{high_events}"
        if low_events == high_events:
            want = want.replace(f"{low_events}..{high_events}", str(low_events), 1)
        report.result(stats.name(key), ok, "" if ok else f"got {got_events} / {got_amount}, expected {want}")

    # direct and hold-slot copies split by queue state, so only their sum is fixed
    for port in range(12):
        direct = actual.get(stats.ident(GROUP_PORT, port, 4), (0, 0))[0]
        held = actual.get(stats.ident(GROUP_PORT, port, 5), (0, 0))[0]
        low, high = sums.get(port, (0, 0))
        lost = len(dropped.get(port, []))
        ok = low - lost - len(flushed.get(port, [])) <= direct + held <= high - lost
        report.result(f"port{port}.direct_copy+hold_copy", ok,
                      "" if ok else f"got {direct}+{held}, expected {low - lost}..{high - lost}")
    if missing:
        report.note(f"{missing} statistics entries missing")
    report.note("latency histogram entries are not compared, since their bins depend on RTL timing")

    # check unused entries
    defined = set(stats.all_ids())
    stray = sorted(key for key, value in actual.items() if key not in defined and value != (0, 0))
    report.result("unused statistics entries", not stray,
                  f"{len(stray)} nonzero, first {stray[0]}" if stray else "")


def host_order_fits(expected, got, due):
    """Whether the RECEIVE messages of one feed are the feed's host frames in order,
    each received after it arrived, with only frames not due left out."""
    fits = [[False] * (len(expected) + 1) for _ in range(len(got) + 1)]
    fits[len(got)][len(expected)] = True
    for j in range(len(expected) - 1, -1, -1):
        fits[len(got)][j] = fits[len(got)][j + 1] and not due[j]
    for i in range(len(got) - 1, -1, -1):
        when, data = got[i]
        for j in range(len(expected) - 1, -1, -1):
            item = expected[j]
            fits[i][j] = (not due[j] and fits[i][j + 1]) or (
                item.body == data and when >= item.end_ns and fits[i + 1][j + 1])
    return fits[0][0]


def check_down_frames(report, case, results, events, receive):
    """No frame that ends while its feed is surely down reaches the tracker.
    Across a receive reset, every frame that ended before the reset began is
    decided, and the frame that the testbench placed in the first receive cycle
    after the reset is lost, because the feed stays down until it rejoins."""
    timeline = results[-1].timeline
    if not any(timeline.down[feed] for feed in (0, 1)):
        return
    decided = {id(event.source) for event in events if getattr(event, "source", None) is not None}
    wrong = [item for feed in (0, 1) for item in case.feeds[feed]
             if id(item) in decided and timeline.feed_state(feed, item.end_ns) == "down"]
    detail = f"{len(wrong)} channel frames decided while their feed was surely down"
    if wrong:
        detail += f", first on feed {'AB'[wrong[0].feed]} ending at {wrong[0].end_ns} ns"
    report.result("frames while a feed is down", not wrong, detail)

    requested = [(feed, start) for feed in (0, 1) for start, _ in timeline.rx_resets[feed]]
    if len(receive) != len(requested):
        report.result("receive resets", False, f"{len(requested)} requested, {len(receive)} recorded")
        return
    for feed, start, end in receive:
        label = f"feed {'AB'[feed]} receive reset from {start} to {end} ns"
        items = [item for item in case.feeds[feed] if item.ch is not None and item.actual_end_ns is not None]
        before = [item for item in items if start - EDGE_BEFORE_NS <= item.end_ns < start]
        lost_before = [item for item in before if id(item) not in decided]
        first = [item for item in items if item.actual_start_ns is not None
                 and item.actual_start_ns < end <= item.end_ns]
        cut = [item for item in items if item.actual_start_ns is not None
               and item.actual_start_ns < start < item.end_ns and item not in first]
        problems = []
        if any(id(item) in decided for item in cut):
            problems.append(f"the frame being received when the reset began, ending at {cut[0].end_ns} ns, "
                            f"was decided")
        if lost_before:
            problems.append(f"{len(lost_before)} frames committed before the reset never decided, "
                            f"first ending at {lost_before[0].end_ns} ns")
        if not first:
            problems.append("no channel frame on the wire in the first cycle after the reset")
        elif id(first[0]) in decided:
            problems.append(f"the frame of the first cycle after the reset, ending at {first[0].end_ns} ns, "
                            f"was decided although the feed was down")
        report.result(label, not problems, f"{len(before)} frames just before it decided, {len(cut)} in "
                      f"progress and the frame of the first cycle after it lost"
                      if not problems else "; ".join(problems))


def compare_host(report, case, result, received, counted):
    """RECEIVE messages against the host-bound frames of each feed."""
    problems = []
    for feed in (0, 1):
        expected = [item for item in case.feeds[feed]
                    if item.ch is None and item.kind not in ("fcs", "ipudp", "length")
                    and replay.in_span(item.end_ns, result.timeline.since_ns, None)
                    and result.timeline.rx_reset_state(feed, item.end_ns) != "down"]
        due = [result.timeline.host_fate(item.end_ns) == "delivered"
               and result.timeline.rx_reset_state(feed, item.end_ns) is None for item in expected]
        got = [(when, data) for when, source, data in received if source == feed]
        report.note(f"host frames of feed {'AB'[feed]}: {len(expected)} sent, {sum(due)} due at "
                    f"the host, {len(got)} received")
        if host_order_fits(expected, got, due):
            continue

        # name the first frame that explains the miss
        bodies = [data for _, data in got]
        unknown = [data for data in bodies if all(item.body != data for item in expected)]
        absent = [item for item, wanted in zip(expected, due) if wanted and item.body not in bodies]
        if unknown:
            problems.append(f"feed {'AB'[feed]}: {len(unknown)} received frames match no host frame "
                            f"of that feed")
        elif absent:
            problems.append(f"feed {'AB'[feed]}: host frame of line {absent[0].index + 1} "
                            f"at {absent[0].time_ns} ns never received")
        else:
            problems.append(f"feed {'AB'[feed]}: frames received out of order, twice, early or "
                            f"too few")
    stray = [source for _, source, _ in received if source not in (0, 1)]
    if stray:
        problems.append(f"{len(stray)} RECEIVE messages name feed {stray[0]}")

    # A bridge reset flushes frames that were already counted as received, so
    # the count is compared only in cases without one.
    total = counted.get(stats.ident(stats.GROUP_GLOBAL, 0, 0), (0, 0))[0]
    if result.timeline.bridge_resets:
        report.note("host frames: RECEIVE count not compared with global0.host_received, "
                    "since the case resets the bridge")
    elif total != len(received):
        problems.append(f"{len(received)} RECEIVE messages, global0.host_received counts {total}")
    report.result("host frames", not problems, "; ".join(problems))

    # every host-bound frame is either received or dropped
    def events(group, index, counter):
        return counted.get(stats.ident(group, index, counter), (0, 0))[0]
    bound = sum(events(GROUP_FEED, feed, 5) + events(GROUP_FEED, feed, 10) for feed in (0, 1))
    fates = events(stats.GROUP_GLOBAL, 0, 0) + sum(events(GROUP_FEED, feed, 6) for feed in (0, 1))

    # Frames that a bridge reset flushes from the host receive FIFO are counted
    # in neither, so each reset may take up to a full FIFO of the shortest ones.
    lengths = [len(item.body) for feed in (0, 1) for item in case.feeds[feed]
               if item.ch is None and item.kind not in ("fcs", "ipudp", "length")]
    flushed = len(result.timeline.bridge_resets) * (511 // -(-min(lengths, default=60) // 16))
    detail = f"{bound} host-bound frames, {fates} received or dropped"
    if result.timeline.bridge_resets:
        detail += f", up to {flushed} flushed by bridge resets"
    report.result("host frames received or dropped", bound - flushed <= fates <= bound, detail)


def check_request_wait(report, case, actual, run_end):
    """Requests of the channels that the scenario names, from the feed and
    transmitter pins alone. Every number that a frame opens above R must be
    requested after the open, every request may ask only for numbers opened
    before it, and the primary feed transmitter may stay idle no longer than
    IDLE_LIMIT_NS while an open waits. A number filled by a later frame needs
    no request. Reopenings below R and window closures are not modelled."""
    wanted = case.meta.get("scenario", {}).get("request_wait")
    if not wanted:
        return
    for ch in wanted["channels"]:
        cfg = case.registers.channel(ch)
        feed = cfg.primary
        if cfg.time_limit * 8 < run_end:
            report.result(f"ch {ch} request wait", False,
                          f"CH_TIME_LIMIT {cfg.time_limit} closes windows within the run, which the check cannot judge")
            continue

        # find opens and fills at the feed pins
        arrivals = sorted((item for items in case.feeds for item in items if item.ch == ch and not item.answer),
                          key=lambda item: item.end_ns)
        top = case.registers.staged_expect(ch)
        opens, fills = [], []
        for item in arrivals:
            seq, count = item.fields["seq"], item.fields["cnt"]
            if item.fields["eos"]:
                continue
            if seq > top:
                opens.append({"lo": top, "hi": seq, "time": item.end_ns, "left": [(top, seq)], "done": None})
            if count:
                fills.append((item.end_ns, seq, seq + count))
            top = max(top, seq + count)

        # collect the channel's requests on both transmitters
        requests = []
        for port in (12, 13):
            for start, data in actual[port]:
                request = parse_request(data, case.registers)
                if request is not None and request[0] == ch:
                    requests.append((start, request[1], request[1] + request[2]))
        requests.sort()
        stray = [(start, lo, hi) for start, lo, hi in requests
                 if uncovered([(lo, hi)], [(o["lo"], o["hi"]) for o in opens if o["time"] < start])]
        detail = f"{len(requests)} requests"
        if stray:
            start, lo, hi = stray[0]
            detail += f", {len(stray)} ask for numbers not yet opened, first {lo}+{hi - lo} at {start} ns"
        report.result(f"ch {ch} requests ask for opened numbers", not stray, detail)

        # follow each open until requests or fills cover it
        steps = sorted([(start, lo, hi, True) for start, lo, hi in requests] +
                       [(end, lo, hi, False) for end, lo, hi in fills])
        for entry in opens:
            for when, lo, hi, is_request in steps:
                if when <= entry["time"]:
                    continue
                entry["left"] = uncovered(entry["left"], [(lo, hi)])
                if not entry["left"]:
                    entry["done"] = when
                    entry["requested"] = is_request
                    break
        waiting = [entry for entry in opens if entry["done"] is None]
        longest = max(opens, key=lambda entry: (entry["done"] or run_end) - entry["time"], default=None)
        detail = f"{len(opens)} opens of {sum(o['hi'] - o['lo'] for o in opens)} numbers"
        if longest is not None:
            detail += (f", longest wait {(longest['done'] or run_end) - longest['time']} ns "
                       f"for {longest['lo']}+{longest['hi'] - longest['lo']}")
        if waiting:
            detail += f", {len(waiting)} never requested, first {waiting[0]['lo']}+{waiting[0]['hi'] - waiting[0]['lo']}"
        report.result(f"ch {ch} opened numbers requested", not waiting, detail)

        # look for opens overtaken by later ones, which a deferred request is
        overtaken, earliest = 0, None
        for entry in reversed(opens):
            if entry["done"] is None or not entry.get("requested"):
                continue
            if earliest is not None and earliest < entry["done"]:
                overtaken += 1
            earliest = entry["done"] if earliest is None else min(earliest, entry["done"])
        least = wanted.get("least_overtaken", 0)
        report.result(f"ch {ch} opens requested after a later open", overtaken >= least,
                      f"{overtaken}, at least {least} wanted")

        # measure the idle stretches of the primary transmitter while an open waits
        idle, free = [], 0
        for start, data in sorted(actual[12 + feed]):
            if start > free:
                idle.append((free, start))
            free = max(free, start + (len(data) + 12) * 8)
        idle.append((free, max(free, run_end)))
        spans = merge_spans([(entry["time"] + OPEN_NS, entry["done"] or run_end) for entry in opens])
        worst = (0, 0, 0)
        for low, high in idle:
            for first, last in spans:
                start, end = max(low, first), min(high, last)
                if end - start > worst[0]:
                    worst = (end - start, start, end)
        length, start, end = worst
        held = [entry for entry in opens if entry["time"] + OPEN_NS <= start and (entry["done"] or run_end) >= end]
        detail = f"longest {length} ns, limit {IDLE_LIMIT_NS} ns"
        if length:
            detail += (f", from {start} to {end} ns with {len(held)} opens waiting"
                       + (f", first {held[0]['lo']}+{held[0]['hi'] - held[0]['lo']}" if held else ""))
        report.result(f"ch {ch} transmitter {'AB'[feed]} idle while an open waits", length <= IDLE_LIMIT_NS, detail)


def uncovered(spans, cuts):
    """Parts of the half-open spans that no cut covers."""
    for lo, hi in cuts:
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, lo)), (max(start, hi), end)) if piece[0] < piece[1]]
    return spans


def merge_spans(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        elif start < end:
            merged.append((start, end))
    return merged


def check_spacing(report, case, events):
    """Events of one channel that reach the decision stage close together, as
    the scenario asks, so that the case keeps testing the tracker's stall."""
    wanted = case.meta.get("scenario", {}).get("spacing")
    if not wanted:
        return
    last, close, kinds = {}, 0, {}
    for event in events:
        previous = last.get(event.ch)
        if previous is not None and 0 <= event.tick - previous.tick <= wanted["ticks"]:
            close += 1
            pair = f"{previous.kind}{'ab'[previous.feed] if previous.kind == 0 and previous.feed < 2 else ''}" \
                   f"-{event.kind}{'ab'[event.feed] if event.kind == 0 and event.feed < 2 else ''}"
            kinds[pair] = kinds.get(pair, 0) + 1
        last[event.ch] = event
    shown = ", ".join(f"{pair} {count}" for pair, count in sorted(kinds.items()))
    report.result(f"events of one channel within {wanted['ticks']} cycles", close >= wanted["least"],
                  f"{close} pairs ({shown or 'none'}), at least {wanted['least']} wanted")


def check_zero_registers(report, case, directory):
    """Registers that the scenario reads after traffic and that must read zero."""
    events = [e for e in case.meta.get("scenario", {}).get("events", []) if e.get("type") == "zero_registers"]
    if not events:
        return
    try:
        reads = read_reads(os.path.join(directory, "out", "reads.txt"))
    except CaseError as problem:
        report.result("registers read as zero", False, str(problem))
        return
    wanted = [reg for event in events for reg in event["registers"]]
    answered = {reg: [value for _, number, value in reads if number == reg] for reg in wanted}
    unread = [reg for reg in wanted if not answered[reg]]
    nonzero = [(reg, values) for reg, values in answered.items() if any(values)]
    detail = f"{len(wanted)} registers"
    if unread:
        detail += f", 0x{unread[0]:04X} and {len(unread) - 1} more never answered"
    if nonzero:
        detail += ", " + ", ".join(f"0x{reg:04X} = {max(values)}" for reg, values in nonzero)
    report.result("registers read as zero", not unread and not nonzero, detail)


def check_zero(report, case, counted):
    """Statistics entries that the scenario requires to stay at zero in the run,
    and entries that the run must reach, so that the case keeps its load."""
    scenario = case.meta.get("scenario", {})
    wanted = [(label, 0, 0) for label in scenario.get("zero", [])]
    wanted += [(label, least, None) for label, least in sorted(scenario.get("run_at_least", {}).items())]
    for label, least, most in wanted:
        name = f"zero {label}" if most == 0 else f"run {label}"
        key = next((k for k in stats.all_ids() if stats.name(k) == label), None)
        if key is None:
            report.result(name, False, "no such statistics entry")
            continue
        events = counted.get(key, (None, None))[0]
        ok = events is not None and events >= least and (most is None or events <= most)
        report.result(name, ok, f"{events} events in the run" + ("" if most == 0 else f", at least {least} wanted"))


def check_exact(report, case, counted):
    """Statistics entries whose event count, and amount where given, the run
    must reach exactly, for rules that the model is not trusted to judge."""
    wanted = case.meta.get("scenario", {}).get("exact", {})
    for label, figures in sorted(wanted.items()):
        key = next((k for k in stats.all_ids() if stats.name(k) == label), None)
        if key is None:
            report.result(f"exact {label}", False, "no such statistics entry")
            continue
        events, amount = counted.get(key, (None, None))
        ok = events == figures[0] and (len(figures) < 2 or amount == figures[1])
        detail = f"{events} events" + (f" of amount {amount}" if len(figures) > 1 else "")
        want = f"{figures[0]}" + (f" of amount {figures[1]}" if len(figures) > 1 else "")
        report.result(f"exact {label}", ok, f"{detail} in the run, {want} wanted")


def check_overflows(report, overflowed, counted):
    """Channel frames that never reached the tracker while the gap unit could
    hold it back, each counted as a buffer overflow of its feed."""
    for feed in (0, 1):
        lost = overflowed[feed]
        events = counted.get(stats.ident(GROUP_FEED, feed, 4), (None, None))[0]
        detail = f"{len(lost)} frames never decided, feed{feed}.buffer_overflow counts {events}"
        if lost:
            detail += f", first ending at {lost[0].end_ns} ns"
        report.result(f"feed {'AB'[feed]} frames lost while held back", events == len(lost), detail)


def check_reset_counts(report, case, result, counted, logged):
    """Feed counter 0 of a feed across its receive resets. Every frame that
    ended more than before_ns before a RESET command or began more than
    after_ns after the feed rejoined must be counted. A frame between the two
    times may be the one being received or one sent while the feed was down,
    so it may be counted or not."""
    wanted = case.meta.get("scenario", {}).get("reset_counts")
    if not wanted:
        return
    feed = FEED_NAMES[wanted["feed"]]
    label = f"feed {wanted['feed']} frames counted across its receive resets"
    windows = result.timeline.rx_resets[feed]
    if not windows:
        report.result(label, False, "the case has no receive reset of the feed")
        return
    items = [item for item in case.feeds[feed] if not logged or item.actual_end_ns is not None]
    sure, between = [], []
    for item in items:
        start = item.actual_start_ns if item.actual_start_ns is not None else item.time_ns
        outside = all(item.end_ns < down - wanted["before_ns"] or start > up + wanted["after_ns"]
                      for down, up in windows)
        (sure if outside else between).append(item)
    events, amount = counted.get(stats.ident(GROUP_FEED, feed, 0), (None, None))
    low_amount = sum(min(len(item.body), 2044) for item in sure)
    high_amount = low_amount + sum(min(len(item.body), 2044) for item in between)
    ok = events is not None and len(sure) <= events <= len(sure) + len(between) \
        and low_amount <= amount <= high_amount
    report.result(label, ok, f"{events} events of amount {amount}; {len(sure)} frames ended more than "
                             f"{wanted['before_ns']} ns before a RESET command or began more than "
                             f"{wanted['after_ns']} ns after the rejoin, {len(between)} between")


def check_frame_balance(report, case, counted):
    """Statistics entries whose event counts add up to the channel frames on
    both feeds, so that every frame is decided once or counted as lost."""
    labels = case.meta.get("scenario", {}).get("frame_balance", [])
    if not labels:
        return
    total, parts, problems = 0, [], []
    for label in labels:
        key = next((k for k in stats.all_ids() if stats.name(k) == label), None)
        events = counted.get(key, (None, None))[0] if key is not None else None
        if events is None:
            problems.append(f"{label} not read")
            continue
        total += events
        parts.append(f"{label} {events}")
    frames_sent = sum(1 for feed in (0, 1) for item in case.feeds[feed]
                      if item.ch is not None and not item.answer)
    detail = f"{' + '.join(parts)} = {total}, {frames_sent} channel frames sent"
    if problems:
        detail += "; " + ", ".join(problems)
    report.result("every channel frame decided or counted lost", not problems and total == frames_sent, detail)


def check_delivered(report, case, actual):
    """Ports that must carry every packet of a channel once, in sequence order,
    whatever else the case does to the tracker."""
    wanted = case.meta.get("scenario", {}).get("delivered", {})
    for text, ports in sorted(wanted.items()):
        ch = int(text)
        packets = {}
        for feed in (0, 1):
            for item in case.feeds[feed]:
                if item.ch == ch and not item.answer:
                    packets.setdefault(item.fields["seq"], item.parsed.payload)
        order = [packets[seq] for seq in sorted(packets)]
        known = set(order)
        for port in ports:
            got = [frames.Parsed(data).payload for _, data in actual[port]]
            got = [payload for payload in got if payload in known]
            first = first_difference(order, got)
            detail = f"{len(got)} of {len(order)} packets of ch {ch}"
            if got != order:
                detail += f", first wrong or missing at packet {first}"
            report.result(f"port {port} carries ch {ch}", got == order, detail)


def check_expectations(report, case, results):
    """Events that the scenario was written to produce, counted in the model
    run over every epoch between core resets."""
    wanted = case.meta.get("scenario", {}).get("expect", {})
    for label, least in sorted(wanted.items()):
        if label.endswith(".answer_dispatched"):
            ch = int(label[2:label.index(".")])
            got = sum(1 for run in results for d in run.tracker.dispatches if d.ch == ch and d.event.answer)
        else:
            key = next((k for k in stats.all_ids() if stats.name(k) == label), None)
            if key is None:
                report.result(f"expect {label}", False, "no such statistics entry")
                continue
            got = sum(run.expect.low.events.get(key, 0) for run in results)
        report.result(f"expect {label}", got >= least, f"{got} in the model run, at least {least} wanted")


def undecided_slots(decisions, busy_at):
    """Hold decisions that the slot pool may take otherwise than the model.

    busy_at(tick) bounds the slots that may still be out of the pool at that
    tick, given up by the tracker or taken by the replicator. The tracker gets
    any other free slot, so it is sure of one while it holds fewer than
    TRACKER_SLOTS with the busy ones, and sure of none at TRACKER_SLOTS.

    The exception is the cycle after a hold. The pool then shows the
    tracker's spare, and if there is none, a slot may still be on its way
    from the replicator's port and is shown a cycle later. A decision in
    that cycle is returned apart, as in flight, whenever the model holds.
    Returns (undecided, in_flight), each a list of (decision, busy)."""
    undecided, in_flight = [], []
    previous_hold = None
    for decision in decisions:
        busy = busy_at(decision.tick)
        sure_hold = TRACKER_SLOTS - decision.held - busy >= 1
        sure_overflow = decision.held >= TRACKER_SLOTS
        if decision.hold and previous_hold == decision.tick - 1:
            in_flight.append((decision, busy))
        elif not (sure_hold and decision.hold or sure_overflow and not decision.hold):
            undecided.append((decision, busy))
        if decision.hold:
            previous_hold = decision.tick
    return undecided, in_flight


def check_slots(report, results, actual, counted, slow):
    """Hold decisions that the model takes are the ones the slot pool makes."""
    # end of each port copy on the wire
    ends = {}
    for port in range(12):
        items = [item for result in results for item in result.ports[port]]
        position = 0
        for item in items:
            if position < len(actual[port]) and actual[port][position][1] == item.data:
                start, data = actual[port][position]
                ends[id(item)] = start + frames.wire_ns(len(data) + 4)
                position += 1
            elif port in slow:
                ends[id(item)] = None

    # replicator takes seen in the port counters
    took = False
    for port in range(12):
        entries = [counted.get(stats.ident(GROUP_PORT, port, counter)) for counter in (2, 3, 5)]
        if None in entries:
            took = True
            break
        slot_drops, released, held = (entry[0] for entry in entries)
        took = took or slot_drops > 0 or held > released

    total, undecided, in_flight = 0, [], []
    for result in results:
        tracker = result.tracker
        tick0 = result.timeline.tick0_ns
        copies = {}
        for items in result.ports.values():
            for item in items:
                copies.setdefault(id(item.dispatch), []).append(item)

        def bound(dispatch, tick):
            last = tick
            for item in copies.get(id(dispatch), []) if dispatch is not None else []:
                if id(item) not in ends:
                    return float("inf")
                if ends[id(item)] is not None:
                    last = max(last, -(-(ends[id(item)] - tick0) // 8))
            return last + SLOT_RETURN_TICKS

        spans = [(r.tick, bound(r.dispatch, r.tick)) for r in tracker.slot_returns]
        if took:
            spans += [(d.tick, bound(d, d.tick)) for d in tracker.dispatches if not d.released]

        def busy_at(tick):
            return sum(1 for start, end in spans if start < tick <= end)

        total += len(tracker.slot_decisions)
        found = undecided_slots(tracker.slot_decisions, busy_at)
        undecided += found[0]
        in_flight += found[1]

    regime = "after replicator takes" if took else "with no replicator take"
    detail = f"packets that needed a slot: {total}, {regime}"
    if undecided:
        decision, busy = undecided[0]
        detail += (f", {len(undecided)} depend on when slots come back, first at tick {decision.tick} "
                   f"with {decision.held} held and up to {busy} busy")
    if in_flight:
        detail += (f", {len(in_flight)} held in the cycle after a hold, left to the counter checks, "
                   f"first at tick {in_flight[0][0].tick}")
    report.result("slot decisions", not undecided, detail)

def check_expect_reads(report, case, results, directory):
    """CH_EXPECT_LO and CH_EXPECT_HI reads while the expected number moves.

    A read of LO returns a value that E held between the read action and its
    answer, and latches the high half. A read of HI returns the half that the
    last LO read of the same channel latched, so every LO and HI pair is a
    value that E really held."""
    numbers = {}
    for ch in range(32):
        numbers[regs.channel_reg(ch, regs.CH_EXPECT_LO)] = (ch, "lo")
        numbers[regs.channel_reg(ch, regs.CH_EXPECT_HI)] = (ch, "hi")
    issued = [action for action in sorted(case.actions, key=lambda a: a.time_ns)
              if action.name == "R" and action.args[0] in numbers]
    if not issued:
        return
    try:
        answers = [entry for entry in read_reads(os.path.join(directory, "out", "reads.txt"))
                   if entry[1] in numbers]
    except CaseError as problem:
        report.result("CH_EXPECT reads", False, str(problem))
        return
    if len(answers) != len(issued):
        report.result("CH_EXPECT reads", False, f"{len(issued)} reads issued, {len(answers)} answered")
        return

    # values of E over time, in ns
    history = {ch: [(float("-inf"), 1)] for ch in range(32)}
    for result in results:
        for tick, ch, expected in result.expected:
            history[ch].append((result.timeline.ns(tick), expected))

    def held_between(ch, first_ns, last_ns):
        values, before = set(), history[ch][0][1]
        for when, value in history[ch]:
            if when <= first_ns:
                before = value
            elif when <= last_ns:
                values.add(value)
        return values | {before}

    latched, problems, moved, pairs = {}, [], 0, 0
    for action, (answer_ns, number, value) in zip(issued, answers):
        ch, half = numbers[number]
        if half == "lo":
            candidates = held_between(ch, action.time_ns - EXPECT_MARGIN_NS, answer_ns + EXPECT_MARGIN_NS)
            moved += len(candidates) > 1
            if value not in {candidate & 0xFFFFFFFF for candidate in candidates}:
                problems.append(f"ch {ch} LO read at {action.time_ns} ns returned 0x{value:08X}, "
                                f"which E did not hold then")
            latched[ch] = [candidate for candidate in candidates if candidate & 0xFFFFFFFF == value]
            continue
        if ch not in latched:
            problems.append(f"ch {ch} HI read at {action.time_ns} ns with no LO read before it")
            continue
        pairs += 1
        if not any(candidate >> 32 == value for candidate in latched[ch]):
            whole = [f"0x{candidate:X}" for candidate in latched[ch]]
            problems.append(f"ch {ch} HI read at {action.time_ns} ns returned 0x{value:08X}, "
                            f"torn from the LO read before it ({', '.join(whole) or 'no value'})")
    detail = (f"{len(issued)} reads, {pairs} HI reads against their latched LO, {moved} LO reads "
              f"while E moved")
    if problems:
        detail += f"; {len(problems)} problems, first: {problems[0]}"
    report.result("CH_EXPECT reads", not problems and pairs > 0, detail)


def check_latency_max(report, case, pairs, directory):
    """PORT_LAT_MAX of the ports that the scenario names, read after traffic.
    Each read must be no less than the largest latency at the pins of a frame
    started since the last write before it, less the offset of the measured
    figure. A figure too large to show may read as anything larger."""
    ports = case.meta.get("scenario", {}).get("latency_max", [])
    if not ports:
        return
    try:
        reads = read_reads(os.path.join(directory, "out", "reads.txt"))
    except CaseError as problem:
        report.result("PORT_LAT_MAX", False, str(problem))
        return
    for port in ports:
        name = f"port{port} PORT_LAT_MAX"
        number = regs.port_reg(port, regs.PORT_LAT_MAX)
        actions = sorted((action for action in case.actions
                          if action.name in ("W", "R") and action.args[0] == number), key=lambda a: a.time_ns)
        issued = [action for action in actions if action.name == "R"]
        answers = [entry for entry in reads if entry[1] == number]
        if not issued or len(answers) != len(issued):
            report.result(name, False, f"{len(issued)} reads issued, {len(answers)} answered")
            continue
        for action, (answer_ns, _, value) in zip(issued, answers):
            cleared = max((a.time_ns for a in actions if a.name == "W" and a.time_ns < action.time_ns),
                          default=float("-inf"))
            latencies = [start - item.dispatch.event.end_ns for item, (start, _) in pairs.get(port, [])
                         if item.dispatch.event.end_ns is not None
                         and cleared + CLEAR_MARGIN_NS <= start < action.time_ns]
            if not latencies:
                report.result(name, False, f"read at {action.time_ns} ns with no frame started on the port "
                                           f"since the write before it")
                continue
            worst = max(latencies)
            least = worst - LATENCY_OFFSET_NS
            report.result(name, value >= least,
                          f"read {value} ns at {answer_ns} ns, largest latency at the pins {worst} ns "
                          f"over {len(latencies)} frames, at least {least} ns wanted")


def compare_timing(report, result, actual, slow, pairs=None, resets=(), held_back_ns=None, least_wait_ns=None):
    """Latency and start skew on idle ports, for frames forwarded live from a feed.

    A port is not idle while a reset holds it, so a frame that arrives from
    LATENCY_LIMIT_NS before a reset until the reset request ends is not judged.
    The latency of a frame that ends after held_back_ns is not judged either,
    because the gap unit may then hold the tracker back, but the longest of
    them must reach least_wait_ns, so that the case still holds it back."""
    starts = {}
    worst_latency, worst_skew, checked, held = 0, 0, 0, 0
    waited, worst_waited = 0, 0
    for port in range(12):
        if pairs is not None:
            matched = pairs[port]
        elif port in slow or len(actual[port]) != len(result.ports[port]):
            continue
        else:
            matched = list(zip(result.ports[port], actual[port]))
        previous_end = None
        for item, (start, data) in matched:
            event = item.dispatch.event
            idle = previous_end is None or event.end_ns is None or previous_end <= event.end_ns
            previous_end = start + frames.wire_ns(len(data) + 4)
            if item.dispatch.released or event.answer or event.end_ns is None or not idle:
                continue
            if any(start - LATENCY_LIMIT_NS <= event.end_ns <= end for _, start, end in resets):
                held += 1
                continue
            starts.setdefault(id(item.dispatch), []).append((port, start, event))
    late, skewed = [], []
    for entries in starts.values():
        event = entries[0][2]
        for port, start, _ in entries:
            latency = start - event.end_ns
            if held_back_ns is not None and event.end_ns >= held_back_ns:
                waited += 1
                worst_waited = max(worst_waited, latency)
                continue
            worst_latency = max(worst_latency, latency)
            checked += 1
            if latency > LATENCY_LIMIT_NS or latency < 0:
                late.append((port, event, latency))
        times = [start for _, start, _ in entries]
        skew = max(times) - min(times)
        worst_skew = max(worst_skew, skew)
        if skew > SKEW_LIMIT_NS:
            skewed.append((event, skew))
    # note cases without live frames
    live = any(not item.dispatch.released and not item.dispatch.event.answer
               for items in result.ports.values() for item in items)
    if not live and not starts:
        report.note("latency and start skew: the model forwards no live frame in this case")
        return
    detail = f"{checked} starts, worst {worst_latency} ns"
    if held:
        detail += f", {held} port copies held by resets not judged"
    if waited:
        detail += f", {waited} starts after the hold-back began not judged (worst {worst_waited} ns)"
    if late:
        port, event, latency = late[0]
        detail += f", {len(late)} outside 0..{LATENCY_LIMIT_NS} ns, first port {port} ch {event.ch} seq {event.seq} {latency} ns"
    report.result("latency", checked > 0 and not late, detail)
    if least_wait_ns is not None:
        report.result("tracker held back", worst_waited >= least_wait_ns,
                      f"{waited} starts after the hold-back could begin, worst {worst_waited} ns, "
                      f"at least {least_wait_ns} ns wanted")
    detail = f"{len(starts)} frames, worst {worst_skew} ns"
    if skewed:
        detail += f", {len(skewed)} above {SKEW_LIMIT_NS} ns"
    report.result("start skew", len(starts) > 0 and not skewed, detail)


def check(directory):
    report = Report()
    out = os.path.join(directory, "out")
    try:
        case = Case(directory)
        report.note(f"case {directory}: {len(case.feeds[0])} + {len(case.feeds[1])} feed frames, "
                    f"{len(case.answers)} answer frames")
        logged = [read_feed_log(os.path.join(out, f"rx_{name}.txt"), case.feeds[feed])
                  for feed, name in ((0, "A"), (1, "B"))]
        if any(logged):
            report.note(f"feed end times from the testbench logs ({logged[0]} + {logged[1]} frames)")
        else:
            report.note("feed end times from the case files, since out/rx_A.txt and rx_B.txt are absent")
        events = replay.parse_trace(os.path.join(out, "trace.txt"))
        actual = {port: read_port(os.path.join(out, f"port_{port}.txt")) for port in range(14)}
        counted = read_stats(os.path.join(out, "stats.txt"))
        received = read_host(os.path.join(out, "host.txt"))
        recorded = read_resets(os.path.join(out, "resets.txt"))
        resets, accesses, origin, receive = recorded if recorded is not None else ([], [], None, [])
        cuts = {port: read_cuts(os.path.join(out, f"cut_{port}.txt")) for port in range(14)} \
            if recorded is not None else {port: [] for port in range(14)}
    except (CaseError, OSError, ValueError) as problem:
        report.result("input files", False, str(problem))
        return report
    if not events:
        report.result("trace", False, "trace.txt holds no event")
        return report
    if recorded is None:
        report.note("no out/resets.txt, so the run is taken to have no transmit or core reset")
    for kind, start, end in resets:
        report.note(f"{kind} reset from {start} ns to {end} ns")

    # split trace at core resets
    run_end = max([start for items in actual.values() for start, _ in items] + [0])
    cores = [(start, end) for kind, start, end in resets if kind == "core"]
    epochs = replay.split_epochs(events)
    if len(epochs) != len(cores) + 1:
        report.result("trace epochs", False, f"the tick count restarts {len(epochs) - 1} times, "
                                             f"{len(cores)} core resets recorded")
        return report
    matched = replay.match_frames(case, events)
    results = []
    for number, epoch in enumerate(epochs):
        since = cores[number - 1][1] if number > 0 else None
        until = cores[number][0] if number < len(cores) else None
        share = matched if number == len(cores) else ([], [])
        result = replay.run(case, epoch, since_ns=since, until_ns=until, matched=share)
        tick0 = result.timeline.tick0_ns
        end_tick = epoch[-1].tick if until is not None else max(epoch[-1].tick, (run_end - tick0) // 8)
        result = replay.run(case, epoch, tick0_ns=tick0, end_tick=end_tick, since_ns=since,
                            until_ns=until, matched=share)
        for request in result.requests:
            if request.time_ns > (run_end if until is None else until) - TAIL_NS:
                request.optional = True
        # Reset windows are judged on the testbench's own time base, because
        # the estimated tick origin puts a dispatch up to the shortest
        # decision delay early.
        start_ns = origin if number == 0 else cores[number - 1][1]
        for items in result.ports.values():
            for item in items:
                item.dispatch_ns = (result.timeline.ns(item.dispatch.tick) if start_ns is None
                                    else start_ns + 8 * item.dispatch.tick)
        report.note(f"trace: {len(epoch)} events, tick origin at {tick0} ns, "
                    f"{len(result.tracker.dispatches)} dispatches, {len(result.requests)} requests")
        for problem in result.errors[:20]:
            report.note(problem)
        results.append(result)
    result = results[-1]
    errors = [problem for run in results for problem in run.errors]
    report.result("trace replay", not errors, f"{len(errors)} problems")

    # check sent frames decided
    sent = [item for item in result.unseen if not any(logged) or item.actual_end_ns is not None]
    sent = [item for item in sent
            if not any(start - UNDECIDED_NS <= item.end_ns < end for start, end in cores)
            and result.timeline.rx_reset_state(item.feed, item.end_ns) is None]
    scenario = case.meta.get("scenario", {})
    hold_back = scenario.get("hold_back", {})
    held_back_ns = None
    overflowed = {}
    if hold_back:
        held_back_ns = hold_back["from_ns"] + scenario.get("lead_ns", LEAD_NS)
        overflowed = {feed: [item for item in sent if item.feed == feed and item.end_ns >= held_back_ns]
                      for feed in (0, 1)}
        sent = [item for item in sent if item.end_ns < held_back_ns]
        check_overflows(report, overflowed, counted)
    result.deferred_channels = scenario.get("deferred_requests", [])
    detail = ""
    if sent:
        detail = (f"{len(sent)} good channel frames never reached the tracker, first on "
                  f"feed {'AB'[sent[0].feed]} at {sent[0].time_ns} ns")
    report.result("feed frames decided", not sent, detail)
    check_down_frames(report, case, results, events, receive)

    # ports, transmitters, statistics, timing
    slow = set(case.meta.get("slow_ports", []))
    lag_events = {port: counted.get(stats.ident(GROUP_PORT, port, 1), (0, 0))[0] for port in range(12)}
    dropped, flushed, pairs = {}, {}, None
    if resets:
        pairs = {}
        if slow:
            report.result("slow ports", False, "a case with resets cannot have slow ports")
        ports = {port: [item for run in results for item in run.ports[port]] for port in range(12)}
        for port in range(12):
            flushed[port], pairs[port] = compare_port_resets(report, port, ports[port], actual[port],
                                                             cuts[port], resets)
        check_first_after(report, resets, ports, pairs)
        pairs = {port: [pair for pair in pairs[port] if pair[0] in result.ports[port]]
                 for port in range(12)}
        flushed = {port: [item for item in flushed[port] if item in result.ports[port]]
                   for port in range(12)}
    else:
        pairs = {}
        for port in range(12):
            dropped[port], pairs[port], flushed[port] = compare_port(
                report, port, result.ports[port], actual[port], slow, lag_events[port])
    result.requests = [request for run in results for request in run.requests]
    apart = set(case.meta.get("scenario", {}).get("request_wait", {}).get("channels", []))
    observed, lost = compare_transmitters(report, result, actual, resets, cuts, results, apart)
    check_request_wait(report, case, actual,
                       max([run_end] + [item.end_ns for items in case.feeds for item in items]))
    compare_stats(report, result, counted, dropped, lag_events, observed, flushed, lost, overflowed)
    check_slots(report, results, actual, counted, slow)
    compare_host(report, case, result, received, counted)
    compare_timing(report, result, actual, slow, pairs, resets, held_back_ns, hold_back.get("least_wait_ns"))
    check_latency_max(report, case, pairs, directory)
    check_probes(report, directory, resets, accesses)
    check_expect_reads(report, case, results, directory)
    check_zero(report, case, counted)
    check_exact(report, case, counted)
    check_reset_counts(report, case, result, counted, any(logged))
    check_frame_balance(report, case, counted)
    check_delivered(report, case, actual)
    check_zero_registers(report, case, directory)
    check_spacing(report, case, events)
    check_expectations(report, case, results)
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare a testbench run with the model")
    parser.add_argument("name", help="case name under build/cases, or a case directory")
    parser.add_argument("--cases", default="build/cases")
    args = parser.parse_args(argv)
    directory = args.name if os.path.isdir(args.name) else os.path.join(args.cases, args.name)
    try:
        report = check(directory)
    except Exception:
        traceback.print_exc()
        print("check: the model crashed, so nothing was compared")
        print("0 passed, 1 failed", flush=True)
        return 1
    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
