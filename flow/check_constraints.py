#!/usr/bin/env python3
"""Check the pin and clock constraints against the generator and the top level."""
import re
import subprocess
import sys
import tempfile

LPF = "constraints/mdf_top.lpf"
TOP = "rtl/top/mdf_top.v"
CLOCKS = {"fa_rxc": 125, "fb_rxc": 125, "ft_clk": 60, "clk25": 25, "clk_tx": 125, "clk_tx90": 125, "clk_core": 125}


def top_ports():
    text = open(TOP).read()
    header = text[text.index("(", text.index("module mdf_top")):text.index(");")]
    header = header[header.rindex(") (") + 2:] if ") (" in header else header
    ports = []
    for match in re.finditer(r"(input|output|inout)\s+wire\s+(\[(\d+):(\d+)\]\s+)?(\w+)", header):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{match.group(5)}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(match.group(5))
    return ports


def main():
    failures = 0

    # regenerate and compare
    print("check_constraints: regenerating the pin plan")
    with tempfile.TemporaryDirectory() as out:
        subprocess.run([sys.executable, "flow/pinplan.py", "--out", out], check=True, stdout=subprocess.DEVNULL)
        for path in (LPF, "doc/pinout.rst"):
            if open(f"{out}/{path}").read() != open(path).read():
                print(f"check_constraints: FAIL {path} differs from what flow/pinplan.py writes")
                failures += 1

    lpf = open(LPF).read()
    located = set(re.findall(r'LOCATE COMP "([^"]+)"', lpf))
    standards = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
    frequencies = {name: float(mhz) for name, mhz in re.findall(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHZ', lpf)}

    # every port has a pin and a standard
    ports = top_ports()
    print(f"check_constraints: {len(ports)} top-level ports")
    for port in ports:
        if port not in located or port not in standards:
            print(f"check_constraints: FAIL {port} has no LOCATE or IOBUF")
            failures += 1
    for port in located - set(ports):
        print(f"check_constraints: FAIL {port} is located but is no port of the top level")
        failures += 1

    # bank 6 is the 3.3 V bank, every other used bank 2.5 V
    for port, standard in standards.items():
        want = "LVCMOS33" if port.startswith(("ft_", "pps", "clk25", "rst_n")) else "LVCMOS25"
        if standard != want:
            print(f"check_constraints: FAIL {port} is {standard}, the plan wants {want}")
            failures += 1

    # clock constraints
    for clock, mhz in CLOCKS.items():
        if frequencies.get(clock) != mhz:
            print(f"check_constraints: FAIL clock {clock} is constrained to {frequencies.get(clock)} MHz, not {mhz}")
            failures += 1

    print(f"{len(ports) + len(CLOCKS) + 2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
