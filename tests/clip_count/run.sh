#!/bin/sh
# ==================================================================
# run.sh   Clip counter proof and its mutant self-test
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-build/tests/clip_count}
limit=${PROOF_TIMEOUT:-600}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
fi

# ------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------

for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL clip_count: $tool not found"
        exit 1
    fi
done

sources="rtl/cyclic_prefix.sv rtl/prefix_buffer.sv rtl/lib/clock_gate.sv rtl/macros/fakeregfile_64x64.sv"
for file in $sources tests/clip_count/clip_count_props.sv tests/clip_count/clip_count.sby; do
    if [ ! -f "$root/$file" ]; then
        echo "FAIL clip_count: $file is missing"
        exit 1
    fi
done

cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

properties="reset_count reset_flags clear_load step no_wrap hold_full four_at_fffffffd low_limit flags flagged_level"
covers="cover_four_at_fffffffd cover_clear_with_four"

# Runs one task of the proof from the tree given and prints the status
# of every property; the status stays UNKNOWN when sby gives none.
run_task() {
    tree=$1
    task=$2
    workdir=$3
    status=0
    (cd "$tree" && timeout "$limit" sby -f -d "$workdir" "$here/clip_count.sby" "$task") \
        > "$workdir.log" 2>&1 || status=$?
    if [ -d "$workdir" ]; then
        sby --status "$workdir" > "$workdir.status" 2>&1 || true
    else
        : > "$workdir.status"
    fi
    return $status
}

# Prints the status of one property from a status listing, a property
# of several lanes taking the first status that is not PASS
property_status() {
    awk -v name="$2" '
        $1 ~ ("[.]" name "$") { if (state == "" || state == "PASS") state = $2 }
        END { print state }' "$1"
}

# ------------------------------------------------------------------
# Proof on the design
# ------------------------------------------------------------------

failures=0

if [ $self_test -eq 0 ]; then
    if run_task "$root" prove "$build/prove"; then
        result=pass
    else
        result=fail
    fi
    for name in $properties; do
        state=$(property_status "$build/prove.status" "$name")
        if [ "$result" = pass ] && [ "$state" = PASS ]; then
            echo "PASS clip_count $name: proved by k-induction"
        else
            echo "FAIL clip_count $name: ${state:-no status}, see $build/prove.log"
            failures=$((failures + 1))
        fi
    done
    grep -h "Assert failed\|Temporal induction failed\|ERROR" "$build/prove.log" | head -n 5 || true

    if run_task "$root" cover "$build/cover"; then
        result=pass
    else
        result=fail
    fi
    for name in $covers; do
        state=$(property_status "$build/cover.status" "$name")
        step=$(sed -n "s/.*reached cover statement .*$name .* step \([0-9]*\)$/\1/p" "$build/cover.log" | tail -n 1)
        if [ "$result" = pass ] && [ "$state" = PASS ] && [ -n "$step" ]; then
            echo "PASS clip_count $name: reached in step $step"
        else
            echo "FAIL clip_count $name: ${state:-no status}, see $build/cover.log"
            failures=$((failures + 1))
        fi
    done
fi

# ------------------------------------------------------------------
# Mutants of the counter, each must break its property
# ------------------------------------------------------------------

# Applies one literal edit to a copy of the sources and proves it;
# the proof must fail on the property named.
mutant() {
    name=$1
    expected=$2
    original=$3
    replacement=$4
    tree="$build/mutants/$name"
    rm -rf "$tree"
    for file in $sources tests/clip_count/clip_count_props.sv; do
        mkdir -p "$tree/$(dirname "$file")"
        cp "$root/$file" "$tree/$file"
    done
    if ! python3 - "$tree/rtl/cyclic_prefix.sv" "$original" "$replacement" <<'PY'
import sys
path, original, replacement = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PY
    then
        echo "FAIL clip_count self-test $name: the RTL line to change was not found"
        failures=$((failures + 1))
        return
    fi
    if run_task "$tree" prove "$build/mutants/$name.prove"; then
        echo "FAIL clip_count self-test $name: the mutant was proved"
        failures=$((failures + 1))
        return
    fi
    state=$(property_status "$build/mutants/$name.prove.status" "$expected")
    if [ "$state" = FAIL ]; then
        echo "PASS clip_count self-test $name: $expected fails"
        grep -h "Assert failed" "$build/mutants/$name.prove.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /' | head -n 3
    else
        echo "FAIL clip_count self-test $name: $expected is ${state:-without status}, see $build/mutants/$name.prove.log"
        failures=$((failures + 1))
    fi
}

if [ $self_test -eq 1 ]; then
    mutant no_saturation step \
        "end else if (clip_sum[32]) begin" \
        "end else if (1'b0) begin"
    mutant late_bound step \
        "end else if (clip_sum[32]) begin" \
        "end else if (clip_sum > 33'h1_0000_0000) begin"
    mutant clear_to_zero clear_load \
        "clip_count <= {29'd0, clip_new};" \
        "clip_count <= 32'd0;"
    mutant flags_ungated flags \
        "clip_flags_q <= clip_valid_q && clip_active_q ? limited : 4'd0;" \
        "clip_flags_q <= limited;"
    mutant level_counted flags \
        "assign limited[l] = sample > clip_high || sample < clip_low_q;" \
        "assign limited[l] = sample >= clip_high || sample < clip_low_q;"
    mutant high_unclipped flagged_level \
        "assign clipped = sample > clip_high ? clip_high : sample < clip_low_q ? clip_low_q : sample;" \
        "assign clipped = sample < clip_low_q ? clip_low_q : sample;"
fi

if [ $failures -ne 0 ]; then
    echo "FAIL clip_count: $failures check(s) failed"
    exit 1
fi
echo "PASS clip_count"
