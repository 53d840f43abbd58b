#!/bin/bash
# ==================================================================
# run.sh   Mask layers changed between two layouts
# ==================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}
tech=${LAYOUT_TECH:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt}
limit=${MASK_LIST_TIMEOUT:-600}
build=${BUILD_DIR:-$root/build/tests/mask_list}

usage="usage: run.sh GDS_A GDS_B [REPORT] | run.sh --self-test GDS"

command -v timeout > /dev/null || { echo "FAIL mask_list: timeout not found"; exit 1; }
"$python" -c "import klayout.db" 2> /dev/null || { echo "FAIL mask_list: $python has no klayout module"; exit 1; }
[ -f "$tech" ] || { echo "FAIL mask_list: no technology file $tech"; exit 1; }
mkdir -p "$build" || { echo "FAIL mask_list: cannot make $build"; exit 1; }

# ------------------------------------------------------------------
# One comparison
# ------------------------------------------------------------------
# Prints the comparison and its verdict into LOG and returns 0 on a pass.
# A time-out, a crash or output without a verdict fails.
compare() {
    local log=$3 start=$SECONDS status
    timeout --kill-after=10 "$limit" "$python" "$here/mask_list.py" --tech "$tech" "$1" "$2" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        echo "FAIL mask_list: the comparison did not finish in $limit s" >> "$log"
    elif [ $status -eq 0 ] && [ "$(grep -c '^PASS mask_list:' "$log")" = 1 ] && ! grep -q '^FAIL' "$log"; then
        echo "mask_list: $(( SECONDS - start )) s in all" >> "$log"
        cat "$log"
        return 0
    elif ! grep -q '^FAIL mask_list:' "$log"; then
        echo "FAIL mask_list: the comparison ended with status $status and no verdict" >> "$log"
    fi
    echo "mask_list: $(( SECONDS - start )) s in all" >> "$log"
    cat "$log"
    return 1
}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
# Copies of the layout with one change each: a moved standard cell must
# fail on its base layers, an added metal shape must pass with its mask
# alone, and a missing, truncated or renamed file, an extra layer and a
# time-out must fail.
if [ "${1:-}" = "--self-test" ]; then
    [ $# -eq 2 ] || { echo "$usage"; exit 1; }
    gds=$2
    copies=$build/copies
    rm -rf "$copies"
    "$python" "$here/plant.py" --gds "$gds" --tech "$tech" --out "$copies" \
        || { echo "FAIL mask_list self-test: the copies were not written"; exit 1; }

    failures=0
    expect() {
        local name=$1 verdict=$2 pattern=$3 status=0
        echo "--- $name"
        compare "$gds" "$4" "$build/self_test_$name.log" || status=1
        if [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
            echo "self-test: $name failed"; failures=$((failures + 1))
        elif [ "$verdict" = FAIL ] && [ $status -eq 0 ]; then
            echo "self-test: $name passed"; failures=$((failures + 1))
        elif ! grep -Eq "^$verdict mask_list: $pattern" "$build/self_test_$name.log"; then
            echo "self-test: $name gave no line '$verdict mask_list: $pattern'"; failures=$((failures + 1))
        fi
    }
    expect moved_cell FAIL "[0-9]+ layers? below M1 differs?: " "$copies/moved_cell.gds"
    expect added_metal PASS "1 layer differs, all in the metal stack from M1 up, masks with new geometry: M3 \([0-9]+/0\)$" "$copies/added_metal.gds"
    expect extra_layer FAIL "layer [0-9]+/[0-9]+ .* is in B only" "$copies/extra_layer.gds"
    expect renamed_top FAIL "the top cells differ" "$copies/renamed_top.gds"
    expect truncated FAIL "cannot read" "$copies/truncated.gds"
    expect missing FAIL ".* does not exist" "$copies/missing.gds"
    limit=2 expect time_out FAIL "the comparison did not finish" "$gds"

    [ $failures -eq 0 ] || { echo "FAIL mask_list self-test: $failures cases, copies in $copies"; exit 1; }
    rm -rf "$copies"
    echo "PASS mask_list self-test"
    exit 0
fi

# ------------------------------------------------------------------
# Two layouts
# ------------------------------------------------------------------
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "$usage"; exit 1; }
report=${3:-$build/mask_list.rpt}
mkdir -p "$(dirname "$report")" || { echo "FAIL mask_list: cannot make the folder of $report"; exit 1; }
compare "$1" "$2" "$build/mask_list.log"
status=$?
cp "$build/mask_list.log" "$report" || { echo "FAIL mask_list: cannot write $report"; exit 1; }
echo "mask_list: report in $report"
exit $status
