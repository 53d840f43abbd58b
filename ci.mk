# ==================================================================
# ci.mk   Test, CI and sign-off targets of dmttx_lane
# ==================================================================

include tools/eqcheck.mk

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------
# One layout, built at the 900 MHz grade, is signed off at 800 and at
# 900 MHz. Every check that depends on the period runs at each grade.
GRADES             := 800 900
SIGNOFF_CONFIG_800 := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_900 := signoff/$(DESIGN)_900.toml
CORE_PERIOD_800    := 1.25
CORE_PERIOD_900    := 1.1111

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
CI_DIR         := build/ci
CI_SIGNOFF_DIR := build/signoff-ci
CI_THREADS     := 4
comma          := ,
empty          :=
space          := $(empty) $(empty)

# A step after a colon needs that step to have passed, and steps joined
# by '+' run side by side.
CI_STEPS := ci-function-800+ci-function-900+ci-flow+ci-model+ci-clip-proof+check-floorplan-bad \
            equivalence:ci-flow+ci-early-800:ci-flow+ci-early-900:ci-flow+check-floorplan-spares-bad:ci-flow

# Coverage and mutants run on every landing, on the 800 MHz configuration;
# CI_MUTANTS=off leaves mutants out of a quick local run.
CI_MUTANTS             ?= on
CI_FUNCTION_CHECKS_800 := lock,design,bench,coverage$(if $(filter on,$(CI_MUTANTS)),$(comma)mutants)
CI_FUNCTION_CHECKS_900 := lock,design,bench

.PHONY: ci $(addprefix ci-function-,$(GRADES)) ci-clip-proof ci-model $(addprefix ci-early-,$(GRADES))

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

# The bench runs at the first clock of each grade's design file.
$(addprefix ci-function-,$(GRADES)): ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG_$*) -j $(THREADS) --only $(CI_FUNCTION_CHECKS_$*) --out $(CI_SIGNOFF_DIR)-$* \
	    > $(CI_DIR)/function-$*.txt 2>&1; status=$$?; cat $(CI_DIR)/function-$*.txt; exit $$status
	$(call signoff_verdict,$(CI_DIR)/function-$*.txt,PASS|OPEN|PARTIAL)

# Saturation, clear and reset of the clip counter, proved on the RTL
ci-clip-proof:
	BUILD_DIR=$(abspath $(CI_DIR)/clip_count) tests/clip_count/run.sh

$(addprefix ci-early-,$(GRADES)): ci-early-%: place
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG_$*) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff-early-$* \
	    > $(CI_DIR)/early-$*.txt 2>&1; status=$$?; cat $(CI_DIR)/early-$*.txt; exit $$status
	$(call signoff_verdict,$(CI_DIR)/early-$*.txt,PARTIAL)

# ------------------------------------------------------------------
# Spare-cell faults
# ------------------------------------------------------------------
# The layout must pass every spare item. Each copy of it and its spare
# report that expected.txt names holds a planted fault and must fail the
# item given there; any other copy must pass. A copy with a change list
# of its own is checked against that list, and the others against the
# layout's. Arguments: DEF, spare report, output folder, change list or
# nothing, and the placement on which utilization is measured when the DEF
# is a later stage's, or nothing.
SPARE_FAULTS_DIR := $(BUILD)/spare_faults
SPARE_ITEMS      := spare_groups spare_usage spare_places spare_ties spare_flops spare_dont_touch spare_reach

