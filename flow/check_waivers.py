#!/usr/bin/env python3
"""Lint waiver check"""
import argparse
import glob
import os
import re
import sys
import tempfile

WAIVER = re.compile(r'^lint_off\b.*-file "\*?([^"]+)"\s+-match "\*[.\']([A-Za-z_0-9]+)\'\*"')


def stale_waivers(path, root):
    stale = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line.startswith("lint_off"):
            continue
        match = WAIVER.match(line)
        if not match:
            stale.append((number, line, "waiver not understood"))
            continue
        pattern, name = match.groups()
        files = glob.glob(os.path.join(root, pattern))
        if not files:
            stale.append((number, line, "no file matches %s" % pattern))
            continue
        text = "".join(open(f).read() for f in files)
        if not re.search(r"\b%s\b" % re.escape(name), text):
            stale.append((number, line, "%s no longer appears in %s" % (name, pattern)))
    return stale


def self_test():
    # a waiver for a signal that is gone must be reported
    with tempfile.TemporaryDirectory() as root:
        os.makedirs(os.path.join(root, "rtl"))
        with open(os.path.join(root, "rtl", "unit.v"), "w") as f:
            f.write("module unit; wire kept; endmodule\n")
        waivers = os.path.join(root, "waivers.vlt")
        with open(waivers, "w") as f:
            f.write('lint_off -rule UNUSEDSIGNAL -file "*rtl/unit.v" -match "*\'kept\'*"\n')
            f.write('lint_off -rule UNUSEDSIGNAL -file "*rtl/unit.v" -match "*\'gone\'*"\n')
            f.write('lint_off -rule WIDTH\n')
        found = [n for n, _, _ in stale_waivers(waivers, root)]
    ok = found == [2, 3]
    print("check_waivers: self-test %s (reported lines %s, expected [2, 3])" % ("PASS" if ok else "FAIL", found))
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("waivers", nargs="?", default="flow/lint_waivers.vlt")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(0 if self_test() else 1)

    if not os.path.exists(args.waivers):
        print("check_waivers: FAIL, %s is missing" % args.waivers)
        sys.exit(1)
    stale = stale_waivers(args.waivers, ".")
    for number, line, reason in stale:
        print("check_waivers: %s:%d: %s" % (args.waivers, number, reason))
    if stale:
        print("check_waivers: FAIL, %d stale or unreadable waivers" % len(stale))
        sys.exit(1)
    print("check_waivers: PASS, every waiver names a signal that its file still has")


if __name__ == "__main__":
    main()
