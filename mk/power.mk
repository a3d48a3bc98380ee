# ----------------------------------------------------------------------
# power.mk
# Sign-off power of the block by group
# ----------------------------------------------------------------------

.PHONY: power-groups

# A sign-off run folder that holds the power check's output
POWER_RUN ?= $(BUILD)/signoff/anise_evc-base

# Groups the power of every instance of the run by clock tree, registers,
# SRAMs, logic and ports, with the clock pin power of the registers. Logic
# takes the unit of the nearest register that it feeds.
power-groups:
	python3 scripts/power_groups.py \
	  --instances $(POWER_RUN)/power/instances.tsv \
	  --netlist $(POWER_RUN)/layout/final.v \
	  --activity $(POWER_RUN)/activity/activity.tcl \
	  --period-ns $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	  $(POWER_GROUPS_FLAGS)
