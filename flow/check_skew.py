#!/usr/bin/env python3
# Start skew of the subscriber ports at the balls
import argparse
import itertools
import math
import sys
import tempfile

from routed_timing import IO_MODES, PERIODS, Figures, Routed, group, write_run

SKEW_LIMIT = 16.0
PORTS = 12

# Fixed parts of the start path in the specification's latency budget, from
# simulation: dispatch to the third word in the egress FIFOs (core cycles),
# third word to TX_EN with the pointer crossing (ns), pad registers and
# ODDRX1F to TX_CTL (transmit cycles).
DISPATCH_TO_THIRD_WORD = 19
THIRD_WORD_TO_TX_EN = 49.0
PAD_STAGES = 3

# The mask bits of a group sit at this offset in the replicator's bundle.
BUNDLE_MASK = 21


def bank_group(port):
    return 0 if port < 5 else 1 if port < 10 else 2


def core_chain(port):
    """Registers of one port's write enable from the start decision to the write pointer."""
    bundle = BUNDLE_MASK + port
    group = bank_group(port)
    return [
        ("decision", rf"^replicate\.start_q_mask\[{port}\]$"),
        ("bundle b2", rf"^replicate\.b2_bundle\[{bundle}\]$"),
        ("bundle b3", rf"^replicate\.b3_bundle\[{bundle}\]$"),
        ("bundle b4", rf"^replicate\.b4_bundle\[{bundle}\]$"),
        ("bundle w", rf"^replicate\.w_bundle\[{bundle}\]$"),
        ("mask r1", rf"^replicate\.r1_mask\[{port}\]$"),
        ("mask r2", rf"^replicate\.r2_mask\[{port}\]$"),
        ("write enable", rf"^eg_we\[{port}\]$"),
        ("bus copy 1", rf"^eg_we_q1\[{group}\]\[{port}\]$"),
        ("bus copy 2", rf"^eg_we_q2\[{group}\]\[{port}\]$"),
    ]


def tx_chain(port):
    """Transmit registers from the synchronized write pointer to the pad stages."""
    return [
        ("pointer seen", rf"^port\[{port}\]\.sub\.fifo\.write_gray_seen\[\d+\]$", "q"),
        ("pointer binary", rf"^port\[{port}\]\.sub\.fifo\.write_seen\[\d+\]$", "q"),
        ("fill flags", rf"^port\[{port}\]\.sub\.fifo\.rd_(any|two|three)_TRELLIS_FF", "cell"),
        ("transmit MAC", rf"^port\[{port}\]\.sub\.mac\.", "cell"),
        ("pad stage 1", rf"^port\[{port}\]\.phy\.stage1", "cell"),
        ("pad stage 2", rf"^port\[{port}\]\.phy\.stage2", "cell"),
    ]


def start_figures(figures):
    """Clock skew, output spread, setup and hold window of a synchronizer
    flip-flop, and the clock pin to pad delay of an ODDRX1F at its most
    before its routed connection."""
    skew = figures("clock_skew")
    spread = figures("output_spread")
    aperture = figures("ff_setup", ("M", "DI")) + figures("ff_hold", ("M", "DI"))
    out_max = (figures("clock_insertion_max") + figures("io_clock_to_output_max", ("IOLDO",), IO_MODES["IDDRX1_ODDRX1"])
               + figures("output_buffer_max", ("PAD",)))
    return skew, spread, aperture, out_max


def worst_pair(ports, skew, spread, aperture):
    """Pair of ports with the largest start skew bound: (first, last,
    synchronizer cycles, arrival spread, output spread), and the bound."""
    period = PERIODS["tx"]
    worst, worst_bound, worst_key = None, -1.0, None
    for first, second in itertools.permutations(sorted(ports), 2):
        late, early = ports[first], ports[second]
        arrival_spread = late["cross_max"] - early["cross_min"] + 2 * skew
        cycles = 1 + math.floor(max(0.0, arrival_spread + aperture) / period)
        output_spread = late["out_max"] - early["out_min"] + skew + spread
        bound = cycles * period + output_spread
        if worst_key is None or (bound, arrival_spread) > worst_key:
            worst_key = (bound, arrival_spread)
            worst, worst_bound = (second, first, cycles, arrival_spread, output_spread), bound
    return worst, worst_bound


# Figures of the Trellis timing database (speed_8 and speed_7, cells.json)
# that are stricter than "I/O timing", typed in so that the cases below do
# not depend on the lookup that they test: flip-flop M hold and LSR setup.
DATABASE_CASES = {8: (0.232, 0.287), 7: (0.269, 0.356)}


