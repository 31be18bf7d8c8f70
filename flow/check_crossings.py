#!/usr/bin/env python3
"""Find every clock crossing of a routed design and bound it by its routed delay.

nextpnr does not apply false paths, so the crossings are checked here: each one
must end in a synchronizer, in a crossing FIFO's storage read, in a reset
synchronizer, or be listed in flow/crossings.txt with a reason, as
quasi-static, as data held under a toggle handshake or as storage read behind
a descriptor. Synchronizer, FIFO and handshake paths must meet their bounds in
the routed delays.

nextpnr times a block RAM output by its read clock, so a block written on
another clock is a crossing that its timing report never shows. Every path
from such a block into a register of its read clock is listed from the write
clock. It counts as FIFO storage only when the block's read address or enables
come, within a few register stages of the read clock, from a two-flop
synchronizer that carries the block's own write pointer, that is, whose source
registers and the block's write address registers are fed from a common
register. --self-test judges three small netlists by this rule, whose
synchronizer carries the write pointer, an unrelated flop or nothing.
"""
import argparse
import collections
import itertools
import json
import re
import sys

DOMAINS = [
    (r"clk_tx90", "tx90", 8.0),
    (r"clk_tx", "tx", 8.0),
    (r"clk_core", "core", 8.0),
    (r"fa_rxc", "rx_a", 8.0),
    (r"fb_rxc", "rx_b", 8.0),
    (r"ft_clk", "bridge", 16.667),
    (r"clk25", "osc", 40.0),
]

# source delays in ns, assumed grade 8 figures (the block RAM one is the value nextpnr reports)
CLK_TO_Q = {"TRELLIS_FF": 0.40, "DPRAM": 0.80, "DP16KD": 4.26, "IOLOGIC": 0.40, "SIOLOGIC": 0.40}
LOGIC_DELAY = 0.24

SEQUENTIAL_INPUTS = {"DI", "M", "CE", "LSR"}
DATA_INPUTS = ("DI", "M")

# first flop of a two-flop synchronizer
SYNCHRONIZER = re.compile(r"(^|\.)meta(\[|_|$)")

# register stages of the read clock searched behind a block RAM read port
POINTER_STAGES = 8


def domain_of(net):
    if net is None:
        return None
    for pattern, name, _ in DOMAINS:
        if re.search(pattern, net):
            return name
    return "other:" + net


def period_of(domain):
    for _, name, period in DOMAINS:
        if name == domain:
            return period
    return None


