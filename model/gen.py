# Scenario expansion into case files
import argparse
import json
import os
import random
import sys

from . import frames, itch, moldudp64, stats
from .regs import (CH_COUNT_LIMIT, CH_CTRL, CH_DST_IP, CH_EXPECT_HI, CH_EXPECT_LO, CH_FIELDS,
                   CH_OUT_PORTS, CH_REARM, CH_RETRY, CH_SERVER_IP, CH_SERVER_PORT, CH_SESSION_0,
                   CH_SESSION_1, CH_SESSION_2, CH_SESSION_FIELD, CH_SUBSCRIBE, CH_TIME_LIMIT,
                   CH_UDP_PORTS, CONTROL, GATEWAY_MAC_HI, GATEWAY_MAC_LO, LOCAL_IP, LOCAL_MAC_HI,
                   LOCAL_MAC_LO, PORT_CTRL, PORT_IP_DST, PORT_IP_SRC, PORT_LAG_LIMIT,
                   PORT_MAC_DST_HI, PORT_MAC_DST_LO, PORT_MAC_SRC_HI, PORT_MAC_SRC_LO,
                   channel_reg, port_reg, session_words)

# addresses of the test network
EXCHANGE_MAC = 0x02EE00000001
EXCHANGE_IP = 0x0A640001
LOCAL_MAC = 0x02AA00000010
LOCAL_ADDR = 0x0A000010
GATEWAY_MAC = 0x02AA000000FE
SERVER_IP = 0x0A640064
SERVER_PORT = 26400
GROUP_BASE = 0xE9360000
FEED_PORT_BASE = 26000
ANSWER_PORT_BASE = 27000
OUT_PORT_BASE = 30000

MAX_PAYLOAD = frames.MAX_FRAME - frames.PAYLOAD_OFFSET
FEED_NAMES = {"A": 0, "B": 1}
DEFAULT_CHANNEL = {"packets": 40, "first_seq": 1, "session": "0000000001", "time_limit": 2500,
                   "count_limit": 200, "retry": 1250, "primary": 0, "subscribe": [0],
                   "silent": False, "heartbeats": 0.0}

# default server delay
SERVER_DELAY_NS = 2000

# A feed comes up only after 131 us of steady receive clock, after reset as
# after an outage, so every case starts this late and keeps copies this far
# from an outage.
LEAD_NS = 150000
REJOIN_NS = 140000
# a receive reset holds its feed down for about 134 us from the RESET command
RX_RESET_NS = 145000


class ScenarioError(Exception):
    pass


def feed_index(value):
    if value in FEED_NAMES:
        return FEED_NAMES[value]
    if value in (0, 1):
        return value
    raise ScenarioError(f"feed {value!r} is not A, B, 0 or 1")


