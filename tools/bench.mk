# ----------------------------------------------------------------------
# bench.mk
# Testbench runs in Verilator and in poppy
# ----------------------------------------------------------------------

BENCH_TOP     = anise_evc_tb
BENCH_FILES   = model/evc_model_pkg.sv tb/evc_tb_pkg.sv tb/anise_evc_tb.sv
BENCH_CELLS   = tb/cells/sg13g2_slgcp_1.v
BENCH_RUNS   ?= workload single_bin config rows overflow seams banks row_errors burst reset_core reset_evt owner_row
BENCH_PERIOD ?= 7.5
BENCH_THREADS = 3
BENCH_DIR     = $(BUILD)/bench

# The kit's SRAM models need FUNCTIONAL and their behavioural cores
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES  = $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_SOURCES = $(RTL_FILES) $(SRAM_FILES) $(BENCH_CELLS) $(BENCH_FILES)
BENCH_BINARY  = $(BENCH_DIR)/verilator/$(BENCH_TOP)

# A run passes when its last line of its own is BENCH PASS
define bench_report
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
  if grep -v '^- ' $(2) | grep -v '^$$' | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(2); then \
    result=pass; \
  else \
    result=FAIL; failed=$$((failed + 1)); \
  fi; \
  printf '%-12s %-5s %6.1f s  %s\n' $(1) $$result $$seconds "$$(grep -h '^FIGURE' $(2) | tr '\n' ' ')"; \
  if [ $$result = FAIL ]; then grep -m 5 'BENCH FAIL\|Error' $(2) | sed 's/^/    /'; fi
endef

# The testbench in Verilator on other sources. $(1) is the bench's top,
# $(2) its sources and $(3) its build folder.
bench_build = mkdir -p $(3) && \
  verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module $(1) --Mdir $(3)/verilator -o $(1) \
    $(2) > $(3)/verilator.log 2>&1 || { grep -m 20 '%Error' $(3)/verilator.log; exit 1; }

.PHONY: bench bench-sim

# ------------------------------ Verilator -----------------------------

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  $(call bench_report,$$run,$(BENCH_DIR)/$$run.log); \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------- poppy --------------------------------

$(BENCH_DIR)/poppy/files.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy
	@{ echo "+define+FUNCTIONAL"; for file in $(BENCH_SOURCES); do echo $$file; done; } > $@

bench-sim: $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $< --top $(BENCH_TOP) --threads $(BENCH_THREADS) \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  $(call bench_report,$$run,$(BENCH_DIR)/poppy/$$run.log); \
	done; \
	[ $$failed -eq 0 ]
