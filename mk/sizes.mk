# ----------------------------------------------------------------------
# sizes.mk
# Cells by unit and structure, from a hierarchical synthesis
# ----------------------------------------------------------------------

.PHONY: sizes test-sizes

SIZES_DIR        = $(BUILD)/sizes
SIZES_UNITS      = scripts/size_units.txt
SIZES_STRUCTURES = scripts/size_structures.txt
SIZES_NETLIST   ?= $(SIZES_DIR)/$(TOP).v
SIZES_REPORT    ?= $(SIZES_DIR)/units.rpt

# The hierarchical synthesis reads what the flow's synthesis reads, so
# that the units add up to about the flat netlist.
$(eval $(call stamp,sizes,$(RTL_FILES) $(SDC_FILES) tools/sizes.tcl $(STAGE_COMMON),$(SYNTH_VARS)))

$(SIZES_DIR)/$(TOP).v: $(SIZES_DIR)/inputs.sha256
	$(call run_stage,sizes,SIZES_DIR=$(SIZES_DIR) SYNTH_SDC=$(FLOW_SDC) TEST_PINS_FREE=$(TEST_PINS_FREE) $(SYNTH) tools/sizes.tcl)

SIZES_COUNT = python3 scripts/unit_sizes.py --top $(TOP) --lib $(SLOW_LIB) \
              $(addprefix --macro-lib ,$(MACRO_SLOW_LIBS)) --units $(SIZES_UNITS)

# The report is kept only when every unit was found.
sizes: $(SIZES_NETLIST) scripts/unit_sizes.py $(SIZES_UNITS) $(SIZES_STRUCTURES)
	@mkdir -p $(dir $(SIZES_REPORT))
	@if $(SIZES_COUNT) --structures $(SIZES_STRUCTURES) --netlist $(SIZES_NETLIST) \
	      --report $(SIZES_REPORT).new > /dev/null; then \
	  mv $(SIZES_REPORT).new $(SIZES_REPORT); \
	  sed -n '/^Cells per copy/,/^$$/p' $(SIZES_REPORT); \
	  echo "size report: every unit of $(SIZES_UNITS) found, see $(SIZES_REPORT)"; \
	else \
	  grep "^FAIL" $(SIZES_REPORT).new; rm -f $(SIZES_REPORT); \
	  echo "size report failed, see $(SIZES_REPORT).new"; exit 1; \
	fi

# The report must refuse a netlist in which the histogram links have lost
# their instance names.
test-sizes: $(SIZES_DIR)/$(TOP).v
	@mkdir -p $(BUILD)/tests/sizes
	@sed 's/^\( *hist_link\S* \)u_hist_link (/\1u_link (/' $< > $(BUILD)/tests/sizes/no_link.v
	@if $(MAKE) --no-print-directory sizes SIZES_NETLIST=$(BUILD)/tests/sizes/no_link.v \
	      SIZES_REPORT=$(BUILD)/tests/sizes/units.rpt > $(BUILD)/tests/sizes/test.log 2>&1; then \
	  echo "the size report passed a netlist without hist_link"; exit 1; \
	elif grep -q "^FAIL missing unit: g_lane\[0\].u_lane/u_hist_link (hist_link): no such instance" \
	      $(BUILD)/tests/sizes/test.log; then \
	  grep -m 1 "^FAIL" $(BUILD)/tests/sizes/test.log; \
	  echo "the size report refused the netlist without hist_link, as it must"; \
	else \
	  echo "the size report failed for another reason"; tail -n 20 $(BUILD)/tests/sizes/test.log; exit 1; \
	fi

OWN_CHECKS += sizes test-sizes
