# ----------------------------------------------------------------------
# Makefile
# Flow of anise_evc from RTL to placed layout
# ----------------------------------------------------------------------

include flow/settings.mk

export BUILD ?= build

SHELL := /bin/bash

# ------------------------------ sources -------------------------------

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/evc_pkg.sv $(filter-out rtl/evc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

# The tool includes name the sources in their rules, so they come after.
include tools/tools.mk
include tools/bench.mk
include tools/scan.mk
include tools/equiv.mk
include tools/survivor_proofs.mk

# ------------------------------ stamps --------------------------------

# A stage reruns only when the content of its inputs changes: its
# scripts, the files it reads and the values of its own settings. Each
# stamp holds these sums and values and is rewritten only when they
# differ. Paths in the build folder are kept relative to it, so that a
# build that is moved or copied stays current.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| $(BUILD)/| BUILD/|'; $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each stage logs to its own folder and records its time in seconds.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	  if ! $(2) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	    tail -n 40 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; \
	  fi; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds
endef

KIT_VARS       = TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS RC_SCRIPT
SYNTH_VARS     = $(KIT_VARS) DESIGN_TOP TABLE_DEPTH SYNTH_DONT_USE TEST_PINS_FREE
FLOORPLAN_VARS = $(KIT_VARS) CORE_CELL_AREA CELL_AREA_FACTOR CORE_UTILIZATION CORE_ASPECT \
                 CORE_MARGIN PLACE_SITE MACRO_HALO MACRO_PAIR_GAP HIST_CHANNEL \
                 PIN_LAYERS_SOUTH_NORTH PIN_LAYER_WEST PIN_PITCH WEST_PIN_PITCH \
                 TRACK_PITCH_X TRACK_PITCH_Y TEST_PINS_FREE
SCAN_VARS      = $(KIT_VARS) SCAN_CELL_MAP
PDN_VARS       = $(KIT_VARS) RAIL_WIDTH STRIPE_M5_WIDTH STRIPE_M5_PITCH STRIPE_TM1_WIDTH \
                 STRIPE_TM1_PITCH MACRO_TM1_SPACING MACRO_STRIPE_ROWS RAIL_VIA_COLUMNS \
                 MACRO_HALO
GLOBAL_VARS    = $(KIT_VARS) TEST_PINS_FREE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 PLACE_DONT_USE PLACE_DENSITY PLACE_PAD_GLOBAL TIE_PINS
STITCH_VARS    = $(KIT_VARS) SCAN_CHAIN_CLOCKS SCAN_ROW_PITCH
PLACE_VARS     = $(GLOBAL_VARS) $(STITCH_VARS) PLACE_PAD_DETAIL PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN \
                 SETUP_TARGET_NS
CTS_VARS       = $(PLACE_VARS) CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_MAX_SKEW CTS_SETUP_MARGIN \
                 CTS_HOLD_MARGIN CTS_DONT_USE RCX_RULES REPAIR_CORNERS \
                 SRAM_OUTPUT_MAX_CAP FAST_LIB MACRO_FAST_LIBS
GROUTE_VARS    = $(CTS_VARS) ANTENNA_CELL TIE_CELLS GROUTE_ADJUST_METAL2 GROUTE_ADJUST_METAL3 \
                 GROUTE_ADJUST_UPPER GROUTE_SETUP_MARGIN
ROUTE_VARS     = $(GROUTE_VARS) FILL_CELLS ROUTE_TIME_LIMIT
POST_ROUTE_VARS = $(ROUTE_VARS) POST_ROUTE_SETUP_MARGIN
GDS_VARS       = TECH_LEF SC_LEF MACRO_LEFS GDS_TECH GDS_CELLS DESIGN_TOP

STAGE_COMMON = flow/common.tcl tools/tools.mk
TOP          = $(DESIGN_TOP)

# The mode's SDC sources its neighbour common.tcl.
SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))common.tcl)

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/cells.tcl $(STAGE_COMMON),$(SYNTH_VARS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(TOP).v $(SDC_FILES) flow/floorplan.tcl $(STAGE_COMMON),$(FLOORPLAN_VARS)))
$(eval $(call stamp,scan,$(BUILD)/floorplan/$(TOP).odb flow/scan.tcl $(STAGE_COMMON),$(SCAN_VARS)))
$(eval $(call stamp,pdn,$(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(STAGE_COMMON),$(PDN_VARS)))
$(eval $(call stamp,global,$(BUILD)/pdn/$(TOP).odb $(SDC_FILES) flow/global_place.tcl $(STAGE_COMMON),$(GLOBAL_VARS)))
$(eval $(call stamp,stitch,$(BUILD)/global/$(TOP).odb flow/scan_stitch.tcl $(STAGE_COMMON),$(STITCH_VARS)))
$(eval $(call stamp,place,$(BUILD)/stitch/$(TOP).odb $(SDC_FILES) flow/place.tcl flow/reports.tcl $(STAGE_COMMON),$(PLACE_VARS)))
$(eval $(call stamp,cts,$(BUILD)/place/$(TOP).odb $(SDC_FILES) flow/cts.tcl flow/clocks.tcl flow/reports.tcl $(ESTIMATE_HOOK) $(STAGE_COMMON),$(CTS_VARS)))
$(eval $(call stamp,groute,$(BUILD)/cts/$(TOP).odb $(SDC_FILES) flow/global_route.tcl flow/clocks.tcl flow/reports.tcl $(ESTIMATE_HOOK) $(STAGE_COMMON),$(GROUTE_VARS)))
$(eval $(call stamp,route,$(BUILD)/groute/$(TOP).odb flow/detail_route.tcl flow/clocks.tcl flow/reports.tcl $(ESTIMATE_HOOK) $(STAGE_COMMON),$(ROUTE_VARS)))
$(eval $(call stamp,post_route,$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).spef flow/post_route.tcl flow/clocks.tcl flow/reports.tcl $(ESTIMATE_HOOK) $(STAGE_COMMON),$(POST_ROUTE_VARS)))
$(eval $(call stamp,final,$(BUILD)/post_route/$(TOP).def flow/gds.py,$(GDS_VARS)))
$(eval $(call stamp,picture,$(BUILD)/place/$(TOP).def flow/picture.tcl,))

