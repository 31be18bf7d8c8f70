#!/usr/bin/env python3
# Hold check of a routed design
import argparse
import itertools
import json
import re
import sys

from check_crossings import Design, load_delays
from routed_timing import Figures, group

IO_CELLS = ("IOLOGIC", "SIOLOGIC")

# cells that hold no register and take no clocked input
PLAIN_CELLS = ("TRELLIS_IO", "TRELLIS_RAMW", "DCCA", "EHXPLLL")

IO_CLOCKED = re.compile(r"(TXDATA|TSDATA)\d$|CE$|LSR$")
RAM_CLOCKED = re.compile(r"(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$")
DPRAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
FF_CLOCKED = ("DI", "M", "CE", "LSR")

# each write port output of a TRELLIS_RAMW passes one input
RAMW_INPUT = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
              "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}

# the input delay's dynamic controls, and the packer's constant drivers
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")
CONSTANT_CELLS = ("$PACKER_GND", "$PACKER_VCC")

# inputs that carry a clock or come straight from a pad
IGNORED = {"TRELLIS_FF": ("CLK",), "IOLOGIC": ("CLK", "PADDI"), "SIOLOGIC": ("CLK", "PADDI"),
           "DP16KD": ("CLKA", "CLKB")}


def width(cell, side):
    return int(str(cell["parameters"].get("DATA_WIDTH_" + side, "0")), 2)


def clocked_inputs(design, name):
    """(input port, clock domain, hold figure name) of every clocked input of
    a cell, and the connected inputs that the check does not know."""
    cell = design.cells[name]
    kind = cell["type"]
    mode = cell["parameters"].get("MODE", "LOGIC")
    connected = [port for port, direction in cell["port_directions"].items()
                 if direction == "input" and design.net_of(name, port) is not None]
    found, unknown = [], []
    if kind == "TRELLIS_COMB":
        if mode == "DPRAM":
            domain = design.clock_domain(name)
            found = [(port, domain, "distributed_ram_hold") for port in connected if port in DPRAM_WRITE]
        elif mode not in ("LOGIC", "CCU2"):
            unknown = [f"{port} (mode {mode})" for port in connected]
        return found, unknown
    if kind in PLAIN_CELLS:
        return found, unknown
    for port in connected:
        if port in IGNORED.get(kind, ()):
            continue
        driver = design.driver.get(design.net_of(name, port))

        # The input delay's controls tied to a constant, and the pad data
        # after the delay, which the RGMII receive budget judges.
        if kind in IO_CELLS and port in DELAY_CONTROLS and driver is not None and driver[0] in CONSTANT_CELLS:
            continue
        if kind in IO_CELLS and port == "DI" and driver == (name, "INDD"):
            continue
        if kind == "TRELLIS_FF" and port in FF_CLOCKED:
            found.append((port, design.clock_domain(name), "ff_hold"))
        elif kind in IO_CELLS and IO_CLOCKED.match(port):
            found.append((port, design.clock_domain(name), "io_hold"))
        elif kind == "DP16KD" and RAM_CLOCKED.match(port):
            side = RAM_CLOCKED.match(port).group(2)
            # in the 36-bit mode port A writes the upper half through DIB
            if port.startswith("DIB") and width(cell, "A") == 36:
                side = "A"
            found.append((port, design.side_domain(name, side), "block_ram_hold"))
        else:
            unknown.append(port)
    return found, unknown


