#!/bin/sh
# ==================================================================
# run.sh   Setup reserve by path class at SS
# ==================================================================
# Usage: run.sh [--self-test] LAYOUT slow=SPEF

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/reserve}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
sdc_files=${SDC_FILES:-$root/constraints/func.sdc}
classes=${RESERVE_CLASSES:-$here/classes.txt}
grade=${SPEED_GRADE:-800}
reserve=${RESERVE_PS:-100}
window=${WINDOW_PS:-150}
spare_gate=${SPARE_GATE_PS:-60}
floor=${RESERVE_FLOOR_PS:--}
listed=${UNCLASSIFIED_LISTED:-10}
jobs=${JOBS:-2}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -ne 2 ]; then
    echo "FAIL reserve: usage: run.sh [--self-test] LAYOUT slow=SPEF"
    exit 1
fi
layout=$1
case $2 in
    slow=*) spef=${2#slow=} ;;
    *)      echo "FAIL reserve: the reserve is timed at SS only, give slow=SPEF, not $2"; exit 1 ;;
esac

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
# The given layout must pass, and then fail with a floor 1 ps above its
# worst slack. A missing SPEF must fail, and so must an empty one, one cut
# off inside its name map, one that holds only its first 100 nets and a
# classes file with a line that does not parse. The comparison of two runs
# must find no change between a run and itself and refuse two grades.

if [ $self_test -eq 1 ]; then
    failures=0
    work=$build/self_test
    rm -rf "$work"
    mkdir -p "$work"

    if ! BUILD_DIR="$work/whole" "$0" "$layout" "slow=$spef" > "$work/whole.log" 2>&1; then
        echo "self-test: the given layout did not pass (see $work/whole.log)"
        echo "FAIL reserve self-test"
        exit 1
    fi
    worst=$(sed -n 's/^RESULT .* worst=\([-0-9.]*\) .*/\1/p' "$work/whole/run.log")
    echo "self-test: the given layout passed, worst $worst ps"

    above=$(awk -v worst="$worst" 'BEGIN { printf "%.1f", worst + 1 }')
    if RESERVE_FLOOR_PS=$above BUILD_DIR="$work/floor" "$0" "$layout" "slow=$spef" > "$work/floor.log" 2>&1; then
        echo "self-test: a floor of $above ps was not reported"
        failures=$((failures + 1))
    elif ! grep -q "^FAIL reserve: worst .* under the floor of $above ps in [a-z]" "$work/floor.log"; then
        echo "self-test: a floor of $above ps failed, but not on the floor (see $work/floor.log)"
        failures=$((failures + 1))
    else
        echo "self-test: floor of $above ps rejected"
    fi

    # Two runs side by side: the same run twice changes nothing, and a run
    # at another grade is refused.
    if ! python3 "$here/compare.py" "$work/whole" "$work/whole" > "$work/compare.log" 2>&1 \
            || ! grep -q "^Classes whose worst slack fell: none$" "$work/compare.log"; then
        echo "self-test: the run compared with itself did not come out unchanged (see $work/compare.log)"
        failures=$((failures + 1))
    else
        echo "self-test: the run compared with itself is unchanged"
    fi
    sed 's/^# grade .*/# grade 0/' "$work/whole/classes.tsv" > "$work/other_grade.tsv"
    if python3 "$here/compare.py" "$work/whole" "$work/other_grade.tsv" > "$work/compare_grade.log" 2>&1 \
            || ! grep -q "^FAIL reserve compare: .* at 0 MHz" "$work/compare_grade.log"; then
        echo "self-test: a comparison across grades was not refused (see $work/compare_grade.log)"
        failures=$((failures + 1))
    else
        echo "self-test: comparison across grades refused"
    fi

    : > "$work/empty.spef"
    head -n 2000 "$spef" > "$work/truncated.spef"
    awk '/^\*D_NET/ && ++nets > 100 { exit } { print }' "$spef" > "$work/partial.spef"
    printf 'decode_loop ^u_matcher[0-9]+\\.u_decode_loop\\.\n' > "$work/classes_bad.txt"
    for fault in missing empty truncated partial classes; do
        fault_spef=$spef
        fault_classes=$classes
        case $fault in
            missing)   fault_spef=$work/no_such.spef; expected="parasitics .* are missing" ;;
            empty)     fault_spef=$work/empty.spef; expected="parasitics .* are empty" ;;
            truncated) fault_spef=$work/truncated.spef; expected="the timing did not complete" ;;
            partial)   fault_spef=$work/partial.spef; expected="drivers on measured paths have no parasitics" ;;
            classes)   fault_classes=$work/classes_bad.txt; expected="line 1 is not 'name startpoint endpoint title'" ;;
        esac
        if RESERVE_CLASSES=$fault_classes BUILD_DIR="$work/$fault" "$0" "$layout" "slow=$fault_spef" \
                > "$work/$fault.log" 2>&1; then
            echo "self-test: the $fault fault passed"
            failures=$((failures + 1))
        elif ! grep -q "FAIL reserve: .*$expected" "$work/$fault.log" "$work/$fault/run.log" 2>/dev/null; then
            echo "self-test: the $fault fault failed, but not on its fault (see $work/$fault.log)"
            failures=$((failures + 1))
        else
            echo "self-test: $fault fault rejected: $(grep -h -o "FAIL reserve: .*$expected" \
                "$work/$fault.log" "$work/$fault/run.log" 2>/dev/null | head -n 1)"
        fi
    done

    [ $failures -eq 0 ] || { echo "FAIL reserve self-test"; exit 1; }
    echo "PASS reserve self-test"
    exit 0
