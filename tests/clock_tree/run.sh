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
# Self-test
# ------------------------------------------------------------------
# Targets below the measured figures and a missing layout, on the given
# layout. Then the gated fixture: whole, it must pass with every sink
# counted. With one planted fault it must fail on that fault: a gated flop
# 600 ps late, a gate that drives nothing, a flop clocked by a tie cell, a
# gate clocked from a data input, the macro's gate held shut, a flop
# behind a plain AND cell, and a spare flop whose clock pin is unconnected.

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

    fixture=$build/self_test/fixture
    mkdir -p "$fixture"
    for fault in none late dead unclocked stray blocked logic spare; do
        if ! FIXTURE_NETLIST="$here/fixture/gated_tree.v" FIXTURE_FAULT=$fault \
             FIXTURE_DEF="$fixture/$fault.def" FIXTURE_SPEF="$fixture/$fault.spef" \
             TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
             SC_LEFS="$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef | tr '\n' ' ')" \
             MACRO_LEFS="$platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x28.lef" \
             openroad -no_init -exit "$here/fixture/make_fixture.tcl" > "$fixture/$fault.log" 2>&1; then
            echo "self-test: fixture $fault could not be written (see $fixture/$fault.log)"
            failures=$((failures + 1))
            continue
        fi
        status=0
        CLOCK_TARGETS="core 350 80 axi 420 -" SDC_FILES="$here/fixture/gated_tree.sdc" \
            BUILD_DIR="$fixture/run_$fault" "$0" "$fixture/$fault.def" "slow=$fixture/$fault.spef" \
            > "$fixture/run_$fault.log" 2>&1 || status=$?
        report_file=$fixture/run_$fault/clock_tree.rpt
        case $fault in
            none)
                # A walk that stopped at the gates would find 7 of the 14
                # core sinks and 7 of the 9 axi sinks.
                expected="core_sinks=14 core_gated=7 core_gates=2 core_spares=1 .*axi_sinks=9 axi_gated=2 axi_gates=1 axi_spares=1 .* spares=2 spares_unclocked=0 "
                if [ $status -ne 0 ] || ! grep -q "^RESULT corner=slow .*$expected" "$fixture/run_$fault.log"; then
                    echo "self-test: the whole gated fixture did not pass with 14 and 9 sinks (see $fixture/run_$fault.log)"
                    failures=$((failures + 1))
                else
                    echo "self-test: whole gated fixture passed, 14 core sinks (7 gated, 2 gates, 1 spare), 9 axi sinks (2 gated, 1 gate, 1 spare)"
                fi
                continue
                ;;
            late)      expected="FAIL core: insertion [0-9.]* ps at u_gated_flop5/CLK (gated), over 350 ps" ;;
            dead)      expected="FAIL core: clock gate u_gate_dead drives no register or macro clock pin" ;;
            unclocked) expected="FAIL register clock pins on no clock tree: 1, first u_stray_flop/CLK" ;;
            stray)     expected="FAIL clock gates on no clock tree: 1, first u_gate_stray" ;;
            blocked)   expected="FAIL core: sinks with no clock arrival: 1, first u_ram/clk" ;;
            logic)     expected="FAIL core: register clock pins of core outside the tree from core_clk: 1, first u_and_flop/CLK" ;;
            spare)     expected="FAIL spare flip-flops with no clock arrival: 1, first spare_0_dff1/CLK" ;;
        esac
        if [ $status -eq 0 ]; then
            echo "self-test: fixture $fault passed"
            failures=$((failures + 1))
        elif ! grep -q "$expected" "$report_file" 2>/dev/null; then
            echo "self-test: fixture $fault failed, but not on its fault (see $fixture/run_$fault.log)"
            failures=$((failures + 1))
        else
            echo "self-test: fixture $fault rejected: $(grep -o "$expected" "$report_file" | head -n 1)"
        fi
    done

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
    echo "Speed grade: ${SPEED_GRADE:-800} MHz"
    echo "Insertion is the latest clock arrival at a register or macro clock pin, skew the"
    echo "latest less the earliest, both with the late derate. Trees are traced through"
    echo "buffers, inverters and clock gates. Targets (clock, insertion, skew):"
    echo "  $targets"
    echo "axi against core at the registers where paths between them start and end: $crossing_skew ps"
    echo "Every spare flip-flop (spare_*) must have a clock arrival."
    echo ""
} > "$report"

failures=0
corners=0
spares=""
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
    [ -n "$spares" ] || spares=$(echo "$result" | grep -o '[a-z0-9]*_spares=[0-9]*' | sed 's/_spares=/ /' | paste -sd, - | sed 's/,/, /g')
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
[ $failures -eq 0 ] && echo "PASS clock_tree, spare sinks: $spares" || { echo "FAIL clock_tree"; exit 1; }
