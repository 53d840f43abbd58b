#!/bin/sh
# ==================================================================
# run.sh   Scan shift through every chain of the stitched lane
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/scan_shift}
jobs=${JOBS:-2}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
top=${SCAN_TOP:-dmttx_lane}
chains=${SCAN_CHAINS:-8}

if [ "${1:-}" = "--self-test" ]; then
    # The fixture's chain 5 has its fourth stage's scan enable tied low, so
    # it must fail there; the same fixture with that enable restored must pass.
    # Stages 0 and 2 of chain 4 sit behind a clock gate whose functional
    # enable is tied low, so they shift only while scan_en opens the gate
    # through SE, and the chain passes between gated and ungated stages.
    mkdir -p "$build/self_test"
    sed 's/\.SE(tie_low)/.SE(scan_en)/' "$here/bad/broken_shift.v" > "$build/self_test/mended_shift.v"
    status=0
    SCAN_TOP=scan_fixture BUILD_DIR="$build/self_test/mended" "$0" "$build/self_test/mended_shift.v" \
        > "$build/self_test/mended.log" 2>&1 || status=$?
    grep "^PASS\|^FAIL" "$build/self_test/mended.log" || true
    if [ $status -ne 0 ]; then
        echo "FAIL scan_shift self-test: the mended fixture does not shift"
        exit 1
    fi
    if ! grep -q "^chain 4: 4 flip-flops, parity 0, 2 behind clock gates" "$build/self_test/mended.log"; then
        echo "FAIL scan_shift self-test: the gated flops of chain 4 were not counted"
        exit 1
    fi

    # The clock-gate model against its statetable, and two wrong models
    # (no latch, SE ignored) that the bench must reject.
    cells=$build/self_test/mended/cells/cells.v
    for model in written latchless without_se; do
        case $model in
            written)    cp "$cells" "$build/self_test/cells_$model.v" ;;
            latchless)  sed 's/always @\* if (!CLK) enable_latch = ENA | SE;/always @* enable_latch = ENA | SE;/' \
                            "$cells" > "$build/self_test/cells_$model.v" ;;
            without_se) sed 's/enable_latch = ENA | SE;/enable_latch = ENA;/' "$cells" > "$build/self_test/cells_$model.v" ;;
        esac
        if cmp -s "$cells" "$build/self_test/cells_$model.v" && [ $model != written ]; then
            echo "FAIL scan_shift self-test: the $model model could not be made from $cells"
            exit 1
        fi
        if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --top-module tb_clock_gate -Mdir "$build/self_test/gate_$model" -o tb_clock_gate \
                "$build/self_test/cells_$model.v" "$here/tb_clock_gate.sv" > "$build/self_test/gate_$model.log" 2>&1; then
            echo "FAIL scan_shift self-test: the clock-gate bench does not build (see $build/self_test/gate_$model.log)"
            exit 1
        fi
        "$build/self_test/gate_$model/tb_clock_gate" > "$build/self_test/gate_$model.run" 2>&1 || true
        verdict=$(grep "^PASS clock_gate_model\|^FAIL clock_gate_model" "$build/self_test/gate_$model.run" || echo "no verdict")
        echo "clock-gate model $model: $verdict"
        case $model:$verdict in
            written:PASS*|latchless:FAIL*|without_se:FAIL*) ;;
            *) echo "FAIL scan_shift self-test: the clock-gate bench misjudged the $model model"; exit 1 ;;
        esac
    done

    # The mended fixture with the gate's SE tied low: chain 4 must not shift,
    # the gate must be named, and every other chain must still pass.
    sed 's/\(u_gate .*\)\.SE(scan_en)/\1.SE(tie_low)/' "$build/self_test/mended_shift.v" \
        > "$build/self_test/closed_gate.v"
    status=0
    SCAN_TOP=scan_fixture BUILD_DIR="$build/self_test/closed_gate" "$0" "$build/self_test/closed_gate.v" \
        > "$build/self_test/closed_gate.log" 2>&1 || status=$?
    grep "^CHAIN 4\|^ERROR gate\|^FAIL\|^PASS" "$build/self_test/closed_gate.log" || true
    if [ $status -eq 0 ] || ! grep -q "^CHAIN 4 .* mismatches [1-9]" "$build/self_test/closed_gate.log" \
            || grep -q "^CHAIN [0-35-7] .* mismatches [1-9]" "$build/self_test/closed_gate.log" \
            || ! grep -q "^ERROR gate u_gate: SE comes from u_tie/L" "$build/self_test/closed_gate.log"; then
        echo "FAIL scan_shift self-test: the closed clock gate was not reported"
        exit 1
    fi
    status=0
    SCAN_TOP=scan_fixture BUILD_DIR="$build/self_test/broken" "$0" "$here/bad/broken_shift.v" \
        > "$build/self_test/broken.log" 2>&1 || status=$?
    grep "^CHAIN 5\|^FAIL\|^PASS" "$build/self_test/broken.log" || true
    if [ $status -eq 0 ] || ! grep -q "^CHAIN 5 .* mismatches [1-9]" "$build/self_test/broken.log"; then
        echo "FAIL scan_shift self-test: the broken chain was not reported"
        exit 1
    fi
    echo "PASS scan_shift self-test"
    exit 0
