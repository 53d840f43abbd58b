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
