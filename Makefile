# Fanout engine flow

BUILD    ?= build
RTL      := $(sort $(wildcard rtl/*/*.v))
HEADERS  := $(wildcard rtl/common/*.vh)
SIM_PRIMS := sim/ecp5_prims.v
STAGE    := python3 flow/stage.py
YOSYS    ?= yosys
NEXTPNR  ?= nextpnr-ecp5
DEVICE   := --85k --package CABGA554
SPEED    ?= 8
SEED     ?= 1

export TMPDIR := /tmp

.PHONY: all ci lint test model-test synth pack pnr seeds ooc model clean

all: lint test synth pack

# lint
lint:
	verilator --lint-only -Wall -Wno-fatal --timing -Irtl/common -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
		--top-module mdf_top $(RTL) $(SIM_PRIMS) 2>&1 | tee $(BUILD)/lint.log
	@! grep -q '^%Error' $(BUILD)/lint.log

# reference model tests
model-test:
	python3 -m pytest -q model/tests

test: model-test

# synthesis of the whole design
$(BUILD)/synth/mdf_top.json: $(RTL) $(HEADERS)
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/stamp $(RTL) $(HEADERS) -- \
		$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_verilog -DSYNTHESIS -Irtl/common $(RTL); \
		synth_ecp5 -nowidelut -top mdf_top -json $(BUILD)/synth/mdf_top.json; \
		tee -o $(BUILD)/synth/utilisation.txt stat"

synth: $(BUILD)/synth/mdf_top.json

# packing for the device
pack: $(BUILD)/synth/mdf_top.json constraints/mdf_top.lpf
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) $(DEVICE) --speed $(SPEED) --json $< --lpf constraints/mdf_top.lpf \
		--pack-only --log $(BUILD)/pack/nextpnr.log

# place and route of the whole design; SEED and SPEED select the run
PNR_DIR := $(BUILD)/pnr/s$(SPEED)-seed$(SEED)

pnr: $(BUILD)/synth/mdf_top.json constraints/mdf_top.lpf
	mkdir -p $(PNR_DIR)
	$(NEXTPNR) $(DEVICE) --speed $(SPEED) --seed $(SEED) --placer static \
		--json $(BUILD)/synth/mdf_top.json --lpf constraints/mdf_top.lpf \
		--textcfg $(PNR_DIR)/mdf_top.config --write $(PNR_DIR)/routed.json \
		--report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log $(PNR_FLAGS)
	python3 flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

# the committed seed and three others, side by side
seeds:
	$(MAKE) -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

clean:
	rm -rf $(BUILD)/*