fi

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for figure in "$reserve" "$window" "$spare_gate" "$floor"; do
    case $figure in
        [0-9]*|-[0-9]*) ;;
        -)              [ "$figure" = "$floor" ] || { echo "FAIL reserve: a limit of '-' other than the floor"; exit 1; } ;;
        *)              echo "FAIL reserve: '$figure' is not a figure in ps"; exit 1 ;;
    esac
done
if [ ! -f "$layout" ]; then
    echo "FAIL reserve: $layout is missing"
    exit 1
fi
if [ ! -f "$spef" ]; then
    echo "FAIL reserve: parasitics $spef are missing"
    exit 1
fi
if [ ! -s "$spef" ]; then
    echo "FAIL reserve: parasitics $spef are empty"
    exit 1
fi
if [ ! -f "$classes" ]; then
    echo "FAIL reserve: classes $classes are missing"
    exit 1
fi

# The layout tool times the layout. Its command comes from the make
# include in tools/ unless TIMER gives it.
timer=${TIMER:-$(printf 'include tools/tools.mk\nprint:\n\t@echo $(LAYOUT)\n' \
    | make -s --no-print-directory -C "$root" -f - print)}
command -v ${timer%% *} > /dev/null || { echo "FAIL reserve: timer '$timer' not found"; exit 1; }
mkdir -p "$build"

# Libraries of SS: every threshold of the standard cells, and the macros'
# only (typical) view.
libraries="$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib* | grep -v "_SRAM_\|FAKE" | tr '\n' ' ')"
libraries="$libraries $platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
libraries="$libraries $platform/lib/NLDM/fakeram7_64x28.lib"

# Names with a "/" get a "." in the name map, as the script renames them.
# The name map comes first, so a SPEF without such names is read as it is.
if awk '/^\*(PORTS|D_NET)/ { exit } names && $2 ~ /\// { found = 1; exit } /^\*NAME_MAP/ { names = 1 }
        END { exit !found }' "$spef"; then
    awk '/^\*NAME_MAP/ { names = 1 } /^\*(PORTS|D_NET)/ { names = 0 }
         names && $2 ~ /\// { gsub("/", ".", $2) } { print }' "$spef" > "$build/slow.spef"
    spef=$build/slow.spef
fi

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

report=$build/reserve.rpt
part=$build/classes.rpt
table=$build/classes.tsv
log=$build/run.log
rm -f "$part" "$report" "$table"
start=$(date +%s)
status=0
(cd "$root" && LAYOUT="$layout" LIB_FILES="$libraries" SPEF="$spef" SDC_FILES="$sdc_files" \
    CLASSES="$classes" REPORT="$part" TABLE="$table" RESERVE_PS="$reserve" WINDOW_PS="$window" \
    SPARE_GATE_PS="$spare_gate" RESERVE_FLOOR_PS="$floor" LISTED="$listed" JOBS="$jobs" \
    SPEED_GRADE="$grade" \
    TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
    SC_LEFS="$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef | tr '\n' ' ')" \
    MACRO_LEFS="$platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x28.lef" \
    timeout 1800 $timer -no_init "$here/reserve.tcl") > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

result=$(grep "^RESULT " "$log" || true)
if [ $status -ne 0 ] || [ -z "$result" ] || [ ! -s "$part" ] || [ ! -s "$table" ]; then
    grep "FAIL\|ERROR\|Error" "$log" | head -n 5 || tail -n 5 "$log"
    echo "FAIL reserve: the timing did not complete (see $log)"
    exit 1
fi
fields=$(echo "$result" | sed -n 's/^RESULT grade=\([0-9]*\) worst=\(-\{0,1\}[0-9][0-9.]*\) class=\([a-z0-9_]*\) endpoint=\([^ ]*\) short=\([0-9]*\) classes=\([0-9]*\) window=\([0-9]*\) status=\(PASS\|FAIL\)$/\1 \2 \3 \4 \5 \6 \7 \8/p')
if [ -z "$fields" ]; then
    echo "FAIL reserve: unparsed result line in $log: $result"
    exit 1
fi
# Names hold brackets, which the shell would otherwise expand.
set -f
set -- $fields
set +f
worst=$2
short=$5
class_count=$6
verdict=$8

{
    echo "Setup reserve by path class at SS"
    echo ""
    echo "Layout:      $layout"
    echo "Parasitics:  $spef"
    echo "Constraints: $sdc_files"
    echo "Speed grade: $grade MHz"
    echo "Classes:     $classes"
    echo "Timer:       $timer, $seconds s"
    echo "The worst setup path of every endpoint at SS, counted below $reserve ps and from"
    echo "$reserve to $window ps. A class keeps a spare gate when its worst slack is at least"
    echo "$spare_gate ps."
    echo ""
    cat "$part"
} > "$report"
cat "$report"
echo "report: $report"

summary="worst register-to-register slack $(printf '%+.1f' "$worst") ps at SS, $grade MHz"
if [ "$verdict" != PASS ]; then
    under=$(awk -F '\t' -v floor="$floor" '!/^#/ && NR > 3 && $1 != "ports" && $1 != "register_to_register" \
        && $8 != "-" && $8 + 0 < floor + 0 { printf "%s%s", (n++ ? ", " : ""), $1 }' "$table")
    echo "FAIL reserve: $summary, under the floor of $floor ps in ${under:-no class}"
    exit 1
fi
echo "PASS reserve: $summary, $short of $class_count classes short of a spare gate ($spare_gate ps)"
