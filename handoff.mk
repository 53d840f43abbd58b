# ==================================================================
# handoff.mk   Hand-off views of dmttx_lane for chip integration
# ==================================================================

# ------------------------------------------------------------------
# Hand-off views for chip integration
# ------------------------------------------------------------------
# One layout is handed off at every speed grade it is signed off at. The
# abstract LEF, GDS, netlist and parasitics are written once. Each grade
# gets constraints that stand alone and a Liberty model for each mode and
# corner, and a pointer-skew report. The spare cell report lists the spare
# groups for changes in metal alone. The folder is written afresh, so that
# a view left from an earlier run can't pass the check.
HANDOFF_LAYOUT  := $(SIGNOFF_LAYOUT)
HANDOFF_CHECK   := $(SIGNOFF_TESTS)/handoff_sdc
HANDOFF_GRADES  := 800 900
HANDOFF_MODES   := func shift
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
HANDOFF_JOBS    := 4
HANDOFF_STA     := sta -no_splash -threads 1 -exit
STA_UNMATCHED   := ^Warning (349|351|354|361|363|366|47[0-9]):
POINTER_DIR     := $(SIGNOFF_TESTS)/pointer_skew

HANDOFF_DIR     := build/handoff
HANDOFF_COPIES  := final.gds final.v final.spef
HANDOFF_WORK    := $(HANDOFF_DIR)/work

# Views of one grade
handoff_grade_views = $(foreach model,$(HANDOFF_MODELS),$(DESIGN)_$(1)_$(model).sdc $(DESIGN)_$(1)_$(model).lib) \
                      pointer_skew_$(1).rpt

HANDOFF_VIEWS   := $(HANDOFF_COPIES) $(DESIGN).lef $(DESIGN)_spares.rpt \
                   $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_views,$(grade)))

# The pointer-skew runs are the longest sessions, so they start first.
HANDOFF_TARGETS := $(addprefix $(HANDOFF_DIR)/,$(filter pointer_skew_%,$(HANDOFF_VIEWS)) $(DESIGN).lef \
                       $(DESIGN)_spares.rpt $(filter %.sdc %.lib,$(HANDOFF_VIEWS)))

.PHONY: handoff handoff-views

handoff: final
	@$(MAKE) --no-print-directory handoff-views

# The views are written by a make of its own, at most HANDOFF_JOBS
# sessions at once and one thread each. -k keeps every view that can be
# written when another fails, and the checks below then fail the target.
handoff-views:
	@for file in final.odb final.def $(HANDOFF_COPIES); do \
	    [ -s $(HANDOFF_LAYOUT)/$$file ] || { echo "handoff: $(HANDOFF_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	cp $(addprefix $(HANDOFF_LAYOUT)/,$(HANDOFF_COPIES)) $(HANDOFF_DIR)/
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_TARGETS); \
	echo $$? > $(HANDOFF_WORK)/views.status; \
	echo "handoff: views written in $$(( $$(date +%s) - start )) s"

# Each grade's constraints timed port by port against the project's, the
# grades side by side, so that HANDOFF_JOBS sessions run in all. The views
# are written even when the comparison fails, and the target fails at its
# end then.
	@start=$$(date +%s); \
	jobs=$$(( $(HANDOFF_JOBS) / $(words $(HANDOFF_GRADES)) )); \
	[ $$jobs -ge 1 ] || jobs=1; \
	for grade in $(HANDOFF_GRADES); do \
	    echo "handoff: comparing the $$grade MHz constraints with the project's"; \
	    ( BUILD_DIR=$(abspath $(HANDOFF_CHECK))/$$grade MODES="$(HANDOFF_MODES)" JOBS=$$jobs \
	          tests/handoff_sdc/run.sh $(HANDOFF_DIR) $$grade > $(HANDOFF_WORK)/handoff_sdc_$$grade.log 2>&1; \
	      echo $$? > $(HANDOFF_WORK)/handoff_sdc_$$grade.status; \
	      cp $(HANDOFF_CHECK)/$$grade/handoff_sdc.rpt $(HANDOFF_WORK)/handoff_sdc_$$grade.rpt 2> /dev/null ) & \
	done; \
	wait; \
	echo "handoff: constraints compared in $$(( $$(date +%s) - start )) s"

