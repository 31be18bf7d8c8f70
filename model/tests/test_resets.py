# Transmit and core resets in the checker
import os

import pytest

from model import check, frames, gen, replay, sim
from model.case import Case
from model.arbiter import Event
from model.regs import CH_EXPECT_LO, CH_TIME_LIMIT, CONTROL, channel_reg


def out_file(directory, name):
    return os.path.join(directory, "out", name)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_port(directory, port):
    return [line.split() for line in open(out_file(directory, f"port_{port}.txt"))]


def write_port(directory, port, records):
    write(out_file(directory, f"port_{port}.txt"), [" ".join(record) for record in records])


@pytest.fixture
def tx_run(tmp_path):
    directory, _ = gen.generate("tests/cases/r4_tx_reset.json", str(tmp_path))
    sim.run_case(directory, os.path.join(directory, "out"))
    for port in range(14):
        write(out_file(directory, f"cut_{port}.txt"), [])
    return directory


def origin(directory):
    result = replay.run(Case(directory), replay.parse_trace(out_file(directory, "trace.txt")))
    return result.timeline.tick0_ns


def first_dispatch(directory, after_ns):
    result = replay.run(Case(directory), replay.parse_trace(out_file(directory, "trace.txt")))
    return min(time_ns for time_ns in (result.timeline.ns(dispatch.tick) for dispatch in
                                       result.tracker.dispatches) if time_ns >= after_ns)


def cut_frame(directory, port, index):
    """Take frame index off a port as a reset would, and return the reset window."""
    records = read_port(directory, port)
    start, data = int(records[index][0]), bytes.fromhex(records[index][1])
    begin = start + 400
    wire = data + frames.fcs(data)
    write(out_file(directory, f"cut_{port}.txt"), [f"{start} {begin} {wire[:50].hex()}"])
    write_port(directory, port, records[:index] + records[index + 1:])

    # end the window at the first dispatch that it cannot flush
    end = first_dispatch(directory, begin + check.COPY_NS)
    write(out_file(directory, "resets.txt"), [f"tx {begin} {end}", f"origin {origin(directory)}"])
    return begin


def test_tx_reset_generates_reset_action(tmp_path):
    directory, _ = gen.generate("tests/cases/r4_tx_reset.json", str(tmp_path))
    actions = open(os.path.join(directory, "actions.txt")).read().split("\n")
    assert any(line.split()[1:] == ["RESET", "2"] for line in actions if line)


def test_cut_frame_in_window_passes(tx_run):
    cut_frame(tx_run, 0, 60)
    report = check.check(tx_run)
    assert report.failed == 0
    assert report.passed > 600


def test_cut_frame_that_is_no_prefix_fails(tx_run):
    begin = cut_frame(tx_run, 0, 60)
    start = int(read_port(tx_run, 0)[59][0])
    write(out_file(tx_run, "cut_0.txt"), [f"{start} {begin} 00112233"])
    assert "port 0" in check.check(tx_run).failures


def test_frame_missing_before_the_reset_fails(tx_run):
    cut_frame(tx_run, 0, 60)
    records = read_port(tx_run, 0)
    write_port(tx_run, 0, records[:20] + records[21:])
    assert "port 0" in check.check(tx_run).failures


def test_frame_missing_after_the_reset_fails(tx_run):
    cut_frame(tx_run, 0, 60)
    records = read_port(tx_run, 0)
    write_port(tx_run, 0, records[:70] + records[71:])
    assert "port 0" in check.check(tx_run).failures


def test_stale_frame_after_the_reset_fails(tx_run):
    cut_frame(tx_run, 0, 60)
    records = read_port(tx_run, 0)
    stale = [str(int(records[61][0]) - 1), records[58][1]]
    write_port(tx_run, 0, records[:61] + [stale] + records[61:])
    assert "port 0" in check.check(tx_run).failures


def test_tick_restart_without_core_reset_fails(tx_run):
    lines = open(out_file(tx_run, "trace.txt")).read().splitlines()
    half = len(lines) // 2
    shifted = [" ".join([str(int(line.split()[0]) - int(lines[half].split()[0]))] + line.split()[1:])
               for line in lines[half:]]
    write(out_file(tx_run, "trace.txt"), lines[:half] + shifted)
    write(out_file(tx_run, "resets.txt"), [])
    assert "trace epochs" in check.check(tx_run).failures


