# Vasteras-PAPR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= papr
REGFILE_DEPTH ?= 16
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(DESIGN)
FLOW_BLOCK ?= flow/$(DESIGN)

RTL_FILES ?= $(shell python3 flow/lib/rtl_files.py files)
RTL_INCLUDE ?= $(shell python3 flow/lib/rtl_files.py inc)
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
SDC_ALL ?= constraints/$(DESIGN)_common.sdc $(SDC_FUNC) $(SDC_SHIFT)

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

export PLATFORM_DIR BUILD FLOW_BLOCK THREADS REGFILE_DEPTH RTL_FILES RTL_INCLUDE SDC_FUNC

LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
OPENROAD = openroad -no_init -exit
LIB = flow/lib/common.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BASE)

.PHONY: all synth floorplan pdn gplace place scan cts grt route eco final gds units checks signoff ci test clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
gplace: $(BUILD)/3_1_gplace.odb
place: $(BUILD)/reports/place.png $(BUILD)/reports/checks_3_3_dplace.ok
ci: $(BUILD)/reports/checks_3_1_gplace.ok

# Stamp a stage's inputs by content
# A stamp is rewritten only when the hash of the stage's files and settings changes, so a stage
# reruns on a changed input and never on a newer date alone. Paths in the build folder are
# written relative to it, so that a copied folder keeps its stamps.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | sed 's| $(BUILD)/| BUILD/|'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run one stage with its log
define run
	@mkdir -p $(LOGS)
	@echo "$(1): started, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
		tail -n 20 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	grep -h -e "^FLOW" -e "worst setup slack" -e "^outline" -e "^scan_flops" -e "utilization " \
		-e "SLVT share" -e "Checks passed" -e "^scan_chains" $(LOGS)/$(1).log || true; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
