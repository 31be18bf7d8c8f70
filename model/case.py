# Verification case files
import json
import os

from . import frames
from .regs import CH_FIELDS, CH_SESSION_FIELD, LOCAL_IP, NCH, Registers

FEED_FILES = ("feed_a.txt", "feed_b.txt")
PREAMBLE = 8


class CaseError(Exception):
    pass


def parse_number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"{where}: '{text}' is not a number") from None


def parse_bytes(text, where):
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise CaseError(f"{where}: frame bytes are not hexadecimal") from None


def read_lines(path):
    if not os.path.isfile(path):
        raise CaseError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield f"{os.path.basename(path)}:{number}", text.split()


class FeedFrame:
    """One frame on a feed, with the verdict the feed port should reach."""

    def __init__(self, feed, index, time_ns, data, err=None):
        self.feed = feed
        self.index = index
        self.time_ns = time_ns
        self.data = data
        self.err = err
        self.body = data[:-4]
        self.fcs_ok = len(data) > 4 and frames.fcs(self.body) == data[-4:] and err is None
        self.parsed = frames.Parsed(self.body)
        self.kind = self.parsed.kind if self.fcs_ok else "fcs"
        if self.fcs_ok and not 64 <= len(data) <= 1518:
            self.kind = "length"
        self.ch = None
        self.answer = False
        self.fields = None
        self.actual_end_ns = None
        self.actual_start_ns = None
        self.lost_to_reset = False

    @property
    def end_ns(self):
        if self.actual_end_ns is not None:
            return self.actual_end_ns
        return self.time_ns + (PREAMBLE + len(self.data)) * 8

    def classify(self, registers):
        """Channel or answer key match and the extracted fields."""
        self.ch, self.answer, self.fields = None, False, None
        if self.kind != "udp":
            return
        local_ip = registers.get(LOCAL_IP)
        for ch in range(NCH):
            cfg = registers.channel(ch)
            if not cfg.enable:
                continue
            if self.parsed.dst_ip == cfg.dst_ip and self.parsed.dst_port == cfg.udp_port:
                self.ch = ch
                break
            if self.parsed.dst_ip == local_ip and self.parsed.dst_port == cfg.answer_port:
                self.ch, self.answer = ch, True
                break
        if self.ch is not None:
            self.fields = extract(self.parsed.payload, registers, self.ch)


def extract(payload, registers, ch):
    """Session, sequence number and count at the channel's offsets."""
    fields = registers.ch(ch, CH_FIELDS)
    session_field = registers.ch(ch, CH_SESSION_FIELD)
    window = payload[:32].ljust(32, b"\x00")
    seq_off, seq_width = fields & 0x1F, (fields >> 8) & 0xF
    cnt_off, cnt_width = (fields >> 16) & 0x1F, (fields >> 24) & 0x3
    sess_off, sess_width = session_field & 0x1F, (session_field >> 8) & 0xF
    seq = int.from_bytes(window[seq_off:seq_off + seq_width], "big")
    cnt = int.from_bytes(window[cnt_off:cnt_off + cnt_width], "big")
    session = bytes(window[sess_off:sess_off + sess_width])
    end_value = session_field >> 16
    return {"seq": seq, "cnt": cnt, "session": session, "eos": cnt == end_value}


class Action:
    def __init__(self, time_ns, name, args, where):
        self.time_ns = time_ns
        self.name = name
        self.args = args
        self.where = where


class Answer:
    def __init__(self, ch, seq, cnt, data):
        self.ch = ch
        self.seq = seq
        self.cnt = cnt
        self.data = data


class Case:
    def __init__(self, directory):
        self.directory = directory
        self.setup = []
        for where, fields in read_lines(os.path.join(directory, "setup.txt")):
            if len(fields) != 3 or fields[0] != "W":
                raise CaseError(f"{where}: expected 'W reg value'")
            self.setup.append((parse_number(fields[1], where), parse_number(fields[2], where)))

        self.feeds = []
        for feed, name in enumerate(FEED_FILES):
            items = []
            for where, fields in read_lines(os.path.join(directory, name)):
                if len(fields) not in (2, 4) or (len(fields) == 4 and fields[2] != "ERR"):
                    raise CaseError(f"{where}: expected 'time_ns bytes [ERR k]'")
                err = parse_number(fields[3], where) if len(fields) == 4 else None
                items.append(FeedFrame(feed, len(items), parse_number(fields[0], where),
                                       parse_bytes(fields[1], where), err))
            self.feeds.append(items)

        self.actions = []
        for where, fields in read_lines(os.path.join(directory, "actions.txt")):
            if len(fields) < 2:
                raise CaseError(f"{where}: expected 'time_ns ACTION args'")
            self.actions.append(self._action(where, fields))

        self.answers = []
        for where, fields in read_lines(os.path.join(directory, "answers.txt")):
            if len(fields) != 4:
                raise CaseError(f"{where}: expected 'ch seq cnt bytes'")
            self.answers.append(Answer(parse_number(fields[0], where), parse_number(fields[1], where),
                                       parse_number(fields[2], where), parse_bytes(fields[3], where)))

        self.ppm = {}
        for where, fields in read_lines(os.path.join(directory, "ppm.txt")):
            if len(fields) != 2:
                raise CaseError(f"{where}: expected 'feed ppm'")
            self.ppm[parse_number(fields[0], where)] = float(fields[1])

        meta_path = os.path.join(directory, "case.json")
        if not os.path.isfile(meta_path):
            raise CaseError(f"{meta_path} is missing")
        with open(meta_path) as handle:
            self.meta = json.load(handle)
        self.server_delay = self.meta.get("server_delay_ns", 2000)
        self.silent = {entry["ch"] for entry in self.meta.get("scenario", {}).get("channels", [])
                       if entry.get("silent")}

        self.registers = Registers()
        for reg, value in self.setup:
            self.registers.write(reg, value)
        for items in self.feeds:
            for item in items:
                item.classify(self.registers)

    def _action(self, where, fields):
        time_ns = parse_number(fields[0], where)
        name = fields[1]
        args = fields[2:]
        shapes = {"W": 2, "R": 1, "RESET": 1, "LINK": 2, "CLOCK": 3, "SEND": 2, "STALL": 1}
        if name not in shapes or len(args) != shapes[name]:
            raise CaseError(f"{where}: unknown action or wrong arguments: {' '.join(fields[1:])}")
        if name in ("W", "R", "RESET", "STALL"):
            args = [parse_number(a, where) for a in args]
        elif name == "LINK":
            if args[1] not in ("up", "down"):
                raise CaseError(f"{where}: LINK state must be up or down")
            args = [parse_number(args[0], where), args[1]]
        elif name == "CLOCK":
            if args[1] != "stop":
                raise CaseError(f"{where}: CLOCK takes 'feed stop ns'")
            args = [parse_number(args[0], where), parse_number(args[2], where)]
        elif name == "SEND":
            args = [parse_number(args[0], where), parse_bytes(args[1], where)]
        return Action(time_ns, name, args, where)

    def answer_frame(self, ch, seq, cnt):
        for answer in self.answers:
            if answer.ch == ch and answer.seq == seq and answer.cnt == cnt:
                return answer
        return None


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")

