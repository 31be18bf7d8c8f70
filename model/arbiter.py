# Sequence tracker and window arbiter
from .stats import Counters

NSLOT = 48
# The pool moves the replicator's last offered slot to the tracker, so the
# tracker can hold every slot.
TRACKER_SLOTS = NSLOT
EXPIRY_SLACK = 256

PACKET, EXPIRE, RELEASE, REARM = 0, 1, 2, 3


class Event:
    """One tracker event, as the trace records it."""

    def __init__(self, tick, kind, ch, feed=0, answer=False, seq=0, cnt=0, eos=False,
                 sess_ok=True, length=0, frame=None, end_ns=None):
        self.tick = tick
        self.kind = kind
        self.ch = ch
        self.feed = feed
        self.answer = answer
        self.seq = seq
        self.cnt = cnt
        self.eos = eos
        self.sess_ok = sess_ok
        self.length = length
        self.frame = frame
        self.end_ns = end_ns

    def trace_line(self):
        return (f"{self.tick} {self.kind} {self.feed} {int(self.answer)} {self.ch} {self.seq} "
                f"{self.cnt} {int(self.eos)} {int(self.sess_ok)} {self.length}")


class Held:
    def __init__(self, slot, ch, seq, cnt, event):
        self.slot = slot
        self.ch = ch
        self.seq = seq
        self.cnt = cnt
        self.event = event


class SlotDecision:
    """A packet that needed a hold slot, and the slots held when it came."""

    def __init__(self, tick, held, hold):
        self.tick = tick
        self.held = held
        self.hold = hold


class SlotReturn:
    """A held record given up, with its released dispatch, if any."""

    def __init__(self, tick, dispatch=None):
        self.tick = tick
        self.dispatch = dispatch


class Dispatch:
    def __init__(self, tick, ch, event, released, optional=False):
        self.tick = tick
        self.ch = ch
        self.event = event
        self.released = released
        self.optional = optional


class Channel:
    def __init__(self):
        self.expected = 0
        self.requested = 0
        self.announced = 0
        self.window = False
        self.t0 = 0
        self.held_msgs = 0
        self.expiry_missed = False
        self.count_since = None