fi

input=${1:-$root/build/flow/final/final.v}
if [ ! -f "$input" ]; then
    echo "FAIL scan_shift: $input is missing"
    exit 1
fi
for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || { echo "FAIL scan_shift: $tool not found"; exit 1; }
done

mkdir -p "$build"
rm -f "$build/tb_scan_shift.sv" "$build/chains.txt"

# ------------------------------------------------------------------
# Cell models from the kit's Liberty
# ------------------------------------------------------------------
# The kit's Verilog models race in a two-state simulator, so the cells are
# built from their Liberty functions instead. Flip-flop outputs get a small
# delay, so that a clock passing through buffers and gates never lets a
# stage see its neighbour's new value. The Liberty leaves out the clock
# gates and the cells without logic, which are written here.

library_dir=$platform/lib/NLDM
libraries=$(ls "$library_dir"/asap7sc7p5t_AO_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_INVBUF_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_OA_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_SIMPLE_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib | tr '\n' ' ')
cells="$build/cells"
mkdir -p "$cells"
if ! yosys -q -l "$cells/yosys.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $cells/liberty.v" \
        > /dev/null 2>&1; then
    echo "FAIL scan_shift: the cell models could not be built (see $cells/yosys.log)"
    exit 1
fi
sed 's/ <= / <= #0.02 /' "$cells/liberty.v" > "$cells/cells.v"

for lef in "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef; do
    grep -o "^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*" "$lef" | sed 's/MACRO //'
done | sort -u | while read -r name; do
    printf 'module %s;\nendmodule\n' "$name"
done >> "$cells/cells.v"

for library in $libraries; do
    case $library in
        *.gz) zcat "$library" ;;
        *)    cat "$library" ;;
    esac
done | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' | sort -u | while read -r name; do
    cat <<EOF
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done >> "$cells/cells.v"

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

if ! SCAN_INPUT="$input" SCAN_TOP="$top" SCAN_CHAINS="$chains" SCAN_OUT_DIR="$build" \
     TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
     SC_LEFS="$(ls "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef | tr '\n' ' ')" \
     MACRO_LEFS="$platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x28.lef" \
     openroad -no_init -exit "$here/trace_chains.tcl" > "$build/trace.log" 2>&1; then
    grep "ERROR\|FAIL" "$build/trace.log" || tail -n 20 "$build/trace.log"
    echo "FAIL scan_shift: chain trace failed (see $build/trace.log)"
    exit 1
fi
grep "^chain\|^scan\|^clock gates\|^ERROR gate" "$build/trace.log"
[ -f "$build/tb_scan_shift.sv" ] || { echo "FAIL scan_shift: no bench written"; exit 1; }

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

# A flat netlist makes a large model that runs for a few thousand cycles
# only, so the C++ is compiled without optimisation.
# shellcheck disable=SC2046
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module tb_scan_shift -Mdir "$build/obj" -o tb_scan_shift \
        "$cells/cells.v" $(ls "$root"/rtl/macros/*.sv) "$build/netlist.v" "$build/tb_scan_shift.sv" \
        > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "FAIL scan_shift: the shift bench does not build (see $build/build.log)"
    exit 1
fi
status=0
timeout 3600 "$build/obj/tb_scan_shift" > "$build/shift.log" 2>&1 || status=$?
grep "^CHAIN" "$build/shift.log" || true
if [ $status -ne 0 ] || ! grep -q "^PASS scan_shift" "$build/shift.log"; then
    grep "^FAIL" "$build/shift.log" || tail -n 10 "$build/shift.log"
    exit 1
fi
if ! grep -q "^clock gates: [0-9]*, with SE not from scan_en 0$" "$build/trace.log"; then
    echo "FAIL scan_shift: clock gates whose SE is not scan_en (see $build/trace.log)"
    exit 1
fi
grep "^PASS" "$build/shift.log"
