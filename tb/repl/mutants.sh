#!/bin/sh
# Plant known bugs in copies of the replicator and expect the testbench to fail on each.
cd "$(dirname "$0")/../.."
OUT=build/repl/mutants
missed=0

plant() {
    name=$1
    pattern=$2
    replacement=$3
    dir=$OUT/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/repl/*.v "$dir/"

    # apply the mutation and make sure it changed the source
    sed -i "s/$pattern/$replacement/" "$dir/replicator.v"
    if cmp -s "$dir/replicator.v" rtl/repl/replicator.v; then
        echo "mutant $name: pattern not found, counted as a miss"
        missed=$((missed + 1))
        return
    fi

    echo "mutant $name: running testbench"
    if RTL=$dir SIM=$dir/sim sh tb/repl/run.sh > "$dir/result.log" 2>&1; then
        echo "mutant $name: testbench passed, the bug was missed"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught ($(grep -c '^ERROR' "$dir/sim/run.log") errors, first: $(grep -m1 '^ERROR' "$dir/sim/run.log"))"
    fi
}

plant early_slot_read '!(s0_src_slot \&\& s0_filling)' '1'"'"'b1'
plant no_reserve "RESERVE = 8'd96" "RESERVE = 8'd0"
plant checksum_sign 'oc_add(~old_dst, w_port_sum)' 'oc_add(old_dst, w_port_sum)'
plant early_feed_free 'free_y_push   = w_valid \&\& w_eop' 'free_y_push   = w_valid \&\& w_sop'
plant release_lag_drop 'd_over       = s1_rel ?' 'd_over       = 1'"'"'b0 ?'
plant host_out_of_rounds 'round_req  = active \& ~b1_last' 'round_req  = active \& 15'"'"'h3fff \& ~b1_last'
plant host_no_limit 'host_full  = hb_valid \&\&' 'host_full  = 1'"'"'b0 \&\&'

if [ $missed -ne 0 ]; then
    echo "FAIL: $missed mutants missed"
    exit 1
fi
echo "PASS: every mutant caught"
