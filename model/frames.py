# Ethernet, IPv4 and UDP frames
import struct
import zlib

ETH_IPV4 = 0x0800
ETH_ARP = 0x0806
IP_UDP = 17
IP_IGMP = 2
PAYLOAD_OFFSET = 42
MIN_FRAME = 60
MAX_FRAME = 1514

# Header values of every generated frame. A request must match the gap unit's
# template exactly (identification 0, DF, TTL 64 and a computed UDP checksum).
IP_TTL = 64
IP_FLAGS = 0x4000


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", data):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def mac_bytes(value):
    return value.to_bytes(6, "big")


def ip_bytes(value):
    return value.to_bytes(4, "big")


def udp_checksum(src_ip, dst_ip, segment):
    pseudo = ip_bytes(src_ip) + ip_bytes(dst_ip) + struct.pack(">BBH", 0, IP_UDP, len(segment))
    value = checksum(pseudo + segment)
    return 0xFFFF if value == 0 else value


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload,
              ident=0, with_udp_checksum=True):
    udp_len = 8 + len(payload)
    header = struct.pack(">BBHHHBBH", 0x45, 0, 20 + udp_len, ident, IP_FLAGS, IP_TTL, IP_UDP, 0)
    header += ip_bytes(src_ip) + ip_bytes(dst_ip)
    header = header[:10] + struct.pack(">H", checksum(header)) + header[12:]
    segment = struct.pack(">HHHH", src_port, dst_port, udp_len, 0) + payload
    if with_udp_checksum:
        value = udp_checksum(src_ip, dst_ip, segment)
        segment = segment[:6] + struct.pack(">H", value) + segment[8:]
    frame = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ETH_IPV4) + header + segment
    return pad(frame)


def pad(frame):
    if len(frame) < MIN_FRAME:
        frame = frame + bytes(MIN_FRAME - len(frame))
    return frame


def arp_request(src_mac, src_ip, target_ip):
    body = struct.pack(">HHBBH", 1, ETH_IPV4, 6, 4, 1)
    body += mac_bytes(src_mac) + ip_bytes(src_ip) + bytes(6) + ip_bytes(target_ip)
    return pad(mac_bytes(0xFFFFFFFFFFFF) + mac_bytes(src_mac) + struct.pack(">H", ETH_ARP) + body)


def igmp_query(src_mac, src_ip):
    igmp = struct.pack(">BBHI", 0x11, 100, 0, 0)
    igmp = igmp[:2] + struct.pack(">H", checksum(igmp)) + igmp[4:]
    # add router alert option
    option = bytes([0x94, 0x04, 0x00, 0x00])
    header = struct.pack(">BBHHHBBH", 0x46, 0, 24 + len(igmp), 0, 0, 1, IP_IGMP, 0)
    header += ip_bytes(src_ip) + ip_bytes(0xE0000001) + option
    header = header[:10] + struct.pack(">H", checksum(header)) + header[12:]
    dst_mac = 0x01005E000001
    return pad(mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ETH_IPV4) + header + igmp)


class Parsed:
    """Header fields of a frame, with the feed port's verdict."""

    def __init__(self, frame):
        self.frame = frame
        self.kind = "host"
        self.dst_ip = self.dst_port = None
        self.payload = b""
        if len(frame) < 14:
            self.kind = "length"
            return
        (ethertype,) = struct.unpack_from(">H", frame, 12)
        if ethertype != ETH_IPV4 or len(frame) < 34:
            return
        ihl = frame[14] & 0x0F
        if frame[14] >> 4 != 4 or ihl != 5:
            return
        header = frame[14:34]
        total_len, flags_frag, protocol = struct.unpack_from(">H2xHxB", header, 2)
        if total_len + 14 > len(frame) or total_len < 28:
            self.kind = "length"
            return
        if ones_sum(header) != 0xFFFF:
            self.kind = "ipudp"
            return
        if protocol != IP_UDP or flags_frag & 0x3FFF:
            return
        src_ip, dst_ip = struct.unpack_from(">II", frame, 26)
        src_port, dst_port, udp_len, udp_sum = struct.unpack_from(">HHHH", frame, 34)
        if udp_len != total_len - 20:
            self.kind = "length"
            return
        segment = frame[34:34 + udp_len]
        if udp_sum and udp_checksum_ok(src_ip, dst_ip, segment) is False:
            self.kind = "ipudp"
            return
        self.kind = "udp"
        self.dst_ip = dst_ip
        self.dst_port = dst_port
        self.src_port = src_port
        self.payload = frame[PAYLOAD_OFFSET:PAYLOAD_OFFSET + udp_len - 8]


def udp_checksum_ok(src_ip, dst_ip, segment):
    pseudo = ip_bytes(src_ip) + ip_bytes(dst_ip) + struct.pack(">BBH", 0, IP_UDP, len(segment))
    return ones_sum(pseudo + segment) == 0xFFFF


def rewrite(frame, out_src_port, out_dst_port, mac_dst, mac_src, ip_src, ip_dst):
    """Frame as a subscriber port sends it, without FCS."""
    data = bytearray(frame)
    data[0:6] = mac_bytes(mac_dst)
    data[6:12] = mac_bytes(mac_src)
    data[26:30] = ip_bytes(ip_src)
    data[30:34] = ip_bytes(ip_dst)
    data[24:26] = b"\x00\x00"
    data[24:26] = struct.pack(">H", checksum(bytes(data[14:34])))
    data[34:38] = struct.pack(">HH", out_src_port, out_dst_port)

    # keep a zero UDP checksum zero, and send a computed zero as 0xFFFF
    (udp_len,) = struct.unpack_from(">H", data, 38)
    if data[40:42] != b"\x00\x00":
        data[40:42] = b"\x00\x00"
        value = udp_checksum(ip_src, ip_dst, bytes(data[34:34 + udp_len]))
        data[40:42] = struct.pack(">H", value)
    return bytes(data)


def wire_ns(frame_len_with_fcs):
    """Time a frame takes on a gigabit link, with preamble and gap."""
    return (frame_len_with_fcs + 20) * 8
