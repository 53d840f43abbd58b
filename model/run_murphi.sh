#!/bin/sh
# ==================================================================
# run_murphi.sh   Build and run the lane protocol model check
# ==================================================================
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
model=${MODEL:-$model_dir/lane_protocol.m}
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run_murphi.sh: $tool not found (rumur is the Debian package rumur)" >&2
        exit 1
    fi
done

mkdir -p "$build_dir"
log=$build_dir/lane_protocol.log

rumur --threads "$threads" --deadlock-detection stuck \
      --output "$build_dir/lane_protocol.c" "$model"
cc -O2 -mcx16 -o "$build_dir/lane_protocol" "$build_dir/lane_protocol.c" -lpthread

# The model is sized to finish in five minutes; a longer run is a failure.
status=0
timeout 300 "$build_dir/lane_protocol" > "$log" 2>&1 || status=$?

sed -n '/^Status:/,$p' "$log"
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -m 1 -A 2 "error trace for the error" "$log" >&2 || true
    echo "run_murphi.sh: model check failed (exit $status), log in $log" >&2
    exit 1
fi
