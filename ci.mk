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
CI_STEPS := ci-function-800+ci-function-900+ci-function-metal+ci-flow+ci-model+ci-clip-proof+check-floorplan-bad \
            equivalence:ci-flow+ci-early-800:ci-flow+ci-early-900:ci-flow+check-floorplan-spares-bad:ci-flow

# Coverage and mutants run on every landing, on the 800 MHz configuration;
# CI_MUTANTS=off leaves mutants out of a quick local run.
CI_MUTANTS             ?= on
CI_FUNCTION_CHECKS_800 := lock,design,bench,coverage$(if $(filter on,$(CI_MUTANTS)),$(comma)mutants)
CI_FUNCTION_CHECKS_900 := lock,design,bench

.PHONY: ci $(addprefix ci-function-,$(GRADES)) ci-function-metal ci-clip-proof ci-model $(addprefix ci-early-,$(GRADES))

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

# Release 2.2's patched sources at 800 MHz. CI builds no layout of the
# change, so the checks stop at the bench, which reads no file of [files].
METAL_CONFIG_800 := signoff/$(DESIGN)_metal.toml
METAL_CONFIG_900 := signoff/$(DESIGN)_metal_900.toml

ci-function-metal: metal-src
	@mkdir -p $(CI_DIR)
	signoff run $(METAL_CONFIG_800) -j $(THREADS) --only lock,design,bench --out $(CI_SIGNOFF_DIR)-metal \
	    > $(CI_DIR)/function-metal.txt 2>&1; status=$$?; cat $(CI_DIR)/function-metal.txt; exit $$status
	$(call signoff_verdict,$(CI_DIR)/function-metal.txt,PASS|OPEN|PARTIAL)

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
# nothing.
SPARE_FAULTS_DIR := $(BUILD)/spare_faults
SPARE_ITEMS      := spare_groups spare_usage spare_places spare_ties spare_flops spare_dont_touch spare_reach

