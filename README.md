# greenstone-pf

greenstone-pf is the L2 delta-correlation prefetcher of a server core. It
trains on the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a 2,048-entry ring of SRAM, walks each new event's chain back
in time with up to six walkers, matches the newest pair of address deltas
against older ones, and replays the deltas that followed as up to four
prefetches within the 4 KB page. It is one flat block on ASAP7 with twelve SRAM
macros, clocked at 900 MHz (`clk_l2`) with an AHB-Lite register port on
`hclk`, and the chip carries 128 copies.

![Routed layout](runs/release_1_0.png)

The picture is the routed block of the release run (release_1_0, see runs/):
the macro row on the south edge, index ways at the west end, history banks in
mirrored pairs, the walkers over the middle of the history row and the filter
and issue queue at the east end.

**Status: signed off.** One `make signoff` from a clean checkout (run
release_1_0, commit d5f5255) ends in `SIGNOFF PASS greenstone_pf: 27 passed`,
and every own script passes (scan shift, four-state reset, skew, utilization,
SLVT, IR at the bump offsets, views and their read-back). `signoff/pending` is
empty. The RTL is frozen (see the specification, section RTL freeze).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_l2 setup | 1.111 ns at SS, 5% OCV | WNS +38.6 ps at SS, extracted (sign-off), TNS 0 | release_1_0, d5f5255 |
| hold, `func` and `shift` | no miss at any corner | +20.9 ps at SS, +11.7 ps at TT, +5.9 ps at FF, both modes, after the ECO stage | release_1_0, d5f5255 |
| hold buffers | a few per cent of instances | 404 (0.9%): 340 in the flow and 64 in the ECO stage, against 5,551 (11%) in route_w6u | release_1_0 |
| placed timing | no worse than -56 ps at SS | +81.4 ps after the resizer, -108.7 ps at global placement | place_w6u, 7db35ff |
| clk_l2 skew, every sink | at most 80 ps at SS and FF | 52.0 ps at SS, 53.2 ps at FF | release_1_0, own check `make skew` |
| clock slew | 60 ps at clock pins (TT), the SRAM's 320 ps at its clock pin | 40.9 ps at TT; no pin over its limit at SS (worst 301.9 ps, a walker pin) | release_1_0 |
| slew, capacitance, fanout | none over | none | release_1_0 |
| port buffers | every port | every port, scan ports included | release_1_0 |
| training rate | at least 500 events per 1,000 cycles | 500 | bench test=workload |
| prefetch port in the power virus | its peak, 666.7 per 1,000 cycles | 665.5, mean walk depth 16.05 | bench test=workload, 3b31e67 |
| instances | about 50,000 | 43,410 (39,836 cells, 3,562 taps, 12 macros; fill aside) | release_1_0 |
| outline | 5:1 to 6:1, long side east-west; die at most 25,520 um2 | core 360.5 x 65.6 um (5.49:1), die 364.8 x 69.9 um, 25,512 um2 | release_1_0 |
| utilization | 54% | 54.9% routed, 53.8% placed | release_1_0, own check `make utilization` |
| SLVT share | at most 25% of instances | 0.09% (34 cells) | release_1_0, own check `make slvt` |
| routing | signals M1 to M7, no violation | 0 violations after detailed routing, no global-route overflow | release_1_0 |
| static IR drop | 2.4% at the virus power, worst of eight bump offsets | 1.47% on VDD at the worst offset (75 um in x, 25 um in y) and 0.99% on VSS (50/25) in our own check, 1.55% in sign-off at 75/25 | release_1_0, own check `make ir-offsets` |
| power | virus power, macros included | 38.7 mW at SS (23.4 mW in the macros, an estimate on their typical view) | release_1_0 |
| scan | 16 chains, shift through every chain | 15 chains of 433 to 434 flops on clk_l2, one of 63 on hclk; shift simulation passes | release_1_0, own check `make scan-shift` |
| four-state reset | no unknown control output after reset | passes | own check `make four-state` |
| DRC, LVS | no class of error beyond a stock block's | pass | release_1_0 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | release_1_0 |
| mutants | 85% caught, 90% in control | 26 of 30, 19 of 20 in control | release_1_0 |

The walker count is 6, the accepted value nearest the planned 50,000
instances (trial synthesis in runs/place_w4.rst); the instance count fell
from 48,467 to 43,410 when the hold margin stopped buffering scan hops that
did not miss. The design is flat, so there is no flat timing across a
hierarchy to check. doc/power.rst gives the virus run's power and IR drop,
and doc/integration.rst what chip integration needs.

## Release 1.0

Version 1.0 is commit d5f5255, built by run release_1_0 (runs/release_1_0.rst).
It hands over, under `build/views/` after `make signoff`: the filled GDS with
the SRAMs merged, a LEF abstract, Liberty timing models for `func` and `shift`
at SS and FF, the netlist with and without physical cells, SPEF of the kit's
single RC set and the SDC of each mode, with doc/integration.rst and
doc/power.rst. To build it, check out the commit with `build/` empty and run
`make signoff`, which takes about three hours on 12 threads here. The
release bars were applied with `signoff run signoff/greenstone_pf.toml
--release` on that run's database: `SIGNOFF PASS greenstone_pf: 28 passed`.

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
