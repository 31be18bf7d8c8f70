#!/usr/bin/env python3
"""Planted bugs for tb_host"""
import os
import shutil
import subprocess
import sys

OUT = os.environ.get("OUT", "build/host") + "/mutants"
SOURCES = ["host_bridge.v", "host_fifo.v", "global_regs.v", "mdio_master.v", "stats.v"]

MUTANTS = [
    ("stats update without forwarding", "stats.v",
     "s2_near  <= s1_valid && s2_valid && s2_write && (s1_id == s2_id);",
     "s2_near  <= 1'b0;"),
    ("RD# together with OE#", "host_bridge.v",
     "n_state = IO_OE;",
     "n_state = IO_READ; n_rd_n = 1'b0;"),
    ("send bytes in the wrong lane", "host_bridge.v",
     "({24'd0, rx_byte} << {p_pos, 3'b000})",
     "({24'd0, rx_byte} << {~p_pos, 3'b000})"),
    ("reader ignores its hold", "host_fifo.v",
     "wire       w_req_seen = w_req_s && !r_hold;",
     "wire       w_req_seen = w_req_s;"),
    ("session flag clear wins over set", "global_regs.v",
     "session_flags <= (session_flags & ~((write && number == R_SESSION) ? rb_wdata : 32'd0)) | sess_flag;",
     "session_flags <= (session_flags | sess_flag) & ~((write && number == R_SESSION) ? rb_wdata : 32'd0);"),
    ("full queue drops without counting", "stats.v",
     "assign drop[k]     = st_valid[k] && full[k];",
     "assign drop[k]     = 1'b0;"),
    ("RD# left without a reset value", "host_bridge.v",
     "                n_rd_n       = 1'b1;\n                n_wr_n       = 1'b1;",
     "                n_wr_n       = 1'b1;"),
    ("core reset swallows a request", "host_bridge.v",
     "if (m_busy || (bridge_up_s && rq_s != rq_seen)) begin",
     "if (1'b0) begin"),
    ("RECEIVE feed from the wrong meta bit", "host_bridge.v",
     "localparam FEED_BIT = 134 + 7;",
     "localparam FEED_BIT = 134 + 6;"),
    ("MDIO stops sampling one slot early", "mdio_master.v",
     "slot >= 7'd49",
     "slot >= 7'd50"),
]

# list equivalent changes
# The extra sample in slot 47 is shifted out of the 16-bit register.
EQUIVALENT = [
    ("MDIO samples one slot early", "mdio_master.v",
     "slot >= 7'd49",
     "slot >= 7'd48"),
]


def run(name, source, old, new):
    work = os.path.join(OUT, name.replace(" ", "_"))
    os.makedirs(work, exist_ok=True)
    for s in SOURCES:
        shutil.copy(os.path.join("rtl/host", s), work)
    path = os.path.join(work, source)
    text = open(path).read()
    if text.count(old) != 1:
        print(f"mutants: FAIL '{name}': the line to change is not found exactly once")
        return False
    open(path, "w").write(text.replace(old, new))
    vvp = os.path.join(work, "tb.vvp")
    files = ["tb/host/tb_host.v"] + [os.path.join(work, s) for s in SOURCES] + ["rtl/common/sync_bit.v"]
    build = subprocess.run(["iverilog", "-g2005", "-I", "rtl/common", "-o", vvp] + files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(f"mutants: FAIL '{name}': does not compile")
        return False
    sim = subprocess.run(["timeout", "600", "vvp", "-n", vvp], capture_output=True, text=True)
    failures = [l for l in sim.stdout.splitlines() if "FAIL" in l]
    if "tb_host: PASS" in sim.stdout:
        print(f"mutants: MISSED '{name}'")
        return False
    first = failures[0] if failures else "no PASS line"
    print(f"mutants: caught '{name}': {first}")
    return True


def main():
    print(f"mutants: {len(MUTANTS)} planted bugs")
    caught = sum(run(*m) for m in MUTANTS)
    print(f"mutants: {caught} of {len(MUTANTS)} caught")
    for m in EQUIVALENT:
        print(f"mutants: listed as equivalent, not counted: '{m[0]}'")
    sys.exit(0 if caught == len(MUTANTS) else 1)


if __name__ == "__main__":
    main()
