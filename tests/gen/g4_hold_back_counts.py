# Writes the top-level case g4_hold_back_counts; the committed case file is its output:
#   python3 tests/gen/g4_hold_back_counts.py 170 tests/cases/g4_hold_back_counts.json
import json, sys
groups = int(sys.argv[1]); out = sys.argv[2]
held = 48
packets = []
t = 20000
for k in range(held):
    packets.append({"ch": 0, "seq": 1000 + 2 * k, "cnt": 1, "feeds": "A", "time_ns": t})
    t += 1000
storm = t + 10000
HB, CH5 = 688, 800
offset = 352
end = storm
beat = 0
for g in range(groups):
    # feed A frame ends, then B's 352 ns later
    slots = [("ch5", CH5)] + [("hb", HB)] * 7
    for position, (kind, wire) in enumerate(slots):
        end += wire
        for feed, shift in (("A", 0), ("B", offset)):
            if kind == "ch5":
                packets.append({"ch": 5, "seq": g + 1, "cnt": 1, "feeds": feed, "time_ns": end + shift})
            else:
                packets.append({"ch": 0, "seq": 2000 + 10 * beat, "cnt": 0, "feeds": feed, "time_ns": end + shift})
                beat += 1
case = {
 "name": "g4_hold_back_counts",
 "description": "Channel 0 (CH_TIME_LIMIT 4,000,000, CH_COUNT_LIMIT 100,000, CH_RETRY 0, silent server, port 0) holds 48 one-message packets, 1000 to 1094 in steps of 2, sent one at a time on feed A. Channel 5 is subscribed to ports 1 to 11. Then 2,720 frames arrive alternately on A and B, each feed at line rate, with B 352 ns behind A. In every group of 16 the first two are the same one-message packet of channel 5 (1 to 170 in order), on A and then on B, and the other 14 are heartbeats of channel 0 at 2000 + 10i, each beyond the last, so that each is an open that walks all 49 ranges of the channel. At the slowest walk of 67 cycles the gap unit falls behind by 3.5 operations in every group of 702 cycles, so its queue reaches 497 entries 793 us into the storm at the earliest, and the tracker is held back for the rest of it. Every frame must be counted in feed counter 0, every channel frame that never reaches the tracker must be counted as a buffer overflow of its feed, and the decisions of both channels and the overflows must add up to the channel frames sent. Every packet of channel 5 must reach ports 1 to 11 once and in order. Latency is not judged from 750 us into the storm on, but a packet of channel 5 must then wait at least 2 us, so that the case still holds the tracker back. The requests of channel 0 wait behind the operations, so they are judged by their numbers.",
 "seed": 54,
 "channels": [
  {"ch": 0, "first_seq": 1, "subscribe": [0], "kinds": "S", "time_limit": 4000000, "count_limit": 100000, "retry": 0, "silent": True},
  {"ch": 5, "first_seq": 1, "subscribe": list(range(1, 12)), "kinds": "S"}
 ],
 "traffic": {"start_ns": 20000},
 "testbench": {"timeout_us": 2500},
 "hold_back": {"from_ns": storm + 750000, "least_wait_ns": 2000},
 "deferred_requests": [0],
 "delivered": {"5": list(range(1, 12))},
 "frame_balance": ["ch0.held", "ch0.heartbeat", "ch5.forwarded", "ch5.stale", "feed0.buffer_overflow", "feed1.buffer_overflow"],
 "zero": ["global0.gap_op_lost", "global0.stats_lost"],
 "exact": {"feed0.frame_received": [held + groups * 8, (held + groups) * 76 + groups * 7 * 62], "feed1.frame_received": [groups * 8, groups * 76 + groups * 7 * 62]},
 "expect": {"ch0.held": held},
 "packets": packets,
}
with open(out, "w") as f:
    f.write("{\n")
    keys = list(case)
    for i, key in enumerate(keys):
        sep = "," if i < len(keys) - 1 else ""
        if key in ("channels", "packets"):
            f.write(f' "{key}": [\n')
            f.write(",\n".join("  " + json.dumps(p) for p in case[key]))
            f.write(f"\n ]{sep}\n")
        else:
            f.write(f' "{key}": {json.dumps(case[key])}{sep}\n')
    f.write("}\n")
print("storm", storm, "last beat", 2000 + 10 * (beat - 1));print(len(packets), "packets, storm", groups * 16, "frames, ends", end, "ns")
