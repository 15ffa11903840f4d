#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and closes with the count
passed=0
failed=0
failures=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory $target; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
