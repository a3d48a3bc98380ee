# ----------------------------------------------------------------------
# eco.mk
# Eco revision built on the base's routed database
# ----------------------------------------------------------------------

include eco/settings.mk

ECO_VARS = $(POST_ROUTE_VARS) ECO_PORT_BUDGET_PCT ECO_PIN_LAYERS ECO_PIN_PITCH \
           ECO_PIN_TOP_OFFSET ECO_STRIPE_CLEARANCE ECO_MAX_WIRE_LENGTH ECO_REPAIR_ROUNDS

$(eval $(call stamp,eco,$(BUILD)/post_route/$(TOP).odb $(BUILD)/post_route/$(TOP).spef eco/eco.tcl $(SDC_FILES) flow/clocks.tcl flow/reports.tcl $(STAGE_COMMON),$(ECO_VARS)))
$(eval $(call stamp,eco_final,$(BUILD)/eco/$(TOP).def flow/gds.py,$(GDS_VARS)))

.PHONY: eco

eco: $(BUILD)/eco/$(TOP).gds

# The eco starts from the base's routed database and leaves the base's
# own stages untouched.
$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def $(BUILD)/eco/$(TOP).v $(BUILD)/eco/$(TOP).spef: $(BUILD)/eco/inputs.sha256
	$(call run_stage,eco,PORT_BUDGET_PCT=$(ECO_PORT_BUDGET_PCT) $(LAYOUT_RUN) eco/eco.tcl)
	$(call stage_picture,eco)
	@cat $(BUILD)/eco/summary.rpt $(BUILD)/eco/changes.rpt $(BUILD)/eco/drc_count.rpt

$(BUILD)/eco/$(TOP).gds: $(BUILD)/eco_final/inputs.sha256
	$(call run_stage,eco_final,GDS_DEF=$(BUILD)/eco/$(TOP).def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py)

# ------------------------------ own checks ----------------------------

# The scan shift through all 8 chains and the four-state run on the eco's
# netlist. The chains are the base's, because the eco adds no flop.
.PHONY: eco-scan-sim eco-xcheck eco-check-clocks eco-check-test-pins eco-equiv

eco-scan-sim: $(BUILD)/eco/$(TOP).v
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/eco/$(TOP).v SCAN_SIM_DIR=$(BUILD)/eco_scan_sim

eco-xcheck: $(BUILD)/eco/$(TOP).v
	@$(MAKE) --no-print-directory xcheck SCAN_NETLIST=$(BUILD)/eco/$(TOP).v XCHECK_DIR=$(BUILD)/eco_xcheck

# Skew and insertion delay of the eco, on its own extracted wires
eco-check-clocks: $(BUILD)/eco/$(TOP).odb
	@$(MAKE) --no-print-directory check-clocks CLOCK_CHECK_ODB=$(BUILD)/eco/$(TOP).odb \
	  CLOCK_CHECK_SPEF=$(BUILD)/eco/$(TOP).spef CLOCK_CHECK_DIR=$(BUILD)/eco_clocks

# scan_en and test_mode at the tester clock on the eco's layout
eco-check-test-pins: $(BUILD)/eco/$(TOP).odb
	@$(MAKE) --no-print-directory check-test-pins TEST_PINS_ODB=$(BUILD)/eco/$(TOP).odb \
	  TEST_PINS_SPEF=$(BUILD)/eco/$(TOP).spef TEST_PINS_DIR=$(BUILD)/eco_test_pins

# The eco's netlist against the frozen RTL, as for the base
eco-equiv: $(BUILD)/eco/$(TOP).v
	@$(MAKE) --no-print-directory equiv-final EQUIV_NETLIST=$(BUILD)/eco/$(TOP).v

OWN_CHECKS += eco-scan-sim eco-xcheck eco-check-clocks eco-check-test-pins eco-equiv

# ------------------------------ picture -------------------------------

# The north-east corner of the eco, where the moved pins stand, reduced
# for its run record.
ECO_PICTURE_AREA = 3890 695 4306.56 1092.42

.PHONY: picture-eco

picture-eco: $(BUILD)/eco/$(TOP).def
	PICTURE_STAGE=eco PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_OUT=$(BUILD)/eco/$(TOP)_east.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture_area.tcl \
	  > $(BUILD)/eco/picture_east.log 2>&1 || { tail $(BUILD)/eco/picture_east.log; exit 1; }
	convert $(BUILD)/eco/$(TOP)_east.png -resize 600x -colors 64 PNG8:$(BUILD)/eco/$(TOP)_east_small.png
