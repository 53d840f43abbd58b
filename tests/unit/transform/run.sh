#!/bin/sh
# ==================================================================
# run.sh   Build and run the transform path unit testbench
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/transform}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
windows=${WINDOWS:-400}
jobs=${JOBS:-2}
reset_seeds=${RESET_SEEDS:-"11 12 13"}
tone_delay=${TONE_DELAY:-2}
output_latency=$((118 + tone_delay))

# ------------------------------------------------------------------
# Word range of the IFFT
# ------------------------------------------------------------------

python3 -B "$here/check_range.py"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mkdir -p "$build"
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    --top-module tb_transform \
    -GOUTPUT_LATENCY=$output_latency -GTONE_DELAY=$tone_delay \
    -Mdir "$build/obj" -o tb_transform \
    "$root/rtl/lib/clock_gate.sv" \
    "$root/rtl/macros/fakeregfile_64x64.sv" \
    "$root/rtl/reorder_buffer.sv" \
    "$root/rtl/prefix_buffer.sv" \
    "$root/rtl/ifft_input.sv" \
    "$root/rtl/ifft_twiddle.sv" \
    "$root/rtl/ifft_commutator.sv" \
    "$root/rtl/ifft_butterfly.sv" \
    "$root/rtl/ifft_stage.sv" \
    "$root/rtl/ifft.sv" \
    "$root/rtl/cyclic_prefix.sv" \
    "$here/tb_transform.sv" > "$build/build.log"
bench="$build/obj/tb_transform"

# ------------------------------------------------------------------
# Random cases
# ------------------------------------------------------------------

for seed in $seeds; do
    case_dir="$build/seed$seed"
    python3 -B "$here/make_stimulus.py" --seed "$seed" --windows "$windows" \
        --output-latency $output_latency --tone-delay $tone_delay --out "$case_dir"
    "$bench" +case="$case_dir" > "$case_dir/run.log"
    grep -E "^(FIGURE|checked|PASS)" "$case_dir/run.log"
done

# ------------------------------------------------------------------
# Reset in mid-run
# ------------------------------------------------------------------

for seed in $reset_seeds; do
    case_dir="$build/reset$seed"
    python3 -B "$here/make_stimulus.py" --seed "$seed" --windows "$windows" \
        --output-latency $output_latency --tone-delay $tone_delay \
        --reset-at $((1000 + seed * 397 % 3000)) --out "$case_dir"
    "$bench" +case="$case_dir" > "$case_dir/run.log"
    grep -E "^(checked|PASS)" "$case_dir/run.log"
done

# ------------------------------------------------------------------
# The bench must reject a wrong sample and a wrong latency
# ------------------------------------------------------------------

first_seed=${seeds%% *}
bad_dir="$build/corrupted"
rm -rf "$bad_dir"
cp -r "$build/seed$first_seed" "$bad_dir"
python3 - "$bad_dir/expected.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
index = next(i for i, line in enumerate(lines) if int(line, 16) & (1 << 40) - 1)
lines[index] = f"{int(lines[index], 16) ^ 1:011x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
if "$bench" +case="$bad_dir" > "$bad_dir/run.log" 2>&1; then
    echo "FAIL: the bench passed a corrupted expectation"
    exit 1
fi
echo "corrupted expectation rejected"

late_dir="$build/late"
python3 -B "$here/make_stimulus.py" --seed "$first_seed" --windows 50 \
    --output-latency $((output_latency + 1)) --tone-delay $tone_delay --out "$late_dir" > /dev/null
if "$bench" +case="$late_dir" > "$late_dir/run.log" 2>&1; then
    echo "FAIL: the bench passed an expectation one cycle late"
    exit 1
fi
echo "expectation one cycle late rejected"
echo "PASS transform unit"
