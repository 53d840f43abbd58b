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

# Hand-off views
include handoff.mk