# ------------------------------ stages --------------------------------

.PHONY: synth floorplan scan pdn global stitch place cts groute route post_route gds picture picture-routed FORCE

synth:     $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan:      $(BUILD)/scan/$(TOP).odb
pdn:       $(BUILD)/pdn/$(TOP).odb
global:    $(BUILD)/global/$(TOP).odb
stitch:    $(BUILD)/stitch/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb
cts:       $(BUILD)/cts/$(TOP).odb
groute:    $(BUILD)/groute/$(TOP).odb
route:     $(BUILD)/route/$(TOP).odb
post_route: $(BUILD)/post_route/$(TOP).odb
gds:       $(BUILD)/final/$(TOP).gds
picture:   $(BUILD)/place/$(TOP).png

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call run_stage,synth,SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(FLOW_SDC) $(SYNTH_RUN))
	@$(LAYOUT_RUN) flow/cells.tcl > $(BUILD)/synth/cells.log 2>&1 || { tail $(BUILD)/synth/cells.log; exit 1; }
	@cat $(BUILD)/synth/cells.rpt

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	$(call run_stage,scan,$(LAYOUT_RUN) flow/scan.tcl)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha256
	$(call run_stage,pdn,$(LAYOUT_RUN) flow/pdn.tcl)

$(BUILD)/global/$(TOP).odb: $(BUILD)/global/inputs.sha256
	$(call run_stage,global,$(LAYOUT_RUN) flow/global_place.tcl)

$(BUILD)/stitch/$(TOP).odb $(BUILD)/stitch/chains.txt: $(BUILD)/stitch/inputs.sha256
	$(call run_stage,stitch,$(LAYOUT_RUN) flow/scan_stitch.tcl)
	@grep '^chain' $(BUILD)/stitch/stitch.log

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v: $(BUILD)/place/inputs.sha256
	$(call run_stage,place,$(LAYOUT_RUN) flow/place.tcl)
	@cat $(BUILD)/place/summary.rpt

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def: $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(LAYOUT_RUN) flow/cts.tcl)
	$(call stage_picture,cts)
	@cat $(BUILD)/cts/summary.rpt $(BUILD)/cts/clocks.rpt

