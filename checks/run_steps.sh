#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and tallies the results
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/steps

for target in "$@"; do
    start=$(date +%s)
    echo "=== $target"
    if make --no-print-directory "$target" > "build/steps/$target.log" 2>&1; then
        passed=$((passed + 1))
        result=PASS
    else
        failed=$((failed + 1))
        failures+=("$target")
        result=FAIL
        tail -40 "build/steps/$target.log"
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
