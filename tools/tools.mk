# ==================================================================
# tools.mk   Tool commands of the synthesis and layout flow
# ==================================================================
# Everything below names the team's tools; the Makefile and the flow
# scripts only see these variables. Versions are in tools/README.rst.

# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------
SYNTHESIS        := gatesyn tools/synth.tcl
LAYOUT           := laypnr -exit

# The layout's pictures come from OpenROAD itself, which reads DEF. Its
# extraction gives the parasitics of sign-off, where the layout tool's own
# differs by a few fF on a net.
VIEWER           := openroad -no_splash -exit
EXTRACTION       := openroad -no_splash -no_init -threads $(THREADS) -exit

# ------------------------------------------------------------------
# Messages that fail a run
# ------------------------------------------------------------------
# A constraint that names nothing: gatesyn reports it as SDC-002, laypnr
# with OpenSTA's codes for a missing object or an empty list.
SYNTHESIS_UNMATCHED := SDC-002
LAYOUT_UNMATCHED    := STA-03(49|51|54|61|63|66)|STA-047[0-9]

# ------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------
SYNTH_EFFORT     := medium

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------
FOUR_STATE_SIM   := $(abspath tools/four_state_sim.sh)
export FOUR_STATE_SIM
