# ==================================================================
# eqcheck.mk   Equivalence of the placed netlist and the RTL
# ==================================================================
# The candidate is the last netlist of the CI flow, placed with its scan
# chains stitched. Scan is compared in functional mode only, so scan_en
# is held low and the chain outputs leave both designs.

EQUIVALENCE_DB           := $(BUILD)/place/4_detail.odb
EQUIVALENCE_STAGES       := $(BUILD)/synth/stages
EQUIVALENCE_REMOVED      := scan_out
EQUIVALENCE_CONSTANTS    := scan_en: 0
EQUIVALENCE_RESET_CYCLES := 4
EQUIVALENCE_BUDGET       := 600

.PHONY: equivalence

equivalence: place
	PLACED_DB=$(EQUIVALENCE_DB) SYNTH_STAGES=$(EQUIVALENCE_STAGES) \
	REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" CONSTANTS="$(EQUIVALENCE_CONSTANTS)" \
	RESET_CYCLES=$(EQUIVALENCE_RESET_CYCLES) BUDGET=$(EQUIVALENCE_BUDGET) \
	    tools/equivalence.sh
