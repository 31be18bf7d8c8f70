#!/usr/bin/env bash
# Netlist smoke test
set -u -o pipefail
cd "$(dirname "$0")/.."

CASE=${1:-basic_ab}
OUT=build/gate
JOBS=${GATE_JOBS:-2}
started=$SECONDS
problems=()

fail() {
    echo "gatesim: FAIL $*"
    exit 1
}

step() {
    echo "gatesim: $* ($((SECONDS - started)) s)"
}

# check the tools
for tool in yosys verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
CELLS=$(yosys-config --datdir)/ecp5
SIMCELLS=$(yosys-config --datdir)/simcells.v
for model in $CELLS/cells_sim.v $CELLS/cells_bb.v $SIMCELLS; do
    [ -f $model ] || fail "yosys model $model is missing"
done
[ -f tests/cases/$CASE.json ] || fail "no case tests/cases/$CASE.json"
mkdir -p $OUT

NETLIST=$OUT/mdf_top_netlist.v
HEADERS=rtl/common
TRACE_DEFINE=""

# reuse the netlist of an earlier run when asked
if [ -n "${GATE_NETLIST:-}" ]; then
    NETLIST=$GATE_NETLIST
    [ -s $NETLIST ] || fail "no netlist $NETLIST"
    step "using $NETLIST without synthesis"
    if ! grep -q 'track.trace_valid' $NETLIST; then
        TRACE_DEFINE="+define+GATE_NO_TRACE"
        problems+=("the netlist has no tracker trace ports")
    fi
