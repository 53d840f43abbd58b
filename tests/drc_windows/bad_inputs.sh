#!/bin/bash
# ==================================================================
# bad_inputs.sh   Planted faults for locate_windows.py and coverage.py
# ==================================================================
# Usage: tests/drc_windows/bad_inputs.sh RUN DEF SCRATCH
#   RUN      a drc run's output folder (holds drc/windowK.gds)
#   DEF      the layout's DEF
#   SCRATCH  an empty folder for the planted copies
# Each planted fault must make its script fail with the expected line.
set -u
run=$1; def=$2; scratch=$3
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
mkdir -p "$scratch"
failed=0

expect() {  # name, expected text, command...
    local name=$1 text=$2; shift 2
    if "$@" > "$scratch/$name.txt" 2>&1; then
        echo "FAIL $name: passed"; failed=1
    elif ! grep -q "$text" "$scratch/$name.txt"; then
        echo "FAIL $name: no line with '$text'"; failed=1
    else
        echo "pass $name: $(grep -m1 "$text" "$scratch/$name.txt")"
    fi
}

count=$(ls "$run"/drc/window*.gds 2>/dev/null | wc -l)
if [ "$count" -lt 6 ]; then echo "FAIL $run holds $count clips"; exit 1; fi

# the run itself must pass
if ! "$python" "$here/locate_windows.py" "$run" --def "$def" > "$scratch/good.txt"; then
    echo "FAIL good: the unchanged run failed"; exit 1
fi

rm -rf "$scratch/gap" "$scratch/twice" "$scratch/empty"
mkdir -p "$scratch/gap/drc" "$scratch/twice/drc" "$scratch/empty/drc"
cp "$run"/drc/window*.gds "$scratch/gap/drc/"
rm "$scratch/gap/drc/window5.gds"
cp "$run"/drc/window*.gds "$scratch/twice/drc/"
cp "$run/drc/window3.gds" "$scratch/twice/drc/window4.gds"
expect gap "FAIL clip numbers are not" "$python" "$here/locate_windows.py" "$scratch/gap" --def "$def"
expect twice "both lie at" "$python" "$here/locate_windows.py" "$scratch/twice" --def "$def"
expect empty "FAIL no clip" "$python" "$here/locate_windows.py" "$scratch/empty" --def "$def"

grep -v '^PASS' "$scratch/good.txt" > "$scratch/nopass.windows"
expect nopass "no PASS line" python3 "$here/coverage.py" "$scratch/good.txt" "$scratch/nopass.windows"
expect unread "unread line" python3 "$here/coverage.py" "$scratch/good.txt" "$scratch/twice.txt"
sed 's/^# grid 19 x 12/# grid 19 x 13/' "$scratch/good.txt" > "$scratch/grid.windows"
expect grid "differs from" python3 "$here/coverage.py" "$scratch/good.txt" "$scratch/grid.windows"

[ $failed = 0 ] && echo "PASS every planted fault failed its script"
exit $failed
