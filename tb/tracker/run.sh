#!/bin/sh
# Tracker development testbench
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl/tracker/tracker.v}
SIM=${SIM:-build/tracker/sim}
mkdir -p "$SIM"

echo "building testbench with $RTL"
iverilog -g2012 -Irtl/common -Itb/unit/lib -Itb/tracker -s tb_tracker -o "$SIM/tb.vvp" tb/tracker/tb_tracker.sv "$RTL"

echo "running testbench"
timeout 600 vvp -n "$SIM/tb.vvp" "$@" | tee "$SIM/run.log" | grep -v '^INFO'

echo "building pipeline hazard cases"
iverilog -g2012 -Irtl/common -Itb/unit/lib -Itb/tracker -s tb_tracker_review -o "$SIM/review.vvp" tb/tracker/tb_tracker_review.sv "$RTL"
echo "running pipeline hazard cases"
timeout 600 vvp -n "$SIM/review.vvp" "$@" > "$SIM/review.log" || true
review=0
python3 tb/tracker/check_cases.py tracker "$SIM/review.log" tests/known_misses.txt || review=1

# invert the checks of the expiry storm cases, each of which must change its verdict
for name in release_probes_under_expiry_storm release_probes_under_expiry_storm_count; do
    echo "inverting the checks of $name"
    timeout 600 vvp -n "$SIM/review.vvp" "+skew=$name" "$@" > "$SIM/skew.log" || true
    plain=$(grep "^CASE $name " "$SIM/review.log" || true)
    skewed=$(grep "^CASE $name " "$SIM/skew.log" || true)
    if ! printf '%s\n%s\n' "$plain" "$skewed" | awk '
        { misses[NR] = ($3 == "PASS") ? 0 : $4; checks[NR] = ($3 == "PASS") ? $4 : $6 }
        END { exit !(NR == 2 && checks[1] > 0 && checks[1] == checks[2] && misses[1] + misses[2] == checks[1]) }'; then
        echo "$name: inverted checks did not all change their verdict"
        echo "  plain:  $plain"
        echo "  skewed: $skewed"
        review=1
    fi
done

equiv=0
RTL="$RTL" SIM="$SIM" sh tb/tracker/compare_equiv.sh || equiv=1

grep -q '^DONE [0-9]* cases, 0 failed$' "$SIM/run.log"
test $review -eq 0 -a $equiv -eq 0
