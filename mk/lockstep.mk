# ----------------------------------------------------------------------
# lockstep.mk
# Units against their release 1.0 RTL, cycle by cycle
# ----------------------------------------------------------------------

LOCKSTEP_RELEASE ?= 9e475cb
LOCKSTEP_UNITS   ?= hist_xbar config_unit
LOCKSTEP_SEEDS   ?= 1 2 3
LOCKSTEP_CYCLES  ?= 400000
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_DIR     ?= $(BUILD)/lockstep

.PHONY: lockstep

# $(1) is the unit. The release's file of the unit is taken from git and
# its module renamed, so that both versions stand in one testbench.
lockstep_unit = \
  dir=$(LOCKSTEP_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir && \
  git show $(LOCKSTEP_RELEASE):rtl/$(1).sv | sed 's/^module $(1)$$/module $(1)_release/' > $$dir/$(1)_release.sv && \
  grep -q '^module $(1)_release' $$dir/$(1)_release.sv && \
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_lockstep_tb \
    --Mdir $$dir/verilator -o $(1)_lockstep_tb \
    $(LOCKSTEP_RTL)/evc_pkg.sv $(LOCKSTEP_RTL)/clock_gate.sv $(BENCH_CELLS) $(LOCKSTEP_RTL)/$(1).sv \
    $$dir/$(1)_release.sv tests/lockstep/$(1)_lockstep_tb.sv > $$dir/verilator.log 2>&1 \
    || { grep -m 20 '%Error' $$dir/verilator.log; exit 1; }; \
  for seed in $(LOCKSTEP_SEEDS); do \
    $$dir/verilator/$(1)_lockstep_tb +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $$dir/seed_$$seed.log 2>&1; \
    if grep -v '^- ' $$dir/seed_$$seed.log | tail -n 1 | grep -q '^LOCKSTEP PASS' && ! grep -q 'LOCKSTEP FAIL' $$dir/seed_$$seed.log; then \
      printf '%-12s seed %-3s pass  %s\n' $(1) $$seed "$$(grep '^compared' $$dir/seed_$$seed.log)"; \
    else \
      printf '%-12s seed %-3s FAIL\n' $(1) $$seed; grep -m 5 'LOCKSTEP FAIL\|%Error' $$dir/seed_$$seed.log | sed 's/^/    /'; \
      failed=$$((failed + 1)); \
    fi; \
  done

lockstep:
	@failed=0; \
	$(foreach unit,$(LOCKSTEP_UNITS),$(call lockstep_unit,$(unit));) \
	[ $$failed -eq 0 ]

# ------------------------------ own case ------------------------------

# The lockstep run must refuse a crossbar whose queue entries stop taking
# merges at 254, one short of the specified 255.
LOCKSTEP_CASE     = tests/cases/merge_limit.sed
LOCKSTEP_CASE_DIR = $(BUILD)/tests/merge_limit

.PHONY: test-lockstep

test-lockstep:
	@rm -rf $(LOCKSTEP_CASE_DIR) && mkdir -p $(LOCKSTEP_CASE_DIR)/rtl
	@cp $(RTL_FILES) $(LOCKSTEP_CASE_DIR)/rtl/
	@sed -f $(LOCKSTEP_CASE) rtl/hist_xbar.sv > $(LOCKSTEP_CASE_DIR)/rtl/hist_xbar.sv
	@if cmp -s rtl/hist_xbar.sv $(LOCKSTEP_CASE_DIR)/rtl/hist_xbar.sv; then \
	  echo "$(LOCKSTEP_CASE) no longer changes rtl/hist_xbar.sv"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_UNITS=hist_xbar LOCKSTEP_SEEDS=1 \
	      LOCKSTEP_RTL=$(LOCKSTEP_CASE_DIR)/rtl LOCKSTEP_DIR=$(LOCKSTEP_CASE_DIR)/run \
	      > $(LOCKSTEP_CASE_DIR)/lockstep.log 2>&1; then \
	  echo "the lockstep run passed a merge limit of 254"; exit 1; \
	elif grep -q "LOCKSTEP FAIL cycle" $(LOCKSTEP_CASE_DIR)/lockstep.log; then \
	  grep -m 1 "LOCKSTEP FAIL cycle" $(LOCKSTEP_CASE_DIR)/lockstep.log; \
	  echo "the lockstep run refused the merge limit of 254, as it must"; \
	else \
	  tail -n 20 $(LOCKSTEP_CASE_DIR)/lockstep.log; echo "the lockstep run failed for another reason"; exit 1; \
	fi

OWN_CHECKS += lockstep test-lockstep
