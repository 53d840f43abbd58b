#!/bin/sh
# ==================================================================
# run.sh   Reference self-test and RTL testbench of the CCDM matcher
# ==================================================================
#
# Usage: run.sh [build folder]

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/matcher}
jobs=${JOBS:-2}

mkdir -p "$build/vectors"

# Reference model
python3 "$here/ccdm_reference.py" selftest --blocks "${BLOCKS:-1000}"
names=$(python3 "$here/ccdm_reference.py" vectors "$build/vectors" --triples 6)

# Testbench
verilator --binary --timing -j "$jobs" -Wno-fatal --top-module tb_ccdm_matcher \
    --Mdir "$build/obj" -o tb_ccdm_matcher \
    "$here/tb_ccdm_matcher.sv" \
    "$root/rtl/lib/clock_gate.sv" "$root/rtl/ccdm_matcher.sv" "$root/rtl/ccdm_staging.sv" "$root/rtl/ccdm_block_input.sv" \
    "$root/rtl/ccdm_decode_loop.sv" "$root/rtl/ccdm_reciprocal.sv" > "$build/verilator.log"

passed=0
failed=0
run() {
    if "$build/obj/tb_ccdm_matcher" "$@" > "$build/last.log" 2>&1 && grep -q "^RESULT" "$build/last.log"; then
        passed=$((passed + 1))
        grep "^RESULT" "$build/last.log"
    else
        failed=$((failed + 1))
        echo "FAILED: $*"
        tail -n 20 "$build/last.log"
    fi
}

seed=1
for name in $names; do
    for advance in continuous window random; do
        for chunks in full random; do
            run "+vectors=$build/vectors/$name" "+advance=$advance" "+chunks=$chunks" "+seed=$seed"
            seed=$((seed + 1))
        done
    done
    run "+vectors=$build/vectors/$name" "+advance=continuous" "+chunks=slow" "+go_delay=700" "+seed=$seed"
    seed=$((seed + 1))
    run "+vectors=$build/vectors/$name" "+advance=random" "+chunks=random" "+go=random" "+seed=$seed"
    seed=$((seed + 1))
    run "+vectors=$build/vectors/$name" "+advance=window" "+chunks=interleaved" "+seed=$seed"
    seed=$((seed + 1))
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
