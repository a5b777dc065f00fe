# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Routed layout](runs/release_1_1.png)

The picture is the routed block of run release_1_1 (see runs/): the macro
row on the south edge, index ways at the west end, history banks in mirrored
pairs, the walkers over the middle of the history row and the filter and
issue queue at the east end.

**Status: release 1.1 is not signed off.** Release 1.1 adds register clock
gating (107 gates in the RTL on 6,083 of 6,625 flops) and takes the standard
cells' power under the power virus from 15.37 to 7.70 mW. Its build (run
release_1_1, commits 17dd6d8 and ed9b0bd) ended in `SIGNOFF FAIL`: clock
slew at TT misses its 60 ps limit on 43 of 6,577 clock pins (108.4 ps worst),
and the IR check's feed points were still release 1.0's. The feed points are
renewed; the clock slew stands open in `tb/pending` with its figure and
cause. Every own script passes, the comparison of the timing views with the
layout after a fix to the view scripts' shift mode. Release 1.0 (commit
d5f5255) remains the signed-off release.

## Targets and results

Figures are from run release_1_1 unless the row names another.

| target | specification | measured | run |
|---|---|---|---|
| clk_l2 setup | 1.111 ns at SS, 5% OCV, clock-gating checks included | WNS +40.9 ps at SS (a walker's step-gate enable), TNS 0; shift +954.6 ps | release_1_1 |
| hold, `func` and `shift` | no miss at any corner | +9.3 ps at SS, +7.8 ps at TT, +4.7 ps at FF, both modes | release_1_1 |
| standard-cell power, virus | at most 10.8 mW at SS (30% below 15.38) | 7.70 mW (50% below release 1.0's 15.37) | release_1_1, `make power-groups` |
| power, virus | macros included | 31.05 mW at SS (23.34 mW in the macros, an estimate on their typical view) | release_1_1 |
| power, training idle | none set | 14.53 mW at SS (2.58 mW in the standard cells) | release_1_1, `make power-idle` |
| register clock gating | full clock gating | 107 gates in the RTL on 6,083 of 6,625 flops (91.8%), 6,020 clock pins behind them after scan | release_1_1 |
| hold buffers | a few per cent of instances | **3,405 (8.5%), not met**: 3,122 end on scan inputs, where chains hop between gated branches | release_1_1 |
| clk_l2 skew, every sink | at most 80 ps at SS and FF | 69.7 ps at SS, 53.8 ps at FF | release_1_1, own check `make skew` |
| clock slew | 60 ps at clock pins (TT), the SRAM's 320 ps at its clock pin | **108.4 ps at TT, 43 of 6,577 pins over, not met** | release_1_1 |
| port skew | within 5% of the period of the mean arrival | 26.0 ps at SS (limit 55.6) | release_1_1 |
| slew, capacitance, fanout | none over | none on signal nets | release_1_1 |
| port buffers | every port | every port, scan ports included | release_1_1 |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload |
| prefetch port in the power virus | its peak, 666.7 per 1,000 cycles | 665.5, mean walk depth 16.05 | bench test=workload |
| instances | about 50,000 | 40,115 (36,675 cells, 3,428 taps, 12 macros; fill aside) | release_1_1 |
| outline | 5:1 to 6:1, long side east-west; die at most 25,520 um2 | core 350.7 x 64.0 um (5.48:1), die 355.0 x 68.3 um, 24,250 um2 | release_1_1 |
| utilization | 54% | 56.6% routed, 53.9% placed | release_1_1, own check `make utilization` |
| SLVT share | at most 25% of instances | 0.51% (186 cells) | release_1_1, own check `make slvt` |
| routing | signals M1 to M7, no violation | 0 violations, no global-route overflow | release_1_1 |
| static IR drop | 2.4% at the virus power, worst of eight bump offsets | 1.53% on VDD at 75/25 um and 1.48% on VSS at 25/25 um in our own check; 1.59% on VDD and 1.16% on VSS in sign-off at 75/25 um (release run) | release_1_1, own check `make ir-offsets` |
| scan | 16 chains, shift through every chain | 15 chains of 433 to 434 flops on clk_l2, one of 63 on hclk; shift simulation passes | release_1_1, own check `make scan-shift` |
| four-state reset | no unknown control output after reset | passes | own check `make four-state` |
| mid-stream reset | every gated register clears | passes; fails as it must without the reset term of the filter pointer, index position, counter or configuration gate | own check `make reset-replay` |
| DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass | release_1_1 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | release_1_1 |
| mutants | 85% caught, 70% in control | 27 of 30, 19 of 20 in control | release_1_1 |

The walker count is 6, the accepted value nearest the planned 50,000
instances (trial synthesis in runs/place_w4.rst). The gating took the hold
multiplexers out of most registers, so the block now has 40,115 instances,
further below the plan. The design is flat, so there is no flat timing
across a hierarchy to check. doc/power.rst gives the virus run's power and
IR drop, and doc/integration.rst what chip integration needs.

## Releases

| figure | 1.0 (d5f5255, release_1_0) | 1.1 (17dd6d8 and ed9b0bd, release_1_1) |
|---|---|---|
| verdict of the whole run | SIGNOFF PASS, 27 passed | SIGNOFF FAIL: clock slew at TT, IR feed points |
| release run (`--release`) | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 28 passed; failed: clocks |
| power at SS, virus | 38.74 mW | 31.05 mW |
| standard cells alone | 15.37 mW | 7.70 mW |
| setup WNS at SS | +38.6 ps | +40.9 ps |
| hold, worst corner | +5.9 ps at FF | +4.7 ps at FF |
| IR drop, own, worst offset | 1.47% (VDD) | 1.53% (VDD) |
| instances, fill aside | 43,410 | 40,115 |
| hold buffers | 404 | 3,405 |
| flops behind RTL clock gates | none (SRAMs gated only) | 6,083 of 6,625 RTL flops |
| die | 25,512 um2 | 24,250 um2 |

Release 1.0 is commit d5f5255. Its run record is runs/release_1_0.rst. To
build it, check out d5f5255 with `build/` empty and run `make signoff`. It
then took 77 minutes on 8 threads.

Release 1.1 was built by `make signoff` in a clean checkout of 17dd6d8 with
`build/` empty, which stopped in the ECO stage, and by `make signoff` again at
ed9b0bd in the same checkout, which kept synthesis to routing by their stage
stamps (their inputs are equal in the two commits) and went on from the ECO
stage. The two runs took 2 hours 34 minutes to the failed ECO stage and
1 hour 10 minutes from the ECO stage to the last own check. The current
commit also moves and splits far leaf buffers at the tree stage against the
clock slew miss (run cts_leaf_pull, judged at the tree stage only), so a
build of it from an empty `build/` differs from release_1_1 from the tree
stage on. runs/release_1_1.rst is the run's record.

Each release hands over, under `build/views/` after `make signoff`: the filled
GDS with the SRAMs merged, a LEF abstract, Liberty timing models for `func`
and `shift` at SS and FF, the netlist with and without physical cells, SPEF of
the kit's single RC set and the SDC of each mode, with doc/integration.rst and
doc/power.rst.

## Building and testing

The tools are those installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
and the machine's `signoff` command, which is the project's sign-off. Only a
run of `signoff` that ends in SIGNOFF PASS counts as signed off. The project
writes no check of its own where `signoff` makes one.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, the four-state simulation and the mid-stream reset testbench, and beside them the flow through global placement, `signoff --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` for each |
| `make synth`, `floorplan`, `place`, `resize`, `cts`, `route`, `final` | the flow, one saved database a stage, under `build/flow/`; a stage is rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design and flow settings against the floorplan and scan targets |
| `make eco` | the post-route ECO stage: hold, slew and port buffers on the routed database, part of `final` |
| `make signoff` | the flow to GDS with the ECO stage, the whole `signoff run` (its figures go to `runs/signoff.csv`), our own checks and the hand-off views |
| `make views`, `make views-compare` | the hand-off views under `build/views/`, and their timing models read back against the flat layout (`views-compare-bad` must fail) |
| `make clock-report` | the clock tree by sink group on the final database, gated and free sinks apart |
| `make power-groups`, `make power-idle` | power by instance group from the whole run, and the sign-off's power check with training idle |
| `make reset-replay` | the mid-stream reset testbench beside the locked bench; `reset-replay-bad` must fail on each edit in `tests/cases/` |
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
| `tb/` | self-checking testbench, the four-state bench, corrected SRAM models and the clock-gate model under `tb/models/`, and the open-item list `tb/pending`; the folder is locked for release 1.1 |
| `tests/` | the mid-stream reset testbench and, in `tests/cases/`, bad inputs for our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our own Tcl hooks |
| `scripts/` | own checks, the CI and sign-off step runners, stage stamps |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, power and IR |
| `runs/` | run table and records |
