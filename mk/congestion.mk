# ----------------------------------------------------------------------
# congestion.mk
# Congestion map and routed nets of the global route
# ----------------------------------------------------------------------

.PHONY: congestion congestion-map congestion-nets

CONGESTION_DIR       = $(BUILD)/congestion
CONGESTION_ODB       = $(BUILD)/groute/$(TOP).odb
CONGESTION_DEF       = $(BUILD)/groute/$(TOP).def
CONGESTION_REPORT    = $(BUILD)/groute/congestion.rpt
CONGESTION_COUNT     = $(BUILD)/groute/overflow.rpt
CONGESTION_ROUTED    = $(BUILD)/post_route/$(TOP).odb
CONGESTION_SPEF      = $(BUILD)/post_route/$(TOP).spef
CONGESTION_DRC       = $(BUILD)/route/drc.rpt $(BUILD)/post_route/drc.rpt

# Every overflowing gcell edge of the base runs north-south, and all of
# them lie in the histogram cluster, so the map shows the vertical layers
# over the six banks and the south band below them.
CONGESTION_DIRECTION = Vertical
CONGESTION_AREA      = 1550 0 2750 1092.42
CONGESTION_WIDTH     = 1000

# Nets within this much of the worst setup slack count as critical
CONGESTION_NEAR_NS   = 0.5
CONGESTION_LIST      = 12

export CONGESTION_DIR CONGESTION_DEF CONGESTION_REPORT CONGESTION_COUNT CONGESTION_SPEF \
       CONGESTION_DRC CONGESTION_DIRECTION CONGESTION_AREA CONGESTION_WIDTH \
       CONGESTION_NEAR_NS CONGESTION_LIST

congestion: congestion-map congestion-nets

# ------------------------------ global route --------------------------

# The targets read the stage outputs as they stand and never rebuild
# them. The table is written again on every call.
.PHONY: congestion-grid

congestion-grid:
	@mkdir -p $(CONGESTION_DIR)
	@CONGESTION_ODB=$(CONGESTION_ODB) $(LAYOUT_RUN) scripts/congestion_grid.tcl \
	  > $(CONGESTION_DIR)/grid.log 2>&1 || { tail $(CONGESTION_DIR)/grid.log; exit 1; }
	@grep '^gcell grid' $(CONGESTION_DIR)/grid.log

# ------------------------------ map -----------------------------------

# The map is drawn by OpenROAD, like the stage pictures, and reduced for
# the run record.
congestion-map: congestion-grid
	@QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  scripts/congestion_map.tcl > $(CONGESTION_DIR)/map.log 2>&1 || { tail $(CONGESTION_DIR)/map.log; exit 1; }
	convert $(CONGESTION_DIR)/$(TOP)_congestion.png -colors 64 PNG8:$(CONGESTION_DIR)/$(TOP)_congestion_small.png

# ------------------------------ routed nets ---------------------------

congestion-nets: congestion-grid
	@CONGESTION_ODB=$(CONGESTION_ROUTED) $(LAYOUT_RUN) scripts/congestion_nets.tcl \
	  > $(CONGESTION_DIR)/nets.log 2>&1 || { tail $(CONGESTION_DIR)/nets.log; exit 1; }
	@cat $(CONGESTION_DIR)/nets.rpt
