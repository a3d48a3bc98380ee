# ----------------------------------------------------------------------
# depth_trial.mk
# Table depth trial: cells, evictions and throughput
# ----------------------------------------------------------------------

DEPTH_TRIAL_DEPTHS ?= 6 7 8
DEPTH_TRIAL_DIR     = $(BUILD)/depth_trial

.PHONY: depth-trial

# Each depth is synthesized by the flow's synthesis in a folder of its own,
# and the workload runs on a copy of the RTL and testbench whose default
# depth is changed, since the testbench's model takes the top's default.
depth-trial: $(BENCH_SOURCES)
	@mkdir -p $(DEPTH_TRIAL_DIR)
	@for depth in $(DEPTH_TRIAL_DEPTHS); do \
	  dir=$(DEPTH_TRIAL_DIR)/$$depth; mkdir -p $$dir/rtl $$dir/tb; \
	  $(MAKE) --no-print-directory synth TABLE_DEPTH=$$depth BUILD=$$dir/build > $$dir/synth.log 2>&1 \
	    || { tail -n 20 $$dir/synth.log; echo "synthesis at depth $$depth failed"; exit 1; }; \
	  cp $(RTL_FILES) $$dir/rtl/; \
	  sed -i 's/parameter int TABLE_DEPTH = [0-9]*/parameter int TABLE_DEPTH = '$$depth'/' $$dir/rtl/anise_evc.sv; \
	  sed -e 's/localparam int MODEL_DEPTH = [0-9]*;/localparam int MODEL_DEPTH = '$$depth';/' \
	      -e 's/localparam int DEPTH = [0-9]*;/localparam int DEPTH = '$$depth';/' tb/anise_evc_tb.sv > $$dir/tb/anise_evc_tb.sv; \
	  grep -q "TABLE_DEPTH = $$depth\b" $$dir/rtl/anise_evc.sv && grep -q "MODEL_DEPTH = $$depth;" $$dir/tb/anise_evc_tb.sv \
	    || { echo "the depth of the copy at $$depth was not set"; exit 1; }; \
	done
	@for depth in $(DEPTH_TRIAL_DEPTHS); do \
	  dir=$(DEPTH_TRIAL_DIR)/$$depth; \
	  $(call bench_build,$(BENCH_TOP),$(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES)) $(SRAM_FILES) $(BENCH_CELLS) \
	    model/evc_model_pkg.sv tb/evc_tb_pkg.sv $$dir/tb/anise_evc_tb.sv,$$dir) & \
	done; wait
	@printf '%-6s %8s %8s %10s %12s  %s\n' depth logic flops evictions hits/cycle "stall check"
	@failed=0; \
	for depth in $(DEPTH_TRIAL_DEPTHS); do \
	  dir=$(DEPTH_TRIAL_DIR)/$$depth; log=$$dir/workload.log; \
	  $$dir/verilator/$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  logic=$$(awk '$$1 == "logic" && $$2 ~ /^[0-9]+$$/ { print $$2 }' $$dir/build/synth/cells.rpt); \
	  flops=$$(awk '$$1 == "flops" { print $$2 }' $$dir/build/synth/cells.rpt); \
	  evictions=$$(grep '^stalls lane' $$log | awk '{ sum += $$4 } END { print sum + 0 }'); \
	  hits=$$(grep -o 'FIGURE hits_per_cycle [0-9.]*' $$log | awk '{ print $$3 }'); \
	  if grep -q 'stall check:' $$log; then stall=refused; else stall=passed; fi; \
	  if [ -z "$$logic" ] || [ -z "$$hits" ] || [ $$(grep -c '^stalls lane' $$log) -ne 4 ]; then \
	    echo "depth $$depth: a figure is missing, see $$log and $$dir/build/synth/cells.rpt"; failed=1; continue; \
	  fi; \
	  printf '%-6s %8s %8s %10s %12s  %s\n' $$depth $$logic $$flops $$evictions $$hits $$stall; \
	done; \
	[ $$failed -eq 0 ]
