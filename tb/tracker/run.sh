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

equiv=0
RTL="$RTL" SIM="$SIM" sh tb/tracker/compare_equiv.sh || equiv=1

grep -q '^DONE [0-9]* cases, 0 failed$' "$SIM/run.log"
test $review -eq 0 -a $equiv -eq 0
