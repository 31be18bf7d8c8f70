#!/bin/sh
# Host path development testbench
set -u
OUT=${OUT:-build/host}
SOURCES="rtl/host/host_bridge.v rtl/host/host_fifo.v rtl/host/global_regs.v rtl/host/mdio_master.v rtl/host/stats.v rtl/common/sync_bit.v"
mkdir -p "$OUT"
status=0

echo "run: compiling tb_host with iverilog"
if iverilog -g2005 -I rtl/common -o "$OUT/tb_host.vvp" tb/host/tb_host.v $SOURCES; then
    echo "run: simulating with iverilog"
    timeout 600 vvp -n "$OUT/tb_host.vvp" | tee "$OUT/tb_host.log"
    grep -q "^tb_host: PASS" "$OUT/tb_host.log" || { echo "run: FAIL iverilog"; status=1; }
else
    echo "run: FAIL iverilog compile"
    status=1
fi

echo "run: building tb_host with verilator"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/common --top-module tb_host \
        -Mdir "$OUT/vl" -o tb_host_vl -j 2 tb/host/tb_host.v $SOURCES > "$OUT/vl-build.log" 2>&1; then
    echo "run: simulating with verilator"
    timeout 600 "$OUT/vl/tb_host_vl" > "$OUT/tb_host_vl.log"
    grep -E "^tb_host: (PASS|FAIL|[0-9]+ checks)" "$OUT/tb_host_vl.log"
    grep -q "^tb_host: PASS" "$OUT/tb_host_vl.log" || { echo "run: FAIL verilator"; status=1; }
else
    echo "run: FAIL verilator build, see $OUT/vl-build.log"
    status=1
fi

[ $status = 0 ] && echo "run: pass" || echo "run: FAIL"
exit $status