class Shortest:
    """Least arrival time at each net after an edge of one clock, from the
    registers of that clock through the least routed delays."""

    def __init__(self, design, delays, figures):
        self.design = design
        self.delays = delays
        self.figures = figures
        self.memo = {}
        self.missing = set()
        self.unknown_drivers = set()
        sys.setrecursionlimit(20000)

    def start(self, cell_name, port, domain):
        """Clock to output of a register output, or None if it is not one of the domain."""
        design = self.design
        cell = design.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            figure = "ff_clock_to_output_min"
        elif kind in IO_CELLS and port in ("INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"):
            figure = "io_clock_to_output_min"
        elif kind == "DP16KD" and port.startswith("DO"):
            side = design.ram_read_side(cell_name, port)
            registered = cell["parameters"].get("REGMODE_" + side, "NOREG") == "OUTREG"
            figure = "block_ram_register_to_output" if registered else "block_ram_clock_to_output"
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
            figure = "distributed_ram_clock_to_output"
        else:
            return None
        if design.clock_domain(cell_name, port) != domain:
            return None
        return self.figures(figure, (group(port),))

    def arrival(self, bit, domain):
        """Least arrival at a net, with the register it starts from, or None."""
        key = (bit, domain)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        design = self.design
        driver = design.driver.get(bit)
        best = None
        if driver is not None:
            cell_name, port = driver
            cell = design.cells[cell_name]
            kind = cell["type"]
            mode = cell["parameters"].get("MODE", "LOGIC")
            launch = self.start(cell_name, port, domain)
            if launch is not None:
                best = (launch, cell_name)
            logic = [p for p, d in cell["port_directions"].items()
                     if d == "input" and p not in DPRAM_WRITE and p != "WCK"]
            step, inputs = 0.0, []
            if kind == "TRELLIS_RAMW":
                inputs = [RAMW_INPUT[port]] if port in RAMW_INPUT else []
                if not inputs:
                    self.unknown_drivers.add(f"{cell_name}.{port} ({kind})")
            elif kind == "TRELLIS_COMB" and mode == "CCU2" and port in ("F", "FCO"):
                step, inputs = self.figures("carry_min", ("F", "FCO")), logic
            elif kind == "TRELLIS_COMB" and mode in ("LOGIC", "DPRAM") and port == "F":
                step, inputs = self.figures("logic_min", ("F",)), logic
            elif kind not in ("TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL") + IO_CELLS:
                self.unknown_drivers.add(f"{cell_name}.{port} ({kind})")
            for input_port in inputs:
                before = self.at_input(cell_name, input_port, domain)
                if before is not None and (best is None or before[0] + step < best[0]):
                    best = (before[0] + step, before[1])
        self.memo[key] = best
        return best

    def at_input(self, cell_name, port, domain):
        """Least arrival at one cell input, or None."""
        bit = self.design.net_of(cell_name, port)
        if bit is None or bit not in self.design.driver:
            return None
        before = self.arrival(bit, domain)
        if before is None:
            return None
        hop = (*self.design.driver[bit], cell_name, port)
        if self.delays.get(hop) is None:
            self.missing.add(hop)
            return None
        return (before[0] + self.delays[hop], before[1])


def check(design, delays, figures):
    """Every clocked input against the hold figure of its cell and pin and
    the clock skew: rows of (sink, port, domain, arrival, required, source),
    and the problems that stop the check."""
    shortest = Shortest(design, delays, figures)
    skew = figures("clock_skew")
    rows, problems = [], []
    for name, cell in sorted(design.cells.items()):
        kind = cell["type"]
        if kind not in PLAIN_CELLS + IO_CELLS + ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD"):
            problems.append(f"cell {name} of type {kind} is not known to the hold check")
            continue
        found, unknown = clocked_inputs(design, name)
        problems += [f"input {name}.{port} ({kind}) is not known to the hold check" for port in unknown]
        for port, domain, hold in found:
            if domain is None:
                problems.append(f"clocked input {name}.{port} ({kind}) has no clock")
                continue
            reached = shortest.at_input(name, port, domain)
            if reached is not None:
                rows.append((name, port, kind, domain, reached[0], figures(hold, (group(port),)) + skew,
                             reached[1]))
    problems += [f"driver {driver} is not known to the hold check" for driver in sorted(shortest.unknown_drivers)]
    problems += [f"no routed delay for {a}.{b} to {c}.{d}" for a, b, c, d in sorted(shortest.missing)]
    problems += figures.problems
    return rows, problems


def report(rows, problems, figures, listed=20):
    """Result lines, with one table row per clock, the figures used and every
    failing input listed, and the number of failures."""
    failing = [row for row in rows if not row[4] > row[5]]
    lines = ["| Clock | Inputs | Shortest path (ns) | Required (ns) | Slack (ns) | From | To | Result |",
             "|---|---|---|---|---|---|---|---|"]
    for domain, members in itertools.groupby(sorted(rows, key=lambda row: (row[3], row[4] - row[5])),
                                             key=lambda row: row[3]):
        members = list(members)
        sink, port, _, _, arrival, required, source = members[0]
        verdict = "pass" if arrival > required else f"FAIL ({sum(1 for row in members if row in failing)})"
        lines.append(f"| {domain} | {len(members)} | {arrival:.3f} | {required:.3f} | {arrival - required:.3f} | "
                     f"`{source}` | `{sink}.{port}` | {verdict} |")
    kinds = {}
    for row in rows:
        kinds[row[2]] = kinds.get(row[2], 0) + 1
    lines += ["", "Inputs checked by cell: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
              f"Grade {figures.grade} figures (ns), the stricter of \"I/O timing\" and the timing database:",
              *figures.summary(), ""]
    for sink, port, kind, domain, arrival, required, source in failing[:listed]:
        lines.append(f"FAIL {domain} {sink}.{port} ({kind}) from {source}: {arrival:.3f} ns, "
                     f"needs more than {required:.3f} ns")
    if len(failing) > listed:
        lines.append(f"FAIL and {len(failing) - listed} more inputs")
    lines += [f"FAIL {problem}" for problem in problems]
    return lines, len(failing) + len(problems)


