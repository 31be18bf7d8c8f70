#!/bin/sh
# Plant one fault at a time in a copy of rtl/port and expect the testbench to fail
cd "$(dirname "$0")/../.."
work=${WORK:-build/port/mutants}
missed=0

plant() {
    name=$1; file=$2; from=$3; to=$4
    echo "planting $name"
    rm -rf "$work/$name"; mkdir -p "$work/$name"
    cp rtl/port/*.v "$work/$name/"
    if ! grep -qF "$from" "$work/$name/$file"; then
        echo "fault $name: line not found in $file, counted as missed"
        missed=$((missed + 1)); return
    fi
    python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
        "$work/$name/$file" "$from" "$to"
    # count a fault as caught only on the simulation's own FAIL verdict
    if OUT="$work/$name/sim" tb/port/run_tb.sh "$work/$name" > "$work/$name/tb.log" 2>&1; then
        echo "fault $name: testbench passed, MISSED"
        missed=$((missed + 1))
    elif grep -q '^FAIL' "$work/$name/tb.log"; then
        echo "fault $name: caught, $(grep -c FAIL "$work/$name/tb.log") FAIL lines"
    else
        echo "fault $name: testbench did not run, counted as missed"
        missed=$((missed + 1))
    fi
}

plant gap-11       tx_mac.v     "if (count == 4'd10)"                      "if (count == 4'd9)"
plant udp-zero     tx_mac.v     "else if (udp_folded == 16'hFFFF)"          "else if (1'b0)"
plant mac-order    tx_mac.v     "{dst_mac, src_mac, ip_sum_new"             "{src_mac, dst_mac, ip_sum_new"
plant crc-poly     tx_mac.v     "32'hEDB88320"                              "32'hEDB88321"
plant no-pad       tx_mac.v     "state <= position_ahead < 6'd60 ? S_PAD : S_FCS;" "state <= S_FCS;"
plant late-sums    tx_mac.v     "peek_first  <= 1'b1;"                      "peek_first  <= 1'b0;"
plant free-reset   egress_fifo.v "wire open_next = !rst_core && " "wire open_next = "
plant no-sop-drop  egress_fifo.v "(write_synced || wr_word[128])"           "1'b1"
plant sop-inside   tx_mac.v     "end else if (next_valid && !next_word[128]) begin" "end else if (next_valid) begin"
plant lag-reset    sub_port.v   "lag_limit  <= 32'd16;"                     "lag_limit  <= 32'd15;"
plant bin-200      port_latency.v "(128'd1 << 25)"                          "(128'd1 << 26)"
plant max-compare  port_latency.v "sample_cycles > max_cycles"              "sample_cycles < max_cycles"
plant start-decode port_latency.v "{start_high, start_low ^ {8{start_high[0]}}}" "{start_high, start_low}"
plant no-busy      port_latency.v "wire       busy = request != answer_seen;" "wire       busy = 1'b0;"
plant lost-count   port_latency.v "else if (sample_ready && busy)"         "else if (1'b0)"
plant no-spacing   port_latency.v "spacing <= SPACING;"                     "spacing <= 4'd1;"
plant merge-free   stat_merge.v  "full    <= (full & ~take) | load;"       "full    <= full | load;"
plant merge-token  stat_merge.v  "token   <= {token[N-2:0], token[N-1]};"  "token   <= {token[N-2:0], 1'b0};"

# a wrong expected latency in the testbench itself
echo "check wrong-latency: expected latency of the first sample 8 ns high"
if OUT="$work/wrong-latency" tb/port/run_tb.sh rtl/port +wrong_latency > "$work/wrong-latency.log" 2>&1; then
    echo "check wrong-latency: testbench passed, MISSED"
    missed=$((missed + 1))
elif grep -q '^FAIL' "$work/wrong-latency.log"; then
    echo "check wrong-latency: caught, $(grep -c FAIL "$work/wrong-latency.log") FAIL lines"
else
    echo "check wrong-latency: testbench did not run, counted as missed"
    missed=$((missed + 1))
fi

echo "faults missed: $missed"
[ "$missed" -eq 0 ]
