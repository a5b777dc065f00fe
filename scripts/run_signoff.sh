#!/usr/bin/env bash
# Whole sign-off run on the final database, then our own checks, with a tally
#
#   run_signoff.sh          the sign-off command and our own checks
#   run_signoff.sh --own    our own checks only, on the last sign-off run's power
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
log_dir=build/signoff/own
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL"
    fi
    grep -E "PASS$|FAIL$|^(skew|worst|utilization|SLVT|chain|views|spares)" "$log_dir/$name.log" | tail -n 25 | sed 's/^/   > /'
}

# Hand-off views first, so that the whole run compares the committed ones
# with them
if [ "${1:-}" != "--own" ]; then
    check views make views
    check signoff make signoff-run
    grep -E "^SIGNOFF " "$log_dir/signoff.log"
fi

check scan_shift make scan-shift
check four_state make four-state
check skew make skew
check utilization make utilization
check slvt make slvt
check spares make check-spares
check ir_offsets make ir-offsets

# Hand-off views read back
check views_compare make views-compare
check handoff_sdc make handoff-sdc-check
check abstract make abstract-check

# IR report of the virus run, built from this run's power
check views_ir make views-ir
check views_ir_rebuilt make views-ir-rebuilt

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
