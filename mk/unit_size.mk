# ----------------------------------------------------------------------
# unit_size.mk
# Cell count of one unit synthesized alone
# ----------------------------------------------------------------------

# make synth-unit UNIT=hist_xbar FLOW_THREADS=4
UNIT     ?= hist_xbar
UNIT_DIR  = $(BUILD)/unit/$(UNIT)

.PHONY: synth-unit

# The unit takes the flow's synthesis script and register policy with
# the core clock on its own clk port. Its ports carry no budget.
synth-unit:
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/synth
	@echo "== synth $(UNIT)"
	@DESIGN_TOP=$(UNIT) TABLE_DEPTH= SYNTH_DIR=$(UNIT_DIR)/synth SYNTH_SDC=constraints/unit.sdc \
	  $(SYNTH_RUN) > $(UNIT_DIR)/synth/synth.log 2>&1 || { tail -n 40 $(UNIT_DIR)/synth/synth.log; exit 1; }
	@DESIGN_TOP=$(UNIT) TABLE_DEPTH= BUILD=$(UNIT_DIR) $(LAYOUT_RUN) flow/cells.tcl > $(UNIT_DIR)/synth/cells.log 2>&1 \
	  || { tail $(UNIT_DIR)/synth/cells.log; exit 1; }
	@cat $(UNIT_DIR)/synth/cells.rpt
	@grep -E '^(wns|tns) ' $(UNIT_DIR)/synth/synth.log
