#!/usr/bin/env python3
"""Planted faults: draw lines and operators into tests/mutations.tsv, and check that each fault is caught."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

TABLE = "tests/mutations.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# operators: name, file kind, pattern, replacement
OPERATORS = [
    ("eq_to_ne", "rtl", r"==", "!="),
    ("ne_to_eq", "rtl", r"!=", "=="),
    ("and_to_or", "rtl", r"&&", "||"),
    ("or_to_and", "rtl", r"\|\|", "&&"),
    ("gt_to_ge", "rtl", r"(?<=\s)>(?=\s)", ">="),
    ("ge_to_gt", "rtl", r"(?<=\s)>=(?=\s)", ">"),
    ("plus_to_minus", "rtl", r"(?<=\s)\+(?=\s)", "-"),
    ("drop_invert", "rtl", r"~(?=[A-Za-z_(])", ""),
    ("drop_not", "rtl", r"!(?=[A-Za-z_(])", ""),
    ("one_to_zero", "rtl", r"1'b1", "1'b0"),
    ("zero_to_one", "rtl", r"1'b0", "1'b1"),
    ("lower_frequency", "lpf", r"(?<=FREQUENCY )(PORT|NET) (\"[^\"]+\") (\d+)", None),
    ("swap_standard", "lpf", r"LVCMOS25", "LVCMOS33"),
]

# the narrowest check that covers a file, so that it passes on the design as it is
CHECKS = [
    ("rtl/gap/", "python3 tb/unit/run.py gap_unit"),
    ("rtl/common/async_fifo.v", "python3 tb/unit/run.py async_fifo"),
    ("rtl/common/sync_fifo.v", "python3 tb/unit/run.py sync_fifo gap_unit"),
    ("rtl/host/stats.v", "python3 tb/unit/run.py stats"),
    ("rtl/host/global_regs.v", "python3 tb/unit/run.py global_regs"),
    ("rtl/host/", "python3 tb/unit/run.py host_bridge"),
    ("rtl/port/", "python3 tb/unit/run.py sub_port"),
    ("rtl/feed/classifier.v", "python3 tb/unit/run.py classifier"),
    ("rtl/feed/", "python3 tb/unit/run.py feed_port"),
    ("rtl/repl/slot_pool.v", "python3 tb/unit/run.py slot_pool"),
    ("rtl/repl/", "python3 tb/unit/run.py replicator"),
    ("rtl/tracker/", "bash tb/tracker/run.sh"),
    ("rtl/", "python3 tb/run_case.py basic_ab"),
    ("constraints/", "python3 flow/check_constraints.py"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    sys.exit(f"mutate: no check covers {path}")


def candidates(root):
    found = []
    for folder, kind, suffix in (("rtl", "rtl", ".v"), ("constraints", "lpf", ".lpf")):
        for dirpath, _, files in os.walk(os.path.join(root, folder)):
            for name in sorted(files):
                if not name.endswith(suffix):
                    continue
                path = os.path.relpath(os.path.join(dirpath, name), root)
                with open(os.path.join(root, path)) as f:
                    for number, text in enumerate(f, 1):
                        code = text.split("//")[0] if kind == "rtl" else text.split("#")[0]
                        if not code.strip():
                            continue
                        for op, op_kind, pattern, _ in OPERATORS:
                            if op_kind == kind and re.search(pattern, code):
                                found.append((path, number, op, text.rstrip("\n"), kind))
    return sorted(found)


def apply(op, text):
    for name, _, pattern, replacement in OPERATORS:
        if name != op:
            continue
        if name == "lower_frequency":
            return re.sub(pattern, lambda m: f"{m.group(1)} {m.group(2)} {int(m.group(3)) * 4 // 5}", text, count=1)
        code, sep, comment = text.partition("//")
        return re.sub(pattern, replacement, code, count=1) + sep + comment
    sys.exit(f"mutate: unknown operator {op}")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader((line for line in f if not line.startswith("#")), delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        f.write("# Planted faults, drawn by flow/mutate.py draw; rows are only ever added.\n")
        writer = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["line"]) for r in rows}
    rng = random.Random(args.seed)
    pool = [c for c in candidates(".") if (c[0], str(c[1])) not in taken]
    for kind, count in (("rtl", args.rtl), ("lpf", args.constraints)):
        options = [c for c in pool if c[4] == kind]
        for path, number, op, text, _ in rng.sample(options, count):
            rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number), "operator": op,
                         "original": text, "mutated": apply(op, text), "check": check_for(path), "note": ""})
            print(f"mutate: drew {path}:{number} {op}")
    write_table(rows)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the table is empty")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    caught = missed = 0
    baseline = {}
    for row in rows:
        if args.ids and row["id"] not in args.ids:
            continue
        if row["note"].startswith(("equivalent", "does not build", "line gone")):
            print(f"mutate: {row['id']} listed as {row['note']}, not run")
            continue
        with tempfile.TemporaryDirectory(prefix="mutant") as work:
            for path in tracked:
                os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(path, os.path.join(work, path))
            target = os.path.join(work, row["file"])
            lines = open(target).read().split("\n") if os.path.exists(target) else []
            index = int(row["line"]) - 1
            if index >= len(lines) or lines[index] != row["original"]:
                # follow a line that edits above it have moved, if it is unique
                found = [i for i, text in enumerate(lines) if text == row["original"]]
                if len(found) != 1:
                    print(f"mutate: {row['id']} FAILED: line {row['file']}:{row['line']} is gone; "
                          "note it as 'line gone' in the table and draw another")
                    missed += 1
                    continue
                index = found[0]
                print(f"mutate: {row['id']} line moved to {row['file']}:{index + 1}")
            # the check must pass on the design as it is, or a caught fault proves nothing
            if row["check"] not in baseline:
                print(f"mutate: baseline of '{row['check']}'", flush=True)
                result = subprocess.run(row["check"], shell=True, cwd=work, timeout=args.timeout,
                                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                        env=dict(os.environ, BUILD=os.path.join(work, "build")))
                baseline[row["check"]] = result.returncode == 0
            if not baseline[row["check"]]:
                print(f"mutate: {row['id']} FAILED: '{row['check']}' fails without the fault")
                missed += 1
                continue
            lines[index] = row["mutated"]
            open(target, "w").write("\n".join(lines))
            print(f"mutate: {row['id']} {row['file']}:{index + 1} {row['operator']}: running {row['check']}",
                  flush=True)
            start = time.time()
            try:
                result = subprocess.run(row["check"], shell=True, cwd=work, timeout=args.timeout,
                                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                        env=dict(os.environ, BUILD=os.path.join(work, "build")))
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = None
            spent = time.time() - start
            if status is None:
                print(f"mutate: {row['id']} FAILED: the check timed out after {spent:.0f} s")
                missed += 1
            elif status != 0:
                print(f"mutate: {row['id']} caught ({spent:.0f} s)")
                caught += 1
            else:
                print(f"mutate: {row['id']} FAILED: the fault was not caught ({spent:.0f} s)")
                missed += 1
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--rtl", type=int, default=2)
    d.add_argument("--constraints", type=int, default=1)
    r = sub.add_parser("run")
    r.add_argument("--ids", nargs="*")
    r.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
