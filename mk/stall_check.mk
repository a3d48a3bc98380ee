# ----------------------------------------------------------------------
# stall_check.mk
# Stall check refusing release 1.1's RTL
# ----------------------------------------------------------------------

STALL_RELEASE     = 5b90407
STALL_RELEASE_DIR = $(BUILD)/tests/stall_release

# Release 1.1 holds hit_ready low for a cycle at a frame end that carries
# a pixel, at an applied row end and at a new frame. Each run below sends
# such words and must fail first on the stall check. An owner row case is
# given as owner_row:NAME.
STALL_RELEASE_RUNS = owner_row:frame_end_pixel owner_row:new_frame_mid_row row_errors

# Read only when the rule runs
STALL_RELEASE_RTL = $(shell git show $(STALL_RELEASE):design.json 2>/dev/null \
  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)

.PHONY: test-stall-check

test-stall-check: $(BENCH_FILES) $(BENCH_CELLS)
	@if [ -z "$(STALL_RELEASE_RTL)" ]; then echo "release $(STALL_RELEASE) is not in the repository's history"; exit 1; fi
	@rm -rf $(STALL_RELEASE_DIR) && mkdir -p $(STALL_RELEASE_DIR)
	@git archive $(STALL_RELEASE) rtl | tar -x -C $(STALL_RELEASE_DIR)
	@$(call bench_build,$(BENCH_TOP),$(addprefix $(STALL_RELEASE_DIR)/,$(STALL_RELEASE_RTL)) $(SRAM_FILES) $(BENCH_CELLS) $(BENCH_FILES),$(STALL_RELEASE_DIR))
	@failed=0; \
	for run in $(STALL_RELEASE_RUNS); do \
	  test=$${run%%:*}; \
	  case=$${run#*:}; \
	  if [ "$$case" = "$$run" ]; then \
	    args="+test=$$test"; text="ns: stall check: lane"; \
	  else \
	    args="+test=$$test +case=$$case"; text="$$case: stall check: lane"; \
	  fi; \
	  log=$(STALL_RELEASE_DIR)/$$case.log; \
	  $(STALL_RELEASE_DIR)/verilator/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 'BENCH FAIL' $$log); \
	  if [ -z "$$first" ]; then \
	    echo "$$run passed on release $(STALL_RELEASE)"; failed=1; \
	  elif echo "$$first" | grep -qF "$$text"; then \
	    echo "$$run: $$first" | cut -c 1-240; \
	  else \
	    echo "$$run failed on release $(STALL_RELEASE) for another reason: $$first"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "the stall check refused release $(STALL_RELEASE), as it must"

OWN_CHECKS += test-stall-check
