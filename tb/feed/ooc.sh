#!/bin/sh
# Out-of-context timing of the feed units
set -u

OUT=${OUT:-build/feed}
FREQ=167
UNITS=${UNITS:-feed_port classifier}
mkdir -p "$OUT"
status=0

FEED_FILES="rtl/feed/feed_port.v rtl/feed/rgmii_rx_mac.v rtl/feed/crc32.v rtl/feed/feed_buffer.v
            rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v"

for unit in $UNITS; do
    files=rtl/feed/classifier.v
    [ "$unit" = feed_port ] && files=$FEED_FILES
    echo "ooc: synthesizing $unit"
    rm -f "$OUT/$unit.json" "$OUT/$unit-s8.log" "$OUT/$unit-s7.log"
    if ! yosys -q -l "$OUT/$unit-yosys.log" \
            -p "read_verilog -Irtl/common $(echo $files); synth_ecp5 -nowidelut -top $unit -json $OUT/$unit.json; tee -o $OUT/$unit-stat.txt stat" \
            >/dev/null; then
        echo "ooc: FAIL $unit synthesis"
        status=1
    fi
done

# two place-and-route jobs at a time, one core each
for unit in $UNITS; do
    for speed in 8 7; do
        echo "ooc: placing and routing $unit at grade $speed"
        nextpnr-ecp5 --85k --package CABGA554 --speed $speed --json "$OUT/$unit.json" --out-of-context \
            --freq $FREQ --placer static --log "$OUT/$unit-s$speed.log" >/dev/null 2>&1 &
    done
    wait
done

# The last report of each clock in a log is the routed one. A missing or unparsed
# line fails, and grade 7 is reported without a verdict.
for unit in $UNITS; do
    clocks=1
    [ "$unit" = feed_port ] && clocks=2
    for speed in 8 7; do
        log="$OUT/$unit-s$speed.log"
        if ! grep -q "Program finished normally" "$log" 2>/dev/null; then
            echo "ooc: FAIL $unit grade $speed, nextpnr did not finish"
            status=1
            continue
        fi
        grep "Max frequency for clock" "$log" | tail -n $clocks > "$OUT/lines.txt"
        if [ "$(wc -l < "$OUT/lines.txt")" -ne $clocks ]; then
            echo "ooc: FAIL $unit grade $speed, expected $clocks clock reports"
            status=1
            continue
        fi
        while read -r line; do
            mhz=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
            clock=$(echo "$line" | sed -n "s/.*clock *'\([^']*\)'.*/\1/p")
            if [ -z "$mhz" ] || [ -z "$clock" ]; then
                echo "ooc: FAIL $unit grade $speed, unparsed line: $line"
                status=1
                continue
            fi
            verdict=PASS
            if [ "$speed" = 8 ] && [ "$(echo "$mhz < $FREQ" | bc)" = 1 ]; then
                verdict=FAIL
                status=1
            fi
            [ "$speed" = 7 ] && verdict=REPORT
            echo "ooc: $verdict $unit grade $speed $clock $mhz MHz"
        done < "$OUT/lines.txt"
    done

    # resources as placed at grade 8, against the unit budget
    lut_budget=1500
    ram_budget=2
    [ "$unit" = feed_port ] && lut_budget=3000 && ram_budget=4
    for cell in TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD; do
        used=$(sed -n "s/.* $cell: *\([0-9]*\)\/.*/\1/p" "$OUT/$unit-s8.log" 2>/dev/null | head -n 1)
        if [ -z "$used" ]; then
            echo "ooc: FAIL $unit, no $cell figure"
            status=1
            continue
        fi
        verdict=""
        [ "$cell" = TRELLIS_COMB ] && [ "$used" -gt $lut_budget ] && verdict=" (FAIL, budget $lut_budget)" && status=1
        [ "$cell" = DP16KD ] && [ "$used" -gt $ram_budget ] && verdict=" (FAIL, budget $ram_budget)" && status=1
        echo "ooc: $unit $cell $used$verdict"
    done
    lut4=$(sed -n 's/^ *\([0-9]*\) *LUT4$/\1/p' "$OUT/$unit-stat.txt" 2>/dev/null | head -n 1)
    if [ -z "$lut4" ]; then
        echo "ooc: FAIL $unit, no LUT4 count in the synthesis report"
        status=1
    else
        verdict=""
        [ "$lut4" -gt $lut_budget ] && verdict=" (FAIL, budget $lut_budget)" && status=1
        echo "ooc: $unit LUT4 after synthesis $lut4$verdict"
    fi
done

[ $status = 0 ] && echo "ooc: all units pass" || echo "ooc: FAILED"
exit $status
