#!/usr/bin/env python3
# Rates, latency and skew of full-length testbench runs
import argparse
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import frames  # noqa: E402

LINE_RATE = 1e9
LATENCY_LIMIT = 800
SKEW_LIMIT = 16
PORT_WORDS_LIMIT = 7.81e6     # words a port drains at most, "Sizes and margins"
DESCRIPTOR_LIMIT = 2.98e6     # descriptors the tracker sees at most, the same section
FEED_PORTS = range(26000, 26032)
PORTS = 12


class ReportError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def feed_frames(case_dir, feed):
    """Frames sent on one feed, each with its start, end and whether it is a channel packet."""
    files = {}
    for line_number, fields in enumerate(read(os.path.join(case_dir, f"feed_{'ab'[feed]}.txt")), 1):
        if len(fields) < 2:
            raise ReportError(f"feed_{'ab'[feed]}.txt:{line_number}: expected 'time_ns bytes'")
        files[line_number - 1] = bytes.fromhex(fields[1])
    sent = []
    for fields in read(os.path.join(case_dir, "out", f"rx_{'AB'[feed]}.txt")):
        if len(fields) != 5:
            raise ReportError(f"rx_{'AB'[feed]}.txt: expected 'start_ns end_ns status source index'")
        start, end = number(fields[0], "rx log"), number(fields[1], "rx log")
        if fields[2] != "sent":
            continue
        channel = False
        if fields[3] == "file":
            data = files.get(number(fields[4], "rx log"))
            if data is None:
                raise ReportError(f"rx_{'AB'[feed]}.txt: frame index {fields[4]} is not in the feed file")
            parsed = frames.Parsed(data[:-4])
            channel = parsed.kind == "udp" and parsed.dst_port in FEED_PORTS
        sent.append((start, end, fields[3], channel))
    return sent


