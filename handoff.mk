# ==================================================================
# handoff.mk   Hand-off views of dmttx_lane for chip integration
# ==================================================================

# ------------------------------------------------------------------
# Hand-off views for chip integration
# ------------------------------------------------------------------
# Abstract LEF, a Liberty model and constraints that stand alone for each
# mode and corner, and the final layout, netlist, parasitics and
# pointer-skew report. handoff builds the layout first; handoff-views
# takes whatever layout is there. The folder is written
# afresh, so that a view left from an earlier run can't pass the check.
HANDOFF_DIR    := build/handoff
HANDOFF_WORK   := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT := $(BUILD)/final
HANDOFF_CHECK  := build/tests/handoff_sdc
HANDOFF_MODES  := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
HANDOFF_VIEWS  := $(DESIGN).lef $(foreach model,$(HANDOFF_MODELS),$(DESIGN)_$(model).lib) \
                  final.gds final.v final.spef $(addsuffix .sdc,$(HANDOFF_MODELS)) pointer_skew.rpt
HANDOFF_STA    := sta -no_splash -threads 1 -exit
STA_UNMATCHED  := ^Warning (349|351|354|361|363|366|47[0-9]):
POINTER_DIR    := build/tests/pointer_skew
POINTER_REPORT := $(POINTER_DIR)/pointer_skew.rpt

.PHONY: handoff handoff-views

handoff: final
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@for file in final.odb final.def final.v final.spef final.gds; do \
	    [ -s $(HANDOFF_LAYOUT)/$$file ] || { echo "handoff: $(HANDOFF_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_DIR)/

# Constraints that stand alone, one mode and corner to an sta session as
# sign-off times them: each mode's project constraints run on the final
# netlist and parasitics, with the port budgets' reference pins resolved,
# then timed port by port in a fresh session against the project's own.
# The four sessions run side by side on one thread each.
	@for model in $(HANDOFF_MODELS); do \
	    case $${model#*_} in \
	        SS) libraries="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" ;; \
	        FF) libraries="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)" ;; \
	        *)  echo "handoff: no libraries for $$model"; exit 1 ;; \
	    esac; \
	    echo "handoff: writing $$model.sdc"; \
	    ( MODE=$${model%_*} CORNER=$${model#*_} PROJECT_SDC=constraints/$${model%_*}.sdc \
	          OUT_FILE=$(HANDOFF_DIR)/$$model.sdc LIB_FILES="$$libraries" \
	          NETLIST=$(HANDOFF_LAYOUT)/final.v SPEF_FILE=$(HANDOFF_LAYOUT)/final.spef \
	          $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$$model.sdc.log 2>&1; \
	      echo $$? > $(HANDOFF_WORK)/$$model.sdc.status ) & \
	done; \
	wait
	@for model in $(HANDOFF_MODELS); do \
	    if [ "$$(cat $(HANDOFF_WORK)/$$model.sdc.status)" != 0 ]; then \
	        tail -n 20 $(HANDOFF_WORK)/$$model.sdc.log; \
	        echo "handoff: $$model.sdc failed, log in $(HANDOFF_WORK)/$$model.sdc.log"; exit 1; \
	    fi; \
	    if grep -E '$(STA_UNMATCHED)' $(HANDOFF_WORK)/$$model.sdc.log; then \
	        echo "handoff: a constraint names nothing"; exit 1; \
	    fi; \
	done
	@# The views are written even when the comparison fails; the target
	@# fails at its end then.
	BUILD_DIR=$(HANDOFF_CHECK) MODES="$(HANDOFF_MODES)" tests/handoff_sdc/run.sh $(HANDOFF_DIR); \
	    echo $$? > $(HANDOFF_WORK)/handoff_sdc.status
	cp $(HANDOFF_CHECK)/handoff_sdc.rpt $(HANDOFF_WORK)/

# Abstract LEF and the timing models, which are timed without the driving
# cell, whose delay would otherwise be counted into every arc from an
# input. ASAP7 has one set of extraction rules, so SS (max RC) and FF (min
# RC) read the same SPEF.
	@for model in $(HANDOFF_MODELS); do \
	    grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_DIR)/$$model.sdc > $(HANDOFF_WORK)/$$model.model.sdc; \
	    if grep -n set_driving_cell $(HANDOFF_WORK)/$$model.model.sdc; then \
	        echo "handoff: a driving cell is left in $(HANDOFF_WORK)/$$model.model.sdc"; exit 1; \
	    fi; \
	done
	@for view in lef $(HANDOFF_MODELS); do \
	    echo "handoff: writing $$view"; \
	    if ! VIEW=$$view INPUT_DB=$(HANDOFF_LAYOUT)/final.odb SPEF_FILE=$(HANDOFF_LAYOUT)/final.spef \
	            MODEL_SDC=$(HANDOFF_WORK)/$$view.model.sdc OUT_DIR=$(HANDOFF_DIR) \
	            $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/$$view.log 2>&1; then \
	        tail -n 20 $(HANDOFF_WORK)/$$view.log; \
	        echo "handoff: $$view failed, log in $(HANDOFF_WORK)/$$view.log"; exit 1; \
	    fi; \
	    if grep -E '$(LAYOUT_UNMATCHED)' $(HANDOFF_WORK)/$$view.log; then \
	        echo "handoff: a constraint names nothing"; exit 1; \
	    fi; \
	done

