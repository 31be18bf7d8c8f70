# Gap ranges and requests
import types

from model.case import Action
from model.regs import CH_CTRL, Registers, channel_reg
from model.replay import Timeline
from conftest import Bench


def test_request_split_at_65535():
    bench = Bench(time_limit=10_000)
    bench.packet(10, 100 + 150_000, 0)
    assert bench.requests == [(10, 100, 65535), (10, 65635, 65535), (10, 131170, 18930)]


def test_retry_timing():
    bench = Bench(retry=40)
    bench.packet(10, 110, 0)
    bench.gaps.run_until(90)
    assert bench.requests == [(10, 100, 10), (50, 100, 10), (90, 100, 10)]


def test_retry_asks_only_the_unfilled_part():
    bench = Bench(retry=40)
    bench.packet(10, 110, 5)
    bench.packet(20, 100, 4, answer=True)
    bench.gaps.run_until(50)
    assert bench.requests == [(10, 100, 10), (50, 104, 6)]


def test_requests_stop_when_range_closes():
    bench = Bench(retry=40, time_limit=45)
    bench.packet(10, 110, 0)
    bench.expire(56)
    bench.gaps.run_until(500)
    assert [r[0] for r in bench.requests] == [10, 50]


def test_zero_retry_sends_once():
    bench = Bench(retry=0)
    bench.packet(10, 110, 0)
    bench.gaps.run_until(5000)
    assert bench.requests == [(10, 100, 10)]


def test_request_moves_to_other_feed_while_primary_down():
    case = types.SimpleNamespace(registers=Registers(), actions=[
        Action(50_000, "LINK", [1, "down"], ""), Action(150_000, "LINK", [1, "up"], "")])
    case.registers.write(channel_reg(0, CH_CTRL), 0b11)
    timeline = Timeline(case, 0)
    assert timeline.request_feed(0, 1_000) == (1, True)
    assert timeline.request_feed(0, 100_000 // 8) == (0, True)
    assert timeline.request_feed(0, 49_000 // 8) == (1, False)
    assert timeline.request_feed(0, 151_000 // 8) == (1, False)
    assert timeline.request_feed(0, 200_000 // 8) == (1, True)


def test_hold_cuts_range_in_two():
    bench = Bench()
    bench.packet(10, 120, 0)
    bench.packet(11, 105, 5)
    assert bench.ranges == [(100, 105), (110, 120)]


def test_request_cut_soon_after_is_optional():
    bench = Bench(count_limit=2)
    bench.packet(10, 105, 5)
    bench.expire(12)
    assert [r.optional for r in bench.gaps.requests] == [True]


def test_open_merges_with_the_range_it_touches():
    bench = Bench(retry=40)
    bench.packet(10, 110, 0)
    bench.packet(20, 120, 0)
    assert bench.ranges == [(100, 120)]
    bench.gaps.run_until(50)
    assert bench.requests == [(10, 100, 10), (20, 110, 10), (50, 100, 20)]


def test_hold_overflows_keep_one_trailing_range():
    bench = Bench(time_limit=1_000_000, count_limit=1_000_000)
    for k in range(48):
        bench.packet(10 + k, 110 + 20 * k, 10)
    for k in range(20):
        bench.packet(100 + k, 1100 + 10 * k, 10)
    assert len(bench.ranges) == 49
    assert bench.ranges[-1] == (1060, 1300)
    assert bench.gaps.lost == 0


def test_48_held_behind_49_gaps_with_a_silent_server():
    bench = Bench(time_limit=100, count_limit=1_000_000, retry=0)
    for k in range(48):
        bench.packet(10 + k, 110 + 20 * k, 10)
    bench.packet(100, 1200, 0)
    assert bench.ranges == [(100 + 20 * k, 110 + 20 * k) for k in range(48)] + [(1060, 1200)]
    assert [r[1:] for r in bench.requests] == [(100 + 20 * k, 10) for k in range(48)] + [(1060, 140)]

    # every window closure cuts one gap and counts it lost
    tick = 100
    for k in range(49):
        tick += 101
        assert bench.expire(tick) == "closed_by_time"
        tick = bench.drain(tick)
        assert len(bench.ranges) == 48 - k
    assert bench.count("lost") == 49
    assert bench.amount("lost") == 48 * 10 + 140
    assert bench.gaps.lost == 0
