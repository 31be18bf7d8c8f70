# Fanout engine flow

BUILD    ?= build
RTL      := $(sort $(wildcard rtl/*/*.v))
HEADERS  := $(wildcard rtl/common/*.vh)
SIM_PRIMS := sim/ecp5_prims.v sim/ecp5_io.v
STAGE    := python3 flow/stage.py
YOSYS    ?= yosys
NEXTPNR  ?= nextpnr-ecp5
DEVICE   := --85k --package CABGA554
SPEED    ?= 8
SEED     ?= 1

export TMPDIR := /tmp

.PHONY: all ci docs constraints hold-selftest io-selftest mutants lint test model-test synth pack pnr bit release release-seeds seeds ooc model clean

all: lint test synth pack

# what continuous integration runs
ci: lint docs constraints hold-selftest io-selftest model-test test-units test-tracker test-top synth pack mutants

# documents parse without a warning
docs:
	python3 flow/check_docs.py

# constraints match the pin plan and the top level
constraints:
	python3 flow/check_constraints.py

# hold check on small netlists and on a routed test design at both grades
HOLD_TEST := $(BUILD)/hold-test

hold-selftest:
	mkdir -p $(HOLD_TEST)
	$(YOSYS) -q -l $(HOLD_TEST)/yosys.log -p "read_verilog tests/cases/hold_pair.v; \
		synth_ecp5 -nowidelut -top hold_pair; write_json $(HOLD_TEST)/hold_pair.json"
	for grade in 8 7; do \
		echo "hold-selftest: routing the test design on grade $$grade"; \
		DELAYS_OUT=$(HOLD_TEST)/delays-s$$grade.json $(NEXTPNR) $(DEVICE) --speed $$grade --seed 1 \
			--json $(HOLD_TEST)/hold_pair.json --lpf tests/cases/hold_pair.lpf \
			--write $(HOLD_TEST)/routed-s$$grade.json --post-route flow/dump_delays.py \
			--log $(HOLD_TEST)/nextpnr-s$$grade.log > /dev/null 2>&1 || { echo "hold-selftest: nextpnr failed"; exit 1; }; \
		python3 flow/check_hold.py --self-test $(HOLD_TEST)/routed-s$$grade.json $(HOLD_TEST)/delays-s$$grade.json \
			--grade $$grade || exit 1; \
	done

# I/O budget and start skew checks on small netlists at both grades
io-selftest:
	python3 flow/check_io.py --self-test
	python3 flow/check_skew.py --self-test

# planted faults must be caught
mutants:
	python3 flow/mutate.py run

# lint with every warning on; any warning that flow/lint_waivers.vlt does not
# waive fails, and so does a lint run that cannot start or a waiver whose
# signal is gone
lint:
	mkdir -p $(BUILD)
	python3 flow/check_waivers.py --self-test
	python3 flow/check_waivers.py
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/common --top-module mdf_top \
		flow/lint_waivers.vlt $(RTL) $(SIM_PRIMS) > $(BUILD)/lint.log 2>&1; status=$$?; \
	cat $(BUILD)/lint.log; \
	if [ $$status -ne 0 ] || grep -q '^%' $(BUILD)/lint.log; then \
		echo "lint: FAIL, $$(grep -c '^%Warning' $(BUILD)/lint.log) warnings, verilator exit $$status"; exit 1; \
	fi; \
	echo "lint: PASS, no warning"

# reference model tests
model-test:
	python3 -m pytest -q model/tests

test: model-test

# unit testbenches
.PHONY: test-units
test-units:
	python3 tb/unit/run.py -j 4

# tracker testbench
.PHONY: test-tracker
test-tracker:
	SIM=$(BUILD)/tracker/sim sh tb/tracker/run.sh

# synthesis of the whole design; the stamp, not the file dates, decides
$(BUILD)/synth/mdf_top.json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/stamp $(RTL) $(HEADERS) -- \
		$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_verilog -DSYNTHESIS -Irtl/common $(RTL); \
		synth_ecp5 -nowidelut -top mdf_top; \
		setattr -mod -unset keep_hierarchy; flatten; opt_clean; \
		write_json $(BUILD)/synth/mdf_top.json; \
		tee -o $(BUILD)/synth/utilisation.txt stat"

synth: $(BUILD)/synth/mdf_top.json

# packing for the device
pack: $(BUILD)/synth/mdf_top.json constraints/mdf_top.lpf
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) $(DEVICE) --speed $(SPEED) --json $< --lpf constraints/mdf_top.lpf \
		--pack-only --log $(BUILD)/pack/nextpnr.log

# place and route of the whole design; SEED and SPEED select the run
PLACER   ?= static
RUN      ?= s$(SPEED)-seed$(SEED)
PNR_DIR  := $(BUILD)/pnr/$(RUN)

pnr: $(BUILD)/synth/mdf_top.json constraints/mdf_top.lpf
	mkdir -p $(PNR_DIR)
	DELAYS_OUT=$(PNR_DIR)/delays.json PLACEMENT_OUT=$(PNR_DIR)/placement.json $(NEXTPNR) $(DEVICE) --speed $(SPEED) --seed $(SEED) --placer $(PLACER) \
		--json $(BUILD)/synth/mdf_top.json --lpf constraints/mdf_top.lpf \
		--textcfg $(PNR_DIR)/mdf_top.config --write $(PNR_DIR)/routed.json \
		--report $(PNR_DIR)/report.json --detailed-timing-report --pre-route flow/dump_placement.py --post-route flow/dump_delays.py \
		--log $(PNR_DIR)/nextpnr.log $(PNR_FLAGS); route=$$?; \
	test -s $(PNR_DIR)/routed.json || exit 1; \
	python3 flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png; png=$$?; \
	python3 flow/check_crossings.py $(PNR_DIR)/routed.json $(PNR_DIR)/delays.json --table $(PNR_DIR)/crossings.md; crossings=$$?; \
	python3 flow/check_hold.py $(PNR_DIR)/routed.json $(PNR_DIR)/delays.json --grade $(SPEED) --table $(PNR_DIR)/hold.md; hold=$$?; \
	python3 flow/check_skew.py $(PNR_DIR) --grade $(SPEED) --table $(PNR_DIR)/skew.md; skew=$$?; \
	python3 flow/check_io.py $(PNR_DIR) --grade $(SPEED) --table $(PNR_DIR)/io.md; io=$$?; \
	echo "pnr $(RUN): nextpnr $$route, picture $$png, crossings $$crossings, hold $$hold, skew $$skew, io $$io (exit codes)" \
		| tee $(PNR_DIR)/status.txt; \
	test $$route -eq 0 -a $$png -eq 0 -a $$crossings -eq 0 -a $$hold -eq 0 -a $$skew -eq 0 -a $$io -eq 0

# checks of a routed run from its saved outputs, without routing again;
# ROUTED_DIR can name a run folder outside this tree, and SPEED must be its grade
ROUTED_DIR ?= $(PNR_DIR)

.PHONY: routed-checks
routed-checks:
	mkdir -p $(BUILD)/routed-checks
	python3 flow/check_crossings.py $(ROUTED_DIR)/routed.json $(ROUTED_DIR)/delays.json \
		--table $(BUILD)/routed-checks/crossings.md; crossings=$$?; \
	python3 flow/check_hold.py $(ROUTED_DIR)/routed.json $(ROUTED_DIR)/delays.json --grade $(SPEED) \
		--table $(BUILD)/routed-checks/hold.md; hold=$$?; \
	python3 flow/check_skew.py $(ROUTED_DIR) --grade $(SPEED) --table $(BUILD)/routed-checks/skew.md; skew=$$?; \
	python3 flow/check_io.py $(ROUTED_DIR) --grade $(SPEED) --table $(BUILD)/routed-checks/io.md; io=$$?; \
	echo "routed-checks: crossings $$crossings, hold $$hold, skew $$skew, io $$io (exit codes)"; \
	test $$crossings -eq 0 -a $$hold -eq 0 -a $$skew -eq 0 -a $$io -eq 0

# bitstream of a routed run
bit:
	ecppack --compress $(PNR_DIR)/mdf_top.config $(PNR_DIR)/mdf_top.bit

# every full-size result, from committed files; outside CI
release:
	mkdir -p $(BUILD)/release
	rm -f $(BUILD)/release/summary.txt
	status=0; \
	for step in ci seeds release-seeds bit "pnr SEED=1 SPEED=7" ooc model rates xcheck coverage gatesim; do \
		echo "release: make $$step"; \
		$(MAKE) $$step > $(BUILD)/release/$$(echo $$step | tr ' =' '__').log 2>&1; code=$$?; \
		echo "release: make $$step exit $$code" | tee -a $(BUILD)/release/summary.txt; \
		test $$code -eq 0 || status=1; \
	done; \
	exit $$status

# the committed seed and one other of three must pass every check
release-seeds:
	python3 flow/release_summary.py $(BUILD)/pnr/s8-seed1 $(BUILD)/pnr/s8-seed2 $(BUILD)/pnr/s8-seed3 $(BUILD)/pnr/s8-seed4

# the committed seed and three others, side by side
seeds:
	$(MAKE) -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# out-of-context timing of every unit at 167 MHz on grades 8 and 7
OOC_UNITS := feed_port classifier tracker gap_unit replicator sub_port host_bridge global_regs stats
OOC_FREQ  := 167

ooc: $(foreach u,$(OOC_UNITS),$(BUILD)/ooc/$(u)-s8.log $(BUILD)/ooc/$(u)-s7.log)
	python3 flow/ooc_summary.py $(BUILD)/ooc $(OOC_UNITS) | tee $(BUILD)/ooc/summary.md

# each unit's netlist is redone when the sources' content changes, as for
# the whole design, and kept so that the place-and-route logs follow it
.PRECIOUS: $(BUILD)/ooc/%.json

$(BUILD)/ooc/%.json: FORCE
	mkdir -p $(BUILD)/ooc
	[ -f $@ ] || rm -f $(BUILD)/ooc/$*.stamp
	$(STAGE) $(BUILD)/ooc/$*.stamp $(RTL) $(HEADERS) -- \
		$(YOSYS) -q -l $(BUILD)/ooc/$*-synth.log -p "read_verilog -DSYNTHESIS -Irtl/common $(RTL); \
		synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(BUILD)/ooc/$*-stat.txt stat"

$(BUILD)/ooc/%-s8.log: $(BUILD)/ooc/%.json
	-$(NEXTPNR) $(DEVICE) --speed 8 --json $< --out-of-context --freq $(OOC_FREQ) --placer static --log $@ > /dev/null 2>&1

$(BUILD)/ooc/%-s7.log: $(BUILD)/ooc/%.json
	-$(NEXTPNR) $(DEVICE) --speed 7 --json $< --out-of-context --freq $(OOC_FREQ) --placer static --log $@ > /dev/null 2>&1

clean:
	rm -rf $(BUILD)/*

FORCE:

# top-level testbench
TOP_CASES ?= $(filter-out rate_%,$(sort $(basename $(notdir $(wildcard tests/cases/*.json)))))
TB_JOBS   ?= 4

.PHONY: tb sim test-top tb-selftest xcheck coverage

tb:
	python3 tb/run_case.py --build-only --jobs $(TB_JOBS)

sim:
	$(if $(CASE),,$(error sim needs CASE=name))
	python3 tb/run_case.py --jobs $(TB_JOBS) $(CASE)

tb-selftest:
	python3 tb/top/selftest.py

# run the self-test and the cases, failing if either fails
test-top:
	python3 tb/top/selftest.py; selftest=$$?; \
	python3 tb/run_case.py --jobs $(TB_JOBS) --known-misses tests/known_misses.txt $(TOP_CASES); cases=$$?; \
	test $$selftest -eq 0 -a $$cases -eq 0

xcheck:
	mkdir -p $(BUILD)/tb/xcheck
	iverilog -g2012 -Irtl/common -s xcheck -o $(BUILD)/tb/xcheck/xcheck.vvp $(RTL) $(SIM_PRIMS) tb/top/xcheck.v
	vvp -n $(BUILD)/tb/xcheck/xcheck.vvp $(XCHECK_ARGS) | tee $(BUILD)/tb/xcheck/xcheck.log
	@grep -q '^xcheck: PASS' $(BUILD)/tb/xcheck/xcheck.log

coverage:
	-python3 tb/run_case.py --jobs $(TB_JOBS) --known-misses tests/known_misses.txt $(TOP_CASES)
	python3 tb/run_case.py --coverage

# Murphi models of the tracker rules, run outside CI
MURPHI_MODELS := messages pipeline

model:
	mkdir -p $(BUILD)/tracker/model
	@for m in $(MURPHI_MODELS); do \
		echo "model $$m: generating the checker"; \
		rumur --threads 2 --deadlock-detection off --pack-state off murphi/$$m.m \
			-o $(BUILD)/tracker/model/$$m.c || exit 1; \
		cc -O2 -mcx16 -o $(BUILD)/tracker/model/$$m $(BUILD)/tracker/model/$$m.c -lpthread || exit 1; \
		echo "model $$m: checking, at most 300 s"; \
		timeout 300 $(BUILD)/tracker/model/$$m > $(BUILD)/tracker/model/$$m.log 2>&1; status=$$?; \
		grep -E 'error|states, ' $(BUILD)/tracker/model/$$m.log | tail -3; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/tracker/model/$$m.log; then \
			echo "model $$m: FAIL (exit $$status)"; exit 1; \
		fi; \
		echo "model $$m: PASS"; \
	done

# smoke test of the synthesized netlist, run outside CI
GATE_CASE ?= basic_ab

.PHONY: gatesim
gatesim:
	flow/gatesim.sh $(GATE_CASE)

# full-length runs at line rate against the model, outside CI
RATE_CASES := rate_min rate_itch

.PHONY: rates
rates:
	mkdir -p $(BUILD)/rates
	python3 tb/run_case.py --jobs $(TB_JOBS) --wall-timeout 5400 $(RATE_CASES); cases=$$?; \
	python3 flow/rates.py $(RATE_CASES) --table $(BUILD)/rates/rates.md --packets $(BUILD)/rates; report=$$?; \
	test $$cases -eq 0 -a $$report -eq 0
