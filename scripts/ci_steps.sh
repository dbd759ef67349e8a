#!/bin/bash
# runs each CI step, keeps going after a failure, and closes with the count of passed and failed steps
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED (last lines of build/ci/$name.log)"
        tail -n 25 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# a check that must fail on a deliberately bad input
step_fails() {
    local name=$1
    shift
    echo "=== $name (must fail): $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "=== $name: FAILED, the check passed a bad input"
        failed=$((failed + 1))
        failures+=("$name")
    else
        echo "=== $name: passed (the check rejected the bad input)"
        passed=$((passed + 1))
    fi
}

for target in "$@"; do
    case $target in
        fails:*)
            step_fails "${target#fails:}" make --no-print-directory "${target#fails:}"
            ;;
        *)
            step "$target" make --no-print-directory "$target"
            ;;
    esac
done

if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
