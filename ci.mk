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
CI_STEPS := ci-function ci-model ci-flow check-floorplan-bad \
            equivalence:ci-flow ci-early:ci-flow

# Coverage and mutants run on every landing; CI_MUTANTS=off leaves mutants out
# of a quick local run.
CI_MUTANTS         ?= on
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter on,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: ci ci-function ci-model ci-early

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
# The sign-off command judges the final layout; the project's own checks
# then measure the targets that it does not. Every step runs, and the
# target fails if any of them fails.
SIGNOFF_DIR   := build/signoff-run
SIGNOFF_STEPS := signoff-command signoff-pointers signoff-trees signoff-slvt \
                 check-floorplan signoff-latency signoff-reset-x signoff-scan
FINAL_DEF     := build/flow/final/final.def
FINAL_NETLIST := build/flow/final/final.v
SIGNOFF_SPEF  := slow=$(SIGNOFF_DIR)/parasitics/SS.spef fast=$(SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff signoff-command signoff-pointers signoff-trees signoff-slvt
.PHONY: signoff-latency signoff-reset-x signoff-scan

signoff: final
	@MAKE="$(MAKE)" tests/ci_steps.sh build/signoff-steps $(SIGNOFF_STEPS)

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) > build/signoff.txt 2>&1; \
	    status=$$?; cat build/signoff.txt; exit $$status
	$(call signoff_verdict,build/signoff.txt,PASS)

signoff-pointers:
	tests/pointer_skew/run.sh $(FINAL_DEF) $(SIGNOFF_SPEF)

signoff-trees:
	tests/clock_tree/run.sh $(FINAL_DEF) $(SIGNOFF_SPEF)

signoff-slvt:
	tests/slvt/run.sh $(FINAL_DEF)

signoff-latency:
	tests/latency/run.sh

signoff-reset-x:
	tests/reset_x/run.sh

signoff-scan:
	tests/scan_shift/run.sh $(FINAL_NETLIST)

# ------------------------------------------------------------------
# Picture of the routed layout for the README
# ------------------------------------------------------------------
.PHONY: layout-picture
layout-picture: final
	@mkdir -p $(BUILD)/final
	@printf '%s\n' "foreach lef {$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)} { read_lef \$$lef }" \
	    "read_def $(FINAL_DEF)" \
	    "save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	        -width 800 $(abspath doc)/layout.png" > $(BUILD)/final/picture.tcl
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(BUILD)/final/picture.tcl > $(BUILD)/final/picture.log 2>&1
	@echo "layout-picture: doc/layout.png"

# ------------------------------------------------------------------
# Hand-off views for chip integration
# ------------------------------------------------------------------
# Abstract LEF, a Liberty model for each corner, and the final layout,
# netlist, parasitics and constraints. The folder is written afresh, so
# that a view left from an earlier run can't pass the check.
HANDOFF_DIR    := build/handoff
HANDOFF_WORK   := $(HANDOFF_DIR)/work
HANDOFF_VIEWS  := $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib \
                  final.gds final.v final.spef func.sdc shift.sdc
MODEL_SDC      := $(HANDOFF_WORK)/func_model.sdc
POINTER_REPORT := build/tests/pointer_skew/pointer_skew.rpt

.PHONY: handoff

# The models are timed without the driving cell, whose delay would
# otherwise be counted into every arc from an input. ASAP7 has one set of
# extraction rules, so SS (max RC) and FF (min RC) read the same SPEF.
handoff: final
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $(MODEL_SDC)
	@if grep -n set_driving_cell $(MODEL_SDC); then \
	    echo "handoff: a driving cell is left in $(MODEL_SDC)"; exit 1; \
	fi
	@for view in lef SS FF; do \
	    echo "handoff: writing $$view"; \
	    if ! VIEW=$$view INPUT_DB=$(BUILD)/final/final.odb SPEF_FILE=$(BUILD)/final/final.spef \
	            MODEL_SDC=$(MODEL_SDC) OUT_DIR=$(HANDOFF_DIR) \
	            $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/$$view.log 2>&1; then \
	        tail -n 20 $(HANDOFF_WORK)/$$view.log; \
	        echo "handoff: $$view failed, log in $(HANDOFF_WORK)/$$view.log"; exit 1; \
	    fi; \
	    if grep -E '$(LAYOUT_UNMATCHED)' $(HANDOFF_WORK)/$$view.log; then \
	        echo "handoff: a constraint names nothing"; exit 1; \
	    fi; \
	done
	cp $(BUILD)/final/final.gds $(BUILD)/final/final.v $(BUILD)/final/final.spef \
	    constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	@if [ -f $(POINTER_REPORT) ]; then \
	    cp $(POINTER_REPORT) $(HANDOFF_DIR)/; \
	else \
	    echo "handoff: no pointer-skew report, left out"; \
	fi

# Every view present and not empty, and the models naming the block
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || exit 1
	@grep -q '^MACRO $(DESIGN)$$' $(HANDOFF_DIR)/$(DESIGN).lef \
	    || { echo "handoff: $(DESIGN).lef has no macro $(DESIGN)"; exit 1; }
	@for corner in SS FF; do \
	    grep -q 'cell ("$(DESIGN)")' $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	        || { echo "handoff: $(DESIGN)_$$corner.lib has no cell $(DESIGN)"; exit 1; }; \
	done
	@echo "handoff: views in $(HANDOFF_DIR)"
