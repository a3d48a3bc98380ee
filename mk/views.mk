# ----------------------------------------------------------------------
# views.mk
# Hand-off views and pin orders of both revisions
# ----------------------------------------------------------------------

VIEWS        = $(BUILD)/views
VIEW_SCRIPT  = scripts/write_views.tcl
VIEW_MODES   = func shift
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export VIEW_CORNERS

# ------------------------------ corners -------------------------------

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C
# view, as the flow does.
export VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
export VIEW_LIBS_typ_1p20V_25C   = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                   $(SRAM_DIR)/lib/$(MODEL_MACRO)_typ_1p20V_25C.lib \
                                   $(SRAM_DIR)/lib/$(HIST_MACRO)_typ_1p20V_25C.lib
export VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB) $(MACRO_FAST_LIBS)

# The rules file holds one nominal model. Sign-off takes the slow corner
# at 1.12 times the extracted capacitance and the fast corner at 0.88,
# with the resistance unchanged, and the views do the same.
VIEW_CAP_SCALE_slow_1p08V_125C = 1.12
VIEW_CAP_SCALE_typ_1p20V_25C   = 1
VIEW_CAP_SCALE_fast_1p32V_m40C = 0.88

# Filler cells hold no logic and stay out of the netlist without supplies.
export VIEW_PHYSICAL_CELLS = $(FILL_CELLS)

# ------------------------------ revisions -----------------------------

VIEW_ODB_base    = $(BUILD)/post_route/$(TOP).odb
VIEW_SPEF_base   = $(BUILD)/post_route/$(TOP).spef
VIEW_GDS_base    = $(BUILD)/final/$(TOP).gds
VIEW_BUDGET_base = 40

# The eco revision is built by make eco from the base's routed database.
ECO_DIR         = $(BUILD)/eco
VIEW_ODB_eco    = $(ECO_DIR)/$(TOP).odb
VIEW_SPEF_eco   = $(ECO_DIR)/$(TOP).spef
VIEW_GDS_eco    = $(ECO_DIR)/$(TOP).gds
VIEW_BUDGET_eco = $(ECO_PORT_BUDGET_PCT)
VIEW_FIRST_eco  = eco

# ------------------------------ sessions ------------------------------

# One layout session of the view script, logged and timed under log/.
define view_session
	@mkdir -p $(VIEWS)/$(1)/log
	@echo "== views $(1): $(2)"
	@start=$$(date +%s); \
	  if ! VIEW_STEP=$(3) VIEW_ODB=$(VIEW_ODB_$(1)) VIEW_DIR=$(VIEWS)/$(1) VIEW_BUDGET_PCT=$(VIEW_BUDGET_$(1)) $(4) \
	       $(LAYOUT_RUN) $(VIEW_SCRIPT) > $(VIEWS)/$(1)/log/$(2).log 2>&1; then \
	    tail -n 20 $(VIEWS)/$(1)/log/$(2).log; echo "views $(1): $(2) failed, see $(VIEWS)/$(1)/log/$(2).log"; exit 1; \
	  fi; \
	  echo $$(( $$(date +%s) - start )) > $(VIEWS)/$(1)/log/$(2).seconds
endef

define revision_views
VIEW_FILES_$(1) = $(VIEWS)/$(1)/$(TOP).gds $(VIEWS)/$(1)/$(TOP).lef \
                  $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP)_pg.v \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(TOP)_$(mode).sdc) \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef) \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).lib) \
                  $(VIEWS)/$(1)/$(TOP).pins

.PHONY: views-$(1)
views-$(1): $$(VIEW_FILES_$(1))
	@cd $(VIEWS)/$(1) && ls -l $$(notdir $$(VIEW_FILES_$(1))) | awk '{printf "%14d  %s\n", $$$$5, $$$$9}'

$(VIEWS)/$(1)/$(TOP).gds: $(VIEW_GDS_$(1)) | $(VIEW_FIRST_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP)_pg.v &: $(VIEW_ODB_$(1)) $(VIEW_SCRIPT) | $(VIEW_FIRST_$(1))
	$$(call view_session,$(1),physical,physical)

