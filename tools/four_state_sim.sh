#!/usr/bin/env bash
# ==================================================================
# four_state_sim.sh   Four-state simulation of a file list
# ==================================================================
# Arguments: file list, top module, seed.
set -euo pipefail
command -v poppy > /dev/null || { echo "four_state_sim: poppy not found" >&2; exit 2; }
exec poppy sim -f "$1" --top "$2" --seed "$3"