else
    # Copy the RTL first, so that the netlist belongs to one known snapshot
    # of a tree that other work keeps changing.
    rm -rf $OUT/rtl
    cp -r rtl $OUT/rtl
    RTL=$(ls $OUT/rtl/*/*.v | sort | tr '\n' ' ')
    HEADERS=$OUT/rtl/common
    step "RTL copied to $OUT/rtl"

    # look for the tracker trace wires
    step "elaborating to look for the tracker trace wires"
    TRACE_WIRES="tracker/w:trace_valid tracker/w:trace_ev tracker/w:trace_tick"
    yosys -q -l $OUT/probe.log -p "read_verilog -DSYNTHESIS -I$HEADERS $RTL; hierarchy -top mdf_top; \
        select -assert-count 3 $TRACE_WIRES" > /dev/null 2>&1
    probe=$?
    grep -q "End of script" $OUT/probe.log 2> /dev/null || grep -q "Assertion failed" $OUT/probe.log 2> /dev/null \
        || fail "yosys could not elaborate the design, see $OUT/probe.log"
    if [ $probe -eq 0 ]; then
        # Make the trace ports of the top level before synthesis, because the
        # share pass of synth_ecp5 took a wire that was only kept as unobserved
        # and left the frame handle bits of the trace undefined.
        TRACE_PORTS="mdf_top/w:track.trace_valid mdf_top/w:track.trace_ev mdf_top/w:track.trace_tick"
        TRACE_KEEP="setattr -set keep 1 $TRACE_WIRES; proc; flatten; expose $TRACE_PORTS;"
        step "trace wires found"
    else
        TRACE_KEEP=""
        TRACE_PORTS=""
        TRACE_DEFINE="+define+GATE_NO_TRACE"
        problems+=("the tracker instance track has no trace_valid, trace_ev and trace_tick wires")
        step "the tracker has no trace wires, so the netlist runs with the trace tied off and the test will FAIL"
    fi

    # Keep every net that the testbench reaches by name, because synthesis
    # flattens the design and drops nets that only the testbench reads.
    PROBES="mdf_top/w:rst_async mdf_top/w:rst_core mdf_top/w:rst_rx_a mdf_top/w:rst_rx_b mdf_top/w:rst_bridge"
    PROBES="$PROBES mdf_top/w:rx_dv_a mdf_top/w:rx_dv_b mdf_top/w:ft_data_oe mdf_top/w:clk_core"

    # Allow only cell types that have a simulation model below. The $_TBUF_
    # model is in the yosys simcells.v. The $scopeinfo cells hold hierarchy
    # names only, and write_verilog leaves them out.
    MODELLED="t:LUT4 %d t:TRELLIS_FF %d t:CCU2C %d t:PFUMX %d t:L6MUX21 %d t:TRELLIS_DPR16X4 %d"
    MODELLED="$MODELLED t:DCCA %d t:DP16KD %d t:EHXPLLL %d t:IDDRX1F %d t:ODDRX1F %d t:DELAYG %d t:TRELLIS_IO %d"
    MODELLED="$MODELLED t:\$_TBUF_ %d t:\$scopeinfo %d"

    # synthesize and write the netlist
    step "synthesizing mdf_top with synth_ecp5, about 6 minutes"
    rm -f $NETLIST
    yosys -q -l $OUT/yosys.log -p "read_verilog -DSYNTHESIS -I$HEADERS $RTL; hierarchy -top mdf_top; \
        select -assert-count 9 $PROBES; setattr -set keep 1 $PROBES; $TRACE_KEEP \
        synth_ecp5 -nowidelut -top mdf_top; \
        setattr -mod -unset keep_hierarchy; flatten; opt_clean; \
        select -assert-none mdf_top/t:* $MODELLED; \
        tee -q -o $OUT/utilisation.txt stat; \
        expose $PROBES; \
        rename mdf_top mdf_top_netlist; \
        write_verilog -noattr $NETLIST" > /dev/null 2>&1 \
        || fail "synthesis stopped, see the end of $OUT/yosys.log"
    [ -s $NETLIST ] || fail "yosys wrote no netlist"
    grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" $OUT/utilisation.txt | sed 's/^ */gatesim:   /'
fi

# Build the testbench around the netlist. Verilator needs about 6 minutes
# for the netlist, and the C++ compiler about 18 more at -Os, 12 at -O1 and
# 5 at -O0. The simulation runs about 2.5 times faster at -O1 than at -O0.
OPT=${GATE_OPT:--O1}
step "verilating tb_top with the netlist, $JOBS jobs, $OPT"
rm -rf $OUT/obj
verilator --cc --exe --build --timing --no-sched-zero-delay --prefix Vtop -o Vtb_top -j $JOBS -MAKEFLAGS OPT_FAST=$OPT \
    --top-module tb_top -I$HEADERS -I$CELLS --timescale 1ns/1ps +1800-2017ext+v +1800-2017ext+sv \
    -Wno-fatal -Wno-lint -Wno-style -Wwarn-MODDUP -CFLAGS -DVL_USER_FINISH --Mdir $OUT/obj $TRACE_DEFINE \
    +define+NO_INCLUDES tb/gate/dp16kd.v sim/ecp5_prims.v sim/ecp5_io.v $CELLS/cells_sim.v $CELLS/cells_bb.v $SIMCELLS \
    $NETLIST tb/gate/mdf_top_gate.v \
    tb/top/tb_pkg.sv tb/top/rgmii_source.sv tb/top/rgmii_sink.sv tb/top/ft_host.sv tb/top/retrans_server.sv \
    tb/top/tb_top.sv tb/top/sim_main.cpp > $OUT/build.log 2>&1
built=$?
grep "^%Error" $OUT/build.log | head -10 | sed 's/^/gatesim: /'
[ $built -eq 0 ] && [ -x $OUT/obj/Vtb_top ] || fail "the testbench did not build, see $OUT/build.log"

# The project models must replace the yosys black boxes and the pad model of
# exactly these seven cells, and Verilator keeps the first definition that it
# reads.
# NO_INCLUDES keeps cells_sim.v from reading its flip-flop and I/O wrappers
# twice.
duplicates=$(grep -o "Duplicate declaration of module: '[A-Za-z0-9_]*'" $OUT/build.log | sed "s/.*: //; s/'//g" \
    | sort -u | tr '\n' ' ')
[ "$duplicates" = "DCCA DELAYG DP16KD EHXPLLL IDDRX1F ODDRX1F TRELLIS_IO " ] \
    || fail "cell models replaced '$duplicates', expected DCCA DELAYG DP16KD EHXPLLL IDDRX1F ODDRX1F TRELLIS_IO"
step "built, the models of DCCA, DELAYG, DP16KD, EHXPLLL, IDDRX1F, ODDRX1F and TRELLIS_IO replace the yosys ones"

# generate the case
CASE_DIR=$OUT/cases/$CASE
step "generating case $CASE"
python3 -m model.gen $CASE --out $OUT/cases > $OUT/gen.log 2>&1 || fail "model.gen failed, see $OUT/gen.log"
for file in setup.txt feed_a.txt feed_b.txt actions.txt answers.txt ppm.txt; do
    [ -f $CASE_DIR/$file ] || fail "model.gen wrote no $file"
done

# simulate
OPTIONS=$(python3 -c '
import json, sys
meta = json.load(open(sys.argv[1]))
options = dict(meta.get("scenario", {}).get("testbench", {}))
if "server_delay_ns" in meta:
    options["server_delay_ns"] = meta["server_delay_ns"]
for key in ("timeout_us", "server_delay_ns", "pps_us", "seed", "ft_window"):
    if key in options:
        print("+%s=%d" % (key, int(options[key])))
' $CASE_DIR/case.json) || fail "cannot read $CASE_DIR/case.json"
SIM_LIMIT=${GATE_SIM_LIMIT:-5400}
step "simulating $CASE on the netlist, at most $SIM_LIMIT s"
rm -rf $CASE_DIR/out
mkdir -p $CASE_DIR/out
sim_started=$SECONDS
timeout $SIM_LIMIT $OUT/obj/Vtb_top +case_dir=$CASE_DIR +case=$CASE $OPTIONS 2>&1 \
    | tee $OUT/sim.log | sed -u 's/^/gatesim: sim: /'
simulated=$?
step "simulation took $((SECONDS - sim_started)) s"
[ $simulated -ne 124 ] || fail "simulation wall-clock time-out after $SIM_LIMIT s"
grep -q "DP16KD: ERROR" $OUT/sim.log && problems+=("the DP16KD model met a case it does not model")
if [ $simulated -ne 0 ] || ! grep -q "^tb_top: PASS" $OUT/sim.log; then
    problems+=("the testbench failed (exit $simulated)")
fi

# check against the model
step "checking $CASE against the model"
python3 -m model.check $CASE_DIR 2>&1 | tee $OUT/check.log | sed -u 's/^/gatesim: check: /'
[ $? -eq 0 ] || problems+=("model.check failed")

# verdict
if [ ${#problems[@]} -ne 0 ]; then
    for problem in "${problems[@]}"; do
        echo "gatesim: $problem"
    done
    fail "$CASE on the netlist after $((SECONDS - started)) s"
fi
echo "gatesim: PASS $CASE on the netlist after $((SECONDS - started)) s"
