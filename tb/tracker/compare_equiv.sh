#!/bin/sh
# Equivalence of the tracker's compare functions with plain compares
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl/tracker/tracker.v}
SIM=${SIM:-build/tracker/sim}
mkdir -p "$SIM"
OUT="$SIM/compare_equiv.v"
status=0

# copy one function out of the tracker, or fail
function_text() {
    text=$(sed -n "/^ *function \[[0-9]*:0\] $1;/,/^ *endfunction/p" "$RTL")
    if [ -z "$text" ]; then
        echo "compare_equiv: FAIL, no function $1 in $RTL" >&2
        return 1
    fi
    printf '%s\n' "$text"
}

echo "compare_equiv: taking compare_value, rank_order and rank_step from $RTL"
value_text=$(function_text compare_value) || exit 1
order_text=$(function_text rank_order) || exit 1
step_text=$(function_text rank_step) || exit 1

# references: the compares that each function replaced
cat > "$OUT" <<'EOF'
module reference_value (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
    wire [63:0] last = seq + {48'd0, cnt};
    wire [64:0] seq_diff = {1'b0, seq} - {1'b0, value};
    wire [64:0] end_diff = {1'b0, last} - {1'b0, value};
    assign result = {seq_diff[64], seq == value, seq_diff[63:32] == 32'd0, end_diff[64], last == value};
endmodule

module reference_rank (input [5:0] rank, input [5:0] new_rank, input down, output [7:0] result);
    assign result = {rank >= new_rank, new_rank != 6'd0 && rank == new_rank - 6'd1,
                     down ? rank - 6'd1 : rank + 6'd1};
endmodule

module tracker_value (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
    wire [64:0] sum = {1'b0, seq} + {49'd0, cnt};
EOF
printf '%s\n' "$value_text" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = compare_value(seq, cnt, sum[64], value);
endmodule

module tracker_rank (input [5:0] rank, input [5:0] new_rank, input down, output [7:0] result);
EOF
printf '%s\n%s\n' "$order_text" "$step_text" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = {rank_order(rank, new_rank), rank_step(rank, down)};
endmodule
EOF

# prove each pair equal for every input
for pair in value rank; do
    echo "compare_equiv: proving tracker_$pair equal to reference_$pair with yosys sat"
    log="$SIM/compare_equiv_$pair.log"
    if yosys -q -l "$log" -p "read_verilog $OUT; prep; \
            miter -equiv -flatten -make_assert reference_$pair tracker_$pair miter; \
            hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > /dev/null 2>&1 \
       && grep -q "SUCCESS" "$log"; then
        echo "compare_equiv: $pair PASS"
    else
        grep -E "FAIL|ERROR|\\\\in_" "$log" || true
        echo "compare_equiv: $pair FAIL"
        status=1
    fi
done
exit $status
