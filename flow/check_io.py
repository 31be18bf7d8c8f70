#!/usr/bin/env python3
# I/O timing budgets against the routed design
import argparse
import sys
import tempfile

from routed_timing import IO_CELLS, PERIODS, Figures, Routed, write_run

# Board and external device figures, all assumed, as "Interface" gives them.
BOARD_TRACE = 0.5
RGMII_RX_VALID = 1.0          # RXD and RX_CTL valid before and after each RXC edge
RGMII_TX_PHY = 1.0            # PHY setup and hold on TXD and TX_CTL
RGMII_TX_PHASE = 2.0          # TXC after the data, from the PLL phase
RGMII_HALF = 4.0
BRIDGE_PERIOD = 16.667
BRIDGE_VALID_MIN = 1.0        # chip output change after its clock edge, earliest
BRIDGE_VALID_MAX = 7.15       # and latest
BRIDGE_SETUP = 8.0            # chip input setup
BRIDGE_HOLD = 0.0
MDC_HALF = 32                 # core cycles per MDC phase, from the MDIO controller
MDIO_PHY_SETUP = 10.0         # clause 22, PHY input
MDIO_PHY_HOLD = 10.0
MDIO_PHY_DELAY = 300.0        # clause 22, PHY output after MDC rising, latest
PPS_WIDTH = 24.0              # "Interface", least PPS pulse
CORE_RESET = 2560.0           # core reset pulse, 64 oscillator cycles
POWER_UP_HOLD = 2 ** 18 * 40.0  # PHY hold of the reset controller after power-up
PHY_POWER_UP = 10e6           # least PHY reset after power-up, assumed

FEED_TRANSMITTERS = {"fa": "feed A", "fb": "feed B"}
PHY_RESETS = ["fa_phy_rst_n", "fb_phy_rst_n"] + [f"sp_phy_rst_n[{bit}]" for bit in range(3)]


class Budget:
    def __init__(self, routed):
        self.routed = routed
        self.rows = []
        self.slacks = {}
        self.problems = []
        self.minimum = {}
        for net in routed.report.get("detailed_net_timings", []):
            for end in net["endpoints"]:
                self.minimum[(net["driver"], net["port"], end["cell"], end["port"])] = min(end["delay"])

    def row(self, interface, check, slack, detail):
        verdict = "pass" if slack is not None and slack >= 0 else "FAIL"
        self.rows.append((interface, check, "-" if slack is None else f"{slack:.2f}", verdict, detail))
        self.slacks[(interface, check)] = slack
        if verdict != "pass":
            self.problems.append(f"{interface}: {check}: {detail}")

    def fail(self, interface, text):
        self.rows.append((interface, text, "-", "FAIL", "not found in the routed design"))
        self.problems.append(f"{interface}: {text}")

    def pad(self, pin):
        cell = self.routed.pin_cell(pin)
        if cell is None:
            return None
        return cell

    def input_paths(self, pin):
        """First registers behind an input pin, each with the longest and the
        shortest routed path to it and its clock domain. The shortest path
        counts only the routed minimum of its last connection and no logic."""
        routed = self.routed
        design = routed.design
        pad = self.pad(pin)
        if pad is None:
            return None
        found = []
        stack = [design.net_of(pad, "O")]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            driver = design.driver.get(bit)
            for user, port in design.sinks.get(bit, []):
                kind = design.cells[user]["type"]
                if kind == "TRELLIS_FF" or (kind in ("IOLOGIC", "SIOLOGIC") and port == "PADDI"):
                    longest = routed.input_arrival(user, port, "pin")
                    if longest == "unknown" or longest is None:
                        return None
                    shortest = self.minimum.get((*driver, user, port), 0.0)
                    found.append((user, port, longest, shortest, design.clock_domain(user)))
                elif kind == "TRELLIS_COMB":
                    for out_port, direction in design.cells[user]["port_directions"].items():
                        if direction == "output":
                            stack.append(design.net_of(user, out_port))
        return found

    def delay_taps(self, cell):
        """Fixed input delay of an I/O logic cell in taps, zero without one."""
        parameters = self.routed.design.cells[cell]["parameters"]
        value = parameters.get("DELAY.DEL_VALUE")
        if value is None:
            return 0
        try:
            return int(str(value).strip(), 2)
        except ValueError:
            return None

    def falling(self, cell):
        """Whether a register takes its data on the falling clock edge."""
        parameters = self.routed.design.cells[cell]["parameters"]
        mux = parameters.get("CLKIMUX") if self.routed.design.cells[cell]["type"] in IO_CELLS else \
            parameters.get("CLKMUX")
        return str(mux).strip() == "INV"

    def output_path(self, pin, domain, tristate=False):
        """Longest routed path from a register of the domain to the pad, with
        whether the pad is driven straight from an I/O cell register. With
        tristate set the output enable counts as well and must be registered
        in the same I/O cell."""
        routed = self.routed
        pad = self.pad(pin)
        if pad is None:
            return None, None
        logic = routed.io_logic(pad)
        if logic is not None and routed.design.cells[logic]["type"] in ("IOLOGIC", "SIOLOGIC"):
            ioldo = routed.route(logic, "IOLDO", pad, "IOLDO")
            if ioldo is not None and routed.design.net_of(pad, "IOLDO") is not None:
                worst = routed.figure("io_clock_to_output_max", ("IOLDO",), logic) + ioldo
                if not tristate:
                    return worst, True
                iolto = routed.route(logic, "IOLTO", pad, "IOLTO")
                if iolto is None or routed.design.net_of(pad, "IOLTO") is None:
                    return worst, False
                return max(worst, routed.figure("io_clock_to_output_max", ("IOLTO",), logic) + iolto), True
        worst = None
        for port in ("I", "T"):
            value = routed.input_arrival(pad, port, domain)
            if value == "unknown":
                return None, False
            if value is not None:
                worst = value if worst is None else max(worst, value)
        return worst, False


