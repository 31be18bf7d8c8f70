#!/usr/bin/env python3
"""Summarize a routed nextpnr run: utilisation, Fmax of every clock and the worst path of each."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pnr_summary.py NEXTPNR_LOG")
    text = open(sys.argv[1]).read()
    if "Routing complete" not in text and "Router2 time" not in text and "Finished routing" not in text:
        sys.exit("pnr_summary: the log shows no completed routing")

    print("Utilisation after packing:\n")
    print("```")
    for cell in ("TRELLIS_IO", "DP16KD", "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "EHXPLLL", "DCCA"):
        match = re.search(rf"^Info:\s+{cell}:\s+.*$", text, re.M)
        if match:
            print(match.group(0))
    print("```\n")

    # the last report of each clock is the routed one
    fmax = {}
    for clock, mhz, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        fmax[clock] = (float(mhz), verdict, float(target))
    if not fmax:
        sys.exit("pnr_summary: no clock figures in the log")
    print("| Clock | Fmax (MHz) | Target (MHz) | Result |")
    print("|---|---|---|---|")
    for clock, (mhz, verdict, target) in sorted(fmax.items()):
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        print(f"| {name} | {mhz:.2f} | {target:.0f} | {verdict} |")

    # worst path of each clock: first and last cell and the logic/routing split
    print("\nWorst path of each clock:\n")
    for block in re.split(r"Info: Critical path report for ", text)[1:]:
        head = block.splitlines()[0]
        cells = re.findall(r"Source ([^\s]+)", block)
        split = re.search(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", block)
        if cells and split:
            print(f"* {head.strip()}: from `{cells[0]}` to `{cells[-1]}`, "
                  f"{split.group(1)} ns logic and {split.group(2)} ns routing")


if __name__ == "__main__":
    main()