class Design:
    def __init__(self, routed):
        module = next(iter(routed["modules"].values()))
        self.cells = module["cells"]
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.bit_name or net.get("hide_name", 0) == 0):
                    self.bit_name[bit] = name
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cname, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cname, port)
                    else:
                        self.sinks[bit].append((cname, port))

    def net_of(self, cname, port):
        bits = self.cells[cname]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_domain(self, cname, port=None):
        cell = self.cells[cname]
        kind = cell["type"]
        if kind == "TRELLIS_FF" or kind in ("IOLOGIC", "SIOLOGIC"):
            clock = "CLK"
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            clock = "WCK"
        elif kind == "TRELLIS_RAMW":
            clock = None
        elif kind == "DP16KD":
            # In the 36-bit mode port A writes through DIA and DIB and port B
            # reads through DOA and DOB, so every output belongs to CLKB.
            wide_read = int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36
            if port and port.startswith("DO") and wide_read:
                clock = "CLKB"
            else:
                clock = "CLKB" if port and (port.startswith("DOB") or port.endswith("B") or re.match(r"[A-Z]+B\d+$", port)) else "CLKA"
        else:
            return None
        bit = self.net_of(cname, clock) if clock else None
        return domain_of(self.bit_name.get(bit)) if bit is not None else None

    def pin_constant(self, cname, port):
        """Value of a pin tied to a constant, or None for a pin on a net.

        nextpnr leaves a constant pin unconnected and inverts it through its
        multiplexer for a zero.
        """
        cell = self.cells[cname]
        bits = cell["connections"].get(port, [])
        if bits and isinstance(bits[0], int):
            return None
        if bits and str(bits[0]) in ("0", "1"):
            return int(bits[0])
        return 0 if cell["parameters"].get(port + "MUX") == "INV" else 1

    def ram_width(self, cname, side):
        return int(str(self.cells[cname]["parameters"].get("DATA_WIDTH_" + side, "0")), 2)

    def ram_write_sides(self, cname):
        return [side for side in "AB" if self.pin_constant(cname, "WE" + side) != 0]

    def ram_read_side(self, cname, port):
        if self.ram_width(cname, "B") == 36:
            return "B"
        return "B" if port.startswith("DOB") else "A"

    def side_domain(self, cname, side):
        bit = self.net_of(cname, "CLK" + side)
        return domain_of(self.bit_name.get(bit)) if bit is not None else None

    def registers_behind(self, bits, domain, stages, inputs):
        """Registers of one domain that drive the nets through logic, and the
        registers up to a number of stages behind them, each with its stage."""
        found = {}
        best = {}
        queue = collections.deque((bit, 0) for bit in bits if bit is not None)
        while queue:
            bit, stage = queue.popleft()
            if best.get(bit, stages + 1) <= stage:
                continue
            best[bit] = stage
            driver = self.driver.get(bit)
            if driver is None:
                continue
            cname = driver[0]
            cell = self.cells[cname]
            if cell["type"] == "TRELLIS_FF":
                if self.clock_domain(cname) != domain:
                    continue
                found[cname] = min(stage, found.get(cname, stage))
                if stage < stages:
                    for port in inputs:
                        queue.append((self.net_of(cname, port), stage + 1))
            elif cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                for port, direction in cell["port_directions"].items():
                    if direction == "input" and port not in ("WCK", "CLK"):
                        queue.append((self.net_of(cname, port), stage))
        return found

    def pointer_synchronizer(self, ram, read_side, write_domain, read_domain):
        """Name of the synchronizer that carries a block RAM's write pointer to
        its read port, or None."""
        controls = [f"AD{read_side}{i}" for i in range(14)] + [f"CE{read_side}", f"OCE{read_side}"]
        reached = self.registers_behind([self.net_of(ram, p) for p in controls], read_domain,
                                        POINTER_STAGES, SEQUENTIAL_INPUTS)

        # first flops fed straight from a register of the write clock
        groups = collections.defaultdict(set)
        for flop in reached:
            if not SYNCHRONIZER.search(flop):
                continue
            for port in DATA_INPUTS:
                bit = self.net_of(flop, port)
                driver = self.driver.get(bit) if bit is not None else None
                if (driver and self.cells[driver[0]]["type"] == "TRELLIS_FF"
                        and self.clock_domain(driver[0]) == write_domain):
                    groups[stem(flop)].add(driver[0])

        # write address registers and the registers that feed them
        address = set()
        for side in self.ram_write_sides(ram):
            if self.side_domain(ram, side) == write_domain:
                pins = [self.net_of(ram, f"AD{side}{i}") for i in range(14)]
                address |= set(self.registers_behind(pins, write_domain, 1, DATA_INPUTS))

        # the widest synchronizer whose sources share a register with them
        for name, sources in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            outputs = [self.net_of(source, "Q") for source in sources]
            if address & set(self.registers_behind(outputs, write_domain, 1, DATA_INPUTS)):
                return name
        return None

    def is_sequential_source(self, cname, port):
        cell = self.cells[cname]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return "TRELLIS_FF"
        if kind == "DP16KD" and port.startswith("DO"):
            return "DP16KD"
        if kind in ("IOLOGIC", "SIOLOGIC") and port in ("INFF", "RXDATA0", "RXDATA1", "INDD"):
            return kind
        if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
            return "DPRAM"
        return None

    def sources(self, bit, consumer, depth=0, seen=None):
        """Yield (source cell, port, kind, logic depth, hops) behind a net.

        Each hop is the key (driver cell, driver port, consumer cell, consumer
        port) of one routed connection, from the source to the consumer given.
        """
        seen = seen if seen is not None else set()
        if bit in seen or depth > 24:
            return
        seen.add(bit)
        drv = self.driver.get(bit)
        if drv is None:
            return
        cname, port = drv
        cell = self.cells[cname]
        hop = (cname, port, consumer[0], consumer[1])
        kind = self.is_sequential_source(cname, port)
        if cell["type"] == "TRELLIS_IO":
            yield (cname, port, "PIN", depth, [hop])
            return
        if kind:
            yield (cname, port, kind, depth, [hop])
            if kind != "DPRAM":
                return
            inputs = ["A", "B", "C", "D"]
        elif cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            inputs = [p for p, d in cell["port_directions"].items() if d == "input" and p not in ("WCK", "CLK")]
        else:
            return
        for p in inputs:
            b = self.net_of(cname, p)
            if b is None:
                continue
            for found in self.sources(b, (cname, p), depth + 1, seen):
                yield (found[0], found[1], found[2], found[3], found[4] + [hop])