def report_case(name, cases):
    case_dir = os.path.join(cases, name)
    print(f"rates: {name}: reading {case_dir}", flush=True)

    # require a passing run and check
    sim_log = open(os.path.join(case_dir, "sim.log")).read() if os.path.isfile(os.path.join(case_dir, "sim.log")) else ""
    if not re.search(r"^tb_top: PASS", sim_log, re.M):
        raise ReportError("the simulation did not end in tb_top: PASS")
    check_path = os.path.join(case_dir, "check.log")
    check_log = open(check_path).read() if os.path.isfile(check_path) else ""
    verdict = re.findall(r"^(\d+) passed, (\d+) failed", check_log, re.M)
    if not verdict:
        raise ReportError("check.log has no result line")
    passed, failed = (int(v) for v in verdict[-1])
    dispatches = re.search(r"trace: \d+ events, .*?, (\d+) dispatches, (\d+) requests", check_log)
    if not dispatches:
        raise ReportError("check.log gives no dispatch count")

    # feed side
    feeds = [feed_frames(case_dir, feed) for feed in (0, 1)]
    if not all(feeds):
        raise ReportError("a feed sent no frame")
    window_start = min(frame[0] for feed in feeds for frame in feed)
    window_end = max(frame[1] for feed in feeds for frame in feed)
    seconds = (window_end - window_start) * 1e-9
    feed_rows = []
    for feed, sent in enumerate(feeds):
        busy = sum(end - start + 4 + 96 for start, end, _, _ in sent)
        feed_rows.append({
            "frames": len(sent),
            "packets": sum(1 for frame in sent if frame[3]),
            "answers": sum(1 for frame in sent if frame[2] == "answer"),
            "host": sum(1 for frame in sent if frame[2] == "file" and not frame[3]),
            "load": busy / (window_end - window_start),
        })

    # port side
    port_rows = []
    for port in range(PORTS):
        items = read(os.path.join(case_dir, "out", f"port_{port}.txt"))
        lengths = [len(fields[1]) // 2 for fields in items]
        starts = [number(fields[0], f"port_{port}.txt") for fields in items]
        words = sum(math.ceil(length / 16) for length in lengths)
        wire = sum((length + 4 + 20) * 8 for length in lengths)
        span = (max(starts) + (lengths[starts.index(max(starts))] + 24) * 8 - min(starts)) if starts else 0
        port_rows.append({"frames": len(items), "words": words, "mean": statistics.mean(lengths) if lengths else 0,
                          "load": wire / span if span else 0.0})

    # latency and skew of every forwarded packet
    copies, arrivals = {}, {}
    idle_skews = []
    for fields in read(os.path.join(case_dir, "out", "timing.txt")):
        if fields[0] == "L" and len(fields) == 8:
            packet, port, start, arrival, feed, latency, idle = (number(fields[i], "timing.txt")
                                                                 for i in range(1, 8))
            copies.setdefault(packet, []).append((port, start, latency, idle))
            arrivals[packet] = (arrival, feed)
        elif fields[0] == "S" and len(fields) == 4:
            idle_skews.append(number(fields[3], "timing.txt"))
        else:
            raise ReportError(f"timing.txt: unparsed line {' '.join(fields)}")
    if not copies:
        raise ReportError("timing.txt has no latency record")
    latencies = [latency for entries in copies.values() for _, _, latency, _ in entries]
    idle_latencies = [latency for entries in copies.values() for _, _, latency, idle in entries if idle]
    skews = [max(s for _, s, _, _ in entries) - min(s for _, s, _, _ in entries) for entries in copies.values()]

    # infer copy-bus groups from equal start times
    length_at = {}
    for port in range(PORTS):
        for fields in read(os.path.join(case_dir, "out", f"port_{port}.txt")):
            length_at[(port, number(fields[0], f"port_{port}.txt"))] = len(fields[1]) // 2
    bus_words, groups = 0, 0
    for entries in copies.values():
        starts = sorted(start for _, start, _, _ in entries)
        clusters = 1 + sum(1 for a, b in zip(starts, starts[1:]) if b - a > 8)
        port, start = entries[0][0], entries[0][1]
        if (port, start) not in length_at:
            raise ReportError(f"timing.txt names a start at {start} ns that port {port} never sent")
        groups += clusters
        bus_words += clusters * math.ceil(length_at[(port, start)] / 16)

    # one line a forwarded packet
    packet_lines = ["# packet arrival_ns feed ports idle_ports first_start_ns last_start_ns "
                    "least_latency_ns most_latency_ns spread_ns"]
    for packet in sorted(copies):
        entries = copies[packet]
        starts = [start for _, start, _, _ in entries]
        packet_lines.append(" ".join(str(value) for value in (
            packet, *arrivals[packet], len(entries), sum(idle for _, _, _, idle in entries),
            min(starts), max(starts), min(latency for _, _, latency, _ in entries),
            max(latency for _, _, latency, _ in entries), max(starts) - min(starts))))

    return {"name": name, "seconds": seconds, "packet_lines": packet_lines, "feeds": feed_rows, "ports": port_rows,
            "dispatches": int(dispatches.group(1)), "requests": int(dispatches.group(2)),
            "latencies": latencies, "idle_latencies": idle_latencies, "skews": skews,
            "idle_skews": idle_skews, "bus_words": bus_words, "groups": groups,
            "packets": len(copies), "passed": passed, "failed": failed}


def mega(value):
    return f"{value / 1e6:.3f} M"


def table(result):
    seconds = result["seconds"]
    feeds, ports = result["feeds"], result["ports"]
    lines = [f"### {result['name']}", "",
             f"Traffic window {seconds * 1e3:.3f} ms. Model check: {result['passed']} passed, "
             f"{result['failed']} failed.", "",
             "| Figure | Measured | Stated limit |", "|---|---|---|"]
    for feed, row in enumerate(feeds):
        mean_wire = row["load"] * seconds * LINE_RATE / 8 / max(row["frames"], 1)
        lines.append(f"| Feed {'AB'[feed]} frames in | {mega(row['frames'] / seconds)}/s "
                     f"({row['frames']}, {row['answers']} answers, {row['host']} host frames) | "
                     f"{mega(LINE_RATE / 8 / mean_wire)}/s at line rate for this mix |")
        lines.append(f"| Feed {'AB'[feed]} packets in | {mega(row['packets'] / seconds)}/s | |")
        lines.append(f"| Feed {'AB'[feed]} line load | {100 * row['load']:.1f}% | 100% |")
    descriptors = sum(row["frames"] for row in feeds) / seconds
    lines.append(f"| Descriptors, both feeds | {mega(descriptors)}/s | {mega(DESCRIPTOR_LIMIT)}/s |")
    lines.append(f"| Packets forwarded | {mega(result['dispatches'] / seconds)}/s ({result['dispatches']}) | |")
    lines.append(f"| Requests sent | {result['requests']} | |")
    frames_out = sum(row["frames"] for row in ports)
    lines.append(f"| Frames out, twelve ports | {mega(frames_out / seconds)}/s ({frames_out}) | |")
    lowest = min(ports, key=lambda row: row["load"])
    highest = max(ports, key=lambda row: row["load"])
    lines.append(f"| Port line load while sending | {100 * lowest['load']:.1f}% to {100 * highest['load']:.1f}% | 100% |")
    port_words = max(row["words"] for row in ports) / seconds
    lines.append(f"| Egress words of the busiest port | {mega(port_words)}/s | {mega(PORT_WORDS_LIMIT)}/s |")
    lines.append(f"| Copy-bus words, inferred from start times | {mega(result['bus_words'] / seconds)}/s, "
                 f"{result['groups'] / max(result['packets'], 1):.2f} groups a packet | 125 M/s |")
    latencies, idle = result["latencies"], result["idle_latencies"]
    lines.append(f"| Latency, every port copy | {len(latencies)} copies, mean {statistics.mean(latencies):.0f} ns, "
                 f"worst {max(latencies)} ns | {LATENCY_LIMIT} ns on idle ports |")
    if idle:
        lines.append(f"| Latency, idle ports | {len(idle)} copies, worst {max(idle)} ns | {LATENCY_LIMIT} ns |")
    skews = result["skews"]
    lines.append(f"| Start spread, every packet over all its ports | {len(skews)} packets, worst {max(skews)} ns, "
                 f"{sum(1 for s in skews if s > SKEW_LIMIT)} above {SKEW_LIMIT} ns | idle ports only |")
    if result["idle_skews"]:
        lines.append(f"| Start skew, idle ports | {len(result['idle_skews'])} packets, worst "
                     f"{max(result['idle_skews'])} ns | {SKEW_LIMIT} ns |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="rates of full-length testbench runs")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--cases-dir", default="build/cases")
    parser.add_argument("--table", help="write the Markdown tables here")
    parser.add_argument("--packets", help="write NAME-packets.txt, one line a forwarded packet, to this folder")
    args = parser.parse_args()

    texts, failures = [], 0
    for name in args.cases:
        try:
            result = report_case(name, args.cases_dir)
        except (ReportError, OSError, ValueError) as problem:
            print(f"rates: {name}: FAIL {problem}", flush=True)
            failures += 1
            continue
        text = table(result)
        print(text, flush=True)
        if args.packets:
            os.makedirs(args.packets, exist_ok=True)
            path = os.path.join(args.packets, f"{name}-packets.txt")
            with open(path, "w") as handle:
                handle.write("\n".join(result["packet_lines"]) + "\n")
            print(f"rates: {name}: {len(result['packet_lines']) - 1} packets written to {path}")
        texts.append(text)
        idle_late = [value for value in result["idle_latencies"] if value > LATENCY_LIMIT]
        idle_skewed = [value for value in result["idle_skews"] if value > SKEW_LIMIT]
        if result["failed"] or idle_late or idle_skewed:
            print(f"rates: {name}: FAIL {result['failed']} model checks failed, {len(idle_late)} idle-port "
                  f"latencies and {len(idle_skewed)} idle-port skews over the limits")
            failures += 1
        else:
            print(f"rates: {name}: PASS")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(texts))
    print(f"rates: {len(args.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
