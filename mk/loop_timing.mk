# ----------------------------------------------------------------------
# loop_timing.mk
# Grow loop timing at placement with the sign-off derate
# ----------------------------------------------------------------------

.PHONY: loop-timing

LOOP_DERATE_PCT = 5
export LOOP_DERATE_PCT

# A report of the placed base; it never rebuilds the placement.
loop-timing:
	@test -f $(BUILD)/place/$(TOP).odb || { echo "$(BUILD)/place/$(TOP).odb is missing: run make place first"; exit 1; }
	@mkdir -p $(BUILD)/loop_timing
	$(call run_stage,loop_timing,$(LAYOUT_RUN) flow/loop_timing.tcl)
	@cat $(BUILD)/loop_timing/summary.rpt