def rgmii_receive(budget, prefix, domain):
    routed = budget.routed
    name = f"RGMII receive {FEED_TRANSMITTERS[prefix]}"
    insertion_min = routed.figure("clock_insertion_min")
    insertion_max = routed.figure("clock_insertion_max")
    step_min, step_max = routed.figure("input_delay_step_min"), routed.figure("input_delay_step_max")
    worst_setup, worst_hold, taps_seen = None, None, set()
    for pin in [f"{prefix}_rxd[{bit}]" for bit in range(4)] + [f"{prefix}_rx_ctl"]:
        paths = budget.input_paths(pin)
        if not paths:
            budget.fail(name, f"{pin} reaches no register")
            continue
        for cell, port, longest, shortest, cell_domain in paths:
            if cell_domain != domain or port != "PADDI":
                budget.fail(name, f"{pin} is not captured by an IDDRX1F on its own receive clock")
                continue
            taps = budget.delay_taps(cell)
            if taps is None:
                budget.fail(name, f"{pin}: the input delay of {cell} cannot be read")
                continue
            taps_seen.add(taps)

            # data valid window at the pin, delayed in the I/O cell, against the clock at the IDDRX1F
            setup = (RGMII_RX_VALID + insertion_min - routed.figure("input_buffer_max", ("PADDI",)) - longest
                     - taps * step_max - routed.figure("io_setup", ("DI",), cell))
            hold = (RGMII_RX_VALID + routed.figure("input_buffer_min", ("PADDI",)) + shortest + taps * step_min
                    - insertion_max - routed.figure("io_hold", ("DI",), cell))
            worst_setup = setup if worst_setup is None else min(worst_setup, setup)
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
    if worst_setup is not None:
        delay = ", ".join(f"{taps} taps ({taps * step_min:.2f} to {taps * step_max:.2f} ns)"
                          for taps in sorted(taps_seen))
        budget.row(name, "setup at the IDDRX1F", worst_setup,
                   f"{RGMII_RX_VALID} ns valid before RXC, clock insertion at least {insertion_min} ns, "
                   f"input delay {delay}")
        budget.row(name, "hold at the IDDRX1F", worst_hold,
                   f"{RGMII_RX_VALID} ns valid after RXC, clock insertion up to {insertion_max} ns, "
                   f"input delay {delay}")


