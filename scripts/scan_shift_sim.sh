#!/usr/bin/env bash
# Scan shift through every chain of a placed or final database, in Icarus
# usage: scan_shift_sim.sh ODB [WORK_DIR] [CASE]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
odb=${1:?usage: scan_shift_sim.sh ODB [WORK_DIR] [CASE]}
work=${2:-build/simcheck/scan}
case_file=${3:-}
list=${SCAN_LIST:-$(dirname "$odb")/scan_chains.txt}
kit=${SCAN_CELL_MODELS:-${FLOW_HOME:-}/platforms/asap7/verilog/stdcell}
macros=("$here/../tb/models/fakeram7_256x32.v" "$here/../tb/models/fakeram_256x64.v")

finish() {
    echo "SCAN SHIFT $1"
    [ "$1" = PASS ]
    exit
}

step() {
    local name=$1 limit=$2
    shift 2
    if ! timeout "$limit" "$@" > "$work/$name.log" 2>&1; then
        echo "scan_shift_sim: $name failed or timed out, last lines of $work/$name.log:"
        tail -n 20 "$work/$name.log"
        finish FAIL
    fi
}

for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "scan_shift_sim: $tool not found"; finish FAIL; }
done
for file in "$odb" "$list" "${macros[@]}" ${case_file:+"$case_file"}; do
    [ -s "$file" ] || { echo "scan_shift_sim: missing $file"; finish FAIL; }
done
[ -d "$kit" ] || { echo "scan_shift_sim: no cell models at '$kit'"; finish FAIL; }
mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/netlist_edited.v "$work"/cells.v "$work"/chains.json "$work"/shift.* "$work"/*.log
echo "scan_shift_sim: $odb, chain list $list"

# netlist, with the deliberate fault of a bad case
SCAN_SIM_ODB=$odb SCAN_SIM_NETLIST=$work/netlist.v \
    step netlist 600 openroad -exit -no_init -threads 3 "$here/sim/write_netlist.tcl"
[ -s "$work/netlist.v" ] || { echo "scan_shift_sim: no netlist written"; finish FAIL; }
netlist=$work/netlist.v
if [ -n "$case_file" ]; then
    step edit 120 python3 "$here/sim/scan_chains.py" edit "$netlist" "$list" "$case_file" "$work/netlist_edited.v"
    cat "$work/edit.log"
    netlist=$work/netlist_edited.v
fi

# chains traced in the netlist
step models 120 python3 "$here/sim/scan_models.py" "$kit" "$work/cells.v"
step trace 600 python3 "$here/sim/scan_chains.py" trace "$netlist" "$list" "$work/chains.json" \
    "$work/cells.v" "${macros[@]}"
cat "$work/trace.log"

# shift long enough to flush the longest chain and check 64 more cycles
longest=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' \
    "$work/chains.json") || finish FAIL
cycles=$((longest + 64))
step compile 900 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -P "scan_shift_tb.CYCLES=$cycles" \
    "$here/sim/scan_shift_tb.sv" "$work/cells.v" "${macros[@]}" "$netlist"
step simulate 1800 vvp -n "$work/shift.vvp" "+trace=$work/shift.txt"
grep -q "^scan_shift_tb: $cycles cycles done" "$work/simulate.log" || { echo "scan_shift_sim: simulation did not finish"; finish FAIL; }

if python3 "$here/sim/scan_chains.py" compare "$work/chains.json" "$work/shift.txt"; then
    finish PASS
fi
finish FAIL
