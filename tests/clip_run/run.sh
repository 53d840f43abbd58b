#!/bin/sh
# ==================================================================
# run.sh   Clip count run of the patched bench, on RTL or a netlist
# ==================================================================
# Usage: run.sh SOURCES rtl|NETLIST [RUN]
# SOURCES is the patched copy of the sources (its design.json names the
# RTL and the bench), NETLIST a layout netlist of the lane, RUN the
# bench's run (test=clip by default).

set -eu
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-build/tests/clip_run}
jobs=${JOBS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
seed=${SEED:-1}

if [ $# -lt 2 ]; then
    echo "FAIL clip_run: usage: run.sh SOURCES NETLIST [RUN]"
    exit 1
fi
sources=$1
netlist=$2
run=${3:-test=clip}
for file in "$sources/design.json" $( [ "$netlist" = rtl ] || echo "$netlist" ); do
    [ -s "$file" ] || { echo "FAIL clip_run: $file is missing"; exit 1; }
done
for tool in yosys verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL clip_run: $tool not found"; exit 1; }
done
mkdir -p "$build"

if [ "$netlist" = rtl ]; then
    design_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
        "$sources/design.json")
else
# ------------------------------------------------------------------
# Cell models from the kit's Liberty
# ------------------------------------------------------------------
# As in the scan shift check: Liberty functions, a small clock-to-output
# delay on every register, empty physical cells and the clock gate's
# latch written out, since Liberty leaves it out.
library_dir=$platform/lib/NLDM
libraries=$(ls "$library_dir"/asap7sc7p5t_AO_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_INVBUF_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_OA_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_SIMPLE_*VT_TT_nldm_*.lib.gz \
               "$library_dir"/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib | tr '\n' ' ')
cells=$build/cells
mkdir -p "$cells"
if ! yosys -q -l "$cells/yosys.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $cells/liberty.v" \
        > /dev/null 2>&1; then
    echo "FAIL clip_run: the cell models could not be built (see $cells/yosys.log)"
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
    cat <<MODEL
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done >> "$cells/cells.v"
    design_files="$cells/cells.v $(ls "$sources"/rtl/macros/*.sv | tr '\n' ' ') $netlist"
fi

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------
bench=$(python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print(' '.join(design['bench']['files']))" \
    "$sources/design.json")
include=$(python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print(' '.join('-I' + path for path in design['bench']['inc']))" \
    "$sources/design.json")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
    "$sources/design.json")

# The flat netlist makes a model whose optimized compile takes half an
# hour, so the C++ is split and compiled without optimisation.
# shellcheck disable=SC2046,SC2086
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique --output-split 20000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module dmttx_lane_tb -Mdir "$build/obj" -o bench $include \
        $design_files $bench \
        > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "FAIL clip_run: the bench does not build on $netlist (see $build/build.log)"
    exit 1
fi
plusargs=$(echo "+$run" | sed 's/,/ +/g')
status=0
# shellcheck disable=SC2086
timeout 3600 "$build/obj/bench" $plusargs +period_ns=$period +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$build/run.log" 2>&1 || status=$?
grep "^FIGURE" "$build/run.log" || true
# The simulator's own report follows the bench's last line.
last=$(grep "^BENCH " "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$build/run.log" || [ "$last" != "BENCH PASS" ]; then
    grep -m 5 "BENCH FAIL\|Error\|error" "$build/run.log" || tail -n 10 "$build/run.log"
    echo "FAIL clip_run: $run on $netlist (see $build/run.log)"
    exit 1
fi
echo "PASS clip_run: $run passes on $netlist"
