# Tracker decision rules
from conftest import Bench

SLOTS = 48


# decision table

def test_row1_session_mismatch(bench):
    assert bench.packet(10, 100, 5, sess_ok=False) == "session"
    assert bench.count("session_mismatch") == 1
    assert bench.tracker.session_flags == 1
    assert bench.state.expected == 100 and bench.sent == []


def test_row2_old_heartbeat_and_end_of_session(bench):
    assert bench.packet(10, 90, 0) == "heartbeat_old"
    assert bench.packet(11, 90, 0xFFFF, eos=True) == "heartbeat_old"
    assert bench.count("heartbeat") == 1 and bench.count("end_of_session") == 1
    assert bench.sent == [] and not bench.state.window


def test_row3_heartbeat_at_expected_from_primary(bench):
    assert bench.packet(10, 100, 0, feed=0) == "heartbeat_forward"
    assert bench.sent == [(100, 0, False)]
    assert bench.state.expected == 100 and bench.count("heartbeat") == 1
    assert bench.count("forwarded") == 0


def test_row3_heartbeat_at_expected_from_other_feed(bench):
    assert bench.packet(10, 100, 0, feed=1) == "heartbeat_drop"
    assert bench.sent == [] and bench.count("heartbeat") == 1


def test_row3_other_feed_forwards_while_primary_down(bench):
    bench.up[0] = False
    assert bench.packet(10, 100, 0, feed=1) == "heartbeat_forward"
    assert bench.sent == [(100, 0, False)]


def test_row3_end_of_session_at_expected(bench):
    assert bench.packet(10, 100, 0xFFFF, feed=0, eos=True) == "heartbeat_forward"
    assert bench.state.expected == 100 and bench.count("end_of_session") == 1


def test_row4_heartbeat_ahead_opens_gap(bench):
    assert bench.packet(10, 110, 0) == "heartbeat_gap"
    assert bench.state.announced == 110 and bench.state.requested == 110
    assert bench.state.window and bench.state.t0 == 10
    assert bench.ranges == [(100, 110)]
    assert bench.requests == [(10, 100, 10)]


def test_row5_forward_advances(bench):
    assert bench.packet(10, 100, 5) == "forward"
    assert bench.state.expected == 105
    assert bench.count("forwarded") == 1 and bench.amount("forwarded") == 5
    assert bench.sent == [(100, 5, False)]


def test_row5_answer_counts_answer_used(bench):
    assert bench.packet(10, 100, 5, answer=True) == "forward"
    assert bench.count("answer_used") == 1


def test_row6_stale(bench):
    assert bench.packet(10, 95, 5) == "stale"
    assert bench.count("stale") == 1 and bench.sent == []


def test_row7_overlap_requests_the_rest(bench):
    assert bench.packet(10, 98, 5) == "overlap"
    assert bench.count("overlap") == 1
    assert bench.state.announced == 103
    assert bench.ranges == [(100, 103)] and bench.state.window


def test_row8_duplicate_of_held(bench):
    bench.packet(10, 110, 5)
    assert bench.packet(11, 110, 3) == "duplicate"
    assert bench.count("duplicate") == 1 and bench.count("held") == 1


def test_row9_hold_opens_gap_and_fills(bench):
    assert bench.packet(10, 110, 5) == "hold"
    assert bench.ranges == [(100, 110)]
    assert bench.state.requested == 115 and bench.state.held_msgs == 5
    assert bench.state.window and bench.state.t0 == 10
    assert bench.requests == [(10, 100, 10)]


def test_row9_answer_held_counts_answer_used(bench):
    bench.packet(10, 110, 5, answer=True)
    assert bench.count("answer_used") == 1


def test_row10_hold_overflow():
    bench = Bench(count_limit=10_000)
    for index in range(SLOTS):
        assert bench.packet(10 + index, 110 + 10 * index, 5) == "hold"
    seq = 110 + 10 * SLOTS
    assert bench.packet(100, seq, 5) == "overflow"
    assert bench.count("hold_overflow") == 1
    assert bench.state.announced == seq + 5
    assert bench.ranges[-1] == (seq - 5, seq + 5)


def test_row10_packet_too_far_above_expected(bench):
    far = bench.state.expected + (1 << 32)
    assert bench.packet(10, far, 5) == "overflow"
    assert bench.count("hold_overflow") == 1
    assert bench.packet(11, far - 10, 5) == "hold"


# advancing

