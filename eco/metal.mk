# ==================================================================
# metal.mk   Release 2.2: clip interrupt in metal on release 2.1
# ==================================================================
# make final builds release 2.1. These stages patch a copy of its
# sources, synthesize the copy as the reference of the equivalence
# checks, and make the change in metal on release 2.1's final database.

METAL_DIR      := build/metal
METAL_STAGE    := ../metal
METAL_SRC      := $(METAL_DIR)/src
METAL_PATCHES  := $(sort $(wildcard eco/*.patch))
METAL_RTL       = $(sort $(wildcard $(METAL_SRC)/rtl/lib/*.sv)) $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))
METAL_NETLIST  := $(METAL_DIR)/synth/$(DESIGN).v
METAL_SOURCES  := $(RTL_FILES) $(sort $(wildcard tb/*)) \
                  $(shell find model tests -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: metal-src metal-synth

metal-src:
	$(call stage,$(METAL_STAGE)/src-prep,$(METAL_SOURCES) $(METAL_PATCHES) eco/prepare_src.sh \
	    design.json design_900.json, \
	    , eco/prepare_src.sh $(METAL_SRC) $(METAL_PATCHES), FAILED|malformed,$(METAL_SRC)/design.json)

# The patched copy, synthesized as release 2.1 is, is never laid out
metal-synth: metal-src
	$(call stage,$(METAL_STAGE)/synth,$(METAL_SRC)/design.json $(METAL_RTL) $(CLOCK_GATE_CELL) \
	    tools/synth.tcl constraints/func.sdc, \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(GRADE_KEY), \
	    RTL_FILES="$(METAL_RTL)" SYNTH_DIR=$(METAL_DIR)/synth SYNTH_SDC=constraints/func.sdc $(SYNTHESIS), \
	    $(SYNTHESIS_UNMATCHED),$(METAL_NETLIST))

# ------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------
# Spare cells of release 2.1 rewired and the changed nets routed again on
# its final database, then the final views, parasitics, timing, GDS and
# the change list. Release 2.1's stages stay as they are.
METAL_CHANGE   := $(METAL_DIR)/change
METAL_FINAL    := $(METAL_DIR)/final
METAL_DEF      := $(METAL_FINAL)/final.def
METAL_GDS      := $(METAL_FINAL)/final.gds
METAL_CHANGES  := $(METAL_FINAL)/changes.rpt

.PHONY: metal metal-change metal-final

metal-change: final
	$(call stage,$(METAL_STAGE)/change,$(BUILD)/final/final.odb $(BUILD)/final/final.spef $(SPARE_REPORT) \
	    $(AFTER_PLACE) flow/metal_change.tcl flow/metal_eco.tcl, \
	    $(CORNER_LIBS) $(GRADE_KEY), \
	    INPUT_DB=$(BUILD)/final/final.odb SPEF_FILE=$(BUILD)/final/final.spef SPARE_REPORT=$(SPARE_REPORT) \
	        OUT_DIR=$(METAL_CHANGE) $(LAYOUT) flow/metal_eco.tcl, \
	    $(LAYOUT_UNMATCHED),$(METAL_CHANGE)/metal.odb)

METAL_GDS_MERGE = klayout -zz -rd def_file=$(METAL_DEF) -rd gds_file=$(METAL_GDS) -rd top=$(DESIGN) \
                  -rd tech_file=$(LAYOUT_TECH) -rd 'lef_files=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
                  -rd 'cell_gds=$(CELL_GDS)' -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' -r flow/merge_gds.py

metal-final: metal-change
	$(call stage,$(METAL_STAGE)/final,$(METAL_CHANGE)/metal.odb $(METAL_CHANGE)/spares_used.rpt $(FINAL_DEF) \
	    $(AFTER_PLACE) flow/metal_finish.tcl flow/extract.tcl flow/final_report.tcl flow/merge_gds.py \
	    flow/metal_changes.py, \
	    $(CORNER_LIBS) $(CELL_GDS) $(GDS_ALLOW_EMPTY) $(GRADE_KEY), \
	    INPUT_DB=$(METAL_CHANGE)/metal.odb OUT_DIR=$(METAL_FINAL) $(LAYOUT) flow/metal_finish.tcl && \
	    python3 flow/metal_changes.py --start $(FINAL_DEF) --changed $(METAL_DEF) --lef $(TECH_LEF) \
	        --spares $(METAL_CHANGE)/spares_used.rpt --out $(METAL_CHANGES) && \
	    DEF_FILE=$(METAL_DEF) SPEF_FILE=$(METAL_FINAL)/final.spef $(EXTRACTION) flow/extract.tcl && \
	    INPUT_DB=$(METAL_FINAL)/final.odb SPEF_FILE=$(METAL_FINAL)/final.spef OUT_DIR=$(METAL_FINAL) \
	        $(LAYOUT) flow/final_report.tcl && \
	    $(METAL_GDS_MERGE), \
	    $(LAYOUT_UNMATCHED),$(METAL_GDS))

# The spare report of the changed database, where the used cells have
# lost dont_touch and the tie nets have it again
METAL_SPARES   := $(METAL_DIR)/spares/spares.rpt

.PHONY: metal-spares
metal-spares: metal-final
	$(call stage,$(METAL_STAGE)/spares,$(METAL_FINAL)/final.odb flow/settings.tcl flow/spare_report.tcl, \
	    , \
	    INPUT_DB=$(METAL_FINAL)/final.odb OUT_FILE=$(METAL_SPARES) $(LAYOUT) flow/spare_report.tcl, \
	    $(LAYOUT_UNMATCHED),$(METAL_SPARES))

metal: metal-final metal-spares metal-synth

# Mask list of the change
include eco/masks.mk

# Slack of the paths through the change at each grade
METAL_PATHS := $(foreach grade,800 900,$(METAL_FINAL)/paths_$(grade).rpt)

.PHONY: metal-paths
metal-paths: metal-final
	@for grade in 800 900; do \
	    SPEED_GRADE=$$grade INPUT_DB=$(METAL_FINAL)/final.odb SPEF_FILE=$(METAL_FINAL)/final.spef \
	        SPARES_USED=$(METAL_CHANGE)/spares_used.rpt OUT_FILE=$(METAL_FINAL)/paths_$$grade.rpt \
	        $(LAYOUT) flow/metal_paths.tcl > $(METAL_FINAL)/paths_$$grade.log 2>&1 \
	        || { tail -n 20 $(METAL_FINAL)/paths_$$grade.log; exit 1; }; \
	    grep '^metal_paths' $(METAL_FINAL)/paths_$$grade.log; \
	done
