#!/bin/sh
# Feed port and classifier development testbench
set -u
OUT=${OUT:-build/feed}
mkdir -p "$OUT"
status=0

# Byte mode drives the feed port after the DDR cells, pin mode drives RGMII at the pins.
for mode in bytes pins; do
    define=""
    [ "$mode" = pins ] && define="-DPINS"
    echo "run: compiling tb_feed ($mode) with iverilog"
    if ! iverilog -g2005 $define -I rtl/common -o "$OUT/tb_feed_$mode.vvp" tb/feed/tb_feed.v \
            rtl/common/async_fifo.v rtl/feed/feed_port.v rtl/feed/rgmii_rx_mac.v rtl/feed/crc32.v \
            rtl/feed/feed_buffer.v rtl/feed/classifier.v rtl/common/sync_bit.v rtl/common/reset_sync.v \
            rtl/top/rgmii_rx_phy.v sim/ecp5_prims.v sim/ecp5_io.v; then
        echo "run: FAIL $mode, compile"
        status=1
        continue
    fi
    echo "run: simulating ($mode)"
    timeout 900 vvp -n "$OUT/tb_feed_$mode.vvp" | tee "$OUT/tb_feed_$mode.log"
    if grep -q "^tb_feed: PASS" "$OUT/tb_feed_$mode.log"; then
        echo "run: pass $mode"
    else
        echo "run: FAIL $mode"
        status=1
    fi
done

echo "run: compiling tb_classifier_rate with iverilog"
if iverilog -g2005 -I rtl/common -o "$OUT/tb_classifier_rate.vvp" tb/feed/tb_classifier_rate.v rtl/feed/classifier.v; then
    echo "run: simulating the classifier rate"
    timeout 300 vvp -n "$OUT/tb_classifier_rate.vvp" | tee "$OUT/tb_classifier_rate.log"
    if grep -q "^tb_classifier_rate: PASS" "$OUT/tb_classifier_rate.log"; then
        echo "run: pass rate"
    else
        echo "run: FAIL rate"
        status=1
    fi
else
    echo "run: FAIL rate, compile"
    status=1
fi

[ $status = 0 ] && echo "run: all pass" || echo "run: FAILED"
exit $status
