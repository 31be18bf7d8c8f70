"""Frame builders for the testbench self-test"""
import struct
import zlib


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ip_checksum(header):
    total = sum(struct.unpack(f"!{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(payload, dst_ip, dst_port, src_ip=0x0A000001, src_port=40000,
              dst_mac=b"\x01\x00\x5e\x00\x00\x01", src_mac=b"\x02\x00\x00\x00\x00\x01"):
    """Ethernet II, IPv4 and UDP headers around payload, padded, with the FCS."""
    udp_len = 8 + len(payload)
    header = struct.pack("!BBHHHBBHII", 0x45, 0, 20 + udp_len, 0, 0x4000, 64, 17, 0, src_ip, dst_ip)
    header = header[:10] + struct.pack("!H", ip_checksum(header)) + header[12:]
    pseudo = struct.pack("!IIBBH", src_ip, dst_ip, 0, 17, udp_len)
    udp = struct.pack("!HHHH", src_port, dst_port, udp_len, 0) + payload
    check = ip_checksum(pseudo + udp + (b"\x00" if len(udp) % 2 else b"")) or 0xFFFF
    udp = udp[:6] + struct.pack("!H", check) + udp[8:]
    frame = dst_mac + src_mac + b"\x08\x00" + header + udp
    frame += bytes(max(0, 60 - len(frame)))
    return frame + fcs(frame)


def mold_packet(session, seq, messages):
    body = b"".join(struct.pack("!H", len(m)) + m for m in messages)
    return session.ljust(10, b" ")[:10] + struct.pack("!QH", seq, len(messages)) + body


def mold_request(session, seq, count):
    return session.ljust(10, b" ")[:10] + struct.pack("!QH", seq, count)