# Pointer-skew report, measured again unless it passed on this layout
# after the layout's DEF was written
	@layout_def=$(HANDOFF_LAYOUT)/final.def; \
	if [ ! -s $(POINTER_REPORT) ] || [ $(POINTER_REPORT) -ot $$layout_def ] \
	        || ! grep -q "^Layout: *$$layout_def$$" $(POINTER_REPORT) \
	        || ! grep -q '^Result: PASS' $(POINTER_REPORT); then \
	    echo "handoff: measuring the pointer skew of $$layout_def"; \
	    rm -f $(POINTER_REPORT); \
	    BUILD_DIR=$(abspath $(POINTER_DIR)) tests/pointer_skew/run.sh $$layout_def \
	        slow=$(HANDOFF_LAYOUT)/final.spef fast=$(HANDOFF_LAYOUT)/final.spef \
	        || { echo "handoff: the pointer-skew check failed"; exit 1; }; \
	fi
	@grep -q '^Result: PASS' $(POINTER_REPORT) \
	    || { echo "handoff: $(POINTER_REPORT) does not pass"; exit 1; }
	cp $(POINTER_REPORT) $(HANDOFF_DIR)/

# Every view present and not empty, the models naming the block, the
# shift models timing every scan port and the constraints marked as
# generated
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    if [ -s $(HANDOFF_DIR)/$$view ]; then \
	        printf 'handoff: %-28s %12s bytes\n' $$view $$(wc -c < $(HANDOFF_DIR)/$$view); \
	    else \
	        echo "handoff: $$view is missing or empty"; missing=1; \
	    fi; \
	done; \
	[ $$missing = 0 ] || exit 1
	@grep -q '^MACRO $(DESIGN)$$' $(HANDOFF_DIR)/$(DESIGN).lef \
	    || { echo "handoff: $(DESIGN).lef has no macro $(DESIGN)"; exit 1; }
	@for model in $(HANDOFF_MODELS); do \
	    grep -q 'cell ("$(DESIGN)")' $(HANDOFF_DIR)/$(DESIGN)_$$model.lib \
	        || { echo "handoff: $(DESIGN)_$$model.lib has no cell $(DESIGN)"; exit 1; }; \
	done
	@python3 tests/handoff_sdc/scan_arcs.py \
	        $(foreach model,$(filter shift_%,$(HANDOFF_MODELS)),$(HANDOFF_DIR)/$(DESIGN)_$(model).lib) \
	        > $(HANDOFF_WORK)/scan_arcs.txt \
	    || { grep FAIL $(HANDOFF_WORK)/scan_arcs.txt | head -n 5; \
	         echo "handoff: a shift model lacks scan arcs, see $(HANDOFF_WORK)/scan_arcs.txt"; exit 1; }
	@for model in $(HANDOFF_MODELS); do \
	    head -n 5 $(HANDOFF_DIR)/$$model.sdc | grep -q '^# Generated by flow/handoff_sdc.tcl' \
	        || { echo "handoff: $$model.sdc has no banner of the generator"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF_DIR)"
	@[ "$$(cat $(HANDOFF_WORK)/handoff_sdc.status)" = 0 ] \
	    || { echo "handoff: the hand-off constraints differ from the project's, see $(HANDOFF_WORK)/handoff_sdc.rpt"; exit 1; }
