#!/usr/bin/env python3
"""Tracker testbench log check with listed misses"""

import re
import sys

CASE_LINE = re.compile(r"^CASE (\S+) (PASS|FAIL)\b")
DONE_LINE = re.compile(r"^DONE (\d+) cases, (\d+) failed$")
CHECK_LINE = re.compile(r"^ERROR \d+ ns: (\S+): ")


def main():
    if len(sys.argv) != 4:
        print("usage: check_cases.py PREFIX LOG KNOWN_MISSES")
        return 2
    prefix, log, known = sys.argv[1:]

    # listed misses of this bench
    listed = {}
    with open(known) as handle:
        for line in handle:
            name, _, reason = line.partition(":")
            if name.startswith(prefix + "/") and not line.startswith("#"):
                listed[name.strip()[len(prefix) + 1:]] = reason.strip()

    # read the log
    cases, errors, problems, done = {}, {}, [], None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("INFO"):
                continue
            match = CHECK_LINE.match(line)
            if match:
                errors.setdefault(match.group(1).rstrip(":"), []).append(line)
                continue
            match = CASE_LINE.match(line)
            if match:
                cases[match.group(1)] = (match.group(2) == "PASS", line)
                continue
            match = DONE_LINE.match(line)
            if match:
                done = (int(match.group(1)), int(match.group(2)))
                continue
            problems.append("unparsed line: " + line[:120])
    if done is None:
        problems.append("no DONE line, the simulation ended early")
    elif done != (len(cases), sum(1 for ok, _ in cases.values() if not ok)):
        problems.append("DONE line disagrees with the CASE lines")

    # judge each case
    unlisted = cured = 0
    for name, (ok, line) in cases.items():
        if not ok and name in listed:
            print("%s  (listed miss: %s)" % (line, listed[name]))
        elif not ok:
            print(line)
            unlisted += 1
        elif name in listed:
            print("%s  (listed as a miss but passed; take it off the list)" % line)
            cured += 1
        if not ok:
            for error in errors.get(name, []):
                print("    " + error)
    for name in listed:
        if name not in cases:
            problems.append("listed miss %s did not run" % name)
    for problem in problems:
        print("%s: %s" % (prefix, problem))
    failed = sum(1 for ok, _ in cases.values() if not ok)
    print("%s: %d passed, %d failed, %d of them listed misses"
          % (prefix, len(cases) - failed, failed, failed - unlisted))
    return 1 if unlisted or cured or problems else 0


if __name__ == "__main__":
    sys.exit(main())
