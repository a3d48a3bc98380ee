# ----------------------------------------------------------------------
# port_budgets.mk
# Lane port budgets of the eco's sign-off SDC
# ----------------------------------------------------------------------

# Sign-off merges the locked limits ahead of the eco's own file and binds
# the first entry that matches a port, so its check of the eco's SDC stays
# at the locked 40%. This check holds every hit and event port of the SDC
# that the eco's sign-off reads to the eco's own budget.
.PHONY: check-eco-budgets test-check-eco-budgets

ECO_BUDGET_CONFIG = signoff/eco.toml
ECO_BUDGET_DIR    = $(BUILD)/eco_budgets

eco_sdc_pct = $(shell sed -n 's/^port_budget_pct *= *"\([0-9.]*\)".*/\1/p' $(1))

check-eco-budgets: $(BUILD)/eco/$(TOP).odb
	@mkdir -p $(ECO_BUDGET_DIR)
	@pct="$(call eco_sdc_pct,$(ECO_BUDGET_CONFIG))"; \
	  if [ -z "$$pct" ]; then echo "no port_budget_pct in $(ECO_BUDGET_CONFIG)"; exit 1; fi; \
	  CHECK_ODB=$< CHECK_DIR=$(ECO_BUDGET_DIR) CHECK_SDC_PCT=$$pct CHECK_TARGET_PCT=$(ECO_PORT_BUDGET_PCT) \
	    $(LAYOUT_RUN) scripts/check_port_budgets.tcl > $(ECO_BUDGET_DIR)/check.log 2>&1; status=$$?; \
	  if [ -s $(ECO_BUDGET_DIR)/check.rpt ]; then tail -n 1 $(ECO_BUDGET_DIR)/check.rpt; else tail -n 5 $(ECO_BUDGET_DIR)/check.log; fi; \
	  exit $$status

# The check must refuse the eco's sign-off file with the budget left at 40%.
test-check-eco-budgets: $(BUILD)/eco/$(TOP).odb
	@mkdir -p $(BUILD)/tests/eco_budget_40
	@sed 's/^port_budget_pct *= *"[0-9.]*"/port_budget_pct = "40"/' $(ECO_BUDGET_CONFIG) > $(BUILD)/tests/eco_budget_40/eco.toml
	@if $(MAKE) --no-print-directory check-eco-budgets ECO_BUDGET_CONFIG=$(BUILD)/tests/eco_budget_40/eco.toml \
	      ECO_BUDGET_DIR=$(BUILD)/tests/eco_budget_40 > $(BUILD)/tests/eco_budget_40/test.log 2>&1; then \
	  echo "the port budget check passed an eco SDC at 40%"; exit 1; \
	elif grep -q "under the target 272" $(BUILD)/tests/eco_budget_40/check.rpt; then \
	  grep -m 1 "^FAIL" $(BUILD)/tests/eco_budget_40/check.rpt; \
	  echo "the port budget check refused the eco SDC at 40%, as it must"; \
	else \
	  echo "the port budget check failed for another reason"; tail -n 20 $(BUILD)/tests/eco_budget_40/test.log; exit 1; \
	fi

OWN_CHECKS += check-eco-budgets test-check-eco-budgets
