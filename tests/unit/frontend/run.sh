#!/bin/sh
# ==================================================================
# run.sh   Front-end unit testbench with offset host lanes
# ==================================================================
#
# Usage: run.sh [build folder]

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/frontend}
jobs=${JOBS:-2}

mkdir -p "$build"

verilator --binary --timing -j "$jobs" -Wall -Wno-fatal -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-MULTIDRIVEN -Wno-ZERODLY --top-module tb_frontend \
    --Mdir "$build/obj" -o tb_frontend \
    "$here/tb_frontend.sv" \
    "$root/rtl/lib/clock_gate.sv" "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/sync_cell.sv" \
    "$root/rtl/macros/fakeregfile_32x46.sv" "$root/rtl/elastic_buffer.sv" \
    "$root/rtl/lane_rx.sv" "$root/rtl/lane_read.sv" "$root/rtl/deskew.sv" \
    "$root/rtl/reassembly_queue.sv" > "$build/verilator.log" 2>&1

"$build/obj/tb_frontend" +verilator+seed+"${SEED:-1}" ${PLUSARGS:-} > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^RESULT PASS" "$build/run.log"
