# ==================================================================
# Makefile   Synthesis, floorplan and placement of dmttx_lane
# ==================================================================

DESIGN       := dmttx_lane
BUILD        := build/flow
THREADS      ?= 4
LAYOUT_GRADE := 900
SPEED_GRADE  := $(LAYOUT_GRADE)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
RTL_FILES ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv))

# ------------------------------------------------------------------
# Kit views: slow corner, three thresholds, SRAM macros
# ------------------------------------------------------------------
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR    := $(PLATFORM_DIR)/lef
THRESHOLDS := LVT RVT SLVT
MACROS     := fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28

SLOW_LIB_FILES := $(foreach vt,$(THRESHOLDS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIB_FILES := $(foreach vt,$(THRESHOLDS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS         := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS      := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit ships no layout of its SRAM macros: they stay black boxes.
GDS_ALLOW_EMPTY := fake(ram|regfile).*

# Scan flops come from the layout, DFFHQx4 has no scan twin, clock gates
# come only from the RTL's wrapper, and the thinnest cells crowd M1.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
CLOCK_GATE_CELL := flow/clock_gate_cell.v

export DESIGN THREADS SPEED_GRADE PLATFORM_DIR RTL_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES
export TECH_LEF SC_LEFS MACRO_LEFS SYNTH_DONT_USE SYNTH_EFFORT CLOCK_GATE_CELL

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# A stage runs only when the hash of its inputs (files, settings and the
# command) differs from the one left by its last good run; file dates play
# no part, but a missing output reruns it. Arguments: stage, input files,
# settings text, command, messages in its log that fail it, output file.
define stage
	@mkdir -p $(BUILD)/$(1)
	@key=$$( { echo "$(3) $(4)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(6) ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(BUILD)/$(1)/inputs.sha256; \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    if ! ( $(4) ) > $(BUILD)/$(1)/log.txt 2>&1; then \
	        tail -n 30 $(BUILD)/$(1)/log.txt; \
	        echo "$(1): failed, log in $(BUILD)/$(1)/log.txt"; exit 1; \
	    fi; \
	    if grep -E '$(strip $(5))' $(BUILD)/$(1)/log.txt; then \
	        echo "$(1): a constraint names nothing"; exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$key > $(BUILD)/$(1)/inputs.sha256; \
	fi
endef

NETLIST      := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
PLACED_DEF   := $(BUILD)/place/placed.def
SPARE_REPORT := $(BUILD)/place/spares.rpt

CTS_DB       := $(BUILD)/cts/cts.odb
GROUTE_DB    := $(BUILD)/groute/groute.odb
ROUTE_DB     := $(BUILD)/route/route.odb
ECO_DB       := $(BUILD)/eco/eco.odb
FINAL_DEF    := $(BUILD)/final/final.def
FINAL_GDS    := $(BUILD)/final/final.gds
AFTER_PLACE  := flow/settings.tcl flow/scenes.tcl flow/reports.tcl constraints/func.sdc constraints/shift.sdc
CORNER_LIBS  := $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES)

# The layout is built at the 900 MHz grade, whatever the environment
# says, and signed off at 800 and 900 MHz. The grade enters the key of
# every stage that reads the constraints.
GRADE_KEY    := grade=$(SPEED_GRADE)

.PHONY: synth floorplan place cts groute route eco final ci-flow check-floorplan check-floorplan-bad picture clean

synth:
	$(call stage,synth,$(RTL_FILES) $(CLOCK_GATE_CELL) tools/synth.tcl constraints/func.sdc, \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(GRADE_KEY), \
	    SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=constraints/func.sdc $(SYNTHESIS), \
	    $(SYNTHESIS_UNMATCHED),$(NETLIST))

floorplan: synth
	$(call stage,floorplan,$(NETLIST) flow/settings.tcl flow/floorplan.tcl \
	    flow/scan_swap.tcl flow/macros.tcl flow/spares.tcl flow/pins.tcl flow/pin_placement.tcl flow/pdn.tcl, \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES), \
	    NETLIST=$(NETLIST) OUT_DIR=$(BUILD)/floorplan $(LAYOUT) flow/floorplan.tcl, \
	    $(LAYOUT_UNMATCHED),$(FLOORPLAN_DB))

place: floorplan
	$(call stage,place,$(FLOORPLAN_DB) flow/settings.tcl flow/place.tcl \
	    flow/scan_stitch.tcl flow/spares.tcl flow/spare_report.tcl constraints/func.sdc constraints/shift.sdc, \
	    $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(GRADE_KEY), \
	    FLOORPLAN_DB=$(FLOORPLAN_DB) OUT_DIR=$(BUILD)/place $(LAYOUT) flow/place.tcl, \
	    $(LAYOUT_UNMATCHED),$(PLACED_DEF))

cts: place
	$(call stage,cts,$(BUILD)/place/4_detail.odb $(AFTER_PLACE) flow/cts.tcl flow/vt_recovery.tcl, \
	    $(CORNER_LIBS) $(GRADE_KEY), \
	    INPUT_DB=$(BUILD)/place/4_detail.odb OUT_DIR=$(BUILD)/cts $(LAYOUT) flow/cts.tcl, \
	    $(LAYOUT_UNMATCHED),$(CTS_DB))

groute: cts
	$(call stage,groute,$(CTS_DB) $(AFTER_PLACE) flow/global_route.tcl, \
	    $(CORNER_LIBS) $(GRADE_KEY), \
	    INPUT_DB=$(CTS_DB) OUT_DIR=$(BUILD)/groute $(LAYOUT) flow/global_route.tcl, \
	    $(LAYOUT_UNMATCHED),$(GROUTE_DB))

route: groute
	$(call stage,route,$(GROUTE_DB) $(AFTER_PLACE) flow/route.tcl, \
	    $(CORNER_LIBS) $(GRADE_KEY), \
	    INPUT_DB=$(GROUTE_DB) OUT_DIR=$(BUILD)/route $(LAYOUT) flow/route.tcl, \
	    $(LAYOUT_UNMATCHED),$(ROUTE_DB))

# The ECO stage and the final report time the layout on parasitics that
# are extracted as the sign-off run extracts them.
eco: route
	$(call stage,eco,$(ROUTE_DB) $(BUILD)/route/route.def $(AFTER_PLACE) flow/eco.tcl flow/extract.tcl \
	    flow/vt_recovery.tcl, \
	    $(CORNER_LIBS) $(GRADE_KEY), \
	    DEF_FILE=$(BUILD)/route/route.def SPEF_FILE=$(BUILD)/eco/routed.spef $(EXTRACTION) flow/extract.tcl && \
	    INPUT_DB=$(ROUTE_DB) SPEF_FILE=$(BUILD)/eco/routed.spef OUT_DIR=$(BUILD)/eco $(LAYOUT) flow/eco.tcl, \
	    $(LAYOUT_UNMATCHED),$(ECO_DB))

GDS_MERGE = klayout -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$(FINAL_GDS) -rd top=$(DESIGN) \
            -rd tech_file=$(LAYOUT_TECH) -rd 'lef_files=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' \
            -rd 'cell_gds=$(CELL_GDS)' -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' -r flow/merge_gds.py

final: eco
	$(call stage,final,$(ECO_DB) $(AFTER_PLACE) flow/finish.tcl flow/extract.tcl flow/final_report.tcl \
	    flow/merge_gds.py, \
	    $(CORNER_LIBS) $(CELL_GDS) $(GDS_ALLOW_EMPTY) $(GRADE_KEY), \
	    INPUT_DB=$(ECO_DB) OUT_DIR=$(BUILD)/final $(LAYOUT) flow/finish.tcl && \
	    DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(BUILD)/final/final.spef $(EXTRACTION) flow/extract.tcl && \
	    INPUT_DB=$(BUILD)/final/final.odb SPEF_FILE=$(BUILD)/final/final.spef OUT_DIR=$(BUILD)/final \
	        $(LAYOUT) flow/final_report.tcl && \
	    $(GDS_MERGE), \
	    $(LAYOUT_UNMATCHED),$(FINAL_GDS))

# ------------------------------------------------------------------
# Continuous integration and checks
# ------------------------------------------------------------------
# The placement stage stops on an unconstrained endpoint, an illegal macro
# or an unconnected supply pin, and each stage on a constraint that names
# nothing; the floorplan check then holds the placed design to its targets.
ci-flow: place check-floorplan

CHECK_FLOORPLAN = python3 tests/check_floorplan.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
                  --settings flow/settings.tcl

check-floorplan:
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --spare-report $(SPARE_REPORT)

# A placement with known faults; the check must find each one. It was
# written by hand, without spare cells or a spare report.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/placed.def --no-spare-report \
	        > $(BUILD)/floorplan_bad.txt 2>&1; then \
	    cat $(BUILD)/floorplan_bad.txt; echo "check-floorplan-bad: the bad placement passed"; exit 1; \
	fi
	@cat $(BUILD)/floorplan_bad.txt
	@missing=0; while read -r fault; do \
	    grep -q "FAIL $$fault" $(BUILD)/floorplan_bad.txt || { echo "not found: $$fault"; missing=1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	[ $$missing = 0 ] && echo "check-floorplan-bad: every planted fault was found"

# ------------------------------------------------------------------
# Picture of the placement
# ------------------------------------------------------------------
picture: place
	@printf '%s\n' "foreach lef {$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)} { read_lef \$$lef }" \
	    "read_def $(PLACED_DEF)" \
	    "save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	        -width 1600 $(abspath $(BUILD))/place/placed.png" > $(BUILD)/place/picture.tcl
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(BUILD)/place/picture.tcl > $(BUILD)/place/picture.log 2>&1
	@echo "picture: $(BUILD)/place/placed.png"

clean:
	rm -rf $(BUILD)

# Tests, CI and sign-off targets
include ci.mk