def load_delays(path, least=False):
    """Routed delay of every connection, as flow/dump_delays.py wrote it, the
    largest or the least."""
    delays = {}
    for entry in json.load(open(path)):
        if least and len(entry) < 6:
            sys.exit(f"check_crossings: {path} has no least delays (route again with the current flow/dump_delays.py)")
        delays[tuple(entry[:4])] = entry[5] if least else entry[4]
    return delays


WAIVER_KINDS = ("quasi-static", "handshake", "descriptor")


def load_waivers(path):
    waivers = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 5 or fields[2] not in WAIVER_KINDS:
                sys.exit(f"check_crossings: {path}:{number}: want 'from to {'|'.join(WAIVER_KINDS)} regex reason'")
            waivers.append((fields[0], fields[1], fields[2], re.compile(fields[3]), fields[4]))
    return waivers


# LUT RAM that is written in one domain and read in another only behind a
# pointer that has crossed through a synchronizer
STORAGE = re.compile(r"(^|\.)(descriptors\.(lut\.)?mem|[a-z_]*fifo\.(mem|memory)|buffer\.mem)\.")


def stem(cell_name):
    return re.sub(r"\[\d+\]|_TRELLIS_FF_Q(_\d+)?|\$.*", "", cell_name)


def classify(sink_name, sink_port, sink_cell, source_name, source_kind):
    if sink_port == "LSR" and (re.search(r"reset|rst", sink_name) or sink_cell["parameters"].get("SRMODE") == "ASYNC"):
        return "reset"
    if SYNCHRONIZER.search(sink_name) or ".meta" in sink_name:
        return "synchronizer"
    if source_kind == "DPRAM" and STORAGE.search(source_name):
        return "fifo storage"
    return None


