# Planted faults for the model tests
import os
import shutil
import subprocess
import sys
import tempfile

# file, original, fault
FAULTS = [
    ("arbiter.py", "if seq + cnt <= expected:", "if seq + cnt < expected:"),
    ("arbiter.py", "if event.feed == primary or", "if event.feed != primary or"),
    ("arbiter.py", "EXPIRY_SLACK = 256", "EXPIRY_SLACK = 255"),
    ("arbiter.py", "return state.t0 + self.config(ch).time_limit + 1", "return state.t0 + self.config(ch).time_limit"),
    ("arbiter.py", 'self.count(ch, "lost", min(target - state.expected, 0xFFFF))',
     'self.count(ch, "lost", min(target - state.expected + 1, 0xFFFF))'),
    ("arbiter.py", "if state.held_msgs > self.config(ch).count_limit:", "if state.held_msgs >= self.config(ch).count_limit:"),
    ("arbiter.py", "if any(h.seq == seq for h in self.held_of(ch)):", "if any(h.seq == seq + 1 for h in self.held_of(ch)):"),
    ("arbiter.py", 'self.count(ch, "held_copy_freed")\n            self.settle', 'self.count(ch, "released")\n            self.settle'),
    ("arbiter.py", "NSLOT = 48", "NSLOT = 47"),
    ("arbiter.py", "            self.announce(ch, seq)\n", "\n"),
    ("arbiter.py", "state.announced <= state.expected:", "state.announced < state.expected:"),
    ("arbiter.py", "        for held in self.held_of(ch):\n            del self.held[held.slot]\n",
     "        for held in []:\n            del self.held[held.slot]\n"),
    ("moldudp64.py", "MAX_REQUEST = 0xFFFF", "MAX_REQUEST = 0x10000 - 2"),
    ("gaps.py", "item.due = tick + interval if interval else None", "item.due = tick + interval + 1 if interval else None"),
    ("frames.py", "return 0xFFFF if value == 0 else value", "return value"),
    ("frames.py", 'if data[40:42] != b"\\x00\\x00":', "if True:"),
    ("frames.py", "data[24:26] = struct.pack(\">H\", checksum(bytes(data[14:34])))", "pass"),
    ("itch.py", '"I": 50', '"I": 49'),
    ("moldudp64.py", 'struct.pack(">QH", seq, len(messages))', 'struct.pack(">QH", seq, len(messages) + 1)'),
    ("gen.py", 'free = copy["time"] + frames.wire_ns(len(copy["frame"]) + 4)',
     'free = copy["time"] + frames.wire_ns(len(copy["frame"]))'),
    ("check.py", "LATENCY_LIMIT_NS = 800", "LATENCY_LIMIT_NS = 8000"),
    ("check.py", "SKEW_LIMIT_NS = 16", "SKEW_LIMIT_NS = 160"),
    ("check.py", "fits = got is not None and got[1] == item.data",
     "fits = got is not None and len(got[1]) == len(item.data)"),
    ("check.py", 'report.result(stats.name(key), False, "missing from stats.txt")', "pass"),
    ("check.py", "REQUEST_LATE_NS = 4000", "REQUEST_LATE_NS = 40000"),
    ("case.py", 'raise CaseError(f"{path} is missing")', "return"),
    ("check.py", 'report.result("feed frames decided", not sent, detail)', "pass"),
    ("replay.py", "        if staged:\n            tracker.error(", "        if False:\n            tracker.error("),
    ("check.py", [('counted = read_stats(os.path.join(out, "stats.txt"))',
                   'counted = read_stats(os.path.join(out, "stats.txt")) if os.path.isfile(os.path.join(out, "stats.txt")) else None'),
                  ("    compare_stats(report, result, counted, dropped, lag_events, observed, flushed, lost)",
                   "    if counted is not None:\n        compare_stats(report, result, counted, dropped, lag_events, observed, flushed, lost)")]),
    ("sim.py", "heapq.heappush(future, (deadline, order,", "heapq.heappush(future, (deadline + 257, order,"),
    ("replay.py", 'raise CaseError(f"{where}: expected {TRACE_FIELDS} fields, found {len(fields)}")', "continue"),
    ("frames.py", 'return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)',
     'return struct.pack(">I", zlib.crc32(frame) & 0xFFFFFFFF)'),
    ("gen.py", "data[24] ^= 0x01", "data[24] ^= 0x00"),
    ("gaps.py", "                kept.append(Range(item.lo, lo, item.due))\n", "                pass\n"),
    ("gaps.py", "GRACE = 32", "GRACE = -1"),
    ("replay.py", "return 1 - primary, True", "return primary, True"),
    ("gaps.py", "if interval else None", "if interval else tick + 1000"),
    ("arbiter.py", "        if state.window:\n            state.t0 = tick\n", "        if False:\n            state.t0 = tick\n"),
    ("arbiter.py", "if tick > due + EXPIRY_SLACK:", "if tick > due + EXPIRY_SLACK + 1:"),
    ("arbiter.py", "not state.expiry_missed and tick > due + EXPIRY_SLACK:",
     "not state.expiry_missed and tick > due + EXPIRY_SLACK + 1000:"),
    ("arbiter.py", "self.gaps.open(tick, ch, expected, held.seq + held.cnt)", "self.open_gap(tick, ch, held.seq + held.cnt)"),
    ("arbiter.py", 'if held and held[0].seq < state.expected:\n            return ("free", held[0])',
     'if False:\n            return ("free", held[0])'),
    ("arbiter.py", "if event.seq is not None and event.seq != expected:", "if False:"),
    ("arbiter.py", "        if lowest is not held:\n", "        if False:\n"),
    ("arbiter.py", "state.count_since = tick\n", "state.count_since = tick + 300\n"),
    ("arbiter.py", "if tick - state.t0 > self.config(ch).time_limit:", "if tick - state.t0 >= self.config(ch).time_limit:"),
    ("replay.py", "event.cnt in (count, fields[\"cnt\"])", "event.cnt == count + 1"),
    ("arbiter.py", "            for held in self.due_internal(ch):\n", "            for held in []:\n"),
    ("arbiter.py", "self.dispatch(tick, ch, held.event, released=True)", "self.dispatch(tick, ch, held.event, released=False)"),
    ("arbiter.py", "if held.seq > expected:", "if held.seq > expected + 100:"),
    ("arbiter.py", "            self.session_flags |= 1 << ch\n", "\n"),
    ("arbiter.py", 'beat = "end_of_session" if event.eos else "heartbeat"', 'beat = "heartbeat"'),
    ("arbiter.py", "not self.feed_up(primary, tick)", "not self.feed_up(1 - primary, tick)"),
    ("arbiter.py", '                self.count(ch, "answer_used")\n            self.dispatch',
     "                pass\n            self.dispatch"),
    ("arbiter.py", '                self.count(ch, "answer_used")\n            self.held[slot]',
     "                pass\n            self.held[slot]"),
    ("arbiter.py", 'self.count(ch, "forwarded", cnt)', 'self.count(ch, "forwarded", 1)'),
    ("arbiter.py", '            self.announce(ch, seq + cnt)\n            self.open_gap(tick, ch, seq + cnt)\n            return "overlap"',
     '            self.open_gap(tick, ch, seq + cnt)\n            return "overlap"'),
    ("arbiter.py", "state.held_msgs += cnt", "state.held_msgs += 1"),
]


