# Gap ranges and request builder
from . import moldudp64, stats

# A request whose range is cut or closed this many ticks after it fell due
# may or may not be sent by the gap unit, so it is optional in a check.
GRACE = 32

# Four channels share each bank of entries.
BANK_CHANNELS = 4
BANK_ENTRIES = 64


class Request:
    def __init__(self, tick, ch, seq, count, feed, retry):
        self.tick = tick
        self.ch = ch
        self.seq = seq
        self.count = count
        self.feed = feed
        self.retry = retry
        self.optional = False
        self.feed_certain = True

    def __repr__(self):
        flag = "?" if self.optional else ""
        return f"Request(t={self.tick} ch={self.ch} {self.seq}+{self.count} feed={self.feed}{flag})"


class Range:
    def __init__(self, lo, hi, due):
        self.lo = lo
        self.hi = hi
        self.due = due


def earliest(dues):
    """Earliest due tick of merged ranges, None if none is ever retried."""
    known = [due for due in dues if due is not None]
    return min(known) if known else None


class GapBanks:
    """Open ranges per channel and the requests that the builder sends."""

    def __init__(self, retry_of, feed_of, counters=None):
        self.retry_of = retry_of
        self.feed_of = feed_of
        self.counters = counters
        self.ranges = {}
        self.requests = []
        self.ops = []
        self.history = {}
        self.lost = 0

    def bank_used(self, ch):
        bank = ch // BANK_CHANNELS
        return sum(len(self.ranges.get(other, []))
                   for other in range(bank * BANK_CHANNELS, (bank + 1) * BANK_CHANNELS))

    def count_lost(self):
        self.lost += 1
        if self.counters is not None:
            self.counters.count(stats.GROUP_GLOBAL, 0, "gap_op_lost")

    def channel_ranges(self, ch):
        return [(r.lo, r.hi) for r in self.ranges.get(ch, [])]

    def record(self, tick, ch):
        self.history.setdefault(ch, []).append((tick, self.channel_ranges(ch)))

    def could_request(self, ch, seq, count, first_tick, last_tick):
        """True if a range piece (seq, count) was open at some tick in the window."""
        states = self.history.get(ch, [])
        earlier = [ranges for tick, ranges in states if tick <= first_tick]
        during = [ranges for tick, ranges in states if first_tick < tick <= last_tick]
        for ranges in earlier[-1:] + during:
            for lo, hi in ranges:
                start = lo
                while start < hi:
                    piece = min(hi - start, moldudp64.MAX_REQUEST)
                    if start == seq and piece == count:
                        return True
                    start += piece
        return False

    def open(self, tick, ch, lo, hi):
        self.ops.append((tick, "open", ch, lo, hi))
        if hi <= lo:
            return
        self.run_until(tick)
        item = Range(lo, hi, tick)
        self._send(tick, ch, item, retry=False)

        # merge with every range it overlaps or touches, reusing the first entry
        items = self.ranges.setdefault(ch, [])
        touching = [other for other in items if other.lo <= hi and lo <= other.hi]
        if not touching and self.bank_used(ch) >= BANK_ENTRIES:
            self.count_lost()
            return
        merged = Range(min([lo] + [other.lo for other in touching]),
                       max([hi] + [other.hi for other in touching]),
                       earliest([item.due] + [other.due for other in touching]))
        self.ranges[ch] = [other for other in items if other not in touching] + [merged]
        self.record(tick, ch)

    def fill(self, tick, ch, lo, hi):
        self.ops.append((tick, "fill", ch, lo, hi))
        self.run_until(tick)
        full = self.bank_used(ch) >= BANK_ENTRIES
        kept = []
        for item in self.ranges.get(ch, []):
            if hi <= item.lo or lo >= item.hi:
                kept.append(item)
                continue
            if item.lo < lo and hi < item.hi and full:
                # a split in a full bank leaves the range whole
                self.count_lost()
                kept.append(item)
                continue
            if item.lo < lo:
                kept.append(Range(item.lo, lo, item.due))
            if hi < item.hi:
                kept.append(Range(hi, item.hi, item.due))
        if ch in self.ranges:
            self.ranges[ch] = kept
            self.record(tick, ch)
        self._mark_recent(tick, ch, lo, hi)

    def close(self, tick, ch):
        self.ops.append((tick, "close", ch, 0, 0))
        self.run_until(tick)
        self.ranges.pop(ch, None)
        self.record(tick, ch)
        self._mark_recent(tick, ch, 0, 1 << 64)

    def run_until(self, tick):
        """Send every retry that falls due at or before tick."""
        while True:
            pending = [(item.due, ch, item) for ch, items in self.ranges.items()
                       for item in items if item.due is not None and item.due <= tick]
            if not pending:
                return
            when, ch, item = min(pending, key=lambda entry: (entry[0], entry[1]))
            self._send(when, ch, item, retry=True)

    def _send(self, tick, ch, item, retry):
        # split long ranges
        seq = item.lo
        while seq < item.hi:
            count = min(item.hi - seq, moldudp64.MAX_REQUEST)
            feed, certain = self.feed_of(ch, tick)
            request = Request(tick, ch, seq, count, feed, retry)
            request.feed_certain = certain
            self.requests.append(request)
            seq += count

        # a zero retry interval sends the request once
        interval = self.retry_of(ch)
        item.due = tick + interval if interval else None

    def _mark_recent(self, tick, ch, lo, hi):
        for request in reversed(self.requests):
            if tick - request.tick > GRACE:
                break
            if request.ch == ch and request.seq < hi and lo < request.seq + request.count:
                request.optional = True
