#!/bin/sh
# ==================================================================
# run.sh   Tone-write to DAC latency at four list lengths
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/latency}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-2}
limit=${LATENCY_LIMIT:-88}
cases=${CASES:-"n1 partial20 n35 full"}
symbols=${SYMBOLS:-16}
period_ns=${PERIOD_NS:-1.25}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
fi

# Probe points inside the lane, for a top whose hierarchy differs
defines=""
for name in REORDER0_RAM ROW_VALID ROW_READY; do
    eval "value=\${$name:-}"
    if [ -n "$value" ]; then
        defines="$defines +define+$name=$value"
    fi
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

if [ ! -f "$rtl_dir/dmttx_lane.sv" ]; then
    echo "FAIL latency: $rtl_dir/dmttx_lane.sv is missing"
    exit 1
fi
command -v verilator > /dev/null || { echo "FAIL latency: verilator not found"; exit 1; }

mkdir -p "$build"
# shellcheck disable=SC2046,SC2086
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_latency -Mdir "$build/obj" -o tb_latency $defines \
        $(ls "$rtl_dir"/lib/*.sv "$rtl_dir"/macros/*.sv "$rtl_dir"/*.sv) \
        "$here/tb_latency.sv" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "FAIL latency: the latency probe does not build"
    exit 1
fi
bench="$build/obj/tb_latency"

# Runs one case and prints its LATENCY line; returns non-zero on any fault.
run_case() {
    case_dir=$1
    log=$2
    shift 2
    if [ ! -f "$case_dir/config.txt" ] || [ ! -f "$case_dir/payload.hex" ] || [ ! -f "$case_dir/expected.hex" ]; then
        echo "missing input in $case_dir" > "$log"
        return 1
    fi
    status=0
    # Plusargs given by the caller come first, so that they win.
    timeout 1200 "$bench" "$@" +case="$case_dir" +limit="$limit" +symbols="$symbols" \
        +period_ns="$period_ns" > "$log" 2>&1 || status=$?
    grep -q "^PASS latency" "$log" || status=1
    # The bench must have run at the period asked for.
    applied=$(sed -n 's/^clocks: core \([0-9.]*\) ns.*/\1/p' "$log")
    if ! awk -v applied="${applied:-0}" -v asked="$period_ns" \
            'BEGIN { exit !(applied - asked < 1e-4 && asked - applied < 1e-4) }'; then
        echo "the bench ran at a core period of ${applied:-unknown} ns, not $period_ns ns" >> "$log"
        status=1
    fi
    grep "^LATENCY" "$log" || true
    return $status
}

# ------------------------------------------------------------------
# The probe must reject a wrong reference and a latency over its limit
# ------------------------------------------------------------------

if [ $self_test -eq 1 ]; then
    failures=0
    bad_dir="$build/corrupted"
    rm -rf "$bad_dir"
    cp -r "$root/tests/cases/n1" "$bad_dir"
    python3 - "$bad_dir/expected.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[0] = f"{int(lines[0], 16) ^ 1:010x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
    if run_case "$bad_dir" "$build/corrupted.log"; then
        echo "self-test: a corrupted reference was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: corrupted reference rejected ($(grep -m1 -i 'fatal\|error' "$build/corrupted.log" || echo 'no message'))"
    fi
    if run_case "$root/tests/cases/n1" "$build/tight.log" +limit=40; then
        echo "self-test: a latency over a 40-cycle limit was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: latency over a 40-cycle limit rejected"
    fi
    if run_case "$root/tests/cases/n1" "$build/other_period.log" +period_ns=1.0; then
        echo "self-test: a run at another period was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: run at another period rejected"
    fi
    if run_case "$build/no_such_case" "$build/missing.log"; then
        echo "self-test: a missing case was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: missing case rejected"
    fi
    [ $failures -eq 0 ] || { echo "FAIL latency self-test"; exit 1; }
    echo "PASS latency self-test"
    exit 0
fi

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

failures=0
passed=0
echo "sources $rtl_dir"
echo "core period $period_ns ns"
printf '%-10s %4s %7s %9s %7s %7s\n' case n written measured limit result
for name in $cases; do
    case_dir="$root/tests/cases/$name"
    log="$build/$name.log"
    result=PASS
    line=$(run_case "$case_dir" "$log") || result=FAIL
    list_length=$(awk '$1 == "n" { print $2 }' "$case_dir/case.txt" 2>/dev/null || true)
    written=$(python3 - "$case_dir/config.txt" "${list_length:-0}" <<'EOF' 2>/dev/null || true
import sys
length = int(sys.argv[2])
tones = {}
for line in open(sys.argv[1]):
    address, data = (int(field, 16) for field in line.split())
    if 0x100 <= address < 0x100 + 4 * length:
        tones[(address - 0x100) // 4] = data & 0x3F
print(sum(1 for tone in tones.values() if tone))
EOF
)
    measured=$(echo "$line" | sed -n 's/.* max=\([0-9]*\).*/\1/p')
    tones=$(echo "$line" | sed -n 's/.* n=\([0-9]*\).*/\1/p')
    if [ -z "$measured" ]; then
        result=FAIL
        measured="-"
    fi
    # An entry with tone number 0 is read but not written.
    if [ -n "$tones" ] && [ "$tones" != "$written" ]; then
        echo "$name: $tones tone writes in the first window, the list writes $written" >> "$log"
        result=FAIL
    fi
    printf '%-10s %4s %7s %9s %7s %7s\n' "$name" "${list_length:--}" "${written:--}" "$measured" "$limit" "$result"
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        failures=$((failures + 1))
        tail -n 5 "$log"
    fi
done

echo "latency: $passed passed, $failures failed"
[ $failures -eq 0 ]
