# Implementation targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK ?= $(abspath $(BUILD))/pukeko_agg
NUM_CORES ?= 8
# threads of detailed routing and of the ECO, which run alone (ROUTE_LOCK)
ROUTE_CORES ?= $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Each stage writes its databases to build/pukeko_agg/VARIANT/results, and
# ORFS restarts a stage from the previous one's database. ORFS runs serially
# (-j1) even under make -j, because its rules with two targets, such as the
# synthesized netlist and SDC, would each run their recipe.
FLOW_RUN := $(FLOW_WORK)/$(FLOW_VARIANT)
FLOW_MAKE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	RESULTS_DIR=$(FLOW_RUN)/results LOG_DIR=$(FLOW_RUN)/logs \
	REPORTS_DIR=$(FLOW_RUN)/reports OBJECTS_DIR=$(FLOW_RUN)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

PLACED_ODB := $(FLOW_RUN)/results/3_place.odb

# Spare cells for metal-only fixes (flow/spare_cells.tcl), on by default
# since run r24 closed both revisions with them. The setting swaps the global
# placement hook from the command line, so that SPARE_CELLS=0 builds read
# exactly the files that release 1.0 read.
SPARE_CELLS ?= 1
ifeq ($(SPARE_CELLS),1)
FLOW_MAKE += POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_place.tcl)
SPARE_READS := flow/spare_place.tcl flow/spare_cells.tcl
SPARE_SETTING := --setting 'SPARE_CELLS=1'
endif

.PHONY: synth floorplan place cts grt route finish flow-status check-floorplan early signoff check-final scan-sim spare-report

# Restart by content
# Each stage keeps a stamp in build/pukeko_agg/VARIANT/stamps with the hash of
# every file it reads, flow/config.mk, its settings and the previous stage's
# stamp. A stage whose stamp differs is cleared with every later stage and
# run again. A stage whose stamp matches keeps its results, dated after the
# previous stage's, so that ORFS finds nothing to do in a checkout laid anew.
FLOW_STAGES := synth floorplan place cts grt route finish
STAMP_STAGES := $(FLOW_STAGES) parasitics eco
STAMP_DIR = $(FLOW_RUN)/stamps
FLOW_RESULTS = $(FLOW_RUN)/results

