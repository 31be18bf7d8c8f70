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
    text=$(sed -n "/^ *function \(\[[0-9]*:0\] \)\{0,1\}$1;/,/^ *endfunction/p" "$RTL")
    if [ -z "$text" ]; then
        echo "compare_equiv: FAIL, no function $1 in $RTL" >&2
        return 1
    fi
    printf '%s\n' "$text"
}

echo "compare_equiv: taking the compare functions from $RTL"
below64_text=$(function_text below) || exit 1
parts_text=$(function_text value_parts) || exit 1
value_text=$(function_text value_compare) || exit 1
order_text=$(function_text rank_order) || exit 1
step_text=$(function_text rank_step) || exit 1
below_text=$(function_text limit_below) || exit 1
signed_text=$(function_text signed_below) || exit 1
room_text=$(function_text count_room) || exit 1
count_text=$(function_text count_over) || exit 1

# references: the expressions that each function replaced
cat > "$OUT" <<'EOF'
module reference_value (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
    wire [63:0] last = seq + {48'd0, cnt};
    wire [64:0] seq_diff = {1'b0, seq} - {1'b0, value};
    wire [64:0] end_diff = {1'b0, last} - {1'b0, value};
    assign result = {seq_diff[64], seq == value, seq_diff[63:32] == 32'd0, end_diff[64],
                     end_diff[64] || last == value};
endmodule

module reference_rank (input [5:0] rank, input [5:0] new_rank, input down, output [7:0] result);
    assign result = {rank >= new_rank, new_rank != 6'd0 && rank == new_rank - 6'd1,
                     down ? rank - 6'd1 : rank + 6'd1};
endmodule

module reference_count (input [31:0] limit, input [21:0] held, input [15:0] cnt, input [15:0] next_cnt,
                        input [15:0] head_cnt, output [3:0] result);
    wire [63:0] limit_wide = {32'd0, limit};
    wire [63:0] keep  = {42'd0, held} + {48'd0, cnt};
    wire [63:0] added = keep + {48'd0, next_cnt};
    wire [63:0] taken = keep - {48'd0, head_cnt};
    wire [64:0] keep_diff  = {1'b0, limit_wide} - {1'b0, keep};
    wire [64:0] added_diff = {1'b0, limit_wide} - {1'b0, added};
    wire [64:0] taken_diff = {1'b0, limit_wide} - {1'b0, taken};
    wire [64:0] held_diff  = {1'b0, limit_wide} - {1'b0, 42'd0, held};
    assign result = {keep_diff[64], added_diff[64], taken_diff[64], held_diff[64]};
endmodule

module tracker_value (input [63:0] seq, input [15:0] cnt, input [63:0] value, output [4:0] result);
EOF
printf '%s\n%s\n%s\n' "$below64_text" "$parts_text" "$value_text" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = value_compare(value_parts(seq, seq + {48'd0, cnt}, value));
endmodule

module tracker_rank (input [5:0] rank, input [5:0] new_rank, input down, output [7:0] result);
EOF
printf '%s\n%s\n' "$order_text" "$step_text" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = {rank_order(rank, new_rank), rank_step(rank, down)};
endmodule

module tracker_count (input [31:0] limit, input [21:0] held, input [15:0] cnt, input [15:0] next_cnt,
                      input [15:0] head_cnt, output [3:0] result);
EOF
printf '%s\n%s\n%s\n%s\n' "$below_text" "$signed_text" "$room_text" "$count_text" >> "$OUT"
cat >> "$OUT" <<'EOF'
    assign result = {count_over(count_room(limit, cnt, next_cnt), held, cnt, head_cnt), limit_below(limit, {3'd0, held})};
endmodule
EOF

# prove each pair equal for every input
for pair in value rank count; do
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
