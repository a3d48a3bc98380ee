# ----------------------------------------------------------------------
# stall_check.mk
# Stall check refusing the RTL of releases 1.1 and 1.2
# ----------------------------------------------------------------------

# Release 1.1 holds hit_ready low for a cycle at a frame end that carries
# a pixel, at an applied row end and at a new frame. Each run below sends
# such words and must fail first on the stall check. An owner row case is
# given as owner_row:NAME.
STALL_RELEASE      = 5b90407
STALL_RELEASE_DIR  = $(BUILD)/tests/stall_release
STALL_RELEASE_RUNS = owner_row:frame_end_pixel owner_row:new_frame_mid_row row_errors

# Release 1.2 holds a lane when a close finds its entry's slot, or the
# frame-end slot, still holding a record that close selection has not
# served, even with its lookup path free
CLOSE_SLOT_RELEASE      = f6b0553
CLOSE_SLOT_RELEASE_DIR  = $(BUILD)/tests/close_slot_release
CLOSE_SLOT_RELEASE_RUNS = owner_row:q1_frame_ends owner_row:q2_entry_twice owner_row:r4_one_row_frames \
                          owner_row:burst_then_singles owner_row:entry_thrice

# Read only when a rule runs. $(1) is the release.
release_rtl = $(shell git show $(1):design.json 2>/dev/null \
  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)

# Builds the testbench on the RTL of release $(1) in folder $(2) and runs
# each of $(3), which must fail first on the stall check
define release_stall_check
@if [ -z "$(call release_rtl,$(1))" ]; then echo "release $(1) is not in the repository's history"; exit 1; fi
@rm -rf $(2) && mkdir -p $(2)
@git archive $(1) rtl | tar -x -C $(2)
@# The testbench's model takes the current depth, so the release's top does too.
@sed -i 's/parameter int TABLE_DEPTH = [0-9]*/parameter int TABLE_DEPTH = $(TABLE_DEPTH)/' $(2)/rtl/anise_evc.sv
@grep -q 'parameter int TABLE_DEPTH = $(TABLE_DEPTH)$$' $(2)/rtl/anise_evc.sv || { echo "the depth of release $(1)'s copy was not set"; exit 1; }
@$(call bench_build,$(BENCH_TOP),$(addprefix $(2)/,$(call release_rtl,$(1))) $(SRAM_FILES) $(BENCH_CELLS) $(BENCH_FILES),$(2))
@failed=0; \
for run in $(3); do \
  test=$${run%%:*}; \
  case=$${run#*:}; \
  if [ "$$case" = "$$run" ]; then \
    args="+test=$$test"; text="ns: stall check: lane"; \
  else \
    args="+test=$$test +case=$$case"; text="$$case: stall check: lane"; \
  fi; \
  log=$(2)/$$case.log; \
  $(2)/verilator/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  first=$$(grep -m 1 'BENCH FAIL' $$log); \
  if [ -z "$$first" ]; then \
    echo "$$run passed on release $(1)"; failed=1; \
  elif echo "$$first" | grep -qF "$$text"; then \
    echo "$$run: $$first" | cut -c 1-240; \
  else \
    echo "$$run failed on release $(1) for another reason: $$first"; failed=1; \
  fi; \
done; \
if [ $$failed -ne 0 ]; then exit 1; fi; \
echo "the stall check refused release $(1), as it must"
endef

.PHONY: test-stall-check test-close-slot-stall

test-stall-check: $(BENCH_FILES) $(BENCH_CELLS)
	$(call release_stall_check,$(STALL_RELEASE),$(STALL_RELEASE_DIR),$(STALL_RELEASE_RUNS))

test-close-slot-stall: $(BENCH_FILES) $(BENCH_CELLS)
	$(call release_stall_check,$(CLOSE_SLOT_RELEASE),$(CLOSE_SLOT_RELEASE_DIR),$(CLOSE_SLOT_RELEASE_RUNS))

OWN_CHECKS += test-stall-check test-close-slot-stall
