# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Routed layout](runs/route_w6v.png)

The picture is the routed block of run route_w6v (see runs/): the macro row on
the south edge, index ways at the west end, history banks in mirrored pairs,
the walkers over the middle of the history row and the filter and issue queue
at the east end.

**Status: not signed off.** The RTL is frozen (see the specification, section
RTL freeze). The closure pass (run route_w6v) runs from a clean checkout to a
routed, filled database and GDS, and its whole `signoff run` in both modes
(`func`, `shift`) at SS, TT and FF ends in SIGNOFF FAIL on one hold miss of
0.36 ps at FF on a scan input (`scan_in[1]`), which the post-route ECO stage
now repairs, and on pending rows and recorded figures that the pass made
stale. Every other check and every own check passes. `signoff/pending` is
empty.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_l2 setup | 1.111 ns at SS, 5% OCV | WNS +38.6 ps at SS, extracted (sign-off) | route_w6v, 2c4aa95 |
| hold, `func` and `shift` | no miss at any corner | -0.36 ps at FF on `scan_in[1]` in both modes, +11.8 ps at SS, +6.0 ps at TT; the ECO trial on the same database leaves +6.0 ps at FF in its own timing | route_w6v, 2c4aa95; ECO 044510c |
| hold buffers | a few per cent of instances | 340 (0.8%) before the ECO, against 5,551 (11%) in route_w6u | route_w6v |
| placed timing | no worse than -56 ps at SS | +81.4 ps after the resizer, -108.7 ps at global placement | place_w6u, 7db35ff |
| clk_l2 skew, every sink | at most 80 ps at SS and FF | 52.5 ps at SS, 53.6 ps at FF | route_w6v, own check `make skew` |
| clock slew | 60 ps at clock pins (TT), the SRAM's 320 ps at its clock pin | 40.9 ps at TT; no pin over its limit at SS (worst 301.9 ps, a walker pin) | route_w6v |
| slew, capacitance, fanout | none over | none | route_w6v |
| port buffers | every port | every port, scan ports included | route_w6v |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload |
| prefetch port in the power virus | its peak, 666.7 per 1,000 cycles | 665.5, mean walk depth 16.05 | bench test=workload, 3b31e67 |
| instances | about 50,000 | 43,345 (39,771 cells, 3,562 taps, 12 macros; fill aside) | route_w6v |
| outline | 5:1 to 6:1, long side east-west; die at most 25,520 um2 | core 360.5 x 65.6 um (5.49:1), die 364.8 x 69.9 um, 25,512 um2 | route_w6v |
| utilization | 54% | 54.8% routed, 53.8% placed | route_w6v, own check `make utilization` |
| SLVT share | at most 25% of instances | 0.09% (34 cells) | route_w6v, own check `make slvt` |
| routing | signals M1 to M7, no violation | 0 violations after detailed routing, no global-route overflow | route_w6v |
| static IR drop | 2.4% at the virus power, worst of eight bump offsets | 1.47% on VDD at the worst offset (75 um in x, 25 um in y) in our own check, 1.55% VDD and 1.00% VSS in sign-off at that offset | route_w6v, own check `make ir-offsets` |
| power | virus power, macros included | 38.7 mW at SS (23.4 mW in the macros, an estimate on their typical view) | route_w6v |
| scan | 16 chains, shift through every chain | 15 chains of 433 to 434 flops on clk_l2, one of 63 on hclk; shift simulation passes | route_w6v, own check `make scan-shift` |
| four-state reset | no unknown control output after reset | passes | own check `make four-state` |
| DRC, LVS | no class of error beyond a stock block's | pass | route_w6v |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | route_w6v |
| mutants | 85% caught, 90% in control | 26 of 30, 19 of 20 in control | route_w6v |

The walker count is 6, the accepted value nearest the planned 50,000
instances (trial synthesis in runs/place_w4.rst); the instance count fell
from 48,467 to 43,345 when the hold margin stopped buffering scan hops that
did not miss. The design is flat, so there is no flat timing across a
hierarchy to check. doc/power.rst gives the virus run's power and IR drop,
and doc/integration.rst what chip integration needs.

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and the machine's `signoff` command, which is the project's sign-off. Only a
run of `signoff` that ends in SIGNOFF PASS counts as signed off. The project
writes no check of its own where `signoff` makes one.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and the four-state simulation through `signoff` and Icarus, and beside them the flow through global placement, `signoff --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` for each |
| `make synth`, `floorplan`, `place`, `resize`, `cts`, `route`, `final` | the flow, one saved database a stage, under `build/flow/`; a stage is rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design and flow settings against the floorplan and scan targets |
| `make eco` | the post-route ECO stage: hold, slew and port buffers on the routed database, part of `final` |
| `make signoff` | the flow to GDS with the ECO stage, the whole `signoff run` (its figures go to `runs/signoff.csv`), our own checks and the hand-off views |
| `make views`, `make views-compare` | the hand-off views under `build/views/`, and their timing models read back against the flat layout (`views-compare-bad` must fail) |
| `make clock-report` | the clock tree by sink group on the final database |
| `make ir-sources` | the sign-off's IR feed points from the worst offset of the last `make ir-offsets` |
| `make own-checks` | our own checks alone on the final database |
| `make skew`, `utilization`, `slvt`, `ir-offsets`, `scan-shift`, `four-state` | each own check; each has a `-bad` target that must fail on its bad input from `tests/cases/` |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `greenstone_pf` |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking testbench, the four-state bench, corrected SRAM models and our clock-gate model under `tb/models/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our own Tcl hooks |
| `scripts/` | own checks, the CI and sign-off step runners, stage stamps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, power and IR |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for our own checks |
