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
HANDOFF_MODES := func shift
HANDOFF_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(mode)_$(corner).sdc))
handoff_liberty = lib/pukeko_agg_$(1)_$(2)_$(3).lib
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(call handoff_liberty,$(mode),$(corner),setup) $(call handoff_liberty,$(mode),$(corner),hold)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
	pukeko_agg.gds pukeko_agg.odb pukeko_agg.lef pukeko_agg.v pukeko_agg.pg.v \
	$(HANDOFF_LIBERTY) $(foreach corner,$(HANDOFF_CORNERS),spef/pukeko_agg_$(corner).spef) \
	$(HANDOFF_MODE_SDC) \
	$(if $(wildcard $(PIN_ORDER)),pin_order.csv))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt
	$(if $(wildcard $(PIN_ORDER)),,@echo "handoff: $(PIN_ORDER) does not exist yet, so $(HANDOFF_DIR) has no pin order" >&2)
	@echo "handoff: $(HANDOFF_DIR)"

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/logs/timing_views_$(mode).txt) \
		scripts/handoff_manifest.tcl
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

# Libraries of each corner in the flow
HANDOFF_LIBRARIES_SS := WC_NLDM_LIB_FILES
HANDOFF_LIBRARIES_TT := TC_NLDM_LIB_FILES
HANDOFF_LIBRARIES_FF := BC_NLDM_LIB_FILES

# Timing views, a setup and a hold view of each mode and corner from one
# session with that corner alone, from sign-off's copies of the libraries
HANDOFF_VIEW_READS := $(HANDOFF_SOURCE)/6_final.odb scripts/handoff_timing_view.tcl scripts/handoff_sdc_libraries.sh $(HANDOFF_SDC)

define handoff_timing_view
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	set -o pipefail; libraries=$$($(call handoff_libraries,$(2))) && \
	FINAL_ODB=$(HANDOFF_SOURCE)/6_final.odb SPEF=$(HANDOFF_SPEF_DIR)/$(2).spef CORNER=$(2) \
	  MODE_SDC=constraints/$(1).sdc LIB_FILES="$$libraries" REVISION=$(REVISION) \
	  SETUP_LIBERTY=$(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),setup) \
	  HOLD_LIBERTY=$(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),hold) \
	  openroad -no_splash -exit -threads 1 scripts/handoff_timing_view.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/timing_view_$(1)_$(2).log \
	  && test -s $(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),setup) -a -s $(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),hold) \
	  || { rm -f $(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),setup) $(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(2),hold); exit 1; }
endef

$(HANDOFF_DIR)/lib/pukeko_agg_func_%_setup.lib $(HANDOFF_DIR)/lib/pukeko_agg_func_%_hold.lib: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_VIEW_READS)
	$(call handoff_timing_view,func,$*)

$(HANDOFF_DIR)/lib/pukeko_agg_shift_%_setup.lib $(HANDOFF_DIR)/lib/pukeko_agg_shift_%_hold.lib: $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_VIEW_READS)
	$(call handoff_timing_view,shift,$*)

# Standalone SDCs, one for each mode and corner. Each is the mode's SDC as
# sign-off reads it on the final database with that corner's extraction and
# libraries, written with the clock arrival of the layout as numbers, so it
# sources nothing.
HANDOFF_SIGNOFF_LIBERTY := $(abspath $(BUILD))/handoff/liberty
HANDOFF_SDC_READS := $(HANDOFF_SDC) scripts/handoff_sdc.tcl scripts/handoff_sdc_libraries.sh

handoff_libraries = scripts/handoff_sdc_libraries.sh $(HANDOFF_SIGNOFF_LIBERTY) \
	$$($(FLOW_MAKE) print-$(HANDOFF_LIBRARIES_$(1)) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

define handoff_mode_sdc
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	set -o pipefail; libraries=$$($(call handoff_libraries,$(2))) && \
	FINAL_ODB=$< SPEF=$(word 2,$^) CORNER=$(2) MODE_SDC=constraints/$(1).sdc \
	  LIB_FILES="$$libraries" OUTPUT=$@ REVISION=$(REVISION) \
	  openroad -no_splash -exit -threads 1 scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log && test -s $@ || { rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/sdc/func_%.sdc: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_SDC_READS)
	$(call handoff_mode_sdc,func,$*)

$(HANDOFF_DIR)/sdc/shift_%.sdc: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_SDC_READS)
	$(call handoff_mode_sdc,shift,$*)