class Tracker:
    """Sequence tracker rules for all channels, one event at a time."""

    def __init__(self, config, feed_up, gaps, counters=None, feed_uncertain=None, limit_since=None):
        self.config = config
        self.feed_up = feed_up
        self.feed_uncertain = feed_uncertain
        self.limit_since = limit_since
        self.gaps = gaps
        self.counters = counters or Counters()
        self.channels = [Channel() for _ in range(32)]
        self.held = {}
        self.dispatches = []
        self.slot_decisions = []
        self.slot_returns = []
        self.errors = []
        self.session_flags = 0
        self.last_tick = 0

    # record look-ups

    def held_of(self, ch):
        return sorted((h for h in self.held.values() if h.ch == ch), key=lambda h: h.seq)

    def free_slot(self):
        if len(self.held) >= TRACKER_SLOTS:
            return None
        for slot in range(NSLOT):
            if slot not in self.held:
                return slot
        return None

    def deadline(self, ch):
        state = self.channels[ch]
        if not state.window:
            return None
        return state.t0 + self.config(ch).time_limit + 1

    def due_internal(self, ch):
        """Held packets of a channel that wait for a release or free event."""
        state = self.channels[ch]
        return [h for h in self.held_of(ch) if h.seq <= state.expected]

    def error(self, tick, text):
        self.errors.append(f"tick {tick}: {text}")

    def count(self, ch, counter, amount=0):
        self.counters.channel(ch, counter, amount)

    # gap operations

    def open_gap(self, tick, ch, upto):
        state = self.channels[ch]
        if upto > state.requested:
            self.gaps.open(tick, ch, max(state.expected, state.requested), upto)
            state.requested = upto
        if not state.window:
            state.window = True
            state.t0 = tick
            state.expiry_missed = False

    def fill(self, tick, ch, lo, hi):
        state = self.channels[ch]
        self.gaps.fill(tick, ch, lo, hi)
        state.requested = max(state.requested, hi)

    def announce(self, ch, value):
        state = self.channels[ch]
        state.announced = max(state.announced, value)

    # event entry

    def check_expiries(self, tick):
        for ch in range(32):
            state = self.channels[ch]
            due = self.expiry_due(ch)
            if due is not None and not state.expiry_missed and tick > due + EXPIRY_SLACK:
                state.expiry_missed = True
                self.error(tick, f"ch {ch}: window expiry due at tick {due} is missing")

    def expiry_due(self, ch):
        """First tick at which the channel's window must be closed, or None."""
        state = self.channels[ch]
        deadline = self.deadline(ch)
        if deadline is None:
            return None
        # a lowered time limit is compared only from its write on
        if self.limit_since is not None:
            deadline = max(deadline, self.limit_since(ch, self.last_tick))
        if state.count_since is not None:
            return min(deadline, state.count_since)
        return deadline

    def expiry_action(self, ch, tick):
        """What an expiry decided now does: free a waiting copy, wait for a
        release, close, or nothing."""
        state = self.channels[ch]
        if not state.window:
            return None
        held = self.held_of(ch)
        if held and held[0].seq < state.expected:
            return ("free", held[0])
        if state.held_msgs > self.config(ch).count_limit:
            reason = "closed_by_count"
        elif tick - state.t0 > self.config(ch).time_limit:
            reason = "closed_by_time"
        else:
            return None

        # leave a packet at E to its release, which restarts or closes the window
        if held and held[0].seq == state.expected:
            return ("wait", held[0])
        return ("close", reason)

    def event(self, event):
        if event.tick < self.last_tick:
            self.error(event.tick, "trace goes back in time")
        self.last_tick = event.tick
        self.gaps.run_until(event.tick)
        self.check_expiries(event.tick)
        handler = {PACKET: self.packet, EXPIRE: self.expire, RELEASE: self.release,
                   REARM: self.rearm}.get(event.kind)
        if handler is None:
            self.error(event.tick, f"unknown event kind {event.kind}")
            return
        handler(event)

    def finish(self, tick):
        self.gaps.run_until(tick)
        self.check_expiries(tick)
        for ch in range(32):
            for held in self.due_internal(ch):
                self.error(tick, f"ch {ch}: held packet {held.seq}+{held.cnt} was never "
                                 f"released or freed (expected {self.channels[ch].expected})")

    # packet decision table

    def packet(self, event):
        tick, ch = event.tick, event.ch
        state = self.channels[ch]
        cfg = self.config(ch)
        seq = event.seq
        cnt = 0 if event.eos else event.cnt
        beat = "end_of_session" if event.eos else "heartbeat"
        expected = state.expected

        # row 1
        if not event.sess_ok:
            self.count(ch, "session_mismatch")
            self.session_flags |= 1 << ch
            return "session"

        # rows 2 to 4
        if cnt == 0:
            self.count(ch, beat)
            if seq < expected:
                return "heartbeat_old"
            if seq == expected:
                primary = cfg.primary
                if event.feed == primary or not self.feed_up(primary, tick):
                    self.dispatch(tick, ch, event, released=False)
                    return "heartbeat_forward"

                # either outcome near a change of the primary feed's state
                if self.feed_uncertain is not None and self.feed_uncertain(primary, tick):
                    self.dispatch(tick, ch, event, released=False, optional=True)
                    return "heartbeat_either"
                return "heartbeat_drop"
            self.announce(ch, seq)
            self.open_gap(tick, ch, seq)
            return "heartbeat_gap"

        # row 5
        if seq == expected:
            self.count(ch, "forwarded", cnt)
            if event.answer:
                self.count(ch, "answer_used")
            self.dispatch(tick, ch, event, released=False)
            self.advance(tick, ch, seq + cnt)
            return "forward"

        # rows 6 and 7
        if seq + cnt <= expected:
            self.count(ch, "stale")
            return "stale"
        if seq < expected:
            self.count(ch, "overlap")
            self.announce(ch, seq + cnt)
            self.open_gap(tick, ch, seq + cnt)
            return "overlap"

        # row 8
        if any(h.seq == seq for h in self.held_of(ch)):
            self.count(ch, "duplicate")
            return "duplicate"

        # row 9, within 2^32 of E so that the records can compare 34 bits
        near = seq - expected < 1 << 32
        slot = self.free_slot() if near else None
        if near:
            self.slot_decisions.append(SlotDecision(tick, len(self.held), slot is not None))
        if slot is not None:
            self.count(ch, "held")
            if event.answer:
                self.count(ch, "answer_used")
            self.held[slot] = Held(slot, ch, seq, cnt, event)
            self.open_gap(tick, ch, seq)
            self.fill(tick, ch, seq, seq + cnt)
            state.held_msgs += cnt
            if state.held_msgs > cfg.count_limit and state.count_since is None:
                state.count_since = tick
            return "hold"

        # row 10
        self.count(ch, "hold_overflow")
        self.announce(ch, seq + cnt)
        self.open_gap(tick, ch, seq + cnt)
        return "overflow"

    def dispatch(self, tick, ch, event, released, optional=False):
        self.dispatches.append(Dispatch(tick, ch, event, released, optional))

    # advancing

    def advance(self, tick, ch, new_expected):
        state = self.channels[ch]
        old = state.expected
        state.expected = new_expected
        if new_expected > old:
            self.fill(tick, ch, old, new_expected)
        state.requested = max(state.requested, new_expected)

        # restart the window
        if state.window:
            state.t0 = tick
            state.expiry_missed = False

        # settle unless a release follows
        if not any(h.seq == new_expected for h in self.held_of(ch)):
            self.settle(tick, ch)

    def settle(self, tick, ch):
        """Close the window once nothing is held and nothing is announced beyond E."""
        state = self.channels[ch]
        if not self.held_of(ch) and state.announced <= state.expected:
            if state.window or self.gaps.channel_ranges(ch):
                self.gaps.close(tick, ch)
            state.window = False
            state.announced = 0

    def release(self, event):
        tick, ch = event.tick, event.ch
        state = self.channels[ch]
        matches = [h for h in self.held_of(ch) if h.seq == event.seq]
        if not matches:
            self.error(tick, f"ch {ch}: release of {event.seq} finds no held packet")
            return None
        held = matches[0]
        if held.cnt != event.cnt:
            self.error(tick, f"ch {ch}: release of {event.seq} has count {event.cnt}, "
                             f"held count is {held.cnt}")
        expected = state.expected
        if held.seq > expected:
            self.error(tick, f"ch {ch}: release of {held.seq} is not due (expected {expected})")
            return None

        # check probe order
        lowest = self.held_of(ch)[0]
        if lowest is not held:
            self.error(tick, f"ch {ch}: probe took {held.seq}, the lowest held packet is {lowest.seq}")

        del self.held[held.slot]
        returned = SlotReturn(tick)
        self.slot_returns.append(returned)
        state.held_msgs -= held.cnt
        if state.held_msgs <= self.config(ch).count_limit:
            state.count_since = None
        if held.seq == expected:
            self.count(ch, "released")
            self.count(ch, "forwarded", held.cnt)
            self.dispatch(tick, ch, held.event, released=True)
            returned.dispatch = self.dispatches[-1]
            self.advance(tick, ch, held.seq + held.cnt)
            return "release"
        if held.seq + held.cnt <= expected:
            self.count(ch, "held_copy_freed")
            self.settle(tick, ch)
            return "free"
        # R is already past the dropped packet, so its range is opened directly
        self.count(ch, "overlap")
        self.announce(ch, held.seq + held.cnt)
        self.gaps.open(tick, ch, expected, held.seq + held.cnt)
        self.settle(tick, ch)
        return "overlap"

    # window closure

    def expire(self, event):
        tick, ch = event.tick, event.ch
        action = self.expiry_action(ch, tick)
        if action is None:
            self.error(tick, f"ch {ch}: expiry with no window to close")
            return None
        if action[0] == "free":
            self.error(tick, f"ch {ch}: closure while the free of {action[1].seq} still waits")
            return None
        if action[0] == "wait":
            self.error(tick, f"ch {ch}: closure while the release of {action[1].seq} still waits")
            return None
        reason = action[1]
        due = self.channels[ch].count_since if reason == "closed_by_count" else self.deadline(ch)
        if reason == "closed_by_time" and self.limit_since is not None:
            due = max(due, self.limit_since(ch, tick))

        # report a closure by count with no hold over the limit since the last one
        if due is None:
            self.error(tick, f"ch {ch}: closure by count with no hold over the limit since the last closure")
        elif tick > due + EXPIRY_SLACK:
            self.error(tick, f"ch {ch}: expiry {tick - due} cycles after it was due")
        self.close_window(tick, ch, reason)

        # check traced new E
        expected = self.channels[ch].expected
        if event.seq is not None and event.seq != expected:
            self.error(tick, f"ch {ch}: closure traced with E {event.seq}, model has {expected}")
        return reason

    def close_window(self, tick, ch, reason):
        state = self.channels[ch]
        ahead = [h.seq for h in self.held_of(ch) if h.seq >= state.expected]
        target = min(ahead) if ahead else state.announced
        target = max(target, state.expected)
        self.count(ch, "lost", min(target - state.expected, 0xFFFF))
        self.count(ch, reason)
        if state.announced <= target:
            state.announced = 0
        state.count_since = None
        state.expiry_missed = False
        self.advance(tick, ch, target)

    # re-arm

    def rearm(self, event):
        tick, ch = event.tick, event.ch
        state = self.channels[ch]
        for held in self.held_of(ch):
            del self.held[held.slot]
            self.slot_returns.append(SlotReturn(tick))
            self.count(ch, "held_copy_freed")
        self.gaps.close(tick, ch)
        state.expected = event.seq
        state.requested = event.seq
        state.announced = 0
        state.window = False
        state.held_msgs = 0
        state.count_since = None
        return "rearm"
