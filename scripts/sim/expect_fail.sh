#!/usr/bin/env bash
# Run a check on a bad case and pass only if it fails for the reason the case gives
# usage: expect_fail.sh VERDICT CASE LOG COMMAND...
set -uo pipefail
verdict=$1
case_file=$2
log=$3
shift 3

reason=$(sed -n 's/^expect //p' "$case_file" | head -n 1)
if [ -z "$reason" ]; then
    echo "expect_fail: $case_file gives no expected reason"
    exit 1
fi

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
    echo "expect_fail: $case_file passed, but must fail (log $log)"
    exit 1
fi
if ! grep -qx "$verdict" "$log"; then
    echo "expect_fail: $case_file ended without '$verdict' (log $log)"
    tail -n 20 "$log"
    exit 1
fi
if ! grep -qE -- "$reason" "$log"; then
    echo "expect_fail: $case_file failed, but not with '$reason' (log $log)"
    tail -n 20 "$log"
    exit 1
fi
echo "expect_fail: $case_file fails as expected: $(grep -E -m 1 -- "$reason" "$log")"
