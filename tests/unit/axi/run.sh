#!/bin/sh
# ==================================================================
# run.sh   AXI slave unit testbench with channel orderings
# ==================================================================
#
# Usage: run.sh [build folder]
# AXI_SLAVE_SV names another axi_slave.sv to test in place of rtl/'s.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/axi}
jobs=${JOBS:-2}
slave=${AXI_SLAVE_SV:-$root/rtl/axi_slave.sv}

command -v verilator > /dev/null || { echo "RESULT FAIL (verilator not found)"; exit 1; }
[ -f "$slave" ] || { echo "RESULT FAIL ($slave is missing)"; exit 1; }

mkdir -p "$build"
rm -f "$build/obj/tb_axi_slave"

if ! verilator --binary --timing -j "$jobs" -Wall -Wno-fatal -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL --top-module tb_axi_slave \
        --Mdir "$build/obj" -o tb_axi_slave \
        "$here/tb_axi_slave.sv" "$root/rtl/lib/clock_gate.sv" "$slave" > "$build/verilator.log" 2>&1; then
    echo "RESULT FAIL (build, see $build/verilator.log)"
    exit 1
fi

"$build/obj/tb_axi_slave" +verilator+seed+"${SEED:-1}" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^RESULT PASS" "$build/run.log"