# Each corner's SPEF is the revision's extraction with its capacitance
# scaled in the header, which keeps every value as extracted.
$(VIEWS)/$(1)/$(TOP)_%.spef: $(VIEW_SPEF_$(1)) | $(VIEW_FIRST_$(1))
	@mkdir -p $$(@D)
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(VIEW_CAP_SCALE_$$*) PF/' $$< > $$@.new
	@grep -q '^\*C_UNIT $$(VIEW_CAP_SCALE_$$*) PF$$$$' $$@.new || { echo "$$<: no *C_UNIT 1 PF line to scale"; exit 1; }
	@mv $$@.new $$@

$(VIEWS)/$(1)/$(TOP)_func.sdc $(VIEWS)/$(1)/clocks_driven.rpt $(VIEWS)/$(1)/ports.rpt &: $(VIEW_ODB_$(1)) $(VIEW_SCRIPT) $(FLOW_SDC) $(SDC_FILES) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef)
	$$(call view_session,$(1),sdc_func,sdc,VIEW_MODE=func VIEW_MODE_SDC=constraints/func.sdc)

$(VIEWS)/$(1)/$(TOP)_shift.sdc: $(VIEW_ODB_$(1)) $(VIEW_SCRIPT) constraints/shift.sdc constraints/common.tcl \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef)
	$$(call view_session,$(1),sdc_shift,sdc,VIEW_MODE=shift VIEW_MODE_SDC=constraints/shift.sdc)

# The timing models are written without the SDC's driving cell, which
# the model would otherwise count into every arc of the clock port.
$(VIEWS)/$(1)/$(TOP)_func_undriven.sdc: $(VIEWS)/$(1)/$(TOP)_func.sdc
	@grep -q '^set_driving_cell' $$< || { echo "$$<: no set_driving_cell line to drop"; exit 1; }
	grep -v '^set_driving_cell' $$< > $$@.new
	@mv $$@.new $$@

$(VIEWS)/$(1)/$(TOP)_%.lib: $(VIEW_ODB_$(1)) $(VIEW_SCRIPT) $(VIEWS)/$(1)/$(TOP)_func_undriven.sdc $(VIEWS)/$(1)/$(TOP)_%.spef
	$$(call view_session,$(1),timing_$$*,timing,VIEW_CORNER=$$*)
endef

$(eval $(call revision_views,base))
$(eval $(call revision_views,eco))

.PHONY: views
views: views-base views-eco

# ------------------------------ pin order -----------------------------

PIN_SCRIPT = scripts/pin_order.py

# The pin order of a revision, from its built LEF
$(VIEWS)/%/$(TOP).pins: $(VIEWS)/%/$(TOP).lef $(PIN_SCRIPT)
	python3 $(PIN_SCRIPT) write --lef $< --command "make pin-order-$*" --out $@

# pin-order-REV writes the committed file, and check-pin-order-REV fails
# when that file differs from the order regenerated from the built LEF,
# or from PIN_CHECK_LEF where one is given.
define revision_pins
.PHONY: pin-order-$(1) check-pin-order-$(1)

pin-order-$(1): $(VIEWS)/$(1)/$(TOP).pins
	@mkdir -p doc/pins
	cp $$< doc/pins/$(TOP)_$(1).pins

check-pin-order-$(1): $(VIEWS)/$(1)/$(TOP).lef $(PIN_SCRIPT)
	python3 $(PIN_SCRIPT) check --lef $$(or $$(PIN_CHECK_LEF),$(VIEWS)/$(1)/$(TOP).lef) \
	  --command "make pin-order-$(1)" --pins doc/pins/$(TOP)_$(1).pins
endef

$(eval $(call revision_pins,base))
$(eval $(call revision_pins,eco))

.PHONY: check-pin-order test-check-pin-order

check-pin-order: check-pin-order-base check-pin-order-eco

# The check must refuse a LEF with one pin moved along its edge.
test-check-pin-order: $(VIEWS)/base/$(TOP).lef
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/moved_lef_pin.py --lef $< --pin 'hit1_data[5]' --dx 9.6 --out $(BUILD)/tests/moved_pin.lef
	@if $(MAKE) --no-print-directory check-pin-order-base PIN_CHECK_LEF=$(BUILD)/tests/moved_pin.lef \
	      > $(BUILD)/tests/check_moved_pin_order.log 2>&1; then \
	  echo "the pin order check passed a moved pin"; exit 1; \
	elif grep -q '^FAIL hit1_data\[5\]: ' $(BUILD)/tests/check_moved_pin_order.log; then \
	  grep '^FAIL' $(BUILD)/tests/check_moved_pin_order.log; \
	  echo "the pin order check refused the moved pin, as it must"; \
	else \
	  echo "the pin order check failed for another reason"; cat $(BUILD)/tests/check_moved_pin_order.log; exit 1; \
	fi