def pair_design(route, direction_from=None, launch="TRELLIS_FF"):
    """Two clk_core registers joined by one connection of the given routed
    delay, the second a flip-flop also fed through a LUT, in the shape of a
    routed netlist. The first is a flip-flop, or with launch "IDDRX1F" an
    I/O cell register whose RXDATA0 drives the connection. With
    direction_from, an I/O cell's input delay control DIRECTION is driven
    from that net ("gnd", the packer's constant, or a flip-flop's)."""
    cells = {}
    nets = {"clk_core": 2, "first": 3, "lut": 4, "d": 5, "gnd": 6}

    def cell(name, kind, ports, parameters=None):
        cells[name] = {"type": kind, "parameters": parameters or {},
                       "port_directions": {port: direction for port, (direction, _) in ports.items()},
                       "connections": {port: [nets[net]] for port, (_, net) in ports.items()}}

    if launch == "IDDRX1F":
        output = "RXDATA0"
        cell("first", "SIOLOGIC", {"CLK": ("input", "clk_core"), output: ("output", "first")},
             {"MODE": "IDDRX1_ODDRX1"})
    else:
        output = "Q"
        cell("first", "TRELLIS_FF", {"CLK": ("input", "clk_core"), "M": ("input", "d"), "Q": ("output", "first")})
    cell("step", "TRELLIS_COMB", {"A": ("input", "first"), "F": ("output", "lut")}, {"MODE": "LOGIC"})
    cell("second", "TRELLIS_FF", {"CLK": ("input", "clk_core"), "M": ("input", "first"),
                                  "DI": ("input", "lut"), "Q": ("output", "d")})
    if direction_from:
        cell("$PACKER_GND", "TRELLIS_COMB", {"F": ("output", "gnd")}, {"MODE": "LOGIC"})
        cell("pad", "IOLOGIC", {"CLK": ("input", "clk_core"), "DIRECTION": ("input", direction_from)})
    netnames = {name: {"bits": [bit], "hide_name": 0} for name, bit in nets.items()}
    design = Design({"modules": {"pair": {"cells": cells, "netnames": netnames}}})
    delays = {("first", output, "second", "M"): route, ("first", output, "step", "A"): 1.0,
              ("step", "F", "second", "DI"): 1.0, ("second", "Q", "first", "M"): 1.0}
    return design, delays


# Flip-flop M hold and IDDRX1F clock to output of the Trellis timing
# database (speed_8 and speed_7, cells.json), typed in so that the cases
# below do not depend on the lookup that they test.
DATABASE_CASES = {8: (0.232, 0.281), 7: (0.269, 0.318)}


def self_test():
    """A zero-delay connection must fail and a long one pass on both grades,
    a connection that the table's own figures pass but the database's fail
    must fail, a figure missing from the database or an empty database must
    fail, a cell type
    that the check does not know must fail, and an input delay control
    passes only when a constant drives it."""
    failed = judged = 0

    def judge(grade, what, design, delays, expect, database=None):
        nonlocal failed, judged
        figures = Figures(grade, database)
        lines, failures = report(*check(design, delays, figures), figures)
        print(f"check_hold self-test: grade {grade}, {what}, expected to {expect}")
        print("\n".join(lines))
        judged += 1
        if (failures == 0) != (expect == "pass"):
            print("check_hold self-test: FAIL, judged otherwise")
            failed += 1

    for grade in (8, 7):
        figures = Figures(grade)
        skew = figures.table("clock_skew")
        clock = figures.table("ff_clock_to_output_min")
        hold, io_clock = DATABASE_CASES[grade]
        need = hold + skew - clock
        for route, expect in ((0.0, "fail"), (round(need + 0.05, 3), "pass")):
            judge(grade, f"first to second routed {route:.3f} ns", *pair_design(route), expect)

        # Place each route between the need by the table's figure and by the
        # database's, so that only the stricter figure fails it.
        table_hold = figures.table("ff_hold")
        route = round(((table_hold + skew - clock) + need) / 2, 3)
        print(f"check_hold self-test: grade {grade}, flip-flop M hold {table_hold} ns in the table and "
              f"{hold} ns in the database, so {route:.3f} ns passes the table's figure")
        judge(grade, f"first to second routed {route:.3f} ns against the database hold", *pair_design(route), "fail")
        table_clock = figures.table("io_clock_to_output_min")
        route = round(hold + skew - (table_clock + io_clock) / 2, 3)
        print(f"check_hold self-test: grade {grade}, IDDRX1F clock to output {table_clock} ns in the table and "
              f"{io_clock} ns in the database, so {route:.3f} ns passes the table's figure")
        judge(grade, f"IDDRX1F to flip-flop routed {route:.3f} ns against the database clock to output",
              *pair_design(route, launch="IDDRX1F"), "fail")

        database = {name: entries for name, entries in Figures(grade).database.items() if name != "SLOGICB"}
        judge(grade, "a timing database without SLOGICB, the only cell with an M hold",
              *pair_design(1.0), "fail", database)
        judge(grade, "an empty timing database", *pair_design(1.0), "fail", {})
        design, delays = pair_design(1.0)
        design.cells["second"]["type"] = "TRELLIS_FF_X"
        judge(grade, "a sink of an unknown type", design, delays, "fail")
        for net, expect in (("gnd", "pass"), ("d", "fail")):
            judge(grade, f"an input delay's DIRECTION driven from net {net}", *pair_design(1.0, net), expect)
    print(f"check_hold self-test: {'FAIL' if failed else 'PASS'}, {failed} cases judged wrongly of {judged}")
    return failed