.PHONY: handoff-sdc handoff-sdc-check
handoff-sdc: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODE_SDC))

# Each standalone SDC read on the final database and its SPEF gives
# sign-off's worst setup and hold of that mode and corner within 1 ps.
# HANDOFF_TIMING names the timing folder of the sign-off run that judged the
# revision.
HANDOFF_SIGNOFF_NAME := $(basename $(notdir $(HANDOFF_SIGNOFF_CONFIG)))
HANDOFF_TIMING ?= $(abspath $(BUILD))/signoff/$(HANDOFF_SIGNOFF_NAME)/timing
HANDOFF_SDC_CHECK := $(HANDOFF_DIR)/logs/sdc_check
HANDOFF_SDC_RESULTS := $(foreach sdc,$(HANDOFF_MODE_SDC),$(HANDOFF_SDC_CHECK)/$(basename $(notdir $(sdc))).tsv)

handoff-sdc-check: $(HANDOFF_SDC_RESULTS) scripts/handoff_sdc_compare.tcl
	set -o pipefail; tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF_TIMING) $(HANDOFF_SDC_RESULTS) \
	  | tee $(HANDOFF_SDC_CHECK)/table.txt

define handoff_sdc_check
	mkdir -p $(@D)
	set -o pipefail; libraries=$$($(call handoff_libraries,$(1))) && \
	FINAL_ODB=$(HANDOFF_SOURCE)/6_final.odb SPEF=$(HANDOFF_SPEF_DIR)/$(1).spef SDC=$< \
	  LIB_FILES="$$libraries" RESULT=$@ \
	  openroad -no_splash -exit -threads 1 scripts/handoff_sdc_check.tcl 2>&1 \
	  | tee $(basename $@).log && test -s $@ || { rm -f $@; exit 1; }
endef

HANDOFF_SDC_CHECK_READS := $(HANDOFF_SOURCE)/6_final.odb scripts/handoff_sdc_check.tcl scripts/handoff_sdc_libraries.sh

$(HANDOFF_SDC_CHECK)/func_%.tsv: $(HANDOFF_DIR)/sdc/func_%.sdc $(HANDOFF_SDC_CHECK_READS)
	$(call handoff_sdc_check,$*)

$(HANDOFF_SDC_CHECK)/shift_%.tsv: $(HANDOFF_DIR)/sdc/shift_%.sdc $(HANDOFF_SDC_CHECK_READS)
	$(call handoff_sdc_check,$*)

# The views of each mode read back: clock-to-output falls from the slow
# corner to the fast one, and the hold view's is below the setup view's
define handoff_check_views
	mkdir -p $(@D)
	VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(foreach check,setup hold,$(HANDOFF_DIR)/$(call handoff_liberty,$(1),$(corner),$(check))))" \
	  NETLIST=$(HANDOFF_DIR)/pukeko_agg.v REPORT=$@ \
	  sta -no_splash -exit scripts/handoff_check_views.tcl || { rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/logs/timing_views_func.txt: $(filter %/pukeko_agg_func_%,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBERTY))) \
		$(HANDOFF_DIR)/pukeko_agg.v scripts/handoff_check_views.tcl
	$(call handoff_check_views,func)

$(HANDOFF_DIR)/logs/timing_views_shift.txt: $(filter %/pukeko_agg_shift_%,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBERTY))) \
		$(HANDOFF_DIR)/pukeko_agg.v scripts/handoff_check_views.tcl
	$(call handoff_check_views,shift)

# Flat timing of two engines in a test top, one corner per session, against
# sign-off's block-alone figures and against the timing views. FLAT_VIEWS
# names the folder of the views, the revision's hand-off by default.
FLAT_TOP := tests/cases/flat_top/flat_top.v
FLAT_DIR ?= $(abspath $(BUILD))/flat/$(REVISION)
FLAT_VIEWS ?= $(HANDOFF_DIR)
FLAT_READS := $(FLAT_TOP) scripts/flat_timing.tcl scripts/handoff_sdc_libraries.sh constraints/derates.sdc
FLAT_RESULTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(FLAT_DIR)/netlist_$(mode)_$(corner).tsv $(FLAT_DIR)/views_$(mode)_$(corner).tsv))

