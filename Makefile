# Pukeko-AGG build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/pukeko_agg.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_R.sv
BENCH := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all test test-model test-bench sim cases early check-floorplan signoff xcheck clean

all: test

# CI entry point
# The model tests and then the function checks run beside synthesis, which
# takes one core, so the mutant prover keeps the other cores to itself.
# Floorplan and placement start when both are done, and the two checks of
# the placed database run side by side. ORFS's metrics reports are skipped,
# because CI reads none of them and they take minutes at each step.
CI_FLOW := SKIP_REPORT_METRICS=1

test:
	$(MAKE) --no-print-directory -j2 -Otarget synth test-model test-bench $(CI_FLOW) NUM_CORES=1 THREADS=$$(($(THREADS) - 1))
	$(MAKE) --no-print-directory place $(CI_FLOW)
	$(MAKE) --no-print-directory -j2 -Otarget early check-floorplan $(CI_FLOW) NUM_CORES=$$(($(NUM_CORES) - 1))

test-model:
	python3 -m pytest -q tests/test_model.py

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS)

# local bench build without signoff, for quick runs
sim: $(BUILD)/sim/Vpukeko_agg_tb
	cd . && $(BUILD)/sim/Vpukeko_agg_tb +test=$(or $(TEST),workload)

$(BUILD)/sim/Vpukeko_agg_tb: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module pukeko_agg_tb \
	  --Mdir $(BUILD)/sim -o Vpukeko_agg_tb $(RTL) $(MODELS) $(BENCH)

cases:
	python3 tests/gen_cases.py

# four-state reset simulation in Icarus, on the RTL and on a generic-gate netlist
# XCHECK_ARGS may swap design files for a revision's copies (--replace)
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_ARGS ?=
xcheck:
	scripts/reset_xcheck.sh --build $(XCHECK_BUILD) $(XCHECK_ARGS)
	scripts/reset_xcheck.sh --build $(XCHECK_BUILD)-netlist --netlist $(XCHECK_ARGS)

-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
