# Hand-off views of a signed-off revision, for chip integration

# The revision is the ECO variant that sign-off judged: base-eco unless
# FLOW_VARIANT or REVISION names another (quant-eco for the drop)
REVISION ?= $(FLOW_VARIANT)-eco
HANDOFF_SOURCE := $(FLOW_WORK)/$(REVISION)/results
HANDOFF_DIR := $(abspath $(BUILD))/handoff/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_SIGNOFF_CONFIG ?= $(if $(filter quant%,$(REVISION)),signoff/pukeko_agg_quant.toml,signoff/pukeko_agg.toml)
ABSTRACT_LEF_SCRIPT ?= scripts/write_abstract_lef.tcl
PIN_ORDER := signoff/reference/pin_order.csv
HANDOFF_SDC := $(wildcard constraints/*.sdc)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
	pukeko_agg.gds pukeko_agg.odb pukeko_agg.lef pukeko_agg.v pukeko_agg.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),pukeko_agg_$(corner).lib spef/pukeko_agg_$(corner).spef) \
	$(addprefix sdc/,$(notdir $(HANDOFF_SDC))) \
	$(if $(wildcard $(PIN_ORDER)),pin_order.csv))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt
	$(if $(wildcard $(PIN_ORDER)),,@echo "handoff: $(PIN_ORDER) does not exist yet, so $(HANDOFF_DIR) has no pin order" >&2)
	@echo "handoff: $(HANDOFF_DIR)"

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/logs/timing_views.txt scripts/handoff_manifest.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) REVISION=$(REVISION) SOURCE=$(HANDOFF_SOURCE) \
	  SPEF_SOURCE=$(HANDOFF_SPEF_DIR) COMMIT=$$(git rev-parse --short HEAD) \
	  tclsh scripts/handoff_manifest.tcl

# Inputs from the signed-off run
$(HANDOFF_SOURCE)/%:
	@echo "handoff: $@ is missing. Revision $(REVISION) has no signed-off database in $(FLOW_WORK) (make signoff builds it)." >&2
	@exit 1

$(ABSTRACT_LEF_SCRIPT):
	@echo "handoff: $@ is missing, so the abstract LEF can't be written" >&2
	@exit 1

# Sign-off's extraction of the revision, which HANDOFF_SPEF_DIR may name
# instead (the parasitics folder of a sign-off run on the same database)
ifeq ($(origin HANDOFF_SPEF_DIR),undefined)
HANDOFF_EXTRACTION := $(abspath $(BUILD))/signoff-handoff/$(REVISION)
HANDOFF_SPEF_DIR := $(HANDOFF_EXTRACTION)/parasitics

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef) &: $(HANDOFF_SOURCE)/6_final.odb
	signoff run $(HANDOFF_SIGNOFF_CONFIG) --only parasitics -j $(NUM_CORES) \
	  -D run=$(FLOW_WORK)/$(REVISION) --out $(HANDOFF_EXTRACTION)
else
$(HANDOFF_SPEF_DIR)/%.spef:
	@echo "handoff: $@ is missing from HANDOFF_SPEF_DIR" >&2
	@exit 1
endif

# Copies
$(HANDOFF_DIR)/pukeko_agg.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pukeko_agg.odb: $(HANDOFF_SOURCE)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# The flow's final netlist already leaves out fill and taps
$(HANDOFF_DIR)/pukeko_agg.v: $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/pukeko_agg_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.csv: $(PIN_ORDER)
	mkdir -p $(@D)
	cp $< $@

# Views written from the database
$(HANDOFF_DIR)/pukeko_agg.lef: $(HANDOFF_SOURCE)/6_final.odb $(ABSTRACT_LEF_SCRIPT)
	mkdir -p $(@D)/logs
	set -o pipefail; FINAL_ODB=$< ABSTRACT_LEF=$@ \
	  openroad -no_splash -exit -threads $(NUM_CORES) $(ABSTRACT_LEF_SCRIPT) 2>&1 \
	  | tee $(@D)/logs/abstract_lef.log && test -s $@ || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/pukeko_agg.pg.v: $(HANDOFF_SOURCE)/6_final.odb scripts/handoff_netlist.tcl
	mkdir -p $(@D)/logs
	set -o pipefail; FINAL_ODB=$< POWER_NETLIST=$@ \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/handoff_netlist.tcl 2>&1 \
	  | tee $(@D)/logs/power_netlist.log && test -s $@ || { rm -f $@; exit 1; }

# Timing views, one corner per session, from the flow's libraries for that
# corner. Sign-off's copies of them drop the condition on the clock gate's
# arc, which matters only with scan_en held at 1, so not in func.
HANDOFF_LIBRARIES_SS := WC_NLDM_LIB_FILES
HANDOFF_LIBRARIES_TT := TC_NLDM_LIB_FILES
HANDOFF_LIBRARIES_FF := BC_NLDM_LIB_FILES

$(HANDOFF_DIR)/pukeko_agg_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF_DIR)/%.spef \
		scripts/write_timing_model.tcl $(HANDOFF_SDC)
	mkdir -p $(@D)/logs
	set -o pipefail; \
	libraries=$$($(FLOW_MAKE) print-$(HANDOFF_LIBRARIES_$*) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //'); \
	FINAL_ODB=$< SPEF=$(word 2,$^) CORNER=$* MODE_SDC=constraints/func.sdc \
	  LIB_FILES="$$libraries" LIBERTY=$@ REVISION=$(REVISION) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/write_timing_model.tcl 2>&1 \
	  | tee $(@D)/logs/timing_model_$*.log

# The views read back, with the fast view's clock-to-output below the slow one's
$(HANDOFF_DIR)/logs/timing_views.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pukeko_agg_$(corner).lib) \
		$(HANDOFF_DIR)/pukeko_agg.v scripts/handoff_check_views.tcl
	mkdir -p $(@D)
	VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/pukeko_agg_$(corner).lib)" \
	  NETLIST=$(HANDOFF_DIR)/pukeko_agg.v REPORT=$@ \
	  sta -no_splash -exit scripts/handoff_check_views.tcl || { rm -f $@; exit 1; }
