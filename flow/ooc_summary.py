#!/usr/bin/env python3
"""Summarize out-of-context runs: cells used and the routed Fmax on grades 8 and 7."""
import os
import re
import sys


def stat(path, cell):
    if not os.path.exists(path):
        return None
    text = open(path).read()
    # with submodules, only the totals of the design hierarchy count the whole unit
    if "=== design hierarchy ===" in text:
        text = text.split("=== design hierarchy ===")[-1]
    match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
    return int(match.group(1)) if match else 0


def fmax(path):
    if not os.path.exists(path):
        return "no log"
    text = open(path).read()
    # the last figure of a log is the routed one
    found = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL)", text)
    if not found or "Program finished normally" not in text and "ERROR: Max frequency" not in text:
        return "did not finish"
    last = {}
    for clock, mhz, _ in found:
        last[clock] = float(mhz)
    return ", ".join(f"{clock.split('$')[0]} {mhz:.0f}" for clock, mhz in sorted(last.items()))


def main():
    folder, units = sys.argv[1], sys.argv[2:]
    print("| Unit | LUT4 | DPR16X4 | FF | DP16KD | Fmax grade 8 (MHz) | Fmax grade 7 (MHz) |")
    print("|---|---|---|---|---|---|---|")
    for unit in units:
        path = os.path.join(folder, f"{unit}-stat.txt")
        print(f"| {unit} | {stat(path, 'LUT4')} | {stat(path, 'TRELLIS_DPR16X4')} | {stat(path, 'TRELLIS_FF')} | "
              f"{stat(path, 'DP16KD')} | {fmax(os.path.join(folder, unit + '-s8.log'))} | "
              f"{fmax(os.path.join(folder, unit + '-s7.log'))} |")


if __name__ == "__main__":
    main()
