#!/usr/bin/env python3
"""Top-level testbench runner"""
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
TB_FILES = ["tb_pkg.sv", "rgmii_source.sv", "rgmii_sink.sv", "ft_host.sv", "retrans_server.sv"]
CASE_FILES = ["setup.txt", "feed_a.txt", "feed_b.txt", "actions.txt", "answers.txt", "ppm.txt"]
OUT_FILES = (["trace.txt", "stats.txt", "timing.txt", "resets.txt"] + [f"port_{p}.txt" for p in range(14)]
             + [f"cut_{p}.txt" for p in range(14)])
TRACE_WIRES = ("trace_valid", "trace_ev", "trace_tick")
COVERAGE_TARGET = 90.0


PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def rtl_sources():
    return sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*.v")))


def build(top, jobs):
    """Verilate the testbench once per content of its sources and command."""
    tb = [os.path.join(ROOT, "tb", "top", name) for name in TB_FILES + [top + ".sv"]]
    sources = [os.path.join(ROOT, "sim", "ecp5_prims.v"), os.path.join(ROOT, "sim", "ecp5_io.v")] + tb
    if top == "tb_top":
        sources = rtl_sources() + sources
    headers = sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "*.vh")))
    work = os.path.join(BUILD, "tb", top)
    binary = os.path.join(work, "obj", "V" + top)
    harness = os.path.join(ROOT, "tb", "top", "sim_main.cpp")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--no-sched-zero-delay", "--coverage-line",
               "--prefix", "Vtop", "-o", "V" + top, "-j", str(jobs), "--top-module", top,
               "-I" + os.path.join(ROOT, "rtl", "common"),
               "--timescale", "1ns/1ps", "+1364-2005ext+v", "+1800-2017ext+sv",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-DVL_USER_FINISH",
               "--Mdir", os.path.join(work, "obj")] + sources + [harness]

    # hash sources, headers and command
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + headers + [harness]:
        with open(path, "rb") as f:
            digest.update(path.encode() + b"\0" + f.read())
    want = digest.hexdigest()
    stamp = os.path.join(work, "stamp")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read().strip() == want:
        say(f"build: {top} is up to date")
        return binary

    say(f"build: verilating {top} from {len(sources)} files")
    os.makedirs(work, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    started = time.time()
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    errors = [line.rstrip() for line in open(log_path) if line.startswith("%Error")]
    if result.returncode != 0 or not os.path.exists(binary):
        for line in errors[:20]:
            say("build: " + line)
        if any(wire in line for line in errors for wire in TRACE_WIRES):
            say("build: the tracker instance 'track' lacks its trace wires "
                "(trace_valid, trace_ev, trace_tick), so the testbench cannot be built")
        say(f"build: FAILED, see {log_path}")
        return None
    with open(stamp, "w") as f:
        f.write(want + "\n")
    say(f"build: {top} built in {time.time() - started:.0f} s")
    return binary


def case_options(case_dir):
    """Testbench settings that the generator recorded for the case."""
    try:
        with open(os.path.join(case_dir, "case.json")) as f:
            meta = json.load(f)
    except (OSError, ValueError):
        return {}
    options = dict(meta.get("scenario", {}).get("testbench", {}))
    if "server_delay_ns" in meta:
        options["server_delay_ns"] = meta["server_delay_ns"]
    return options


def run_logged(tag, command, log_path, timeout):
    """Run a command, echo its progress lines and keep its output."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            say(f"{tag}: {line.rstrip()}")
        process.wait()
        expired = not timer.is_alive()
        timer.cancel()
    if expired:
        say(f"{tag}: wall-clock time-out after {timeout} s")
        return None, ""
    return process.returncode, open(log_path).read()


def run_case(name, binary, wall_timeout):
    """Generate, simulate and check one case; return a reason for failure or None."""
    tag = f"case {name}"
    case_dir = os.path.join(BUILD, "cases", name)

    # generate
    if not os.path.exists(os.path.join(ROOT, "model", "gen.py")):
        return "generator model/gen.py is missing"
    say(f"{tag}: generating")
    result = subprocess.run([sys.executable, "-m", "model.gen", name], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).strip().splitlines()[-10:]:
            say(f"{tag}: gen: {line}")
        return f"generator exited with {result.returncode}"
    missing = [f for f in CASE_FILES if not os.path.exists(os.path.join(case_dir, f))]
    if missing:
        return "generator wrote no " + ", ".join(missing)

    # simulate
    if binary is None:
        return "simulator not built"
    out_dir = os.path.join(case_dir, "out")
    shutil.rmtree(out_dir, ignore_errors=True)
    os.makedirs(out_dir)
    coverage = os.path.join(case_dir, "coverage.dat")
    if os.path.exists(coverage):
        os.remove(coverage)
    options = case_options(case_dir)
    command = [binary, f"+case_dir={case_dir}", f"+case={name}", f"+verilator+coverage+file+{coverage}"]
    for key in ("timeout_us", "server_delay_ns", "pps_us", "seed", "ft_window", "probe_delay_ns"):
        if key in options:
            command.append(f"+{key}={int(options[key])}")
    say(f"{tag}: simulating")
    code, text = run_logged(tag, command, os.path.join(case_dir, "sim.log"), wall_timeout)
    if code is None:
        return "simulation wall-clock time-out"
    if code != 0 or not re.search(r"^tb_top: PASS", text, re.M):
        return f"simulation failed (exit {code})"
    missing = [f for f in OUT_FILES if not os.path.exists(os.path.join(out_dir, f))]
    if missing:
        return "testbench wrote no out/" + ", out/".join(missing)

    # check against the model
    if not os.path.exists(os.path.join(ROOT, "model", "check.py")):
        return "checker model/check.py is missing"
    say(f"{tag}: checking")
    code, _ = run_logged(tag, [sys.executable, "-m", "model.check", name],
                         os.path.join(case_dir, "check.log"), wall_timeout)
    if code != 0:
        return f"checker failed (exit {code})"
    return None


def coverage_report():
    """Merge the line coverage of every run and report the RTL figure."""
    binary = os.path.join(BUILD, "tb", "tb_top", "obj", "Vtb_top")
    if not os.path.exists(binary):
        say("coverage: no testbench build")
        return 1
    built = os.path.getmtime(binary)
    runs = sorted(glob.glob(os.path.join(BUILD, "cases", "*", "coverage.dat")))
    fresh = [path for path in runs if os.path.getmtime(path) >= built]
    for path in sorted(set(runs) - set(fresh)):
        say(f"coverage: ignoring {path}, older than the build")
    if not fresh:
        say("coverage: no coverage data from the current build; run make test-top first")
        return 1
    info = os.path.join(BUILD, "tb", "coverage.info")
    say(f"coverage: merging {len(fresh)} runs")
    result = subprocess.run(["verilator_coverage", "--write-info", info] + fresh, cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        say("coverage: verilator_coverage failed: " + result.stderr.strip())
        return 1

    # count RTL lines from the lcov records
    files = {}
    current = None
    for line in open(info):
        line = line.strip()
        if line.startswith("SF:"):
            path = line[3:]
            current = None
            if os.sep + "rtl" + os.sep in path:
                current = files.setdefault(path[path.rindex(os.sep + "rtl" + os.sep) + 1:], {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
    if not files:
        say("coverage: no RTL lines in the coverage data")
        return 1
    total = hit = 0
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for hits in lines.values() if hits > 0)
        total += len(lines)
        hit += covered
        say(f"coverage: {path:32s} {covered:5d} of {len(lines):5d} lines  {100.0 * covered / len(lines):5.1f}%")
    figure = 100.0 * hit / total
    verdict = "meets" if figure >= COVERAGE_TARGET else "misses"
    say(f"coverage: RTL lines {hit} of {total}, {figure:.1f}%, {verdict} the {COVERAGE_TARGET:.0f}% release target")
    return 0 if figure >= COVERAGE_TARGET else 1


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--coverage", action="store_true", help="merge coverage of earlier runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-timeout", type=int, default=900, help="seconds per simulation")
    parser.add_argument("--known-misses", help="file of cases that are listed misses, one 'name: reason' a line")
    args = parser.parse_args()

    if args.coverage:
        return coverage_report()

    binary = build("tb_top", args.jobs)
    if args.build_only:
        return 0 if binary else 1
    if not args.cases:
        say("run_case: no case named")
        say("0 passed, 1 failed")
        return 1

    failures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_case, name, binary, args.wall_timeout): name for name in args.cases}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                reason = future.result()
            except Exception as error:
                reason = f"runner crashed: {error}"
            if reason:
                failures[name] = reason
            say(f"case {name}: {'FAIL ' + reason if reason else 'PASS'}")

    # a listed miss still runs and still fails; only an unlisted failure, or a
    # listed miss that now passes, fails the run
    listed = {}
    if args.known_misses:
        for line in open(args.known_misses):
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(":")
                listed[name.strip()] = reason.strip()
    say("")
    for name in args.cases:
        verdict = "FAIL  " + failures[name] if name in failures else "pass"
        if name in listed:
            verdict += f"  (listed miss: {listed[name]})"
        say(f"  {name:24s} {verdict}")
    unlisted = [name for name in failures if name not in listed]
    cured = [name for name in args.cases if name in listed and name not in failures]
    for name in cured:
        say(f"run_case: {name} is listed as a miss but passed; take it off the list")
    say(f"{len(args.cases) - len(failures)} passed, {len(failures)} failed")
    if failures and not unlisted and not cured:
        say(f"run_case: every failure is a listed miss ({len(failures)})")
    return 1 if unlisted or cured else 0


if __name__ == "__main__":
    sys.exit(main())
