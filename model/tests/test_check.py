# Checker against the model's own runs
import glob
import json
import os

import pytest

from model import check, gen, replay, sim, stats
from model.arbiter import SlotDecision
from model.case import Case

SCENARIOS = sorted(glob.glob("tests/cases/*.json"))


def model_misses():
    """Scenarios listed as known misses of the model run (model/case: reason)."""
    listed = {}
    with open("tests/known_misses.txt") as handle:
        for line in handle:
            name, _, reason = line.partition(":")
            if name.startswith("model/"):
                listed[name[len("model/"):].strip()] = reason.strip()
    return listed


# A listed scenario must still fail, so a strict xfail turns a pass into a failure.
MISSES = model_misses()
SCENARIO_PARAMS = [pytest.param(path, id=os.path.basename(path)[:-5], marks=pytest.mark.xfail(
                       strict=True, reason=MISSES[os.path.basename(path)[:-5]]))
                   if os.path.basename(path)[:-5] in MISSES else
                   pytest.param(path, id=os.path.basename(path)[:-5]) for path in SCENARIOS]


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    return str(tmp_path_factory.mktemp("cases"))


@pytest.mark.parametrize("path", SCENARIO_PARAMS)
def test_scenario_passes_against_its_own_trace(path, cases):
    directory, _ = gen.generate(path, cases)
    _, result = sim.run_case(directory, os.path.join(directory, "out"))
    assert result.errors == []
    report = check.check(directory)
    assert report.failed == 0 and report.passed > 600


