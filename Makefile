PYTHON   ?= /usr/bin/python3
BUILD    ?= build
SEED     ?= 2
ROUTER   ?= router1
export TMPDIR ?= /tmp

RTL_DIRS   := rtl/common rtl/timing rtl/link rtl/fit rtl/cluster rtl/sorter rtl/eth rtl/regs rtl/top
RTL        := $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*.v)))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
TOP        := calo_top
LINT_FLAGS := -Wall -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD --timescale 1ps/1ps --timing

NEXTPNR_DEVICE := --85k --package CABGA381 --speed 8

.PHONY: test lint model-test flow-test unit spectra-equiv tb tb-long synth pack mutation pnr area bitstream model study clean

# CI
test: lint model-test flow-test unit spectra-equiv tb synth pack mutation

# LINT
lint: $(BUILD)/lint.ok
$(BUILD)/lint.ok: $(RTL) $(SIM_MODELS)
	@mkdir -p $(BUILD)
	verilator --lint-only $(LINT_FLAGS) --top-module $(TOP) $(addprefix -I,$(RTL_DIRS)) -Isim/ecp5 $(RTL) $(SIM_MODELS)
	@touch $@

# MODEL
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# FLOW SELF-TEST
flow-test:
	$(PYTHON) -m pytest -q tests/flow

# UNIT TESTS
unit:
	$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit PYTHON=$(PYTHON)

# SPECTRA BLOCK RAM FORM
# The testbenches simulate the spectra memory as an array; this runs the
# DP16KD form of synthesis on the same random traffic and compares the answers.
spectra-equiv:
	$(MAKE) -C syn/cluster spectra-equiv BUILD=$(abspath $(BUILD))/spectra_equiv

# TOP-LEVEL TESTBENCH
tb:
	$(MAKE) -C tests/tb BUILD=$(abspath $(BUILD))/tb PYTHON=$(PYTHON)

# LONG TOP-LEVEL SCENARIOS (outside CI)
tb-long:
	$(MAKE) -C tests/tb long BUILD=$(abspath $(BUILD))/tb PYTHON=$(PYTHON)

# PLANTED FAULTS
# Each row of tests/mutation/table.csv is applied to a copy of the tree and
# the check named in the row must fail on it.
mutation:
	$(PYTHON) tools/mutate.py run --build $(abspath $(BUILD))/mutation --python $(PYTHON)

# SYNTHESIS AND PACKING
synth: $(BUILD)/synth/$(TOP).json
$(BUILD)/synth/$(TOP).json: $(RTL)
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); synth_ecp5 -nowidelut -top $(TOP) -json $@.tmp; tee -o $(BUILD)/synth/stat.txt stat"
	$(PYTHON) tools/check_synth.py $(BUILD)/synth/yosys.log
	mv $@.tmp $@

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf constraints/board.lpf --lpf constraints/clocks.lpf --pack-only \
		--log $(BUILD)/synth/pack.log
	$(PYTHON) tools/check_pack.py $(BUILD)/synth/pack.log

# FULL PLACE AND ROUTE (outside CI)
# The sample aligner is held in the middle of the device, between the link
# buffers at both edges; without it the placer pulls the aligner towards the
# fit engines (runs/pnr.md). FLOORPLAN= places without regions, and
# FLOORPLAN_PLAN=full gives every unit a region, which does not legalise.
FLOORPLAN ?= constraints/floorplan.py
FLOORPLAN_PLAN ?= aligner
export FLOORPLAN_PLAN

# The heap legaliser gives up on a cell after 10,000 attempts by default, which
# failed most placements at 79 % of the logic cells; 0 lifts the limit.
HEAP_TIMEOUT ?= 0

pnr: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tools/run_pnr.py --json $< --build $(BUILD)/pnr --seed $(SEED) --router $(ROUTER) --parallel-refine \
		--heap-timeout $(HEAP_TIMEOUT) $(if $(FLOORPLAN),--floorplan $(FLOORPLAN))

# BITSTREAM (outside CI)
# The fit engines use three MULT18X18D each, all registered as fit_multiply
# instantiates them. The bitstream stays in the build folder.
FIT_MULTIPLIERS := 24
SEED_DIR        := $(BUILD)/pnr/seed$(SEED)

bitstream:
	$(PYTHON) tools/check_bitstream.py $(SEED_DIR)/calo_top.config --expect $(FIT_MULTIPLIERS) \
		--routed $(SEED_DIR)/routed.json
	ecppack --compress $(SEED_DIR)/calo_top.config $(SEED_DIR)/calo_top.bit

# AREA BY UNIT (outside CI)
area:
	$(PYTHON) tools/area_table.py --build $(BUILD)/area --out $(BUILD)/area/area.md $(RTL)

# MODEL CHECKING (outside CI)
model:
	$(MAKE) -C murphi model BUILD=$(abspath $(BUILD))/murphi

# RESOLUTION STUDY (outside CI)
study:
	$(PYTHON) model/study_resolution.py --out runs/resolution

clean:
	rm -rf $(BUILD)/*
