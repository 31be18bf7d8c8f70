#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(command.encode())
    for path in sorted(paths):
        h.update(path.encode())
        if not os.path.exists(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        sys.exit("usage: stage.py STAMP INPUT... -- COMMAND...")
    split = sys.argv.index("--")
    stamp = sys.argv[1]
    inputs = sys.argv[2:split]
    command = sys.argv[split + 1:]
    text = " ".join(command)
    want = digest(inputs, text)
    if os.path.exists(stamp) and open(stamp).read().strip() == want:
        print(f"stage: {os.path.basename(stamp)} is up to date")
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage: running {text}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as f:
        f.write(want + "\n")


if __name__ == "__main__":
    main()
