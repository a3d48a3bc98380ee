# ----------------------------------------------------------------------
# assertions.mk
# Bench runs from zeros and all ones with assertions on
# ----------------------------------------------------------------------

ASSERT_DIR       = $(BUILD)/assertions
ASSERT_BINARY    = $(ASSERT_DIR)/verilator/$(BENCH_TOP)
ASSERT_STARTS    = zeros ones
ASSERT_CASE      = tests/cases/step_tie.sed
ASSERT_CASE_FILE = rtl/close_select.sv
ASSERT_CASE_DIR  = $(BUILD)/tests/step_tie
ASSERT_CASE_RUN  = workload
ASSERT_CASE_TEXT = more than one close slot heads the close order

.PHONY: bench-assertions test-bench-assertions

# $(1) is the source list and $(2) the build folder
assert_build = mkdir -p $(2) && \
  verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module $(BENCH_TOP) --Mdir $(2)/verilator -o $(BENCH_TOP) \
    $(1) > $(2)/verilator.log 2>&1 || { grep -m 20 '%Error' $(2)/verilator.log; exit 1; }

# $(1) is the binary, $(2) the run, $(3) the log and $(4) the start (zeros
# or ones)
assert_run = $(1) +test=$(2) +period_ns=$(BENCH_PERIOD) \
  +verilator+rand+reset+$$([ $(4) = ones ] && echo 1 || echo 0) > $(3) 2>&1

# ------------------------------ all runs ------------------------------

$(ASSERT_BINARY): $(BENCH_SOURCES)
	@$(call assert_build,$(BENCH_SOURCES),$(ASSERT_DIR))

# A run passes only when it exits cleanly, ends on BENCH PASS and printed
# no failed assertion or other error.
bench-assertions: $(ASSERT_BINARY)
	@failed=0; \
	for start in $(ASSERT_STARTS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(ASSERT_DIR)/$$run.$$start.log; \
	    $(call assert_run,$(ASSERT_BINARY),$$run,$$log,$$start); status=$$?; \
	    if [ $$status -eq 0 ] \
	       && grep -v '^- ' $$log | grep -v '^$$' | tail -n 1 | grep -q '^BENCH PASS' \
	       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	      printf '%-12s %-5s pass\n' $$run $$start; \
	    else \
	      printf '%-12s %-5s FAIL (exit %d)\n' $$run $$start $$status; failed=$$((failed + 1)); \
	      grep -m 3 'BENCH FAIL\|%Error' $$log | sed 's/^/    /'; \
	    fi; \
	  done; \
	done; \
	echo "bench from zeros and all ones with assertions: $$failed of $$(( $(words $(BENCH_RUNS)) * $(words $(ASSERT_STARTS)) )) runs failed"; \
	[ $$failed -eq 0 ]

# ------------------------------ own case ------------------------------

# The close order assertion must stop a run whose close selection leaves
# two records of one step, written in the same cycle, unordered.
test-bench-assertions: $(BENCH_SOURCES) $(ASSERT_CASE)
	@rm -rf $(ASSERT_CASE_DIR) && mkdir -p $(ASSERT_CASE_DIR)/rtl
	@cp $(RTL_FILES) $(ASSERT_CASE_DIR)/rtl/
	@sed -f $(ASSERT_CASE) $(ASSERT_CASE_FILE) > $(ASSERT_CASE_DIR)/$(ASSERT_CASE_FILE)
	@if cmp -s $(ASSERT_CASE_FILE) $(ASSERT_CASE_DIR)/$(ASSERT_CASE_FILE); then \
	  echo "$(ASSERT_CASE) no longer changes $(ASSERT_CASE_FILE)"; exit 1; \
	fi
	@$(call assert_build,$(patsubst rtl/%,$(ASSERT_CASE_DIR)/rtl/%,$(BENCH_SOURCES)),$(ASSERT_CASE_DIR))
	@log=$(ASSERT_CASE_DIR)/$(ASSERT_CASE_RUN).log; \
	if $(call assert_run,$(ASSERT_CASE_DIR)/verilator/$(BENCH_TOP),$(ASSERT_CASE_RUN),$$log,ones); then \
	  echo "the bench passed a tie in the close order"; exit 1; \
	elif grep -q 'Assertion failed' $$log && grep 'Assertion failed' $$log | head -n 1 | grep -qF '$(ASSERT_CASE_TEXT)'; then \
	  grep -m 1 'Assertion failed' $$log; \
	  echo "the close order assertion stopped the run, as it must"; \
	else \
	  echo "the run failed for another reason"; tail -n 20 $$log; exit 1; \
	fi

OWN_CHECKS += bench-assertions test-bench-assertions
