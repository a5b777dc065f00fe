# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Placed layout](runs/place_w6s.png)

The picture is the global placement of run place_w6s (see runs/): the macro
row on the south edge, index ways at the west end, history banks in mirrored
pairs, and the walker region, with replay, shaded over the middle of the
history row.

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
testbench and constraints are in, and the flow runs through global placement.
Placed timing misses by 315 ps at SS after the resizer (run place_w6s), on
walker logic, the event counts and the fanout of the synchronized reset; the record names the next RTL changes. Clock tree,
routing, GDS and the full sign-off run are not done yet. Every known miss
stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_l2 | 1.111 ns at SS, 5% OCV | WNS -314.6 ps after the resizer, -762.1 ps at global placement (missed, see runs/place_w6s.rst) | place_w6s, 4876ca9 |
| hclk | 4.0 ns | no violating path after global placement | place_w6s, 4876ca9 |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload, ba25c9d |
| full-depth walks, chains laid out free of conflicts | one per 8 cycles with four walkers | 125.0 per 1,000 cycles (four walkers); 184.9 with six | bench test=chains, ba25c9d |
| +1 stream, four prefetches before the next miss 20 cycles on | yes | fourth prefetch 17 to 18 cycles after the miss | bench test=replay, ba25c9d |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff --only mutants, ba25c9d |
| instances | about 50,000 | 40,215 placed at 6 walkers, before clock tree and hold buffers | place_w6s, 4876ca9 |
| outline | 5:1 to 6:1, long side east-west | 367.9 x 67.0 um core (5.49:1) | place_w6s, 4876ca9 |
| utilization | 54% | 52.8% | place_w6s, 4876ca9 |
| SLVT share | at most 25% of instances | 0% | place_w6s, 4876ca9 |
| skew | 80 ps on clk_l2 | not measured (no clock tree yet) | |
| static IR drop | 3% at 1.25 x virus power | not measured (no routed grid yet) | |
| routing layers | signals M1 to M7, M8 and M9 power only | set in the flow, not routed yet | |

Coverage was not run in CI yet. The walker count is 6, the accepted value
nearest the planned 50,000 instances (trial synthesis in runs/place_w4.rst).

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout,
and the machine's `signoff` command, which is the project's sign-off. Only a
run of `signoff` that ends in SIGNOFF PASS counts as signed off. The project
writes no check of its own where `signoff` makes one.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, one saved database a stage, under `build/flow/` |
| `make resize` | the resizer stage after placement, and its timing report |
| `make synth-count` | trial synthesis at 3 to 6 walkers |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design and flow settings against the floorplan and scan targets |
| `make signoff` | the full sign-off run (not yet possible: no routed database) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

The design is flat, so there is no flat timing across a hierarchy to check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `greenstone_pf` |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking testbench, and corrected SRAM models under `tb/models/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our own Tcl hooks |
| `scripts/` | own checks and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | inputs written for our own checks |