def test_release_chain(bench):
    bench.packet(10, 105, 5)
    bench.packet(11, 110, 3)
    bench.packet(12, 100, 5)
    assert [h.seq for h in bench.tracker.due_internal(0)] == [105]
    bench.drain(12)
    assert bench.sent == [(100, 5, False), (105, 5, True), (110, 3, True)]
    assert bench.state.expected == 113 and bench.count("released") == 2
    assert bench.amount("forwarded") == 13
    assert not bench.state.window and bench.ranges == []


def test_held_copy_freed_when_live_copy_wins(bench):
    bench.packet(10, 105, 5)
    bench.packet(12, 100, 5)
    assert bench.packet(13, 105, 5, feed=1) == "forward"
    assert bench.release(14, 105, 5) == "free"
    assert bench.count("held_copy_freed") == 1 and bench.count("released") == 0
    assert bench.sent == [(100, 5, False), (105, 5, False)]
    assert not bench.state.window and bench.state.held_msgs == 0


def test_straddling_held_packet_is_dropped_as_overlap(bench):
    bench.packet(10, 105, 8)
    bench.packet(20, 100, 10, answer=True)
    assert bench.release(21, 105, 8) == "overlap"
    assert bench.count("overlap") == 1 and bench.state.announced == 113
    assert bench.state.window and bench.state.held_msgs == 0

    # check undelivered part requested
    assert bench.ranges == [(110, 113)]
    assert bench.requests[-1] == (21, 110, 3)

    # close by time
    bench.expire(20 + 100 + 1)
    assert bench.state.expected == 113 and bench.amount("lost") == 3
    assert not bench.state.window


def test_answer_spanning_held_packets_frees_and_releases(bench):
    bench.packet(10, 105, 8)
    bench.packet(11, 113, 3)
    bench.packet(20, 100, 13, answer=True)
    bench.drain(20)
    assert bench.count("held_copy_freed") == 1 and bench.count("released") == 1
    assert bench.state.expected == 116 and not bench.tracker.held


# window closure

def test_close_by_time(bench):
    bench.packet(10, 105, 5)
    assert bench.tracker.deadline(0) == 111
    assert bench.expire(111, seq=105) == "closed_by_time"
    assert bench.count("closed_by_time") == 1
    assert bench.count("lost") == 1 and bench.amount("lost") == 5
    assert bench.state.expected == 105
    bench.drain(111)
    assert bench.state.expected == 110 and not bench.state.window


def test_expiry_before_deadline_is_an_error(bench):
    bench.packet(10, 105, 5)
    bench.expire(110)
    assert any("no window to close" in e for e in bench.tracker.errors)


def test_expiry_256_cycles_late_is_accepted(bench):
    bench.packet(10, 105, 5)
    bench.expire(111 + 256)
    assert bench.tracker.errors == []


def test_expiry_257_cycles_late_is_an_error(bench):
    bench.packet(10, 105, 5)
    bench.expire(111 + 257)
    assert any("257 cycles after it was due" in e for e in bench.tracker.errors)


def test_missing_expiry_is_reported(bench):
    bench.packet(10, 105, 5)
    bench.packet(111 + 257, 90, 5)
    assert any("is missing" in e for e in bench.tracker.errors)


def test_closure_traces_new_expected(bench):
    bench.packet(10, 105, 5)
    bench.expire(111, seq=104)
    assert any("traced with E 104" in e for e in bench.tracker.errors)


def test_close_by_count_through_expiry():
    bench = Bench(count_limit=4)
    assert bench.packet(10, 105, 5) == "hold"
    assert bench.count("closed_by_count") == 0 and bench.state.expected == 100
    assert bench.expire(12, seq=105) == "closed_by_count"
    assert bench.amount("lost") == 5 and bench.tracker.errors == []
    bench.drain(12)
    assert bench.sent == [(105, 5, True)]


def test_count_expiry_missing_is_reported():
    bench = Bench(count_limit=4)
    bench.packet(10, 105, 5)
    bench.packet(10 + 257, 90, 5)
    assert any("due at tick 10 is missing" in e for e in bench.tracker.errors)


def test_expiry_frees_waiting_copy_before_closing():
    bench = Bench(expected=1, count_limit=1)
    bench.packet(10, 2, 1)
    bench.packet(11, 1, 1, feed=1)
    assert bench.packet(12, 2, 1, feed=1) == "forward"
    bench.packet(13, 4, 1)
    assert bench.tracker.expiry_action(0, 14)[0] == "free"

    # free waiting copy first
    assert bench.release(14, 2, 1) == "free"
    assert bench.tracker.expiry_action(0, 15) is None
    bench.expire(13 + 100 + 1, seq=4)
    assert bench.state.expected == 4 and bench.amount("lost") == 1
    assert bench.tracker.errors == []


