#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
# usage: four_state_sim.sh [WORK_DIR] [CASE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/simcheck/four_state}
case_file=${2:-}

finish() {
    echo "FOUR STATE $1"
    [ "$1" = PASS ]
    exit
}

step() {
    local name=$1 limit=$2
    shift 2
    if ! timeout "$limit" "$@" > "$work/$name.log" 2>&1; then
        echo "four_state_sim: $name failed or timed out, last lines of $work/$name.log:"
        tail -n 20 "$work/$name.log"
        finish FAIL
    fi
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "four_state_sim: $tool not found"; finish FAIL; }
done
shopt -s nullglob
sources=("$root"/rtl/*.sv)
models=("$root"/tb/models/*.v)
[ ${#sources[@]} -gt 0 ] || { echo "four_state_sim: no RTL in $root/rtl"; finish FAIL; }
for file in "$root/tb/four_state_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.v" ${case_file:+"$case_file"}; do
    [ -s "$file" ] || { echo "four_state_sim: missing $file"; finish FAIL; }
done

# RTL copy, with the deliberate fault of a bad case
mkdir -p "$work"
rm -rf "$work/rtl"
rm -f "$work"/*.log "$work"/four_state.vvp
mkdir "$work/rtl"
cp "${sources[@]}" "$work/rtl/"
if [ -n "$case_file" ]; then
    step edit 60 python3 "$root/scripts/sim/rtl_edit.py" "$case_file" "$work/rtl"
    cat "$work/edit.log"
fi

step compile 600 iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    "$root/tb/four_state_tb.sv" "$work"/rtl/*.sv "${models[@]}"
step simulate 1200 vvp -n "$work/four_state.vvp"
grep "^four_state_tb:" "$work/simulate.log"

# The summary must be there and show a real run: edges checked, events and register reads.
summary='^four_state_tb: summary clk_l2_edges=([0-9]+) hclk_edges=([0-9]+) violations=([0-9]+) events=([0-9]+) prefetches=([0-9]+) ahb_okay=([0-9]+) ahb_error=([0-9]+)$'
line=$(grep -E "$summary" "$work/simulate.log")
[[ $line =~ $summary ]] || { echo "four_state_sim: no summary line in $work/simulate.log"; finish FAIL; }
l2_edges=${BASH_REMATCH[1]}
hclk_edges=${BASH_REMATCH[2]}
violations=${BASH_REMATCH[3]}
events=${BASH_REMATCH[4]}
ahb_okay=${BASH_REMATCH[6]}
if [ "$l2_edges" -eq 0 ] || [ "$hclk_edges" -eq 0 ] || [ "$events" -eq 0 ] || [ "$ahb_okay" -eq 0 ]; then
    echo "four_state_sim: the run checked no edges or moved no traffic"
    finish FAIL
fi
[ "$violations" -eq 0 ] && finish PASS
finish FAIL
