#!/usr/bin/env bash
# ==================================================================
# ci_steps.sh   Runs the CI steps in order and counts them
# ==================================================================
# Arguments: log folder, then make targets as STEP or STEP:NEEDED. A step
# whose needed step did not pass is not run and counts as failed, since it
# would judge the outputs of an older run. Steps joined by '+' run side by
# side and are counted one by one.
set -u

log_dir=$1
shift
make_command=${MAKE:-make}
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
declare -A result

# Group
for group in "$@"; do
    IFS='+' read -r -a entries <<< "$group"
    declare -A started=()
    for entry in "${entries[@]}"; do
        step=${entry%%:*}
        needed=""
        [ "$step" != "$entry" ] && needed=${entry#*:}

        if [ -n "$needed" ] && [ "${result[$needed]:-failed}" != passed ]; then
            echo "$step: not run, because $needed did not pass"
            result[$step]=failed
            failed=$((failed + 1))
            continue
        fi

        echo "$step: running, log in $log_dir/$step.log"
        ( start=$(date +%s)
          $make_command --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
          status=$?
          echo "$status $(( $(date +%s) - start ))" > "$log_dir/$step.status" ) &
        started[$step]=$!
    done

    # Results
    for step in "${!started[@]}"; do
        wait "${started[$step]}"
    done
    for entry in "${entries[@]}"; do
        step=${entry%%:*}
        [ -n "${started[$step]:-}" ] || continue
        read -r status seconds < "$log_dir/$step.status" || { status=1; seconds=0; }
        if [ "$status" = 0 ]; then
            result[$step]=passed
            passed=$((passed + 1))
            echo "$step: passed in $seconds s"
        else
            result[$step]=failed
            failed=$((failed + 1))
            tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
            echo "$step: FAILED in $seconds s"
        fi
    done
    unset started
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
