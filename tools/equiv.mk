# ----------------------------------------------------------------------
# equiv.mk
# Proofs of the routed netlist and the size change
# ----------------------------------------------------------------------

EQUIV_CHECK = eqcheck

# $(1) folder, $(2) golden, $(3) candidate, $(4) hint folders (may be
# empty), $(5) budget in seconds. The paths of golden and candidate are
# relative to the folder.
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - [$(call equiv_list,$(2))]"; \
	   echo "  - [$(call equiv_list,$(3))]"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_evt']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(4),echo "hints: [$(call equiv_list,$(4))]";) \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: $(5)"; \
	   echo "report_json: 'report.json'"; } > $(1)/job.yaml
endef

equiv_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# A proof passes only on exit 0 with the verdict EQUIVALENT. Any other end,
# a time-out or an undecided search included, fails the target.
define equiv_prove
	@cd $(1) && start=$$(date +%s); \
	  $(EQUIV_CHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -m1 -o "Verdict: [A-Z_-]*" equiv.log || echo "Verdict: none"); \
	  echo "$$verdict (exit $$status, $$seconds s)" | tee verdict.txt; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "Verdict: EQUIVALENT" ]; then \
	    tail -n 20 equiv.log; echo "$(2): NOT PROVED, see $(1)/equiv.log"; exit 1; \
	  fi; \
	  echo "$(2): proved"
endef

# ------------------------------ final netlist -------------------------

# The routed netlist, scan chains stitched, against the RTL with scan_en
# held low. The chains drive scan_out, which the RTL ties low, so that
# port is taken off both designs. Each netlist gets a folder of its own,
# named after the folder that holds it (post_route, eco).
EQUIV_NETLIST       ?= $(BUILD)/post_route/$(DESIGN_TOP).v
EQUIV_FINAL_NAME    ?= $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_FINAL_DIR      = $(realpath $(BUILD))/equiv_final/$(EQUIV_FINAL_NAME)
EQUIV_FINAL_BUDGET_S ?= 1800
EQUIV_FINAL_HINTS    = $(realpath $(BUILD))/synth/stages

.PHONY: equiv-final test-equiv-final

equiv-final: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/ref $(EQUIV_FINAL_DIR)/net
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -G TABLE_DEPTH=$(TABLE_DEPTH) \
	  --remove-port scan_out --threads $(FLOW_THREADS) -o $(EQUIV_FINAL_DIR)/ref/ref.v \
	  --findings $(EQUIV_FINAL_DIR)/ref/findings.txt $(RTL_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out(?=\s*\))//; s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_FINAL_DIR)/net/$(DESIGN_TOP).v
	@if grep -q "output *\[7:0\] *scan_out" $(EQUIV_FINAL_DIR)/net/$(DESIGN_TOP).v; then \
	  echo "scan_out is still a port of the netlist copy"; exit 1; \
	fi
	$(call equiv_job,$(EQUIV_FINAL_DIR),ref/ref.v ref/ref.v.boxes,net/$(DESIGN_TOP).v ref/ref.v.boxes,$(EQUIV_FINAL_HINTS),$(EQUIV_FINAL_BUDGET_S))
	$(call equiv_prove,$(EQUIV_FINAL_DIR),$(EQUIV_NETLIST))

# The proof must refuse a copy of the routed netlist in which the buffer
# that drives hit0_ready is made an inverter.
TEST_EQUIV_FINAL_DIR = $(BUILD)/tests/inverted_gate

test-equiv-final: $(BUILD)/post_route/$(DESIGN_TOP).v
	@mkdir -p $(TEST_EQUIV_FINAL_DIR)
	tclsh tests/cases/inverted_gate.tcl $< $(TEST_EQUIV_FINAL_DIR)/$(DESIGN_TOP).v hit0_ready
	@if $(MAKE) --no-print-directory equiv-final EQUIV_NETLIST=$(TEST_EQUIV_FINAL_DIR)/$(DESIGN_TOP).v \
	      > $(TEST_EQUIV_FINAL_DIR)/equiv.log 2>&1; then \
	  echo "the proof passed a netlist with an inverted gate"; exit 1; \
	elif grep -q "^Verdict: NOT-EQUIVALENT (exit 1" $(TEST_EQUIV_FINAL_DIR)/equiv.log; then \
	  grep "^Verdict" $(TEST_EQUIV_FINAL_DIR)/equiv.log; \
	  echo "the proof refused the inverted gate, as it must"; \
	else \
	  tail -n 20 $(TEST_EQUIV_FINAL_DIR)/equiv.log; echo "the proof failed for another reason"; exit 1; \
	fi

# ------------------------------ size change ---------------------------

# The RTL of commit 1e86df7 against the frozen RTL, both at the flow's
# TABLE_DEPTH. The frozen RTL is synthesized with the register names of a
# synthesis of 1e86df7, so that the slots and entries of hist_xbar, which
# the size change split out of arrays, keep their array element names
# (g_lane[l].buffer_data[i], g_voq[b].entry_addr[i], entry_inc[i]).
# The first proof pairs that netlist with 1e86df7 and the second with the
# frozen RTL, each with scan_en held low.
EQUIV_SIZE_COMMIT    = 1e86df7
EQUIV_SIZE_RTL      ?= $(RTL_FILES)
EQUIV_SIZE_NAME     ?= frozen
EQUIV_SIZE_DIR       = $(realpath $(BUILD))/equiv_size/$(EQUIV_SIZE_NAME)
EQUIV_SIZE_BUDGET_S ?= 900

EQUIV_SIZE_OLD = $(EQUIV_SIZE_DIR)/rtl_$(EQUIV_SIZE_COMMIT)
EQUIV_REF      = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -G TABLE_DEPTH=$(TABLE_DEPTH) \
                   --threads $(FLOW_THREADS)

