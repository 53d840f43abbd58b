#!/bin/bash
# ==================================================================
# run_sim.sh   Builds the testbench and runs its runs
# ==================================================================
# usage: tb/run_sim.sh [--four-state] [--seed N] [--period NS] [RUN ...]

set -u
cd "$(dirname "$0")/.."

four_state=0
seed=1
period=${PERIOD_NS:-}
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --four-state) four_state=1 ;;
        --seed)       seed="$2"; shift ;;
        --period)     period="$2"; shift ;;
        *)            runs+=("$1") ;;
    esac
    shift
done
[ ${#runs[@]} -eq 0 ] && runs=(all)

build=${TB_BUILD:-build/tb}
top=dmttx_lane_tb
mkdir -p "$build/logs" || exit 1

# ------------------------------------------------------------------
# Sources and core period
# ------------------------------------------------------------------
# design.json, once it exists, names the RTL files and the core period.
# --period or PERIOD_NS runs the bench at another core period.
if [ -f design.json ]; then
    mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') || exit 1
    [ -z "$period" ] && { period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1; }
else
    rtl=(rtl/lib/*.sv rtl/macros/*.sv rtl/*.sv)
    [ -z "$period" ] && period=1.25
fi
if ! python3 -c 'import sys; sys.exit(0 if float(sys.argv[1]) > 0 else 1)' "$period" 2>/dev/null; then
    echo "run_sim: core period '$period' is not a positive number of ns"
    exit 1
fi
bench=(tb/host_lane_driver.sv tb/axi_lite_master.sv tb/dac_checker.sv tb/dmttx_lane_tb.sv)
for file in "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || { echo "run_sim: missing source $file"; exit 1; }
done
printf '%s\n' "${rtl[@]}" "${bench[@]}" > "$build/files.f"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
if [ $four_state -eq 0 ]; then
    echo "run_sim: building with Verilator into $build/obj"
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
        --top-module $top -Mdir "$build/obj" -f "$build/files.f" \
        > "$build/logs/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/obj/V$top" ]; then
        tail -20 "$build/logs/build.log"
        echo "run_sim: build failed, see $build/logs/build.log"
        exit 1
    fi
else
    simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
    if [ ! -x "$simulator" ]; then
        echo "run_sim: four-state simulator script $simulator not found"
        exit 1
    fi
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
failed=0
total_start=$(date +%s.%N)
echo "run_sim: core period $period ns"
printf '%-24s %-6s %8s\n' run result seconds
while read -r line; do
    [ -z "$line" ] && continue
    name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
    test=$(echo "$line" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    selected=0
    for run in "${runs[@]}"; do
        [ "$run" = all ] || [ "$run" = "$test" ] || [ "$run" = "$name" ] && selected=1
    done
    [ $selected -eq 1 ] || continue

    log="$build/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [ $four_state -eq 0 ]; then
        "$build/obj/V$top" $line +period_ns=$period > "$log" 2>&1
    else
        "$simulator" "$build/files.f" $top "$seed" $line +period_ns=$period > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # the simulator's own report lines start with "- "
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    result=pass
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
       || grep -q -E 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"; then
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %-6s %8.2f\n' "$name" "$result" "$seconds"
    grep -h -E '^FIGURE|^DAC stream' "$log"
done < tb/runs.txt

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.2f seconds, %d failed, logs in %s/logs\n' "$total" "$failed" "$build"
[ $failed -eq 0 ]
