#!/usr/bin/env bash
# ==================================================================
# run.sh   Clock through a kit clock gate held open, one timer
# ==================================================================
# Usage: run.sh [SS|FF|TT]. TIMER is the timer's command, sta by default.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/handoff_sdc/timer_case}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
timer=${TIMER:-sta -no_splash -exit}
corner=${1:-SS}

liberty=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
[ -f "$liberty" ] || { echo "FAIL timer_case: $liberty is missing"; exit 1; }
command -v ${timer%% *} > /dev/null || { echo "FAIL timer_case: ${timer%% *} not found"; exit 1; }
mkdir -p "$build"
log=$build/gate_case.$corner.log

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
LIBERTY=$liberty timeout 300 $timer "$here/gate_case.tcl" > "$log" 2>&1
status=$?
echo "Timer:   $timer"
echo "Liberty: $liberty"
echo "Log:     $log"
echo ""
sed -n '/^== Arcs/,/^== Clocks/p' "$log" | grep -v '^== Clocks'
echo ""
awk '/^== Case/ { name = $3 }
     /^case:/ { print }
     /^gate CLK GCLK/ { print "      disabled arc in " name ": " $0 }
     /No paths found|slack \(/ { print "      scan_in to flop/SI in " name ": " $0 }' "$log"
echo ""

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
rise() {
    awk -v name="$1" '$1 == "case:" && $2 == name { print $5; found = 1 } END { if (!found) print "missing" }' "$log"
}

if [ $status -ne 0 ] || [ "$(grep -c '^case:' "$log")" -ne 4 ]; then
    echo "FAIL timer_case: the timer did not complete the four cases (exit $status, see $log)"
    exit 1
fi
for name in free scan_en=1,gate/SE=dc; do
    if [ "$(rise $name)" = none ]; then
        echo "FAIL timer_case: no rising clock at flop/CLK in the case $name, so the case itself is wrong"
        exit 1
    fi
done
fault=0
for name in scan_en=1 enable=1; do
    if [ "$(rise $name)" = none ]; then
        echo "FAULT timer_case: with $name the gate is open, but the timer passes no rising edge to flop/CLK"
        fault=1
    fi
done
if [ $fault -ne 0 ] && grep -q '^gate CLK GCLK constant' "$log"; then
    echo "Cause:   the arc without a condition, the gate's only rising arc, is disabled once the"
    echo "         condition ENA+(!ENA*SE) of a falling arc beside it is 1"
fi
if [ $fault -ne 0 ]; then
    echo "FAIL timer_case: the timer leaves registers behind a held clock gate unclocked"
    exit 1
fi
echo "PASS timer_case: the timer clocks the register behind a held clock gate"
