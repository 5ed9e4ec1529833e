#!/usr/bin/env bash
# Runs make targets as steps, keeps going after a failure, and ends on a count
#
# Without '--', the steps run one after another. With it, each argument
# between two '--' is a lane: one step, or several joined by commas, which
# run one after another. The lanes of a group run side by side, each step
# with its log in $STEPS_LOG_DIR (build/steps), and the next group starts
# when all of them have ended. A step after a failed one still runs.
set -u

log_dir=${STEPS_LOG_DIR:-${BUILD:-build}/steps}
mkdir -p "$log_dir"
results=$(mktemp "$log_dir/results.XXXXXX")

run_lane() {
    local lane=$1 quiet=$2 step start status
    IFS=, read -r -a steps <<< "$lane"
    for step in "${steps[@]}"; do
        start=$(date +%s)
        if [ "$quiet" = 1 ]; then
            echo "=== $step started"
            make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
            status=$?
        else
            echo "=== $step"
            make --no-print-directory "$step"
            status=$?
        fi
        if [ $status -eq 0 ]; then
            echo "=== $step passed in $(( $(date +%s) - start )) s"
            echo "pass $step" >> "$results"
        else
            [ "$quiet" = 1 ] && tail -20 "$log_dir/$step.log"
            echo "=== $step FAILED in $(( $(date +%s) - start )) s"
            echo "fail $step" >> "$results"
        fi
    done
}

run_group() {
    if [ $# -eq 1 ]; then
        run_lane "$1" 0
        return
    fi
    for lane in "$@"; do
        run_lane "$lane" 1 &
    done
    wait
}

case " $* " in
    *" -- "*) ;;
    *) for step in "$@"; do run_lane "$step" 0; done
       set -- ;;
esac

group=()
for argument in "$@"; do
    if [ "$argument" = "--" ]; then
        [ ${#group[@]} -gt 0 ] && run_group "${group[@]}"
        group=()
    else
        group+=("$argument")
    fi
done
[ ${#group[@]} -gt 0 ] && run_group "${group[@]}"

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
failures=$(sed -n 's/^fail //p' "$results" | tr '\n' ' ')
rm -f "$results"

[ -n "$failures" ] && echo "failed steps: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
