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
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_lockstep_tb \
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
