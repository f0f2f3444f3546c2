# Pukeko-AGG build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/pukeko_agg.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_R.sv
BENCH := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all test test-model test-bench test-directed test-directed-netlist check-goal-base sim cases early check-floorplan signoff xcheck clean

all: test

# CI entry point
# The model tests and then the function checks run beside synthesis, which
# takes one core, so the mutant prover keeps the other cores to itself.
# Floorplan and placement start when both are done, and the two checks of
# the placed database run side by side. ORFS's metrics reports are skipped,
# because CI reads none of them and they take minutes at each step.
CI_FLOW := SKIP_REPORT_METRICS=1

test: check-goal-base
	$(MAKE) --no-print-directory -j2 -Otarget synth test-model test-bench test-directed $(CI_FLOW) NUM_CORES=1 THREADS=$$(($(THREADS) - 1))
	$(MAKE) --no-print-directory place $(CI_FLOW)
	$(MAKE) --no-print-directory -j2 -Otarget early check-floorplan $(CI_FLOW) NUM_CORES=$$(($(NUM_CORES) - 1))

test-model:
	python3 -m pytest -q tests/test_model.py

# the drop's size goal divides by the base's recorded synthesized cells
check-goal-base:
	python3 scripts/check_goal_base.py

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
	python3 tests/directed/write_through_cases.py

# Directed test of the write-through register in Icarus, on the RTL and on the
# synthesized netlist. The kit has cell models for RVT only, so the netlist
# takes them renamed for each threshold voltage, with the clock gate's model
# from the kit and the macro's from rtl/models.
DIRECTED_BUILD := $(BUILD)/directed
DIRECTED_BENCH := tests/directed/write_through_tb.sv
DIRECTED_NETLIST = $(FLOW_RUN)/results/1_2_yosys.v
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call directed_run,NAME,SOURCES,OPTIONS)
define directed_run
	@mkdir -p $(DIRECTED_BUILD)
	iverilog -g2012 $(3) -s write_through_tb -o $(DIRECTED_BUILD)/$(1).vvp $(DIRECTED_BENCH) $(2) \
	  > $(DIRECTED_BUILD)/$(1)_compile.log 2>&1 || { cat $(DIRECTED_BUILD)/$(1)_compile.log; exit 1; }
	timeout 600 vvp -n $(DIRECTED_BUILD)/$(1).vvp > $(DIRECTED_BUILD)/$(1).log 2>&1; status=$$?; \
	  cat $(DIRECTED_BUILD)/$(1).log; [ $$status -eq 0 ] && grep -qx 'DIRECTED PASS' $(DIRECTED_BUILD)/$(1).log
endef

test-directed:
	$(call directed_run,rtl,$(RTL) $(MODELS))

test-directed-netlist: synth
	@mkdir -p $(DIRECTED_BUILD)
	for threshold in R L SL; do \
	  for file in $(CELL_MODEL_FILES); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CELL_MODEL_DIR)/$$file || exit 1; \
	  done; \
	done > $(DIRECTED_BUILD)/asap7_cells.v
	$(call directed_run,netlist,$(DIRECTED_NETLIST) $(DIRECTED_BUILD)/asap7_cells.v rtl/models/fakeregfile_128x64.sv,-DGATE_LEVEL)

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
