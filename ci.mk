# ==================================================================
# ci.mk   Test, CI and sign-off targets of dmttx_lane
# ==================================================================

include tools/eqcheck.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_DIR         := build/ci
CI_THREADS     := 4
comma          := ,

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
# A step after a colon needs that step to have passed.
CI_STEPS := ci-function ci-clip-proof ci-model ci-flow check-floorplan-bad \
            equivalence:ci-flow ci-early:ci-flow

# Coverage and mutants run on every landing; CI_MUTANTS=off leaves mutants out
# of a quick local run.
CI_MUTANTS         ?= on
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter on,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: ci ci-function ci-clip-proof ci-model ci-early

ci:
	@MAKE="$(MAKE) THREADS=$(CI_THREADS)" tests/ci_steps.sh $(CI_DIR) $(CI_STEPS)

# ------------------------------------------------------------------
# Partial sign-off runs
# ------------------------------------------------------------------
# A partial run passes with exit 0, an allowed verdict on its last line
# and no failed check. Arguments: output, allowed verdicts.
define signoff_verdict
	@tail -n 1 $(1) | grep -Eq '^SIGNOFF ($(2)) ' \
	    || { echo "$(1): the verdict is not $(2)"; exit 1; }
	@if grep -E '^FAIL' $(1); then echo "$(1): a check failed"; exit 1; fi
endef

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff-ci \
	    > $(CI_DIR)/function.txt 2>&1; status=$$?; cat $(CI_DIR)/function.txt; exit $$status
	$(call signoff_verdict,$(CI_DIR)/function.txt,PASS|OPEN|PARTIAL)

# Saturation, clear and reset of the clip counter, proved on the RTL
ci-clip-proof:
	BUILD_DIR=$(abspath $(CI_DIR)/clip_count) tests/clip_count/run.sh

ci-early: place
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early \
	    > $(CI_DIR)/early.txt 2>&1; status=$$?; cat $(CI_DIR)/early.txt; exit $$status
	$(call signoff_verdict,$(CI_DIR)/early.txt,PARTIAL)

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------
# The committed cases must be what the generator writes today. The bad
# placement among them is written by hand.
ci-model:
	python3 model/test_model.py
	rm -rf $(CI_DIR)/cases
	python3 model/gen_cases.py --out $(CI_DIR)/cases
	diff -r -x floorplan_bad $(CI_DIR)/cases tests/cases

# ------------------------------------------------------------------
# Protocol model (outside CI; needs rumur)
# ------------------------------------------------------------------
.PHONY: model
model:
	bash model/run_murphi.sh

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------
# The sign-off command judges the final layout, and the project's own
# checks then measure the targets that it does not. Every step runs, and
# the target fails if any of them fails.
SIGNOFF_DIR     := build/signoff-run
SIGNOFF_STEPS   := signoff-command signoff-pointers signoff-trees signoff-slvt signoff-floorplan \
                   signoff-latency signoff-reset-x signoff-scan signoff-equivalence signoff-clip-proof
SIGNOFF_DEF     := $(FINAL_DEF)
SIGNOFF_NETLIST := $(BUILD)/final/final.v
SIGNOFF_SPEF    := slow=$(SIGNOFF_DIR)/parasitics/SS.spef fast=$(SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff signoff-command signoff-pointers signoff-trees signoff-slvt signoff-floorplan
.PHONY: signoff-latency signoff-reset-x signoff-scan signoff-equivalence signoff-clip-proof

signoff: final
	@MAKE="$(MAKE)" tests/ci_steps.sh build/signoff-steps $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff-command:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) > build/signoff.txt 2>&1; \
	    status=$$?; cat build/signoff.txt; exit $$status
	$(call signoff_verdict,build/signoff.txt,PASS)

signoff-pointers:
	tests/pointer_skew/run.sh $(SIGNOFF_DEF) $(SIGNOFF_SPEF)

signoff-trees:
	tests/clock_tree/run.sh $(SIGNOFF_DEF) $(SIGNOFF_SPEF)

signoff-slvt:
	tests/slvt/run.sh $(SIGNOFF_DEF)

signoff-floorplan:
	$(CHECK_FLOORPLAN) --def $(SIGNOFF_DEF)

signoff-latency:
	BUILD_DIR=$(abspath build/tests/latency) tests/latency/run.sh

signoff-reset-x:
	BUILD_DIR=$(abspath build/tests/reset_x) tests/reset_x/run.sh

signoff-scan:
	tests/scan_shift/run.sh $(SIGNOFF_NETLIST)

# Proof of the final netlist against the RTL
signoff-equivalence: final-equivalence

signoff-clip-proof:
	BUILD_DIR=$(abspath build/tests/clip_count) tests/clip_count/run.sh

# ------------------------------------------------------------------
# Picture of the routed layout for the README
# ------------------------------------------------------------------
.PHONY: layout-picture
layout-picture: final
	@mkdir -p $(BUILD)/final
	@printf '%s\n' "foreach lef {$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)} { read_lef \$$lef }" \
	    "read_def $(SIGNOFF_DEF)" \
	    "save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	        -width 800 $(abspath doc)/layout.png" > $(BUILD)/final/picture.tcl
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(BUILD)/final/picture.tcl > $(BUILD)/final/picture.log 2>&1
	@echo "layout-picture: doc/layout.png"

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

# ------------------------------------------------------------------
# Speed-grade trial
# ------------------------------------------------------------------
# Timing of the tree stage's database at SPEED_GRADE, on placement
# estimates. GRADE_REFERENCE names the report folder of another grade
# to set beside these, and GRADE_POWER holds the summary's power options.
GRADE_TRIAL_DIR ?= $(BUILD)/grade_trial
GRADE_REFERENCE ?=
GRADE_POWER     ?=

.PHONY: grade-trial
grade-trial: cts
	@mkdir -p $(GRADE_TRIAL_DIR)
	INPUT_DB=$(CTS_DB) OUT_DIR=$(GRADE_TRIAL_DIR) $(LAYOUT) tests/grade_trial/grade_reports.tcl \
	    > $(GRADE_TRIAL_DIR)/log.txt 2>&1 || { tail -n 20 $(GRADE_TRIAL_DIR)/log.txt; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(GRADE_TRIAL_DIR)/log.txt; then \
	    echo "grade-trial: a constraint names nothing"; exit 1; fi
	python3 tests/grade_trial/summarise.py $(GRADE_TRIAL_DIR) \
	    $(GRADE_REFERENCE) $(GRADE_POWER) \
	    > $(GRADE_TRIAL_DIR)/summary.txt; status=$$?; cat $(GRADE_TRIAL_DIR)/summary.txt; exit $$status

# ------------------------------------------------------------------
# Clock-gate mutants (outside CI and sign-off, about 25 minutes)
# ------------------------------------------------------------------
.PHONY: gate-mutants
gate-mutants:
	tests/gate_mutants/run.sh
