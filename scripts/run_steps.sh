#!/usr/bin/env bash
# Runs each make target in turn, keeps going after a failure, and ends on a count
set -u

passed=0
failed=0
failures=""

for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
