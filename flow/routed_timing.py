# Routed path delays and assumed device figures
import json
import os
import re
import sys

from check_crossings import Design, load_delays

FIGURES_DOCUMENT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "io_timing.rst")


def load_figures(path=FIGURES_DOCUMENT):
    """Device figures by name, (grade 8, grade 7) in ns, from the table in
    section "Figures" of "I/O timing"."""
    from docutils import nodes
    from docutils.core import publish_doctree

    tree = publish_doctree(open(path).read(), source_path=path,
                           settings_overrides={"report_level": 5, "halt_level": 5})
    sections = [node for node in tree.findall(nodes.section) if "figures" in node["names"]]
    tables = [table for section in sections for table in section.findall(nodes.table)]
    if not tables:
        sys.exit(f"routed_timing: {path} has no table in section Figures")
    figures = {}
    for row in tables[0].findall(nodes.row):
        if isinstance(row.parent, nodes.thead):
            continue
        cells = [entry.astext().strip() for entry in row.findall(nodes.entry)]
        try:
            figures[cells[1]] = (float(cells[2]), float(cells[3]))
        except (IndexError, ValueError):
            sys.exit(f"routed_timing: {path}, section Figures: cannot read the row {cells}")
    return figures


# nextpnr-ecp5 gives every global network and every I/O buffer zero delay, so
# these figures are assumed for the device class until the vendor's timing
# model confirms them. Each is printed wherever it is used.
ASSUMED = load_figures()


# Project Trellis timing database, one folder of cell timings per speed grade
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing"


def load_database(grade, root=TIMING_DATABASE):
    """Cell timings of one speed grade, by database cell name, or None when
    the file is missing or unreadable."""
    path = os.path.join(root, f"speed_{grade}", "cells.json")
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, ValueError):
        return None


def assumed(name, grade):
    if grade not in (7, 8):
        sys.exit(f"routed_timing: no figures for speed grade {grade}")
    return ASSUMED[name][0 if grade == 8 else 1]


def cell_figures(report):
    """Clock-to-output and logic delays as nextpnr reported them in this run."""
    clock_to_q, logic = [], []
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] == "clk-to-q":
                clock_to_q.append(step["delay"])
            elif step["type"] == "logic":
                logic.append(step["delay"])
    if not clock_to_q or not logic:
        sys.exit("routed_timing: the report gives no clock-to-output or logic delay")
    return max(clock_to_q), max(logic)


PERIODS = {"core": 8.0, "tx": 8.0, "tx90": 8.0, "rx_a": 8.0, "rx_b": 8.0, "bridge": 16.667, "osc": 40.0}

IO_CELLS = ("IOLOGIC", "SIOLOGIC")
IO_REGISTER_OUTPUTS = ("INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3")


