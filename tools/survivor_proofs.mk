# ----------------------------------------------------------------------
# survivor_proofs.mk
# Proofs of mutant survivors against the design
# ----------------------------------------------------------------------

# Each entry is the survivor's number, the script in tests/cases that
# applies its mutation and the module whose ports the proof compares:
# the block, or the smallest unit that holds the mutation, which is a
# stronger claim and a smaller proof.
SURVIVOR_PROOFS         ?= 3:lag_lane_one:anise_evc 10:flush_lane_two:anise_evc 19:pick_head:anise_evc
SURVIVOR_PROOF_DIR       = $(realpath $(BUILD))/survivor_proofs
SURVIVOR_PROOF_THREADS  ?= 4
SURVIVOR_PROOF_BUDGET_S ?= 900
PROOF_UNDECIDED_OK      ?= 0

# Clocks, held inputs, resets and constraints of each module that a proof
# takes. The block is held in the functional mode, a unit's test enable
# low. Both designs start from their resets, held for
# SURVIVOR_RESET_CYCLES ticks, because a mutant may differ in states that
# no reset reaches; after that the resets are free inputs like any other.
SURVIVOR_RESET_CYCLES           ?= 4
SURVIVOR_CLOCKS_anise_evc        = 'clk_core', 'clk_evt'
SURVIVOR_CONSTANTS_anise_evc     = {scan_en: 0, test_mode: 0}
SURVIVOR_RESET_anise_evc         = {rst_core_n: 0, rst_evt_n: 0}
SURVIVOR_SDC_anise_evc           = $(FLOW_SDC)
SURVIVOR_CLOCKS_cluster_table    = 'clk'
SURVIVOR_CONSTANTS_cluster_table = {test_en: 0}
SURVIVOR_RESET_cluster_table     = {rst_n: 0}
SURVIVOR_CLOCKS_hist_xbar        = 'clk'
SURVIVOR_CONSTANTS_hist_xbar     = {test_en: 0}
SURVIVOR_RESET_hist_xbar         = {rst_n: 0}
SURVIVOR_CLOCKS_event_queue      = 'clk_core', 'clk_evt'
SURVIVOR_CONSTANTS_event_queue   = {test_en: 0}
SURVIVOR_RESET_event_queue       = {rst_core_n: 0, rst_evt_n: 0}

survivor_depth = $(if $(filter $(DESIGN_TOP),$(1)),$(TABLE_DEPTH))
survivor_sdc   = $(or $(SURVIVOR_SDC_$(1)),constraints/unit.sdc)

.PHONY: survivor-proofs test-survivor-proofs

# ------------------------------ one proof -----------------------------

# $(1) folder holding ref/ and net/, $(2) hint folder, $(3) module, $(4)
# a result file that must read PROVED for this proof to run (may be
# empty). Writes one line to $(1)/result.txt: PROVED EQUIVALENT, NOT
# EQUIVALENT, UNDECIDED (exit 2 with eqcheck's own verdict) or NOT RUN,
# with the verdict, exit and seconds.
define survivor_eqcheck
	@if [ -n "$(4)" ] && ! grep -q "^PROVED" $(4); then \
	  echo "NOT RUN (not needed)" > $(1)/result.txt; exit 0; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(3).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(SURVIVOR_CLOCKS_$(3))]"; \
	  echo "control_rule: off"; \
	  echo "constants: $(SURVIVOR_CONSTANTS_$(3))"; \
	  echo "reset: $(SURVIVOR_RESET_$(3))"; \
	  echo "reset_cycles: $(SURVIVOR_RESET_CYCLES)"; \
	  echo "hints: ['$(2)']"; \
	  echo "threads: $(SURVIVOR_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(SURVIVOR_PROOF_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml; \
	cd $(1) && start=$$(date +%s); \
	timeout $$(( $(SURVIVOR_PROOF_BUDGET_S) + 120 )) eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -m1 -o "Verdict: [A-Z_-]*" equiv.log); \
	case "$$status:$$verdict" in \
	  "0:Verdict: EQUIVALENT")     result="PROVED EQUIVALENT" ;; \
	  "1:Verdict: NOT-EQUIVALENT") result="NOT EQUIVALENT" ;; \
	  2:Verdict:*)                 result="UNDECIDED" ;; \
	  *)                           result="NOT RUN" ;; \
	esac; \
	echo "$$result ($${verdict:-no verdict}, exit $$status, $$seconds s)" | tee result.txt
endef

