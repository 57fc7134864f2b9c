# Hand-off views for chip integration

# Keep the default goal of the including Makefile
# Clearing .DEFAULT_GOAL again lets make pick the first rule after this file, should it be
# included ahead of the Makefile's own first rule.
views_default_goal := $(.DEFAULT_GOAL)

VIEWS = $(BUILD)/views
VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_GDS_SOURCE ?= $(BUILD)/6_final.gds
export VIEWS_DB
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SPEF ?= $(VIEWS)/$(DESIGN).spef
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)/report.json
VIEWS_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(if $(VIEWS_SPEF),$(VIEWS)/$(DESIGN).spef) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEWS_CHECKS = $(foreach mode,$(VIEWS_MODES),$(BUILD)/reports/views_check_$(mode).ok) \
	$(BUILD)/reports/views_check_models.ok $(BUILD)/reports/views_check_gds.ok

.PHONY: views
views: $(VIEWS_FILES) $(BUILD)/reports/views.ok

# Abstract and netlist
VIEWS_IN = flow/lib/views.tcl flow/lib/views_libraries.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(VIEWS_DB)
$(STAMPS)/views_abstract: $(VIEWS_IN) FORCE
	$(call stamp,$(VIEWS_IN),threads=$(THREADS))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(BUILD)/reports/views_counts.txt $(BUILD)/reports/views_ports.txt &: \
		$(STAMPS)/views_abstract
	$(call run,7_views_abstract,VIEWS_STEP=abstract $(OPENROAD) flow/lib/views.tcl)

# Parasitics
# The extraction step stops unless the rules hold exactly one corner, so one SPEF serves every
# timing model. With VIEWS_SPEF set empty, for development before routing, no SPEF is written
# and the models rest on parasitics estimated from the global route.
$(STAMPS)/views_extract: $(VIEWS_IN) FORCE
	$(call stamp,$(VIEWS_IN),threads=$(THREADS))

$(VIEWS)/$(DESIGN).spef: $(STAMPS)/views_extract
	$(call run,7_views_extract,VIEWS_STEP=extract $(OPENROAD) flow/lib/views.tcl)

# Timing models, one session for each corner
# Each session loads only its own corner's Liberty, because with several corners loaded the
# model takes the slow corner's clock-to-output into the fast view.
VIEWS_MODEL_SDC ?= constraints/$(DESIGN)_views.sdc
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
$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS_SOURCE)
	@mkdir -p $(VIEWS)
	cp $< $@

# Port timing of the final database, one session for each corner
# The model checks compare every port arc and pin capacitance with these tables.
VIEWS_PORTS_IN = flow/lib/views_port_timing.tcl $(VIEWS_MODEL_IN)
.PRECIOUS: $(STAMPS)/views_ports_%
$(STAMPS)/views_ports_%: $(VIEWS_PORTS_IN) FORCE
	$(call stamp,$(VIEWS_PORTS_IN),corner=$* sdc=$(VIEWS_MODEL_SDC) spef=$(VIEWS_SPEF) threads=$(THREADS))

$(BUILD)/reports/views_port_timing_%.txt: $(STAMPS)/views_ports_%
	$(call run,7_views_ports_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
		$(OPENROAD) flow/lib/views_port_timing.tcl)

# Checks of every view
# The abstract, netlist, SPEF and flat constraints are read back together in OpenROAD with SS
# and FF, the timing models in OpenSTA against the port timing tables, and the layout in KLayout.
# Each check has its own stamp, so that make -k runs the others past a failing one. The netlist
# checks compare their slack with the sign-off's report, and fail without it.
VIEWS_CHECK_IN = $(LIB) $(BUILD)/reports/views_counts.txt $(BUILD)/reports/views_ports.txt
VIEWS_NETLIST_IN = flow/lib/views_check.tcl flow/lib/views_libraries.tcl $(VIEWS_CHECK_IN) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(VIEWS_SPEF) $(VIEWS_DB) $(wildcard $(VIEWS_SIGNOFF))
.PRECIOUS: $(STAMPS)/views_check_%
$(STAMPS)/views_check_%: $(VIEWS_NETLIST_IN) $(VIEWS)/$(DESIGN)_%.sdc FORCE
	$(call stamp,$(VIEWS_NETLIST_IN) $(VIEWS)/$(DESIGN)_$*.sdc,mode=$* spef=$(VIEWS_SPEF) signoff=$(VIEWS_SIGNOFF) threads=$(THREADS))

$(BUILD)/reports/views_check_%.ok: $(STAMPS)/views_check_%
	$(call run,7_views_check_$*,VIEWS_MODE=$* VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
		$(OPENROAD) flow/lib/views_check.tcl)
	@touch $@

VIEWS_MODELS_IN = flow/lib/views_liberty_check.tcl $(VIEWS_CHECK_IN) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(BUILD)/reports/views_port_timing_$(corner).txt)
$(STAMPS)/views_check_models: $(VIEWS_MODELS_IN) FORCE
	$(call stamp,$(VIEWS_MODELS_IN),threads=$(THREADS))

$(BUILD)/reports/views_check_models.ok: $(STAMPS)/views_check_models
	$(call run,7_views_check_models,sta -no_init -exit flow/lib/views_liberty_check.tcl)
	@touch $@

VIEWS_GDS_IN = flow/lib/views_gds_check.py $(VIEWS_CHECK_IN) $(VIEWS)/$(DESIGN).gds
$(STAMPS)/views_check_gds: $(VIEWS_GDS_IN) FORCE
	$(call stamp,$(VIEWS_GDS_IN),threads=$(THREADS))

$(BUILD)/reports/views_check_gds.ok: $(STAMPS)/views_check_gds
	$(call run,7_views_check_gds,klayout -zz -r flow/lib/views_gds_check.py -rd gds=$(VIEWS)/$(DESIGN).gds \
		-rd top=$(DESIGN) -rd counts=$(BUILD)/reports/views_counts.txt)
	@touch $@

$(BUILD)/reports/views.ok: $(VIEWS_CHECKS)
	@touch $@

.DEFAULT_GOAL := $(views_default_goal)
