# Power by unit and by kind from a sign-off run, as tables for the plan

POWER_CONFIG ?= signoff/pukeko_agg.toml
POWER_RUN ?= $(BUILD)/signoff/$(basename $(notdir $(POWER_CONFIG)))
# for example --list FILE, every quiet register on a free-running clock
POWER_ARGS ?=

.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(POWER_RUN) --config $(POWER_CONFIG) $(POWER_ARGS)
