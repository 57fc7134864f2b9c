# Compact derivative of release 1.2

# Build folder, sources and threads
# The derivative builds release 1.2's RTL, which is rtl/ with the sram_shift patches, from a
# patched copy in its own build folder. Its flow runs at its own pinned thread count, so that it
# can run beside the 1.x build within the cores.
COMPACT = papr_compact
COMPACT_BUILD = build/$(COMPACT)
COMPACT_SRC = $(COMPACT_BUILD)/sram_shift/src
COMPACT_THREADS ?= 7
COMPACT_SDC = $(COMPACT_SRC)/constraints/$(DESIGN)

COMPACT_VARS = BUILD=$(COMPACT_BUILD) FLOW_BLOCK=flow/$(COMPACT) THREADS=$(COMPACT_THREADS) \
	FLOW_BASE="$(sort $(wildcard flow/$(DESIGN)/*.tcl))" \
	RTL_FILES="$(patsubst %,$(COMPACT_SRC)/%,$(RTL_FILES))" \
	RTL_INCLUDE="$(patsubst %,$(COMPACT_SRC)/%,$(RTL_INCLUDE))" \
	SDC_FUNC=$(COMPACT_SDC)_func.sdc SDC_SHIFT=$(COMPACT_SDC)_shift.sdc \
	SDC_ALL="$(COMPACT_SDC)_common.sdc $(COMPACT_SDC)_func.sdc $(COMPACT_SDC)_shift.sdc"

.PHONY: compact compact-src views-compact

# Patched copy of the sources
compact-src:
	$(MAKE) eco-sram_shift-src BUILD=$(COMPACT_BUILD)

# Any stage of the derivative, such as compact-grt or compact-gds
compact-%: compact-src
	$(MAKE) $* $(COMPACT_VARS)

# GDS and pictures in one run of the flow, so that no two runs share the build folder
compact: compact-src
	$(MAKE) gds units $(COMPACT_VARS)

# Hand-off views of the derivative
# The 1.x build exports its own database path, so the derivative names its own.
views-compact: compact-gds
	$(MAKE) views $(COMPACT_VARS) VIEWS_DB=$(COMPACT_BUILD)/6_final.odb VIEWS_MODEL_SDC=$(COMPACT_SDC)_views.sdc \
		VIEWS_SIGNOFF=build/signoff/$(COMPACT)/report.json