def test_expiry_waits_for_release_at_expected():
    bench = Bench(expected=1, time_limit=0, count_limit=1000)
    bench.packet(10, 1, 1)
    bench.packet(11, 3, 1)
    assert bench.expire(12, seq=3) == "closed_by_time"

    # second expiry ahead of the release probe
    assert bench.tracker.expiry_action(0, 13)[0] == "wait"
    bench.expire(13)
    assert any("release of 3 still waits" in e for e in bench.tracker.errors)
    assert bench.count("closed_by_time") == 1

    # release closes the window
    assert bench.release(14, 3, 1) == "release"
    assert bench.tracker.expiry_action(0, 15) is None
    assert bench.state.expected == 4 and not bench.state.window
    assert bench.count("lost") == 1 and bench.amount("lost") == 1


def test_count_expiry_waits_for_release_at_expected():
    bench = Bench(expected=1, time_limit=1000, count_limit=1)
    bench.packet(10, 3, 1)
    bench.packet(11, 5, 1)
    assert bench.packet(12, 1, 2, feed=1) == "forward"
    bench.packet(13, 7, 1)
    assert bench.state.held_msgs == 3
    assert bench.tracker.expiry_action(0, 14)[0] == "wait"

    # closure after the release, still over the threshold
    assert bench.release(15, 3, 1) == "release"
    assert bench.expire(16, seq=5) == "closed_by_count"
    assert bench.count("closed_by_count") == 1
    assert bench.count("lost") == 1 and bench.amount("lost") == 1
    assert bench.tracker.errors == []


def test_probe_takes_lowest_held_packet(bench):
    bench.packet(10, 105, 5)
    bench.packet(11, 110, 3)
    bench.packet(12, 100, 13, answer=True)
    bench.release(13, 110, 3)
    assert any("lowest held packet is 105" in e for e in bench.tracker.errors)


def test_count_at_threshold_does_not_close():
    bench = Bench(count_limit=5)
    bench.packet(10, 105, 5)
    assert bench.tracker.expiry_action(0, 11) is None


def test_closure_restarts_window_for_later_gap(bench):
    bench.packet(10, 105, 5)
    bench.packet(20, 120, 5)
    bench.expire(111)
    tick = bench.drain(111)
    assert bench.state.expected == 110 and bench.state.window
    assert bench.state.t0 == tick
    assert bench.ranges == [(110, 120)]


# heartbeat and End of Session

def test_end_of_session_during_open_gap(bench):
    bench.packet(10, 105, 5)
    assert bench.packet(20, 110, 0xFFFF, eos=True) == "heartbeat_gap"
    assert bench.count("end_of_session") == 1 and bench.state.announced == 110
    bench.expire(111)
    bench.drain(111)
    assert bench.state.expected == 110 and bench.amount("lost") == 5
    assert not bench.state.window and bench.state.announced == 0


def test_gap_revealed_by_end_of_session_closes_by_time():
    bench = Bench(count_limit=0)
    bench.packet(10, 120, 0xFFFF, eos=True)
    assert bench.state.window and not bench.tracker.held
    assert bench.count("closed_by_count") == 0
    bench.expire(111)
    assert bench.state.expected == 120 and bench.amount("lost") == 20
    assert not bench.state.window and bench.ranges == [] and bench.state.announced == 0


def test_heartbeat_at_expected_leaves_gap_state(bench):
    bench.packet(10, 105, 5)
    assert bench.packet(11, 100, 0, feed=0) == "heartbeat_forward"
    assert bench.state.window and bench.ranges == [(100, 105)]


# re-arm

def test_rearm_discards_held_and_closes(bench):
    from model.arbiter import Event, REARM
    bench.packet(10, 105, 5)
    bench.packet(11, 120, 2)
    bench.tracker.event(Event(20, REARM, 0, seq=1))
    assert bench.count("held_copy_freed") == 2
    assert bench.state.expected == 1 and bench.state.requested == 1
    assert not bench.state.window and bench.ranges == [] and not bench.tracker.held
    assert bench.packet(21, 1, 3) == "forward"


# internal event checks

def test_release_not_due_is_an_error(bench):
    bench.packet(10, 110, 5)
    assert bench.release(11, 110, 5) is None
    assert any("not due" in e for e in bench.tracker.errors)


def test_missing_release_is_reported_at_the_end(bench):
    bench.packet(10, 105, 5)
    bench.packet(11, 100, 5)
    bench.tracker.finish(20)
    assert any("never released" in e for e in bench.tracker.errors)