class Generator:
    def __init__(self, scenario):
        self.scenario = scenario
        self.name = scenario["name"]
        self.events = [e for e in scenario.get("events", []) if "type" in e]
        self.explicit = list(scenario.get("packets", []))
        self.explicit += [packet_of_event(e) for e in scenario.get("events", []) if "type" not in e]
        self.rng = random.Random(scenario.get("seed", 1))
        self.channels = {}
        # set channel defaults
        defaults = dict(DEFAULT_CHANNEL, packets=0 if self.explicit else DEFAULT_CHANNEL["packets"])
        for entry in scenario.get("channels", []):
            settings = dict(defaults)
            settings.update(entry)
            self.channels[entry["ch"]] = settings
        self.copies = {0: [], 1: []}
        self.answers = {}
        self.actions = []
        self.switches = []
        self.delays = {0: 0, 1: 0}
        self.probe_lines = []

    # channel packets

    def channel_packet(self, ch, session, seq, count, stamp_ns):
        if count == moldudp64.END_OF_SESSION:
            payload = moldudp64.end_of_session(session, seq)
        elif count == 0:
            payload = moldudp64.heartbeat(session, seq)
        else:
            messages = []
            kinds = self.channels[ch].get("kinds")
            fixed = self.fixed_kinds(ch)
            for index in range(count):
                if fixed and count == len(fixed):
                    kind = fixed[index]
                else:
                    kind = self.rng.choice(kinds) if kinds else itch.random_kind(self.rng)
                messages.append(itch.message(kind, ch + 1, (seq + index) & 0xFFFF, stamp_ns, self.rng))
            payload = moldudp64.packet(session, seq, messages)
        if len(payload) > MAX_PAYLOAD:
            raise ScenarioError(f"ch {ch} packet {seq} is {len(payload)} payload bytes")
        group_mac = 0x01005E000000 | ((GROUP_BASE + ch) & 0x7FFFFF)
        feed_frame = frames.udp_frame(group_mac, EXCHANGE_MAC, EXCHANGE_IP, GROUP_BASE + ch,
                                      FEED_PORT_BASE + ch, FEED_PORT_BASE + ch, payload)
        answer_frame = frames.udp_frame(LOCAL_MAC, GATEWAY_MAC, SERVER_IP, LOCAL_ADDR, SERVER_PORT,
                                        ANSWER_PORT_BASE + ch, payload)
        return feed_frame, answer_frame

    def fixed_kinds(self, ch):
        """Message kinds that fill a packet of the channel to exactly frame_len
        bytes without FCS, or None."""
        settings = self.channels[ch]
        if "frame_len" not in settings:
            return None
        target = settings["frame_len"] - frames.PAYLOAD_OFFSET - moldudp64.HEADER
        sizes = sorted({2 + length: kind for kind, length in itch.LENGTHS.items()}.items(), reverse=True)
        reach = {0: []}
        for total in range(1, target + 1):
            for size, kind in sizes:
                if total - size in reach:
                    reach[total] = reach[total - size] + [kind]
                    break
        if target not in reach:
            raise ScenarioError(f"ch {ch}: no messages fill a {settings['frame_len']}-byte frame")
        return reach[target]

    def message_count(self, settings):
        if "frame_len" in settings:
            return len(self.fixed_kinds(settings["ch"]))
        low, high = settings.get("messages", self.scenario.get("traffic", {}).get("messages", [1, 20]))
        if self.rng.random() < settings["heartbeats"]:
            return 0
        return self.rng.randint(low, high)

    def stream(self, ch):
        """Packets (session, seq, count, session switch) of one channel."""
        settings = self.channels[ch]
        events = [e for e in self.events if e.get("ch") == ch]
        session = settings["session"]
        seq = settings["first_seq"]
        packets = []
        for index in range(settings["packets"]):
            marks = [e for e in events if e.get("after_packet") == index]
            if any(e["type"] == "end_of_session" for e in marks):
                packets.append((session, seq, moldudp64.END_OF_SESSION, None))
                break
            for event in marks:
                if event["type"] == "session_change":
                    packets.append((session, seq, moldudp64.END_OF_SESSION, event))
                    session = event["session"]
                    seq = event.get("first_seq", 1)
            count = self.message_count(settings)
            packets.append((session, seq, count, None))
            seq += count
        return packets

    # schedule

    def build(self):
        traffic = self.scenario.get("traffic", {})
        interval = traffic.get("interval_ns", 2000)
        start = traffic.get("start_ns", 20000)
        skews = traffic.get("skew_ns", [200])
        if not isinstance(skews, list):
            skews = [skews]
        impairments = self.scenario.get("impairments", {})
        both_loss = impairments.get("both_loss", 0.0)
        forced = self.forced_losses()

        # place channel packets
        copies = []
        channels = sorted(self.channels)
        for position, ch in enumerate(channels):
            period = self.channels[ch].get("period_ns", interval * len(channels))
            for index, packet in enumerate(self.stream(ch)):
                copies.append((start + position * interval + index * period, position, index, ch, packet))
        copies.sort(key=lambda entry: entry[:3])

        for number, (time_ns, _, index, ch, (session, seq, count, switch)) in enumerate(copies):
            feed_frame, answer_frame = self.channel_packet(ch, session, seq, count, time_ns)
            if count not in (0, moldudp64.END_OF_SESSION):
                key = (ch, seq, count)
                if key in self.answers:
                    raise ScenarioError(f"ch {ch} packet {seq}+{count} is made twice")
                self.answers[key] = answer_frame
            skew = skews[number % len(skews)]
            lose = forced.get((ch, index), "")
            if not lose and self.rng.random() < both_loss:
                lose = "AB"
            for feed in (0, 1):
                if "AB"[feed] in lose:
                    continue
                if self.rng.random() < impairments.get("AB"[feed], {}).get("loss", 0.0):
                    continue
                when = time_ns + (skew if feed == 1 else 0)
                self.copies[feed].append({"time": when, "frame": feed_frame, "ch": ch,
                                          "seq": seq, "cnt": count})
            if switch:
                self.switches.append((ch, switch, time_ns, seq))

        self.explicit_packets()
        self.host_traffic()
        self.link_events()
        for feed in (0, 1):
            self.impair(feed, impairments.get("AB"[feed], {}))
        self.pace()
        self.domain_resets()

        # schedule re-arms
        for ch, event, time_ns, seq in self.switches:
            placed = [copy["time"] for feed in (0, 1) for copy in self.copies[feed]
                      if copy["ch"] == ch and copy["seq"] == seq and copy["cnt"] == moldudp64.END_OF_SESSION]
            self.session_switch(ch, event, min(placed, default=time_ns))
        return self

    def forced_losses(self):
        forced = {}
        for event in self.events:
            if event["type"] == "lose":
                for index in event["packets"]:
                    forced[(event["ch"], index)] = event.get("feeds", "AB")
        return forced

    def session_switch(self, ch, event, time_ns):
        session = moldudp64.session_bytes(event["session"])
        delay = event.get("rearm_delay_ns", 20000)
        when = time_ns + delay
        words = session_words(session)
        for offset, word in zip((CH_SESSION_0, CH_SESSION_1, CH_SESSION_2), words):
            self.actions.append((when, f"W 0x{channel_reg(ch, offset):04X} 0x{word:08X}"))
        first = event.get("first_seq", 1)
        self.actions.append((when + 100, f"W 0x{channel_reg(ch, CH_EXPECT_LO):04X} 0x{first & 0xFFFFFFFF:08X}"))
        self.actions.append((when + 200, f"W 0x{channel_reg(ch, CH_EXPECT_HI):04X} 0x{first >> 32:08X}"))
        self.actions.append((when + 300, f"W 0x{channel_reg(ch, CH_REARM):04X} 0x00000001"))

    def explicit_packets(self):
        """Packets given one by one, as the counterexample cases are.

        Their time_ns is the end of the frame, so that the tracker sees them in
        that order and at that spacing. Where a feed is still busy, the packet
        and every later one move back together."""
        copies = []
        for packet in self.explicit:
            ch = packet["ch"]
            if ch not in self.channels:
                raise ScenarioError(f"explicit packet on unconfigured ch {ch}")
            session = packet.get("session", self.channels[ch]["session"])
            count = moldudp64.END_OF_SESSION if packet.get("eos") else packet["cnt"]
            feed_frame, answer_frame = self.channel_packet(ch, session, packet["seq"], count,
                                                           packet.get("time_ns", 0))
            if count not in (0, moldudp64.END_OF_SESSION) and packet.get("answer", True):
                self.answers.setdefault((ch, packet["seq"], count), answer_frame)
            record = {"ch": ch, "seq": packet["seq"], "cnt": count}
            for name in packet.get("feeds", "AB"):
                feed = feed_index(name)
                end = packet["time_ns"] + (packet.get("skew_ns", 0) if feed == 1 else 0)
                copies.append((end, (feed,), dict(record, frame=feed_frame)))

            # place timed answers
            if "answer_on" in packet:
                feeds = (0, 1) if packet["answer_on"] == "either" else (feed_index(packet["answer_on"]),)
                copies.append((packet["time_ns"], feeds, dict(record, frame=answer_frame, answer=True)))

        # place in end order
        shift = 0
        free = {0: self.scenario.get("traffic", {}).get("start_ns", 1000), 1: 0}
        free[1] = free[0]
        ordered = sorted(copies, key=lambda entry: entry[0])
        for index, (end, feeds, copy) in enumerate(ordered):
            wire = frames.wire_ns(len(copy["frame"]) + 4) - 12 * 8

            # pick feed for answers
            following = ordered[index + 1][1] if index + 1 < len(ordered) else ()
            feed = min(feeds, key=lambda f: (following == (f,), max(0, free[f] - (end + shift - wire))))
            start = end + shift - wire
            if start < free[feed]:
                shift += free[feed] - start
                start = free[feed]
            copy["time"] = start
            self.copies[feed].append(copy)
            free[feed] = start + wire + 12 * 8

    def host_traffic(self):
        for event in self.events:
            if event["type"] != "host_frames":
                continue
            for number in range(event["count"]):
                when = event["start_ns"] + number * event.get("interval_ns", 5000)
                if "payload" in event:
                    data = bytes((number + index) & 0xFF for index in range(event["payload"]))
                    frame = frames.udp_frame(0x01005E7F0001, EXCHANGE_MAC, EXCHANGE_IP, 0xEF7F0001,
                                             5000, 5000, data)
                elif number % 3 == 2:
                    frame = frames.udp_frame(0x01005E7F0001, EXCHANGE_MAC, EXCHANGE_IP, 0xEF7F0001,
                                             5000, 5000, bytes(range(number, number + 30)))
                elif number % 3 == 1:
                    frame = frames.igmp_query(EXCHANGE_MAC + 2, EXCHANGE_IP + 1)
                else:
                    frame = frames.arp_request(EXCHANGE_MAC + 3, EXCHANGE_IP + 3, LOCAL_ADDR)
                for name in event.get("feeds", "AB"):
                    self.copies[feed_index(name)].append({"time": when, "frame": frame, "ch": None})
        for event in self.events:
            if event["type"] == "send":
                frame = frames.arp_request(LOCAL_MAC, LOCAL_ADDR, EXCHANGE_IP)
                self.actions.append((event["at_ns"], f"SEND {feed_index(event['feed'])} {frame.hex()}"))

    def link_events(self):
        """Actions that take a feed down, and the copies it then never sees."""
        self.down = {0: [], 1: []}
        for event in self.events:
            kind = event["type"]
            if kind == "link":
                feed = feed_index(event["feed"])
                self.actions.append((event["down_ns"], f"LINK {feed} down"))
                self.actions.append((event["up_ns"], f"LINK {feed} up"))
                self.down[feed].append((event["down_ns"], event["up_ns"]))
            elif kind == "clock_stop":
                feed = feed_index(event["feed"])
                self.actions.append((event["at_ns"], f"CLOCK {feed} stop {event['length_ns']}"))
                self.down[feed].append((event["at_ns"], event["at_ns"] + event["length_ns"]))
            elif kind == "bridge_reset":
                self.actions.append((event["at_ns"], "RESET 16"))
            elif kind == "host_stall":
                self.actions.append((event["at_ns"], f"STALL {event['length_ns']}"))
            elif kind == "write":
                self.actions.append((event["at_ns"], f"W 0x{event['reg']:04X} 0x{event['value']:08X}"))
            elif kind == "read":
                self.actions.append((event["at_ns"], f"R 0x{event['reg']:04X}"))
            elif kind == "expect_reads":
                self.expect_reads(event)
            elif kind == "zero_registers":
                for reg in event["registers"]:
                    self.actions.append((event["at_ns"], f"R 0x{reg:04X}"))

        # drop copies near outages
        margin_before, margin_after = 2000, REJOIN_NS
        for feed, spans in self.down.items():
            kept = []
            for copy in self.copies[feed]:
                if any(start - margin_before <= copy["time"] < end + margin_after for start, end in spans):
                    continue
                kept.append(copy)
            self.copies[feed] = kept

    def expect_reads(self, event):
        """CH_EXPECT_LO and CH_EXPECT_HI reads in three orders, taken in turn:
        LO then HI, the LO of every channel before their HI, and HI alone."""
        channels = event["channels"]
        for number in range(event["count"]):
            when = event["start_ns"] + number * event["interval_ns"]
            pattern = number % 3
            if pattern == 0:
                ch = channels[number // 3 % len(channels)]
                order = [(ch, CH_EXPECT_LO), (ch, CH_EXPECT_HI)]
            elif pattern == 1:
                order = [(ch, CH_EXPECT_LO) for ch in channels] + [(ch, CH_EXPECT_HI) for ch in channels]
            else:
                order = [(channels[-1], CH_EXPECT_HI)]
            for ch, offset in order:
                self.actions.append((when, f"R 0x{channel_reg(ch, offset):04X}"))

    def domain_resets(self):
        """Transmit and core resets, and the setup written again after a core reset."""
        for event in self.events:
            if event["type"] == "tx_reset":
                self.actions.append((event["at_ns"], "RESET 2"))
            if event["type"] == "rx_reset":
                self.rx_reset(event)
            if event["type"] != "core_reset":
                continue
            start = event["at_ns"]

            # drop copies until both feeds have rejoined
            rejoin = start + event.get("rejoin_ns", REJOIN_NS + 5000)
            for feed in (0, 1):
                self.copies[feed] = [copy for copy in self.copies[feed]
                                     if not start <= copy["time"] < rejoin]

            self.probe_lines = [f"0x{reg:04X} 0x{value:08X}" for reg, value in self.probes(event)]
            self.actions.append((start, "RESET 1"))

            # configure again, each channel armed at its first packet after the rejoin
            resume = {}
            for feed in (0, 1):
                for copy in self.copies[feed]:
                    if copy["ch"] is not None and copy["time"] >= rejoin:
                        resume[copy["ch"]] = min(resume.get(copy["ch"], copy["seq"]), copy["seq"])
            again = start + event.get("setup_after_ns", 20000)
            for line in self.setup_lines(resume):
                self.actions.append((again, line))

    def rx_reset(self, event):
        """Receive reset of one feed in mid-traffic. Copies that would start
        while the feed is down are left out, and the testbench moves the next
        one into the first receive cycle after the reset."""
        feed = feed_index(event["feed"])
        start = event["at_ns"]
        self.actions.append((start, f"RESET {4 << feed}"))
        keep_ns = event.get("keep_ns", 1000)
        self.copies[feed] = [copy for copy in self.copies[feed]
                             if not start + keep_ns <= copy["time"] < start + RX_RESET_NS]

    def probes(self, event):
        """Registers that change value in a core reset, with their reset values."""
        if "probe" in event:
            return [(entry[0], entry[1]) for entry in event["probe"]]
        ch = min(self.channels)
        port = min(self.channels[ch]["subscribe"])
        copied = 0x1000 + 2 * stats.ident(stats.GROUP_PORT, port, 0)
        return [(channel_reg(ch, CH_EXPECT_LO), 1), (channel_reg(ch, CH_TIME_LIMIT), 0),
                (CONTROL, 0), (copied, 0)]

    def impair(self, feed, settings):
        copies = self.copies[feed]
        copies.sort(key=lambda copy: copy["time"])

        # swap neighbours to reorder
        for index in range(len(copies) - 1):
            if copies[index]["ch"] is not None and self.rng.random() < settings.get("reorder", 0.0):
                copies[index]["time"], copies[index + 1]["time"] = copies[index + 1]["time"], copies[index]["time"]

        # corrupt copies
        for copy in copies:
            if copy["ch"] is None:
                continue
            draw = self.rng.random()
            data = bytearray(copy["frame"])
            fail = None
            for name in ("bad_fcs", "bad_ip", "bad_udp", "rx_er"):
                chance = settings.get(name, 0.0)
                if draw < chance:
                    fail = name
                    break
                draw -= chance
            if fail == "bad_ip":
                data[24] ^= 0x01
            elif fail == "bad_udp":
                data[40] ^= 0x01
                if data[40:42] == b"\x00\x00":
                    data[41] = 0x01
            copy["frame"] = bytes(data)
            copy["fail"] = fail

    def pace(self):
        """Push frames later where the link is still busy."""
        for feed in (0, 1):
            free = 0
            for copy in sorted(self.copies[feed], key=lambda copy: copy["time"]):
                self.delays[feed] = max(self.delays[feed], free - copy["time"])
                copy["time"] = max(copy["time"], free)
                free = copy["time"] + frames.wire_ns(len(copy["frame"]) + 4)

    # files

    def setup_lines(self, resume=None):
        lines = []
        resume = resume or {}

        def write(reg, value):
            lines.append(f"W 0x{reg:04X} 0x{value & 0xFFFFFFFF:08X}")

        write(CONTROL, 1)
        write(LOCAL_MAC_HI, LOCAL_MAC >> 32)
        write(LOCAL_MAC_LO, LOCAL_MAC)
        write(LOCAL_IP, LOCAL_ADDR)
        write(GATEWAY_MAC_HI, GATEWAY_MAC >> 32)
        write(GATEWAY_MAC_LO, GATEWAY_MAC)
        for port in range(12):
            write(port_reg(port, PORT_MAC_DST_HI), 0x0200 + port)
            write(port_reg(port, PORT_MAC_DST_LO), 0x00C0FFEE)
            write(port_reg(port, PORT_MAC_SRC_HI), 0x02AA)
            write(port_reg(port, PORT_MAC_SRC_LO), 0x00000100 + port)
            write(port_reg(port, PORT_IP_SRC), 0x0A010000 + port)
            write(port_reg(port, PORT_IP_DST), 0xE9400000 + port)
            write(port_reg(port, PORT_LAG_LIMIT), self.scenario.get("lag_limit", 16))
            write(port_reg(port, PORT_CTRL), 1)
        for port in (12, 13):
            write(port_reg(port, PORT_CTRL), 1)
        for ch, settings in sorted(self.channels.items()):
            session = moldudp64.session_bytes(settings["session"])
            mask = sum(1 << port for port in settings["subscribe"])
            write(channel_reg(ch, CH_DST_IP), GROUP_BASE + ch)
            write(channel_reg(ch, CH_UDP_PORTS), (ANSWER_PORT_BASE + ch) << 16 | (FEED_PORT_BASE + ch))
            write(channel_reg(ch, CH_FIELDS), 0x0212080A)
            write(channel_reg(ch, CH_SESSION_FIELD), 0xFFFF0A00)
            for offset, word in zip((CH_SESSION_0, CH_SESSION_1, CH_SESSION_2), session_words(session)):
                write(channel_reg(ch, offset), word)
            write(channel_reg(ch, CH_TIME_LIMIT), settings["time_limit"])
            write(channel_reg(ch, CH_COUNT_LIMIT), settings["count_limit"])
            write(channel_reg(ch, CH_RETRY), settings["retry"])
            write(channel_reg(ch, CH_SUBSCRIBE), mask)
            write(channel_reg(ch, CH_OUT_PORTS), (OUT_PORT_BASE + 2 * ch + 1) << 16 | (OUT_PORT_BASE + 2 * ch))
            write(channel_reg(ch, CH_SERVER_IP), SERVER_IP)
            write(channel_reg(ch, CH_SERVER_PORT), (ANSWER_PORT_BASE + ch) << 16 | SERVER_PORT)
            first = resume.get(ch, settings["first_seq"])
            write(channel_reg(ch, CH_EXPECT_LO), first)
            write(channel_reg(ch, CH_EXPECT_HI), first >> 32)
            write(channel_reg(ch, CH_REARM), 1)
            write(channel_reg(ch, CH_CTRL), 1 | settings["primary"] << 1)
        return lines

    def write(self, directory):
        os.makedirs(os.path.join(directory, "out"), exist_ok=True)
        lead = self.scenario.get("lead_ns", LEAD_NS)
        with open(os.path.join(directory, "setup.txt"), "w") as handle:
            handle.write("\n".join(self.setup_lines()) + "\n")

        for feed, name in ((0, "feed_a.txt"), (1, "feed_b.txt")):
            with open(os.path.join(directory, name), "w") as handle:
                for copy in sorted(self.copies[feed], key=lambda copy: copy["time"]):
                    data = copy["frame"]
                    wire = data + frames.fcs(data)
                    suffix = ""
                    if copy.get("fail") == "bad_fcs":
                        wire = wire[:-1] + bytes([wire[-1] ^ 0xFF])
                    elif copy.get("fail") == "rx_er":
                        suffix = f" ERR {len(wire) // 2}"
                    handle.write(f"{copy['time'] + lead} {wire.hex()}{suffix}\n")

        with open(os.path.join(directory, "actions.txt"), "w") as handle:
            for when, text in sorted(self.actions, key=lambda action: action[0]):
                handle.write(f"{when + lead} {text}\n")

        with open(os.path.join(directory, "answers.txt"), "w") as handle:
            for (ch, seq, count), data in sorted(self.answers.items()):
                if self.channels[ch]["silent"]:
                    continue
                handle.write(f"{ch} {seq} {count} {(data + frames.fcs(data)).hex()}\n")

        # registers that the host reads across a core reset
        if self.probe_lines:
            with open(os.path.join(directory, "probes.txt"), "w") as handle:
                handle.write("\n".join(self.probe_lines) + "\n")

        with open(os.path.join(directory, "ppm.txt"), "w") as handle:
            ppm = self.scenario.get("ppm", {})
            for feed, name in ((0, "A"), (1, "B")):
                handle.write(f"{feed} {ppm.get(name, 0)}\n")

        delay = self.scenario.get("testbench", {}).get("server_delay_ns", SERVER_DELAY_NS)
        meta = {"name": self.name, "slow_ports": self.scenario.get("slow_ports", []),
                "server_delay_ns": delay, "generator": "model/gen.py", "scenario": self.scenario}
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump(meta, handle, indent=1)


def packet_of_event(event):
    """Explicit packet of an event record (time_ns, feed, ch, seq, count)."""
    packet = {"ch": event["ch"], "seq": event["seq"], "cnt": event.get("count", event.get("cnt", 0)),
              "time_ns": event["time_ns"], "eos": event.get("eos", False), "answer": False}
    if "session" in event:
        packet["session"] = event["session"]

    # map answer records
    if str(event["feed"]).lower() == "answer":
        packet["feeds"] = ""
        packet["answer_on"] = event.get("answer_feed", "either")
    else:
        packet["feeds"] = "AB"[feed_index(event["feed"])]
    return packet


def find(name):
    """Scenario file of a case name or path."""
    if os.path.isfile(name):
        return name
    path = os.path.join("tests", "cases", name + ".json")
    if os.path.isfile(path):
        return path
    raise ScenarioError(f"no scenario file {name} or {path}")


def load(path):
    with open(find(path)) as handle:
        scenario = json.load(handle)
    scenario.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return scenario


def generate(scenario_path, build_root):
    scenario = load(scenario_path)
    directory = os.path.join(build_root, scenario["name"])
    generator = Generator(scenario).build()
    generator.write(directory)
    return directory, generator


def main(argv=None):
    parser = argparse.ArgumentParser(description="expand a scenario into case files")
    parser.add_argument("scenarios", nargs="+", help="case name or tests/cases/NAME.json")
    parser.add_argument("--out", default="build/cases")
    args = parser.parse_args(argv)
    for path in args.scenarios:
        try:
            directory, generator = generate(path, args.out)
        except (ScenarioError, KeyError, ValueError, OSError) as problem:
            print(f"gen: {path}: {problem}", file=sys.stderr)
            return 1
        counts = [len(generator.copies[feed]) for feed in (0, 1)]
        ends = [max((c["time"] for c in generator.copies[feed]), default=0) for feed in (0, 1)]
        print(f"gen: {path} -> {directory}: {counts[0]} + {counts[1]} feed frames, "
              f"last at {max(ends) / 1000:.1f} us, line rate held frames back by up to "
              f"{generator.delays[0]} / {generator.delays[1]} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
