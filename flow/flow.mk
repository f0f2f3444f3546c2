# Implementation targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK ?= $(abspath $(BUILD))/pukeko_agg
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Each stage writes its databases to build/pukeko_agg/VARIANT/results, and
# ORFS restarts a stage from the previous one's database
FLOW_RUN := $(FLOW_WORK)/$(FLOW_VARIANT)
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	RESULTS_DIR=$(FLOW_RUN)/results LOG_DIR=$(FLOW_RUN)/logs \
	REPORTS_DIR=$(FLOW_RUN)/reports OBJECTS_DIR=$(FLOW_RUN)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

PLACED_ODB := $(FLOW_RUN)/results/3_place.odb

.PHONY: synth floorplan place cts route finish check-floorplan early signoff check-final scan-sim

synth floorplan place cts route finish:
	$(FLOW_MAKE) $@

check-floorplan: place
	PLACED_ODB=$(PLACED_ODB) openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run signoff/pukeko_agg.toml --early $(PLACED_ODB)

# Full rebuild to GDS and sign-off, outside CI: the flow to its final
# database, the ECO stage on it (variant FLOW_VARIANT-eco), then sign-off and
# the project's own checks on the ECO's database. The project's own checks
# run even when signoff fails, and make fails if any of them did.
SIGNOFF_VARIANT ?= $(FLOW_VARIANT)-eco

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

signoff: eco
	status=0; \
	signoff run signoff/pukeko_agg.toml -j $(NUM_CORES) -D run=$(FLOW_WORK)/$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-final-db FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory scan-sim FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# ECO on a routed run, as a stage of its own: FLOW_VARIANT's final database
# and sign-off's extraction of it go in, variant FLOW_VARIANT-eco comes out
# with its own final report and GDS (flow/eco.tcl).
ECO_FROM := $(FLOW_VARIANT)
ECO_VARIANT := $(ECO_FROM)-eco
ECO_SOURCE := $(FLOW_WORK)/$(ECO_FROM)
ECO_RUN := $(FLOW_WORK)/$(ECO_VARIANT)
ECO_SPEF := $(abspath $(BUILD))/signoff-eco-spef/$(ECO_FROM)
ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	RESULTS_DIR=$(ECO_RUN)/results LOG_DIR=$(ECO_RUN)/logs \
	REPORTS_DIR=$(ECO_RUN)/reports OBJECTS_DIR=$(ECO_RUN)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco check-final-db
eco: finish
	rm -rf $(ECO_RUN)
	mkdir -p $(ECO_RUN)/results $(ECO_RUN)/logs $(ECO_RUN)/reports $(ECO_RUN)/objects
	cp -a $(ECO_SOURCE)/objects/. $(ECO_RUN)/objects/
	cp -a $(ECO_SOURCE)/results/. $(ECO_RUN)/results/
	signoff run signoff/pukeko_agg.toml --only parasitics -j $(NUM_CORES) \
	  -D run=$(ECO_SOURCE) --out $(ECO_SPEF)
	$(ECO_MAKE) vars
	cd $(FLOW_HOME) && set -o pipefail && source $(ECO_RUN)/objects/vars.sh && \
	  ECO_SPEF_DIR=$(ECO_SPEF)/parasitics openroad -no_splash -exit -threads $(NUM_CORES) \
	  $(abspath flow/eco.tcl) 2>&1 | tee $(ECO_RUN)/logs/6_0_eco.log
	$(ECO_MAKE) do-6_report do-gds