def rgmii_transmit(budget, label, data_pins, clock_pin):
    routed = budget.routed
    name = f"RGMII transmit {label}"
    clock, clock_registered = budget.output_path(clock_pin, "tx90")
    if clock is None or not clock_registered:
        budget.fail(name, f"{clock_pin} does not leave an ODDRX1F")
        return
    spread = 0.0
    for pin in data_pins:
        data, registered = budget.output_path(pin, "tx")
        if data is None or not registered:
            budget.fail(name, f"{pin} does not leave an ODDRX1F")
            return
        spread = max(spread, abs(clock - data))
    skew = spread + routed.figure("clock_skew") + routed.figure("output_spread")
    budget.row(name, "setup at the PHY", RGMII_TX_PHASE - skew - RGMII_TX_PHY,
               f"TXC {RGMII_TX_PHASE} ns after data, output path skew {skew:.2f} ns")
    budget.row(name, "hold at the PHY", RGMII_HALF - RGMII_TX_PHASE - skew - RGMII_TX_PHY,
               f"data held {RGMII_HALF - RGMII_TX_PHASE} ns after TXC")


def bridge(budget):
    routed = budget.routed
    name = "USB FIFO bridge"
    insertion_min = routed.figure("clock_insertion_min")
    insertion_max = routed.figure("clock_insertion_max")

    # chip to engine, into I/O cell registers only
    worst_setup, worst_hold, where, edges = None, None, "", set()
    for pin in [f"ft_data[{bit}]" for bit in range(8)] + ["ft_rxf_n", "ft_txe_n"]:
        paths = budget.input_paths(pin)
        if not paths:
            budget.fail(name, f"{pin} reaches no register")
            continue
        fabric = sorted(path[0] for path in paths if routed.design.cells[path[0]]["type"] not in IO_CELLS)
        if fabric:
            budget.fail(name, f"{pin} reaches {len(fabric)} fabric registers ({fabric[0]} first)")
            continue
        if not any(path[4] == "bridge" for path in paths):
            budget.fail(name, f"{pin} reaches no register of the bridge clock")
            continue
        for cell, port, longest, shortest, domain in paths:
            if domain != "bridge":
                continue

            # a falling-edge register samples half a period after the rising edge
            edge = BRIDGE_PERIOD / 2 if budget.falling(cell) else BRIDGE_PERIOD
            edges.add("falling" if edge < BRIDGE_PERIOD else "rising")
            setup = (edge + BOARD_TRACE + insertion_min - BRIDGE_VALID_MAX - BOARD_TRACE
                     - routed.figure("input_buffer_max", ("PADDI",)) - longest
                     - routed.figure("io_setup", ("DI",), cell))
            hold = (BRIDGE_PERIOD + BRIDGE_VALID_MIN + BOARD_TRACE + routed.figure("input_buffer_min", ("PADDI",))
                    + shortest - edge - BOARD_TRACE - insertion_max - routed.figure("io_hold", ("DI",), cell))
            if worst_setup is None or setup < worst_setup:
                worst_setup, where = setup, f"{pin} to {cell}.{port}, {longest:.2f} ns routed"
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
    if worst_setup is not None:
        sampled = " and ".join(sorted(edges))
        budget.row(name, "setup at the engine", worst_setup, f"{where}, I/O register on the {sampled} edge")
        budget.row(name, "hold at the engine", worst_hold,
                   f"chip output changes {BRIDGE_VALID_MIN} ns after its edge, clock insertion up to "
                   f"{insertion_max} ns, I/O register on the {sampled} edge")

    # engine to chip, from I/O cell registers only
    worst, where = None, ""
    for pin in ["ft_rd_n", "ft_wr_n", "ft_oe_n"] + [f"ft_data[{bit}]" for bit in range(8)]:
        path, registered = budget.output_path(pin, "bridge", tristate=pin.startswith("ft_data"))
        if path is None:
            budget.fail(name, f"{pin} has no routed path from a bridge register")
            continue
        if not registered:
            budget.fail(name, f"{pin} does not leave an I/O cell register" +
                        (" for both data and output enable" if pin.startswith("ft_data") else ""))
            continue
        total = BOARD_TRACE + insertion_max + path + routed.figure("output_buffer_max", ("PAD",)) + BOARD_TRACE
        if worst is None or total > worst:
            worst, where = total, f"{pin}, {path:.2f} ns from the clock at its I/O register"
    if worst is not None:
        budget.row(name, "setup at the chip", BRIDGE_PERIOD - BRIDGE_SETUP - worst,
                   f"clock to chip pin {worst:.2f} ns worst: {where}")

    # Take the earliest output change over every I/O cell mode, with every
    # routed connection as zero.
    earliest = (BOARD_TRACE + insertion_min + routed.figure("io_clock_to_output_min", ("IOLDO", "IOLTO"))
                + routed.figure("output_buffer_min", ("PAD",)) + BOARD_TRACE)
    budget.row(name, "hold at the chip", earliest - BRIDGE_HOLD,
               f"outputs change at least {earliest:.2f} ns after the chip's edge")


