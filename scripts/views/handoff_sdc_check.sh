#!/usr/bin/env bash
# Port slacks of the hand-off SDCs against the mode SDCs as sign-off reads them
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
: "${HANDOFF_SDC_DIR:?}" "${HANDOFF_SDC_NETLIST:?}" "${HANDOFF_SDC_SPEF:?}" "${HANDOFF_SDC_ODB:?}" \
  "${HANDOFF_SDC_CHECK_OUT:?}" "${VIEWS_SS_LIBS:?}" "${VIEWS_FF_LIBS:?}"
modes=${HANDOFF_SDC_MODES:-func shift}
threads=${HANDOFF_SDC_THREADS:-4}
tolerance=${HANDOFF_SDC_TOLERANCE_PS:-1}
out=$HANDOFF_SDC_CHECK_OUT

fail() {
    echo "ERROR: $*" | tee -a "$out/comparison.txt"
    echo "HANDOFF_SDC_CHECK FAIL" | tee -a "$out/comparison.txt"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/*
for file in "$HANDOFF_SDC_NETLIST" "$HANDOFF_SDC_SPEF" "$HANDOFF_SDC_ODB"; do
    [ -s "$file" ] || fail "cannot read $file"
done
command -v sta > /dev/null || fail "no sta on PATH"
command -v openroad > /dev/null || fail "no openroad on PATH"

# One session: tool, log name, side, then settings
# The sign-off side has the time-out too, so that a hang fails the check.
session() {
    local tool=$1 name=$2 side=$3
    shift 3
    local log=$out/$name.log
    local command=(openroad -exit -no_init -threads "$threads")
    [ "$tool" = sta ] && command=(sta -no_splash -exit -no_init -threads "$threads")
    if ! env HANDOFF_SIDE="$side" HANDOFF_FIGURES="$out/$name.tsv" "$@" \
        timeout 3600 "${command[@]}" "$scripts/handoff_sdc_slacks.tcl" > "$log" 2>&1; then
        grep -E '^ERROR' "$log" || tail -n 5 "$log"
        fail "$name failed, see $log"
    fi
    [ "$(tail -n 1 "$log")" = "HANDOFF_SDC_SLACKS PASS" ] || fail "$name ended without its verdict, see $log"

    # Nothing may be warned of while the SDC is read.
    if sed -n '/^== sdc$/,/^== end of sdc$/p' "$log" | grep -i -E 'warning|error'; then
        fail "$name: the SDC was read with warnings, see $log"
    fi
}

# Figures of each mode and corner, both sides at once
figures=()
for mode in $modes; do
    handoff_sdc=$HANDOFF_SDC_DIR/greenstone_pf_$mode.sdc
    mode_sdc=$root/constraints/greenstone_pf_$mode.sdc
    for file in "$handoff_sdc" "$mode_sdc"; do
        [ -s "$file" ] || fail "cannot read $file"
    done
    for corner in SS FF; do
        lower=$(echo $corner | tr A-Z a-z)
        libs_name=VIEWS_${corner}_LIBS
        libs=${!libs_name}
        echo "== $mode at $corner"
        session sta "handoff_${mode}_$lower" handoff HANDOFF_MODE="$mode" HANDOFF_LIBS="$libs" \
            HANDOFF_NETLIST="$HANDOFF_SDC_NETLIST" HANDOFF_SPEF="$HANDOFF_SDC_SPEF" HANDOFF_SDC="$handoff_sdc" &
        handoff=$!
        session openroad "signoff_${mode}_$lower" signoff HANDOFF_MODE="$mode" HANDOFF_LIBS="$libs" \
            HANDOFF_ODB="$HANDOFF_SDC_ODB" HANDOFF_SPEF="$HANDOFF_SDC_SPEF" HANDOFF_SDC="$handoff_sdc" \
            HANDOFF_MODE_SDC="$mode_sdc" &
        signoff=$!
        status=0
        wait $handoff || status=1
        wait $signoff || status=1
        [ $status = 0 ] || fail "the sessions of $mode at $corner failed"
        figures+=("$mode" "$corner" "$out/handoff_${mode}_$lower.tsv" "$out/signoff_${mode}_$lower.tsv")
    done
done

# Table
python3 "$scripts/handoff_sdc_compare.py" --tolerance "$tolerance" --text "$out/comparison.txt" "${figures[@]}"
