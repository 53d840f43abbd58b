# ==================================================================
# eco.mk   Clip counter ECO on release 1.1's routed database
# ==================================================================
# make final builds release 1.1; these stages patch a copy of its
# sources, synthesize the copy and the patch logic, and apply the patch
# to the routed database. Stage folders lie in build/eco.

ECO_DIR       := build/eco
ECO_STAGE     := ../eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/clip_count.patch
ECO_RTL       := $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/*.sv
ECO_NETLIST   := $(ECO_DIR)/synth/$(DESIGN).v
ECO_LOGIC     := $(ECO_DIR)/logic/clip_patch.v
ECO_EDITS     := $(ECO_DIR)/logic/patch.tcl
ECO_FINAL     := $(ECO_DIR)/final
ECO_DEF       := $(ECO_FINAL)/final.def
ECO_GDS       := $(ECO_FINAL)/final.gds
ECO_SOURCES   := $(RTL_FILES) $(sort $(wildcard tb/*)) $(shell find model tests -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: eco-clip eco-src eco-synth eco-logic eco-patch eco-layout

eco-src:
	$(call stage,$(ECO_STAGE)/src-prep,$(ECO_SOURCES) $(ECO_PATCH) eco/prepare_src.sh design.json, \
	    , eco/prepare_src.sh $(ECO_PATCH) $(ECO_SRC), FAILED|malformed,$(ECO_SRC)/design.json)

# The patched copy, synthesized as the release is: its netlist is the
# ECO's reference for the equivalence checks.
eco-synth: eco-src
	$(call stage,$(ECO_STAGE)/synth,$(ECO_SRC)/design.json $(wildcard $(ECO_RTL)) $(CLOCK_GATE_CELL) \
	    tools/synth.tcl constraints/func.sdc, \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT), \
	    RTL_FILES="$(wildcard $(ECO_RTL))" SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SDC=constraints/func.sdc $(SYNTHESIS), \
	    $(SYNTHESIS_UNMATCHED),$(ECO_NETLIST))

# The logic that the layout receives, and the edits that join it to the
# release's nets
eco-logic: eco-synth
	$(call stage,$(ECO_STAGE)/logic,eco/clip_patch.sv eco/clip_patch.sdc eco/clip_patch.map \
	    eco/import_patch.py tools/synth.tcl $(ECO_NETLIST), \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT), \
	    DESIGN=clip_patch RTL_FILES=eco/clip_patch.sv SYNTH_DIR=$(ECO_DIR)/logic \
	        SYNTH_SDC=eco/clip_patch.sdc $(SYNTHESIS) && \
	    python3 eco/import_patch.py --netlist $(ECO_LOGIC) --map eco/clip_patch.map \
	        --synth $(ECO_NETLIST) --out $(ECO_EDITS), \
	    $(SYNTHESIS_UNMATCHED),$(ECO_EDITS))

# The patch placed, clocked, stitched, repaired and routed, then a hold
# round on parasitics extracted as sign-off extracts them
ECO_PATCHED := $(ECO_DIR)/patched

eco-patch: eco-logic
	$(call stage,$(ECO_STAGE)/patched,$(BUILD)/final/final.odb $(BUILD)/final/final.spef $(ECO_EDITS) \
	    $(AFTER_PLACE) eco/clip_eco.tcl, \
	    $(CORNER_LIBS), \
	    INPUT_DB=$(BUILD)/final/final.odb SPEF_FILE=$(BUILD)/final/final.spef PATCH_TCL=$(ECO_EDITS) \
	        OUT_DIR=$(ECO_PATCHED) $(LAYOUT) eco/clip_eco.tcl, \
	    $(LAYOUT_UNMATCHED),$(ECO_PATCHED)/patch.odb)

eco-layout: eco-patch
	$(call stage,$(ECO_STAGE)/final,$(ECO_PATCHED)/patch.odb $(ECO_PATCHED)/start_cells.txt $(AFTER_PLACE) \
	    eco/clip_hold.tcl flow/extract.tcl flow/final_report.tcl flow/merge_gds.py, \
	    $(CORNER_LIBS) $(CELL_GDS) $(GDS_ALLOW_EMPTY), \
	    DEF_FILE=$(ECO_PATCHED)/patch.def SPEF_FILE=$(ECO_PATCHED)/patch.spef $(EXTRACTION) flow/extract.tcl && \
	    INPUT_DB=$(ECO_PATCHED)/patch.odb SPEF_FILE=$(ECO_PATCHED)/patch.spef \
	        START_CELLS=$(ECO_PATCHED)/start_cells.txt ROUTED_NETS=$(ECO_PATCHED)/routed_nets.txt \
	        PATCH_CHANGES=$(ECO_PATCHED)/changes_patch.rpt OUT_DIR=$(ECO_FINAL) $(LAYOUT) eco/clip_hold.tcl && \
	    DEF_FILE=$(ECO_DEF) SPEF_FILE=$(ECO_FINAL)/final.spef $(EXTRACTION) flow/extract.tcl && \
	    INPUT_DB=$(ECO_FINAL)/final.odb SPEF_FILE=$(ECO_FINAL)/final.spef OUT_DIR=$(ECO_FINAL) \
	        $(LAYOUT) flow/final_report.tcl && \
	    $(ECO_GDS_MERGE), \
	    $(LAYOUT_UNMATCHED),$(ECO_GDS))

ECO_GDS_MERGE = klayout -zz -rd def_file=$(ECO_DEF) -rd gds_file=$(ECO_GDS) -rd top=$(DESIGN) \
                -rd tech_file=$(LAYOUT_TECH) -rd 'lef_files=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
                -rd 'cell_gds=$(CELL_GDS)' -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' -r flow/merge_gds.py

eco-clip: final
	@$(MAKE) --no-print-directory eco-layout

# Picture of the cells that the ECO added, for the README
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-picture
eco-picture: eco-clip
	$(PICTURE_PYTHON) eco/eco_picture.py --def $(ECO_DEF) --changes $(ECO_FINAL)/changes.rpt \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --out doc/eco_cells.png
