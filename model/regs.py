# Register map
CONTROL = 0x0002
SESSION_FLAGS = 0x0004
LOCAL_MAC_HI = 0x0010
LOCAL_MAC_LO = 0x0011
LOCAL_IP = 0x0012
GATEWAY_MAC_HI = 0x0013
GATEWAY_MAC_LO = 0x0014

CH_BASE = 0x0100
CH_CTRL, CH_DST_IP, CH_UDP_PORTS, CH_FIELDS, CH_SESSION_FIELD = 0, 1, 2, 3, 4
CH_SESSION_0, CH_SESSION_1, CH_SESSION_2 = 5, 6, 7
CH_TIME_LIMIT, CH_COUNT_LIMIT, CH_RETRY, CH_SUBSCRIBE, CH_OUT_PORTS = 8, 9, 10, 11, 12
CH_SERVER_IP, CH_SERVER_PORT, CH_EXPECT_LO, CH_EXPECT_HI, CH_REARM = 13, 14, 15, 16, 17

PORT_BASE = 0x0800
PORT_CTRL, PORT_MAC_DST_HI, PORT_MAC_DST_LO, PORT_MAC_SRC_HI, PORT_MAC_SRC_LO = 0, 1, 2, 3, 4
PORT_IP_SRC, PORT_IP_DST, PORT_LAG_LIMIT = 5, 6, 7
PORT_LAT_MAX = 11

RESET_VALUES = {}
NCH = 32
NPORT = 12
FEED_TX_PORTS = (12, 13)


def channel_reg(ch, offset):
    return CH_BASE + 32 * ch + offset


def port_reg(port, offset):
    return PORT_BASE + 16 * port + offset


for _ch in range(NCH):
    RESET_VALUES[channel_reg(_ch, CH_FIELDS)] = 0x0212080A
    RESET_VALUES[channel_reg(_ch, CH_SESSION_FIELD)] = 0xFFFF0A00
for _port in range(NPORT):
    RESET_VALUES[port_reg(_port, PORT_LAG_LIMIT)] = 16


def session_words(session):
    words = [int.from_bytes(session[0:4], "little"), int.from_bytes(session[4:8], "little"),
             int.from_bytes(session[8:10], "little")]
    return words


class Registers:
    """Register file as the writes of a case leave it."""

    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, reg, value):
        self.values[reg] = value & 0xFFFFFFFF

    def get(self, reg):
        return self.values.get(reg, 0)

    def ch(self, ch, offset):
        return self.get(channel_reg(ch, offset))

    def port(self, port, offset):
        return self.get(port_reg(port, offset))

    def mac(self, hi_reg, lo_reg):
        return ((self.get(hi_reg) & 0xFFFF) << 32) | self.get(lo_reg)

    def session(self, ch):
        words = [self.ch(ch, CH_SESSION_0), self.ch(ch, CH_SESSION_1), self.ch(ch, CH_SESSION_2)]
        return (words[0].to_bytes(4, "little") + words[1].to_bytes(4, "little")
                + (words[2] & 0xFFFF).to_bytes(2, "little"))

    def staged_expect(self, ch):
        return (self.ch(ch, CH_EXPECT_HI) << 32) | self.ch(ch, CH_EXPECT_LO)

    def channel(self, ch):
        ctrl = self.ch(ch, CH_CTRL)
        ports = self.ch(ch, CH_UDP_PORTS)
        out_ports = self.ch(ch, CH_OUT_PORTS)
        server_port = self.ch(ch, CH_SERVER_PORT)
        return ChannelConfig(
            enable=bool(ctrl & 1), primary=(ctrl >> 1) & 1,
            dst_ip=self.ch(ch, CH_DST_IP), udp_port=ports & 0xFFFF, answer_port=ports >> 16,
            end_value=self.ch(ch, CH_SESSION_FIELD) >> 16,
            time_limit=self.ch(ch, CH_TIME_LIMIT), count_limit=self.ch(ch, CH_COUNT_LIMIT),
            retry=self.ch(ch, CH_RETRY), subscribe=self.ch(ch, CH_SUBSCRIBE) & 0xFFF,
            out_src=out_ports & 0xFFFF, out_dst=out_ports >> 16,
            server_ip=self.ch(ch, CH_SERVER_IP), server_port=server_port & 0xFFFF,
            request_port=server_port >> 16)

    def port_config(self, port):
        base = port_reg(port, 0)
        return PortConfig(
            enable=bool(self.port(port, PORT_CTRL) & 1),
            mac_dst=self.mac(base + PORT_MAC_DST_HI, base + PORT_MAC_DST_LO),
            mac_src=self.mac(base + PORT_MAC_SRC_HI, base + PORT_MAC_SRC_LO),
            ip_src=self.port(port, PORT_IP_SRC), ip_dst=self.port(port, PORT_IP_DST),
            lag_limit=self.port(port, PORT_LAG_LIMIT))


class ChannelConfig:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class PortConfig:
    def __init__(self, **fields):
        self.__dict__.update(fields)