.PHONY: equiv-size test-equiv-size

equiv-size:
	@rm -rf $(EQUIV_SIZE_DIR) && mkdir -p $(EQUIV_SIZE_OLD)/rtl \
	  $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/ref $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/net \
	  $(EQUIV_SIZE_DIR)/proof_frozen/ref $(EQUIV_SIZE_DIR)/proof_frozen/net
	@for file in $(RTL_FILES); do \
	  git show $(EQUIV_SIZE_COMMIT):$$file > $(EQUIV_SIZE_OLD)/$$file || exit 1; \
	done
	EQUIV_SYNTH_DIR=$(EQUIV_SIZE_DIR)/synth_$(EQUIV_SIZE_COMMIT) \
	  EQUIV_SYNTH_RTL="$(addprefix $(EQUIV_SIZE_OLD)/,$(RTL_FILES))" \
	  gatesyn tools/equiv_synth.tcl > $(EQUIV_SIZE_DIR)/synth_$(EQUIV_SIZE_COMMIT).log 2>&1
	EQUIV_SYNTH_DIR=$(EQUIV_SIZE_DIR)/synth_frozen \
	  EQUIV_SYNTH_LIKE=$(EQUIV_SIZE_DIR)/synth_$(EQUIV_SIZE_COMMIT)/$(DESIGN_TOP).v \
	  EQUIV_SYNTH_RTL="$(EQUIV_SIZE_RTL)" \
	  gatesyn tools/equiv_synth.tcl > $(EQUIV_SIZE_DIR)/synth_frozen.log 2>&1
	@if grep "SEQ-014" $(EQUIV_SIZE_DIR)/synth_frozen.log; then \
	  echo "registers of the frozen RTL found no name in the synthesis of $(EQUIV_SIZE_COMMIT)"; exit 1; \
	fi
	$(EQUIV_REF) -o $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/ref/ref.v \
	  --findings $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/ref/findings.txt \
	  $(addprefix $(EQUIV_SIZE_OLD)/,$(RTL_FILES)) > $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/ref.log 2>&1
	$(EQUIV_REF) -o $(EQUIV_SIZE_DIR)/proof_frozen/ref/ref.v \
	  --findings $(EQUIV_SIZE_DIR)/proof_frozen/ref/findings.txt \
	  $(EQUIV_SIZE_RTL) > $(EQUIV_SIZE_DIR)/proof_frozen/ref.log 2>&1
	@cp $(EQUIV_SIZE_DIR)/synth_frozen/$(DESIGN_TOP).v $(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT)/net/
	@cp $(EQUIV_SIZE_DIR)/synth_frozen/$(DESIGN_TOP).v $(EQUIV_SIZE_DIR)/proof_frozen/net/
	$(call equiv_job,$(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT),ref/ref.v ref/ref.v.boxes,net/$(DESIGN_TOP).v ref/ref.v.boxes,,$(EQUIV_SIZE_BUDGET_S))
	$(call equiv_prove,$(EQUIV_SIZE_DIR)/proof_$(EQUIV_SIZE_COMMIT),RTL of $(EQUIV_SIZE_COMMIT) against the renamed netlist)
	$(call equiv_job,$(EQUIV_SIZE_DIR)/proof_frozen,ref/ref.v ref/ref.v.boxes,net/$(DESIGN_TOP).v ref/ref.v.boxes,$(EQUIV_SIZE_DIR)/synth_frozen/stages,$(EQUIV_SIZE_BUDGET_S))
	$(call equiv_prove,$(EQUIV_SIZE_DIR)/proof_frozen,frozen RTL against the renamed netlist)

# The proof must refuse a copy of the frozen RTL in which the histogram
# SRAM wrapper ties B_DLY low. A tie was chosen because it shows at the
# SRAM pins in every state, so the checker has to find the difference
# rather than run out of budget on a trace through the lanes.
TEST_EQUIV_SIZE_DIR = $(BUILD)/tests/changed_line

test-equiv-size:
	@rm -rf $(TEST_EQUIV_SIZE_DIR) && mkdir -p $(TEST_EQUIV_SIZE_DIR)/rtl
	@cp $(RTL_FILES) $(TEST_EQUIV_SIZE_DIR)/rtl/
	sed -i 's/\(\.B_DLY *\)(1.b1)/\1(1'"'"'b0)/' $(TEST_EQUIV_SIZE_DIR)/rtl/hist_sram.sv
	@if cmp -s rtl/hist_sram.sv $(TEST_EQUIV_SIZE_DIR)/rtl/hist_sram.sv; then \
	  echo "the line to change was not found"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory equiv-size EQUIV_SIZE_NAME=changed_line \
	      EQUIV_SIZE_RTL="$(addprefix $(TEST_EQUIV_SIZE_DIR)/,$(RTL_FILES))" \
	      > $(TEST_EQUIV_SIZE_DIR)/equiv.log 2>&1; then \
	  echo "the proof passed a changed RTL line"; exit 1; \
	elif grep -q "^Verdict: NOT-EQUIVALENT (exit 1" $(TEST_EQUIV_SIZE_DIR)/equiv.log; then \
	  grep "^Verdict" $(TEST_EQUIV_SIZE_DIR)/equiv.log; \
	  echo "the proof refused the changed line, as it must"; \
	else \
	  tail -n 20 $(TEST_EQUIV_SIZE_DIR)/equiv.log; echo "the proof failed for another reason"; exit 1; \
	fi

# equiv-size proved release 1.0's size change and is rebuilt from that
# release's checkout; release 1.1 froze a new RTL, which it does not cover.
OWN_CHECKS += equiv-final test-equiv-final
