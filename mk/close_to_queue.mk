# ----------------------------------------------------------------------
# close_to_queue.mk
# The lane's latency assertion against records inside the lookup
# ----------------------------------------------------------------------

# The assertion close_to_queue of the RTL frozen at 08ff6a8 took a close
# with no record offered to the lookup and no event waiting as an idle
# lookup path, but records in the lookup's SRAM read and in the stage
# after it go ahead of the close when the event side holds them. The two
# owner_row cases below close clusters behind such records, while a reply
# holds event queue 0 and while a stopped reader fills event queue 3. Built
# with assertions on, that RTL must stop each of them on close_to_queue.
# The current RTL passes them in owner_row.
CLOSE_QUEUE_COMMIT = 08ff6a8
CLOSE_QUEUE_DIR    = $(BUILD)/tests/close_to_queue
CLOSE_QUEUE_CASES  = close_behind_reply close_behind_full_queue
CLOSE_QUEUE_TEXT   = close_to_queue

# The current assertion must stop a run whose lookup presents every event
# a cycle late.
LATE_EVENT_CASE = tests/cases/late_event.sed
LATE_EVENT_FILE = rtl/model_lookup.sv
LATE_EVENT_DIR  = $(BUILD)/tests/late_event
LATE_EVENT_RUN  = close_behind_full_queue

.PHONY: test-close-to-queue test-late-event

# $(1) is the binary, $(2) the case, $(3) the log. The run must fail, and
# among its failed assertions must be close_to_queue.
define close_queue_run
$(1) +test=owner_row +case=$(2) +period_ns=$(BENCH_PERIOD) +verilator+error+limit+20 > $(3) 2>&1; status=$$?; \
if [ $$status -eq 0 ] && ! grep -q 'Assertion failed' $(3); then \
  echo "$(2) passed"; failed=1; \
elif grep 'Assertion failed' $(3) | grep -qF '$(CLOSE_QUEUE_TEXT)'; then \
  echo "$(2): $$(grep 'Assertion failed' $(3) | grep -m 1 -F '$(CLOSE_QUEUE_TEXT)')" | cut -c 1-240; \
else \
  echo "$(2) failed for another reason:"; grep -m 3 'Assertion failed\|BENCH FAIL\|%Error' $(3) | sed 's/^/    /'; failed=1; \
fi
endef

test-close-to-queue: $(BENCH_FILES) $(BENCH_CELLS)
	@if [ -z "$(call release_rtl,$(CLOSE_QUEUE_COMMIT))" ]; then echo "commit $(CLOSE_QUEUE_COMMIT) is not in the repository's history"; exit 1; fi
	@rm -rf $(CLOSE_QUEUE_DIR) && mkdir -p $(CLOSE_QUEUE_DIR)
	@git archive $(CLOSE_QUEUE_COMMIT) rtl | tar -x -C $(CLOSE_QUEUE_DIR)
	@$(call assert_build,$(addprefix $(CLOSE_QUEUE_DIR)/,$(call release_rtl,$(CLOSE_QUEUE_COMMIT))) $(SRAM_FILES) $(BENCH_CELLS) $(BENCH_FILES),$(CLOSE_QUEUE_DIR))
	@failed=0; \
	for case in $(CLOSE_QUEUE_CASES); do \
	  $(call close_queue_run,$(CLOSE_QUEUE_DIR)/verilator/$(BENCH_TOP),$$case,$(CLOSE_QUEUE_DIR)/$$case.log); \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "the RTL of $(CLOSE_QUEUE_COMMIT) stopped both cases on $(CLOSE_QUEUE_TEXT), as it must"

test-late-event: $(BENCH_SOURCES) $(LATE_EVENT_CASE)
	@rm -rf $(LATE_EVENT_DIR) && mkdir -p $(LATE_EVENT_DIR)/rtl
	@cp $(RTL_FILES) $(LATE_EVENT_DIR)/rtl/
	@sed -f $(LATE_EVENT_CASE) $(LATE_EVENT_FILE) > $(LATE_EVENT_DIR)/$(LATE_EVENT_FILE)
	@if cmp -s $(LATE_EVENT_FILE) $(LATE_EVENT_DIR)/$(LATE_EVENT_FILE); then \
	  echo "$(LATE_EVENT_CASE) no longer changes $(LATE_EVENT_FILE)"; exit 1; \
	fi
	@$(call assert_build,$(patsubst rtl/%,$(LATE_EVENT_DIR)/rtl/%,$(BENCH_SOURCES)),$(LATE_EVENT_DIR))
	@failed=0; \
	$(call close_queue_run,$(LATE_EVENT_DIR)/verilator/$(BENCH_TOP),$(LATE_EVENT_RUN),$(LATE_EVENT_DIR)/$(LATE_EVENT_RUN).log); \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "close_to_queue stopped the run with late events, as it must"

OWN_CHECKS += test-close-to-queue test-late-event
