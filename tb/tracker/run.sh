#!/bin/sh
# Tracker development testbench
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl/tracker/tracker.v}
SIM=${SIM:-build/tracker/sim}
mkdir -p "$SIM"

echo "building testbench with $RTL"
iverilog -g2012 -Irtl/common -Itb/unit/lib -s tb_tracker -o "$SIM/tb.vvp" tb/tracker/tb_tracker.sv "$RTL"

echo "running testbench"
timeout 600 vvp -n "$SIM/tb.vvp" "$@" | tee "$SIM/run.log" | grep -v '^INFO'
grep -q '^DONE [0-9]* cases, 0 failed$' "$SIM/run.log"