$(BUILD)/groute/$(TOP).odb $(BUILD)/groute/$(TOP).def: $(BUILD)/groute/inputs.sha256
	$(call run_stage,groute,$(LAYOUT_RUN) flow/global_route.tcl)
	$(call stage_picture,groute)
	@cat $(BUILD)/groute/summary.rpt $(BUILD)/groute/clocks.rpt $(BUILD)/groute/overflow.rpt

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).spef: $(BUILD)/route/inputs.sha256
	$(call run_stage,route,$(LAYOUT_RUN) flow/detail_route.tcl)
	$(call stage_picture,route)
	@cat $(BUILD)/route/summary.rpt $(BUILD)/route/clocks.rpt $(BUILD)/route/drc_count.rpt

# The last misses of the routed block are repaired by a scripted ECO on
# its database, which routes again only the nets that it changes.
$(BUILD)/post_route/$(TOP).odb $(BUILD)/post_route/$(TOP).def $(BUILD)/post_route/$(TOP).spef: $(BUILD)/post_route/inputs.sha256
	$(call run_stage,post_route,$(LAYOUT_RUN) flow/post_route.tcl)
	$(call stage_picture,post_route)
	@cat $(BUILD)/post_route/summary.rpt $(BUILD)/post_route/clocks.rpt $(BUILD)/post_route/drc_count.rpt

# The GDS is merged by KLayout from the routed DEF and the kit's cell and
# SRAM layouts.
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha256
	$(call run_stage,final,GDS_DEF=$(BUILD)/post_route/$(TOP).def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py)

# The picture is drawn by OpenROAD from the DEF, because the layout
# tool draws none and its database is not OpenROAD's.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture.tcl