# flat_compare.tcl fails where the views are more optimistic than flat
# timing by more than these, in ps, on any port path
FLAT_SETUP_MARGIN ?= 5
FLAT_HOLD_MARGIN ?= 5

.PHONY: flat-top flat-timing
flat-top:
	tclsh scripts/flat_top.tcl $(PIN_ORDER) $(FLAT_TOP)

flat-timing: $(FLAT_RESULTS) scripts/flat_compare.tcl
	set -o pipefail; tclsh scripts/flat_compare.tcl $(FLAT_DIR) $(HANDOFF_TIMING) $(FLAT_SETUP_MARGIN) $(FLAT_HOLD_MARGIN) \
	  | tee $(FLAT_DIR)/table.txt

define flat_timing
	mkdir -p $(@D)
	set -o pipefail; libraries=$$($(call handoff_libraries,$(2))) && \
	CORNER=$(2) MODE=$(1) TOP_NETLIST=$(FLAT_TOP) LIB_FILES="$$libraries" RESULT=$@ $(3) \
	  sta -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	  | tee $(basename $@).log && test -s $@ || { rm -f $@; exit 1; }
endef

# The top's nets into and out of the engines, with the block's wires of
# those pins
$(FLAT_DIR)/top_%.spef: $(HANDOFF_SPEF_DIR)/%.spef $(FLAT_TOP) scripts/flat_spef.tcl
	mkdir -p $(@D)
	tclsh scripts/flat_spef.tcl $< $(FLAT_TOP) $@.part && mv $@.part $@

$(FLAT_DIR)/top_output_%.spef: $(HANDOFF_SPEF_DIR)/%.spef $(FLAT_TOP) scripts/flat_output_spef.tcl
	mkdir -p $(@D)
	tclsh scripts/flat_output_spef.tcl $< $(FLAT_TOP) $@.part && mv $@.part $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_DIR)/top_$(corner).spef $(FLAT_DIR)/top_output_$(corner).spef)

flat_netlist = $(call flat_timing,$(1),$(2),ENGINE_NETLIST=$< SPEF=$(word 2,$^) TOP_SPEF=$(word 3,$^) TOP_OUTPUT_SPEF=$(word 4,$^))

$(FLAT_DIR)/netlist_func_%.tsv: $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_SPEF_DIR)/%.spef $(FLAT_DIR)/top_%.spef \
		$(FLAT_DIR)/top_output_%.spef $(FLAT_READS)
	$(call flat_netlist,func,$*)

$(FLAT_DIR)/netlist_shift_%.tsv: $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_SPEF_DIR)/%.spef $(FLAT_DIR)/top_%.spef \
		$(FLAT_DIR)/top_output_%.spef $(FLAT_READS)
	$(call flat_netlist,shift,$*)

# The views' run clocks the top flip-flops as the flat run did
flat_views = $(call flat_timing,$(1),$(2),SETUP_VIEW=$< HOLD_VIEW=$(word 2,$^) \
	TOP_CLOCK_LATENCY="$$(awk -F'\t' '$$1 == "latency" {print $$4, $$5, $$6}' $(word 3,$^))")

$(FLAT_DIR)/views_func_%.tsv: $(FLAT_VIEWS)/lib/pukeko_agg_func_%_setup.lib $(FLAT_VIEWS)/lib/pukeko_agg_func_%_hold.lib \
		$(FLAT_DIR)/netlist_func_%.tsv $(FLAT_READS)
	$(call flat_views,func,$*)

$(FLAT_DIR)/views_shift_%.tsv: $(FLAT_VIEWS)/lib/pukeko_agg_shift_%_setup.lib $(FLAT_VIEWS)/lib/pukeko_agg_shift_%_hold.lib \
		$(FLAT_DIR)/netlist_shift_%.tsv $(FLAT_READS)
	$(call flat_views,shift,$*)
