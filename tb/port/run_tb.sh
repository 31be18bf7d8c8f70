#!/bin/sh
# Subscriber port testbench under Icarus
# Usage: tb/port/run_tb.sh [rtl-dir]  (default rtl/port)
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl/port}
out=build/port/sim
mkdir -p "$out"

echo "compiling testbench against $rtl"
iverilog -g2012 -Irtl/common -o "$out/tb.vvp" \
    tb/port/sub_port_tb.v tb/port/rgmii_monitor.v \
    "$rtl/sub_port.v" "$rtl/egress_fifo.v" "$rtl/tx_mac.v" \
    rtl/common/sync_bit.v rtl/top/rgmii_tx_phy.v sim/ecp5_prims.v

echo "running"
# the pipe hides the exit code of vvp, so the verdict is the PASS line
vvp -n "$out/tb.vvp" | tee "$out/tb.log"
grep -q '^PASS' "$out/tb.log"
