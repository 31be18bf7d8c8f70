# Writes the top-level case g5_deferred_requests; the committed case file is its output:
#   python3 tests/gen/g5_deferred_requests.py 500 > tests/cases/g5_deferred_requests.json
import json, sys
fills = int(sys.argv[1]) if len(sys.argv) > 1 else 500
packets = []
t = 20000
# channel 0: 40 held packets behind 41 ranges
for k in range(40):
    packets.append({"ch": 0, "seq": 1000 + 2 * k, "cnt": 1, "feeds": "A", "time_ns": t}); t += 1000
packets.append({"ch": 0, "seq": 1080, "cnt": 0, "feeds": "A", "time_ns": t}); t += 1000
# channel 1: 400 heartbeats alternately on A and B, half a heartbeat slot apart
t += 4000
for i in range(1, 401):
    packets.append({"ch": 1, "seq": 10 * i, "cnt": 0, "feeds": "AB"[(i - 1) % 2], "time_ns": t}); t += 344
# channel 0: fills from E = 1, alternately on A and B, half a packet slot apart
t += 56
for k in range(fills):
    packets.append({"ch": 0, "seq": 1 + k, "cnt": 1, "feeds": "AB"[k % 2], "time_ns": t}); t += 400
case = {
 "name": "g5_deferred_requests",
 "description": "Channel 0 holds 40 packets behind 41 ranges. Channel 1 then receives 400 heartbeats at 10, 20, ..., 4000, alternately on A and B at line rate, and each opens the numbers up to it twice as fast as transmitter A sends requests, so the request queue fills and the later opens are deferred. Right behind them, 500 one-message packets of channel 0 from E = 1 upward arrive alternately on A and B at line rate, so every advance of E is a fill that walks 41 ranges and the gap unit stays busy. Both servers are silent and CH_RETRY is 0. Every number opened on channel 1 must be requested, and transmitter A may stay idle no longer than the bound for a deferred first request and one request slot while an open waits.",
 "seed": 55,
 "channels": [
  {"ch": 0, "first_seq": 1, "subscribe": [], "kinds": "S", "time_limit": 4000000, "count_limit": 100000, "retry": 0, "silent": True},
  {"ch": 1, "first_seq": 1, "subscribe": [], "kinds": "S", "time_limit": 4000000, "count_limit": 100000, "retry": 0, "silent": True}
 ],
 "traffic": {"start_ns": 20000},
 "packets": packets,
 "request_wait": {"channels": [1], "least_overtaken": 1},
 "zero": ["global0.gap_op_lost", "global0.stats_lost"],
 "expect": {"ch0.held": 40, "ch0.request": 41, "ch1.request": 400}
}
def block(items):
    return "[\n" + ",\n".join("  " + json.dumps(item) for item in items) + "\n ]"
lines = ["{"]
for key, value in case.items():
    body = block(value) if key in ("channels", "packets") else json.dumps(value)
    lines.append(f" {json.dumps(key)}: {body},")
lines[-1] = lines[-1][:-1]
lines.append("}")
print("\n".join(lines))