ROUTED_KINDS = ("DP16KD", "SIOLOGIC", "TRELLIS_COMB", "TRELLIS_FF")
ROUTED_PAIR = ("first_TRELLIS_FF_Q", "Q", "second_TRELLIS_FF_Q", "M")


def routed_test(routed, delays_path, grade):
    """On the routed test design every kind of clocked cell must be checked,
    and its first to second connection must fail at zero and pass at 1 ns."""
    design = Design(json.load(open(routed)))
    delays = load_delays(delays_path, least=True)
    figures = Figures(grade)
    rows, problems = check(design, delays, figures)
    lines, failures = report(rows, problems, figures)
    print(f"check_hold routed test, grade {grade}, as routed:")
    print("\n".join(lines))
    print(f"check_hold routed test: {len(rows)} inputs, {failures} failing (not judged)")
    failed = 0
    missing = [kind for kind in ROUTED_KINDS if not any(row[2] == kind for row in rows)]
    if missing or problems:
        print(f"check_hold routed test: FAIL, unchecked cell kinds {missing}, problems {len(problems)}")
        failed += 1
    if ROUTED_PAIR not in delays:
        print(f"check_hold routed test: FAIL, no connection {ROUTED_PAIR}")
        return failed + 1
    for route, expect in ((0.0, False), (1.0, True)):
        rows, _ = check(design, {**delays, ROUTED_PAIR: route}, Figures(grade))
        judged = [row for row in rows if row[:2] == ROUTED_PAIR[2:]]
        passed = bool(judged) and judged[0][4] > judged[0][5]
        print(f"check_hold routed test: {ROUTED_PAIR[0]} to {ROUTED_PAIR[2]} at {route:.3f} ns "
              f"{'passes' if passed else 'fails'}, expected to {'pass' if expect else 'fail'}")
        if passed != expect:
            failed += 1
    print(f"check_hold routed test: {'FAIL' if failed else 'PASS'}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="hold check of a routed run from its least routed delays")
    parser.add_argument("routed", nargs="?", help="routed netlist (nextpnr --write)")
    parser.add_argument("delays", nargs="?", help="routed delays written by flow/dump_delays.py")
    parser.add_argument("--grade", type=int, choices=(7, 8), help="speed grade of the run")
    parser.add_argument("--table", help="write the result here (Markdown)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge small netlists against the figures of \"I/O timing\" and the timing "
                        "database, and with a routed netlist, its first to second connection")
    args = parser.parse_args()

    if args.self_test:
        failed = self_test()
        if args.routed:
            if not args.delays or args.grade is None:
                parser.error("the routed test needs the delay file and the grade")
            failed += routed_test(args.routed, args.delays, args.grade)
        sys.exit(1 if failed else 0)
    if not args.routed or not args.delays or args.grade is None:
        parser.error("the routed netlist, the delay file and the grade are needed")

    design = Design(json.load(open(args.routed)))
    delays = load_delays(args.delays, least=True)
    if not delays:
        sys.exit("check_hold: the delay file is empty")
    print(f"check_hold: {len(design.cells)} cells, {len(delays)} connections, grade {args.grade}", flush=True)
    figures = Figures(args.grade)
    rows, problems = check(design, delays, figures)
    if not rows:
        problems.append("no clocked input is reached from a register of its own clock")
    lines, failures = report(rows, problems, figures)
    text = "\n".join(lines) + "\n"
    print(text)
    if args.table:
        with open(args.table, "w") as f:
            f.write(text)
    print(f"check_hold: {len(rows)} inputs on {len({row[3] for row in rows})} clocks, {failures} failing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
