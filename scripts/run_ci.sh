#!/usr/bin/env bash
# CI steps with a pass/fail tally
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
    grep -E "^SIGNOFF |FIGURE|^(pass|FAIL|fail|open|note)" "$log" | tail -n 60 | sed 's/^/   > /' || true
}

step function make bench
step mutants make mutants
step place make place
step early make early
step floorplan make check-floorplan

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
