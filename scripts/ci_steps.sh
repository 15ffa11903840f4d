#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and closes with the count

# Leading NAME=VALUE arguments go to every target's make, such as a group's thread counts
variables=()
while [[ $# -gt 0 && $1 =~ ^[A-Za-z_][A-Za-z0-9_]*=[^[:space:]]*$ ]]; do
    variables+=("$1")
    shift
done

passed=0
failed=0
failures=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory $target "${variables[@]}"; then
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