# $(1) folder, $(2) mutation script, $(3) module. The mutated copy of the
# RTL is synthesized with the flow's script and settings, the block with
# the functional constraints and a unit with the unit constraints. The
# first proof takes the unchanged RTL as the golden of that netlist. The
# second, run only after the first has proved, takes the mutated RTL, so
# that the synthesis is not taken on trust. The verdict in
# $(1)/verdict.txt is the first proof's, and PROVED EQUIVALENT only when
# the second proves as well.
define survivor_proof
	@rm -rf $(1) && mkdir -p $(1)/rtl $(1)/design/ref $(1)/design/net $(1)/mutant/ref $(1)/mutant/net
	@changed=0; \
	for file in $(RTL_FILES); do \
	  sed -f tests/cases/survivor_$(2).sed $$file > $(1)/$$file || exit 1; \
	  cmp -s $$file $(1)/$$file || changed=1; \
	done; \
	if [ $$changed -eq 0 ]; then echo "tests/cases/survivor_$(2).sed changes no RTL line"; exit 1; fi
	@echo "== synth $(2)"
	@FLOW_THREADS=$(SURVIVOR_PROOF_THREADS) DESIGN_TOP=$(3) TABLE_DEPTH=$(call survivor_depth,$(3)) \
	  SYNTH_DIR=$(1)/synth SYNTH_SDC=$(call survivor_sdc,$(3)) \
	  RTL_FILES="$(addprefix $(1)/,$(RTL_FILES))" $(SYNTH_RUN) > $(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; echo "synthesis of $(2) failed"; exit 1; }
	@gatesyn ref --top $(3) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G TABLE_DEPTH=,$(call survivor_depth,$(3))) \
	  --threads $(SURVIVOR_PROOF_THREADS) -o $(1)/mutant/ref/ref.v --findings $(1)/mutant/ref/findings.txt \
	  $(addprefix $(1)/,$(RTL_FILES)) > $(1)/mutant/ref.log 2>&1 || { tail -n 20 $(1)/mutant/ref.log; exit 1; }
	@gatesyn ref --top $(3) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G TABLE_DEPTH=,$(call survivor_depth,$(3))) \
	  --threads $(SURVIVOR_PROOF_THREADS) -o $(1)/design/ref/ref.v --findings $(1)/design/ref/findings.txt \
	  $(RTL_FILES) > $(1)/design/ref.log 2>&1 || { tail -n 20 $(1)/design/ref.log; exit 1; }
	@cp $(1)/synth/$(3).v $(1)/design/net/
	@cp $(1)/synth/$(3).v $(1)/mutant/net/
	@echo "== prove $(2) against the unchanged $(3)"
	$(call survivor_eqcheck,$(1)/design,$(1)/synth/stages,$(3),)
	@echo "== prove $(2) against its own netlist"
	$(call survivor_eqcheck,$(1)/mutant,$(1)/synth/stages,$(3),$(1)/design/result.txt)
	@design=$$(cat $(1)/design/result.txt); mutant=$$(cat $(1)/mutant/result.txt); \
	case "$$design" in \
	  "PROVED EQUIVALENT"*) \
	    case "$$mutant" in \
	      "PROVED EQUIVALENT"*) echo "$$design" ;; \
	      *) echo "NOT RUN (the netlist is not proved equal to the mutated RTL: $$mutant)" ;; \
	    esac ;; \
	  *) echo "$$design" ;; \
	esac > $(1)/verdict.txt
endef

# survivor-proof-SCRIPT@MODULE
survivor_script = $(firstword $(subst @, ,$(1)))
survivor_module = $(lastword $(subst @, ,$(1)))

survivor-proof-%:
	$(call survivor_proof,$(SURVIVOR_PROOF_DIR)/$(call survivor_module,$*)/$(call survivor_script,$*),$(call survivor_script,$*),$(call survivor_module,$*))

# ------------------------------ all proofs ----------------------------

# A survivor proved equivalent shows at no port. NOT EQUIVALENT means a
# test is owed, and a proof that did not run fails. An undecided proof
# fails too, unless PROOF_UNDECIDED_OK=1 lists it as still argued.
survivor_target = survivor-proof-$(word 2,$(subst :, ,$(1)))@$(word 3,$(subst :, ,$(1)))

survivor-proofs: $(foreach entry,$(SURVIVOR_PROOFS),$(call survivor_target,$(entry)))
	@failed=0; \
	for entry in $(SURVIVOR_PROOFS); do \
	  number=$${entry%%:*}; rest=$${entry#*:}; script=$${rest%%:*}; module=$${rest#*:}; \
	  name=$$module/$$script; \
	  line=$$(cat $(SURVIVOR_PROOF_DIR)/$$name/verdict.txt); \
	  echo "survivor $$number ($$script, at the ports of $$module): $$line"; \
	  case "$$line" in \
	    "PROVED EQUIVALENT"*) ;; \
	    UNDECIDED*) \
	      if [ "$(PROOF_UNDECIDED_OK)" = 1 ]; then echo "survivor $$number UNDECIDED: listed"; \
	      else echo "survivor $$number is not proved: its proof is undecided"; failed=1; fi ;; \
	    "NOT EQUIVALENT"*) \
	      grep -m 5 -i "differ\|output" $(SURVIVOR_PROOF_DIR)/$$name/design/equiv.log; failed=1 ;; \
	    *) tail -n 10 $(SURVIVOR_PROOF_DIR)/$$name/design/equiv.log 2>/dev/null; failed=1 ;; \
	  esac; \
	done; \
	exit $$failed

# The proof must refuse a mutation that shows at the ports: the head pick
# of lane 0 inverted for a head of a real bank, next to survivor 19, at
# the crossbar's ports, where a difference is found in seconds.
SURVIVOR_REFUSED ?= 19:head_flipped:hist_xbar

test-survivor-proofs:
	@mkdir -p $(BUILD)/survivor_proofs
	@if $(MAKE) --no-print-directory survivor-proofs SURVIVOR_PROOFS=$(SURVIVOR_REFUSED) \
	      > $(BUILD)/survivor_proofs/test.log 2>&1; then \
	  cat $(BUILD)/survivor_proofs/test.log; echo "the proof passed $(SURVIVOR_REFUSED)"; exit 1; \
	elif grep -q "^survivor .*: NOT EQUIVALENT" $(BUILD)/survivor_proofs/test.log; then \
	  grep "^survivor " $(BUILD)/survivor_proofs/test.log; \
	  echo "the proof refused $(SURVIVOR_REFUSED), as it must"; \
	else \
	  tail -n 20 $(BUILD)/survivor_proofs/test.log; echo "the proof failed for another reason"; exit 1; \
	fi
