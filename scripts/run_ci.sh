#!/usr/bin/env bash
# CI steps with a pass/fail tally
#
# The function checks and the flow run side by side, each with its own
# threads, and every step keeps its own log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >build/ci/$name.status
    else
        echo "FAIL $((SECONDS - start))" >build/ci/$name.status
    fi
}

function_steps() {
    step function make bench JOBS=6
    step mutants make mutants JOBS=6
    step coverage make coverage JOBS=6
    step four_state make four-state
    step four_state_bad make four-state-bad
    step reset_replay make reset-replay
    step reset_replay_bad make reset-replay-bad
}

flow_steps() {
    step place make place FLOW_CORES=8
    step early make early JOBS=4
    step floorplan make check-floorplan
    step floorplan_bad make check-floorplan-bad
    step scan_shift make scan-shift SCAN_ODB=build/flow/results/asap7/greenstone_pf/base/3_3_place_gp.odb
}

function_steps &
function_pid=$!
flow_steps &
flow_pid=$!
wait $function_pid $flow_pid

passed=0
failed=0
failures=()
for name in function mutants coverage four_state four_state_bad reset_replay reset_replay_bad place early floorplan floorplan_bad scan_shift; do
    log=build/ci/$name.log
    read -r verdict seconds <build/ci/$name.status 2>/dev/null || { verdict=FAIL; seconds=0; }
    echo "== $name: $verdict ($seconds s)"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
    grep -E "^SIGNOFF |FIGURE|^(pass|FAIL|fail|open|note)" "$log" | tail -n 60 | sed 's/^/   > /' || true
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