def test_names(root):
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only", "-p", "no:cacheprovider",
                             "model/tests"], cwd=root, capture_output=True, text=True)
    return {line.strip() for line in result.stdout.splitlines() if "::" in line}


def main():
    root = os.getcwd()
    each = "--each" in sys.argv
    failing = set()
    caught = missed = 0
    for number, fault in enumerate(FAULTS, 1):
        name, original, faulty = (fault + (None,))[:3]
        with tempfile.TemporaryDirectory() as work:
            shutil.copytree(os.path.join(root, "model"), os.path.join(work, "model"),
                            ignore=shutil.ignore_patterns("__pycache__"))
            shutil.copytree(os.path.join(root, "tests", "cases"), os.path.join(work, "tests", "cases"))
            path = os.path.join(work, "model", name)
            text = open(path).read()
            edits = original if isinstance(original, list) else [(original, faulty)]
            if any(text.count(old) != 1 for old, _ in edits):
                print(f"mutate: fault {number} in {name}: original text not found exactly once")
                missed += 1
                continue
            for old, new in edits:
                text = text.replace(old, new)
            with open(path, "w") as handle:
                handle.write(text)
            options = ["-rf"] if each else ["-x"]
            result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider"] + options
                                    + ["model/tests"], cwd=work, capture_output=True, text=True)
            failed = [line for line in result.stdout.splitlines() if line.startswith("FAILED")]
            failing |= {line.split(" ")[1] for line in failed}
            if result.returncode != 0:
                caught += 1
                first = failed[0].split(" ")[1] if failed else "collection error"
                print(f"mutate: fault {number} in {name} caught by {first}", flush=True)
            else:
                missed += 1
                print(f"mutate: fault {number} in {name} MISSED: {str(edits[0][1]).strip()[:60]}", flush=True)
    # list tests never failed
    if each:
        names = test_names(root)
        quiet = sorted(names - failing)
        for name in quiet:
            print(f"mutate: no fault fails {name}")
        print(f"mutate: {len(names & failing)} of {len(names)} tests failed under some fault")
    print(f"{caught} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
