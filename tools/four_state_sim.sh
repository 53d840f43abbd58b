#!/usr/bin/env bash
# ==================================================================
# four_state_sim.sh   Four-state simulation of a file list
# ==================================================================
# Arguments: file list, top module, seed, then options passed on.
set -euo pipefail
command -v poppy > /dev/null || { echo "four_state_sim: poppy not found" >&2; exit 2; }
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" "$@"