def self_test():
    """A pointer arrival spread that the table's synchronizer window leaves
    at one transmit cycle and the database's hold pushes to two must fail
    the bound, a synchronous reset stage must take the database's LSR setup,
    and a database without slice cells must fail, on both grades."""
    failed = judged = 0

    def judge(grade, what, right, text):
        nonlocal failed, judged
        judged += 1
        failed += not right
        print(f"check_skew self-test: grade {grade}, {what}: {text}: {'PASS' if right else 'FAIL'}")

    with tempfile.TemporaryDirectory() as folder:
        cells = {"launch": ("TRELLIS_FF", {"CLK": ("input", "clk_tx"), "Q": ("output", "launched")}, {}),
                 "reset": ("TRELLIS_FF", {"CLK": ("input", "clk_tx"), "LSR": ("input", "launched")},
                           {"SRMODE": "LSR_OVER_CE"})}
        write_run(folder, cells, {}, {("launch", "Q", "reset", "LSR"): 1.0})
        for grade in (8, 7):
            figures = Figures(grade)
            hold, reset_setup = DATABASE_CASES[grade]

            # Place the arrival spread halfway between the windows of the
            # table's and the database's hold, so that only the stricter one
            # costs a second synchronizer cycle.
            skew, spread, aperture, _ = start_figures(figures)
            table_window = figures.table("ff_setup") + figures.table("ff_hold")
            database_window = figures.table("ff_setup") + hold
            arrival = PERIODS["tx"] - (table_window + database_window) / 2
            ports = {0: {"cross_min": 0.0, "cross_max": 0.0, "out_min": 0.1, "out_max": 0.1},
                     1: {"cross_min": 0.0, "cross_max": arrival - 2 * skew, "out_min": 0.1, "out_max": 0.1}}
            pair, bound = worst_pair(ports, skew, spread, aperture)
            judge(grade, f"arrival spread {arrival:.3f} ns, window {table_window:.3f} ns by the table and "
                  f"{database_window:.3f} ns by the database hold",
                  pair[2] == 2 and bound > SKEW_LIMIT, f"{pair[2]} cycle(s), bound {bound:.2f} ns, expected to fail")

            routed = Routed(folder, grade)
            table_routed = Routed(folder, grade, {})
            worst, where, _ = routed.stage(["reset"], "tx")
            table_worst, _, _ = table_routed.stage(["reset"], "tx")
            want = table_worst - figures.table("ff_setup") + reset_setup
            judge(grade, f"{where} with LSR setup {reset_setup} ns in the database and {figures.table('ff_setup')} ns "
                  f"in the table", abs(worst - want) < 1e-6, f"arrival and setup {worst:.3f} ns, expected {want:.3f} ns")

            database = {name: entries for name, entries in figures.database.items() if name not in
                        ("SLOGICB", "SCCU2C", "SDPRAME")}
            lacking = Figures(grade, database)
            start_figures(lacking)
            judge(grade, "a timing database without slice cells", bool(lacking.problems),
                  (lacking.problems or ["no problem found"])[0] + ", expected to fail")
            print("\n".join(figures.summary()))
    print(f"check_skew self-test: {judged - failed} of {judged} cases judged right")
    return failed