# Every stage after placement draws its own picture into its folder.
define stage_picture
	@PICTURE_STAGE=$(1) $(PICTURE_RUN) > $(BUILD)/$(1)/picture.log 2>&1 || { tail $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(BUILD)/place/$(TOP).png: $(BUILD)/picture/inputs.sha256
	$(call run_stage,picture,$(PICTURE_RUN))
	convert $@ -resize 800x -colors 64 PNG8:$(BUILD)/place/$(TOP)_small.png

# The routed picture, drawn by the post-route stage, reduced for the README.
picture-routed: $(BUILD)/post_route/$(TOP).odb
	convert $(BUILD)/post_route/$(TOP).png -resize 800x -colors 64 PNG8:$(BUILD)/post_route/$(TOP)_small.png

# ------------------------------ what-if -------------------------------

# The placed base timed with the eco revision's port budgets.
WHATIF_PORT_BUDGET_PCT = 50
export WHATIF_PORT_BUDGET_PCT

.PHONY: whatif

whatif: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/whatif
	$(call run_stage,whatif,$(LAYOUT_RUN) flow/whatif.tcl)
	@cat $(BUILD)/whatif/summary.rpt

# ------------------------------ checks --------------------------------

.PHONY: ci ci-flow ci-equiv check-floorplan test-check-floorplan early

# The flow through global placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected
# supply.
ci-flow: global

# Sign-off's function checks run beside the flow, on cores of their own.
# Coverage is among them from RTL freeze on.
CI_SIGNOFF_CORES = 7

ci:
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/anise_evc.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/function > $(BUILD)/signoff/function.log 2>&1 & function_pid=$$!; \
	  $(MAKE) ci-flow place ci-equiv check-floorplan test-check-floorplan \
	    scan-sim test-scan-sim xcheck test-xcheck early; flow_status=$$?; \
	  wait $$function_pid; function_status=$$?; \
	  cat $(BUILD)/signoff/function.log; \
	  test $$flow_status -eq 0 -a $$function_status -eq 0

# The proof runs with a bounded budget in CI. While it ends undecided, it is
# a miss listed under equiv_placed in signoff/pending, and CI says so.
ci-equiv:
	@if $(MAKE) equiv EQUIV_BUDGET_S=300; then \
	  echo "equivalence of the placed netlist: proved"; \
	elif grep -q "^equiv_placed " signoff/pending; then \
	  echo "equivalence of the placed netlist: NOT PROVED, a listed miss in signoff/pending"; \
	else \
	  echo "equivalence of the placed netlist: NOT PROVED"; exit 1; \
	fi

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/anise_evc.toml --early $(BUILD)/place/$(TOP).def

check-floorplan: $(BUILD)/place/$(TOP).def
	CHECK_DEF=$(BUILD)/place/$(TOP).def \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The check must refuse a placed design with one pin moved off its edge.
test-check-floorplan: $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/tests
	CASE_IN=$(BUILD)/place/$(TOP).def CASE_OUT=$(BUILD)/tests/moved_pin.def \
	  openroad -exit -no_init -no_splash tests/cases/moved_pin.tcl > $(BUILD)/tests/moved_pin.log 2>&1
	@if CHECK_DEF=$(BUILD)/tests/moved_pin.def openroad -exit -no_init -no_splash \
	      scripts/check_floorplan.tcl > $(BUILD)/tests/check_moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; \
	elif grep -q "FAIL lane_pin_sides: hit1_data" $(BUILD)/tests/check_moved_pin.log; then \
	  echo "check_floorplan refused the moved pin, as it must"; \
	else \
	  echo "check_floorplan failed for another reason"; cat $(BUILD)/tests/check_moved_pin.log; exit 1; \
	fi

# ------------------------------ clock check ---------------------------

.PHONY: check-clocks test-check-clocks

CLOCK_CORNERS    = slow fast
CLOCK_CHECK_ODB  = $(BUILD)/post_route/$(TOP).odb
CLOCK_CHECK_SPEF = $(BUILD)/post_route/$(TOP).spef
CLOCK_CHECK_DIR  = $(BUILD)/clocks

# The check reads the routed files as they stand and never rebuilds them.
# Each corner runs in a session of its own, so that one Liberty set is
# loaded at a time.
check-clocks:
	@mkdir -p $(CLOCK_CHECK_DIR)
	@rm -f $(CLOCK_CHECK_DIR)/check.rpt $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_CHECK_DIR)/$(corner).rpt)
	@status=0; \
	  for corner in $(CLOCK_CORNERS); do \
	    if ! CHECK_CORNER=$$corner CHECK_ODB=$(CLOCK_CHECK_ODB) CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	         CHECK_REPORT=$(CLOCK_CHECK_DIR)/$$corner.rpt \
	         $(LAYOUT_RUN) scripts/check_clocks.tcl > $(CLOCK_CHECK_DIR)/$$corner.log 2>&1; then \
	      status=1; \
	    fi; \
	    if [ -s $(CLOCK_CHECK_DIR)/$$corner.rpt ]; then \
	      cat $(CLOCK_CHECK_DIR)/$$corner.rpt >> $(CLOCK_CHECK_DIR)/check.rpt; \
	    else \
	      echo "FAIL $$corner: the check did not run, see $(CLOCK_CHECK_DIR)/$$corner.log" >> $(CLOCK_CHECK_DIR)/check.rpt; \
	      tail -n 5 $(CLOCK_CHECK_DIR)/$$corner.log >> $(CLOCK_CHECK_DIR)/check.rpt; \
	    fi; \
	    echo >> $(CLOCK_CHECK_DIR)/check.rpt; \
	  done; \
	  cat $(CLOCK_CHECK_DIR)/check.rpt; \
	  if [ $$status -ne 0 ]; then echo "clock check failed, see $(CLOCK_CHECK_DIR)/check.rpt"; fi; \
	  exit $$status

# The check must refuse a routed design with three delay cells in front
# of one clk_evt register. The copy is timed with the routed SPEF, which
# leaves the four changed nets without wires.
test-check-clocks:
	@mkdir -p $(BUILD)/tests
	CASE_IN=$(BUILD)/post_route/$(TOP).odb CASE_OUT=$(BUILD)/tests/late_leaf.odb \
	  $(LAYOUT_RUN) tests/cases/late_leaf.tcl > $(BUILD)/tests/late_leaf.log 2>&1
	@if $(MAKE) --no-print-directory check-clocks CLOCK_CHECK_ODB=$(BUILD)/tests/late_leaf.odb \
	      CLOCK_CHECK_DIR=$(BUILD)/tests/late_leaf_clocks > $(BUILD)/tests/check_late_leaf.log 2>&1; then \
	  echo "check_clocks passed a late leaf"; exit 1; \
	elif grep -q "^FAIL .* clk_evt skew .* exceeds" $(BUILD)/tests/check_late_leaf.log; then \
	  grep "^FAIL" $(BUILD)/tests/check_late_leaf.log; \
	  echo "check_clocks refused the late leaf, as it must"; \
	else \
	  echo "check_clocks failed for another reason"; cat $(BUILD)/tests/check_late_leaf.log; exit 1; \
	fi

