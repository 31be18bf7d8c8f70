#!/bin/sh
# Out-of-context timing of the host units
set -u

OUT=${OUT:-build/host}
FREQ=167
mkdir -p "$OUT"
status=0
rm -f "$OUT/ooc-failures.txt"

synth() {
    unit=$1; shift
    echo "ooc: synthesizing $unit"
    if ! yosys -q -l "$OUT/$unit-yosys.log" -p "read_verilog -Irtl/common $*; synth_ecp5 -nowidelut -top $unit -json $OUT/$unit.json; tee -o $OUT/$unit-stat.txt stat" >/dev/null; then
        echo "ooc: FAIL $unit synthesis"
        status=1
    fi
}

place() {
    unit=$1; speed=$2
    echo "ooc: placing and routing $unit at grade $speed"
    # Ignore the exit code, which is also an error on a missed clock. The log is checked below.
    nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$OUT/$unit.json" --out-of-context \
        --freq $FREQ --placer static --log "$OUT/$unit-s$speed.log" >/dev/null 2>&1
    grep -q "Program finished normally" "$OUT/$unit-s$speed.log" 2>/dev/null ||
        echo "ooc: FAIL $unit grade $speed, nextpnr did not finish" >> "$OUT/ooc-failures.txt"
}

# report every clock, failing on a missing figure
check() {
    unit=$1; speed=$2; clocks=$3
    log="$OUT/$unit-s$speed.log"
    grep "Max frequency for clock" "$log" 2>/dev/null | tail -n "$clocks" > "$OUT/lines.txt"
    if [ "$(wc -l < "$OUT/lines.txt")" -ne "$clocks" ]; then
        echo "ooc: FAIL $unit grade $speed, expected $clocks clock figures in $log"
        status=1
        return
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
}

synth host_bridge rtl/host/host_bridge.v rtl/host/host_fifo.v rtl/common/sync_bit.v
synth global_regs rtl/host/global_regs.v rtl/host/mdio_master.v rtl/common/sync_bit.v
synth stats rtl/host/stats.v

# run two place-and-route jobs at a time
for unit in ${UNITS:-host_bridge global_regs stats}; do
    place $unit 8 &
    place $unit 7 &
    wait
done

if [ -s "$OUT/ooc-failures.txt" ]; then
    cat "$OUT/ooc-failures.txt"
    status=1
fi

for unit in ${UNITS:-host_bridge global_regs stats}; do
    clocks=1
    [ "$unit" = host_bridge ] && clocks=2
    check $unit 8 $clocks
    check $unit 7 $clocks
done

# report resources at grade 8
for unit in ${UNITS:-host_bridge global_regs stats}; do
    for cell in TRELLIS_COMB TRELLIS_FF TRELLIS_RAMW DP16KD; do
        used=$(sed -n "s/.* $cell: *\([0-9]*\)\/.*/\1/p" "$OUT/$unit-s8.log" | head -n 1)
        if [ -z "$used" ]; then
            echo "ooc: FAIL $unit, no $cell figure"
            status=1
        else
            echo "ooc: $unit $cell $used"
        fi
    done
done

[ $status = 0 ] && echo "ooc: all units pass" || echo "ooc: FAILED"
exit $status
