# ----------------------------------------------------------------------
# survivors.mk
# Mutant survivors in copies of the RTL
# ----------------------------------------------------------------------

SURVIVOR_DIR    = $(BUILD)/tests/survivors
SURVIVOR_OPEN   = lag_renamed flush_reset pick_head

.PHONY: test-size-code-slots test-count-bit-ten test-repair-then-early test-reclose-behind-batch survivor-runs

# ------------------------------ copies --------------------------------

# $(1) names the survivor. Its script in tests/cases is applied to every
# RTL file of the copy, and must change at least one.
define survivor_copy
	@rm -rf $(SURVIVOR_DIR)/$(1) && mkdir -p $(SURVIVOR_DIR)/$(1)/rtl
	@changed=0; \
	for file in $(RTL_FILES); do \
	  sed -f tests/cases/survivor_$(1).sed $$file > $(SURVIVOR_DIR)/$(1)/$$file; \
	  cmp -s $$file $(SURVIVOR_DIR)/$(1)/$$file || changed=1; \
	done; \
	if [ $$changed -eq 0 ]; then echo "tests/cases/survivor_$(1).sed no longer changes the RTL"; exit 1; fi
	@$(call bench_build,$(BENCH_TOP),$(patsubst rtl/%,$(SURVIVOR_DIR)/$(1)/rtl/%,$(BENCH_SOURCES)),$(SURVIVOR_DIR)/$(1))
endef

# $(1) names the survivor, $(2) the case and $(3) the start of the first
# failure that the case must give
define survivor_refused
	@log=$(SURVIVOR_DIR)/$(1)/$(2).log; \
	if $(SURVIVOR_DIR)/$(1)/verilator/$(BENCH_TOP) +test=owner_row +case=$(2) +period_ns=$(BENCH_PERIOD) \
	     > $$log 2>&1 && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "$(2) passed the RTL with survivor $(1)"; exit 1; \
	elif grep 'BENCH FAIL' $$log | head -n 1 | grep -qF '$(3)'; then \
	  grep -m 1 'BENCH FAIL' $$log; \
	  echo "$(2) refused survivor $(1), as it must"; \
	else \
	  echo "$(2) failed on survivor $(1) for another reason"; tail -n 20 $$log; exit 1; \
	fi
endef

survivor-copy-%: $(BENCH_SOURCES) tests/cases/survivor_%.sed
	$(call survivor_copy,$*)

# ------------------------------ caught --------------------------------

test-size-code-slots: survivor-copy-slot_size
	$(call survivor_refused,slot_size,size_code_slots,size_code_slots: lane 3: event)

test-count-bit-ten: survivor-copy-bank_bit
	$(call survivor_refused,bank_bit,count_bit_ten,count_bit_ten: reply)

test-repair-then-early: survivor-copy-close_step
	$(call survivor_refused,close_step,repair_then_early,repair_then_early: lane 0: event)

# Survivor 5 of the draw on release 1.3's RTL: lane 0's slot 5 keeps the
# order bits behind it when it takes a record again, which deadlocks close
# selection once an entry closes again while its batch still waits.
# The run stops either on close selection's assertion that some slot heads
# the order while any is full, or on lane 0's hang.
RECLOSE_LOG = $(SURVIVOR_DIR)/order_bit/reclose_behind_batch.log

test-reclose-behind-batch: survivor-copy-order_bit
	@if $(SURVIVOR_DIR)/order_bit/verilator/$(BENCH_TOP) +test=owner_row +case=reclose_behind_batch \
	      +period_ns=$(BENCH_PERIOD) > $(RECLOSE_LOG) 2>&1 && ! grep -q 'BENCH FAIL' $(RECLOSE_LOG); then \
	  echo "reclose_behind_batch passed the RTL with survivor order_bit"; exit 1; \
	fi; \
	first=$$(grep -m 1 'BENCH FAIL\|Assertion failed' $(RECLOSE_LOG)); \
	if echo "$$first" | grep -qF 'cluster 5 oldest: lane 0 hung' \
	   || echo "$$first" | grep -qF 'Assertion failed in anise_evc_tb.dut.g_lane[0].u_lane.u_close_select'; then \
	  echo "$$first"; echo "reclose_behind_batch refused survivor order_bit, as it must"; \
	else \
	  echo "reclose_behind_batch failed on survivor order_bit for another reason"; tail -n 20 $(RECLOSE_LOG); exit 1; \
	fi

OWN_CHECKS += test-size-code-slots test-count-bit-ten test-repair-then-early test-reclose-behind-batch

# ------------------------------- open ---------------------------------

# Every run of the testbench on each survivor that no input at the ports
# shows. Each should pass. This records the runs and checks nothing.
survivor-runs: $(SURVIVOR_OPEN:%=survivor-copy-%)
	@failed=0; \
	for name in $(SURVIVOR_OPEN); do \
	  for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(SURVIVOR_DIR)/$$name/verilator/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	      > $(SURVIVOR_DIR)/$$name/$$run.log 2>&1; \
	    $(call bench_report,$$name/$$run,$(SURVIVOR_DIR)/$$name/$$run.log); \
	  done; \
	done