def test_split_epochs_at_tick_restart():
    ticks = [10, 20, 30, 2, 5]
    epochs = replay.split_epochs([Event(tick, 0, 0) for tick in ticks])
    assert [[event.tick for event in epoch] for epoch in epochs] == [[10, 20, 30], [2, 5]]


@pytest.fixture
def core_case(tmp_path):
    directory, generator = gen.generate("tests/cases/r4_core_reset.json", str(tmp_path))
    return directory, generator


def test_core_reset_writes_setup_again(core_case):
    directory, generator = core_case
    actions = [line.split() for line in open(os.path.join(directory, "actions.txt")) if line.strip()]
    reset = next(int(line[0]) for line in actions if line[1:] == ["RESET", "1"])
    again = [line for line in actions if int(line[0]) > reset and line[1] == "W"]
    assert len(again) == len(generator.setup_lines())

    # each channel armed at its first packet after the rejoin
    case = Case(directory)
    for ch in generator.channels:
        staged = next(int(line[3], 0) for line in again if int(line[2], 0) == channel_reg(ch, CH_EXPECT_LO))
        first = min(item.fields["seq"] for items in case.feeds for item in items
                    if item.ch == ch and item.time_ns > reset)
        assert staged == first > 1


def test_core_reset_probes(core_case):
    directory, _ = core_case
    probes = check.read_pairs(os.path.join(directory, "probes.txt"))
    assert (channel_reg(0, CH_EXPECT_LO), 1) in probes
    assert (channel_reg(0, CH_TIME_LIMIT), 0) in probes and (CONTROL, 0) in probes


def test_registers_after_core_reset_start_from_reset_values(core_case):
    directory, _ = core_case
    case = Case(directory)
    reset = next(action.time_ns for action in case.actions if action.name == "RESET")
    before = replay.Timeline(case, 0, until_ns=reset)
    after = replay.Timeline(case, reset, since_ns=reset + 3000)
    assert before.registers_at(0).get(CONTROL) == 1
    assert after.registers_at(0).get(CONTROL) == 0
    assert after.registers_at(0).channel(0).enable == 0
    assert after.registers_at(10 ** 6).get(CONTROL) == 1
    assert replay.rearm_values(case, since_ns=reset)[0] == [
        after.registers_at(10 ** 6).staged_expect(0)]


def probe_report(core_case, values):
    directory, _ = core_case
    probes = check.read_pairs(os.path.join(directory, "probes.txt"))
    write(out_file(directory, "reads.txt"),
          [f"{time_ns} 0x{reg:04x} 0x{values.get(reg, value) if time_ns > 2000 else 0:08x}"
           for time_ns in (1500, 2500, 3500) for reg, value in probes])
    report = check.Report()
    check.check_probes(report, directory, [("core", 0, 2000)], [(2010, 1)])
    return report


def test_reads_across_core_reset_pass(core_case):
    report = probe_report(core_case, {})
    assert report.failed == 0 and report.passed == 1


def test_nonzero_read_during_core_reset_fails(core_case):
    report = probe_report(core_case, {})
    directory, _ = core_case
    with open(out_file(directory, "reads.txt"), "a") as handle:
        handle.write("1600 0x0000 0x4d444631\n")
    report = check.Report()
    check.check_probes(report, directory, [("core", 0, 2000)], [(2010, 1)])
    assert report.failed == 1


def test_late_first_access_fails(core_case):
    directory, _ = core_case
    probe_report(core_case, {})
    report = check.Report()
    check.check_probes(report, directory, [("core", 0, 2000)], [(2030, 2)])
    assert report.failed == 1


def test_late_first_frame_after_tx_reset_fails(tx_run):
    begin = cut_frame(tx_run, 0, 60)
    end = first_dispatch(tx_run, begin + check.COPY_NS)
    write(out_file(tx_run, "resets.txt"), [f"tx {begin} {end - 2 * check.FIRST_AFTER_NS}",
                                           f"origin {origin(tx_run)}"])
    assert any(name.startswith("first frame after") for name in check.check(tx_run).failures)


def test_stale_read_after_core_reset_fails(core_case):
    report = probe_report(core_case, {channel_reg(0, CH_TIME_LIMIT): 2500})
    assert report.failed == 1


def test_zero_for_nonzero_reset_value_fails(core_case):
    report = probe_report(core_case, {channel_reg(0, CH_EXPECT_LO): 0})
    assert report.failed == 1
