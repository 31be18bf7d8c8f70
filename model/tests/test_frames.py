# Frames, checksums and generator output
import json
import random
import struct

import pytest

from model import frames, gen, itch, moldudp64
from model.case import Case

# ITCH 5.0 lengths, typed again here so that a slip in either copy shows
ITCH_TABLE = ("S12 R39 H25 Y20 L26 V35 W12 K28 J35 h21 A36 F40 E31 C36 X23 D19 U35 P44 Q40 B19 "
              "I50 N20")


def random_frame(rng, zero_checksum=False):
    payload = bytes(rng.getrandbits(8) for _ in range(rng.randint(20, 600)))
    return frames.udp_frame(rng.getrandbits(48), rng.getrandbits(48), rng.getrandbits(32),
                            rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16), payload,
                            with_udp_checksum=not zero_checksum)


def incremental(old_checksum, old_words, new_words):
    """Checksum update of RFC 1624, equation 3."""
    total = ~old_checksum & 0xFFFF
    for old, new in zip(old_words, new_words):
        total += (~old & 0xFFFF) + new
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def words(data, offsets):
    return [struct.unpack_from(">H", data, offset)[0] for offset in offsets]


def rewrite_args(rng):
    return dict(out_src_port=rng.getrandbits(16), out_dst_port=rng.getrandbits(16),
                mac_dst=rng.getrandbits(48), mac_src=rng.getrandbits(48),
                ip_src=rng.getrandbits(32), ip_dst=rng.getrandbits(32))


def test_fcs_check_value():
    assert frames.fcs(b"123456789") == struct.pack("<I", 0xCBF43926)


def test_rewrite_gives_valid_checksums():
    rng = random.Random(1)
    for _ in range(200):
        args = rewrite_args(rng)
        out = frames.rewrite(random_frame(rng), **args)
        parsed = frames.Parsed(out)
        assert parsed.kind == "udp"
        assert frames.ones_sum(out[14:34]) == 0xFFFF
        assert struct.unpack_from(">HH", out, 34) == (args["out_src_port"], args["out_dst_port"])
        assert out[0:6] == frames.mac_bytes(args["mac_dst"])


def test_rewrite_equals_incremental_update():
    rng = random.Random(2)
    ip_offsets = [26, 28, 30, 32]
    udp_offsets = [26, 28, 30, 32, 34, 36]
    for _ in range(500):
        frame = random_frame(rng)
        out = frames.rewrite(frame, **rewrite_args(rng))
        ip_old = struct.unpack_from(">H", frame, 24)[0]
        assert incremental(ip_old, words(frame, ip_offsets), words(out, ip_offsets)) == \
            struct.unpack_from(">H", out, 24)[0]
        udp_old = struct.unpack_from(">H", frame, 40)[0]
        value = incremental(udp_old, words(frame, udp_offsets), words(out, udp_offsets))
        assert (value or 0xFFFF) == struct.unpack_from(">H", out, 40)[0]


def test_zero_udp_checksum_stays_zero():
    rng = random.Random(3)
    frame = random_frame(rng, zero_checksum=True)
    assert frame[40:42] == b"\x00\x00"
    assert frames.rewrite(frame, **rewrite_args(rng))[40:42] == b"\x00\x00"


def test_computed_zero_is_sent_as_ffff():
    rng = random.Random(4)
    args = rewrite_args(rng)
    payload = bytearray(rng.getrandbits(8) for _ in range(40))

    # tune one payload word
    out = frames.rewrite(frames.udp_frame(1, 2, 3, 4, 5, 6, bytes(payload)), **args)
    segment = bytearray(out[34:34 + 48])
    segment[6:8] = b"\x00\x00"
    pseudo = frames.ip_bytes(args["ip_src"]) + frames.ip_bytes(args["ip_dst"]) + struct.pack(">BBH", 0, 17, 48)
    total = frames.ones_sum(pseudo + bytes(segment))
    word = struct.unpack_from(">H", payload, 0)[0] + (0xFFFF - total)
    word = (word & 0xFFFF) + (word >> 16)
    payload[0:2] = struct.pack(">H", word)

    frame = frames.udp_frame(1, 2, 3, 4, 5, 6, bytes(payload))
    assert frame[40:42] != b"\x00\x00"
    assert frames.rewrite(frame, **args)[40:42] == b"\xff\xff"


