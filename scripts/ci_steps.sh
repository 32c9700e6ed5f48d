#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : runs groups of CI steps side by side and counts the results
# ============================================================================
# Each argument is one group of make targets, separated by spaces. Groups run
# in parallel; the steps of a group run in order.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

run_group() {
    local step log start result
    for step in $1; do
        log="build/ci/${step}.log"
        start=$(date +%s)
        if make --no-print-directory "$step" >"$log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        echo "$result  $step  ($(( $(date +%s) - start )) s, log $log)" > "$results/$step"
        cat "$results/$step"
    done
}

pids=()
for group in "$@"; do
    run_group "$group" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

echo
passed=0
failed=0
failures=()
for group in "$@"; do
    for step in $group; do
        if [ ! -f "$results/$step" ]; then
            echo "FAIL  $step  (no result)"
            failed=$((failed + 1))
            failures+=("$step")
        elif grep -q "^PASS" "$results/$step"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$step")
            echo "--- $step"
            tail -n 30 "build/ci/${step}.log" | sed 's/^/    /'
        fi
    done
done

echo "$passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