# Every view present and not empty, the models naming the block, the
# constraints marked as generated at their grade, the spare report's end
# line counting its groups and cells, the pointer skew
# within its limits and the shift models timing every scan port
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	    if [ -s $(HANDOFF_DIR)/$$view ]; then \
	        printf 'handoff: %-34s %12s bytes\n' $$view $$(wc -c < $(HANDOFF_DIR)/$$view); \
	    else \
	        echo "handoff: $$view is missing or empty"; failed=1; \
	    fi; \
	done; \
	if ! grep -q '^MACRO $(DESIGN)$$' $(HANDOFF_DIR)/$(DESIGN).lef 2> /dev/null; then \
	    echo "handoff: $(DESIGN).lef has no macro $(DESIGN)"; failed=1; \
	fi; \
	if ! awk '/^group / { groups++ } /^cell / { cells++ } /^end / { ends++; line = $$0 } \
	           END { exit !(ends == 1 && groups > 0 && line == "end groups " groups " cells " cells) }' \
	        $(HANDOFF_DIR)/$(DESIGN)_spares.rpt 2> /dev/null; then \
	    echo "handoff: $(DESIGN)_spares.rpt has no end line that counts its groups and cells"; failed=1; \
	fi; \
	for grade in $(HANDOFF_GRADES); do \
	    for model in $(HANDOFF_MODELS); do \
	        view=$(HANDOFF_DIR)/$(DESIGN)_$${grade}_$$model; \
	        grep -q 'cell ("$(DESIGN)")' $$view.lib 2> /dev/null \
	            || { echo "handoff: $$view.lib has no cell $(DESIGN)"; failed=1; }; \
	        head -n 5 $$view.sdc 2> /dev/null | grep -q '^# Generated by flow/handoff_sdc.tcl' \
	            || { echo "handoff: $$view.sdc has no banner of the generator"; failed=1; }; \
	        head -n 10 $$view.sdc 2> /dev/null | grep -q "at the $$grade MHz speed grade" \
	            || { echo "handoff: $$view.sdc does not name the $$grade MHz grade"; failed=1; }; \
	    done; \
	    grep -q '^Result: PASS' $(HANDOFF_DIR)/pointer_skew_$$grade.rpt 2> /dev/null \
	        || { echo "handoff: pointer_skew_$$grade.rpt does not pass"; failed=1; }; \
	    grep -q "^Speed grade: *$$grade MHz$$" $(HANDOFF_DIR)/pointer_skew_$$grade.rpt 2> /dev/null \
	        || { echo "handoff: pointer_skew_$$grade.rpt was not measured at $$grade MHz"; failed=1; }; \
	done; \
	if ! python3 tests/handoff_sdc/scan_arcs.py \
	        $(foreach grade,$(HANDOFF_GRADES),$(foreach model,$(filter shift_%,$(HANDOFF_MODELS)), \
	            $(HANDOFF_DIR)/$(DESIGN)_$(grade)_$(model).lib)) > $(HANDOFF_WORK)/scan_arcs.txt 2>&1; then \
	    grep FAIL $(HANDOFF_WORK)/scan_arcs.txt | head -n 5; \
	    echo "handoff: a shift model lacks scan arcs, see $(HANDOFF_WORK)/scan_arcs.txt"; failed=1; \
	fi; \
	for grade in $(HANDOFF_GRADES); do \
	    grep -h ': PASS,\|: FAIL,' $(HANDOFF_WORK)/handoff_sdc_$$grade.rpt 2> /dev/null | sed "s/^ */handoff: $$grade MHz, /"; \
	    if [ "$$(cat $(HANDOFF_WORK)/handoff_sdc_$$grade.status 2> /dev/null)" != 0 ]; then \
	        echo "handoff: the $$grade MHz constraints differ from the project's or were not compared," \
	             "see $(HANDOFF_WORK)/handoff_sdc_$$grade.rpt and .log"; \
	        failed=1; \
	    fi; \
	done; \
	if [ "$$(cat $(HANDOFF_WORK)/views.status)" != 0 ]; then \
	    echo "handoff: a view's session failed, logs in $(HANDOFF_WORK)"; failed=1; \
	fi; \
	[ $$failed = 0 ] || { echo "handoff: FAIL, views in $(HANDOFF_DIR)"; exit 1; }
	@echo "handoff: PASS, views in $(HANDOFF_DIR)"

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
# Built only by handoff-views, which clears the folder first. A view's
# stem is GRADE_MODE_CORNER (900_func_SS).

