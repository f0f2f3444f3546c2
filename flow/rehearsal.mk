# Rehearsal of a metal-only fix (not shipped): the patched copy and its synthesis

# eco/rehearsal/design.json names the copy by this path
REHEARSAL_SRC := build/rehearsal/src
REHEARSAL_PATCHES := $(sort $(wildcard eco/rehearsal/*.patch))
REHEARSAL_INPUTS := $(shell find rtl model tests tb doc -type f -not -path '*/__pycache__/*') design.json \
	$(REHEARSAL_PATCHES)

# A patch must apply exactly (no fuzz) or the copy is left unfinished
$(REHEARSAL_SRC)/.patched: $(REHEARSAL_INPUTS)
	rm -rf $(REHEARSAL_SRC)
	mkdir -p $(REHEARSAL_SRC)
	cp -a rtl model tests tb doc design.json $(REHEARSAL_SRC)/
	set -e; for patch in $(REHEARSAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(REHEARSAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# The base's synthesis, run as variant rehearsal on the patched RTL. Its
# netlist is the one that equivalence compares the metal-only ECO with.
REHEARSAL_VERILOG = $(wildcard $(abspath $(REHEARSAL_SRC))/rtl/*.sv)
REHEARSAL_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=rehearsal VERILOG_FILES='$(REHEARSAL_VERILOG)'

# The synthesis stamp must hash the patched copy too, or a changed patch would
# leave the old netlist in place. This needs the stage lists of flow/flow.mk
# defined before this file is included.
ifeq ($(FLOW_VARIANT),rehearsal)
synth_READS += $(wildcard $(REHEARSAL_SRC)/rtl/*.sv)
endif

.PHONY: rehearsal-src rehearsal-synth

rehearsal-src: $(REHEARSAL_SRC)/.patched

rehearsal-synth: rehearsal-src
	$(REHEARSAL_MAKE) synth

# Metal-only ECO on the base's signed-off database, as a stage of its own:
# the patch on spare cells (eco/rehearsal/metal_patch.tcl), routing of the
# changed nets with every other net held as special wiring
# (flow/metal_route.py), that wiring put into the base's database and
# checked and repaired there by the router with every other wire kept
# (flow/metal_eco.tcl), then ORFS's final report and GDS of variant
# rehearsal-metal
METAL_FROM := $(FLOW_WORK)/base-eco
METAL_RUN := $(FLOW_WORK)/rehearsal-metal
METAL_MAKE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=rehearsal-metal \
	RESULTS_DIR=$(METAL_RUN)/results LOG_DIR=$(METAL_RUN)/logs \
	REPORTS_DIR=$(METAL_RUN)/reports OBJECTS_DIR=$(METAL_RUN)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
METAL_WORK := $(METAL_RUN)/metal
METAL_SCRIPTS := eco/rehearsal/metal_patch.tcl flow/metal_route.py flow/metal_eco.tcl flow/metal_wires.tcl

.PHONY: rehearsal-metal rehearsal-signoff
rehearsal-metal: eco-base $(METAL_RUN)/results/6_final.odb

$(METAL_RUN)/results/6_final.odb: $(METAL_FROM)/results/6_final.odb $(METAL_SCRIPTS)
	rm -rf $(METAL_RUN)
	mkdir -p $(METAL_RUN)/results $(METAL_RUN)/logs $(METAL_RUN)/reports $(METAL_RUN)/objects $(METAL_WORK)
	cp -a $(METAL_FROM)/objects/. $(METAL_RUN)/objects/
	cp -a $(METAL_FROM)/results/. $(METAL_RUN)/results/
	rm -f $(METAL_RUN)/results/6_*
	cp $(METAL_FROM)/results/6_final.odb $(METAL_RUN)/results/metal_in.odb
	cp $(METAL_FROM)/results/6_final.sdc $(METAL_RUN)/results/metal_in.sdc
	$(METAL_MAKE) vars
	set -o pipefail; cd $(FLOW_HOME) && source $(METAL_RUN)/objects/vars.sh && \
	  METAL_ODB=$(METAL_FROM)/results/6_final.odb METAL_DEF=$(METAL_WORK)/patched.def \
	  METAL_NETS=$(METAL_WORK)/nets.txt METAL_LOG=$(METAL_WORK)/patch.txt \
	  $(STEP_TIME) openroad -no_splash -exit $(abspath eco/rehearsal/metal_patch.tcl) \
	  2>&1 | tee $(METAL_RUN)/logs/6_0_metal_patch.log
	set -o pipefail; cd $(FLOW_HOME) && source $(METAL_RUN)/objects/vars.sh && \
	  METAL_DEF_IN=$(METAL_WORK)/patched.def METAL_NETS=$(METAL_WORK)/nets.txt \
	  METAL_DEF_OUT=$(METAL_WORK)/routed.def METAL_THREADS=$(NUM_CORES) \
	  METAL_REPORT=$(METAL_RUN)/reports/6_0_metal_held_drc.rpt \
	  $(STEP_TIME) openroad -no_splash -exit -python $(abspath flow/metal_route.py) \
	  2>&1 | tee $(METAL_RUN)/logs/6_0_metal_route.log
	set -o pipefail; cd $(FLOW_HOME) && source $(METAL_RUN)/objects/vars.sh && \
	  METAL_NETS=$(METAL_WORK)/nets.txt METAL_LOG=$(METAL_RUN)/logs/6_0_metal_patch.txt \
	  METAL_WIRES=$(METAL_WORK)/routed.def METAL_BASE_DEF=$(METAL_WORK)/base.def \
	  METAL_CHECK_DEF=$(METAL_WORK)/restored.def \
	  $(ROUTE_LOCK) $(STEP_TIME) openroad -no_splash -exit -threads $(ROUTE_CORES) \
	  $(abspath flow/metal_eco.tcl) 2>&1 | tee $(METAL_RUN)/logs/6_0_metal_eco.log
	cp $(METAL_FROM)/results/6_final.sdc $(METAL_RUN)/results/6_1_fill.sdc
	$(METAL_MAKE) do-6_report do-gds

# Sign-off of the metal-only ECO against the changed RTL, then the project's
# own checks on it
rehearsal-signoff: rehearsal-synth rehearsal-metal
	rm -f $(BUILD)/signoff-rehearsal.out
	$(MAKE) --no-print-directory signoff-revision FLOW_VARIANT=rehearsal SIGNOFF_VARIANT=rehearsal-metal \
	  SIGNOFF_CONFIG_FILE=signoff/pukeko_agg_rehearsal.toml \
	  SIGNOFF_DEFINES='-D base=$(FLOW_WORK)/base-eco' SIGNOFF_LOG=$(BUILD)/signoff-rehearsal.out \
	  XCHECK_BUILD=$(BUILD)/xcheck-rehearsal XCHECK_ARGS='$(REHEARSAL_XCHECK_ARGS)'

REHEARSAL_XCHECK_ARGS = --testbench $(REHEARSAL_SRC)/tb/reset_xcheck_tb.sv $(foreach file,$(notdir $(wildcard $(REHEARSAL_SRC)/rtl/*.sv)),--replace rtl/$(file)=$(REHEARSAL_SRC)/rtl/$(file))

# Trial, not a stage: the base's ECO routed again with every unchanged wire
# held. flow/eco_held_trial.py takes the nets that the ECO changed and the
# wiring of the others from before it; flow/metal_splice.py joins that wiring
# to the ECO's cells and flow/metal_route.py routes the changed nets. The
# result is not used, only its routing report and times.
ECO_TRIAL := $(FLOW_WORK)/eco-held-trial
ECO_TRIAL_MAKE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco-held-trial \
	RESULTS_DIR=$(ECO_TRIAL)/results LOG_DIR=$(ECO_TRIAL)/logs \
	REPORTS_DIR=$(ECO_TRIAL)/reports OBJECTS_DIR=$(ECO_TRIAL)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-held-trial
eco-held-trial:
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)/results $(ECO_TRIAL)/logs $(ECO_TRIAL)/reports $(ECO_TRIAL)/objects
	$(ECO_TRIAL_MAKE) vars
	set -o pipefail; ECO_BEFORE=$(FLOW_WORK)/base/results/6_final.odb \
	  ECO_AFTER=$(FLOW_WORK)/base-eco/results/6_final.odb TRIAL_DIR=$(ECO_TRIAL) \
	  $(STEP_TIME) openroad -no_splash -exit -python $(abspath flow/eco_held_trial.py) \
	  2>&1 | tee $(ECO_TRIAL)/logs/trial_nets.log
	set -o pipefail; $(STEP_TIME) python3 flow/metal_splice.py $(ECO_TRIAL)/open.def $(ECO_TRIAL)/before.def \
	  $(ECO_TRIAL)/held.txt $(ECO_TRIAL)/held.def 2>&1 | tee $(ECO_TRIAL)/logs/trial_splice.log
	set -o pipefail; cd $(FLOW_HOME) && source $(ECO_TRIAL)/objects/vars.sh && \
	  METAL_DEF_IN=$(ECO_TRIAL)/held.def METAL_NETS=$(ECO_TRIAL)/changed.txt \
	  METAL_DEF_OUT=$(ECO_TRIAL)/routed.def METAL_THREADS=$(ROUTE_CORES) \
	  METAL_REPORT=$(ECO_TRIAL)/reports/trial_drc.rpt \
	  $(STEP_TIME) openroad -no_splash -exit -python $(abspath flow/metal_route.py) \
	  2>&1 | tee $(ECO_TRIAL)/logs/trial_route.log

# The rehearsal's bench on the base's RTL. Every run must fail, since the
# base leaves bit 143 at 0 where the rehearsal carries the sequence bit: the
# bench checks the new function and not only that the old one still holds.
REHEARSAL_BENCH_BASE := $(BUILD)/rehearsal-bench-base
REHEARSAL_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', '%') for a in json.load(open('eco/rehearsal/design.json'))['bench']['plusargs']))")

.PHONY: rehearsal-bench-base
rehearsal-bench-base: rehearsal-src
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module pukeko_agg_tb \
	  --Mdir $(REHEARSAL_BENCH_BASE) -o Vpukeko_agg_tb $(RTL) $(MODELS) \
	  $(REHEARSAL_SRC)/tb/agg_tb_model.sv $(REHEARSAL_SRC)/tb/pukeko_agg_tb.sv
	@failed=0; runs=0; for run in $(REHEARSAL_BENCH_RUNS); do \
	  args=$${run//%/ }; runs=$$((runs + 1)); \
	  log=$(REHEARSAL_BENCH_BASE)/run_$$runs.log; \
	  timeout 600 $(REHEARSAL_BENCH_BASE)/Vpukeko_agg_tb $$args > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "rehearsal bench on the base: PASSES $$args (the bench does not see the old function)"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); echo "rehearsal bench on the base: fails as it should, $$args: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "rehearsal bench on the base: no verdict from $$args ($$log)"; \
	  fi; \
	done; \
	echo "rehearsal bench on the base: $$failed of $$runs runs fail"; \
	test $$runs -gt 0 && test $$failed -eq $$runs

# Trial, not a stage: the detailed router's first two passes on the base's
# final database with nothing changed, once with the clock nets' non-default
# rules as they are and once with them set aside
# (flow/metal_route_trial.tcl). The result is the router's report of each,
# keep/drc.rpt and aside/drc.rpt; the two runs share the route lock.
ROUTE_TRIAL := $(FLOW_WORK)/metal-route-trial
ROUTE_TRIAL_MAKE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=metal-route-trial \
	RESULTS_DIR=$(ROUTE_TRIAL)/results LOG_DIR=$(ROUTE_TRIAL)/logs \
	REPORTS_DIR=$(ROUTE_TRIAL)/reports OBJECTS_DIR=$(ROUTE_TRIAL)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: metal-route-trial
metal-route-trial: eco-base
	rm -rf $(ROUTE_TRIAL)
	mkdir -p $(ROUTE_TRIAL)/results $(ROUTE_TRIAL)/logs $(ROUTE_TRIAL)/reports $(ROUTE_TRIAL)/objects \
	  $(ROUTE_TRIAL)/keep $(ROUTE_TRIAL)/aside
	cp -a $(METAL_FROM)/objects/. $(ROUTE_TRIAL)/objects/
	cp $(METAL_FROM)/results/6_final.odb $(ROUTE_TRIAL)/results/metal_in.odb
	cp $(METAL_FROM)/results/6_final.sdc $(ROUTE_TRIAL)/results/metal_in.sdc
	$(ROUTE_TRIAL_MAKE) vars
	set -e; for ndr in keep aside; do \
	  (set -o pipefail; cd $(FLOW_HOME) && source $(ROUTE_TRIAL)/objects/vars.sh && \
	    TRIAL_OUT=$(ROUTE_TRIAL)/$$ndr TRIAL_NDR=$$ndr \
	    $(ROUTE_LOCK) $(STEP_TIME) openroad -no_splash -exit -threads $(ROUTE_CORES) \
	    $(abspath flow/metal_route_trial.tcl) 2>&1 | tee $(ROUTE_TRIAL)/logs/trial_$$ndr.log); \
	  test -f $(ROUTE_TRIAL)/$$ndr/drc.rpt; \
	  echo "metal-route-trial: rules $$ndr: $$(grep -c '^violation type' $(ROUTE_TRIAL)/$$ndr/drc.rpt) violations after the router's first passes"; \
	done

# For the run record: the fix's region on the metal-only stage's database,
# the routed nets bright over the base's wires (scripts/fix_picture.py)
.PHONY: rehearsal-picture
rehearsal-picture:
	mkdir -p $(abspath $(BUILD))/record/rehearsal-metal
	ODB=$(METAL_RUN)/results/6_final.odb NETS=$(METAL_WORK)/nets.txt \
	  PNG=$(abspath $(BUILD))/record/rehearsal-metal/fix.png \
	  openroad -no_splash -exit -python scripts/fix_picture.py
