#!/usr/bin/env python3
"""Testbench loopback self-test"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

from frames import mold_packet, mold_request, udp_frame  # noqa: E402
from run_case import BUILD, ROOT, build, say  # noqa: E402

SERVER_IP = 0x0A0000FE
SERVER_PORT = 30000
LOCAL_PORT = 40001
CH_BASE = 0x0100


def write(case_dir, name, lines):
    with open(os.path.join(case_dir, name), "w") as f:
        f.write("".join(line + "\n" for line in lines))


def market_frame(seq, count, size=20):
    messages = [bytes([0x41 + i % 26]) * size for i in range(count)]
    return udp_frame(mold_packet(b"SESSION001", seq, messages), 0xEF000001, 26400)


def good_case(case_dir):
    """Frames, a request with its answers, host traffic, link and clock actions and a reset."""
    feed_a = [(0, market_frame(1, 2)), (2000, market_frame(3, 1)), (2100, market_frame(4, 3, 40)),
              (5000, market_frame(7, 1)), (14000, market_frame(8, 2))]
    lost_in_link_down = (12500, market_frame(50, 1))
    feed_a.insert(4, lost_in_link_down)
    request = udp_frame(mold_request(b"SESSION001", 100, 5), SERVER_IP, SERVER_PORT, src_port=LOCAL_PORT)
    answers = [(0, 100, 3, market_frame(100, 3)), (0, 103, 2, market_frame(103, 2)),
               (0, 200, 1, market_frame(200, 1)), (1, 100, 5, market_frame(100, 5))]
    host_frame = udp_frame(b"host frame", 0x0A000002, 5000)[:-4]

    write(case_dir, "setup.txt", [f"W 0x{CH_BASE + 13:04x} 0x{SERVER_IP:08x}",
                                  f"W {CH_BASE + 14} {LOCAL_PORT << 16 | SERVER_PORT}",
                                  f"W 0x{CH_BASE + 32 + 13:04x} 0x0A0000FD"])
    write(case_dir, "feed_a.txt", [f"{t} {f.hex()}" for t, f in feed_a])
    write(case_dir, "feed_b.txt", [f"1000 {request.hex()}"])
    write(case_dir, "answers.txt", [f"{c} {s} {n} {f.hex()}" for c, s, n, f in answers[:3]] +
          [f"{c} {s} {n} {f[:-4].hex()}" for c, s, n, f in answers[3:]])
    write(case_dir, "ppm.txt", ["a 100", "b -100"])
    write(case_dir, "actions.txt", ["500 W 0x0002 1", "800 R 0x0002", f"1500 SEND a {host_frame.hex()}",
                                    "9000 CLOCK b stop 1000", "12000 LINK a down",
                                    "13000 LINK a up", "16000 RESET 0x10", "16500 R 2"])
    expect = [f for t, f in feed_a if (t, f) != lost_in_link_down] + [answers[0][3], answers[1][3]]
    return expect, request, host_frame


def bad_case(case_dir):
    """Inputs that the testbench must reject."""
    good = market_frame(1, 1)
    bad_fcs = good[:-1] + bytes([good[-1] ^ 0xFF])
    write(case_dir, "setup.txt", ["W 0x0002", "W 0x0002 1"])
    write(case_dir, "feed_a.txt", [f"0 {good.hex()}", f"1000 {bad_fcs.hex()}", "1500 xyz",
                                   f"2000 {good.hex()} ERR 20"])
    write(case_dir, "feed_b.txt", [])
    write(case_dir, "ppm.txt", ["a 150"])
    write(case_dir, "actions.txt", ["100 JUMP a"])


BAD_ERRORS = ["setup.txt line not parsed", "feed_a.txt line 3 not parsed", "missing .*answers.txt",
              "beyond 100 ppm", r"port 0: frame at \d+ ns has a bad FCS", "port 0: TX_ER in a frame",
              "actions.txt line not parsed: 100 JUMP a"]


def run(binary, case_dir):
    os.makedirs(os.path.join(case_dir, "out"), exist_ok=True)
    coverage = os.path.join(case_dir, "coverage.dat")
    result = subprocess.run([binary, f"+case_dir={case_dir}", f"+verilator+coverage+file+{coverage}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    with open(os.path.join(case_dir, "sim.log"), "w") as f:
        f.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def read_port(case_dir, port):
    rows = []
    for line in open(os.path.join(case_dir, "out", f"port_{port}.txt")):
        start, data = line.split()
        rows.append((int(start), bytes.fromhex(data)))
    return rows


def check_good(case_dir, text, code, expect, request, host_frame):
    problems = []
    if code != 0 or "loopback_tb: PASS" not in text:
        problems.append(f"run failed with exit {code}")

    # frames on the loop
    got = [data for _, data in read_port(case_dir, 0)]
    want = [f[:-4] for f in expect]
    if sorted(got) != sorted(want):
        problems.append(f"port 0 carries {len(got)} frames, {len(want)} expected")
    requests = read_port(case_dir, 12)
    if [data for _, data in requests] != [request[:-4]]:
        problems.append("port 12 does not carry exactly the request")
    served = open(os.path.join(case_dir, "out", "requests.txt")).read().split()
    if served[1:] != ["0", "0", "100", "5", "2"]:
        problems.append(f"requests.txt reads {served}")

    # bridge traffic
    reads = [line.split() for line in open(os.path.join(case_dir, "out", "reads.txt"))]
    if [r[1:] for r in reads] != [["0x0002", "0x00000001"]] * 2:
        problems.append(f"reads.txt reads {reads}")
    host = [line.split() for line in open(os.path.join(case_dir, "out", "host.txt"))]
    if [h[1:] for h in host] != [["1", host_frame.hex()]]:
        problems.append("host.txt does not hold the returned host frame")
    stats = [tuple(map(int, line.split())) for line in open(os.path.join(case_dir, "out", "stats.txt"))]
    if stats != [(n, 6 * n + 1, (2 * n + 1) * 7) for n in range(2048)]:
        problems.append("stats.txt does not match the counter pattern")

    # latency on the loop is minus the frame time on the wire
    lengths = {f[:-4]: len(f) for f in expect}
    starts = {start: data for start, data in read_port(case_dir, 0)}
    for line in open(os.path.join(case_dir, "out", "timing.txt")):
        fields = line.split()
        if fields[0] != "L":
            continue
        start, latency = int(fields[3]), int(fields[6])
        wire = 8 * (8 + lengths[starts[start]] - 1) + 6
        if abs(latency + wire) > 1:
            problems.append(f"latency {latency} ns for a frame of {wire} ns on the wire")
    if "frame seen in the first rx cycle" in text:
        problems.append("first-cycle check ran without a DUT")
    return problems


def check_bad(text, code):
    problems = []
    if code == 0 or "loopback_tb: FAIL" not in text:
        problems.append("bad inputs passed")
    for pattern in BAD_ERRORS:
        if not re.search(r"tb: ERROR .*" + pattern, text):
            problems.append(f"no error for: {pattern}")
    return problems


def main():
    binary = build("loopback_tb", 2)
    if binary is None:
        say("selftest: 0 passed, 2 failed")
        return 1
    passed = failed = 0
    root = os.path.join(BUILD, "tb", "selftest")

    for name in ("loop_good", "loop_bad"):
        case_dir = os.path.join(root, name)
        os.makedirs(case_dir, exist_ok=True)
        for old in os.listdir(case_dir):
            if old.endswith(".txt"):
                os.remove(os.path.join(case_dir, old))
        say(f"selftest: {name}")
        if name == "loop_good":
            expect, request, host_frame = good_case(case_dir)
            code, text = run(binary, case_dir)
            problems = check_good(case_dir, text, code, expect, request, host_frame)
        else:
            bad_case(case_dir)
            code, text = run(binary, case_dir)
            problems = check_bad(text, code)
        for problem in problems:
            say(f"selftest: {name}: {problem}")
        say(f"selftest: {name}: {'FAIL' if problems else 'pass'}")
        if problems:
            failed += 1
        else:
            passed += 1

    say(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