def mdio(budget):
    routed = budget.routed
    name = "MDIO and MDC"
    mdc, _ = budget.output_path("mdc", "core")
    data, _ = budget.output_path("mdio", "core")
    paths = budget.input_paths("mdio")
    if mdc is None or data is None or not paths:
        budget.fail(name, "mdc or mdio has no routed register path")
        return
    half = MDC_HALF * PERIODS["core"]
    skew = abs(data - mdc) + routed.figure("clock_skew") + routed.figure("output_spread")
    budget.row(name, "MDIO setup at the PHY", half - skew - MDIO_PHY_SETUP,
               f"MDIO changes with MDC falling, {half:.0f} ns before MDC rises")
    budget.row(name, "MDIO hold at the PHY", half - skew - MDIO_PHY_HOLD, "as above, after MDC rises")

    # read data is sampled through a two-flop synchronizer at the next rising edge
    longest = max(path[2] for path in paths)
    if any(not path[0].startswith("globals.mdio.pin_sync.meta") for path in paths):
        budget.fail(name, "mdio is not read through its synchronizer")
    arrival = (mdc + routed.figure("output_buffer_max", ("PAD",)) + 2 * BOARD_TRACE + MDIO_PHY_DELAY
               + routed.figure("input_buffer_max", ("PADDI",)) + longest)
    budget.row(name, "read data at the engine", 2 * half - 2 * PERIODS["core"] - arrival,
               f"PHY output {MDIO_PHY_DELAY:.0f} ns after MDC rising, sampled two core cycles "
               f"before the next rising edge")


def pps(budget):
    name = "PPS"
    paths = budget.input_paths("pps")
    if not paths or any(path[4] != "core" or ".meta" not in path[0] for path in paths):
        budget.fail(name, "pps does not go straight into a core synchronizer")
        return
    longest = max(path[2] for path in paths)
    budget.row(name, "pulse seen by the synchronizer", PPS_WIDTH - PERIODS["core"] - PERIODS["core"],
               f"{PPS_WIDTH:.0f} ns pulse, {longest:.2f} ns routed to the synchronizer; "
               f"PPS_TICK taken 2 to 4 core cycles after the pin edge")


def phy_resets(budget):
    routed = budget.routed
    design = routed.design
    name = "PHY resets"
    for pin in PHY_RESETS:
        pad = budget.pad(pin)
        if pad is None:
            budget.fail(name, f"{pin} not found")
            return

        # the pad must be driven straight from one oscillator-domain register
        bit = design.net_of(pad, "I")
        driver = design.driver.get(bit) if bit is not None else None
        if driver is None or design.cells[driver[0]]["type"] != "TRELLIS_FF" or driver[1] != "Q":
            budget.fail(name, f"{pin} is not driven straight from a register, so it can glitch")
            return
        if design.clock_domain(driver[0]) != "osc":
            budget.fail(name, f"{pin} is driven from a register of the {design.clock_domain(driver[0])} domain, "
                              f"not the oscillator domain")
            return
    budget.row(name, "register at every pin", 0.0,
               f"{len(PHY_RESETS)} pins, each driven straight from an oscillator-domain register")
    budget.row(name, "hold after power-up", (POWER_UP_HOLD - PHY_POWER_UP) / 1000,
               f"{POWER_UP_HOLD / 1e6:.2f} ms against {PHY_POWER_UP / 1e6:.0f} ms (slack in us); a core "
               f"reset alone lasts {CORE_RESET / 1000:.2f} us, so a longer reset needs PHY_RESET")


