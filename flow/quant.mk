# Final RTL drop (quantize on flush): flow variant quant from a patched copy

# eco/quant/design.json names the copy by this path
QUANT_SRC := build/quant/src
QUANT_PATCHES := $(sort $(wildcard eco/quant/*.patch))
QUANT_INPUTS := $(shell find rtl model tests tb -type f -not -path '*/__pycache__/*') design.json $(QUANT_PATCHES)
# The drop was planned at about 56% but synthesizes 3.5% above the base
# (67,169 cells against 64,887) and fills 51.0% of the L-shaped core after
# placement against the base's 49.6% (run r44), so the base's band of the
# floorplan check holds
QUANT_UTILIZATION := 52

# A patch must apply exactly (no fuzz) or the copy is left unfinished
$(QUANT_SRC)/.patched: $(QUANT_INPUTS)
	rm -rf $(QUANT_SRC)
	mkdir -p $(QUANT_SRC)
	cp -a rtl model tests tb design.json $(QUANT_SRC)/
	set -e; for patch in $(QUANT_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(QUANT_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# The base's targets, run as variant quant on the patched RTL
QUANT_VERILOG = $(wildcard $(abspath $(QUANT_SRC))/rtl/*.sv)
QUANT_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=quant VERILOG_FILES='$(QUANT_VERILOG)'

# The synthesis stamp must hash the patched copy too, or a changed patch would
# leave the old netlist in place. This needs the stage lists of flow/flow.mk
# defined before this file is included.
ifeq ($(FLOW_VARIANT),quant)
synth_READS += $(wildcard $(QUANT_SRC)/rtl/*.sv)
endif

.PHONY: quant-src quant-synth quant-floorplan quant-place quant-cts quant-grt quant-route quant-finish \
	quant-check-floorplan quant-early quant-eco quant-signoff quant-record-figures quant-flow-status

quant-src: $(QUANT_SRC)/.patched

quant-synth quant-floorplan quant-place quant-cts quant-grt quant-route quant-finish quant-eco: quant-src
	$(QUANT_MAKE) $(patsubst quant-%,%,$@)

# which stages of the drop are current, with its patched sources (plain
# flow-status with FLOW_VARIANT=quant hashes the base's RTL and so reports
# every stage stale)
quant-flow-status: quant-src
	@$(QUANT_MAKE) flow-status

quant-check-floorplan: quant-src
	UTILIZATION_TARGET=$(QUANT_UTILIZATION) $(QUANT_MAKE) check-floorplan

quant-early: quant-src
	$(QUANT_MAKE) place
	signoff run signoff/pukeko_agg_quant.toml --early $(FLOW_WORK)/quant/results/3_place.odb -j $(NUM_CORES)

# The drop in make signoff: its flow and ECO, then sign-off against the
# base's ECO database (for [frozen]) and the committed references
eco-quant: quant-src
	$(QUANT_MAKE) eco

signoff-quant: eco-quant
	rm -f $(BUILD)/signoff-quant.out
	$(QUANT_MAKE) signoff-revision SIGNOFF_CONFIG_FILE=signoff/pukeko_agg_quant.toml \
	  SIGNOFF_DEFINES='-D base=$(FLOW_WORK)/base-eco' SIGNOFF_LOG=$(BUILD)/signoff-quant.out \
	  UTILIZATION_TARGET=$(QUANT_UTILIZATION) XCHECK_BUILD=$(BUILD)/xcheck-quant \
	  XCHECK_ARGS='$(QUANT_XCHECK_ARGS)'

quant-record-figures:
	$(QUANT_MAKE) record-figures SIGNOFF_CONFIG_FILE=signoff/pukeko_agg_quant.toml

# the four-state reset simulation on the drop's RTL
QUANT_XCHECK_ARGS = $(foreach file,$(notdir $(wildcard $(QUANT_SRC)/rtl/*.sv)),--replace rtl/$(file)=$(QUANT_SRC)/rtl/$(file))