class Routed:
    def __init__(self, run_dir, grade):
        routed = json.load(open(f"{run_dir}/routed.json"))
        self.design = Design(routed)
        self.delays = load_delays(f"{run_dir}/delays.json")
        if not self.delays:
            sys.exit("routed_timing: the delay file is empty")
        self.report = json.load(open(f"{run_dir}/report.json"))
        # nextpnr records the speed grade nowhere in its outputs, so the caller gives it
        self.grade = grade
        self.clock_to_q, self.logic = cell_figures(self.report)
        module = next(iter(routed["modules"].values()))
        self.ports = module["ports"]

        # every name of every net bit, since the driver's name can be any of them
        self.names = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = f"{name}[{index + net.get('offset', 0)}]" if len(bits) > 1 else name
                    self.names.setdefault(bit, []).append(label)
        self.memo = {}
        sys.setrecursionlimit(20000)

    def figure(self, name):
        return assumed(name, self.grade)

    def q_names(self, cell):
        bit = self.design.net_of(cell, "Q")
        return self.names.get(bit, []) if bit is not None else []

    def flops(self, pattern):
        """Flip-flops whose output net has a name matching the pattern."""
        found = re.compile(pattern)
        return [name for name, cell in self.design.cells.items()
                if cell["type"] == "TRELLIS_FF" and any(found.search(n) for n in self.q_names(name))]

    def flops_by_cell(self, pattern):
        found = re.compile(pattern)
        return [name for name, cell in self.design.cells.items()
                if cell["type"] == "TRELLIS_FF" and found.search(name)]

    def route(self, driver, driver_port, user, user_port):
        return self.delays.get((driver, driver_port, user, user_port))

    def pin_cell(self, pin):
        """TRELLIS_IO cell of a top-level port bit such as sp_txd[5]."""
        name, _, index = pin.partition("[")
        if name not in self.ports:
            return None
        bits = self.ports[name]["bits"]
        bit = bits[int(index.rstrip("]"))] if index else bits[0]
        for cell_name, cell in self.design.cells.items():
            if cell["type"] == "TRELLIS_IO" and bit in cell["connections"].get("B", []):
                return cell_name
        return None

    def io_logic(self, io_cell):
        """I/O logic cell joined to a pad cell, or None."""
        for port in ("IOLDO", "IOLTO"):
            bit = self.design.net_of(io_cell, port)
            if bit is not None and bit in self.design.driver:
                return self.design.driver[bit][0]
        bit = self.design.net_of(io_cell, "O")
        for user, port in self.design.sinks.get(bit, []):
            if self.design.cells[user]["type"] in IO_CELLS and port == "PADDI":
                return user
        return None

    def location(self, cell):
        bel = self.design.cells[cell]["attributes"].get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        return (int(found.group(1)), int(found.group(2))) if found else None

    def side(self, cell):
        where = self.location(cell)
        if where is None:
            return "unplaced"
        x, y = where
        if y == 0:
            return "top"
        if x == 0:
            return "left"
        if x >= 120:
            return "right"
        if y >= 90:
            return "bottom"
        return "inside"

    def arrival(self, bit, domain):
        """Latest time at the driver output of a net after an edge of domain's
        clock at its registers (domain "pin" starts at the pads, with zero for
        the pad itself). None when no register of the domain reaches it, and
        the string "unknown" when a routed delay is missing on the way."""
        key = (bit, domain)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        design = self.design
        driver = design.driver.get(bit)
        result = None
        if driver is not None:
            cell_name, port = driver
            cell = design.cells[cell_name]
            kind = cell["type"]
            if kind == "TRELLIS_FF" and port == "Q":
                result = self.clock_to_q if design.clock_domain(cell_name) == domain else None
            elif kind in IO_CELLS and port in IO_REGISTER_OUTPUTS:
                result = (self.figure("io_clock_to_output_max")
                          if design.clock_domain(cell_name) == domain else None)
            elif kind == "TRELLIS_IO":
                result = 0.0 if domain == "pin" else None
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "DCCA"):
                step = 0.0 if kind == "DCCA" else self.logic
                inputs = [p for p, d in cell["port_directions"].items()
                          if d == "input" and p not in ("WCK", "CLK", "WRE")]
                for input_port in inputs:
                    input_bit = design.net_of(cell_name, input_port)
                    if input_bit is None:
                        continue
                    before = self.arrival(input_bit, domain)
                    if before is None:
                        continue
                    route = self.delays.get((*design.driver[input_bit], cell_name, input_port))
                    if before == "unknown" or route is None:
                        result = "unknown"
                        break
                    result = max(result or 0.0, before + route + step)
        self.memo[key] = result
        return result

    def input_arrival(self, cell, port, domain):
        """Latest arrival at one cell input, or None or "unknown" as above."""
        bit = self.design.net_of(cell, port)
        if bit is None or bit not in self.design.driver:
            return None
        before = self.arrival(bit, domain)
        if before is None or before == "unknown":
            return before
        route = self.delays.get((*self.design.driver[bit], cell, port))
        return "unknown" if route is None else before + route

    def fed_by(self, sinks, sources):
        """Whether any of the sinks has one of the sources behind its logic."""
        wanted = set(sources)
        for sink in sinks:
            for port in ("DI", "M", "CE", "LSR"):
                bit = self.design.net_of(sink, port)
                if bit is None:
                    continue
                for source, _, _, _, _ in self.design.sources(bit, (sink, port)):
                    if source in wanted:
                        return True
        return False

    def stage(self, sinks, domain, ports=("DI", "M", "CE", "LSR")):
        """Worst arrival into a group of flip-flops from registers of their
        own domain, with the sink that has it. Asynchronous resets are left out."""
        worst, where, unknown = None, None, 0
        for sink in sinks:
            cell = self.design.cells[sink]
            for port in ports:
                if port == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
                    continue
                value = self.input_arrival(sink, port, domain)
                if value == "unknown":
                    unknown += 1
                elif value is not None and (worst is None or value > worst):
                    worst, where = value, f"{sink}.{port}"
        return worst, where, unknown