@pytest.fixture
def run(tmp_path):
    directory, _ = gen.generate("tests/cases/loss_answer.json", str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    return directory


def out_file(directory, name):
    return os.path.join(directory, "out", name)


def edit(path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def failures(directory):
    return check.check(directory).failed


def failed_checks(directory):
    return check.check(directory).failures


def test_good_run_passes(run):
    assert failures(run) == 0


def test_flipped_port_byte_fails(run):
    def flip(lines):
        start, data = lines[3].split()
        lines[3] = f"{start} {data[:100]}{'0' if data[100] != '0' else '1'}{data[101:]}"
        return lines
    edit(out_file(run, "port_3.txt"), flip)
    assert failures(run) > 0


def test_swapped_port_frames_fail(run):
    def swap(lines):
        first, second = lines[4].split(), lines[5].split()
        lines[4], lines[5] = f"{first[0]} {second[1]}", f"{second[0]} {first[1]}"
        return lines
    edit(out_file(run, "port_0.txt"), swap)
    assert failures(run) > 0


def test_missing_stats_file_fails(run):
    os.remove(out_file(run, "stats.txt"))
    assert failures(run) > 0


def test_missing_statistics_entry_fails(run):
    edit(out_file(run, "stats.txt"), lambda lines: lines[1:])
    assert failures(run) > 0


def test_wrong_statistics_entry_fails(run):
    key = stats.ident(0, 0, 0)
    edit(out_file(run, "stats.txt"),
         lambda lines: [f"{key} 1 1" if line.split()[0] == str(key) else line for line in lines])
    assert failures(run) > 0


def test_unparsable_trace_line_fails(run):
    edit(out_file(run, "trace.txt"), lambda lines: lines[:10] + ["12 0 x"] + lines[10:])
    assert failures(run) > 0


def test_missing_release_event_fails(run):
    edit(out_file(run, "trace.txt"), lambda lines: [l for l in lines if l.split()[1] != "2"])
    assert "trace replay" in failed_checks(run)


def test_missing_expiry_event_fails(run):
    edit(out_file(run, "trace.txt"), lambda lines: [l for l in lines if l.split()[1] != "1"])
    assert "trace replay" in failed_checks(run)


def test_missing_rearm_event_fails(run):
    edit(out_file(run, "trace.txt"), lambda lines: [l for l in lines if l.split()[1] != "3"])
    assert "trace replay" in failed_checks(run)
    events = replay.parse_trace(out_file(run, "trace.txt"))
    errors = replay.run(Case(run), events).errors
    assert any("have no re-arm event" in error for error in errors)


def test_missing_packet_event_fails(run):
    def drop_first_b(lines):
        index = next(i for i, line in enumerate(lines) if line.split()[1:3] == ["0", "1"])
        return lines[:index] + lines[index + 1:]
    edit(out_file(run, "trace.txt"), drop_first_b)
    assert "feed frames decided" in failed_checks(run)


def test_missing_request_fails(run):
    edit(out_file(run, "port_12.txt"), lambda lines: lines[1:])
    assert "requests" in failed_checks(run)


def test_late_start_fails_latency(run):
    def delay(lines):
        return [f"{int(line.split()[0]) + 300} {line.split()[1]}" for line in lines]
    for port in range(12):
        edit(out_file(run, f"port_{port}.txt"), delay)
    assert failed_checks(run) == ["latency"]


def test_skewed_start_fails(run):
    def delay(lines):
        return [f"{int(line.split()[0]) + 20} {line.split()[1]}" for line in lines]
    edit(out_file(run, "port_4.txt"), delay)
    assert failed_checks(run) == ["start skew"]


def test_missing_case_file_fails(run):
    os.remove(os.path.join(run, "answers.txt"))
    assert failures(run) > 0


def test_lag_drop_on_slowed_port(tmp_path):
    path = tmp_path / "slow.json"
    text = open("tests/cases/loss_answer.json").read().replace('"name": "loss_answer"', '"name": "slow"')
    path.write_text(text.rstrip()[:-1] + ',\n "slow_ports": [3]\n}\n')
    directory, _ = gen.generate(str(path), str(tmp_path))
    _, result = sim.run_case(directory, os.path.join(directory, "out"))
    assert failures(directory) == 0

    # drop one frame
    missing = result.ports[3][7]
    edit(out_file(directory, "port_3.txt"), lambda lines: lines[:7] + lines[8:])
    assert failures(directory) > 0

    # count that lag drop
    copy_counter = "hold_copy" if missing.dispatch.released else "direct_copy"
    changes = {stats.ident(stats.GROUP_PORT, 3, 1): (1, 0),
               stats.ident(stats.GROUP_PORT, 3, 0): (-1, -len(missing.data)),
               stats.ident(stats.GROUP_PORT, 3, stats.PORT.index(copy_counter)): (-1, 0)}
    if missing.dispatch.released:
        changes[stats.ident(stats.GROUP_PORT, 3, 3)] = (-1, -len(missing.data))

    def recount(lines):
        updated = []
        for line in lines:
            key, events, amount = (int(field) for field in line.split())
            delta = changes.get(key, (0, 0))
            updated.append(f"{key} {events + delta[0]} {amount + delta[1]}")
        return updated
    edit(out_file(directory, "stats.txt"), recount)
    assert failures(directory) == 0

    # count two lag drops
    key = stats.ident(stats.GROUP_PORT, 3, 1)
    edit(out_file(directory, "stats.txt"),
         lambda lines: [f"{key} 2 0" if line.split()[0] == str(key) else line for line in lines])
    assert failures(directory) > 0


@pytest.fixture
def host_run(tmp_path):
    directory, _ = gen.generate("tests/cases/basic_ab.json", str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    return directory


def test_host_frames_pass(host_run):
    assert "host frames" not in failed_checks(host_run)
    assert len(open(out_file(host_run, "host.txt")).read().splitlines()) == 8


def test_missing_host_frame_fails(host_run):
    edit(out_file(host_run, "host.txt"), lambda lines: lines[:2] + lines[3:])
    assert "host frames" in failed_checks(host_run)


def test_host_frame_on_wrong_feed_fails(host_run):
    def move(lines):
        when, feed, data = lines[0].split()
        return [f"{when} {1 - int(feed)} {data}"] + lines[1:]
    edit(out_file(host_run, "host.txt"), move)
    assert "host frames" in failed_checks(host_run)


def test_host_frame_before_arrival_fails(host_run):
    edit(out_file(host_run, "host.txt"),
         lambda lines: [f"100 {lines[0].split(' ', 1)[1]}"] + lines[1:])
    assert "host frames" in failed_checks(host_run)


def test_missing_host_file_fails(host_run):
    os.remove(out_file(host_run, "host.txt"))
    assert failures(host_run) > 0


def test_unmet_expectation_fails(tmp_path):
    scenario = json.load(open("tests/cases/loss_answer.json"))
    scenario.update(name="expect", expect={"ch0.answer_dispatched": 1, "ch9.closed_by_time": 1})
    path = tmp_path / "expect.json"
    path.write_text(json.dumps(scenario))
    directory, _ = gen.generate(str(path), str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    assert failures(directory) == 0

    # ask for more than the run makes
    scenario["expect"] = {"ch0.answer_dispatched": 1000, "ch9.no_such_counter": 1}
    path.write_text(json.dumps(scenario))
    directory, _ = gen.generate(str(path), str(tmp_path))
    assert failed_checks(directory) == ["expect ch0.answer_dispatched", "expect ch9.no_such_counter"]


def test_inexact_statistics_fail(tmp_path):
    scenario = json.load(open("tests/cases/loss_answer.json"))
    directory, _ = gen.generate("tests/cases/loss_answer.json", str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    counted = check.read_stats(out_file(directory, "stats.txt"))
    key = stats.ident(stats.GROUP_CHANNEL, 0, stats.CHANNEL.index("forwarded"))
    events, amount = counted[key]
    assert events > 0

    # ask for the figures the run has, then for one event more
    scenario.update(name="exact", exact={"ch0.forwarded": [events, amount]})
    path = tmp_path / "exact.json"
    path.write_text(json.dumps(scenario))
    directory, _ = gen.generate(str(path), str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    assert failures(directory) == 0
    scenario["exact"] = {"ch0.forwarded": [events + 1], "ch0.no_such_counter": [0]}
    path.write_text(json.dumps(scenario))
    directory, _ = gen.generate(str(path), str(tmp_path))
    assert failed_checks(directory) == ["exact ch0.forwarded", "exact ch0.no_such_counter"]


# hold decisions near the end of the slots

def slot_cases(cases, ticks=None):
    """Undecided and in-flight decisions as held counts, from (held, hold, busy) rows."""
    ticks = ticks or [10 * index for index in range(len(cases))]
    decisions = [SlotDecision(tick, held, hold) for tick, (held, hold, _) in zip(ticks, cases)]
    busy = {tick: count for tick, (_, _, count) in zip(ticks, cases)}
    undecided, in_flight = check.undecided_slots(decisions, busy.get)
    return [d.held for d, _ in undecided], [d.held for d, _ in in_flight]


def test_slot_decisions_up_to_every_slot():
    assert slot_cases([(0, True, 0), (47, True, 0), (48, False, 0), (48, False, 5)]) == ([], [])
    assert slot_cases([(47, True, 1), (46, True, 2)]) == ([47, 46], [])


def test_slot_decision_against_the_pool_fails():
    assert slot_cases([(10, False, 0), (48, True, 0), (47, False, 0)]) == ([10, 48, 47], [])


def test_slot_decision_in_the_cycle_after_a_hold():
    ticks = [100, 101, 102, 104]
    assert slot_cases([(44, True, 0), (45, True, 0), (46, True, 0), (47, True, 0)], ticks) == ([], [45, 46])
    assert slot_cases([(44, True, 0), (45, False, 0), (46, True, 3)], ticks[:3]) == ([45, 46], [])
    assert slot_cases([(44, False, 0), (44, True, 0)], [100, 101]) == ([44], [])


def test_good_run_checks_slot_decisions(run, capsys):
    check.check(run)
    assert "check: slot decisions: ok " in capsys.readouterr().out
