# ----------------------------------------------------------------------
# views_margin.mk
# Derate carried and missed by the timing models
# ----------------------------------------------------------------------

MARGIN_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ARCS_SCRIPT    = scripts/model_arcs.py

# Each revision's model is written again with the derate taken off, and
# its tables are compared with the handed-over model's by timing type.
# Then the worst lane and scan port arcs are timed flat with and without
# the derate, which gives the margin of every arc that the model leaves
# underated.
define revision_margin
.PHONY: model-margin-$(1)

$(VIEWS)/$(1)/check/underated_%.lib: $(VIEW_ODB_$(1)) $(VIEW_SCRIPT) $(VIEWS)/$(1)/$(TOP)_func_undriven.sdc $(VIEWS)/$(1)/$(TOP)_%.spef
	@mkdir -p $$(@D)
	$$(call view_session,$(1),underated_$$*,timing,VIEW_CORNER=$$* VIEW_UNDERATED_MODEL=$$@.new)
	@mv $$@.new $$@

$(VIEWS)/$(1)/check/arcs_%.rpt: $(VIEWS)/$(1)/$(TOP)_%.lib $(VIEWS)/$(1)/check/underated_%.lib $(ARCS_SCRIPT)
	python3 $(ARCS_SCRIPT) --model $$< --probe $(VIEWS)/$(1)/check/underated_$$*.lib --out $$@

model-margin-$(1): $(foreach corner,$(MARGIN_CORNERS),$(VIEWS)/$(1)/check/arcs_$(corner).rpt) \
    $(VIEWS)/$(1)/$(TOP).lef $(foreach corner,$(MARGIN_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(corner).spef) $(MODEL_CHECK_SCRIPT)
	@for corner in $(MARGIN_CORNERS); do \
	  rm -f $(VIEWS)/$(1)/check/margin_$$$$corner.rpt; \
	  $$(call model_check_session,$(1),$$$$corner,margin,,$(VIEWS)/$(1)/check/margin_$$$$corner.rpt); \
	  test -s $(VIEWS)/$(1)/check/margin_$$$$corner.rpt || { echo "no margin report at $$$$corner"; exit 1; }; \
	done
	@cat $(foreach corner,$(MARGIN_CORNERS),$(VIEWS)/$(1)/check/arcs_$(corner).rpt $(VIEWS)/$(1)/check/margin_$(corner).rpt)
endef

$(eval $(call revision_margin,base))
$(eval $(call revision_margin,eco))

.PHONY: model-margin

model-margin: model-margin-base model-margin-eco

# The probe models are kept for a look at the tables
.SECONDARY: $(foreach revision,base eco,$(foreach corner,$(MARGIN_CORNERS),$(VIEWS)/$(revision)/check/underated_$(corner).lib))
