#!/usr/bin/env bash
# ==================================================================
# run.sh   Hand-off constraints against the project's, port by port
# ==================================================================
# Usage: run.sh [--self-test] HANDOFF_DIR GRADE
# HANDOFF_DIR holds final.v, final.spef and one SDC for each speed grade,
# mode and corner, named DESIGN_GRADE_MODE_CORNER.sdc. GRADE is the speed
# grade in MHz at which both sides are timed.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/handoff_sdc}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
design=${DESIGN:-dmttx_lane}
constraints=${CONSTRAINTS_DIR:-$root/constraints}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
tolerance=${TOLERANCE_PS:-1.0}
jobs=${JOBS:-4}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "FAIL handoff_sdc: usage: run.sh [--self-test] HANDOFF_DIR GRADE"
    exit 1
fi
grade=$2
case $grade in
    ''|*[!0-9]*) echo "FAIL handoff_sdc: speed grade $grade is not a number of MHz"; exit 1 ;;
esac
# The project's constraints take their periods from the environment.
export SPEED_GRADE=$grade
handoff=$(cd "$1" 2> /dev/null && pwd) || { echo "FAIL handoff_sdc: $1 is missing"; exit 1; }
constraints=$(cd "$constraints" 2> /dev/null && pwd) || { echo "FAIL handoff_sdc: $constraints is missing"; exit 1; }
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ------------------------------------------------------------------
# Self-test: good views pass, a changed port delay, a missing port, a
# held clock gate and another grade's periods fail
# ------------------------------------------------------------------
# The func variants time func at SS only. Their bad SDCs are the good one
# with the first input delay's -max raised by 10 ps, with that line's
# ports renamed to ports the netlist does not have, and another grade's
# file in its place, its banner changed to name this grade. The gate
# variant times shift at SS with the good file's gate pins no longer
# left free.

if [ $self_test -eq 1 ]; then
    tests=$build/self_test
    rm -rf "$tests"
    mkdir -p "$tests"
    func_view=${design}_${grade}_func_SS.sdc
    shift_view=${design}_${grade}_shift_SS.sdc
    for view in "$func_view" "$shift_view"; do
        [ -s "$handoff/$view" ] || { echo "FAIL handoff_sdc self-test: $handoff/$view is missing"; exit 1; }
    done
    variants="good delay port gate grade"
    for variant in $variants; do
        mkdir -p "$tests/$variant.views"
        ln -s "$handoff/final.v" "$handoff/final.spef" "$tests/$variant.views/"
    done
    cp "$handoff/$func_view" "$tests/good.views/$func_view"
    python3 - "$handoff/$func_view" "$tests" <<'EOF' || { echo "FAIL handoff_sdc self-test"; exit 1; }
import os
import re
import sys

source, tests = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
targets = [i for i, line in enumerate(lines) if line.startswith("set_input_delay") and " -max " in line]
if not targets:
    sys.exit(f"self-test: {source} has no set_input_delay -max line to change")
target = targets[0]
line = lines[target]
changed = re.sub(r"-max (\S+)", lambda m: f"-max {float(m.group(1)) + 10:g}", line, count=1)
renamed = re.sub(r"\[get_ports \{?([^]}]*)\}?\]",
                 lambda m: "[get_ports {" + " ".join("no_such_" + p for p in m.group(1).split()) + "}]", line)
for variant, text in (("delay", changed), ("port", renamed)):
    if text == line:
        sys.exit(f"self-test: line {target + 1} of {source} could not be changed for {variant}")
    with open(f"{tests}/{variant}.views/{os.path.basename(source)}", "w") as file:
        file.write("\n".join(lines[:target] + [text] + lines[target + 1:]))
    print(f"self-test: {variant}: line {target + 1} becomes: {text[:150]}")
