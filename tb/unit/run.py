#!/usr/bin/env python3
"""Unit testbench runner"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit")

# RTL of each unit as files or folder patterns, and the simulation time limit
# in seconds. The testbench is tb/unit/<unit>/tb_<unit>.sv with top tb_<unit>.
UNITS = {
    "async_fifo":  (["rtl/common/*.v"], 60),
    "sync_fifo":   (["rtl/common/sync_fifo.v"], 60),
    "gap_unit":    (["rtl/gap/*.v", "rtl/common/*.v"], 300),
    "slot_pool":   (["rtl/repl/slot_pool.v"], 60),
    "stats":       (["rtl/host/stats.v", "rtl/common/*.v"], 60),
    "sub_port":    (["rtl/port/*.v", "rtl/common/*.v"], 90),
    "classifier":  (["rtl/feed/classifier.v", "rtl/common/*.v"], 60),
    "feed_port":   (["rtl/feed/*.v", "rtl/common/*.v"], 600),
    "replicator":  (["rtl/repl/*.v", "rtl/common/*.v"], 900),
    "global_regs": (["rtl/host/global_regs.v", "rtl/host/mdio_master.v", "rtl/common/*.v"], 60),
    "host_bridge": (["rtl/host/host_bridge.v", "rtl/host/host_fifo.v", "rtl/common/*.v"], 60),
}

CASE_LINE = re.compile(r"^CASE (\S+) (PASS|FAIL)\b(?: (\d+) of (\d+) checks| (\d+) checks)?")
DONE_LINE = re.compile(r"^DONE (\d+) cases, (\d+) failed$")
CHECK_LINE = re.compile(r"^ERROR \d+ ns: ")


def sources(unit):
    """Testbench and RTL files of a unit, and the patterns that matched nothing."""
    patterns, _ = UNITS[unit]
    files = ["tb/unit/%s/tb_%s.sv" % (unit, unit)]
    empty = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            empty.append(pattern)
        files += [os.path.relpath(f, ROOT) for f in found]
    return files, empty


def build(unit):
    folder = os.path.join(BUILD, unit)
    os.makedirs(folder, exist_ok=True)
    for old in ("sim.vvp", "run.log", "build.log"):
        if os.path.exists(os.path.join(folder, old)):
            os.remove(os.path.join(folder, old))
    files, empty = sources(unit)
    missing = [f for f in files if not os.path.isfile(os.path.join(ROOT, f))] + empty
    if missing:
        return None, "missing file " + ", ".join(missing)
    image = os.path.join(folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-Irtl/common", "-Itb/unit/lib", "-Itb/unit/" + unit, "-s", "tb_" + unit, "-o", image] + files
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        return None, "iverilog not found"
    except subprocess.TimeoutExpired:
        return None, "build time-out"
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        first = (result.stderr or result.stdout).strip().splitlines()[:3]
        return None, "build error: " + " | ".join(first)
    return image, None


def simulate(unit, image, skew=None):
    """Run one simulation and return (cases, problems, log text)."""
    _, limit = UNITS[unit]
    command = ["vvp", "-n", image]
    if skew:
        command.append("+skew=" + skew)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired as expired:
        out = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        return [], ["time-out after %d s" % limit], out
    text = result.stdout + result.stderr
    cases, problems, done = [], [], None
    for line in text.splitlines():
        if not line.strip() or line.startswith("INFO") or CHECK_LINE.match(line):
            continue
        if line.startswith("ERROR"):
            problems.append("error outside the checks: " + line[:120])
            continue
        match = CASE_LINE.match(line)
        if match:
            misses = int(match.group(3)) if match.group(3) else 0
            checks = int(match.group(4) or match.group(5) or 0)
            cases.append((match.group(1), match.group(2) == "PASS", misses, checks))
            continue
        match = DONE_LINE.match(line)
        if match:
            done = (int(match.group(1)), int(match.group(2)))
            continue
        problems.append("unparsed line: " + line[:120])
    if result.returncode != 0:
        problems.append("simulator exit code %d" % result.returncode)
    if done is None:
        problems.append("no DONE line, the simulation ended early")
    elif done != (len(cases), sum(1 for c in cases if not c[1])):
        problems.append("DONE line disagrees with the CASE lines")
    return cases, problems, text


def run_unit(unit):
    start = time.time()
    image, error = build(unit)
    if error:
        return unit, [], [error], time.time() - start
    cases, problems, text = simulate(unit, image)
    with open(os.path.join(BUILD, unit, "run.log"), "w") as log:
        log.write(text)
    return unit, cases, problems, time.time() - start


def self_test(unit):
    """Invert every check of one case at a time and expect each of them to fail."""
    image, error = build(unit)
    if error:
        return [(unit + " build", False, error)]
    cases, problems, _ = simulate(unit, image)
    if problems:
        return [(unit + " run", False, "; ".join(problems))]
    results = []
    for name, passed, misses, checks in cases:
        skewed, skew_problems, _ = simulate(unit, image, skew=name)
        found = [c for c in skewed if c[0] == name]
        if skew_problems or not found:
            results.append((unit + "/" + name, False, "skewed run broke: " + "; ".join(skew_problems)))
            continue
        _, skew_passed, skew_misses, skew_checks = found[0]
        flipped = skew_misses + misses == skew_checks and skew_checks == checks and not skew_passed
        others = [c[:2] for c in skewed if c[0] != name] == [c[:2] for c in cases if c[0] != name]
        if flipped and others:
            results.append((unit + "/" + name, True, "each of %d checks changed its verdict when inverted" % checks))
        else:
            results.append((unit + "/" + name, False,
                            "inverted run gave %d of %d misses, other cases %s"
                            % (skew_misses, skew_checks, "unchanged" if others else "changed")))
    return results


def listed_misses():
    """Unit cases listed as known misses (unit/case: reason)."""
    listed = {}
    with open(os.path.join(ROOT, "tests", "known_misses.txt")) as handle:
        for line in handle:
            name, _, reason = line.partition(":")
            if "/" in name and not line.startswith("#"):
                listed[name.strip()] = reason.strip()
    return listed


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the unit testbenches.")
    parser.add_argument("units", nargs="*", help="units to run (default all)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--build", default=BUILD,
                        help="folder for images and logs (default build/unit)")
    parser.add_argument("--self-test", action="store_true",
                        help="invert the checks of each case in turn and expect them to fail")
    args = parser.parse_args()

    BUILD = os.path.abspath(args.build)

    units = args.units or list(UNITS)
    unknown = [u for u in units if u not in UNITS]
    if unknown:
        print("unknown unit: " + ", ".join(unknown))
        return 2
    passed = failed = listed_failed = 0
    listed = listed_misses()

    # self-test of the checks
    if args.self_test:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for results in pool.map(self_test, units):
                for name, ok, note in results:
                    print("%-5s %s: %s" % ("ok" if ok else "MISS", name, note), flush=True)
                    passed += ok
                    failed += not ok
        print("%d passed, %d failed" % (passed, failed))
        return 1 if failed else 0

    # normal run
    print("running %d unit testbenches, %d at a time" % (len(units), args.jobs), flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_unit, u) for u in units]
        for job in concurrent.futures.as_completed(jobs):
            unit, cases, problems, seconds = job.result()
            good = sum(1 for c in cases if c[1] and unit + "/" + c[0] not in listed)
            known = sum(1 for c in cases if not c[1] and unit + "/" + c[0] in listed)
            bad = len(cases) - good - known + len(problems)
            passed += good
            failed += bad
            listed_failed += known
            print("%-12s %3d passed, %3d failed  (%.1f s)" % (unit, good, bad + known, seconds), flush=True)
            for name, ok, misses, checks in cases:
                if not ok and unit + "/" + name in listed:
                    print("    FAIL %s/%s: %d of %d checks (listed miss: %s)"
                          % (unit, name, misses, checks, listed[unit + "/" + name]))
                elif not ok:
                    print("    FAIL %s/%s: %d of %d checks" % (unit, name, misses, checks))
                elif unit + "/" + name in listed:
                    print("    FAIL %s/%s is listed as a miss but passed; take it off the list" % (unit, name))
            for problem in problems:
                print("    FAIL %s: %s" % (unit, problem))
    # a listed miss still runs and still fails; only an unlisted failure, or a
    # listed miss that now passes, fails the run
    print("%d passed, %d failed, %d of them listed misses" % (passed, failed + listed_failed, listed_failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
