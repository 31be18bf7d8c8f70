# Writes the top-level case r9_rx_a_reset_backlog; the committed case file is its output:
#   python3 tests/gen/r9_rx_a_reset_backlog.py 2540 > tests/cases/r9_rx_a_reset_backlog.json
import json, sys
beats = int(sys.argv[1]) if len(sys.argv) > 1 else 2540
held = 47
packets = []
t = 20000
for k in range(held):
    packets.append({"ch": 0, "seq": 1000 + 2 * k, "cnt": 1, "feeds": "A", "time_ns": t})
    t += 1000
storm = t + 10000

# heartbeats alternately on A and B, each feed at line rate, half a frame apart
HB = 688
for i in range(beats):
    packets.append({"ch": 0, "seq": 3000 + 10 * i, "cnt": 0, "feeds": "AB"[i % 2], "time_ns": storm + (i + 2) * HB // 2})
end = storm + (beats + 1) * HB // 2
reset_at = storm + 685000
case = {
 "name": "r9_rx_a_reset_backlog",
 "description": f"Channel 0 (CH_TIME_LIMIT 4,000,000, CH_COUNT_LIMIT 100,000, CH_RETRY 0, silent server, port 0) holds {held} one-message packets, 1000 to {1000 + 2 * (held - 1)} in steps of 2, sent one at a time on feed A, so it has {held + 1} ranges. Then {beats:,} heartbeats of channel 0 at 3000 + 10i, each beyond the last, arrive alternately on A and B at line rate, half a frame apart. Each is an open that walks every range, so the gap unit falls behind and holds the tracker back, and the descriptors of both feeds wait in their FIFOs. 685 us into the storm, with dozens of frames of A waiting, a RESET command names the receive domain of feed A (mask 0x04). The feed goes down and rejoins about 134 us later, the storm goes on for another 50 us, and the engine is left to drain. Every frame committed before the reset must still be decided, and feed A's counter 0 must count every frame that ended more than 1 us before the RESET command or began more than 5 us after the rejoin. The frame being received at the reset and the one that the testbench places in the first receive cycle after it may be lost, so each frame between those two times may be counted or not. Feed B is not touched and must count every frame. Requests wait behind the operations, so they are judged by their numbers.",
 "seed": 57,
 "channels": [
  {"ch": 0, "first_seq": 1, "subscribe": [0], "kinds": "S", "time_limit": 4000000, "count_limit": 100000, "retry": 0, "silent": True}
 ],
 "traffic": {"start_ns": 20000},
 "testbench": {"timeout_us": (end + 2200000) // 100000 * 100},
 "events": [
  {"type": "rx_reset", "feed": "A", "at_ns": reset_at}
 ],
 "hold_back": {"from_ns": storm + 400000},
 "deferred_requests": [0],
 "reset_counts": {"feed": "A", "before_ns": 1000, "after_ns": 5000},
 "zero": ["global0.gap_op_lost", "global0.stats_lost"],
 "exact": {"feed1.frame_received": [beats // 2, beats // 2 * 62]},
 "expect": {"ch0.held": held, "feed0.link_down": 1},
 "packets": packets,
}
def block(items):
    return "[\n" + ",\n".join("  " + json.dumps(item) for item in items) + "\n ]"
lines = ["{"]
for key, value in case.items():
    body = block(value) if key in ("channels", "packets", "events") else json.dumps(value)
    lines.append(f" {json.dumps(key)}: {body},")
lines[-1] = lines[-1][:-1]
lines.append("}")
print("\n".join(lines))
print(f"r9_rx_a_reset_backlog: storm from {storm} to {end} ns, reset at {reset_at} ns", file=sys.stderr)
