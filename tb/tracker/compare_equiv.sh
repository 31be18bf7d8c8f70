#!/bin/sh
# Equivalence of the tracker's value compare with plain compares
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl/tracker/tracker.v}
SIM=${SIM:-build/tracker/sim}
mkdir -p "$SIM"
OUT="$SIM/compare_equiv.v"

echo "compare_equiv: taking compare_value from $RTL"
body=$(sed -n '/^ *function \[4:0\] compare_value;/,/^ *endfunction/p' "$RTL")
if [ -z "$body" ]; then
    echo "compare_equiv: FAIL, no function compare_value in $RTL"
    exit 1
fi

# reference: S and the end against V as K compared them before
cat > "$OUT" <<'EOF'
module reference_compare (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
    wire [63:0] last = seq + {48'd0, cnt};
    wire [64:0] seq_diff = {1'b0, seq} - {1'b0, value};
    wire [64:0] end_diff = {1'b0, last} - {1'b0, value};
    assign result = {seq_diff[64], seq == value, seq_diff[63:32] == 32'd0, end_diff[64], last == value};
endmodule

module tracker_compare (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
    wire [64:0] sum = {1'b0, seq} + {49'd0, cnt};
EOF
printf '%s\n' "$body" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = compare_value(seq, cnt, sum[64], value);
endmodule
EOF

# prove the two equal for every input
echo "compare_equiv: proving with yosys sat"
if yosys -q -l "$SIM/compare_equiv.log" -p "read_verilog $OUT; prep; \
        miter -equiv -flatten -make_assert reference_compare tracker_compare miter; \
        hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > /dev/null 2>&1 \
   && grep -q "SUCCESS" "$SIM/compare_equiv.log"; then
    echo "compare_equiv: PASS, equal for all 144 input bits"
else
    grep -E "FAIL|ERROR|\\\\in_" "$SIM/compare_equiv.log" || true
    echo "compare_equiv: FAIL"
    exit 1
fi