define spare_faults
	@rm -rf $(3)
	@mkdir -p $(3)
	@failed=0; \
	$(CHECK_FLOORPLAN) --def $(1) --spare-report $(2) $(if $(4),--spare-changes $(4)) > $(3)/placed.txt 2>&1; \
	grep -E '^[A-Z]+ (spare_|check_floorplan)' $(3)/placed.txt; \
	for item in $(SPARE_ITEMS); do \
	    grep -q "^PASS $$item:" $(3)/placed.txt || { echo "$(1): $$item did not pass"; failed=1; }; \
	done; \
	python3 tests/spare_faults/plant.py --def $(1) --report $(2) --out $(3) || exit 1; \
	for folder in $(3)/*/; do \
	    fault=$$(basename $$folder); changes="$(4)"; \
	    [ -f $$folder/changes.txt ] && changes=$$folder/changes.txt; \
	    $(CHECK_FLOORPLAN) --def $$folder/placed.def --spare-report $$folder/spares.rpt \
	        $${changes:+--spare-changes $$changes} > $(3)/$$fault.txt 2>&1; \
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
# make signoff builds release 2.1's layout, makes the clip interrupt in
# metal on it and signs off the changed layout, release 2.2. make
# signoff-2.1 signs off release 2.1's own layout. The sign-off command
# judges the layout at each grade, and the project's own checks then
# measure the targets that it does not. Every step runs, and the target
# fails if any of them fails.
SIGNOFF_RELEASE ?= 2.2
SIGNOFF_CORES   := 6

# The release reaches the steps through the environment. The checks of
# the RTL run the patched copy's own scripts, so they read its sources.
ifeq ($(SIGNOFF_RELEASE),2.1)
SIGNOFF_RUN_CONFIG_800 := $(SIGNOFF_CONFIG_800)
SIGNOFF_RUN_CONFIG_900 := $(SIGNOFF_CONFIG_900)
SIGNOFF_DIR_800        := build/signoff-run
SIGNOFF_DIR_900        := build/signoff-run-900
SIGNOFF_VERDICT_800    := build/signoff.txt
SIGNOFF_VERDICT_900    := build/signoff-900.txt
SIGNOFF_LAYOUT         := $(BUILD)/final
SIGNOFF_SOURCES        := .
SIGNOFF_TESTS          := build/tests
SIGNOFF_CHANGES        :=
SIGNOFF_SPARES         := --spare-report $(SPARE_REPORT)
RESERVE_FLOOR_900      := 60
else
SIGNOFF_RUN_CONFIG_800 := $(METAL_CONFIG_800)
SIGNOFF_RUN_CONFIG_900 := $(METAL_CONFIG_900)
SIGNOFF_DIR_800        := build/signoff-metal-run
SIGNOFF_DIR_900        := build/signoff-metal-run-900
SIGNOFF_VERDICT_800    := build/signoff-metal.txt
SIGNOFF_VERDICT_900    := build/signoff-metal-900.txt
SIGNOFF_LAYOUT          = $(METAL_FINAL)
SIGNOFF_SOURCES         = $(METAL_SRC)
SIGNOFF_TESTS          := build/tests/metal
SIGNOFF_CHANGES         = $(METAL_FINAL)/changes.rpt
SIGNOFF_SPARES          = --spare-report $(METAL_SPARES) --spare-report-after
RESERVE_FLOOR_900      := -
endif
RESERVE_FLOOR_800      := -
SIGNOFF_DEF             = $(SIGNOFF_LAYOUT)/final.def
SIGNOFF_NETLIST         = $(SIGNOFF_LAYOUT)/final.v

# Release 2.1's final DEF as signed off (runs r52f and r53)
RELEASE_2_1_DEF_SHA256 := 3be2816e414cc389c85c13e7dd794ba5396a3c13089b146bae6b681592683635

# The two sign-off runs and the checks of the netlist and RTL run side by
# side; trees, pointers and the setup reserve then read the runs'
# parasitics.
signoff_group = $(subst $(space),+,$(strip $(1)))

SIGNOFF_2_1_STEPS := $(call signoff_group, \
                         $(foreach grade,$(GRADES),signoff-command-$(grade) signoff-latency-$(grade) \
                             signoff-reset-x-$(grade)) \
                         signoff-slvt signoff-floorplan signoff-scan signoff-equivalence signoff-clip-proof) \
                     $(call signoff_group, \
                         $(foreach grade,$(GRADES),signoff-trees-$(grade) signoff-pointers-$(grade) \
                             signoff-reserve-$(grade)))
SIGNOFF_STEPS     := $(call signoff_group, \
                         release-2.1-def metal-paths \
                         $(foreach grade,$(GRADES),signoff-command-$(grade) signoff-latency-$(grade) \
                             signoff-reset-x-$(grade)) \
                         signoff-slvt signoff-floorplan signoff-spare-faults signoff-scan signoff-equivalence \
                         signoff-clip-proof) \
                     $(call signoff_group, \
                         $(foreach grade,$(GRADES),signoff-trees-$(grade) signoff-pointers-$(grade) \
                             signoff-reserve-$(grade) signoff-reserve-change-$(grade)))

SIGNOFF_GRADE_STEPS := $(foreach step,command trees pointers reserve reserve-before reserve-after reserve-change \
                           latency reset-x, \
                         $(foreach grade,$(GRADES),signoff-$(step)-$(grade)))

.PHONY: signoff signoff-2.1 release-2.1-def $(SIGNOFF_GRADE_STEPS) signoff-slvt signoff-floorplan
.PHONY: signoff-spare-faults signoff-scan signoff-equivalence signoff-clip-proof

signoff: final metal
	@SIGNOFF_RELEASE=2.2 MAKE="$(MAKE)" tests/ci_steps.sh build/signoff-steps $(SIGNOFF_STEPS)

signoff-2.1: final
	@SIGNOFF_RELEASE=2.1 MAKE="$(MAKE)" tests/ci_steps.sh build/signoff-2.1-steps $(SIGNOFF_2_1_STEPS)

# SIGNOFF_FLAGS=--record renews each configuration's rows of
# runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

$(addprefix signoff-command-,$(GRADES)): signoff-command-%:
	signoff run $(SIGNOFF_RUN_CONFIG_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_$*) \
	    > $(SIGNOFF_VERDICT_$*) 2>&1; status=$$?; cat $(SIGNOFF_VERDICT_$*); exit $$status
	$(call signoff_verdict,$(SIGNOFF_VERDICT_$*),PASS)

# The change starts from release 2.1's final layout, so the one that make
# final left must be the one that was signed off.
release-2.1-def:
	@sum=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_2_1_DEF_SHA256) ]; then \
	    echo "$@: $(FINAL_DEF) is release 2.1's, SHA-256 $$sum"; \
	else \
	    echo "$@: $(FINAL_DEF) is not release 2.1's (SHA-256 '$$sum')"; exit 1; \
	fi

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
# tool. Release 2.1 at 900 MHz must keep one spare gate's cost.
$(addprefix signoff-reserve-,$(GRADES)): signoff-reserve-%:
	SPEED_GRADE=$* TIMER="$(LAYOUT)" RESERVE_FLOOR_PS=$(RESERVE_FLOOR_$*) \
	    BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reserve-$*) \
	    tests/reserve/run.sh $(SIGNOFF_DEF) $(filter slow=%,$(call signoff_spef,$*))

# What the change spent by path class: release 2.1's layout and the
# changed one, each timed on the parasitics that the flow extracted from
# it (final.spef), since release 2.1's sign-off parasitics are not
# rebuilt here, and then compared class by class.
$(addprefix signoff-reserve-before-,$(GRADES)): signoff-reserve-before-%:
	SPEED_GRADE=$* TIMER="$(LAYOUT)" RESERVE_FLOOR_PS=- BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reserve-before-$*) \
	    tests/reserve/run.sh $(FINAL_DEF) slow=$(BUILD)/final/final.spef

$(addprefix signoff-reserve-after-,$(GRADES)): signoff-reserve-after-%:
	SPEED_GRADE=$* TIMER="$(LAYOUT)" RESERVE_FLOOR_PS=- BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reserve-after-$*) \
	    tests/reserve/run.sh $(SIGNOFF_DEF) slow=$(SIGNOFF_LAYOUT)/final.spef

$(addprefix signoff-reserve-change-,$(GRADES)): signoff-reserve-change-%: signoff-reserve-before-% signoff-reserve-after-%
	python3 tests/reserve/compare.py $(SIGNOFF_TESTS)/reserve-before-$* $(SIGNOFF_TESTS)/reserve-after-$* \
	    > $(SIGNOFF_TESTS)/reserve-change-$*.rpt; status=$$?; cat $(SIGNOFF_TESTS)/reserve-change-$*.rpt; exit $$status

$(addprefix signoff-latency-,$(GRADES)): signoff-latency-%:
	PERIOD_NS=$(CORE_PERIOD_$*) BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/latency-$*) \
	    $(SIGNOFF_SOURCES)/tests/latency/run.sh

$(addprefix signoff-reset-x-,$(GRADES)): signoff-reset-x-%:
	PERIOD_NS=$(CORE_PERIOD_$*) BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/reset_x-$*) \
	    $(SIGNOFF_SOURCES)/tests/reset_x/run.sh

signoff-slvt:
	tests/slvt/run.sh $(SIGNOFF_DEF)

# The spare cells are fixed from the floorplan on, so the place stage's
# spare report still describes them. On the changed layout the spares
# that the change connects count as used, and the report is written from
# the changed database, where they have lost dont_touch.
signoff-floorplan:
	$(CHECK_FLOORPLAN) --def $(SIGNOFF_DEF) $(SIGNOFF_SPARES) \
	    $(if $(SIGNOFF_CHANGES),--spare-changes $(SIGNOFF_CHANGES))

signoff-spare-faults:
	$(call spare_faults,$(SIGNOFF_DEF),$(SPARE_REPORT),$(SIGNOFF_TESTS)/spare_faults,$(SIGNOFF_CHANGES))

signoff-scan:
	BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/scan_shift) tests/scan_shift/run.sh $(SIGNOFF_NETLIST)

# Proof of the final netlist against the RTL. Release 2.2's is the
# changed netlist against the patched RTL, guided by the stages of the
# patched copy's synthesis, with the spare flip-flops named after the
# registers that they hold.
signoff-equivalence: final-equivalence

ifneq ($(SIGNOFF_RELEASE),2.1)
signoff-equivalence: FINAL_EQUIVALENCE_WORK = build/equivalence-metal
signoff-equivalence: EQUIVALENCE_NETLIST = $(SIGNOFF_NETLIST)
signoff-equivalence: EQUIVALENCE_STAGES = $(METAL_DIR)/synth/stages
signoff-equivalence: EQUIVALENCE_GATE_RTL = $(METAL_SRC)/rtl/lib/clock_gate.sv
signoff-equivalence: RTL_FILES = $(METAL_RTL)
signoff-equivalence: EQUIVALENCE_REGISTER_NAMES = $(METAL_CHANGE)/registers.txt
signoff-equivalence: EQUIVALENCE_REGISTER_NETLIST = $(METAL_NETLIST)
endif

signoff-clip-proof:
	BUILD_DIR=$(abspath $(SIGNOFF_TESTS)/clip_count) $(SIGNOFF_SOURCES)/tests/clip_count/run.sh

# ------------------------------------------------------------------
# Picture of the routed layout for the README
# ------------------------------------------------------------------
.PHONY: layout-picture
# The layout of the release that SIGNOFF_RELEASE names, 2.2 by default.
layout-picture: final $(if $(filter 2.1,$(SIGNOFF_RELEASE)),,metal)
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
