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


# Figures that the Trellis timing database gives as well: its cells, and the
# clock or input pins that the path starts from. A hold, a setup or a "_max"
# delay is the largest of the database over the pin group that the check asks
# for, and any other delay the least.
SLICES = ("SLOGICB", "SCCU2C", "SDPRAME")
BUFFERS = ("PIO:IOTYPE=LVCMOS25", "PIO:IOTYPE=LVCMOS33")
DATABASE = {
    "ff_clock_to_output_min": ("path", SLICES, ("CLK",)),
    "io_clock_to_output_min": ("path", ("IOLOGIC",), ("CLK",)),
    "io_clock_to_output_max": ("path", ("IOLOGIC",), ("CLK",)),
    "distributed_ram_clock_to_output": ("path", ("SDPRAME",), ("WCK",)),
    "block_ram_clock_to_output": ("path", ("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG",), ("CLKA", "CLKB")),
    "block_ram_register_to_output": ("path", ("DP16KD:REGMODE_A=OUTREG,REGMODE_B=OUTREG",), ("CLKA", "CLKB")),
    "logic_min": ("path", ("SLOGICB", "SDPRAME"), ("A", "B", "C", "D", "RAD")),
    "carry_min": ("path", ("SCCU2C",), ("A", "B", "C", "D", "FCI")),
    "input_buffer_min": ("path", BUFFERS, ("PAD",)),
    "input_buffer_max": ("path", BUFFERS, ("PAD",)),
    "output_buffer_min": ("path", BUFFERS, ("PADDO", "PADDT")),
    "output_buffer_max": ("path", BUFFERS, ("PADDO", "PADDT")),
    "ff_setup": ("setup", SLICES, ("CLK",)),
    "io_setup": ("setup", ("IOLOGIC",), ("CLK",)),
    "ff_hold": ("hold", SLICES, ("CLK",)),
    "io_hold": ("hold", ("IOLOGIC",), ("CLK",)),
    "distributed_ram_hold": ("hold", ("SDPRAME",), ("WCK",)),
    "block_ram_hold": ("hold", ("DP16KD",), ("CLKA", "CLKB")),
}

# database cells of each I/O logic mode that nextpnr writes
IO_MODES = {"IDDRX1_ODDRX1": ("IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F"),
            "IREG_OREG": ("IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG")}


def group(pin):
    """Pin name without its bit index (DIA7 is DIA)."""
    return pin.rstrip("0123456789")


def largest(name):
    """Whether the larger value of a figure is the stricter one."""
    return DATABASE[name][0] in ("setup", "hold") or name.endswith("_max")


