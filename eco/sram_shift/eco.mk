# SRAMs held still in scan shift, an ECO on the routed 1.1 database

ECO_NAME = sram_shift
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DB = $(BUILD)/7_$(ECO_NAME)
ECO_SDC_FUNC = $(ECO_SRC)/constraints/$(DESIGN)_func.sdc
ECO_SDC_SHIFT = $(ECO_SRC)/constraints/$(DESIGN)_shift.sdc

.PHONY: eco-$(ECO_NAME) eco-$(ECO_NAME)-src
eco-$(ECO_NAME): $(ECO_DB).gds $(ECO_BUILD)/1_synth.v
eco-$(ECO_NAME)-src: $(ECO_SRC)/design.json

# Patched copy of the sources
# The patches apply to copies of the RTL, bench, models, scan and latency tests and constraints, so
# that the frozen files rebuild the 1.1 database unchanged.
ECO_SRC_IN = eco/$(ECO_NAME)/design.py $(ECO_PATCHES) design.json $(RTL_FILES) \
	$(foreach dir,$(RTL_INCLUDE),$(wildcard $(dir)/*.vh)) tb/papr_tb.sv $(wildcard tb/models/*.v) \
	$(wildcard tests/scan/* tests/latency/*) tests/run_bench.sh $(shell find tests/cases -type f) $(SDC_ALL)
$(STAMPS)/eco_src: $(ECO_SRC_IN) FORCE
	$(call stamp,$(ECO_SRC_IN))

$(ECO_SRC)/design.json: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb constraints $(ECO_SRC)/
	cp -r tests/scan tests/latency tests/cases tests/run_bench.sh $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 eco/$(ECO_NAME)/design.py $(ECO_SRC) > $@

# Synthesis of the patched RTL, for the equivalence checks
ECO_SYNTH_IN = flow/synth.tcl flow/lib/abc_delay.script flow/lib/scan_flops.py $(LIB) $(ECO_SRC)/design.json
$(STAMPS)/eco_synth: $(ECO_SYNTH_IN) FORCE
	$(call stamp,$(ECO_SYNTH_IN) $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES)),depth=$(REGFILE_DEPTH) top=$(DESIGN))

$(ECO_BUILD)/1_synth.v: $(STAMPS)/eco_synth
	$(call run,eco_$(ECO_NAME)_synth,BUILD=$(ECO_BUILD) RTL_FILES="$(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))" \
		RTL_INCLUDE="$(patsubst %,$(ECO_SRC)/%,$(RTL_INCLUDE))" yosys -c flow/synth.tcl)

# Netlist edit on the final 1.1 database
ECO_EDIT_IN = eco/$(ECO_NAME)/edit.tcl $(LIB) $(BUILD)/6_final.odb
$(STAMPS)/eco_edit: $(ECO_EDIT_IN) FORCE
	$(call stamp,$(ECO_EDIT_IN),threads=$(THREADS))

$(ECO_DB)_edit.odb: $(STAMPS)/eco_edit
	$(call run,eco_$(ECO_NAME)_edit,ECO_START=$(BUILD)/6_final.odb ECO_EDIT=$@ ECO_CHANGED=$(ECO_DB)_changed.txt \
		$(OPENROAD) eco/$(ECO_NAME)/edit.tcl)
	@cat $(ECO_DB)_edit_cells.txt | cut -c 1-200

# Route of the changed nets, with every other wire held
ECO_ROUTE_IN = flow/lib/eco_hold_route.sh flow/lib/eco_hold_route.tcl flow/lib/eco_hold_load.tcl flow/lib/eco_hold_check.tcl \
	flow/lib/eco_hold_splice.py $(FLOW_BLOCK)/route.tcl $(LIB) $(ECO_DB)_edit.odb
$(STAMPS)/eco_route: $(ECO_ROUTE_IN) FORCE
	$(call stamp,$(ECO_ROUTE_IN),threads=$(THREADS))

$(ECO_DB)_route.odb: $(STAMPS)/eco_route
	$(call run,eco_$(ECO_NAME)_route,ECO_DEF=$(ECO_DB)_edit.def ECO_NETS=$(ECO_DB)_changed.txt ECO_OUT=$@ \
		bash flow/lib/eco_hold_route.sh)

# Final database, DEF, netlist and parasitics
ECO_FINAL_IN = eco/$(ECO_NAME)/final.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(ECO_DB)_route.odb $(ECO_SRC)/design.json
$(STAMPS)/eco_final: $(ECO_FINAL_IN) FORCE
	$(call stamp,$(ECO_FINAL_IN) $(ECO_SDC_FUNC),threads=$(THREADS))

$(ECO_DB).odb: $(STAMPS)/eco_final
	$(call run,eco_$(ECO_NAME)_final,ECO_ROUTED=$(ECO_DB)_route.odb ECO_FINAL=$@ ECO_SDC_FUNC=$(ECO_SDC_FUNC) \
		$(OPENROAD) eco/$(ECO_NAME)/final.tcl)

$(ECO_DB).gds: $(ECO_DB).odb flow/lib/stream_gds.py
	$(call run,eco_$(ECO_NAME)_gds,klayout -zz -r flow/lib/stream_gds.py -rd in_def=$(ECO_DB).def -rd out=$@ \
		-rd top=$(DESIGN) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
		-rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)")

# Hand-off views of the ECO's database, in the ECO's own folder
.PHONY: views-$(ECO_NAME)
views-$(ECO_NAME): $(ECO_DB).gds $(ECO_SRC)/design.json
	$(MAKE) views BUILD=$(ECO_BUILD) VIEWS_DB=$(ECO_DB).odb VIEWS_GDS_SOURCE=$(ECO_DB).gds \
		SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
		VIEWS_MODEL_SDC=$(ECO_SRC)/constraints/$(DESIGN)_views.sdc \
		VIEWS_SIGNOFF=build/signoff/papr-$(ECO_NAME)/report.json