def test_itch_lengths():
    table = {entry[0]: int(entry[1:]) for entry in ITCH_TABLE.split()}
    assert itch.LENGTHS == table
    rng = random.Random(5)
    for kind, length in table.items():
        message = itch.message(kind, 1, 2, 3, rng)
        assert len(message) == length and message[0:1] == kind.encode()


def test_moldudp64_layout():
    messages = [b"A" * 36, b"D" * 19]
    data = moldudp64.packet("SESSION001", 0x0102030405060708, messages)
    assert data[0:10] == b"SESSION001"
    assert data[10:18] == bytes(range(1, 9))
    assert data[18:20] == b"\x00\x02"
    assert data[20:22] == b"\x00\x24" and data[22:58] == messages[0]
    assert data[58:60] == b"\x00\x13"
    assert moldudp64.parse(data) == (b"SESSION001", 0x0102030405060708, 2, messages)
    assert len(moldudp64.heartbeat("SESSION001", 5)) == 20
    assert moldudp64.end_of_session("SESSION001", 5)[18:20] == b"\xff\xff"
    assert moldudp64.request("SESSION001", 7, 65535)[10:20] == bytes(7 * [0]) + b"\x07\xff\xff"
    with pytest.raises(ValueError):
        moldudp64.request("SESSION001", 7, 65536)


@pytest.fixture(scope="module")
def basic_case(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    directory, _ = gen.generate("tests/cases/basic_ab.json", str(root))
    return Case(directory)


def test_generated_frames_are_well_formed(basic_case):
    lengths = set(itch.LENGTHS.values())
    for items in basic_case.feeds:
        for item in items:
            assert 64 <= len(item.data) <= 1518
            if item.ch is None or item.kind != "udp":
                continue
            session, seq, count, messages = moldudp64.parse(item.parsed.payload)
            assert item.body[frames.PAYLOAD_OFFSET:frames.PAYLOAD_OFFSET + 10] == session
            if count not in (0, moldudp64.END_OF_SESSION):
                assert 1 <= count <= 20 and len(messages) == count
                assert all(len(m) == itch.LENGTHS[chr(m[0])] for m in messages)
                assert set(len(m) for m in messages) <= lengths


def test_generated_feeds_respect_line_rate(basic_case):
    for items in basic_case.feeds:
        for before, after in zip(items, items[1:]):
            assert after.time_ns >= before.time_ns + frames.wire_ns(len(before.data))


def test_generated_impairments_are_present(basic_case):
    items = [item for feed in basic_case.feeds for item in feed]
    kinds = [item.kind for item in items]
    assert "fcs" in kinds and "host" in kinds
    assert any(item.err is not None for item in items)
    bad_ip = [item for item in items if item.kind == "ipudp" and frames.ones_sum(item.body[14:34]) != 0xFFFF]
    bad_udp = [item for item in items if item.kind == "ipudp" and frames.ones_sum(item.body[14:34]) == 0xFFFF]
    assert bad_ip and bad_udp


def test_every_packet_has_an_answer(basic_case):
    for items in basic_case.feeds:
        for item in items:
            if item.ch is not None and item.fields["cnt"] not in (0, 0xFFFF):
                assert basic_case.answer_frame(item.ch, item.fields["seq"], item.fields["cnt"])


def test_read_event_becomes_a_read_action(tmp_path):
    scenario = {"name": "reads", "channels": [{"ch": 0, "packets": 2}],
                "events": [{"type": "write", "at_ns": 5000, "reg": 0x000A, "value": 7},
                           {"type": "read", "at_ns": 6000, "reg": 0x000A}]}
    path = tmp_path / "reads.json"
    path.write_text(json.dumps(scenario))
    directory, _ = gen.generate(str(path), str(tmp_path))
    actions = [(action.time_ns, action.name, action.args) for action in Case(directory).actions]
    assert actions == [(gen.LEAD_NS + 5000, "W", [0x000A, 7]), (gen.LEAD_NS + 6000, "R", [0x000A])]
