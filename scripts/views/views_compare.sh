#!/usr/bin/env bash
# Timing models of greenstone_pf against its flat layout at one corner
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
: "${VIEWS_DIR:?}" "${VIEWS_COMPARE_OUT:?}" "${VIEWS_COMPARE_CORNER:?}" "${VIEWS_COMPARE_TOLERANCE_PS:?}" "${VIEWS_LEFS:?}"
modes=${VIEWS_MODES:-func shift}
threads=${VIEWS_THREADS:-4}
corner=$VIEWS_COMPARE_CORNER
model_corner=${VIEWS_COMPARE_MODEL_CORNER:-$corner}
out=$VIEWS_COMPARE_OUT
libs_name=VIEWS_$(echo "$corner" | tr a-z A-Z)_LIBS
libs=${!libs_name:?}

fail() {
    echo "ERROR: $*" | tee -a "$out/comparison.txt"
    echo "VIEWS_COMPARE FAIL" | tee -a "$out/comparison.txt"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/*
for view in greenstone_pf.v greenstone_pf_nominal.spef; do
    [ -s "$VIEWS_DIR/$view" ] || fail "no $VIEWS_DIR/$view: run make views first"
done

# Figures of each mode, flat in openroad and from the model in OpenSTA
flat=() model=()
for mode in $modes; do
    ports_name=VIEWS_COMPARE_${mode}_PORTS
    ports=${!ports_name:?}
    sdc=$VIEWS_DIR/work/greenstone_pf_${mode}_no_driver.sdc
    lib=$VIEWS_DIR/greenstone_pf_${mode}_${model_corner}.lib
    for file in "$sdc" "$lib"; do
        [ -s "$file" ] || fail "no $file: run make views first"
    done
    echo "== $mode, flat at $corner"
    env VIEWS_SIDE=flat VIEWS_MODE="$mode" VIEWS_NETLIST="$VIEWS_DIR/greenstone_pf.v" VIEWS_SDC="$sdc" \
        VIEWS_PORTS="$ports" VIEWS_FIGURES="$out/flat_$mode.tsv" VIEWS_LEFS="$VIEWS_LEFS" VIEWS_LIBS="$libs" \
        VIEWS_SPEF="$VIEWS_DIR/greenstone_pf_nominal.spef" \
        openroad -exit -no_init -threads "$threads" "$scripts/views_compare.tcl" > "$out/flat_$mode.log" 2>&1 \
        || { grep '^ERROR' "$out/flat_$mode.log" || tail -n 5 "$out/flat_$mode.log"; fail "flat figures of $mode failed"; }
    [ "$(tail -n 1 "$out/flat_$mode.log")" = "VIEWS_COMPARE PASS" ] || fail "flat figures of $mode ended without a verdict"
    echo "== $mode, $(basename "$lib")"
    env VIEWS_SIDE=model VIEWS_MODE="$mode" VIEWS_NETLIST="$VIEWS_DIR/greenstone_pf.v" VIEWS_SDC="$sdc" \
        VIEWS_PORTS="$ports" VIEWS_FIGURES="$out/model_$mode.tsv" VIEWS_MODEL="$lib" \
        sta -no_splash -exit -no_init -threads "$threads" "$scripts/views_compare.tcl" > "$out/model_$mode.log" 2>&1 \
        || { grep '^ERROR' "$out/model_$mode.log" || tail -n 5 "$out/model_$mode.log"; fail "model figures of $mode failed"; }
    [ "$(tail -n 1 "$out/model_$mode.log")" = "VIEWS_COMPARE PASS" ] || fail "model figures of $mode ended without a verdict"
    grep '^left out' "$out/model_$mode.log" | sed 's/ _[0-9a-f]*_p_\([A-Za-z]*\)/ (\1)/g' || true
    flat+=("$out/flat_$mode.tsv")
    model+=("$out/model_$mode.tsv")
done

# Table
python3 "$scripts/views_table.py" --flat "${flat[@]}" --model "${model[@]}" \
    --label "greenstone_pf models (${model_corner}) against the flat layout at $corner, $(basename "$VIEWS_DIR")" \
    --tolerance "$VIEWS_COMPARE_TOLERANCE_PS" --csv "$out/comparison.csv" --text "$out/comparison.txt"
