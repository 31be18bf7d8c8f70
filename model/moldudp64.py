# MoldUDP64 packets
import struct

# Packet layouts from the MoldUDP64 Protocol Specification, sections on
# downstream packets and request packets
HEADER = 20
END_OF_SESSION = 0xFFFF
MAX_REQUEST = 0xFFFF


def session_bytes(session):
    if isinstance(session, str):
        session = session.encode()
    if len(session) != 10:
        raise ValueError(f"session {session!r} is not 10 bytes")
    return bytes(session)


def packet(session, seq, messages):
    blocks = b"".join(struct.pack(">H", len(m)) + m for m in messages)
    return session_bytes(session) + struct.pack(">QH", seq, len(messages)) + blocks


def heartbeat(session, seq):
    return session_bytes(session) + struct.pack(">QH", seq, 0)


def end_of_session(session, seq):
    return session_bytes(session) + struct.pack(">QH", seq, END_OF_SESSION)


def request(session, seq, count):
    if not 0 < count <= MAX_REQUEST:
        raise ValueError(f"request count {count} out of range")
    return session_bytes(session) + struct.pack(">QH", seq, count)


def parse(payload):
    """Session, sequence number, count and message blocks of a packet."""
    if len(payload) < HEADER:
        raise ValueError("MoldUDP64 payload shorter than its header")
    session = payload[:10]
    seq, count = struct.unpack_from(">QH", payload, 10)
    messages = []
    if count not in (0, END_OF_SESSION):
        offset = HEADER
        for _ in range(count):
            (length,) = struct.unpack_from(">H", payload, offset)
            messages.append(payload[offset + 2:offset + 2 + length])
            offset += 2 + length
        if offset != len(payload):
            raise ValueError("MoldUDP64 blocks do not fill the payload")
    return session, seq, count, messages