class Figures:
    """Device figures of one grade. Where the Trellis timing database gives a
    figure as well as "I/O timing", the stricter of the two is taken: the
    larger setup, hold or largest delay and the smaller least delay."""

    def __init__(self, grade, database=None):
        self.grade = grade
        self.database = load_database(grade) if database is None else database
        self.problems = []
        self.used = {}
        if not self.database:
            self.problems.append(f"no timing database for grade {grade} under {TIMING_DATABASE}")
            self.database = {}

    def table(self, name):
        if name not in ASSUMED:
            return None
        return ASSUMED[name][0 if self.grade == 8 else 1]

    def lookup(self, name, pins, cells=None):
        """The database figure for pins of the given groups, over the given
        database cells or all that the figure names, in ns, or None."""
        kind, named, starts = DATABASE[name]
        larger = largest(name)
        values = []
        for cell_name, entries in self.database.items():
            if not any(cell_name == cell or cell_name.startswith(cell + ":") for cell in cells or named):
                continue
            for entry in entries:
                if kind in ("setup", "hold") and entry.get("type") == "SetupHold":
                    clock, pin = entry["clock"], entry["pin"]
                    if isinstance(pin, str) and clock[0] == "posedge" and clock[1] in starts and group(pin) in pins:
                        values.append(max(entry[kind]))
                elif kind == "path" and entry.get("type") == "IOPath":
                    if group(entry["from_pin"]) in starts and group(entry["to_pin"]) in pins:
                        both = entry["rising"] + entry["falling"]
                        values.append(max(both) if larger else min(both))
        if not values:
            return None
        return (max(values) if larger else min(values)) / 1000

    def __call__(self, name, pins=(), cells=None):
        """The figure to use, for pins of the given groups where the database
        tells them apart and, given its database cells, for one cell mode."""
        key = (name, tuple(pins), tuple(cells or ()))
        if key in self.used:
            return self.used[key][0]
        table = self.table(name)
        database = other = None
        if name in DATABASE:
            database = self.lookup(name, pins, cells)

            # A mode without the figure takes the other modes' figure.
            if database is None and cells:
                database = other = self.lookup(name, pins)
        if table is None:
            self.problems.append(f"figure {name} is not in \"I/O timing\", section Figures")
        if name in DATABASE and database is None:
            self.problems.append(f"figure {name} for {'/'.join(pins)} is not in the grade {self.grade} "
                                 f"timing database")
        known = [value for value in (table, database) if value is not None]
        if not known:
            value = 0.0
        elif name in DATABASE and largest(name):
            value = max(known)
        else:
            value = min(known)
        self.used[key] = (value, table, database, other is not None)
        return value

    def summary(self):
        """One line per figure used, with the source it came from."""
        lines = []
        for (name, pins, cells), (value, table, database, other) in sorted(self.used.items()):
            where = f" {'/'.join(pins)}" if pins else ""
            if cells:
                modes = "/".join(cell.split("=")[-1] for cell in cells)
                where += f" of {modes}" + (", from the other modes" if other else "")
            if name in DATABASE and database is None:
                source = "not in the database"
            elif database is None:
                source = "table only"
            else:
                source = f"table {table}, database {database:.3f}"
            lines.append(f"  {name}{where}: {value:.3f} ({source})")
        return lines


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
    def __init__(self, run_dir, grade, database=None):
        routed = json.load(open(f"{run_dir}/routed.json"))
        self.design = Design(routed)
        self.delays = load_delays(f"{run_dir}/delays.json")
        if not self.delays:
            sys.exit("routed_timing: the delay file is empty")
        self.report = json.load(open(f"{run_dir}/report.json"))
        # nextpnr records the speed grade nowhere in its outputs, so the caller gives it
        self.grade = grade
        self.figures = Figures(grade, database)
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

    def figure(self, name, pins=(), cell=None):
        """The stricter of the table's and the database's figure, for pins of
        the given groups of an I/O logic cell's own mode where a cell is given."""
        cells = None
        if cell is not None and self.design.cells[cell]["type"] in IO_CELLS:
            cells = IO_MODES.get(str(self.design.cells[cell]["parameters"].get("MODE", "")).strip())
        return self.figures(name, pins, cells)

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
                result = (self.figure("io_clock_to_output_max", (group(port),), cell_name)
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
        """Worst arrival plus the setup of its pin into a group of flip-flops
        from registers of their own domain, with the sink that has it.
        Asynchronous resets are left out."""
        worst, where, unknown = None, None, 0
        for sink in sinks:
            cell = self.design.cells[sink]
            for port in ports:
                if port == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
                    continue
                value = self.input_arrival(sink, port, domain)
                if value == "unknown":
                    unknown += 1
                elif value is not None:
                    value += self.figure("ff_setup", (port,))
                    if worst is None or value > worst:
                        worst, where = value, f"{sink}.{port}"
        return worst, where, unknown


def write_run(folder, cells, ports, delays, clock_to_q=0.4, logic=0.2):
    """Write a small netlist as the run folder that make pnr leaves. Cells
    map a name to (type, {port: (direction, net)}, parameters), top-level
    ports a name to its nets, and delays (driver, port, sink, port) to the
    routed delay, which is taken as both the largest and the least."""
    bits = {}

    def bit(net):
        return bits.setdefault(net, len(bits) + 2)

    module_cells = {}
    for name, (kind, connections, parameters) in cells.items():
        module_cells[name] = {"type": kind, "parameters": parameters, "attributes": {},
                              "port_directions": {port: way for port, (way, _) in connections.items()},
                              "connections": {port: [bit(net)] for port, (_, net) in connections.items()}}
    module_ports = {name: {"direction": "inout", "bits": [bit(net) for net in nets]} for name, nets in ports.items()}
    netnames = {net: {"bits": [number], "hide_name": 0} for net, number in bits.items()}
    routed = {"modules": {"top": {"ports": module_ports, "cells": module_cells, "netnames": netnames}}}

    endpoints = {}
    for (driver, port, sink, sink_port), delay in delays.items():
        endpoints.setdefault((driver, port), []).append({"cell": sink, "port": sink_port, "delay": [delay, delay]})
    report = {"critical_paths": [{"path": [{"type": "clk-to-q", "delay": clock_to_q},
                                           {"type": "logic", "delay": logic}]}],
              "detailed_net_timings": [{"driver": driver, "port": port, "endpoints": ends}
                                       for (driver, port), ends in endpoints.items()]}
    for name, content in (("routed.json", routed), ("report.json", report),
                          ("delays.json", [[*key, delay, delay] for key, delay in delays.items()])):
        with open(os.path.join(folder, name), "w") as handle:
            json.dump(content, handle)
