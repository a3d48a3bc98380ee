# ----------------------------------------------------------------------
# placement_spread.mk
# Where each unit's cells stand in a placed or routed base
# ----------------------------------------------------------------------

.PHONY: placement-spread

# SPREAD_DEF=$(BUILD)/place/$(TOP).def judges a placement before routing.
SPREAD_DIR  = $(BUILD)/spread
SPREAD_DEF ?= $(BUILD)/post_route/$(TOP).def

# Nets of more pins than this (clocks, resets, enables) do not carry a
# unit to the cells they reach.
SPREAD_MAX_PINS = 16

# A logic cell this far in x from its unit's registers is counted as far.
SPREAD_FAR_UM = 1000

# The columns of the specification's floorplan (section 6.1) from the
# core's west edge at 10.08 um: lane 0, model pair 0 and 1, lane 1, the
# histogram cluster, lane 2, model pair 2 and 3, lane 3.
SPREAD_COLUMNS = lane0:10.08:702.08 model01:702.08:950.08 lane1:950.08:1642.08 \
                 hist:1642.08:2664.08 lane2:2664.08:3356.08 model23:3356.08:3604.08 \
                 lane3:3604.08:4296.08

# The report reads the DEF as it stands and never rebuilds it.
placement-spread:
	@test -f $(SPREAD_DEF) || { echo "$(SPREAD_DEF) is missing: run the stage that writes it first"; exit 1; }
	@mkdir -p $(SPREAD_DIR)
	python3 scripts/placement_spread.py $(SPREAD_DEF) $(SPREAD_DIR)/placement_spread.rpt \
	  $(SPREAD_MAX_PINS) $(SPREAD_FAR_UM) $(SPREAD_COLUMNS)
	@cat $(SPREAD_DIR)/placement_spread.rpt
