# Statistics counters
GROUP_CHANNEL, GROUP_FEED, GROUP_PORT, GROUP_GLOBAL = 0, 1, 2, 3

CHANNEL = ["forwarded", "duplicate", "stale", "overlap", "held", "hold_overflow", "lost",
           "session_mismatch", "heartbeat", "end_of_session", "closed_by_time",
           "closed_by_count", "request", "answer_used", "released", "held_copy_freed"]
FEED = ["frame_received", "fcs_error", "ipudp_error", "length_error", "buffer_overflow",
        "host_frame", "host_frame_dropped", "link_down", "request_sent", "host_frame_sent",
        "unmatched_udp"]
PORT = ["frame_copied", "lag_drop", "slot_drop", "released_copied", "direct_copy",
        "hold_copy", None, None, "latency_below_200", "latency_200_399", "latency_400_599",
        "latency_600_799", "latency_800_up", "latency_lost"]
LATENCY_BINS = range(8, 13)
GLOBAL = ["host_received", "host_dropped", "host_sent", "bridge_error", "stats_lost",
          "gap_op_lost"]

GROUPS = {GROUP_CHANNEL: (CHANNEL, 32), GROUP_FEED: (FEED, 2), GROUP_PORT: (PORT, 12),
          GROUP_GLOBAL: (GLOBAL, 1)}

# Only these counters have an amount with a stated unit. The amount of every
# other counter is not compared.
AMOUNT_UNIT = {(GROUP_CHANNEL, 0), (GROUP_CHANNEL, 6), (GROUP_CHANNEL, 12),
               (GROUP_FEED, 0), (GROUP_PORT, 0)}


def ident(group, index, counter):
    return (group << 9) | (index << 4) | counter


def split(identifier):
    return identifier >> 9, (identifier >> 4) & 0x1F, identifier & 0xF


def name(identifier):
    group, index, counter = split(identifier)
    names, _ = GROUPS[group]
    label = {0: "ch", 1: "feed", 2: "port", 3: "global"}[group]
    return f"{label}{index}.{names[counter]}"


def all_ids():
    for group, (names, count) in GROUPS.items():
        for index in range(count):
            for counter, label in enumerate(names):
                if label is not None:
                    yield ident(group, index, counter)


class Counters:
    def __init__(self):
        self.events = {}
        self.amounts = {}

    def count(self, group, index, counter, amount=0):
        if isinstance(counter, str):
            counter = GROUPS[group][0].index(counter)
        key = ident(group, index, counter)
        self.events[key] = (self.events.get(key, 0) + 1) & 0xFFFFFFFF
        self.amounts[key] = (self.amounts.get(key, 0) + min(amount, 0xFFFF)) & 0xFFFFFFFF

    def channel(self, ch, counter, amount=0):
        self.count(GROUP_CHANNEL, ch, counter, amount)

    def get(self, group, index, counter):
        if isinstance(counter, str):
            counter = GROUPS[group][0].index(counter)
        key = ident(group, index, counter)
        return self.events.get(key, 0), self.amounts.get(key, 0)

    def entries(self):
        for key in all_ids():
            yield key, self.events.get(key, 0), self.amounts.get(key, 0)