define spare_faults
	@rm -rf $(3)
	@mkdir -p $(3)
	@failed=0; \
	$(CHECK_FLOORPLAN) --def $(1) --spare-report $(2) $(if $(4),--spare-changes $(4)) $(if $(5),--placed-def $(5)) \
	    > $(3)/placed.txt 2>&1; \
	grep -E '^[A-Z]+ (spare_|check_floorplan)' $(3)/placed.txt; \
	for item in $(SPARE_ITEMS); do \
	    grep -q "^PASS $$item:" $(3)/placed.txt || { echo "$(1): $$item did not pass"; failed=1; }; \
	done; \
	python3 tests/spare_faults/plant.py --def $(1) --report $(2) --out $(3) || exit 1; \
	for folder in $(3)/*/; do \
	    fault=$$(basename $$folder); changes="$(4)"; \
	    [ -f $$folder/changes.txt ] && changes=$$folder/changes.txt; \
	    $(CHECK_FLOORPLAN) --def $$folder/placed.def --spare-report $$folder/spares.rpt \
	        $${changes:+--spare-changes $$changes} $(if $(5),--placed-def $(5)) > $(3)/$$fault.txt 2>&1; \
	    status=$$?; \
	    if grep -q "^$$fault " tests/spare_faults/expected.txt; then \
	        [ $$status != 0 ] || { echo "$$fault: the faulty layout passed"; failed=1; }; \
	        grep -E '^FAIL ' $(3)/$$fault.txt | sed "s/^/$$fault: /"; \
	    elif [ $$status != 0 ]; then \
	        grep -E '^FAIL |Error' $(3)/$$fault.txt | sed "s/^/$$fault: /"; \
	        echo "$$fault: the layout without a fault failed"; failed=1; \
	    fi; \
	done; \
	while read -r fault pattern; do \
	    grep -q "^FAIL $$pattern" $(3)/$$fault.txt 2> /dev/null || { echo "not found in $$fault: $$pattern"; failed=1; }; \
	done < tests/spare_faults/expected.txt; \
	[ $$failed = 0 ] && echo "$@: the layout passed and every planted fault was found"
endef

.PHONY: check-floorplan-spares-bad
check-floorplan-spares-bad:
	$(call spare_faults,$(PLACED_DEF),$(SPARE_REPORT),$(SPARE_FAULTS_DIR))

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
# The sign-off command judges the layout at each grade, and the project's
# own checks then measure the targets that it does not. Every step runs,
# and the target fails if any of them fails.
SIGNOFF_CORES          := 6
SIGNOFF_RUN_CONFIG_800 := $(SIGNOFF_CONFIG_800)
SIGNOFF_RUN_CONFIG_900 := $(SIGNOFF_CONFIG_900)
SIGNOFF_DIR_800        := build/signoff-run
SIGNOFF_DIR_900        := build/signoff-run-900
SIGNOFF_VERDICT_800    := build/signoff.txt
SIGNOFF_VERDICT_900    := build/signoff-900.txt
SIGNOFF_LAYOUT         := $(BUILD)/final
SIGNOFF_TESTS          := build/tests
SIGNOFF_DEF            := $(SIGNOFF_LAYOUT)/final.def
SIGNOFF_NETLIST        := $(SIGNOFF_LAYOUT)/final.v

# At 900 MHz every path class must keep one spare gate's cost, so that a
# change in metal alone signs off at both grades.
RESERVE_FLOOR_800      := -
RESERVE_FLOOR_900      := 60

# The two sign-off runs and the checks of the netlist and RTL run side by
# side; trees, pointers and the setup reserve then read the runs'
# parasitics.
signoff_group = $(subst $(space),+,$(strip $(1)))

SIGNOFF_STEPS := $(call signoff_group, \
                     $(foreach grade,$(GRADES),signoff-command-$(grade) signoff-latency-$(grade) \
                         signoff-reset-x-$(grade)) \
                     signoff-slvt signoff-floorplan signoff-spare-faults signoff-scan signoff-equivalence \
                     signoff-clip-proof) \
                 $(call signoff_group, \
                     $(foreach grade,$(GRADES),signoff-trees-$(grade) signoff-pointers-$(grade) \
                         signoff-reserve-$(grade)))

SIGNOFF_GRADE_STEPS := $(foreach step,command trees pointers reserve latency reset-x, \
                         $(foreach grade,$(GRADES),signoff-$(step)-$(grade)))

.PHONY: signoff $(SIGNOFF_GRADE_STEPS) signoff-slvt signoff-floorplan
.PHONY: signoff-spare-faults signoff-scan signoff-equivalence signoff-clip-proof

signoff: final
	@MAKE="$(MAKE)" tests/ci_steps.sh build/signoff-steps $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews each configuration's rows of
# runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

$(addprefix signoff-command-,$(GRADES)): signoff-command-%:
	signoff run $(SIGNOFF_RUN_CONFIG_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_$*) \
	    > $(SIGNOFF_VERDICT_$*) 2>&1; status=$$?; cat $(SIGNOFF_VERDICT_$*); exit $$status
	$(call signoff_verdict,$(SIGNOFF_VERDICT_$*),PASS)

# Trees and pointers are timed with the grade's constraints, on the
# parasitics that its own sign-off run extracted.
signoff_spef = slow=$(SIGNOFF_DIR_$(1))/parasitics/SS.spef fast=$(SIGNOFF_DIR_$(1))/parasitics/FF.spef

$(addprefix signoff-trees-,$(GRADES)): signoff-trees-%:
	SPEED_GRADE=$* BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/clock_tree-$*) \
	    tests/clock_tree/run.sh $(SIGNOFF_DEF) $(call signoff_spef,$*)

$(addprefix signoff-pointers-,$(GRADES)): signoff-pointers-%:
	SPEED_GRADE=$* BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/pointer_skew-$*) \
	    tests/pointer_skew/run.sh $(SIGNOFF_DEF) $(call signoff_spef,$*)

# The setup reserve by path class is timed at SS alone, by the layout
# tool.
$(addprefix signoff-reserve-,$(GRADES)): signoff-reserve-%:
	SPEED_GRADE=$* TIMER="$(LAYOUT)" RESERVE_FLOOR_PS=$(RESERVE_FLOOR_$*) \
	    BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reserve-$*) \
	    tests/reserve/run.sh $(SIGNOFF_DEF) $(filter slow=%,$(call signoff_spef,$*))

$(addprefix signoff-latency-,$(GRADES)): signoff-latency-%:
	PERIOD_NS=$(CORE_PERIOD_$*) BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/latency-$*) \
	    tests/latency/run.sh

$(addprefix signoff-reset-x-,$(GRADES)): signoff-reset-x-%:
	PERIOD_NS=$(CORE_PERIOD_$*) BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reset_x-$*) \
	    tests/reset_x/run.sh

signoff-slvt:
	tests/slvt/run.sh $(SIGNOFF_DEF)

# The spare cells are fixed from the floorplan on, so the place stage's
# spare report still describes them. Utilization is measured on the
# placement, before the clock tree and hold repair, as doc/plan.rst
# section 9.1 defines it.
signoff-floorplan:
	$(CHECK_FLOORPLAN) --def $(SIGNOFF_DEF) --spare-report $(SPARE_REPORT) --placed-def $(PLACED_DEF)

signoff-spare-faults:
	$(call spare_faults,$(SIGNOFF_DEF),$(SPARE_REPORT),$(SIGNOFF_TESTS)/spare_faults,,$(PLACED_DEF))

signoff-scan:
	BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/scan_shift) tests/scan_shift/run.sh $(SIGNOFF_NETLIST)

# Proof of the final netlist against the RTL
signoff-equivalence: final-equivalence

signoff-clip-proof:
	BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/clip_count) tests/clip_count/run.sh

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
# Clock-gate mutants (outside CI and sign-off, about 25 minutes)
# ------------------------------------------------------------------
.PHONY: gate-mutants
gate-mutants:
	tests/gate_mutants/run.sh

# Hand-off views
include handoff.mk