EOF
    grep -v '^set_logic_dc' "$handoff/$shift_view" > "$tests/gate.views/$shift_view" || true
    if cmp -s "$handoff/$shift_view" "$tests/gate.views/$shift_view"; then
        echo "self-test: $handoff/$shift_view frees no clock gate pin, so the gate variant can't be made"
        echo "FAIL handoff_sdc self-test"
        exit 1
    fi
    echo "self-test: gate: $shift_view without its set_logic_dc lines"

    # Any other grade's func file at SS will do.
    other=""
    for view in "$handoff/${design}"_*_func_SS.sdc; do
        view_grade=${view#"$handoff/${design}_"}
        view_grade=${view_grade%_func_SS.sdc}
        if [ -s "$view" ] && [ "$view_grade" != "$grade" ]; then
            other=$view_grade
            break
        fi
    done
    if [ -z "$other" ]; then
        echo "self-test: $handoff holds no func view of another grade, so the grade variant can't be made"
        echo "FAIL handoff_sdc self-test"
        exit 1
    fi
    sed "s/at the $other MHz speed grade/at the $grade MHz speed grade/" \
        "$handoff/${design}_${other}_func_SS.sdc" > "$tests/grade.views/$func_view"
    echo "self-test: grade: the $other MHz func view at SS, its banner naming $grade MHz"

    failures=0
    for variant in $variants; do
        status=0
        mode=func
        [ $variant != gate ] || mode=shift
        MODES=$mode CORNERS=SS BUILD_DIR="$tests/$variant" "$0" "$tests/$variant.views" "$grade" \
            > "$tests/$variant.log" 2>&1 || status=$?
        grep "FAIL\|PASS" "$tests/$variant.log" | head -n 6 || true
        if [ $variant = good ] && [ $status -ne 0 ]; then
            echo "self-test: the good views failed"
            failures=$((failures + 1))
        elif [ $variant != good ] && [ $status -eq 0 ]; then
            echo "self-test: the $variant variant passed"
            failures=$((failures + 1))
        fi
    done
    if ! grep -q "setup: project" "$tests/delay.log" || ! grep -q "not found" "$tests/port.log" \
            || ! grep -q "no setup path" "$tests/gate.log" || ! grep -q "setup: project" "$tests/grade.log"; then
        echo "self-test: a bad variant failed for another reason than the one planted"
        failures=$((failures + 1))
    fi
    [ $failures -eq 0 ] || { echo "FAIL handoff_sdc self-test at $grade MHz"; exit 1; }
    echo "PASS handoff_sdc self-test at $grade MHz"
    exit 0
fi

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The folder is cleared first, so that no report of an earlier run is
# left when an input is missing.

rm -rf "$build"
mkdir -p "$build"
for file in final.v final.spef; do
    [ -s "$handoff/$file" ] || { echo "FAIL handoff_sdc: $handoff/$file is missing or empty"; exit 1; }
done
for mode in $modes; do
    [ -s "$constraints/$mode.sdc" ] || { echo "FAIL handoff_sdc: $constraints/$mode.sdc is missing"; exit 1; }
    for corner in $corners; do
        view=$handoff/${design}_${grade}_${mode}_$corner.sdc
        [ -s "$view" ] || { echo "FAIL handoff_sdc: $view is missing or empty"; exit 1; }
        head -n 10 "$view" | grep -q "at the $grade MHz speed grade" \
            || { echo "FAIL handoff_sdc: the banner of $view names no $grade MHz grade"; exit 1; }
    done
done
for tool in sta python3; do
    command -v $tool > /dev/null || { echo "FAIL handoff_sdc: $tool not found"; exit 1; }
done

# The flow's libraries of one corner: every threshold of the standard
# cells, and the macros' only (typical) view.
corner_libraries() {
    local directory=$platform/lib/NLDM vt
    for vt in LVT RVT SLVT; do
        echo "$directory/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz" \
             "$directory/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz" \
             "$directory/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz" \
             "$directory/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz" \
             "$directory/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib"
    done
    echo "$directory/fakeregfile_32x46.lib $directory/fakeregfile_64x64.lib $directory/fakeram7_64x28.lib"
}

for corner in $corners; do
    for library in $(corner_libraries "$corner"); do
        [ -f "$library" ] || { echo "FAIL handoff_sdc: $library is missing"; exit 1; }
    done
done

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
# One fresh sta session for each mode, corner and side, one thread each,
# at most JOBS at a time. The hand-off side reads nothing but the views.

sessions=()
for mode in $modes; do
    for corner in $corners; do
        sessions+=("$mode $corner project $constraints/$mode.sdc")
        sessions+=("$mode $corner handoff $handoff/${design}_${grade}_${mode}_$corner.sdc")
    done
done

run_session() {
    local mode=$1 corner=$2 side=$3 sdc=$4
    local out=$build/$mode.$corner.$side status=0 free=0
    if [ "$side" = project ]; then
        free=1
    fi
    FREE_OPEN_GATES=$free LIB_FILES="$(corner_libraries "$corner" | tr '\n' ' ')" NETLIST="$handoff/final.v" \
        DESIGN="$design" SPEF="$handoff/final.spef" SDC="$sdc" OUT="$out" \
        timeout 1800 sta -no_splash -threads 1 -exit "$here/port_slack.tcl" > "$out.log" 2>&1 || status=$?
    echo $status > "$out.status"
}

for session in "${sessions[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_session $session &
done
wait

failures=0
for session in "${sessions[@]}"; do
    read -r mode corner side sdc <<< "$session"
    out=$build/$mode.$corner.$side
    if [ "$(cat "$out.status" 2> /dev/null)" != 0 ] || [ ! -s "$out.slack" ]; then
        grep "FAIL\|Error" "$out.log" | head -n 5 || tail -n 5 "$out.log"
        echo "FAIL handoff_sdc: the $side session of $mode at $corner did not complete (see $out.log)"
        failures=$((failures + 1))
    fi
done
[ $failures -eq 0 ] || { echo "FAIL handoff_sdc"; exit 1; }

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

report=$build/handoff_sdc.rpt
{
    echo "Hand-off constraints against the project's"
    echo ""
    echo "Views:       $handoff"
    echo "Project:     $constraints"
    echo "Speed grade: $grade MHz"
    echo "Tolerance:   $tolerance ps on the worst setup and hold slack of every port"
    echo "Slack in ps, worst over each group's ports; - means no constrained path."
    echo ""
} > "$report"

for mode in $modes; do
    for corner in $corners; do
        status=0
        python3 "$here/compare.py" --title "$mode at $corner" --tolerance "$tolerance" \
            --project "$build/$mode.$corner.project" --handoff "$build/$mode.$corner.handoff" \
            >> "$report" 2>&1 || status=$?
        echo "" >> "$report"
        if [ -f "$build/$mode.$corner.project.references" ]; then
            echo "  Reference pins picked by the project's constraints at $corner alone:" >> "$report"
            sed 's/^/    /' "$build/$mode.$corner.project.references" >> "$report"
            echo "" >> "$report"
        fi
        [ $status -eq 0 ] || failures=$((failures + 1))
    done
done

grep "FAIL\|: PASS" "$report" || true
echo "report: $report"
if [ $failures -ne 0 ]; then
    echo "FAIL handoff_sdc at $grade MHz: $failures of the mode and corner pairs differ"
    exit 1
fi
echo "PASS handoff_sdc at $grade MHz"
