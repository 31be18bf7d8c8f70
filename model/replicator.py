# Replicator and subscriber port rewrite
from . import frames
from .regs import NPORT
from .stats import GROUP_PORT


class PortFrame:
    def __init__(self, dispatch, data):
        self.dispatch = dispatch
        self.data = data


def port_frames(dispatches, registers_at, counters=None):
    """Frames that every subscriber port sends, in dispatch order."""
    ports = {port: [] for port in range(NPORT)}
    for dispatch in dispatches:
        registers = registers_at(dispatch.tick)
        cfg = registers.channel(dispatch.ch)
        frame = dispatch.event.frame
        if frame is None:
            raise ValueError(f"dispatch of ch {dispatch.ch} seq {dispatch.event.seq} has no frame bytes")
        for port in range(NPORT):
            if not cfg.subscribe >> port & 1:
                continue
            port_cfg = registers.port_config(port)
            if not port_cfg.enable:
                continue
            data = frames.rewrite(frame, cfg.out_src, cfg.out_dst, port_cfg.mac_dst,
                                  port_cfg.mac_src, port_cfg.ip_src, port_cfg.ip_dst)
            ports[port].append(PortFrame(dispatch, data))
            if counters is not None:
                counters.count(GROUP_PORT, port, "frame_copied", len(data))
                if dispatch.released:
                    counters.count(GROUP_PORT, port, "released_copied", len(data))
    return ports
