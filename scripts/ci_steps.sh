#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : runs each CI step and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "$@"; do
    log="build/ci/${step}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    echo "$result  $step  ($(( $(date +%s) - start )) s, log $log)"
    if [ "$result" = FAIL ]; then
        tail -n 30 "$log" | sed 's/^/    /'
    fi
done

echo
echo "$passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