# ------------------------------ sign-off ------------------------------

# The whole sign-off of both revisions, and beside it the project's own
# checks, each of which was seen to refuse a bad input. The own checks
# run mostly on one to three threads, so they share the machine with the
# sign-off runs and log to a file of their own. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS takes --release for
# the release run.
SIGNOFF_CORES = 11
SIGNOFF_FLAGS ?=
OWN_CHECKS_LOG = $(BUILD)/own_checks.log

OWN_CHECKS += check-floorplan test-check-floorplan check-clocks test-check-clocks \
             scan-sim test-scan-sim xcheck test-xcheck check-power-sources test-check-power-sources \
             whatif bench

.PHONY: signoff own-checks

signoff: gds eco
	@status=0; \
	  $(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	  signoff run signoff/anise_evc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  signoff run signoff/anise_evc.toml -D variant=eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  wait $$own || status=1; \
	  grep -E '^own checks (passed|failed)' $(OWN_CHECKS_LOG) || { echo "own checks ended without a verdict, see $(OWN_CHECKS_LOG)"; status=1; }; \
	  exit $$status

own-checks:
	@failed=""; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	  echo "own checks passed: $(OWN_CHECKS)"

# ------------------------------ supply feed points --------------------

# The sign-off configuration includes the feed points generated from the
# routed layout. The check fails when the committed list no longer
# matches the layout, and its test feeds it a list with one point moved.
POWER_SOURCES = signoff/power_sources.toml

.PHONY: power-sources check-power-sources test-check-power-sources

power-sources: $(BUILD)/post_route/$(TOP).odb
	SOURCES_ODB=$< SOURCES_OUT=$(POWER_SOURCES) \
	  $(LAYOUT_RUN) scripts/power_sources.tcl > $(BUILD)/post_route/power_sources.log 2>&1 || { tail $(BUILD)/post_route/power_sources.log; exit 1; }
	@grep 'feed points' $(BUILD)/post_route/power_sources.log

COMPARE_SOURCES ?= $(POWER_SOURCES)

check-power-sources: $(BUILD)/post_route/$(TOP).odb
	@mkdir -p $(BUILD)/sources
	@SOURCES_ODB=$< SOURCES_OUT=$(BUILD)/sources/power_sources.toml \
	  $(LAYOUT_RUN) scripts/power_sources.tcl > $(BUILD)/sources/power_sources.log 2>&1 || { tail $(BUILD)/sources/power_sources.log; exit 1; }
	@if cmp -s $(BUILD)/sources/power_sources.toml $(COMPARE_SOURCES); then \
	  echo "supply feed points: $(COMPARE_SOURCES) matches the routed layout"; \
	else \
	  diff $(BUILD)/sources/power_sources.toml $(COMPARE_SOURCES) | head -5; \
	  echo "supply feed points: $(COMPARE_SOURCES) does not match the routed layout, run make power-sources"; exit 1; \
	fi

test-check-power-sources: $(BUILD)/post_route/$(TOP).odb
	@mkdir -p $(BUILD)/tests
	@sed '0,/TopMetal1", \([0-9.]*\),/s//TopMetal1", 1.000,/' $(POWER_SOURCES) > $(BUILD)/tests/moved_source.toml
	@if $(MAKE) --no-print-directory check-power-sources COMPARE_SOURCES=$(BUILD)/tests/moved_source.toml \
	      > $(BUILD)/tests/check_moved_source.log 2>&1; then \
	  echo "the feed point check passed a moved point"; exit 1; \
	elif grep -q "does not match the routed layout" $(BUILD)/tests/check_moved_source.log; then \
	  echo "the feed point check refused the moved point, as it must"; \
	else \
	  echo "the feed point check failed for another reason"; cat $(BUILD)/tests/check_moved_source.log; exit 1; \
	fi

# ------------------------------ housekeeping --------------------------

.PHONY: clean

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn \
	       $(BUILD)/global $(BUILD)/stitch $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final $(BUILD)/picture $(BUILD)/tests \
	       $(BUILD)/equiv $(BUILD)/equiv_final $(BUILD)/equiv_size

# ------------------------------ further rules ---------------------------

# Checks, revisions and views each keep their rules in a file of their own.
include $(sort $(wildcard mk/*.mk))
