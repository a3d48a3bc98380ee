# ----------------------------------------------------------------------
# test_pins.mk
# Tester timing of scan_en and test_mode
# ----------------------------------------------------------------------

.PHONY: check-test-pins test-check-test-pins

TEST_PINS_CORNERS = slow fast
TEST_PINS_ODB     = $(BUILD)/post_route/$(TOP).odb
TEST_PINS_SPEF    = $(BUILD)/post_route/$(TOP).spef
TEST_PINS_SDC     = constraints/test_pins.sdc
TEST_PINS_DIR     = $(BUILD)/test_pins

# Lines that every corner's report must hold
TEST_PINS_SECTIONS = 'scan_en +scan_flops ' 'scan_en +clock_gates ' 'test_mode +resets ' \
                     'scan_en +[0-9]' 'test_mode +[0-9]' 'rst_core_n bypass ' 'rst_evt_n bypass '

# ------------------------------ check ---------------------------------

# Sign-off holds both pins in both modes, so this check alone times the
# change of scan_en between shift and capture, and test_mode into the
# reset bypass. It reads the routed files as they stand, one corner per
# session.
check-test-pins:
	@mkdir -p $(TEST_PINS_DIR)
	@rm -f $(TEST_PINS_DIR)/check.rpt $(foreach corner,$(TEST_PINS_CORNERS),$(TEST_PINS_DIR)/$(corner).rpt)
	@status=0; \
	  for corner in $(TEST_PINS_CORNERS); do \
	    if ! CHECK_CORNER=$$corner CHECK_ODB=$(TEST_PINS_ODB) CHECK_SPEF=$(TEST_PINS_SPEF) \
	         TEST_PINS_SDC=$(TEST_PINS_SDC) CHECK_REPORT=$(TEST_PINS_DIR)/$$corner.rpt \
	         $(LAYOUT_RUN) scripts/check_test_pins.tcl > $(TEST_PINS_DIR)/$$corner.log 2>&1; then \
	      status=1; \
	    fi; \
	    if [ -s $(TEST_PINS_DIR)/$$corner.rpt ]; then \
	      cat $(TEST_PINS_DIR)/$$corner.rpt >> $(TEST_PINS_DIR)/check.rpt; \
	      for section in $(TEST_PINS_SECTIONS); do \
	        if ! grep -Eq "^$$corner +$$section" $(TEST_PINS_DIR)/$$corner.rpt; then \
	          echo "FAIL $$corner: no line '$$section' in the report" >> $(TEST_PINS_DIR)/check.rpt; \
	          status=1; \
	        fi; \
	      done; \
	    else \
	      echo "FAIL $$corner: the check did not run, see $(TEST_PINS_DIR)/$$corner.log" >> $(TEST_PINS_DIR)/check.rpt; \
	      tail -n 5 $(TEST_PINS_DIR)/$$corner.log >> $(TEST_PINS_DIR)/check.rpt; \
	      status=1; \
	    fi; \
	    echo >> $(TEST_PINS_DIR)/check.rpt; \
	  done; \
	  cat $(TEST_PINS_DIR)/check.rpt; \
	  if [ $$status -ne 0 ]; then echo "test pin check failed, see $(TEST_PINS_DIR)/check.rpt"; fi; \
	  exit $$status

# ------------------------------ bad input -----------------------------

# The check must refuse a routed design with a chain of delay cells in
# front of one leaf of the scan_en tree. The copy is timed with the
# routed SPEF, which leaves the new nets without wires.
test-check-test-pins:
	@mkdir -p $(BUILD)/tests
	CASE_IN=$(TEST_PINS_ODB) CASE_OUT=$(BUILD)/tests/slow_scan_branch.odb \
	  $(LAYOUT_RUN) tests/cases/slow_scan_branch.tcl > $(BUILD)/tests/slow_scan_branch.log 2>&1
	@if $(MAKE) --no-print-directory check-test-pins TEST_PINS_ODB=$(BUILD)/tests/slow_scan_branch.odb \
	      TEST_PINS_DIR=$(BUILD)/tests/slow_scan_branch_pins > $(BUILD)/tests/check_slow_scan_branch.log 2>&1; then \
	  echo "check_test_pins passed a slow scan_en branch"; exit 1; \
	elif grep -q "^FAIL slow scan_en scan_flops setup slack -" $(BUILD)/tests/check_slow_scan_branch.log; then \
	  grep "^FAIL" $(BUILD)/tests/check_slow_scan_branch.log; \
	  echo "check_test_pins refused the slow scan_en branch, as it must"; \
	else \
	  echo "check_test_pins failed for another reason"; cat $(BUILD)/tests/check_slow_scan_branch.log; exit 1; \
	fi

OWN_CHECKS += check-test-pins test-check-test-pins
