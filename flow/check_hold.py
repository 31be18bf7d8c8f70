#!/usr/bin/env python3
"""Hold check of a routed design from nextpnr's minimum routed delays.

nextpnr-ecp5 0.11 analyses setup only, so every register-to-register path
inside one clock domain is checked here against an assumed hold requirement.
The detailed report gives a minimum delay only for the last connection of a
path, into the register. Every earlier connection is taken as zero, which can
only make a path look shorter than it is. The clock skew and the register
figures below are assumed values; the report says so.
"""
import argparse
import json
import sys

from check_crossings import Design, SEQUENTIAL_INPUTS

# assumed figures in ns
CLK_TO_Q_MIN = 0.30
LOGIC_MIN = 0.10
HOLD = 0.0
SKEW = 0.30


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--table", help="write the result table here (Markdown)")
    args = parser.parse_args()

    design = Design(json.load(open(args.routed)))
    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        sys.exit("check_hold: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    minimum = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            minimum[(net["driver"], net["port"], end["cell"], end["port"])] = min(end["delay"])

    worst = {}
    paths = 0
    unknown = 0
    for sink, cell in design.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        domain = design.clock_domain(sink)
        if domain is None:
            continue
        for port in SEQUENTIAL_INPUTS:
            bit = design.net_of(sink, port)
            if bit is None:
                continue
            for src, src_port, kind, depth, hops in design.sources(bit, (sink, port)):
                if kind == "PIN" or design.clock_domain(src, src_port) != domain:
                    continue
                if hops[-1] not in minimum:
                    unknown += 1
                    continue
                delay = CLK_TO_Q_MIN + depth * LOGIC_MIN + minimum[hops[-1]]
                paths += 1
                if domain not in worst or delay < worst[domain][0]:
                    worst[domain] = (delay, src, sink)

    lines = ["| Clock | Paths | Shortest path (ns) | Required (ns) | From | To | Result |",
             "|---|---|---|---|---|---|---|"]
    failures = 0
    for domain, (delay, src, sink) in sorted(worst.items()):
        required = HOLD + SKEW
        verdict = "pass" if delay >= required else "FAIL"
        failures += verdict != "pass"
        lines.append(f"| {domain} | - | {delay:.2f} | {required:.2f} | `{src}` | `{sink}` | {verdict} |")
    text = "\n".join(lines) + f"\n\nAssumed: clock-to-output {CLK_TO_Q_MIN} ns, {LOGIC_MIN} ns a logic level, " \
        f"hold {HOLD} ns, clock skew {SKEW} ns. {paths} paths checked, {unknown} without a routed delay.\n"
    print(text)
    if args.table:
        open(args.table, "w").write(text)
    if unknown:
        print(f"check_hold: {unknown} paths have no routed delay in the report")
    print(f"check_hold: {len(worst)} clocks, {failures} failing")
    sys.exit(1 if failures or unknown or not worst else 0)


if __name__ == "__main__":
    main()
