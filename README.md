# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Routed layout](runs/route_w6u.png)

The picture is the routed block of run route_w6u (see runs/): the macro row on
the south edge, index ways at the west end, history banks in mirrored pairs,
the walkers over the middle of the history row and the filter and issue queue
at the east end.

**Status: not signed off.** The RTL is frozen (see the specification, section
RTL freeze). The first full pass runs from synthesis to a routed, filled
database and GDS, and one whole `signoff run` has been made on it in both
modes (`func`, `shift`) at SS, TT and FF. Setup is met in both modes, the
router leaves no violation, and DRC, LVS, crossings, equivalence, gate-level
simulation, coverage and mutants pass. Open: hold on a scan port path and on
the reset pin in shift, the slew at the SRAM clock gates, buffers on four scan ports and IR drop at
the worst bump offset. Each is listed in `signoff/pending` with its figure,
and runs/route_w6u.rst gives the causes.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_l2 setup | 1.111 ns at SS, 5% OCV | WNS +42.4 ps at SS, extracted (sign-off) | route_w6u, 32ae433 |
| hold, `func` and `shift` | no miss at any corner | -17.1 ps at SS on `scan_in[5]` to a scan input (no port buffer) in both modes, and -45.9 ps on `rst_l2_n` into its synchronizer in `shift` | route_w6u, e681a53 |
| placed timing | no worse than -56 ps at SS | +81.4 ps after the resizer, -108.7 ps at global placement | place_w6u, 7db35ff |
| clk_l2 skew, every sink | at most 80 ps at SS and FF | 49.1 ps at SS, 54.1 ps at FF | route_w6u, own check `make skew` |
| clock slew | 60 ps at clock pins (TT), the SRAM's 320 ps at its clock pin | 35.6 ps at TT; 384 to 408 ps at SS on the twelve SRAM clock pins (missed) | route_w6u |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload |
| instances | about 50,000 | 48,467 (44,893 cells, 3,562 taps, 12 macros; fill aside) | route_w6u |
| outline | 5:1 to 6:1, long side east-west | core 360.5 x 65.6 um (5.49:1), die 364.8 x 69.9 um | place_w6u |
| utilization | 54% | 56.4% routed, 53.9% placed | route_w6u, own check `make utilization` |
| SLVT share | at most 25% of instances | 0.08% (35 cells) | route_w6u, own check `make slvt` |
| routing | signals M1 to M7, no violation | 0 violations after detailed routing, no global-route overflow | route_w6u |
| static IR drop | 2.4% at the virus power, worst of eight bump offsets | 4.17% on VSS in sign-off at the worst offset (25 um in x and y), 3.89% in our own check, VDD at most 2.32%; at the block's own M9 pins 0.53% (missed) | route_w6u, 1f078db, own check `make ir-offsets` |
| power | virus power, macros included | 38.3 mW at SS in the workload run (23.0 mW in the macros, an estimate on their typical view) | route_w6u |
| scan | 16 chains, shift through every chain | 15 chains of 433 to 434 flops on clk_l2, one of 63 on hclk; shift simulation passes | route_w6u, own check `make scan-shift` |
| four-state reset | no unknown control output after reset | passes | own check `make four-state` |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | `make coverage` |
| mutants | 85% caught, 90% in control | 26 of 30, 19 of 20 in control | `make mutants` |

The walker count is 6, the accepted value nearest the planned 50,000
instances (trial synthesis in runs/place_w4.rst). The design is flat, so there
is no flat timing across a hierarchy to check.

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
| `make signoff` | the flow to GDS, the whole `signoff run`, then our own checks |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for our own checks |
