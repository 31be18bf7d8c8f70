#!/usr/bin/env python3
"""Judge the release runs: the committed seed and one other must pass every check."""
import os
import re
import sys

STATUS = re.compile(r"^pnr (\S+): nextpnr (\d+), picture (\d+), crossings (\d+), hold (\d+), skew (\d+), io (\d+) \(exit codes\)$")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def read_run(folder):
    path = os.path.join(folder, "status.txt")
    if not os.path.exists(path):
        return None, f"{path} is missing"
    lines = open(path).read().splitlines()
    if len(lines) != 1 or not STATUS.match(lines[0]):
        return None, f"{path} does not hold one status line"
    codes = [int(value) for value in STATUS.match(lines[0]).groups()[1:]]
    log = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log):
        return None, f"{log} is missing"
    clocks = {}
    for clock, mhz, verdict, target in FMAX.findall(open(log).read()):
        clocks[clock] = (float(mhz), verdict, float(target))
    if not clocks:
        return None, f"{log} gives no clock figures"
    return (codes, clocks), None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: release_summary.py COMMITTED_RUN OTHER_RUN...")
    results = {}
    failed = False
    for folder in sys.argv[1:]:
        run, problem = read_run(folder)
        name = os.path.basename(folder.rstrip("/"))
        if problem:
            print(f"release: {name}: FAIL {problem}")
            results[name] = False
            continue
        codes, clocks = run
        figures = ", ".join(f"{clock.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')} {mhz:.2f}"
                            for clock, (mhz, _, _) in sorted(clocks.items()))
        ok = all(code == 0 for code in codes) and all(verdict == "PASS" for _, verdict, _ in clocks.values())
        results[name] = ok
        print(f"release: {name}: {'pass' if ok else 'FAIL'} ({figures} MHz; exit codes {codes})")
    committed = os.path.basename(sys.argv[1].rstrip("/"))
    others = [os.path.basename(folder.rstrip("/")) for folder in sys.argv[2:]]
    if not results[committed]:
        print(f"release: FAIL the committed run {committed} does not pass")
        failed = True
    if not any(results[name] for name in others):
        print("release: FAIL none of the other seeds passes")
        failed = True
    print(f"release: {sum(results.values())} of {len(results)} runs pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
