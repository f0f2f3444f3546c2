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
test: test-model test-bench place early check-floorplan

test-model:
	python3 -m pytest -q tests/test_model.py

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# local bench build without signoff, for quick runs
sim: $(BUILD)/sim/Vpukeko_agg_tb
	cd . && $(BUILD)/sim/Vpukeko_agg_tb +test=$(or $(TEST),workload)

$(BUILD)/sim/Vpukeko_agg_tb: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module pukeko_agg_tb \
	  --Mdir $(BUILD)/sim -o Vpukeko_agg_tb $(RTL) $(MODELS) $(BENCH)

cases:
	python3 tests/gen_cases.py

# four-state reset simulation in Icarus, on the RTL and on a generic-gate netlist
xcheck:
	scripts/reset_xcheck.sh --build $(BUILD)/xcheck
	scripts/reset_xcheck.sh --build $(BUILD)/xcheck-netlist --netlist

-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
