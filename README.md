# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Routed layout](runs/release_1_3_1.png)

The picture is the routed block of run release_1_3_1 (see runs/): the macro
row on the south edge, index ways at the west end, history banks in mirrored
pairs, the walkers over the middle of the history row and the filter and
issue queue at the east end.

**Status: release 1.3.1 is signed off.** Release 1.3 mended the walkers'
delta arithmetic, so that a delta across the ends of the line address space
is out of range and an entry that cannot complete a match takes no check
cycle, and added 18 clusters of spare cells (792 instances, 99.7 um2, 1.7% of
the standard-cell area) with a metal-only fix stage. Release 1.3.1 is the
same design with a tree-stage fix that brings clk_l2 skew within its limit:
every register that the tree builder leaves on a net that drives leaf
buffers moves to the nearest of those buffers' nets. Its build, run release_1_3_1
(runs/release_1_3_1.rst), passed the whole sign-off run
(`SIGNOFF PASS greenstone_pf: 29 passed; not applicable: frozen, antenna, levels, faults, record`)
and the release run
(`SIGNOFF PASS greenstone_pf: 30 passed; not applicable: frozen, antenna, levels, faults`), and every own check passes: skew is 68.2 ps at SS and
48.3 ps at FF. Setup at SS is met by +0.4 ps, with no margin left. The
release build rebuilt the tree stage onward on release 1.3's placement; a
clean checkout of the same flow inputs with `build/` empty built the same
final database byte for byte. The metal-only index fix in `eco/`, which
passed every check on release 1.3's layout, leaves one M3 corner-to-corner
spacing on this one, a listed miss (see the targets below).

Release 1.2 (a5ac70a, run release_1_2) changed the hand-off views alone and
is signed off. Release 1.1 added register clock gating and took the standard
cells' power under the power virus from 15.37 to 7.70 mW;
runs/release_1_1.rst records its four builds.

## Targets and results

Figures are from run release_1_3_1 unless the row names another.

