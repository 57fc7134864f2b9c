# Hand-off views for chip integration

# Keep the default goal of the including Makefile
# Clearing .DEFAULT_GOAL again lets make pick the first rule after this file, should it be
# included ahead of the Makefile's own first rule.
views_default_goal := $(.DEFAULT_GOAL)

VIEWS = $(BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SPEF ?= $(VIEWS)/$(DESIGN).spef
VIEWS_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views
views: $(VIEWS_FILES) $(BUILD)/reports/views.ok

# Abstract and netlist
VIEWS_IN = flow/lib/views.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(BUILD)/6_final.odb
$(STAMPS)/views_abstract: $(VIEWS_IN) FORCE
	$(call stamp,$(VIEWS_IN),threads=$(THREADS))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(BUILD)/reports/views_counts.txt $(BUILD)/reports/views_ports.txt &: \
		$(STAMPS)/views_abstract
	$(call run,7_views_abstract,VIEWS_STEP=abstract $(OPENROAD) flow/lib/views.tcl)

# Parasitics
# The extraction rules hold one corner, so one SPEF serves every timing model.
$(STAMPS)/views_extract: $(VIEWS_IN) FORCE
	$(call stamp,$(VIEWS_IN),threads=$(THREADS))

$(VIEWS)/$(DESIGN).spef: $(STAMPS)/views_extract
	$(call run,7_views_extract,VIEWS_STEP=extract $(OPENROAD) flow/lib/views.tcl)

# Timing models, one session for each corner
# Each session loads only its own corner's Liberty, because with several corners loaded the
# model takes the slow corner's clock-to-output into the fast view. With VIEWS_SPEF set empty,
# the models rest on parasitics estimated from the global route, for development before routing.
VIEWS_MODEL_SDC = constraints/$(DESIGN)_views.sdc
VIEWS_MODEL_IN = $(VIEWS_IN) $(SDC_ALL) $(VIEWS_MODEL_SDC) $(VIEWS_SPEF)
.PRECIOUS: $(STAMPS)/views_model_%
$(STAMPS)/views_model_%: $(VIEWS_MODEL_IN) FORCE
	$(call stamp,$(VIEWS_MODEL_IN),corner=$* sdc=$(VIEWS_MODEL_SDC) spef=$(VIEWS_SPEF) threads=$(THREADS))

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_model_%
	$(call run,7_views_model_$*,VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
		$(OPENROAD) flow/lib/views.tcl)

# Flat constraints, one session for each mode
VIEWS_SDC_IN = $(VIEWS_IN) $(SDC_ALL) $(VIEWS_SPEF)
.PRECIOUS: $(STAMPS)/views_sdc_%
$(STAMPS)/views_sdc_%: $(VIEWS_SDC_IN) FORCE
	$(call stamp,$(VIEWS_SDC_IN),mode=$* spef=$(VIEWS_SPEF) threads=$(THREADS))

$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc_%
	$(call run,7_views_sdc_$*,VIEWS_STEP=constraints VIEWS_MODE=$* VIEWS_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
		VIEWS_SPEF=$(VIEWS_SPEF) $(OPENROAD) flow/lib/views.tcl)

# Layout
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Checks of every view
# The abstract, netlist, SPEF and flat constraints are read back together in OpenROAD, the
# timing models in OpenSTA, and the layout in KLayout.
VIEWS_CHECK_IN = flow/lib/views_check.tcl flow/lib/views_liberty_check.tcl flow/lib/views_gds_check.py $(LIB) \
	$(filter-out $(VIEWS)/$(DESIGN).spef,$(VIEWS_FILES)) $(VIEWS_SPEF) \
	$(BUILD)/reports/views_counts.txt $(BUILD)/reports/views_ports.txt
$(STAMPS)/views_check: $(VIEWS_CHECK_IN) FORCE
	$(call stamp,$(VIEWS_CHECK_IN),spef=$(VIEWS_SPEF) threads=$(THREADS))

$(BUILD)/reports/views.ok: $(STAMPS)/views_check
	$(call run,7_views_check_func,VIEWS_MODE=func VIEWS_SPEF=$(VIEWS_SPEF) $(OPENROAD) flow/lib/views_check.tcl)
	$(call run,7_views_check_shift,VIEWS_MODE=shift VIEWS_SPEF=$(VIEWS_SPEF) $(OPENROAD) flow/lib/views_check.tcl)
	$(call run,7_views_check_models,sta -no_init -exit flow/lib/views_liberty_check.tcl)
	$(call run,7_views_check_gds,klayout -zz -r flow/lib/views_gds_check.py -rd gds=$(VIEWS)/$(DESIGN).gds \
		-rd top=$(DESIGN) -rd counts=$(BUILD)/reports/views_counts.txt)
	@touch $@

.DEFAULT_GOAL := $(views_default_goal)