# Constraints that stand alone, one grade, mode and corner to an sta
# session as sign-off times them: the mode's project constraints run at
# the grade on the final netlist and parasitics, with the port budgets'
# reference pins resolved.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc:
	@stem=$*; grade=$${stem%%_*}; model=$${stem#*_}; mode=$${model%_*}; corner=$${model#*_}; \
	case $$corner in \
	    SS) libraries="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" ;; \
	    FF) libraries="$(FAST_LIB_FILES) $(MACRO_LIB_FILES)" ;; \
	    *)  echo "handoff: no libraries for $(@F)"; exit 1 ;; \
	esac; \
	echo "handoff: writing $(@F)"; \
	log=$(HANDOFF_WORK)/$(@F).log; \
	if ! SPEED_GRADE=$$grade MODE=$$mode CORNER=$$corner PROJECT_SDC=constraints/$$mode.sdc OUT_FILE=$@ \
	        LIB_FILES="$$libraries" NETLIST=$(HANDOFF_LAYOUT)/final.v SPEF_FILE=$(HANDOFF_LAYOUT)/final.spef \
	        $(HANDOFF_STA) flow/handoff_sdc.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "handoff: $(@F) failed, log in $$log"; exit 1; \
	fi; \
	if grep -E '$(STA_UNMATCHED)' $$log; then \
	    echo "handoff: a constraint of $(@F) names nothing"; exit 1; \
	fi

# Abstract LEF of a database
define write_lef
	@echo "handoff: writing $(@F)"
	@log=$(HANDOFF_WORK)/$(@F).log; \
	if ! THREADS=1 VIEW=lef INPUT_DB=$(1) OUT_FILE=$@ $(LAYOUT) flow/abstract.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "handoff: $(@F) failed, log in $$log"; exit 1; \
	fi
endef

$(HANDOFF_DIR)/$(DESIGN).lef:
	$(call write_lef,$(HANDOFF_LAYOUT)/final.odb)

# Spare cells
$(HANDOFF_DIR)/$(DESIGN)_spares.rpt:
	@echo "handoff: writing $(@F)"
	@log=$(HANDOFF_WORK)/$(@F).log; \
	if ! INPUT_DB=$(HANDOFF_LAYOUT)/final.odb OUT_FILE=$@ $(LAYOUT) flow/spare_report.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "handoff: $(@F) failed, log in $$log"; exit 1; \
	fi

# Timing models, timed without the driving cell, whose delay would
# otherwise be counted into every arc from an input. ASAP7 has one set of
# extraction rules, so SS (max RC) and FF (min RC) read the same SPEF.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.sdc
	@echo "handoff: writing $(@F)"
	@stem=$*; log=$(HANDOFF_WORK)/$(@F).log; model_sdc=$(HANDOFF_WORK)/$*.model.sdc; \
	grep -v '^[[:space:]]*set_driving_cell' $< > $$model_sdc; \
	if grep -n set_driving_cell $$model_sdc; then \
	    echo "handoff: a driving cell is left in $$model_sdc"; exit 1; \
	fi; \
	if ! THREADS=1 VIEW=model CORNER=$${stem##*_} INPUT_DB=$(HANDOFF_LAYOUT)/final.odb \
	        SPEF_FILE=$(HANDOFF_LAYOUT)/final.spef MODEL_SDC=$$model_sdc OUT_FILE=$@ \
	        $(LAYOUT) flow/abstract.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "handoff: $(@F) failed, log in $$log"; exit 1; \
	fi; \
	if grep -E '$(LAYOUT_UNMATCHED)' $$log; then \
	    echo "handoff: a constraint of $(@F) names nothing"; exit 1; \
	fi

# Pointer-skew report of one grade, measured again unless one passed at
# that grade on this layout after its DEF was written. Sign-off writes
# its reports to the same folders.
$(HANDOFF_DIR)/pointer_skew_%.rpt:
	@layout_def=$(HANDOFF_LAYOUT)/final.def; report=$(POINTER_DIR)-$*/pointer_skew.rpt; \
	if [ ! -s $$report ] || [ $$report -ot $$layout_def ] \
	        || ! grep -q "^Layout: *$$layout_def$$" $$report \
	        || ! grep -q '^Speed grade: *$* MHz$$' $$report \
	        || ! grep -q '^Result: PASS' $$report; then \
	    echo "handoff: measuring the pointer skew of $$layout_def at $* MHz"; \
	    rm -f $$report; \
	    SPEED_GRADE=$* BUILD_DIR=$(abspath $(POINTER_DIR))-$* tests/pointer_skew/run.sh $$layout_def \
	        slow=$(HANDOFF_LAYOUT)/final.spef fast=$(HANDOFF_LAYOUT)/final.spef \
	        > $(HANDOFF_WORK)/pointer_skew_$*.log 2>&1 \
	        || { tail -n 5 $(HANDOFF_WORK)/pointer_skew_$*.log; echo "handoff: the pointer-skew check failed at $* MHz"; \
	             cp $$report $@ 2> /dev/null; exit 1; }; \
	else \
	    echo "handoff: pointer skew at $* MHz kept from $$report"; \
	fi; \
	cp $$report $@