OWN_CHECKS += check-pin-order test-check-pin-order

# ------------------------------ timing model check --------------------

# Each corner's model, instantiated alone in a chip-side netlist, must
# give every lane and scan port the setup and hold slack of flat timing
# with the same plain constraints.
MODEL_CHECK_SCRIPT = scripts/check_timing_model.tcl

# One session of the check: revision, corner, step, model, report
define model_check_session
	CHECK_STEP=$(3) CHECK_CORNER=$(2) CHECK_ODB=$(VIEW_ODB_$(1)) CHECK_SPEF=$(VIEWS)/$(1)/$(TOP)_$(2).spef \
	  CHECK_LEF=$(VIEWS)/$(1)/$(TOP).lef CHECK_MODEL=$(4) CHECK_WRAPPER=$(VIEWS)/$(1)/check/chip_$(2).v \
	  CHECK_FLAT=$(VIEWS)/$(1)/check/flat_$(2).txt CHECK_REPORT=$(5) \
	  $(LAYOUT_RUN) $(MODEL_CHECK_SCRIPT) > $(5).log 2>&1 || { tail -n 5 $(5).log; exit 1; }
endef

define revision_model_check
.PHONY: check-timing-model-$(1)

check-timing-model-$(1): $$(filter-out %.pins,$$(VIEW_FILES_$(1))) $(MODEL_CHECK_SCRIPT)
	@mkdir -p $(VIEWS)/$(1)/check
	@rm -f $(VIEWS)/$(1)/check/*.rpt
	@for corner in $(VIEW_CORNERS); do \
	  $$(call model_check_session,$(1),$$$$corner,flat,,$(VIEWS)/$(1)/check/flat_$$$$corner.txt); \
	  $$(call model_check_session,$(1),$$$$corner,model,$(VIEWS)/$(1)/$(TOP)_$$$$corner.lib,$(VIEWS)/$(1)/check/model_$$$$corner.rpt); \
	done
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/model_$(corner).rpt)
	@if grep -q '^FAIL' $(VIEWS)/$(1)/check/model_*.rpt; then \
	  echo "timing models of $(1): some port slack differs from flat timing"; exit 1; \
	fi
endef

$(eval $(call revision_model_check,base))
$(eval $(call revision_model_check,eco))

.PHONY: check-timing-model test-check-timing-model

check-timing-model: check-timing-model-base check-timing-model-eco

# The check must refuse the fast corner's model in place of the slow one.
test-check-timing-model: $(filter-out %.pins,$(VIEW_FILES_base)) $(MODEL_CHECK_SCRIPT)
	@mkdir -p $(VIEWS)/base/check $(BUILD)/tests
	@$(call model_check_session,base,slow_1p08V_125C,flat,,$(VIEWS)/base/check/flat_slow_1p08V_125C.txt)
	@$(call model_check_session,base,slow_1p08V_125C,model,$(VIEWS)/base/$(TOP)_fast_1p32V_m40C.lib,$(BUILD)/tests/swapped_model.rpt)
	@if ! grep -q '^slow_1p08V_125C: ' $(BUILD)/tests/swapped_model.rpt; then \
	  echo "the timing model check did not finish"; cat $(BUILD)/tests/swapped_model.rpt.log; exit 1; \
	elif grep -q '^FAIL hit.*: setup slack flat' $(BUILD)/tests/swapped_model.rpt; then \
	  grep -c '^FAIL' $(BUILD)/tests/swapped_model.rpt | sed 's/$$/ misses/'; tail -n 1 $(BUILD)/tests/swapped_model.rpt; \
	  echo "the timing model check refused the fast model at the slow corner, as it must"; \
	else \
	  echo "the timing model check passed the fast model at the slow corner"; exit 1; \
	fi

OWN_CHECKS += check-timing-model test-check-timing-model
