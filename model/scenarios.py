# Loss statistics of the named scenarios
import argparse
import glob
import os
import sys

from . import gen, sim
from .stats import GROUP_CHANNEL

COLUMNS = [("forwarded", "Packets fwd"), ("lost", "Lost msgs"), ("held", "Held"), ("hold_overflow", "Overflow"),
           ("closed_by_time", "Closed by time"), ("closed_by_count", "Closed by count"),
           ("duplicate", "Dup"), ("overlap", "Overlap"), ("session_mismatch", "Session"),
           ("request", "Requests"), ("answer_used", "Answers used")]


def summarise(result):
    """Totals over all channels, with message amounts for forwarded and lost."""
    totals = {name: 0 for name, _ in COLUMNS}
    messages = {"forwarded": 0, "lost": 0}
    counters = result.expect.low
    for ch in range(32):
        for name, _ in COLUMNS:
            events, amount = counters.get(GROUP_CHANNEL, ch, name)
            totals[name] += events
            if name in messages:
                messages[name] += amount
    totals["lost"] = messages["lost"]
    totals["messages"] = messages["forwarded"]

    # count every request sent
    totals["request"] = len(result.requests)
    return totals


def run(paths, build_root):
    rows = []
    for path in paths:
        directory, _ = gen.generate(path, build_root)
        case, result = sim.run_case(directory)
        if result.errors:
            raise RuntimeError(f"{path}: model replay of its own trace failed: {result.errors[0]}")
        totals = summarise(result)
        frames = sum(len(items) for items in case.feeds)
        rows.append((os.path.splitext(os.path.basename(path))[0], frames, totals))
        print(f"scenarios: {rows[-1][0]}: {frames} feed frames, {totals['forwarded']} packets "
              f"({totals['messages']} messages) forwarded, {totals['lost']} messages lost", flush=True)
    return rows


def table(rows):
    head = "| Scenario | Feed frames | Msgs fwd | " + " | ".join(label for _, label in COLUMNS) + " |"
    lines = [head, "|" + "---|" * (3 + len(COLUMNS))]
    for name, frames, totals in rows:
        cells = [name, str(frames), str(totals["messages"])] + [str(totals[key]) for key, _ in COLUMNS]
        lines.append("| " + " | ".join(cells) + " |")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="loss statistics of the named scenarios")
    parser.add_argument("scenarios", nargs="*")
    parser.add_argument("--out", default="build/model/cases",
                        help="case directories, kept apart from the testbench runs in build/cases")
    parser.add_argument("--table", help="write the Markdown table to this file")
    args = parser.parse_args(argv)
    paths = args.scenarios or sorted(glob.glob("tests/cases/*.json"))
    if not paths:
        print("scenarios: no scenario files found", file=sys.stderr)
        return 1
    rows = run(paths, args.out)
    text = table(rows)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