def main():
    parser = argparse.ArgumentParser(description="start skew of the subscriber ports from a routed run")
    parser.add_argument("run", nargs="?", help="run folder with routed.json, delays.json, report.json and nextpnr.log")
    parser.add_argument("--grade", type=int, choices=(7, 8), help="speed grade of the run")
    parser.add_argument("--table", help="write the result as Markdown here")
    parser.add_argument("--self-test", action="store_true",
                        help="judge small cases against the figures of \"I/O timing\" and the timing database")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if args.run is None or args.grade is None:
        parser.error("a run folder and --grade are needed")
    routed = Routed(args.run, args.grade)
    grade = routed.grade
    problems = []
    print(f"check_skew: grade {grade}, clock to output {routed.clock_to_q:.3f} ns and "
          f"{routed.logic:.3f} ns a logic level from the report")

    # figures, the stricter of the table and the database
    skew, spread, aperture, out_max = start_figures(routed.figures)
    print(f"check_skew: clock skew {skew} ns, output spread {spread} ns, synchronizer setup and hold "
          f"{aperture:.3f} ns, clock pin to pad at most {out_max:.2f} ns before the routed I/O cell connection")

    rows = []
    ports = {}
    for port in range(PORTS):
        entry = {"stages": 0, "worst_slack": None, "worst_stage": None, "core": None, "tx": None}

        # Check each core stage of the start path and that it is fed by the
        # stage before it. The mask reaches the bundle through the stream
        # table's storage, so that one link is not traced.
        previous = []
        for label, pattern in core_chain(port):
            sinks = routed.flops(pattern)
            if not sinks:
                problems.append(f"port {port}: no register for {label} ({pattern})")
                previous = []
                continue
            entry["stages"] += 1
            if previous and label != "bundle b2" and not routed.fed_by(sinks, previous):
                problems.append(f"port {port}: {label} is not fed by the stage before it")
            previous = sinks
            if label == "decision":
                continue
            worst, where, unknown = routed.stage(sinks, "core")
            if unknown:
                problems.append(f"port {port}: {unknown} paths into {label} have no routed delay")
            if worst is None:
                problems.append(f"port {port}: no core path found into {label}")
                continue
            slack = PERIODS["core"] - worst
            entry["core"] = slack if entry["core"] is None else min(entry["core"], slack)
            if entry["worst_slack"] is None or slack < entry["worst_slack"]:
                entry["worst_slack"], entry["worst_stage"] = slack, f"{label} ({where})"

        # check the write pointer stage, found by cell name because one of
        # its output nets can take the name of the logic it feeds
        gray = routed.flops_by_cell(rf"^port\[{port}\]\.sub\.fifo\.write_gray_TRELLIS_FF")
        if not gray:
            problems.append(f"port {port}: no write pointer register")
        else:
            entry["stages"] += 1
            if previous and not routed.fed_by(gray, previous):
                problems.append(f"port {port}: the write pointer is not fed by its bus copy register")
            worst, where, unknown = routed.stage(gray, "core")
            if unknown:
                problems.append(f"port {port}: {unknown} paths into the write pointer have no routed delay")
            if worst is not None:
                slack = PERIODS["core"] - worst
                entry["core"] = slack if entry["core"] is None else min(entry["core"], slack)
                if entry["worst_slack"] is None or slack < entry["worst_slack"]:
                    entry["worst_slack"], entry["worst_stage"] = slack, f"write pointer ({where})"

        # Bound the pointer crossing. Each synchronizer input must come straight
        # from a core register of the same FIFO; synthesis may merge the top
        # Gray bit with the binary pointer, so the register name is not checked.
        meta = routed.flops_by_cell(rf"^port\[{port}\]\.sub\.fifo\.write_ptr_sync\.meta_TRELLIS_FF")
        crossing = []
        for sink in meta:
            data = "M" if routed.design.net_of(sink, "M") is not None else "DI"
            bit = routed.design.net_of(sink, data)
            source, source_port = routed.design.driver.get(bit, (None, None))
            if (source is None or routed.design.cells[source]["type"] != "TRELLIS_FF"
                    or not source.startswith(f"port[{port}].sub.fifo.")
                    or routed.design.clock_domain(source) != "core"):
                problems.append(f"port {port}: {sink}.{data} is not driven straight from a core register "
                                f"of its FIFO")
                continue
            delay = routed.route(source, source_port, sink, data)
            if delay is None:
                problems.append(f"port {port}: no routed delay from {source} to {sink}")
            else:
                crossing.append(routed.clock_to_q + delay)
        if len(crossing) != 10:
            problems.append(f"port {port}: {len(crossing)} pointer crossings bounded, 10 expected")
        entry["cross_min"] = min(crossing, default=0.0)
        entry["cross_max"] = max(crossing, default=0.0)

        # check each transmit stage and that it is fed by the stage before it
        previous = meta
        for label, pattern, by in tx_chain(port):
            sinks = routed.flops(pattern) if by == "q" else routed.flops_by_cell(pattern)
            if not sinks:
                problems.append(f"port {port}: no register for {label} ({pattern})")
                previous = []
                continue
            entry["stages"] += 1
            if previous and not routed.fed_by(sinks, previous):
                problems.append(f"port {port}: {label} is not fed by the stage before it")
            previous = sinks
            worst, where, unknown = routed.stage(sinks, "tx")
            if unknown:
                problems.append(f"port {port}: {unknown} paths into {label} have no routed delay")
            if worst is None:
                continue
            slack = PERIODS["tx"] - worst
            entry["tx"] = slack if entry["tx"] is None else min(entry["tx"], slack)
            if entry["worst_slack"] is None or slack < entry["worst_slack"]:
                entry["worst_slack"], entry["worst_stage"] = slack, f"{label} ({where})"

        # find the output cells of TX_CTL and TXD
        pins = [f"sp_tx_ctl[{port}]"] + [f"sp_txd[{4 * port + bit}]" for bit in range(4)]
        outputs, sides = [], set()
        for pin in pins:
            pad = routed.pin_cell(pin)
            logic = routed.io_logic(pad) if pad else None
            if logic is None or routed.design.cells[logic]["parameters"].get("MODE") != "IDDRX1_ODDRX1":
                problems.append(f"port {port}: {pin} has no ODDRX1F in its I/O cell")
                continue
            if routed.design.clock_domain(logic) != "tx":
                problems.append(f"port {port}: the I/O cell of {pin} is not clocked by clk_tx")
            sides.add(routed.side(pad))
            ioldo = routed.route(logic, "IOLDO", pad, "IOLDO")
            if ioldo is None:
                problems.append(f"port {port}: no routed delay from the I/O logic of {pin} to its pad")
                continue
            outputs.append(ioldo)

            # check the last register stage into the ODDRX1F
            for data in ("TXDATA0", "TXDATA1"):
                value = routed.input_arrival(logic, data, "tx")
                if value == "unknown" or value is None:
                    problems.append(f"port {port}: no routed register path into {pin} {data}")
                    continue
                slack = PERIODS["tx"] - routed.figure("io_setup", (group(data),), logic) - value
                entry["tx"] = slack if entry["tx"] is None else min(entry["tx"], slack)
                if entry["worst_slack"] is None or slack < entry["worst_slack"]:
                    entry["worst_slack"], entry["worst_stage"] = slack, f"ODDRX1F {pin}.{data}"
        entry["out_min"] = min(outputs, default=0.0)
        entry["out_max"] = max(outputs, default=0.0)
        entry["side"] = "/".join(sorted(sides))
        if entry["worst_slack"] is not None and entry["worst_slack"] < 0:
            problems.append(f"port {port}: {entry['worst_stage']} misses its period by "
                            f"{-entry['worst_slack']:.2f} ns, so the start cycle is not fixed")
        ports[port] = entry

    # bound every pair of ports
    period = PERIODS["tx"]
    pair, worst_bound = worst_pair(ports, skew, spread, aperture)

    # latency from the decision to the ball
    fixed = DISPATCH_TO_THIRD_WORD * PERIODS["core"] + THIRD_WORD_TO_TX_EN + PAD_STAGES * period

    lines = ["| Port | Side | Stages | Core slack (ns) | Transmit slack (ns) | Worst stage | "
             "Pointer crossing (ns) | I/O cell to pad (ns) | Decision to ball, at most (ns) |",
             "|---|---|---|---|---|---|---|---|---|"]
    for port, entry in ports.items():
        latency = fixed + out_max + entry["out_max"]
        entry["latency"] = latency
        core_text = "-" if entry["core"] is None else f"{entry['core']:.2f}"
        tx_text = "-" if entry["tx"] is None else f"{entry['tx']:.2f}"
        lines.append(f"| {port} | {entry['side']} | {entry['stages']} | {core_text} | {tx_text} | "
                     f"`{entry['worst_stage']}` | {entry['cross_min']:.2f} to {entry['cross_max']:.2f} | "
                     f"{entry['out_min']:.2f} to {entry['out_max']:.2f} | {latency:.1f} |")
    early, late, cycles, arrival_spread, output_spread = pair
    summary = (f"Worst pair: port {early} first, port {late} last. Pointer arrival spread "
               f"{arrival_spread:.2f} ns, so {cycles} transmit cycle(s) of synchronizer uncertainty, "
               f"and output spread {output_spread:.2f} ns: start skew at most {worst_bound:.2f} ns "
               f"against {SKEW_LIMIT:.0f} ns.")
    text = "\n".join(lines) + "\n\n" + summary + "\n"
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)

    if worst_bound > SKEW_LIMIT:
        problems.append(f"start skew bound {worst_bound:.2f} ns is above {SKEW_LIMIT:.0f} ns")
    stage_counts = {entry["stages"] for entry in ports.values()}
    if len(stage_counts) != 1:
        problems.append(f"ports have different numbers of start path stages: {sorted(stage_counts)}")
    problems += routed.figures.problems
    print(f"check_skew: grade {grade} figures (ns), the stricter of \"I/O timing\" and the timing database:")
    print("\n".join(routed.figures.summary()))
    for problem in problems:
        print(f"check_skew: FAIL {problem}")
    core_slack = min((e["core"] for e in ports.values() if e["core"] is not None), default=None)
    tx_slack = min((e["tx"] for e in ports.values() if e["tx"] is not None), default=None)
    if core_slack is None or tx_slack is None:
        problems.append("no stage was timed")
    else:
        print(f"check_skew: worst stage slack {core_slack:.2f} ns in the core, {tx_slack:.2f} ns in the transmit domain")
    print(f"check_skew: {PORTS} ports, worst bound {worst_bound:.2f} ns, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
