#!/usr/bin/env bash
# Early and late timing models of greenstone_pf against its flat layout, at SS and FF
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
: "${VIEWS_DIR:?}" "${VIEWS_COMPARE_OUT:?}" "${VIEWS_COMPARE_TOLERANCE_PS:?}" "${VIEWS_LEFS:?}"
modes=${VIEWS_MODES:-func shift}
corners=${VIEWS_COMPARE_CORNERS:-ss ff}
threads=${VIEWS_THREADS:-4}
models=${VIEWS_COMPARE_MODELS:-$VIEWS_DIR}
out=$VIEWS_COMPARE_OUT

fail() {
    echo "ERROR: $*" | tee -a "$out/comparison.txt"
    echo "VIEWS_COMPARE FAIL" | tee -a "$out/comparison.txt"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
for view in greenstone_pf.v greenstone_pf_nominal.spef; do
    [ -s "$VIEWS_DIR/$view" ] || fail "no $VIEWS_DIR/$view: run make views first"
done

# Release 1.1's models, for the comparison's own test
# With VIEWS_EARLY_ARCS=0 the generator leaves the early tables out and the
# early library carries the late ones. They are built here from the same
# database, SPEF and SDC as the views.
if [ "${VIEWS_EARLY_ARCS:-1}" = 0 ]; then
    : "${VIEWS_ODB:?}"
    models=$out/models
    mkdir -p "$models"
    for corner in $corners; do
        upper=$(echo "$corner" | tr a-z A-Z)
        libs_name=VIEWS_${upper}_LIBS
        for mode in $modes; do
            echo "== $mode at $corner: model with the early tables left out"
            log=$models/model_${mode}_$corner.log
            env VIEWS_MODE="$mode" VIEWS_CORNER="$upper" VIEWS_LIBS="${!libs_name:?}" VIEWS_ODB="$VIEWS_ODB" \
                VIEWS_SPEF="$VIEWS_DIR/greenstone_pf_nominal.spef" VIEWS_SDC="$VIEWS_DIR/work/greenstone_pf_${mode}_model.sdc" \
                VIEWS_WORK="$models" VIEWS_THREADS="$threads" VIEWS_EARLY_ARCS=0 \
                VIEWS_EARLY_LIB="$models/greenstone_pf_${mode}_${corner}_early.lib" \
                VIEWS_LATE_LIB="$models/greenstone_pf_${mode}_${corner}_late.lib" \
                openroad -exit -no_init -threads "$threads" "$scripts/views_timing_model.tcl" > "$log" 2>&1 \
                || fail "the model of $mode at $corner failed, see $log"
            [ "$(tail -n 1 "$log")" = "VIEWS_MODEL PASS" ] || fail "the model of $mode at $corner ended without a verdict, see $log"
            grep '^arcs: early tables left out' "$log"
        done
    done
fi

# One figures session: its log ends in the verdict
figures() {
    local log=$1
    shift
    if ! env "$@" > "$log" 2>&1; then
        grep '^ERROR' "$log" || tail -n 5 "$log"
        return 1
    fi
    [ "$(tail -n 1 "$log")" = "VIEWS_COMPARE PASS" ] || { echo "$log ends without a verdict"; return 1; }
}

# Figures of each mode and corner, flat in openroad, the two corners of a
# mode side by side, and from the models in OpenSTA
flat=() model=()
for mode in $modes; do
    sdc=$VIEWS_DIR/work/greenstone_pf_${mode}_no_driver.sdc
    [ -s "$sdc" ] || fail "no $sdc: run make views first"
    jobs=()
    for corner in $corners; do
        libs_name=VIEWS_$(echo "$corner" | tr a-z A-Z)_LIBS
        echo "== $mode at $corner: flat"
        figures "$out/flat_${mode}_$corner.log" VIEWS_SIDE=flat VIEWS_MODE="$mode" VIEWS_CORNER="$corner" \
            VIEWS_NETLIST="$VIEWS_DIR/greenstone_pf.v" VIEWS_SDC="$sdc" VIEWS_FIGURES="$out/flat_${mode}_$corner.tsv" \
            VIEWS_LEFS="$VIEWS_LEFS" VIEWS_LIBS="${!libs_name:?}" VIEWS_SPEF="$VIEWS_DIR/greenstone_pf_nominal.spef" \
            openroad -exit -no_init -threads "$threads" "$scripts/views_compare.tcl" &
        jobs+=("$!:$corner")
    done
    for job in "${jobs[@]}"; do
        wait "${job%%:*}" || fail "flat figures of $mode at ${job#*:} failed, see $out/flat_${mode}_${job#*:}.log"
    done
    for corner in $corners; do
        model_corner=${VIEWS_COMPARE_MODEL_CORNER:-$corner}
        early=$models/greenstone_pf_${mode}_${model_corner}_early.lib
        late=$models/greenstone_pf_${mode}_${model_corner}_late.lib
        for file in "$early" "$late"; do
            [ -s "$file" ] || fail "no $file: run make views first"
        done
        echo "== $mode at $corner: $(basename "$early") with $(basename "$late")"
        figures "$out/model_${mode}_$corner.log" VIEWS_SIDE=model VIEWS_MODE="$mode" VIEWS_CORNER="$corner" \
            VIEWS_NETLIST="$VIEWS_DIR/greenstone_pf.v" VIEWS_SDC="$sdc" VIEWS_FIGURES="$out/model_${mode}_$corner.tsv" \
            VIEWS_EARLY_MODEL="$early" VIEWS_LATE_MODEL="$late" \
            sta -no_splash -exit -no_init -threads "$threads" "$scripts/views_compare.tcl" \
            || fail "model figures of $mode at $corner failed, see $out/model_${mode}_$corner.log"
        grep '^left out' "$out/model_${mode}_$corner.log" | sed 's/ _[0-9a-f]*_p_\([A-Za-z]*\)/ (\1)/g' | sort -u || true
        flat+=("$out/flat_${mode}_$corner.tsv")
        model+=("$out/model_${mode}_$corner.tsv")
    done
done

# Table
label="greenstone_pf early and late models against the flat layout, $(basename "$VIEWS_DIR")"
if [ "${VIEWS_EARLY_ARCS:-1}" = 0 ]; then
    label="$label, with release 1.1's models (early tables left out)"
elif [ -n "${VIEWS_COMPARE_MODEL_CORNER:-}" ]; then
    label="$label, with the $VIEWS_COMPARE_MODEL_CORNER models at every corner"
fi
python3 "$scripts/views_table.py" --flat "${flat[@]}" --model "${model[@]}" --label "$label" \
    --tolerance "$VIEWS_COMPARE_TOLERANCE_PS" --csv "$out/comparison.csv" --text "$out/comparison.txt"