def bridge_design(folder, input_route, output_route):
    """One bridge input through an input register sampling on the falling
    edge, one bridge output from an output register and one RGMII receive
    pin into an IDDRX1F, written as a routed run."""
    cells = {
        "rxf$tr_io": ("TRELLIS_IO", {"B": ("inout", "ft_rxf_n"), "O": ("output", "rxf_pad")}, {"DIR": "INPUT"}),
        "rxf$IOL": ("SIOLOGIC", {"CLK": ("input", "ft_clk"), "PADDI": ("input", "rxf_pad"),
                                 "INFF": ("output", "rxf_q")}, {"MODE": "IREG_OREG", "CLKIMUX": "INV"}),
        "rd$IOL": ("SIOLOGIC", {"CLK": ("input", "ft_clk"), "IOLDO": ("output", "rd_q")}, {"MODE": "IREG_OREG"}),
        "rd$tr_io": ("TRELLIS_IO", {"B": ("inout", "ft_rd_n"), "IOLDO": ("input", "rd_q")}, {"DIR": "OUTPUT"}),
        "rxd$tr_io": ("TRELLIS_IO", {"B": ("inout", "fa_rxd0"), "O": ("output", "rxd_pad")}, {"DIR": "INPUT"}),
        "rxd$IOL": ("SIOLOGIC", {"CLK": ("input", "fa_rxc"), "PADDI": ("input", "rxd_pad"),
                                 "RXDATA0": ("output", "rxd_q")},
                    {"MODE": "IDDRX1_ODDRX1", "DELAY.DEL_VALUE": "0000000"}),
    }
    ports = {"ft_rxf_n": ["ft_rxf_n"], "ft_rd_n": ["ft_rd_n"], "fa_rxd": [f"fa_rxd{bit}" for bit in range(4)]}
    delays = {("rxf$tr_io", "O", "rxf$IOL", "PADDI"): input_route, ("rxd$tr_io", "O", "rxd$IOL", "PADDI"): input_route,
              ("rd$IOL", "IOLDO", "rd$tr_io", "IOLDO"): output_route}
    write_run(folder, cells, ports, delays)


# Figures of the Trellis timing database (speed_8 and speed_7, cells.json)
# that are stricter than "I/O timing", typed in so that the cases below do
# not depend on the lookup that they test: IDDRX1F and input register DI
# setup, and output register clock to output.
DATABASE_CASES = {8: {"io_setup IDDRX1F": 0.305, "io_setup IREG": 0.317, "io_clock_to_output_max OREG": 1.018},
                  7: {"io_setup IDDRX1F": 0.353, "io_setup IREG": 0.378, "io_clock_to_output_max OREG": 1.109}}
CASES = [("RGMII receive feed A", "setup at the IDDRX1F", "io_setup", "io_setup IDDRX1F"),
         ("USB FIFO bridge", "setup at the engine", "io_setup", "io_setup IREG"),
         ("USB FIFO bridge", "setup at the chip", "io_clock_to_output_max", "io_clock_to_output_max OREG")]