def check(design, delays, waivers):
    """Group every crossing path by its ends and kind, with its worst delay."""
    groups = {}
    pointers = {}
    for sink, cell in design.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        sink_domain = design.clock_domain(sink)
        if sink_domain is None:
            continue
        for port in SEQUENTIAL_INPUTS:
            bit = design.net_of(sink, port)
            if bit is None:
                continue
            for src, src_port, kind, depth, hops in design.sources(bit, (sink, port)):
                if kind == "PIN":
                    continue
                src_domain = design.clock_domain(src, src_port)
                if src_domain is None:
                    continue
                name = stem(sink)
                category = None
                if kind == "DP16KD" and src_domain == sink_domain:
                    # a block written on another clock than it is read
                    side = design.ram_read_side(src, src_port)
                    written = sorted({design.side_domain(src, s) for s in design.ram_write_sides(src)}
                                     - {sink_domain, None})
                    if not written:
                        continue
                    src_domain = written[0]
                    key = (src, side, src_domain)
                    if key not in pointers:
                        pointers[key] = design.pointer_synchronizer(src, side, src_domain, sink_domain)
                    if pointers[key]:
                        category = "block RAM storage"
                        name = f"{name}` behind `{pointers[key]}"
                elif src_domain == sink_domain:
                    continue
                if {src_domain, sink_domain} == {"tx", "tx90"}:
                    continue
                if category is None:
                    category = classify(sink, port, cell, src, kind)
                reason = None
                if category is None:
                    for wfrom, wto, wkind, pattern, why in waivers:
                        if (wfrom in (src_domain, "*") and wto in (sink_domain, "*")
                                and (pattern.search(sink) or (kind == "DP16KD" and pattern.search(src)))):
                            category, reason = wkind, why
                            break
                # delay: clock to output, then each net of the path, and a LUT per level
                delay = CLK_TO_Q.get(kind, 0.4) + depth * LOGIC_DELAY
                route = 0.0
                known = True
                for hop in hops:
                    if hop in delays:
                        route += delays[hop]
                    else:
                        known = False
                delay += route
                if category == "synchronizer":
                    bound = min(period_of(src_domain) or 8.0, period_of(sink_domain) or 8.0)
                    if depth > 0:
                        category = "logic before synchronizer"
                        bound = None
                elif category in ("fifo storage", "block RAM storage", "handshake", "descriptor"):
                    # read two sink cycles or more after its pointer, toggle or
                    # descriptor was seen, so the data must settle within them
                    bound = 2 * (period_of(sink_domain) or 8.0)
                else:
                    bound = None
                key = (src_domain, sink_domain, category or "unsynchronized", name)
                entry = groups.setdefault(key, {"count": 0, "max": 0.0, "bound": bound, "known": True,
                                                "reason": reason})
                entry["count"] += 1
                entry["max"] = max(entry["max"], delay)
                entry["known"] = entry["known"] and known
    return groups


def table(groups):
    """The crossing table as Markdown lines, and the number of failing rows."""
    failures = 0
    lines = ["| From | To | Kind | Sink | Paths | Worst delay (ns) | Bound (ns) | Result |",
             "|---|---|---|---|---|---|---|---|"]
    for (src, dst, category, name), entry in sorted(groups.items()):
        bound = entry["bound"]
        if category in ("unsynchronized", "logic before synchronizer"):
            verdict = "FAIL"
        elif bound is not None and (entry["max"] > bound or not entry["known"]):
            verdict = "FAIL" if entry["known"] else "FAIL (delay unknown)"
        else:
            verdict = "pass"
        failures += verdict != "pass"
        bound_text = f"{bound:.2f}" if bound is not None else "-"
        lines.append(f"| {src} | {dst} | {category} | `{name}` | {entry['count']} | {entry['max']:.2f} | "
                     f"{bound_text} | {verdict} |")
    return lines, failures


