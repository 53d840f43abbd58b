#!/bin/sh
# ==================================================================
# run.sh   Clock tree insertion, skew and slew at each corner
# ==================================================================
# Usage: run.sh [--self-test] LAYOUT CORNER=SPEF [CORNER=SPEF ...]
# CORNER is slow, typical or fast. The layout must hold the built tree.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/clock_tree}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
sdc_files=${SDC_FILES:-$root/constraints/func.sdc}
# clock, insertion limit and skew limit in ps ("-" for none)
targets=${CLOCK_TARGETS:-"core 350 80 axi 420 - hrx0 350 - hrx1 350 - hrx2 350 - hrx3 350 -"}
crossing_skew=${CROSSING_SKEW_PS:-30}
slew_limit=${CLOCK_SLEW_LIMIT_PS:--}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "FAIL clock_tree: usage: run.sh [--self-test] LAYOUT CORNER=SPEF [CORNER=SPEF ...]"
    exit 1
fi
layout=$1
shift

# ------------------------------------------------------------------
# Self-test: targets below the measured figures, and a missing layout
# ------------------------------------------------------------------

if [ $self_test -eq 1 ]; then
    failures=0
    mkdir -p "$build/self_test"
    if CLOCK_TARGETS="core 1 1 axi 1 -" CROSSING_SKEW_PS=0.1 BUILD_DIR="$build/self_test/tight" "$0" "$layout" "$@" \
            > "$build/self_test/tight.log" 2>&1; then
        echo "self-test: targets of 1 ps were not reported"
        failures=$((failures + 1))
    else
        echo "self-test: tight targets rejected ($(grep -c 'FAIL' "$build/self_test/tight/clock_tree.rpt" 2>/dev/null || echo 0) failing lines)"
    fi
    if BUILD_DIR="$build/self_test/missing" "$0" "$build/self_test/no_such_layout.def" "$@" \
            > "$build/self_test/missing.log" 2>&1; then
        echo "self-test: a missing layout was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: missing layout rejected"
    fi
    [ $failures -eq 0 ] || { echo "FAIL clock_tree self-test"; exit 1; }
    echo "PASS clock_tree self-test"
    exit 0
fi

if [ ! -f "$layout" ]; then
    echo "FAIL clock_tree: $layout is missing"
    exit 1
fi
command -v openroad > /dev/null || { echo "FAIL clock_tree: openroad not found"; exit 1; }
mkdir -p "$build"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Liberty of one corner: every threshold of the standard cells, and the
# macros' only (typical) view.
corner_libraries() {
    case $1 in
        slow)    process=SS ;;
        typical) process=TT ;;
        fast)    process=FF ;;
        *)       return 1 ;;
    esac
    ls "$platform"/lib/NLDM/asap7sc7p5t_*_*VT_${process}_nldm_*.lib* | grep -v "_SRAM_\|FAKE" | tr '\n' ' '
    echo "$platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_64x28.lib"
}

report=$build/clock_tree.rpt
{
    echo "Clock tree insertion, skew and slew"
    echo ""
    echo "Layout:      $layout"
    echo "Constraints: $sdc_files"
    echo "Insertion is the latest clock arrival at a register or macro clock pin, skew the"
    echo "latest less the earliest, both with the late derate. Targets (clock, insertion, skew):"
    echo "  $targets"
    echo "axi against core at the registers where paths between them start and end: $crossing_skew ps"
    echo ""
} > "$report"

failures=0
corners=0
for argument in "$@"; do
    corner=${argument%%=*}
    spef=${argument#*=}
    corners=$((corners + 1))
    libraries=$(corner_libraries "$corner") || { echo "FAIL clock_tree: unknown corner $corner"; exit 1; }
    if [ ! -f "$spef" ]; then
        echo "FAIL clock_tree: parasitics $spef of corner $corner are missing"
        exit 1
    fi
    # Names with a "/" get a "." in the name map, as the script renames them.
    awk '/^\*NAME_MAP/ { names = 1 } /^\*(PORTS|D_NET)/ { names = 0 }
         names && $2 ~ /\// { gsub("/", ".", $2) } { print }' "$spef" > "$build/$corner.spef"
    spef=$build/$corner.spef
    part=$build/$corner.rpt
    log=$build/$corner.log
    rm -f "$part"
    status=0
    (cd "$root" && LAYOUT="$layout" CORNER="$corner" LIB_FILES="$libraries" SPEF="$spef" \
        SDC_FILES="$sdc_files" REPORT="$part" TARGETS="$targets" CROSSING_SKEW_PS="$crossing_skew" \
        SLEW_LIMIT_PS="$slew_limit" \
        TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
        SC_LEFS="$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef | tr '\n' ' ')" \
        MACRO_LEFS="$platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x28.lef" \
        timeout 1800 openroad -no_init -exit "$here/clock_tree.tcl") > "$log" 2>&1 || status=$?
    result=$(grep "^RESULT corner=$corner " "$log" || true)
    if [ $status -ne 0 ] || [ -z "$result" ] || [ ! -s "$part" ]; then
        grep "FAIL\|ERROR\|Error" "$log" | head -n 5 || tail -n 5 "$log"
        echo "FAIL clock_tree: corner $corner did not complete (see $log)"
        exit 1
    fi
    cat "$part" >> "$report"
    echo "" >> "$report"
    echo "$result"
    case $result in
        *status=PASS*) ;;
        *)             failures=$((failures + 1)) ;;
    esac
done

if [ $failures -eq 0 ]; then
    echo "Result: PASS at $corners corners" >> "$report"
else
    echo "Result: FAIL at $failures of $corners corners" >> "$report"
fi
echo "report: $report"
[ $failures -eq 0 ] && echo "PASS clock_tree" || { echo "FAIL clock_tree"; exit 1; }
