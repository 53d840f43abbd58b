#!/usr/bin/env bash
# ==================================================================
# ci_steps.sh   Runs the CI steps in order and counts them
# ==================================================================
# Arguments: log folder, then make targets as STEP or STEP:NEEDED. A step
# whose needed step did not pass is not run and counts as failed, since it
# would judge the outputs of an older run.
set -u

log_dir=$1
shift
make_command=${MAKE:-make}
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
declare -A result

for entry in "$@"; do
    step=${entry%%:*}
    needed=""
    [ "$step" != "$entry" ] && needed=${entry#*:}
    log=$log_dir/$step.log

    if [ -n "$needed" ] && [ "${result[$needed]:-failed}" != passed ]; then
        echo "$step: not run, because $needed did not pass"
        result[$step]=failed
        failed=$((failed + 1))
        continue
    fi

    echo "$step: running, log in $log"
    start=$(date +%s)
    if $make_command --no-print-directory "$step" > "$log" 2>&1; then
        result[$step]=passed
        passed=$((passed + 1))
        echo "$step: passed in $(( $(date +%s) - start )) s"
    else
        result[$step]=failed
        failed=$((failed + 1))
        tail -n 25 "$log" | sed 's/^/    /'
        echo "$step: FAILED in $(( $(date +%s) - start )) s"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
