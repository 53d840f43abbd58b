#!/bin/sh
# ==================================================================
# run.sh   Gray pointer delay and bit spread at each corner
# ==================================================================
# Usage: run.sh [--self-test] LAYOUT CORNER=SPEF [CORNER=SPEF ...]
# CORNER is slow, typical or fast; SPEF is a file, or "estimate" for a
# placement before the clock tree (wires estimated, clocks ideal).

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/pointer_skew}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
sdc_files=${SDC_FILES:-$root/constraints/func.sdc}
max_delay=${MAX_DELAY_PS:-1000}
max_spread=${MAX_SPREAD_PS:-150}
buses=${POINTER_BUSES:-8}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "FAIL pointer_skew: usage: run.sh [--self-test] LAYOUT CORNER=SPEF [CORNER=SPEF ...]"
    exit 1
fi
layout=$1
shift

# ------------------------------------------------------------------
# Self-test: limits below the measured figures, and a missing layout
# ------------------------------------------------------------------

if [ $self_test -eq 1 ]; then
    failures=0
    mkdir -p "$build/self_test"
    if MAX_SPREAD_PS=0.1 MAX_DELAY_PS=1 BUILD_DIR="$build/self_test/tight" "$0" "$layout" "$@" \
            > "$build/self_test/tight.log" 2>&1; then
        echo "self-test: limits of 1 ps and 0.1 ps were not reported"
        failures=$((failures + 1))
    else
        echo "self-test: tight limits rejected ($(grep -c ': FAIL' "$build/self_test/tight/pointer_skew.rpt" 2>/dev/null || echo 0) failing lines)"
    fi
    if BUILD_DIR="$build/self_test/missing" "$0" "$build/self_test/no_such_layout.def" "$@" \
            > "$build/self_test/missing.log" 2>&1; then
        echo "self-test: a missing layout was not rejected"
        failures=$((failures + 1))
    else
        echo "self-test: missing layout rejected"
    fi
    [ $failures -eq 0 ] || { echo "FAIL pointer_skew self-test"; exit 1; }
    echo "PASS pointer_skew self-test"
    exit 0
fi

if [ ! -f "$layout" ]; then
    echo "FAIL pointer_skew: $layout is missing"
    exit 1
fi
command -v openroad > /dev/null || { echo "FAIL pointer_skew: openroad not found"; exit 1; }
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

report=$build/pointer_skew.rpt
{
    echo "Gray pointer delay and bit spread"
    echo ""
    echo "Layout:      $layout"
    echo "Constraints: $sdc_files"
    echo "Speed grade: ${SPEED_GRADE:-800} MHz"
    echo "Limits:      delay at most $max_delay ps from the pointer register's clock pin to the"
    echo "             first synchronizer stage's data pin, spread at most $max_spread ps between bits"
    echo ""
} > "$report"

failures=0
corners=0
for argument in "$@"; do
    corner=${argument%%=*}
    spef=${argument#*=}
    corners=$((corners + 1))
    libraries=$(corner_libraries "$corner") || { echo "FAIL pointer_skew: unknown corner $corner"; exit 1; }
    if [ "$spef" != estimate ] && [ ! -f "$spef" ]; then
        echo "FAIL pointer_skew: parasitics $spef of corner $corner are missing"
        exit 1
    fi
    # Names with a "/" get a "." in the name map, as the script renames them.
    if [ "$spef" != estimate ]; then
        awk '/^\*NAME_MAP/ { names = 1 } /^\*(PORTS|D_NET)/ { names = 0 }
             names && $2 ~ /\// { gsub("/", ".", $2) } { print }' "$spef" > "$build/$corner.spef"
        spef=$build/$corner.spef
    fi
    part=$build/$corner.rpt
    log=$build/$corner.log
    rm -f "$part"
    status=0
    (cd "$root" && LAYOUT="$layout" CORNER="$corner" LIB_FILES="$libraries" SPEF="$spef" \
        SDC_FILES="$sdc_files" REPORT="$part" MAX_DELAY_PS="$max_delay" MAX_SPREAD_PS="$max_spread" \
        BUSES="$buses" PLATFORM_DIR="$platform" \
        TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
        SC_LEFS="$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef | tr '\n' ' ')" \
        MACRO_LEFS="$platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x28.lef" \
        timeout 1800 openroad -no_init -exit "$here/pointer_skew.tcl") > "$log" 2>&1 || status=$?
    result=$(grep "^RESULT corner=$corner " "$log" || true)
    if [ $status -ne 0 ] || [ -z "$result" ] || [ ! -s "$part" ]; then
        grep "FAIL\|ERROR\|Error" "$log" | head -n 5 || tail -n 5 "$log"
        echo "FAIL pointer_skew: corner $corner did not complete (see $log)"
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
[ $failures -eq 0 ] && echo "PASS pointer_skew" || { echo "FAIL pointer_skew"; exit 1; }