def self_test():
    """Each budget whose figure the database gives more strictly than the
    table must lose exactly the difference, on both grades, and a database
    that lacks a figure that a budget needs must fail the check."""
    failed = judged = 0

    def budgets(folder, grade, database=None):
        budget = Budget(Routed(folder, grade, database))
        rgmii_receive(budget, "fa", "rx_a")
        bridge(budget)
        return budget.slacks, budget.routed.figures

    with tempfile.TemporaryDirectory() as folder:
        bridge_design(folder, 0.05, 0.10)
        for grade in (8, 7):
            print(f"check_io self-test: grade {grade}, bridge and RGMII receive pins, 0.05 ns routed in and "
                  f"0.10 ns out")
            table_slacks, _ = budgets(folder, grade, {})
            slacks, figures = budgets(folder, grade)
            print("\n".join(figures.summary()))
            for interface, check, name, case in CASES:
                difference = DATABASE_CASES[grade][case] - figures.table(name)
                want = table_slacks[(interface, check)] - difference
                got = slacks.get((interface, check))
                right = got is not None and abs(got - want) < 1e-6
                judged += 1
                failed += not right
                print(f"check_io self-test: grade {grade}, {interface}, {check}: {got:.3f} ns, expected "
                      f"{want:.3f} ns ({case} {DATABASE_CASES[grade][case]} ns in the database, "
                      f"{figures.table(name)} ns in the table): {'PASS' if right else 'FAIL'}")

            # every figure must be found in the database
            database = Figures(grade).database
            for what, kept in (("an empty timing database", {}),
                               ("a timing database without I/O logic cells",
                                {name: entries for name, entries in database.items() if not name.startswith("IOLOGIC")}),
                               ("a timing database without I/O buffers",
                                {name: entries for name, entries in database.items() if not name.startswith("PIO")})):
                _, figures = budgets(folder, grade, kept)
                judged += 1
                failed += not figures.problems
                print(f"check_io self-test: grade {grade}, {what}: "
                      f"{figures.problems[0] if figures.problems else 'no problem found'}, expected to fail: "
                      f"{'PASS' if figures.problems else 'FAIL'}")
    print(f"check_io self-test: {judged - failed} of {judged} cases judged right")
    return failed


def main():
    parser = argparse.ArgumentParser(description="I/O timing budgets against a routed run")
    parser.add_argument("run", nargs="?", help="run folder with routed.json, delays.json, report.json and nextpnr.log")
    parser.add_argument("--grade", type=int, choices=(7, 8), help="speed grade of the run")
    parser.add_argument("--table", help="write the result as Markdown here")
    parser.add_argument("--self-test", action="store_true",
                        help="judge small netlists against the figures of \"I/O timing\" and the timing database")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if args.run is None or args.grade is None:
        parser.error("a run folder and --grade are needed")
    routed = Routed(args.run, args.grade)
    if "detailed_net_timings" not in routed.report:
        sys.exit("check_io: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    budget = Budget(routed)
    print(f"check_io: grade {routed.grade}", flush=True)

    # check each interface
    rgmii_receive(budget, "fa", "rx_a")
    rgmii_receive(budget, "fb", "rx_b")
    for prefix, label in FEED_TRANSMITTERS.items():
        rgmii_transmit(budget, label, [f"{prefix}_txd[{bit}]" for bit in range(4)] + [f"{prefix}_tx_ctl"],
                       f"{prefix}_txc")
    for port in range(12):
        rgmii_transmit(budget, f"port {port}", [f"sp_txd[{4 * port + bit}]" for bit in range(4)] +
                       [f"sp_tx_ctl[{port}]"], f"sp_txc[{port}]")
    bridge(budget)
    mdio(budget)
    pps(budget)
    phy_resets(budget)
    for problem in routed.figures.problems:
        budget.fail("Device figures", problem)
    print(f"check_io: grade {routed.grade} figures (ns), the stricter of \"I/O timing\" and the timing database:")
    print("\n".join(routed.figures.summary()))

    lines = ["| Interface | Check | Slack (ns) | Result | Detail |", "|---|---|---|---|---|"]
    for interface, check, slack, verdict, detail in budget.rows:
        lines.append(f"| {interface} | {check} | {slack} | {verdict} | {detail} |")
    text = "\n".join(lines) + "\n"
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    for problem in budget.problems:
        print(f"check_io: FAIL {problem}")
    print(f"check_io: {len(budget.rows)} checks, {len(budget.problems)} failing")
    sys.exit(1 if budget.problems or not budget.rows else 0)


if __name__ == "__main__":
    main()
