# ----------------------------------------------------------------------
# eco_compare.mk
# Clock network and instance count of the eco
# ----------------------------------------------------------------------

.PHONY: check-eco test-check-eco-clock test-check-eco-count

ECO_BASE_ODB       = $(BUILD)/post_route/$(TOP).odb
ECO_ODB            = $(BUILD)/eco/$(TOP).odb
ECO_COMPARE_DIR    = $(BUILD)/eco_compare
ECO_MOVE_LIMIT_PCT = 3
ECO_FILLER_CELLS   = sg13g2_fill_* sg13g2_decap_*

# ------------------------------ check ---------------------------------

# Each database is listed in a session of its own, and the two listings
# are compared. The base is read as it stands and never rebuilt, while the
# eco is a prerequisite by path, so the check fails plainly without it.
define eco_listing
	@LISTING_ODB=$(1) LISTING_OUT=$(2).lst $(LAYOUT_RUN) scripts/eco_listing.tcl > $(2).log 2>&1 || \
	  { tail -n 5 $(2).log; echo "FAIL listing of $(1), see $(2).log"; exit 1; }
	@tail -n 1 $(2).log
endef

check-eco: $(ECO_ODB)
	@mkdir -p $(ECO_COMPARE_DIR)
	@rm -f $(ECO_COMPARE_DIR)/base.lst $(ECO_COMPARE_DIR)/eco.lst $(ECO_COMPARE_DIR)/compare.rpt
	$(call eco_listing,$(ECO_BASE_ODB),$(ECO_COMPARE_DIR)/base)
	$(call eco_listing,$(ECO_ODB),$(ECO_COMPARE_DIR)/eco)
	@python3 scripts/compare_eco.py $(ECO_COMPARE_DIR)/base.lst $(ECO_COMPARE_DIR)/eco.lst \
	  --report $(ECO_COMPARE_DIR)/compare.rpt --limit-pct $(ECO_MOVE_LIMIT_PCT) \
	  $(foreach pattern,$(ECO_FILLER_CELLS),--filler '$(pattern)')

# ------------------------------ tests ---------------------------------

# The bad copies start from the eco where it exists, and from the base
# before that. Each must fail for its own reason.
ECO_CASE_IN = $(if $(wildcard $(ECO_ODB)),$(ECO_ODB),$(ECO_BASE_ODB))

test-check-eco-clock:
	@mkdir -p $(BUILD)/tests
	@echo "bad copy of $(ECO_CASE_IN)"
	@CASE_IN=$(ECO_CASE_IN) CASE_OUT=$(BUILD)/tests/eco_moved_clock_buffer.odb \
	  $(LAYOUT_RUN) tests/cases/moved_clock_buffer.tcl > $(BUILD)/tests/eco_moved_clock_buffer.log 2>&1 || \
	  { tail -n 5 $(BUILD)/tests/eco_moved_clock_buffer.log; exit 1; }
	@grep "^moved clock buffer" $(BUILD)/tests/eco_moved_clock_buffer.log
	@buffer=$$(sed -n 's/^moved clock buffer: \([^ ]*\) .*/\1/p' $(BUILD)/tests/eco_moved_clock_buffer.log); \
	  if $(MAKE) --no-print-directory check-eco ECO_ODB=$(BUILD)/tests/eco_moved_clock_buffer.odb \
	      ECO_COMPARE_DIR=$(BUILD)/tests/eco_moved_clock_buffer > $(BUILD)/tests/check_eco_moved_clock_buffer.log 2>&1; then \
	    echo "the eco comparison passed a moved clock buffer"; exit 1; \
	  elif grep -qF "FAIL clock: clock cell $$buffer (" $(BUILD)/tests/check_eco_moved_clock_buffer.log; then \
	    grep "^FAIL" $(BUILD)/tests/check_eco_moved_clock_buffer.log; \
	    echo "the eco comparison refused the moved clock buffer, as it must"; \
	  else \
	    echo "the eco comparison failed for another reason"; cat $(BUILD)/tests/check_eco_moved_clock_buffer.log; exit 1; \
	  fi

test-check-eco-count:
	@mkdir -p $(BUILD)/tests
	@echo "bad copy of $(ECO_CASE_IN)"
	@CASE_IN=$(ECO_CASE_IN) CASE_OUT=$(BUILD)/tests/eco_many_moved.odb \
	  $(LAYOUT_RUN) tests/cases/many_moved.tcl > $(BUILD)/tests/eco_many_moved.log 2>&1 || \
	  { tail -n 5 $(BUILD)/tests/eco_many_moved.log; exit 1; }
	@grep "^moved" $(BUILD)/tests/eco_many_moved.log
	@if $(MAKE) --no-print-directory check-eco ECO_ODB=$(BUILD)/tests/eco_many_moved.odb \
	      ECO_COMPARE_DIR=$(BUILD)/tests/eco_many_moved > $(BUILD)/tests/check_eco_many_moved.log 2>&1; then \
	  echo "the eco comparison passed a count over the limit"; exit 1; \
	elif grep -q "^FAIL count: " $(BUILD)/tests/check_eco_many_moved.log; then \
	  grep -E "^(added|moved|FAIL)" $(BUILD)/tests/check_eco_many_moved.log; \
	  echo "the eco comparison refused the count, as it must"; \
	else \
	  echo "the eco comparison failed for another reason"; cat $(BUILD)/tests/check_eco_many_moved.log; exit 1; \
	fi

OWN_CHECKS += check-eco test-check-eco-clock test-check-eco-count
