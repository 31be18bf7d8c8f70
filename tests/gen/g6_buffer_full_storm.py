# Writes the top-level case g6_buffer_full_storm; the committed case file is its output:
#   python3 tests/gen/g6_buffer_full_storm.py 260 tests/cases/g6_buffer_full_storm.json
import json, sys
groups = int(sys.argv[1]); out = sys.argv[2]
held = 48
packets = []
t = 20000
for k in range(held):
    packets.append({"ch": 0, "seq": 1000 + 2 * k, "cnt": 1, "feeds": "A", "time_ns": t})
    t += 1000
storm = t + 10000

# wire times with preamble and gap: 97-byte packet of channel 5, 62-byte heartbeat
CH5, HB = 968, 688
offset = 352
end = storm
beat = 0
for g in range(groups):
    # feed A frame ends, then B's 352 ns later
    slots = [("ch5", CH5)] + [("hb", HB)] * 7
    for kind, wire in slots:
        end += wire
        for feed, shift in (("A", 0), ("B", offset)):
            if kind == "ch5":
                packets.append({"ch": 5, "seq": 1 + 2 * g, "cnt": 2, "feeds": feed, "time_ns": end + shift})
            else:
                packets.append({"ch": 0, "seq": 2000 + 10 * beat, "cnt": 0, "feeds": feed, "time_ns": end + shift})
                beat += 1

# The gap unit falls behind by 14 - 723/67 = 3.2 operations in every group
# of 723 cycles, so its queue of 497 can be full after 155 groups (897 us).
group_ns = CH5 + 7 * HB
hold_from = storm + int(497 / (14 - group_ns / 8 / 67)) * group_ns // 10000 * 10000 - 40000
bytes_a = held * 76 + groups * (97 + 7 * 62)
bytes_b = groups * (97 + 7 * 62)
case = {
 "name": "g6_buffer_full_storm",
 "description": f"Channel 0 (CH_TIME_LIMIT 4,000,000, CH_COUNT_LIMIT 100,000, CH_RETRY 0, silent server, port 0) holds {held} one-message packets, 1000 to {1000 + 2 * (held - 1)} in steps of 2, sent one at a time on feed A. Channel 5 is subscribed to ports 1 to 11. Then {groups * 16:,} frames arrive alternately on A and B, each feed at line rate, with B 352 ns behind A. In every group of 16 the first two are the same two-message packet of channel 5 (1, 3, 5, ... in order), on A and then on B, and the other 14 are heartbeats of channel 0 at 2000 + 10i, each beyond the last, so that each is an open that walks all {held + 1} ranges of the channel. The packet of channel 5 is a 97-byte frame (16 x 6 + 1), the shortest of the form 16n + 1 that ITCH messages can fill, so its last word holds one byte and is written one cycle after its last full word. The gap unit falls behind by 3.2 operations in each group and holds the tracker back from about 897 us into the storm, after which both feed buffers fill and overflow. Every frame must be counted in feed counter 0, every channel frame that never reaches the tracker must be counted as a buffer overflow of its feed, and both feeds must overflow. Every frame that a port sends must equal its input frame except the fields that the port replaces, which the comparison with the model checks byte by byte. Latency is not judged once the hold-back can begin, but a packet of channel 5 must then wait at least 2 us. The requests of channel 0 wait behind the operations, so they are judged by their numbers.",
 "seed": 56,
 "channels": [
  {"ch": 0, "first_seq": 1, "subscribe": [0], "kinds": "S", "time_limit": 4000000, "count_limit": 100000, "retry": 0, "silent": True},
  {"ch": 5, "first_seq": 1, "subscribe": list(range(1, 12)), "frame_len": 97, "retry": 0, "silent": True}
 ],
 "traffic": {"start_ns": 20000},
 "testbench": {"timeout_us": (end + 2200000) // 100000 * 100},
 "hold_back": {"from_ns": hold_from, "least_wait_ns": 2000},
 "deferred_requests": [0, 5],
 "frame_balance": ["ch0.held", "ch0.heartbeat", "ch5.forwarded", "ch5.stale", "ch5.duplicate", "ch5.held",
                   "ch5.hold_overflow", "feed0.buffer_overflow", "feed1.buffer_overflow"],
 "zero": ["global0.gap_op_lost", "global0.stats_lost"],
 "run_at_least": {"feed0.buffer_overflow": 1, "feed1.buffer_overflow": 1},
 "exact": {"feed0.frame_received": [held + groups * 8, bytes_a], "feed1.frame_received": [groups * 8, bytes_b]},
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
print(f"g6_buffer_full_storm: {len(packets)} packets, storm of {groups * 16} frames from {storm} to {end} ns, "
      f"hold-back judged from {hold_from} ns, last beat {2000 + 10 * (beat - 1)}")
