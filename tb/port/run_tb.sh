#!/bin/sh
# Subscriber port testbench under Icarus
# Usage: tb/port/run_tb.sh [rtl-dir [plusargs]]  (default rtl/port)
# OUT selects the build folder (default build/port/sim).
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl/port}
[ $# -gt 0 ] && shift
out=${OUT:-build/port/sim}
mkdir -p "$out"

echo "compiling testbench against $rtl"
iverilog -g2012 -Irtl/common -o "$out/tb.vvp" \
    tb/port/sub_port_tb.v tb/port/rgmii_monitor.v \
    "$rtl/sub_port.v" "$rtl/egress_fifo.v" "$rtl/tx_mac.v" "$rtl/port_latency.v" \
    rtl/common/sync_bit.v rtl/common/pipe_reg.v rtl/top/rgmii_tx_phy.v sim/ecp5_prims.v
iverilog -g2012 -Irtl/common -o "$out/merge.vvp" tb/port/stat_merge_tb.v "$rtl/stat_merge.v"

echo "running the port testbench $*"
# the pipe hides the exit code of vvp, so the verdict is the PASS line
vvp -n "$out/tb.vvp" "$@" | tee "$out/tb.log"
grep -q '^PASS' "$out/tb.log"

echo "running the merge testbench"
vvp -n "$out/merge.vvp" | tee "$out/merge.log"
grep -q '^PASS' "$out/merge.log"
