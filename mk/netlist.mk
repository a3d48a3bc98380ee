# ----------------------------------------------------------------------
# netlist.mk
# Logic netlist of the routed base
# ----------------------------------------------------------------------

# Written beside the database, for the proof against the frozen RTL. The
# rule reads the routed stage as it stands and adds nothing to its inputs.
$(BUILD)/post_route/$(TOP).v: $(BUILD)/post_route/$(TOP).odb scripts/write_netlist.tcl
	@NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(BUILD)/post_route/netlist.log 2>&1 || \
	  { tail $(BUILD)/post_route/netlist.log; exit 1; }
	@grep '^netlist:' $(BUILD)/post_route/netlist.log

# ------------------------------ same netlist --------------------------

# The RTL of commit SYNTH_COMPARE_COMMIT, synthesized by this tree's flow
# and settings, must give the current netlist byte for byte, as a change
# to assertions alone does. The RTL frozen at 08ff6a8 differs from the
# current one only in the assertion close_to_queue. The test compares
# against release 1.2's RTL, whose logic differs, and must see the check
# refuse it.
SYNTH_COMPARE_COMMIT ?= 08ff6a8
SYNTH_COMPARE_DIR    ?= $(BUILD)/synth_compare/$(SYNTH_COMPARE_COMMIT)
SYNTH_COMPARE_BAD     = f6b0553

.PHONY: synth-unchanged test-synth-unchanged

synth-unchanged: $(BUILD)/synth/$(TOP).v
	@if [ -z "$(call release_rtl,$(SYNTH_COMPARE_COMMIT))" ]; then \
	  echo "commit $(SYNTH_COMPARE_COMMIT) is not in the repository's history"; exit 1; \
	fi
	@rm -rf $(SYNTH_COMPARE_DIR) && mkdir -p $(SYNTH_COMPARE_DIR)/src
	@git archive $(SYNTH_COMPARE_COMMIT) rtl | tar -x -C $(SYNTH_COMPARE_DIR)/src
	@$(MAKE) --no-print-directory synth BUILD=$(SYNTH_COMPARE_DIR)/build \
	    RTL_FILES="$(addprefix $(SYNTH_COMPARE_DIR)/src/,$(call release_rtl,$(SYNTH_COMPARE_COMMIT)))" \
	    > $(SYNTH_COMPARE_DIR)/synth.log 2>&1 || { tail $(SYNTH_COMPARE_DIR)/synth.log; exit 1; }
	@if cmp -s $(SYNTH_COMPARE_DIR)/build/synth/$(TOP).v $(BUILD)/synth/$(TOP).v; then \
	  echo "the RTL of $(SYNTH_COMPARE_COMMIT) synthesizes to the current netlist, sha256 $$(sha256sum < $(BUILD)/synth/$(TOP).v | cut -c 1-16)"; \
	else \
	  echo "the RTL of $(SYNTH_COMPARE_COMMIT) synthesizes to another netlist than the current RTL"; exit 1; \
	fi

test-synth-unchanged: $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/tests
	@if $(MAKE) --no-print-directory synth-unchanged SYNTH_COMPARE_COMMIT=$(SYNTH_COMPARE_BAD) \
	      > $(BUILD)/tests/synth_unchanged.log 2>&1; then \
	  echo "the netlist check passed the RTL of $(SYNTH_COMPARE_BAD)"; exit 1; \
	elif grep -q "synthesizes to another netlist" $(BUILD)/tests/synth_unchanged.log; then \
	  echo "the netlist check refused the RTL of $(SYNTH_COMPARE_BAD), as it must"; \
	else \
	  tail -n 20 $(BUILD)/tests/synth_unchanged.log; echo "the netlist check failed for another reason"; exit 1; \
	fi

OWN_CHECKS += synth-unchanged test-synth-unchanged
