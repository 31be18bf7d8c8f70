#!/bin/sh
# Build and run the replicator development testbench with Verilator.
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl/repl}
SIM=${SIM:-build/repl/sim}
mkdir -p "$SIM"

echo "building testbench from $RTL in $SIM"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME -Wno-INITIALDLY \
    -Wno-BLKSEQ -Wno-MULTIDRIVEN -Irtl/common --top-module tb_replicator -Mdir "$SIM" -o tb_replicator \
    -j ${JOBS:-1} tb/repl/tb_replicator.v "$RTL/replicator.v" "$RTL/hold_buffer.v" "$RTL/repl_fifo.v" \
    "$RTL/slot_pool.v" rtl/common/pipe_reg.v > "$SIM/verilator.log" 2>&1 || { tail -20 "$SIM/verilator.log"; exit 1; }

echo "running testbench"
"$SIM/tb_replicator" > "$SIM/run.log" 2>&1 || true
grep -v '^- ' "$SIM/run.log"
grep -q '^PASS' "$SIM/run.log"
