# Tracker fixtures
import pytest

from model.arbiter import EXPIRE, PACKET, REARM, RELEASE, Event, Tracker
from model.gaps import GapBanks
from model.regs import ChannelConfig


class Bench:
    """One channel of the tracker with its gap banks, driven event by event."""

    def __init__(self, expected=100, **settings):
        values = dict(time_limit=100, count_limit=50, retry=40, primary=0, enable=True,
                      subscribe=1)
        values.update(settings)
        self.config = ChannelConfig(**values)
        self.up = {0: True, 1: True}
        self.gaps = GapBanks(lambda ch: self.config.retry, self.request_feed)
        self.tracker = Tracker(lambda ch: self.config, lambda feed, tick: self.up[feed], self.gaps)
        self.tracker.event(Event(0, REARM, 0, seq=expected))

    def request_feed(self, ch, tick):
        primary = self.config.primary
        return (primary if self.up[primary] else 1 - primary), True

    def packet(self, tick, seq, cnt, feed=0, answer=False, eos=False, sess_ok=True):
        event = Event(tick, PACKET, 0, feed, answer, seq, cnt, eos, sess_ok, 100,
                      frame=f"{seq}+{cnt}".encode())
        return self.tracker.packet(self.enter(event))

    def release(self, tick, seq, cnt):
        return self.tracker.release(self.enter(Event(tick, RELEASE, 0, seq=seq, cnt=cnt)))

    def expire(self, tick, seq=None):
        return self.tracker.expire(self.enter(Event(tick, EXPIRE, 0, seq=seq)))

    def enter(self, event):
        self.tracker.last_tick = event.tick
        self.gaps.run_until(event.tick)
        self.tracker.check_expiries(event.tick)
        return event

    def drain(self, tick):
        """Serve every due release or free, one per cycle."""
        while self.tracker.due_internal(0):
            held = self.tracker.due_internal(0)[0]
            tick += 1
            self.release(tick, held.seq, held.cnt)
        return tick

    def count(self, name):
        return self.tracker.counters.get(0, 0, name)[0]

    def amount(self, name):
        return self.tracker.counters.get(0, 0, name)[1]

    @property
    def state(self):
        return self.tracker.channels[0]

    @property
    def sent(self):
        return [(d.event.seq, d.event.cnt, d.released) for d in self.tracker.dispatches]

    @property
    def ranges(self):
        return self.gaps.channel_ranges(0)

    @property
    def requests(self):
        return [(r.tick, r.seq, r.count) for r in self.gaps.requests]


@pytest.fixture
def bench():
    return Bench()
