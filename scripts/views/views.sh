#!/usr/bin/env bash
# Hand-off views of greenstone_pf from the routed database
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
: "${VIEWS_DIR:?}" "${VIEWS_ODB:?}" "${VIEWS_GDS:?}" "${VIEWS_SS_LIBS:?}" "${VIEWS_FF_LIBS:?}" "${VIEWS_RCX_RULES:?}"
modes=${VIEWS_MODES:-func shift}
threads=${VIEWS_THREADS:-4}
work=$VIEWS_DIR/work
spef=$VIEWS_DIR/greenstone_pf_nominal.spef

fail() {
    echo "ERROR: $*"
    echo "VIEWS FAIL"
    exit 1
}

# One openroad session: log name, script, verdict name, then settings
session() {
    local log=$work/$1.log script=$2 verdict=$3
    shift 3
    echo "== $(basename "$log" .log)"
    if ! env "$@" openroad -exit -no_init -threads "$threads" "$scripts/$script" > "$log" 2>&1; then
        grep -E '^ERROR' "$log" || tail -n 5 "$log"
        fail "$script failed, see $log"
    fi
    grep -E '^(abstract|instances|greenstone_pf[.a-z]*|parasitics|model|mode|arcs):' "$log" || true
    [ "$(tail -n 1 "$log")" = "$verdict PASS" ] || fail "$script ended without its verdict, see $log"
}

# Folder
# Old views are removed first, so that nothing stale is handed off.
mkdir -p "$VIEWS_DIR" "$work"
rm -f "$VIEWS_DIR"/greenstone_pf* "$work"/*
echo "database: $VIEWS_ODB"

# GDS
# 6_final.gds is the flow's own merge, with fill and the SRAMs' layout.
[ -s "$VIEWS_GDS" ] || fail "no GDS at $VIEWS_GDS"
[ "$VIEWS_GDS" -nt "$VIEWS_ODB" ] || [ "$(dirname "$VIEWS_GDS")" != "$(dirname "$VIEWS_ODB")" ] \
    || fail "$VIEWS_GDS is older than $VIEWS_ODB"
cp "$VIEWS_GDS" "$VIEWS_DIR/greenstone_pf.gds"
cmp -s "$VIEWS_GDS" "$VIEWS_DIR/greenstone_pf.gds" || fail "the GDS copy differs from $VIEWS_GDS"
echo "gds: $(stat -c %s "$VIEWS_DIR/greenstone_pf.gds") bytes from $VIEWS_GDS"

# Abstract, netlists and parasitics
session physical views_physical.tcl VIEWS_PHYSICAL VIEWS_DIR="$VIEWS_DIR" VIEWS_ODB="$VIEWS_ODB" \
    VIEWS_RCX_RULES="$VIEWS_RCX_RULES" VIEWS_SPEF="$spef"

# Constraints
# Run-time copies of the mode SDCs
# They drop set_driving_cell and, for the models, set_load: write_timing_model
# counts the driving cell into every arc and the load into every
# clock-to-output table, and the top brings its own of both.
for mode in $modes; do
    source_sdc=$root/constraints/greenstone_pf_$mode.sdc
    [ -s "$source_sdc" ] || fail "no SDC at $source_sdc"
    drivers=$(grep -c '^[[:space:]]*set_driving_cell' "$source_sdc" || true)
    loads=$(grep -c '^[[:space:]]*set_load' "$source_sdc" || true)
    grep -v '^[[:space:]]*set_driving_cell' "$source_sdc" > "$work/greenstone_pf_${mode}_no_driver.sdc"
    grep -v -e '^[[:space:]]*set_driving_cell' -e '^[[:space:]]*set_load' "$source_sdc" \
        > "$work/greenstone_pf_${mode}_model.sdc"
    if grep -q -w -e set_driving_cell -e set_load "$work/greenstone_pf_${mode}_model.sdc"; then
        fail "greenstone_pf_${mode}_model.sdc still names a driving cell or a load"
    fi
    echo "sdc: run-time copies of greenstone_pf_$mode.sdc without $drivers set_driving_cell and $loads set_load lines"
done

# Hand-off SDC of each mode
# Plain SDC with the port budgets on a reference register clock pin, so that
# it reads without the sign-off tool's helper.
echo "== handoff_sdc"
VIEWS_SPEF="$spef" VIEWS_MODES="$modes" VIEWS_THREADS="$threads" \
    tclsh "$scripts/handoff_sdc.tcl" > "$work/handoff_sdc.log" 2>&1 || fail "handoff_sdc.tcl failed, see $work/handoff_sdc.log"
[ "$(tail -n 1 "$work/handoff_sdc.log")" = "HANDOFF_SDC PASS" ] || fail "handoff_sdc.tcl ended without its verdict"
grep -E '^(mode|reference|sdc):' "$work/handoff_sdc.log" || true

# Timing models, one session for each mode and corner, SS and FF side by side
# Each gives an early and a late library: the top reads the early one for its
# min analysis and the late one for its max analysis.
for mode in $modes; do
    jobs=()
    for corner in SS FF; do
        lower=$(echo $corner | tr A-Z a-z)
        libs=VIEWS_${corner}_LIBS
        session "model_${mode}_$lower" views_timing_model.tcl VIEWS_MODEL VIEWS_MODE="$mode" VIEWS_CORNER="$corner" \
            VIEWS_LIBS="${!libs}" VIEWS_ODB="$VIEWS_ODB" VIEWS_SPEF="$spef" VIEWS_WORK="$work" VIEWS_THREADS="$threads" \
            VIEWS_SDC="$work/greenstone_pf_${mode}_model.sdc" \
            VIEWS_EARLY_LIB="$VIEWS_DIR/greenstone_pf_${mode}_${lower}_early.lib" \
            VIEWS_LATE_LIB="$VIEWS_DIR/greenstone_pf_${mode}_${lower}_late.lib" \
            > "$work/model_${mode}_$lower.out" 2>&1 &
        jobs+=("$!")
    done
    failed=0
    for job in "${jobs[@]}"; do
        wait "$job" || failed=1
    done
    cat "$work/model_${mode}_ss.out" "$work/model_${mode}_ff.out"
    [ "$failed" = 0 ] || fail "a timing model of $mode failed"
done

echo
ls -l "$VIEWS_DIR" | grep greenstone_pf
echo "VIEWS PASS"
