#!/bin/sh
# ==================================================================
# run.sh   SLVT share of the placed lane
# ==================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${SLVT_LIMIT:-25}

command -v tclsh > /dev/null || { echo "FAIL slvt: tclsh not found"; exit 1; }

if [ "${1:-}" = "--self-test" ]; then
    failures=0
    for bad in "$here"/bad/slvt_heavy.v "$here"/bad/truncated.def "$here"/bad/missing.def; do
        if tclsh "$here/slvt_share.tcl" "$bad" "$limit"; then
            echo "self-test: $bad was not rejected"
            failures=$((failures + 1))
        fi
    done
    [ $failures -eq 0 ] || { echo "FAIL slvt self-test"; exit 1; }
    echo "PASS slvt self-test"
    exit 0
fi

input=${1:-$root/build/flow/final/final.def}
tclsh "$here/slvt_share.tcl" "$input" "$limit"
