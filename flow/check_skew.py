#!/usr/bin/env python3
# Start skew of the subscriber ports at the balls
import argparse
import itertools
import math
import sys

from routed_timing import PERIODS, Routed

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


def main():
    parser = argparse.ArgumentParser(description="start skew of the subscriber ports from a routed run")
    parser.add_argument("run", help="run folder with routed.json, delays.json, report.json and nextpnr.log")
    parser.add_argument("--grade", type=int, choices=(7, 8), required=True, help="speed grade of the run")
    parser.add_argument("--table", help="write the result as Markdown here")
    args = parser.parse_args()

    routed = Routed(args.run, args.grade)
    grade = routed.grade
    problems = []
    print(f"check_skew: grade {grade}, clock to output {routed.clock_to_q:.3f} ns and "
          f"{routed.logic:.3f} ns a logic level from the report")

    # assumed figures
    skew = routed.figure("clock_skew")
    spread = routed.figure("output_spread")
    setup = routed.figure("ff_setup")
    io_setup = routed.figure("io_setup")
    aperture = routed.figure("ff_setup") + routed.figure("ff_hold")
    out_max = routed.figure("clock_insertion_max") + routed.figure("io_clock_to_output_max") + \
        routed.figure("output_buffer_max")
    print(f"check_skew: assumed clock skew {skew} ns, output spread {spread} ns, flip-flop setup "
          f"{setup} ns, I/O setup {io_setup} ns, clock pin to pad at most {out_max:.2f} ns "
          f"before the routed I/O cell connection")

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
            slack = PERIODS["core"] - setup - worst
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
                slack = PERIODS["core"] - setup - worst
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
            slack = PERIODS["tx"] - setup - worst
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
                slack = PERIODS["tx"] - io_setup - value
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
    worst_pair, worst_bound, worst_key = None, -1.0, None
    for first, second in itertools.permutations(range(PORTS), 2):
        late, early = ports[first], ports[second]
        arrival_spread = late["cross_max"] - early["cross_min"] + 2 * skew
        cycles = 1 + math.floor(max(0.0, arrival_spread + aperture) / period)
        output_spread = late["out_max"] - early["out_min"] + skew + spread
        bound = cycles * period + output_spread
        if worst_key is None or (bound, arrival_spread) > worst_key:
            worst_key = (bound, arrival_spread)
            worst_pair, worst_bound = (second, first, cycles, arrival_spread, output_spread), bound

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
    early, late, cycles, arrival_spread, output_spread = worst_pair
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