SYNTH_IN = flow/synth.tcl flow/lib/abc_delay.script flow/lib/scan_flops.py $(LIB) $(RTL_FILES) \
	$(foreach dir,$(RTL_INCLUDE),$(wildcard $(dir)/*.vh))
$(STAMPS)/synth: $(SYNTH_IN) FORCE
	$(call stamp,$(SYNTH_IN),depth=$(REGFILE_DEPTH) top=$(DESIGN))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)
	@cat $(BUILD)/reports/synth_cells.txt

# Frozen outline, checked against the synthesized area
OUTLINE_IN = flow/lib/outline_check.py $(FLOW_BLOCK)/setup.tcl $(FLOW_BASE) $(BUILD)/1_synth.v $(MACRO_LEFS)
$(STAMPS)/outline: $(OUTLINE_IN) FORCE
	$(call stamp,$(OUTLINE_IN))

$(BUILD)/2_0_outline.tcl: $(STAMPS)/outline
	python3 flow/lib/outline_check.py --stat $(BUILD)/1_synth.json --lef $(MACRO_LEFS) \
		--settings $(FLOW_BLOCK)/setup.tcl --out $@

# Floorplan
FLOORPLAN_IN = flow/lib/floorplan.tcl $(FLOW_BLOCK)/floorplan.tcl $(LIB) $(SDC_ALL) \
	$(BUILD)/1_synth.v $(BUILD)/2_0_outline.tcl
$(STAMPS)/floorplan: $(FLOORPLAN_IN) FORCE
	$(call stamp,$(FLOORPLAN_IN),threads=$(THREADS))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_1_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

# Power grid
PDN_IN = flow/lib/pdn.tcl $(FLOW_BLOCK)/pdn.tcl $(LIB) $(SDC_ALL) $(BUILD)/2_1_floorplan.odb
$(STAMPS)/pdn: $(PDN_IN) FORCE
	$(call stamp,$(PDN_IN),threads=$(THREADS))

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call run,2_2_pdn,$(OPENROAD) flow/lib/pdn.tcl)

# Global placement
GPLACE_IN = flow/lib/gplace.tcl $(LIB) $(SDC_ALL) $(BUILD)/2_2_pdn.odb
$(STAMPS)/gplace: $(GPLACE_IN) FORCE
	$(call stamp,$(GPLACE_IN),threads=$(THREADS))

$(BUILD)/3_1_gplace.odb: $(STAMPS)/gplace
	$(call run,3_1_gplace,$(OPENROAD) flow/lib/gplace.tcl)

# Scan enable branches ahead of the scan enable tree, in a block that has a script for them
SCAN_ENABLE_SCRIPT = $(wildcard $(FLOW_BLOCK)/scan_enable.tcl)
REPAIR_START = $(if $(SCAN_ENABLE_SCRIPT),3_1_scan_enable,3_1_gplace)
export REPAIR_START
SCAN_ENABLE_IN = $(SCAN_ENABLE_SCRIPT) $(LIB) $(SDC_ALL) $(BUILD)/3_1_gplace.odb
$(STAMPS)/scan_enable: $(SCAN_ENABLE_IN) FORCE
	$(call stamp,$(SCAN_ENABLE_IN),threads=$(THREADS))

$(BUILD)/3_1_scan_enable.odb: $(STAMPS)/scan_enable
	$(call run,3_1_scan_enable,$(OPENROAD) $(SCAN_ENABLE_SCRIPT))

# Repair
REPAIR_IN = flow/lib/repair.tcl $(LIB) $(SDC_ALL) $(BUILD)/$(REPAIR_START).odb
$(STAMPS)/repair: $(REPAIR_IN) FORCE
	$(call stamp,$(REPAIR_IN),threads=$(THREADS))

$(BUILD)/3_2_repair.odb: $(STAMPS)/repair
	$(call run,3_2_repair,$(OPENROAD) flow/lib/repair.tcl)

# Detailed placement
DPLACE_IN = flow/lib/dplace.tcl $(LIB) $(SDC_ALL) $(BUILD)/3_2_repair.odb
$(STAMPS)/dplace: $(DPLACE_IN) FORCE
	$(call stamp,$(DPLACE_IN),threads=$(THREADS))

$(BUILD)/3_3_dplace.odb: $(STAMPS)/dplace
	$(call run,3_3_dplace,$(OPENROAD) flow/lib/dplace.tcl)

# Report and picture
REPORT_IN = flow/lib/report.tcl flow/lib/picture.py $(LIB) $(SDC_ALL) $(BUILD)/3_3_dplace.odb
$(STAMPS)/report: $(REPORT_IN) FORCE
	$(call stamp,$(REPORT_IN),threads=$(THREADS))

$(BUILD)/reports/place.png: $(STAMPS)/report
	$(call run,3_4_report,$(OPENROAD) flow/lib/report.tcl)
	@cat $(BUILD)/reports/place.txt

# Checks for CI, in both modes
# The layout checks run with the functional constraints, and legal cell placement only once the
# cells are detail placed.
CHECKS_IN = flow/lib/checks.tcl $(LIB) $(SDC_ALL)
.PRECIOUS: $(STAMPS)/checks_%
$(STAMPS)/checks_%: $(BUILD)/%.odb $(CHECKS_IN) FORCE
	$(call stamp,$(BUILD)/$*.odb $(CHECKS_IN),threads=$(THREADS))

$(BUILD)/reports/checks_%.ok: $(STAMPS)/checks_%
	$(call run,checks_$*_func,CHECK_STAGE=$* CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) CHECK_LAYOUT=1 \
		CHECK_LEGAL=$(if $(filter 3_1_%,$*),0,1) $(OPENROAD) flow/lib/checks.tcl)
	$(call run,checks_$*_shift,CHECK_STAGE=$* CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT) CHECK_LAYOUT=0 \
		CHECK_LEGAL=0 $(OPENROAD) flow/lib/checks.tcl)
	@touch $@

# Scan stitching
SCAN_IN = flow/lib/scan_stitch.tcl flow/lib/scan_chains.tcl $(FLOW_BLOCK)/scan.tcl $(LIB) $(SDC_ALL) $(BUILD)/3_3_dplace.odb
$(STAMPS)/scan: $(SCAN_IN) FORCE
	$(call stamp,$(SCAN_IN),threads=$(THREADS))

$(BUILD)/3_5_scan.odb: $(STAMPS)/scan
	$(call run,3_5_scan,$(OPENROAD) flow/lib/scan_stitch.tcl)
	@cat $(BUILD)/reports/scan_chains.rpt

scan: $(BUILD)/3_5_scan.odb $(BUILD)/reports/checks_3_5_scan.ok
	bash tests/scan/run.sh $(BUILD)/3_5_scan.odb

# Clock trees and repair at SS and FF
CTS_IN = flow/lib/cts.tcl $(FLOW_BLOCK)/clock.tcl flow/lib/scan_chains.tcl $(FLOW_BLOCK)/scan.tcl $(LIB) $(SDC_ALL) $(BUILD)/3_5_scan.odb
$(STAMPS)/cts: $(CTS_IN) FORCE
	$(call stamp,$(CTS_IN),threads=$(THREADS))

$(BUILD)/4_2_repair.odb: $(STAMPS)/cts
	$(call run,4_0_falling,CTS_STEP=falling $(OPENROAD) flow/lib/cts.tcl)
	$(call run,4_cts,CTS_STEP=tree $(OPENROAD) flow/lib/cts.tcl)
	@cat $(BUILD)/reports/cts.txt $(BUILD)/reports/scan_chains_tree.rpt

# Global route
GRT_IN = flow/lib/cts.tcl $(FLOW_BLOCK)/clock.tcl $(LIB) $(SDC_ALL) $(BUILD)/4_2_repair.odb
$(STAMPS)/grt: $(GRT_IN) FORCE
	$(call stamp,$(GRT_IN),threads=$(THREADS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(call run,5_1_grt,CTS_STEP=route $(OPENROAD) flow/lib/cts.tcl)
	@cat $(BUILD)/reports/cts.txt

# Fill and detailed route
ROUTE_IN = flow/lib/route.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(SDC_ALL) $(BUILD)/5_1_grt.odb
$(STAMPS)/route: $(ROUTE_IN) FORCE
	$(call stamp,$(ROUTE_IN),threads=$(THREADS))

$(BUILD)/5_2_route.odb: $(STAMPS)/route
	$(call run,5_2_route,$(OPENROAD) flow/lib/route.tcl)

# Parasitics of the routed database
EXTRACT_IN = flow/lib/extract.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(BUILD)/5_2_route.odb
$(STAMPS)/extract: $(EXTRACT_IN) FORCE
	$(call stamp,$(EXTRACT_IN),threads=$(THREADS))

$(BUILD)/5_2_route.spef: $(STAMPS)/extract
	$(call run,5_2_extract,$(OPENROAD) flow/lib/extract.tcl)

# ECO on the routed database, with routed parasitics at SS and FF
ECO_IN = flow/lib/eco.tcl flow/lib/eco_route.sh $(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(SDC_ALL) $(BUILD)/5_2_route.odb \
	$(BUILD)/5_2_route.spef
$(STAMPS)/eco: $(ECO_IN) FORCE
	$(call stamp,$(ECO_IN),threads=$(THREADS))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(call run,5_3_eco,$(OPENROAD) flow/lib/eco.tcl)
	$(call run,5_3_eco_route,bash flow/lib/eco_route.sh)

# Final database, DEF, netlist and the flow's own extraction
FINAL_IN = flow/lib/final.tcl $(FLOW_BLOCK)/route.tcl $(LIB) $(SDC_ALL) $(BUILD)/5_3_eco.odb
$(STAMPS)/final: $(FINAL_IN) FORCE
	$(call stamp,$(FINAL_IN),threads=$(THREADS))

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run,6_final,$(OPENROAD) flow/lib/final.tcl)

# GDS from the final DEF and the cell layouts
# The fakeram macros have no layout, so their cells stay empty.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(MACRO_LEFS)
STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/stream_gds.py
	$(call run,6_gds,klayout -zz -r flow/lib/stream_gds.py -rd in_def=$(BUILD)/6_final.def -rd out=$@ \
		-rd top=$(DESIGN) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
		-rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)")

# Pictures by unit, cell table and hold buffers by class
UNITS_IN = flow/lib/unit_picture.py flow/lib/cell_units.py scripts/cell_table.py scripts/hold_classes.py \
	$(BUILD)/1_synth.v $(BUILD)/3_3_dplace.odb $(BUILD)/6_final.odb
$(STAMPS)/units: $(UNITS_IN) FORCE
	$(call stamp,$(UNITS_IN))

$(BUILD)/reports/units_placed.png $(BUILD)/reports/units_routed.png $(BUILD)/reports/cell_table.txt \
		$(BUILD)/reports/hold_classes.txt &: $(STAMPS)/units
	$(call run,6_units_placed,python3 flow/lib/unit_picture.py $(BUILD)/3_3_dplace.odb $(BUILD)/reports/units_placed.png)
	$(call run,6_units_routed,python3 flow/lib/unit_picture.py $(BUILD)/6_final.odb $(BUILD)/reports/units_routed.png)
	python3 scripts/cell_table.py $(BUILD)/6_final.odb > $(BUILD)/reports/cell_table.txt
	python3 scripts/hold_classes.py $(BUILD)/6_final.odb > $(BUILD)/reports/hold_classes.txt
	@cat $(BUILD)/reports/cell_table.txt $(BUILD)/reports/hold_classes.txt

units: $(BUILD)/reports/units_routed.png

cts: $(BUILD)/4_2_repair.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

checks: $(BUILD)/reports/checks_3_3_dplace.ok

# Sign-off: every stage to GDS and the ECOs, the sign-off command and the project's own checks
# SIGNOFF_ARGS passes options such as --record to the command.
signoff: $(BUILD)/6_final.gds $(BUILD)/reports/units_routed.png $(BUILD)/7_sram_shift.gds $(BUILD)/sram_shift/1_synth.v compact
	BUILD=$(BUILD) bash scripts/signoff.sh $(SIGNOFF_ARGS)

# Hand-off views
include flow/views.mk

# ECOs on the routed database
include eco/sram_shift/eco.mk

# Compact derivative
include flow/papr_compact/compact.mk

# Project test suite, as CI runs it
test:
	bash tests/run_all.sh

clean:
	rm -rf $(BUILD)

FORCE:
