#!/usr/bin/env bash
# Stage stamps by content for the flow's results
#
#   flow_stamps.sh check RESULTS   before the flow: keep each stage whose inputs
#                                  are unchanged, drop it and every later stage
#                                  otherwise
#   flow_stamps.sh record RESULTS STAGE   after a stage has been built
#
# The flow's own rules go by file dates, which a fresh checkout resets, and
# they miss edits to our hook scripts. Each stage's stamp is the hash of its
# own inputs and of the stage before it.
set -euo pipefail
cd "$(dirname "$0")/.."

stages=(synth floorplan place resize cts route final)

inputs() {
    case $1 in
        synth) echo rtl/*.sv flow/config.mk constraints/greenstone_pf_func.sdc ;;
        floorplan) echo flow/scripts/{floorplan_outline,cell_area,spare_cells,scan_common,scan_swap,macro_placement,power_grid}.tcl ;;
        place) echo flow/scripts/{pin_placement,post_global_place,scan_stitch,spare_insert,place_checks,place_report,place_image}.tcl ;;
        resize) echo flow/scripts/{resized_report,pre_detail_place}.tcl ;;
        cts) echo flow/scripts/{pre_cts,spare_clock,clock_trunk,post_cts,leaf_pull,skew_trim,shift_hold}.tcl constraints/greenstone_pf_shift.sdc ;;
        route) echo flow/scripts/{pre_global_route,post_global_route}.tcl ;;
        final) echo flow/scripts/{pre_final_report,place_image}.tcl ;;
    esac
}

# Result files of each stage, by the flow's numbering
outputs() {
    case $1 in
        synth) echo "clock_period.txt 1_* mem.json" ;;
        floorplan) echo "2_*" ;;
        place) echo "3_1_* 3_2_* 3_3_*" ;;
        resize) echo "3_4_* 3_5_* 3_6_* 3_place*" ;;
        cts) echo "4_*" ;;
        route) echo "5_*" ;;
        final) echo "6_*" ;;
    esac
}

stamp() {
    local previous=$1 stage=$2 file
    {
        echo "$previous"
        for file in $(inputs "$stage"); do
            echo "$file"
            if [ -e "$file" ]; then sha256sum <"$file"; else echo missing; fi
        done
    } | sha256sum | cut -d' ' -f1
}

results=$2
mkdir -p "$results"

case $1 in
check)
    previous=none
    stale=0
    now=$(date +%s)
    tick=$((now - 100))
    for stage in "${stages[@]}"; do
        current=$(stamp "$previous" "$stage")
        file=$results/.stamp_$stage
        if [ "$stale" = 0 ] && [ -e "$file" ] && [ "$(cat "$file")" = "$current" ]; then
            # Unchanged: make the results newer than a fresh checkout, in order.
            for pattern in $(outputs "$stage"); do
                for result in "$results"/$pattern; do
                    [ -e "$result" ] || continue
                    tick=$((tick + 1))
                    touch -d "@$tick" "$result"
                done
            done
            echo "flow stage $stage: unchanged"
        else
            stale=1
            rm -f "$file"
            for pattern in $(outputs "$stage"); do
                rm -f "$results"/$pattern
            done
            echo "flow stage $stage: to build"
        fi
        previous=$current
    done
    ;;
record)
    previous=none
    for stage in "${stages[@]}"; do
        current=$(stamp "$previous" "$stage")
        if [ "$stage" = "$3" ]; then
            echo "$current" >"$results/.stamp_$stage"
            exit 0
        fi
        previous=$current
    done
    echo "flow_stamps.sh: no stage $3" >&2
    exit 1
    ;;
*)
    echo "usage: flow_stamps.sh check|record RESULTS [STAGE]" >&2
    exit 1
    ;;
esac
