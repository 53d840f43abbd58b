# ==================================================================
# eqcheck.mk   Equivalence of the layout netlists and the RTL
# ==================================================================
# CI proves the placed netlist with its scan chains stitched, sign-off
# the final netlist that is handed off. Scan is compared in functional
# mode only, so scan_en is held low and the chain outputs leave both
# designs.

EQUIVALENCE_DB           := $(BUILD)/place/4_detail.odb
EQUIVALENCE_NETLIST      := $(BUILD)/final/final.v
EQUIVALENCE_STAGES       := $(BUILD)/synth/stages
EQUIVALENCE_REMOVED      := scan_out
EQUIVALENCE_CONSTANTS    := scan_en: 0
EQUIVALENCE_RESET_CYCLES := 4
EQUIVALENCE_BUDGET       := 600
EQUIVALENCE_WORK         ?= build/equivalence
FINAL_EQUIVALENCE_WORK   ?= build/equivalence-final

# Clock gates are handled once the RTL holds the clock_gate wrapper, in
# whose place synthesis reads a view around the library gate.
# EQUIVALENCE_CLOCK_GATES=on or off on the command line overrides this.
EQUIVALENCE_GATE_RTL     ?= rtl/lib/clock_gate.sv
EQUIVALENCE_GATE_VIEW    ?= $(CLOCK_GATE_CELL)
EQUIVALENCE_CLOCK_GATES  ?= $(if $(filter $(EQUIVALENCE_GATE_RTL),$(RTL_FILES)),on,off)

# A change in metal names the spare flip-flops that hold registers, and
# the netlist whose register names they take in the proof's copy.
EQUIVALENCE_REGISTER_NAMES   ?=
EQUIVALENCE_REGISTER_NETLIST ?=

EQUIVALENCE_SETTINGS = SYNTH_STAGES=$(EQUIVALENCE_STAGES) REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" \
                       REGISTER_NAMES=$(EQUIVALENCE_REGISTER_NAMES) REGISTER_NETLIST=$(EQUIVALENCE_REGISTER_NETLIST) \
                       CONSTANTS="$(EQUIVALENCE_CONSTANTS)" RESET_CYCLES=$(EQUIVALENCE_RESET_CYCLES) \
                       BUDGET=$(EQUIVALENCE_BUDGET) CLOCK_GATES=$(EQUIVALENCE_CLOCK_GATES) \
                       GATE_RTL=$(EQUIVALENCE_GATE_RTL) GATE_VIEW=$(EQUIVALENCE_GATE_VIEW)

.PHONY: equivalence final-equivalence

equivalence: place
	WORK_DIR=$(EQUIVALENCE_WORK) PLACED_DB=$(EQUIVALENCE_DB) $(EQUIVALENCE_SETTINGS) \
	    tools/equivalence.sh

# No prerequisite: make signoff builds the layout first, and a missing
# netlist fails the proof.
final-equivalence:
	WORK_DIR=$(FINAL_EQUIVALENCE_WORK) NETLIST=$(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SETTINGS) \
	    tools/equivalence.sh
