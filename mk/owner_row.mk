# ----------------------------------------------------------------------
# owner_row.mk
# Owner row cases and their fault case
# ----------------------------------------------------------------------

# Each case of the testbench's owner_row run on its own
OWNER_ROW_DIR     = $(BUILD)/owner_row
OWNER_ROW_CASES   = early_close_same_row ring_back_to_back row_end_back_to_back block_edge \
                    reset_mid_row new_frame_mid_row frame_end_pixel raster_order \
                    early_close_frees evict_back_to_back merge_bridges \
                    size_code_slots count_bit_ten repair_then_early q1_frame_ends \
                    q2_entry_twice r4_one_row_frames burst_then_singles entry_thrice \
                    hold_then_diagonal frame_end_full_queue order_after_retake \
                    close_behind_reply close_behind_full_queue reclose_behind_batch

OWNER_ROW_FAULT      = tests/cases/owner_row_kept.sed
OWNER_ROW_FAULT_DIR  = $(BUILD)/tests/owner_row_kept
OWNER_ROW_FAULT_CASE = ring_back_to_back
OWNER_ROW_FAULT_TEXT = ring_back_to_back: lane 0: event

.PHONY: owner-row test-owner-row

# ------------------------------ all cases -----------------------------

owner-row: $(BENCH_BINARY)
	@mkdir -p $(OWNER_ROW_DIR)
	@failed=0; \
	for run in $(OWNER_ROW_CASES); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=owner_row +case=$$run +period_ns=$(BENCH_PERIOD) > $(OWNER_ROW_DIR)/$$run.log 2>&1; \
	  $(call bench_report,$$run,$(OWNER_ROW_DIR)/$$run.log); \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------ fault case ----------------------------

# After a row end, stage C keeps every element that stage B read, as the
# first plan did. The ring's centre pixel then joins the ring.
test-owner-row: $(BENCH_SOURCES) $(OWNER_ROW_FAULT)
	@rm -rf $(OWNER_ROW_FAULT_DIR) && mkdir -p $(OWNER_ROW_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(OWNER_ROW_FAULT_DIR)/rtl/
	@sed -f $(OWNER_ROW_FAULT) rtl/cluster_table.sv > $(OWNER_ROW_FAULT_DIR)/rtl/cluster_table.sv
	@if cmp -s rtl/cluster_table.sv $(OWNER_ROW_FAULT_DIR)/rtl/cluster_table.sv; then \
	  echo "$(OWNER_ROW_FAULT) no longer changes rtl/cluster_table.sv"; exit 1; \
	fi
	@$(call bench_build,$(BENCH_TOP),$(patsubst rtl/%,$(OWNER_ROW_FAULT_DIR)/rtl/%,$(BENCH_SOURCES)),$(OWNER_ROW_FAULT_DIR))
	@log=$(OWNER_ROW_FAULT_DIR)/$(OWNER_ROW_FAULT_CASE).log; \
	if $(OWNER_ROW_FAULT_DIR)/verilator/$(BENCH_TOP) +test=owner_row +case=$(OWNER_ROW_FAULT_CASE) +period_ns=$(BENCH_PERIOD) \
	     > $$log 2>&1 && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "the owner_row run passed a table that keeps every element after a row end"; exit 1; \
	elif grep 'BENCH FAIL' $$log | head -n 1 | grep -qF '$(OWNER_ROW_FAULT_TEXT)'; then \
	  grep -m 1 'BENCH FAIL' $$log; \
	  echo "the owner_row run refused the fault, as it must"; \
	else \
	  echo "the owner_row run failed for another reason"; tail -n 20 $$log; exit 1; \
	fi

OWN_CHECKS += owner-row test-owner-row
