# TotalView-ITCH 5.0 messages
import struct

# Message lengths in bytes, from "Nasdaq TotalView-ITCH 5.0", section on
# message formats. The length includes the message type byte.
LENGTHS = {
    "S": 12, "R": 39, "H": 25, "Y": 20, "L": 26, "V": 35, "W": 12, "K": 28,
    "J": 35, "h": 21, "A": 36, "F": 40, "E": 31, "C": 36, "X": 23, "D": 19,
    "U": 35, "P": 44, "Q": 40, "B": 19, "I": 50, "N": 20,
}

# favour order flow types
COMMON = "AAAAFEEEXDDDUPPC"


def message(kind, locate, tracking, timestamp_ns, rng):
    length = LENGTHS[kind]
    head = kind.encode() + struct.pack(">HH", locate, tracking) + timestamp_ns.to_bytes(6, "big")
    body = bytes(rng.getrandbits(8) for _ in range(length - len(head)))
    return head + body


def random_kind(rng):
    if rng.random() < 0.8:
        return rng.choice(COMMON)
    return rng.choice(sorted(LENGTHS))