# files read by each stage besides flow/config.mk
synth_READS = $(wildcard rtl/*.sv constraints/*.sdc)
floorplan_READS = flow/floorplan.tcl flow/outline.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl
place_READS = flow/scan_stitch.tcl flow/supply_connect.tcl $(SPARE_READS)
cts_READS = flow/pre_cts.tcl flow/post_cts.tcl
grt_READS = flow/pre_global_route.tcl
route_READS =
finish_READS = flow/final_report.tcl
parasitics_READS = signoff/pukeko_agg.toml signoff/pukeko_agg.limits.toml
eco_READS = flow/eco.tcl scripts/clock_sink_slew.tcl scripts/eco_converged.py flow/flow.mk

# results of each stage, in the order they are written
synth_WRITES = $(FLOW_RESULTS)/clock_period.txt $(FLOW_RESULTS)/1_*
floorplan_WRITES = $(FLOW_RESULTS)/2_*
place_WRITES = $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/scan_chains.txt
cts_WRITES = $(FLOW_RESULTS)/4_*
grt_WRITES = $(FLOW_RESULTS)/5_1_*
route_WRITES = $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route*
finish_WRITES = $(FLOW_RESULTS)/6_*
parasitics_WRITES = $(ECO_SPEF)
eco_WRITES = $(ECO_RUN)

# Settings of every stage: the cells kept out, and every variable given on
# the command line (VERILOG_FILES of the quant variant, for example) but
# these, which change where a run goes, how fast or what it reports, and not
# what it builds. A file named in a setting counts by its content.
STAMP_IGNORED := FLOW_VARIANT FLOW_WORK BUILD NUM_CORES ROUTE_CORES THREADS TEST PLACED_ODB SCAN_NETLIST \
	SIGNOFF_VARIANT SIGNOFF_ARGS SKIP_REPORT_METRICS SPARE_CELLS
COMMAND_LINE = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
STAMP_SETTINGS = $(filter-out $(STAMP_IGNORED),$(COMMAND_LINE))

stage_stamp = python3 scripts/stage_stamp.py $(1) $(2) --stamps $(STAMP_DIR) \
	--setting 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(SPARE_SETTING) $(foreach name,$(STAMP_SETTINGS),--setting '$(name)=$($(name))') \
	$(foreach stage,$(STAMP_STAGES),--reads $(stage) flow/config.mk $($(stage)_READS)) \
	$(foreach stage,$(STAMP_STAGES),--writes $(stage) $(foreach pattern,$($(stage)_WRITES),'$(pattern)'))

floorplan: synth
place: floorplan
cts: place
grt: cts
route: grt
finish: route

# Two detailed routes of this design do not fit in 48 GB together, so the
# detailed route stage and the ECO take this lock and one revision waits for
# the other. They run at ROUTE_CORES threads.
ROUTE_LOCK = flock $(FLOW_WORK)/.detailed-route.lock
route_LOCK = $(ROUTE_LOCK)
route_CORES = $(ROUTE_CORES)

$(FLOW_STAGES):
	@$(call stage_stamp,check,$@)
	@mkdir -p $(FLOW_WORK)
	@if [ ! -f $(STAMP_DIR)/$@ ]; then \
	  echo "$(FLOW_MAKE) $@"; \
	  $($@_LOCK) $(FLOW_MAKE) $(if $($@_CORES),NUM_CORES=$($@_CORES)) $@ && $(call stage_stamp,record,$@); \
	fi

# which stages of FLOW_VARIANT are current, without running any
flow-status:
	@$(call stage_stamp,status)

check-floorplan: place
	PLACED_ODB=$(PLACED_ODB) openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run signoff/pukeko_agg.toml --early $(PLACED_ODB) -j $(NUM_CORES)

# Spare cells of a final database against the list that placement wrote
spare-report:
	ODB=$(FLOW_RUN)/results/6_final.odb SPARE_LIST=$(FLOW_RUN)/results/spare_cells.txt \
	  openroad -no_splash -exit scripts/spare_cells_report.tcl

# Full rebuild to GDS and sign-off, outside CI: the flow to its final
# database, the ECO stage on it (variant FLOW_VARIANT-eco), then sign-off and
# the project's own checks on the ECO's database. The project's own checks
# run even when signoff fails, and make fails if any of them did.
SIGNOFF_VARIANT ?= $(FLOW_VARIANT)-eco
# extra arguments for the sign-off run, for example --record
SIGNOFF_ARGS ?=
# wall time and peak memory of the steps outside ORFS (ORFS logs its own)
STEP_TIME := /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

# floorplan and scan rules on a final database, which is not rebuilt here
check-final-db:
	PLACED_ODB=$(FLOW_WORK)/$(FLOW_VARIANT)/results/6_final.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-final: finish
	$(MAKE) --no-print-directory check-final-db FLOW_VARIANT=$(FLOW_VARIANT)

# Scan shift through every chain of the final netlist. SCAN_NETLIST may name
# the placed database instead, before routing.
SCAN_NETLIST ?= $(FLOW_RUN)/results/6_final.v

scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(FLOW_RUN)/results/scan_chains.txt \
	  --work $(BUILD)/scan/$(FLOW_VARIANT)

# Both revisions from one command. First the base's flow to its ECO runs
# beside the drop's flow to global route, each at NUM_CORES threads. Then the
# base's sign-off runs beside the drop's detailed route and ECO, and the
# drop's sign-off follows; its [frozen] check reads the base's ECO database.
# Detailed routes run one at a time (ROUTE_LOCK) at ROUTE_CORES threads.
# Each verdict is printed at the end, or "no verdict" where sign-off did not
# run.
SIGNOFF_REVISIONS := base quant

signoff:
	status=0; \
	$(MAKE) --no-print-directory -j2 -k eco-base quant-grt || status=1; \
	if [ $$status = 0 ]; then \
	  $(MAKE) --no-print-directory -j2 -k signoff-base signoff-quant || status=1; \
	fi; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(BUILD)/signoff-$$revision.out 2>/dev/null | tail -n 1); \
	  echo "$$revision: $${verdict:-no verdict}"; \
	done; \
	exit $$status

.PHONY: eco-base eco-quant signoff-base signoff-quant signoff-revision
eco-base:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=base

signoff-base: eco-base
	rm -f $(BUILD)/signoff-base.out
	$(MAKE) --no-print-directory signoff-revision FLOW_VARIANT=base SIGNOFF_LOG=$(BUILD)/signoff-base.out

# Sign-off of FLOW_VARIANT's ECO database with SIGNOFF_CONFIG_FILE, then the
# project's own checks, which run even when sign-off fails. The abstract LEF
# is written first for [[rebuilt]].
SIGNOFF_CONFIG_FILE ?= signoff/pukeko_agg.toml
SIGNOFF_DEFINES ?=
SIGNOFF_LOG ?= $(BUILD)/signoff-$(FLOW_VARIANT).out

signoff-revision:
	FINAL_ODB=$(FLOW_WORK)/$(SIGNOFF_VARIANT)/results/6_final.odb \
	  ABSTRACT_LEF=$(FLOW_WORK)/$(SIGNOFF_VARIANT)/results/pukeko_agg.lef \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/write_abstract_lef.tcl
	status=0; \
	set -o pipefail; \
	$(STEP_TIME) signoff run $(SIGNOFF_CONFIG_FILE) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	  -D run=$(FLOW_WORK)/$(SIGNOFF_VARIANT) $(SIGNOFF_DEFINES) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	$(MAKE) --no-print-directory check-final-db FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory scan-sim FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(if $(filter 1,$(SPARE_CELLS)),$(MAKE) --no-print-directory spare-report FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1;) \
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(XCHECK_BUILD) XCHECK_ARGS='$(XCHECK_ARGS)' || status=1; \
	exit $$status

# Figures for the run record of FLOW_VARIANT's signed-off ECO database: the
# layout picture with the cells coloured by unit, the clock tree per unit at
# SS and FF on sign-off's extraction of that database, and the five worst
# setup (SS) and hold (FF) endpoints of each mode from sign-off's timing,
# into build/record/FLOW_VARIANT
RECORD_DIR = $(abspath $(BUILD))/record/$(FLOW_VARIANT)
RECORD_SIGNOFF_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_FILE)))
RECORD_SPEF_DIR ?= $(RECORD_SIGNOFF_DIR)/parasitics
RECORD_ODB = $(FLOW_WORK)/$(SIGNOFF_VARIANT)/results/6_final.odb

.PHONY: record-figures
record-figures:
	mkdir -p $(RECORD_DIR)
	ODB=$(RECORD_ODB) PNG=$(RECORD_DIR)/units.png openroad -no_splash -exit scripts/layout_picture.tcl
	set -e -o pipefail; for corner in SS FF; do \
	  ODB=$(RECORD_ODB) CORNER=$$corner SPEF=$(RECORD_SPEF_DIR)/$$corner.spef \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/clock_tree_report.tcl \
	    | tee $(RECORD_DIR)/clock_tree_$$corner.log; \
	done
	set -e -o pipefail; for mode in func shift; do \
	  python3 scripts/worst_endpoints.py $(RECORD_SIGNOFF_DIR)/timing $$mode SS max; \
	  python3 scripts/worst_endpoints.py $(RECORD_SIGNOFF_DIR)/timing $$mode FF min; \
	done | tee $(RECORD_DIR)/worst_endpoints.txt

# ECO on a routed run, as a stage of its own: FLOW_VARIANT's final database
# and sign-off's extraction of it go in, variant FLOW_VARIANT-eco comes out
# with its own final report and GDS (flow/eco.tcl).
ECO_FROM := $(FLOW_VARIANT)
ECO_VARIANT := $(ECO_FROM)-eco
ECO_SOURCE := $(FLOW_WORK)/$(ECO_FROM)
ECO_RUN := $(FLOW_WORK)/$(ECO_VARIANT)
ECO_SPEF := $(abspath $(BUILD))/signoff-eco-spef/$(ECO_FROM)
# clock sinks over this slew at TT get a stronger driver in the ECO: the
# specification's 60 ps less 5%
ECO_CLOCK_SLEW_PS := 57
ECO_MAKE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	RESULTS_DIR=$(ECO_RUN)/results LOG_DIR=$(ECO_RUN)/logs \
	REPORTS_DIR=$(ECO_RUN)/reports OBJECTS_DIR=$(ECO_RUN)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The extraction and the ECO are stages with stamps of their own, after
# finish, and run only when their stamps differ.
.PHONY: eco eco-parasitics do-eco-parasitics do-eco check-final-db
eco-parasitics: finish
	@$(call stage_stamp,check,parasitics)
	@test -f $(STAMP_DIR)/parasitics || $(MAKE) --no-print-directory do-eco-parasitics

do-eco-parasitics:
	$(STEP_TIME) signoff run signoff/pukeko_agg.toml --only parasitics -j $(NUM_CORES) \
	  -D run=$(ECO_SOURCE) --out $(ECO_SPEF)
	@$(call stage_stamp,record,parasitics)

eco: eco-parasitics
	@$(call stage_stamp,check,eco)
	@test -f $(STAMP_DIR)/eco || $(MAKE) --no-print-directory do-eco

do-eco:
	rm -rf $(ECO_RUN)
	mkdir -p $(ECO_RUN)/results $(ECO_RUN)/logs $(ECO_RUN)/reports $(ECO_RUN)/objects
	cp -a $(ECO_SOURCE)/objects/. $(ECO_RUN)/objects/
	cp -a $(ECO_SOURCE)/results/. $(ECO_RUN)/results/
	$(ECO_MAKE) vars
	cd $(FLOW_HOME) && set -o pipefail && source $(ECO_RUN)/objects/vars.sh && \
	  ODB=$(ECO_SOURCE)/results/6_final.odb SDC=$(ECO_SOURCE)/results/6_final.sdc \
	  SPEF=$(ECO_SPEF)/parasitics/TT.spef LIBS="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	  SLEW_LIMIT_PS=$(ECO_CLOCK_SLEW_PS) OUT=$(ECO_RUN)/clock_slew.txt \
	  $(STEP_TIME) openroad -no_splash -exit -threads $(NUM_CORES) $(abspath scripts/clock_sink_slew.tcl) \
	  2>&1 | tee $(ECO_RUN)/logs/6_0_clock_slew.log
	cd $(FLOW_HOME) && set -o pipefail && source $(ECO_RUN)/objects/vars.sh && \
	  ECO_SPEF_DIR=$(ECO_SPEF)/parasitics ECO_CLOCK_SLEW=$(ECO_RUN)/clock_slew.txt \
	  $(ROUTE_LOCK) $(STEP_TIME) openroad -no_splash -exit -threads $(ROUTE_CORES) \
	  $(abspath flow/eco.tcl) 2>&1 | tee $(ECO_RUN)/logs/6_0_eco.log
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RUN)/logs/6_report.json $(ECO_RUN)/logs/6_report_round1.json
	$(MAKE) --no-print-directory do-eco-rounds
	@$(call stage_stamp,record,eco)

# Further rounds on sign-off's extraction of the previous round's database.
# The first round times the nets that it routes again on estimates, and in
# run r36 its 7,760 rerouted nets took lane 1's S1 to write-back paths from
# +16.9 ps in its own timing to -38.5 ps in sign-off. A round finds no net to
# change, and routes nothing, where the previous round left every margin.
# After the second round, a third runs only if the flow's final report of the
# second (whose extraction read the same slack as sign-off's in runs r36 and
# r37) shows a setup miss, hold under sign-off's 5 ps goal, or a slew or
# capacitance miss (scripts/eco_converged.py).
ECO_ROUNDS ?= 3
.PHONY: do-eco-round
do-eco-round:
	$(STEP_TIME) signoff run signoff/pukeko_agg.toml --only parasitics -j $(NUM_CORES) \
	  -D run=$(ECO_RUN) --out $(ECO_RUN)/round$(ECO_ROUND)
	cd $(FLOW_HOME) && set -o pipefail && source $(ECO_RUN)/objects/vars.sh && \
	  ODB=$(ECO_RUN)/results/6_final.odb SDC=$(ECO_RUN)/results/6_final.sdc \
	  SPEF=$(ECO_RUN)/round$(ECO_ROUND)/parasitics/TT.spef LIBS="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	  SLEW_LIMIT_PS=$(ECO_CLOCK_SLEW_PS) OUT=$(ECO_RUN)/clock_slew_round$(ECO_ROUND).txt \
	  $(STEP_TIME) openroad -no_splash -exit -threads $(NUM_CORES) $(abspath scripts/clock_sink_slew.tcl) \
	  2>&1 | tee $(ECO_RUN)/logs/6_0_clock_slew_round$(ECO_ROUND).log
	cd $(FLOW_HOME) && set -o pipefail && source $(ECO_RUN)/objects/vars.sh && \
	  ECO_SPEF_DIR=$(ECO_RUN)/round$(ECO_ROUND)/parasitics ECO_CLOCK_SLEW=$(ECO_RUN)/clock_slew_round$(ECO_ROUND).txt \
	  $(ROUTE_LOCK) $(STEP_TIME) openroad -no_splash -exit -threads $(ROUTE_CORES) \
	  $(abspath flow/eco.tcl) 2>&1 | tee $(ECO_RUN)/logs/6_0_eco_round$(ECO_ROUND).log
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RUN)/logs/6_report.json $(ECO_RUN)/logs/6_report_round$(ECO_ROUND).json

# rounds after the first, each only while the last one's report misses
.PHONY: do-eco-rounds
do-eco-rounds:
	@set -e; for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  if [ $$round -gt 2 ] && python3 scripts/eco_converged.py $(ECO_RUN)/logs/6_report.json; then \
	    echo "eco: round $$((round - 1)) converged, no round $$round"; break; \
	  fi; \
	  $(MAKE) --no-print-directory do-eco-round ECO_ROUND=$$round; \
	done
	python3 scripts/eco_converged.py $(ECO_RUN)/logs/6_report.json || \
	  echo "eco: the last round's report still misses; sign-off judges it"

# Release bars of both revisions on their signed-off databases, with the lock
# compared. Each takes the routing lock, since its routing check needs about
# 9 GB and must never run beside a detailed route or an ECO (a drop's bar was
# lost to the memory killer that way), and the two run one after the other.
RELEASE_OUT = $(BUILD)/release

.PHONY: release-bars
release-bars:
	status=0; \
	$(ROUTE_LOCK) signoff run signoff/pukeko_agg.toml --release -j $(NUM_CORES) \
	  -D run=$(FLOW_WORK)/base-eco --out $(RELEASE_OUT)/base || status=1; \
	$(ROUTE_LOCK) signoff run signoff/pukeko_agg_quant.toml --release -j $(NUM_CORES) \
	  --out $(RELEASE_OUT)/quant || status=1; \
	exit $$status

-include flow/quant.mk
-include flow/rehearsal.mk
-include flow/handoff.mk
-include flow/power.mk
