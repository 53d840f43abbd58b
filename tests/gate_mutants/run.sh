#!/bin/sh
# ==================================================================
# run.sh   Bench against clock gates held closed or open
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/gate_mutants}
jobs=${JOBS:-2}

for tool in verilator python3; do
    command -v "$tool" > /dev/null || { echo "FAIL gate_mutants: $tool not found"; exit 1; }
done
[ -f "$root/design.json" ] || { echo "FAIL gate_mutants: design.json is missing"; exit 1; }
[ -f "$root/tb/runs.txt" ] || { echo "FAIL gate_mutants: tb/runs.txt is missing"; exit 1; }

# Builds of two threads each, side by side, within JOBS
if [ "$jobs" -ge 2 ]; then
    build_jobs=2
    side_by_side=$((jobs / 2))
else
    build_jobs=1
    side_by_side=1
fi

self_test=""
if [ "${1:-}" = "--self-test" ]; then
    self_test=--self-test
fi

mkdir -p "$build"
exec python3 "$here/gate_mutants.py" --root "$root" --build "$build" \
    --jobs "$side_by_side" --build-jobs "$build_jobs" \
    --run-timeout "${RUN_TIMEOUT:-900}" $self_test