| target | specification | measured | run |
|---|---|---|---|
| clk_l2 setup | 1.111 ns at SS, 5% OCV, clock-gating checks included | WNS +0.4 ps at SS (walker 0's `expected_epoch` into its `request_deferred`), TNS 0; shift +954.3 ps | release_1_3_1 |
| hold, `func` and `shift` | no miss at any corner | +13.8 ps at SS, +9.7 ps at TT, +4.9 ps at FF, both modes | release_1_3_1 |
| standard-cell power, virus | at most 10.8 mW at SS (30% below 15.38) | 8.03 mW (48% below release 1.0's 15.37) | release_1_3_1, `make power-groups` |
| power, virus | macros included | 31.38 mW at SS (23.34 mW in the macros, an estimate on their typical view) | release_1_3_1 |
| power, training idle | none set | 14.72 mW at SS (2.78 mW in the standard cells) | release_1_3_1, `make power-idle` |
| register clock gating | full clock gating | 107 gates in the RTL on 6,095 of 6,637 flops (91.8%), 6,032 clock pins behind them after scan | release_1_3_1, `make clock-report` |
| hold buffers | a few per cent of instances | 641 (1.6%) | release_1_3_1 |
| clk_l2 skew, every sink | at most 80 ps at SS and FF | 68.2 ps at SS and 48.3 ps at FF over 6,602 sinks, SRAM clock pins included | release_1_3_1, own check `make skew` |
| clock slew | 60 ps at clock pins (TT), the SRAM's 320 ps at its clock pin | 50.7 ps at TT, no pin over | release_1_3_1 |
| port skew | within 5% of the period of the mean arrival | 24.6 ps at SS (limit 55.6) | release_1_3_1 |
| slew, capacitance, fanout | none over | none on signal nets | release_1_3_1 |
| port buffers | every port | every port, scan ports included | release_1_3_1 |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload |
| prefetch port in the power virus | its peak, 666.7 per 1,000 cycles | 665.5, mean walk depth 16.05 | bench test=workload |
| deltas across the ends of the line space | out of range, never matched | no match and no prefetch | bench test=delta_wrap |
| steps of walks that cannot match | two cycles | no stale last link in 24 chains timed for two-cycle steps | bench test=check_cycles |
| instances | about 41,000 (the specification's planned size at six walkers) | 40,826 (36,487 cells, 3,535 taps, 792 spares, 12 macros; fill aside) | release_1_3_1 |
| spare cells | every control register within 70 um of a free spare of each of 16 kinds | 18 clusters, 792 instances, 99.7 um2 (1.7% of the standard-cell area), 0.07 mW under the virus; worst distance 51.2 um | release_1_3_1, own check `make check-spares` |
| metal-only fix | made from spares alone, sign-off `frozen` against the released database | index fix (12 spares, one flop) on release 1.3: 27 nets rerouted, frozen, equivalence, gate-level simulation, timing, routing, DRC and LVS pass, setup and hold unchanged; on release 1.3.1 the same fix leaves one M3 corner-to-corner spacing (M3.S.6) between `u_train/u_index/slot[7]` and a clock leaf net, so routing and DRC fail, a listed miss; the overflow fix, which needs more XOR gates than lie within reach, fails frozen on the base layers; the replay fix (18 spares) did not route clean in three rounds, a listed miss | release_1_3, release_1_3_1; eco_trial (run on spares_1_3a), `make eco-fix`, `make eco-fix-bad` |
| outline | 5:1 to 6:1, long side east-west; die at most 25,520 um2 | core 355.6 x 64.8 um (5.49:1), die 360.0 x 69.1 um, 24,881 um2 | release_1_3_1 |
| utilization | 54% | 55.8% routed | release_1_3_1, own check `make utilization` |
| SLVT share | at most 25% of instances | 0.50% (187 cells) | release_1_3_1, own check `make slvt` |
| routing | signals M1 to M7, no violation | 0 violations, no global-route overflow | release_1_3_1 |
| static IR drop | 2.4% at the virus power, worst of eight bump offsets | 1.54% on VDD at 75/25 um and 1.51% on VSS at 25/25 um in our own check; 1.60% on VDD and 1.16% on VSS in sign-off at 75/25 um | release_1_3_1, own check `make ir-offsets` |
| scan | 16 chains, shift through every chain | 15 chains of 434 to 435 flops on clk_l2, ordered by clock branch, one of 63 on hclk; shift simulation passes | release_1_3_1, own check `make scan-shift` |
| four-state reset | no unknown control output after reset | passes | own check `make four-state` |
| mid-stream reset | every gated register clears | passes; fails as it must without the reset term of the filter pointer, index position, counter or configuration gate | own check `make reset-replay` |
| DRC, LVS, equivalence, crossings, gate-level simulation | pass | pass | release_1_3_1 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | release_1_3_1 |
| mutants | 85% caught, 70% in control | 27 of 30, 19 of 20 in control | release_1_3_1 |
| timing models | hand-off views | early and late per mode and corner; model minus flat within 0.22 ps on every timed port of both modes at SS and FF (3 ps allowed) | release_1_3_1, own check `make views-compare` |
| hand-off SDC | hand-off views | plain SDC; port slacks within 0.46 ps of the mode SDC as signed off (1 ps allowed) | release_1_3_1, own check `make handoff-sdc-check` |
| abstract | hand-off views | outline, 243 signal pins and both supplies agree with the GDS | release_1_3_1, own check `make abstract-check` |

The walker count is 6, the top of the accepted range, chosen when the plan
still expected about 50,000 instances (trial synthesis in
runs/place_w4.rst). That estimate came before synthesis; the specification
now plans about 41,000 and gives the reason (section Sizes). The design is flat, so there is no flat timing
across a hierarchy to check. doc/power.rst gives the virus run's power and
IR drop, and doc/integration.rst what chip integration needs.

## Releases

| figure | 1.0 (d5f5255, release_1_0) | 1.1 (123dc84, release_1_1d) | 1.2 (a5ac70a, release_1_2) | 1.3 (1b8de72, release_1_3) | 1.3.1 (6a24f83, release_1_3_1) |
|---|---|---|---|---|---|
| verdict of the whole run | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed; own skew check failed | SIGNOFF PASS, 29 passed; every own check passed |
| release run (`--release`) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| power at SS, virus | 38.74 mW | 31.04 mW | 31.04 mW | 31.37 mW | 31.38 mW |
| standard cells alone | 15.37 mW | 7.70 mW | 7.70 mW | 8.03 mW | 8.03 mW |
| setup WNS at SS | +38.6 ps | +30.0 ps | +30.0 ps | +18.2 ps | +0.4 ps |
| hold, worst corner | +5.9 ps at FF | +5.2 ps at FF | +5.2 ps at FF | +4.3 ps at FF | +4.9 ps at FF |
| IR drop, own, worst offset | 1.47% (VDD) | 1.53% (VDD) | 1.53% (VDD) | 1.54% (VDD) | 1.54% (VDD) |
| instances, fill aside | 43,410 | 37,251 | 37,251 | 40,783 | 40,826 |
| hold buffers | 404 | 571 | 571 | 607 | 641 |
| flops behind RTL clock gates | none (SRAMs gated only) | 6,083 of 6,625 RTL flops | 6,083 of 6,625 RTL flops | 6,095 of 6,637 RTL flops | 6,095 of 6,637 RTL flops |
| die | 25,512 um2 | 24,250 um2 | 24,250 um2 | 24,881 um2 | 24,881 um2 |
| spare cells | none | none | none | 792 instances in 18 clusters, 1.7% of the standard-cell area | 792 instances in 18 clusters, 1.7% of the standard-cell area |
| `rebuilt` in the whole run | not applicable | not applicable | passed, 12 of 12 items | passed, 12 of 12 items | passed, 12 of 12 items |
| model minus flat, worst of every port, both modes, SS and FF | late model only, sample ports at SS | late model only, 17 sample ports at SS | 0.28 ps (hold on the early model, setup on the late) | 0.22 ps | 0.22 ps |
| clk_l2 skew, own check, SS / FF | 52.0 / 53.2 ps | 67.8 / 57.1 ps | 67.8 / 57.1 ps | 104.4 ps at SS, missed | 68.2 / 48.3 ps |

Release 1.0 is commit d5f5255. Its run record is runs/release_1_0.rst. To
build it, check out d5f5255 with `build/` empty and run `make signoff`. It
then took 77 minutes on 8 threads.

Release 1.1 is commit 123dc84. To build it, check out 123dc84 with `build/`
empty and run `make signoff`; then run
`signoff run signoff/greenstone_pf.toml --release --out build/signoff/release`
for the release verdict. Run release_1_1d ran that `make signoff`, with the
Makefile's thread counts (8 for the flow, 8 for the sign-off run), in 2 hours
36 minutes to the end of the own checks; its release run ran on release_1_1c's
equal database. runs/release_1_1.rst records it with the three builds
before it: release_1_1 (clock slew and IR feed points failed), release_1_1b
(the tree-stage repair of the clock slew) and release_1_1c (the scan chains
by clock branch).

Release 1.2 is commit a5ac70a and changes the hand-off views alone: its
layout is release 1.1's, byte for byte. To build it, check out a5ac70a with
`build/` empty and run `make signoff`, then
`signoff run signoff/greenstone_pf.toml --release --out build/signoff/release`
in the same checkout. Run release_1_2 did both, the `make signoff` in
2 hours 30 minutes at the Makefile's thread counts. runs/release_1_2.rst records it.

Release 1.3 is commit 1b8de72 and its layout is the build of ac901bd, which
has the same flow inputs. To build it, check out 1b8de72 with `build/` empty
and run `make signoff`, then
`signoff run signoff/greenstone_pf.toml --release --out build/signoff/release`
in the same checkout. Run release_1_3 built ac901bd that way (the flow in 2
hours 44 minutes) and ran `make signoff` and the release run at the release
commits on a copy of that build; runs/release_1_3.rst records it. Its own
skew check failed.

Release 1.3.1 is commit 6a24f83. To build it, check out 6a24f83 with
`build/` empty and run `make signoff`, then
`signoff run signoff/greenstone_pf.toml --release --out build/signoff/release`
in the same checkout. Run release_1_3_1 rebuilt the tree stage onward on a
copy of release_1_3's build folder (2 hours 44 minutes to the GDS), and ran
`make signoff` and the release run at the release commits there; a clean
checkout of c26ab12, which has the same flow inputs, built the same
`6_final.odb` byte for byte from an empty `build/` (`make final`, 2 hours 39
minutes). runs/release_1_3_1.rst records both.

The metal-only fixes in `eco/` stay outside the build and CI, and run at
commit 748af6c and later: `eco/trial` (the replay fix) and `eco/overflow`
ran at 748af6c on run spares_1_3a's database (runs/eco_trial.rst), `eco/index`
there, at 1b8de72 on release 1.3's and at e560796 on release 1.3.1's.

Each release hands over, under `build/views/` after `make signoff`: the filled
GDS with the SRAMs merged, a LEF abstract, Liberty timing models for `func`
and `shift` at SS and FF (from release 1.2 an early and a late one each), the
netlist with and without physical cells, SPEF of the kit's single RC set and
the SDC of each mode (from release 1.2 a stand-alone one), with
doc/integration.rst and doc/power.rst. From release 1.2 the LEF, the netlist
without physical cells, the SDCs, the early and late models and the IR report
are committed in `views/` (10,379,610 bytes in release 1.3.1), and each build's
sign-off run compares them with the ones it has just built. The GDS (65.2 MB)
and SPEF (66.6 MB) are left out for size; runs/release_1_3_1.rst gives their
sizes and the GDS checksum.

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
| `make views`, `make views-compare` | the hand-off views under `build/views/`, and the early and late models read back against the flat layout at SS and FF (`views-compare-bad` must fail); `views-model-bad` gives the model generator's own checks their bad inputs from `tests/cases/` |
| `make handoff-sdc-check`, `abstract-check`, `views-ir`, `gds-digest` | the hand-off SDC in plain `sta` against the mode SDC as sign-off reads it, the LEF against the GDS (each with a `-bad` target that must fail), the IR report, and a GDS checksum without time stamps |
| `make views-update`, `views-ir-rebuilt` | copy the built views into `views/`; compare the committed IR report with the built one through `signoff --only rebuilt` |
| `make clock-report` | the clock tree by sink group on the final database, gated and free sinks apart |
| `make power-groups`, `make power-idle` | power by instance group from the whole run, and the sign-off's power check with training idle |
| `make reset-replay` | the mid-stream reset testbench beside the locked bench; `reset-replay-bad` must fail on each edit in `tests/cases/` |
| `make ir-sources` | the sign-off's IR feed points from the worst offset of the last `make ir-offsets` |
| `make own-checks` | our own checks alone on the final database |
| `make check-spares` | worst distance from a control register to a free spare of each kind, every spare present and held (`check-spares-bad` must fail) |
| `make eco-metal ECO_METAL_PATCH=FILE` | the metal-only fix stage on the released database, into the flow variant `metal` |
| `make eco-fix ECO_FIX=NAME`, `eco-fix-bad` | a fix from `eco/NAME` made on a patched copy and signed off with `signoff/greenstone_pf_metal.toml`; the overflow fix must fail `frozen` |
| `make skew`, `utilization`, `slvt`, `ir-offsets`, `scan-shift`, `four-state` | each own check; each has a `-bad` target that must fail on its bad input from `tests/cases/` |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `greenstone_pf` |
| `model/` | reference model used by the testbench, locked |
| `tb/` | self-checking testbench, the four-state bench, corrected SRAM models and the clock-gate model under `tb/models/`, and the open-item list `tb/pending` |
| `tests/` | the mid-stream reset testbench and, in `tests/cases/`, bad inputs for our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and our own Tcl hooks |
| `scripts/` | own checks, the CI and sign-off step runners, stage stamps |
| `signoff/` | sign-off configuration and locked limits, and the configuration of a metal-only fix |
| `eco/` | metal-only fixes: each one's RTL and testbench patches and its spare rewiring |
| `doc/` | specification, interface, design review, integration notes, power and IR |
| `views/` | committed hand-off views, generated by `make views` and `make views-ir` |
| `runs/` | run table and records |
