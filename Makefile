# Capture and trace image build

BUILD      ?= build
TOP        ?= analyzer_top
SEED       ?= $(shell cat constraints/seed)
PACKAGE    := CABGA554
DEVICE     := --85k
SPEED      := 7
LPF        := constraints/analyzer_top.lpf

RTL_PKG    := rtl/common/analyzer_pkg.sv $(filter-out rtl/common/analyzer_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES  := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv rtl/rx/*.sv rtl/core/*.sv rtl/mem/*.sv rtl/host/*.sv rtl/top/*.sv)))
SIM_PRIMS  := $(sort $(wildcard sim/primitives/*.sv))

.PHONY: all ci lint model model-test unit sim synth reset-paths pack pnr pnr-seeds bitstream crossings stats coverage netlist fourstate unit-table compressor-random rates clean

all: ci

# Steps run by continuous integration
ci:
	python3 scripts/run_tests.py lint model-test unit sim coverage fourstate synth reset-paths pack mutation

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timescale 1ns/1ps --top-module $(TOP) $(RTL_FILES) $(SIM_PRIMS)
	iverilog -g2012 -o $(BUILD)/lint/$(TOP).vvp -s $(TOP) $(RTL_FILES) $(SIM_PRIMS)

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

stats: model
	bash model/run_stats.sh

synth: $(BUILD)/synth/$(TOP).json

# Synthesis reruns when the content of its inputs changes, whatever their dates
SYNTH_HASH := $(shell cat $(RTL_FILES) scripts/synth.tcl 2>/dev/null | sha256sum | cut -c1-16)
$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs-$(SYNTH_HASH)
$(BUILD)/synth/inputs-$(SYNTH_HASH):
	@mkdir -p $(BUILD)/synth
	rm -f $(BUILD)/synth/inputs-*
	BUILD=$(BUILD) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" yosys -c scripts/synth.tcl -l $(BUILD)/synth/yosys.log
	touch $@

# Reset assertion paths of the synthesized netlist against the clock and reset plan
reset-paths: $(BUILD)/synth/$(TOP).json
	python3 scripts/check_reset_paths.py $< --top $(TOP) --list doc/clocks_resets.rst \
	  --paths $(BUILD)/synth/reset_paths.txt $(if $(RESET_KNOWN_MISSES),--known-misses $(RESET_KNOWN_MISSES))

pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log
	python3 scripts/check_pack.py $(BUILD)/pack/nextpnr.log $(if $(PACK_KNOWN_MISSES),--known-misses $(PACK_KNOWN_MISSES))

# Per-unit synthesis table, run outside continuous integration
unit-table:
	BUILD=$(BUILD) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" python3 scripts/unit_table.py

pnr: $(BUILD)/synth/$(TOP).json
	bash scripts/pnr.sh $(SEED)

# Committed seed and three others side by side, run outside continuous integration
pnr-seeds: $(BUILD)/synth/$(TOP).json
	BUILD=$(BUILD) bash scripts/pnr_seeds.sh

# Clock crossings of a routed design against the clock and reset plan, run outside continuous integration
ROUTED         ?= $(BUILD)/pnr/seed$(SEED)/placed.json
CROSSINGS_RUN  ?= seed $(SEED)
CROSSINGS_LIST ?= doc/clocks_resets.rst
CROSSINGS_OUT  ?= $(BUILD)/crossings

crossings:
	@test -f "$(ROUTED)" || { echo "crossings: routed design $(ROUTED) not found"; exit 1; }
	@mkdir -p $(CROSSINGS_OUT)
	rm -f $(CROSSINGS_OUT)/extract.json $(CROSSINGS_OUT)/routed.sdf $(CROSSINGS_OUT)/report.json
	CROSSINGS_EXTRACT=$(CROSSINGS_OUT)/extract.json nextpnr-ecp5 $(DEVICE) --package $(PACKAGE) --speed $(SPEED) \
	  --json "$(ROUTED)" --run scripts/crossings_extract.py --sdf $(CROSSINGS_OUT)/routed.sdf --log $(CROSSINGS_OUT)/nextpnr.log -q
	python3 scripts/check_crossings.py --extract $(CROSSINGS_OUT)/extract.json --sdf $(CROSSINGS_OUT)/routed.sdf \
	  --list $(CROSSINGS_LIST) --run "$(CROSSINGS_RUN)" --report $(CROSSINGS_OUT)/report.json

bitstream:
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

coverage:
	bash tests/coverage/run.sh

fourstate:
	bash tests/fourstate/run.sh

# Smoke test of the synthesized netlist, run outside continuous integration
netlist: $(BUILD)/synth/$(TOP).json
	bash tests/netlist/run.sh

# Random comparison of the parser and compressor against the model, run outside continuous integration
compressor-random:
	bash tests/compressor/run.sh --random-only --cycles 2000000

# Full-length rate runs, outside continuous integration
rates:
	bash tests/rates/run.sh

clean:
	rm -rf $(BUILD)/*