def fragment(crossed):
    """A block RAM written on rx_a and read on core, in the shape of a routed
    netlist, and the routed delays of its connections.

    The write pointer register feeds the block's write address and a Gray
    register. A two-flop synchronizer takes the register named by crossed
    (the Gray pointer as in async_fifo, or an unrelated status flop) into the
    empty flag that gates the read address. With crossed None the read
    address counts on its own.
    """
    cells = {}
    nets = {}
    numbers = itertools.count(2)

    def net(name):
        if name not in nets:
            nets[name] = next(numbers)
        return nets[name]

    def flop(name, clock, data, output, port="DI"):
        cells[name] = {"type": "TRELLIS_FF", "parameters": {},
                       "port_directions": {"CLK": "input", port: "input", "Q": "output"},
                       "connections": {"CLK": [net(clock)], port: [net(data)], "Q": [net(output)]}}

    def lut(name, inputs, output):
        pins = dict(zip("ABCD", inputs))
        cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                       "port_directions": {**{p: "input" for p in pins}, "F": "output"},
                       "connections": {**{p: [net(n)] for p, n in pins.items()}, "F": [net(output)]}}

    # write side on fa_rxc
    lut("w_step", ["w_ptr_next"], "w_ptr_next_d")
    flop("w_ptr_next", "fa_rxc", "w_ptr_next_d", "w_ptr_next")
    flop("w_ptr", "fa_rxc", "w_ptr_next", "w_ptr")
    lut("w_gray_code", ["w_ptr_next"], "w_gray_d")
    flop("w_ptr_gray", "fa_rxc", "w_gray_d", "w_ptr_gray")

    lut("status_step", ["status"], "status_d")
    flop("status", "fa_rxc", "status_d", "status")

    # read side on clk_core
    if crossed:
        flop("w_ptr_sync.meta_TRELLIS_FF_Q", "clk_core", crossed, "meta", port="M")
        flop("w_ptr_sync.sync_TRELLIS_FF_Q", "clk_core", "meta", "w_seen", port="M")
        lut("empty_compare", ["w_seen", "r_addr"], "empty_d")
        flop("empty", "clk_core", "empty_d", "empty")
        lut("r_step", ["r_addr", "empty"], "r_addr_d")
    else:
        lut("r_step", ["r_addr"], "r_addr_d")
    flop("r_addr", "clk_core", "r_addr_d", "r_addr")

    width = format(36, "032b")
    cells["fifo.mem.0.0"] = {
        "type": "DP16KD",
        "parameters": {"DATA_WIDTH_A": width, "DATA_WIDTH_B": width, "WEAMUX": "WEA", "WEBMUX": "INV"},
        "port_directions": {"CLKA": "input", "CLKB": "input", "WEA": "input", "WEB": "input",
                            "ADA5": "input", "ADB5": "input", "DIA0": "input", "DOB0": "output"},
        "connections": {"CLKA": [net("fa_rxc")], "CLKB": [net("clk_core")], "WEA": [], "WEB": [],
                        "ADA5": [net("w_ptr")], "ADB5": [net("r_addr")], "DIA0": [net("w_word")],
                        "DOB0": [net("r_word")]}}
    flop("word", "clk_core", "r_word", "word")

    netnames = {name: {"bits": [bit], "hide_name": 0} for name, bit in nets.items()}
    routed = {"modules": {"fragment": {"cells": cells, "netnames": netnames}}}
    design = Design(routed)
    delays = {}
    for bit, (driver, driver_port) in design.driver.items():
        for user, user_port in design.sinks[bit]:
            delays[(driver, driver_port, user, user_port)] = 0.5
    return design, delays


def self_test():
    """Only the fragment whose synchronizer carries the write pointer may pass."""
    failed = 0
    for crossed, title in (("w_ptr_gray", "the write pointer"), ("status", "a status flop"), (None, "nothing")):
        design, delays = fragment(crossed)
        lines, failures = table(check(design, delays, []))
        unsynchronized = any("| unsynchronized | `word` |" in line for line in lines)
        print(f"check_crossings self-test, synchronizer carrying {title}:")
        print("\n".join(lines))
        if (failures == 0) if crossed == "w_ptr_gray" else unsynchronized:
            print("check_crossings self-test: judged as expected")
        else:
            failed += 1
            print("check_crossings self-test: FAIL, the block RAM crossing was not judged as expected")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?")
    parser.add_argument("delays", nargs="?")
    parser.add_argument("--waivers", default="flow/crossings.txt")
    parser.add_argument("--table", help="write the crossing table here (Markdown)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge two small block RAM netlists, with and without a pointer synchronizer")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if not args.routed or not args.delays:
        parser.error("the routed netlist and the delay file are needed")

    design = Design(json.load(open(args.routed)))
    delays = load_delays(args.delays)
    if not delays:
        sys.exit("check_crossings: the delay file is empty")
    waivers = load_waivers(args.waivers)

    groups = check(design, delays, waivers)
    lines, failures = table(groups)
    text = "\n".join(lines) + "\n"
    print(text)
    if args.table:
        with open(args.table, "w") as f:
            f.write(text)
    print(f"check_crossings: {len(groups)} crossing groups, {failures} failing")
    sys.exit(1 if failures or not groups else 0)


if __name__ == "__main__":
    main()
