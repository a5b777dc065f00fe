Release 1.1: register clock gating
==================================

Release 1.1 gates the register banks (specification, section Register clock
gating): 107 register gates on 6,083 of 6,625 RTL flops. Four builds are
recorded here, each a ``make signoff`` in a clean worktree with ``build/`` a
link to an empty cache folder and the Makefile's thread counts (8 for the
flow, 8 for the sign-off run):

============  =======  ========================================================
run           commit   what changed, verdict of the whole run
============  =======  ========================================================
release_1_1   17dd6d8  the gated design; ECO stage failed, resumed at ed9b0bd;
                       FAIL on IR feed points and clock slew at TT
release_1_1b  0fe54cf  leaf pull, gate pull and skew-trim buffers among their
                       registers at the tree stage; FAIL only on the pending
                       row of the clock slew, which no longer failed
release_1_1c  0bb955a  scan chains stitched by clock branch; FAIL only on that
                       pending row
release_1_1d  123dc84  the pending row removed; the release build
============  =======  ========================================================

First build (run release_1_1)
-----------------------------

A clean worktree of commit 17dd6d8, with ``build/`` a link to an empty cache folder, ran
``make signoff`` at the Makefile's thread counts (8 for the flow, 8 for the
sign-off run). Synthesis, floorplan, placement, the tree and routing
completed in 75 minutes. Global routing had no overflow, with setup +22.1 ps
at SS on estimated parasitics, and detailed routing went 12,484, 1,445, 985,
35 and 0 violations in 40 minutes.

The ECO stage failed in that build. Before any change it read::

    ECO before func SS setup_ps 29.9 (u_train/g_walker[0].u_walker/check_pending$_SDFF_PP0_/QN to u_train/g_walker[5].u_walker/u_step_gate/u_icg/ENA)
    ECO before func FF hold_ps -12.2 misses 49 under_margin 438 (u_train/u_index/write_fields[3]$_DFF_P_/QN to u_train/u_history/g_bank[3].u_bank/u_ram/wd_in[3])

Hold repair added 390 buffers in the functional pass and 68 in the shift pass.
The incremental detailed route of the changed nets then stopped three times
on nets that the ECO had not touched::

    [ERROR DRT-1231] Pin u_train/g_walker\[4\].u_walker/previous_line_addr\[16\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_registers/g_counter\[8\].middle_delay1\[2\]$_SDFF_PP0_/SE does not have access point

The script destroyed those nets' wires and ran the router again, each time
from the last attempt's unfinished wiring (832, 1,333 and 1,871 violations in
the first iteration). The third attempt stalled at 963 violations, nearly all
of them spacing between the gated subtrees' clock nets, which carry the
tree's double-spacing rule, and the M1 and M2 rails::

    Error: eco_shift.tcl, 87 detailed routing left 963 violations

In release 1.0 the same stage rerouted 130 nets cleanly in one pass.

Commit ed9b0bd changes the ECO stage to destroy every signal net's wires and
route the whole block again from its global routes, which the database keeps.
``make signoff`` was then run again in the same checkout at ed9b0bd. The flow
inputs of synthesis to routing are identical in the two commits, so the stage
stamps kept those stages, and the build went on from the ECO stage. The whole
reroute went 12,522, 1,580, 30, 5 and 0 violations in 32 minutes. So release
1.1, like release 1.0, was built across two commits (17dd6d8 to routing,
ed9b0bd from the ECO stage on). Build time, as the two runs measured it:
2 hours 34 minutes to the failed ECO stage (routing done after 75 minutes),
then 1 hour 10 minutes from the ECO stage to the end of the own checks.

After the ECO stage::

    ECO after func SS hold_ps 9.3 misses 0 under_margin 0 (u_train/u_index/resolve_hit[3]$_DFF_P_/QN to u_train/u_index/write_mask[1]$_SDFF_PP0_/SI)
    ECO after func SS setup_ps 40.9 (u_train/g_walker[0].u_walker/check_pending$_SDFF_PP0_/QN to u_train/g_walker[5].u_walker/u_step_gate/u_icg/ENA)
    ECO after func FF hold_ps 4.7 misses 0 under_margin 31 (u_train/g_walker[5].u_walker/u_match/follow[43]$_DFF_P_/QN to u_train/g_walker[2].u_walker/u_match/follow[43]$_DFF_P_/SI)

Sign-off (release_1_1)
~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run failed on two checks::

    SIGNOFF FAIL greenstone_pf (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` could not run on VSS: the bump feed points in the configuration were
those of release 1.0's die, and one of them (M9 at 78.36, 67.56 um) lies above
the smaller die's top strap (``power.sources ... lies on no wire of VSS``).
VDD read 1.59%. ``make ir-offsets`` on this database and ``make ir-sources``
then wrote the feed points of its worst offset (75 um in x, 25 um in y) into
the configuration, and the release run below took them.

``clocks`` failed on clock slew at TT, in both modes::

    slew/func/TT fail 108.37 ps (at most 60), u_train/g_walker[5].u_walker/difference[20]$_DFFE_PP_/CLK; 43 of 6577 pins over

Our own read of the same SPEF puts the 43 pins on five nets. 18 pins of a
leaf net of walker 5's step gate, behind a ``BUFx12f``, reach 108 ps; 25 pins
on three leaf nets of walker 4's delta gate behind skew-trim ``BUFx4``
buffers reach 60 to 64 ps; one net drives the index lookup gate's clock pin
at 70 ps; that leaf net of the top tree spans 138 um (x 68.9 to 206.8 um)
to reach four gates. The same read of the routed database before the ECO
stage (``5_route_pre_eco.odb``, extracted with the same rules) gives the same
five nets and 106.7 ps at walker 5's pin, so the ECO's whole reroute did not
cause the miss. The flow sets no clock slew target of its own, so the tree
builder, the skew trim and the repairs hold clock nets only to the cells'
320 ps limit, and nothing in the flow measured these leaf nets against 60 ps
at TT. Release 1.0's tree met it with 40.9 ps, without gates or trim.
The tree stage's own database (``4_cts.odb``), with the flow's own wire
estimate (M5 for clock nets) at TT, already shows 6 clock pins over 60 ps:
the leaves below walker 5's step gate (83 to 85 ps), the top tree's leaf to
the index lookup gate (63 ps) and two others just over the limit. So a check
and a repair at the tree stage can catch them.

One trial at the tree stage (run cts_slew_d25, from release_1_1's placed
database, judged on the same estimate) capped the tree builder's clusters at
25 um (``-sink_clustering_max_diameter 25``) and made the skew trim use
``BUFx6f``. The leaves below walker 5's step gate stayed at 83 to 85 ps,
unchanged to the picosecond, so the cap does not reach the subtrees below
the gates, and a 26-pin trim net came out at 81 ps (7 pins over in all). It
was not taken further.

The positions show why. In that tree the four leaf buffers below walker 5's
step gate stand at x = 212 um, in the channel between history banks 4 and 5,
while their 14 to 19 flops each lie at x = 250 to 259 um, in the channel
between banks 6 and 7, so every leaf net runs about 40 um across a bank. The
leaves of the other walkers' step gates stand within 5 um of their flops. The
repair is to keep the leaf buffers in their flops' channel, or to give that
channel room for them before the tree is built.

A second trial (run cts_leaf_pull, same placed database, same estimate) adds
leaf_pull.tcl to the tree stage, ahead of the skew trim. A leaf whose
registers fall into two groups more than 20 um apart in x gets a second
buffer of the same size on the same input net for the far group, and a leaf
buffer more than 20 um from its registers moves to their middle. It split 28
leaf nets and moved 18 buffers. At the tree stage, against release_1_1's
tree:

=====================================  ==================  ==================
figure (tree stage, estimated)         release_1_1         cts_leaf_pull
=====================================  ==================  ==================
clock pins over 60 ps at TT            6, worst 85.4 ps    1, 63.1 ps
skew-trim buffers, spread after trim   73, 49.9 ps         97, 49.9 ps
setup after the stage's repair, SS     +13.8 ps            +1.3 ps
hold buffers at the tree stage         2,891               2,958
=====================================  ==================  ==================

The one pin left is the index lookup gate's clock, on the top tree's leaf
that feeds four gates over 138 um. The change is in the flow from commit
e52be59 on, and has not been routed or signed off: the next build from one
commit shows what it gives after extraction. Until then the clock slew miss
stays the release's open item (tb/pending).

Every other check passed, among them setup and hold in both modes at SS, TT
and FF, the clock-gating checks at SS, skew at the port registers, slew,
capacitance and fanout on signal nets, DRC, LVS, equivalence (6,577 of 6,577
register clocks proved), crossings, gate-level simulation of all 12 runs,
coverage and mutants.

==============================  ====================  ====================
figure                          release_1_0           release_1_1
==============================  ====================  ====================
setup WNS, SS, func / shift     +38.6 / +886.3 ps     +40.9 / +954.6 ps
hold, func, SS / TT / FF        +20.9 / +11.7 / +5.9  +9.3 / +7.8 / +4.7 ps
hold, shift, SS / TT / FF       +20.9 / -- / +5.9     +9.3 / +7.8 / +4.7 ps
global-route overflow           0                     0
router violations               0                     0
cells, taps, macros             39,836, 3,562, 12     36,675, 3,428, 12
instances, fill aside           43,410                40,115
hold buffers                    404                   3,405
flops, gated by RTL gates       6,559, none           6,577, 6,020 pins
cell area, utilization          5,848.7 um2, 54.9%    5,566.8 um2, 56.6%
die                             364.8 x 69.9 um       355.0 x 68.3 um
                                25,512 um2            24,250 um2
power at SS, virus              38.74 mW              31.05 mW
standard cells alone            15.37 mW              7.70 mW
power, training idle            not measured          14.53 mW
IR drop, own, worst offset      1.47% VDD (x75 y25)   1.53% VDD (x75 y25)
clock skew (own), SS / FF       52.0 / 53.2 ps        69.7 / 53.8 ps
clock slew at TT (limit 60)     40.9 ps               108.4 ps, 43 pins over
verdict, whole run              PASS, 27 passed       FAIL: ir, clocks
==============================  ====================  ====================

Power by group (release_1_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-groups`` on the per-instance power of each whole run, at SS on
the power virus (``test=workload``). The clock buffers of release 1.1 are
only the tree builder's ``clkbuf*``; its 73 skew-trim buffers and all hold
buffers count with the combinational cells.

==================================  ================  ================
group                               1.0 (mW)          1.1 (mW)
==================================  ================  ================
flops                               6.59 (6,559)      2.38 (6,577)
clock buffers (``clkbuf*``)         4.50 (724)        0.73 (118)
dummy loads (``clkload*``)          0.86 (496)        0.25 (490)
tree delay buffers (``delaybuf*``)  0.03              0.32 (48)
clock gates                         0.06              0.14 (119)
combinational, repair               3.34              3.88
standard cells                      15.37             7.70
macros, Liberty                     12.97             12.94
macros, fixed                       10.40             10.40
total                               38.74             31.05
==================================  ================  ================

The standard cells draw 50% less, against the 30% asked (10.8 mW). The
combinational group grew by 0.54 mW, mostly the hold buffers of the scan
hops: 3,122 of the 3,405 hold buffers end on a scan input, because the
chains were stitched by location before the tree and a hop often crosses from
one gated branch to another. Their flops' outputs toggle in functional mode
too, so the buffers draw power there.

``make power-idle`` runs the sign-off's power check on the bench's
``test=ahb`` run between 1,000 and 3,100 ns, after the reset's sweep and
before its first training event, where only register accesses run. It read
14.53 mW: 2.58 mW in the standard cells (0.73 mW in the free clock
buffers, 0.74 mW in the flops, mostly leakage), 1.55 mW of macro Liberty
power and the fixed 10.40 mW.

Clock tree by sink group (release_1_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` on the final database with the sign-off run's SPEF,
latency at the clock pins in ps (gates are the gates' own clock pins)::

    clock  group                       sinks  levels   SS min   mean    max    FF min   mean    max
    clk_l2 SRAM clock gates               12    8-10   336.0   351.7   366.7   214.9   222.5   232.5
    clk_l2 SRAM clock pins                12    9-11   393.2   409.3   426.1   245.0   252.9   263.7
    clk_l2 register clock gates          104     4-9   263.5   318.0   352.8   170.8   204.7   224.3
    clk_l2 u_filter free                 128      11   373.2   390.3   398.2   229.6   246.2   252.9
    clk_l2 u_filter gated               1509   10-11   378.3   397.1   416.1   236.4   252.7   266.4
    clk_l2 u_issue_queue gated           690   10-11   381.1   404.6   410.9   237.0   252.6   257.9
    clk_l2 u_registers gated             614   10-11   383.0   394.2   409.2   241.4   249.2   260.4
    clk_l2 u_replay gated                224   10-11   391.2   401.0   410.0   241.6   249.0   254.4
    clk_l2 u_train/g_walker free         144   11-12   383.1   396.5   405.9   229.8   241.3   248.6
    clk_l2 u_train/g_walker gated       2364    8-12   368.1   400.8   441.4   230.8   253.1   285.0
    clk_l2 u_train/u_index gated         393    7-11   369.8   390.0   423.5   232.8   248.1   271.6
    hclk   register clock gates            3       2    55.4    55.6    55.8    31.7    31.8    31.9
    hclk   u_ahb_slave gated              51       5   116.1   120.5   123.5    66.7    69.6    71.8

(Smaller groups, all inside these ranges, are left out here.) With the
sign-off SPEF the clk_l2 sinks span 368.1 to 441.4 ps at SS (73.3 ps) and
228.5 to 285.0 ps at FF (56.5 ps). Our own skew check, on the flow's
extraction, reads 69.7 and 53.8 ps. The walker groups hold both ends, since
their gates sit 4 to 9 levels deep in the gate tree.

Own checks (release_1_1)
~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===========================================================
check               result
==================  ===========================================================
scan shift          pass, 16 chains (15 of 433 to 434 flops on clk_l2, 63 on hclk)
four-state reset    pass
skew                pass, 69.7 ps at SS, 53.8 ps at FF over 6,522 sinks (limit 80)
utilization         pass, 56.55% (target 54%)
SLVT                pass, 186 of 36,675 cells, 0.51% (limit 25%)
IR offsets          pass, worst 1.528% on VDD at x75 y25, VSS 1.483% at x25 y25
views               pass
views compare       fail in the run: no shift-mode figure for ``scan_in[0]``
                    and ``scan_out[0]`` on either side, since the shift SDC's
                    case on ``scan_en`` stops every edge at the register
                    gates; pass after the view scripts freed ``scan_en``
                    (commit b2550e0), every port within 2 ps
==================  ===========================================================

Pictures: release_1_1.png (layout), release_1_1_ir_vdd.png and
release_1_1_ir_vss.png (each rail at its worst offset).

Release run (release_1_1)
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/greenstone_pf.toml --release`` on the same database,
with the new feed points::

    SIGNOFF FAIL greenstone_pf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

With the renewed feed points ``ir`` passed (VDD 1.59%, VSS 1.16%), and the
record check found all 27 recorded figures equal to the whole run's. The
clock slew at TT failed as in the whole run.

Open (release_1_1)
~~~~~~~~~~~~~~~~~~

* Clock slew at TT, 43 pins over 60 ps (above). Not fixed in this release,
  and listed in tb/pending.
* The build spans two commits, as release 1.0's did.
* 3,122 hold buffers on scan hops. Re-stitching the chains by clock branch
  after the tree was not tried.
* The register tree's skew rose from 52.0 to 69.7 ps at SS; it keeps its
  80 ps limit.

Tree-stage repair of the clock slew (run release_1_1b)
------------------------------------------------------

Commit 0fe54cf extends leaf_pull.tcl, after trial cts_leaf_pull left one pin
over 60 ps (estimated), and changes the skew trim:

* a clock gate more than 60 um from the buffer that feeds it gets a copy of
  that buffer on the same input net, placed beside the gate (three gates,
  among them the index lookup gate that stood 88 um from a ``BUFx8``);
* each skew-trim ``BUFx4`` moves from beside the leaf's driver to the middle
  of its registers. In release_1_1 walker 4's delta leaves reached 60 to
  64 ps after extraction with the trim buffer beside the driver and 18
  registers spread over 28 um.

The change was judged at the tree stage first, on release_1_1's placed
database with the flow's wire estimate at TT, against the extracted figures
of release_1_1 pin by pin. Between 40 and 60 ps the extracted slew was 1.00
to 1.02 times the estimate (median), at most 1.24 times. The worst estimated
clock pin fell from 63.1 to 47.9 ps, with skew after the trim at 49.9 ps and
setup after the stage's repair +1.5 ps.

The clean build of 0fe54cf took 2 hours 21 minutes to the end of the own
checks (1 hour 55 minutes to the final database). Detailed routing went
12,483, 1,466, 943, 21, 2, 2 and 0 violations, and the ECO stage's whole
reroute 12,561 to 0. The whole run::

    SIGNOFF FAIL greenstone_pf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slew/func/TT pass 47.338 ps (at most 60), u_train/g_walker[4].u_walker/u_match/follow[4]$_DFF_P_/CLK; 0 of 6577 pins over
    pending/slew/*/TT fail nothing fails under the pending row greenstone_pf:clocks:slew/*/TT: remove the row

Clock slew at TT passed at 47.3 ps, and ``clocks`` failed only because the
row in tb/pending no longer covered a miss. Every own check passed (skew
68.5 ps at SS and 57.6 ps at FF, IR 1.530% on VDD). Setup +41.7 ps at SS,
hold +8.9 / +7.5 / +3.1 ps at SS / TT / FF, power 31.12 mW (standard cells
7.78 mW). The block kept 3,377 hold buffers, 3,011 of them on scan hops.

Scan chains by clock branch (run release_1_1c)
----------------------------------------------

The chains were stitched by location alone, before the tree: in each slab a
serpentine over rows. A chain so ordered hops between gated branches whose
clocks arrive tens of ps apart, and each hop is a shift-mode hold path, so
3,122 of release_1_1's 3,405 hold buffers ended on a scan input (following
each buffer's fanout through further hold buffers to an ``SI`` pin).
Commit 0bb955a orders each slab by clock branch: the branches (a gate, or
the free clock) in serpentine order of their centres, each branch's flops in
serpentine order. The slabs and chain lengths are unchanged. On the same
placed design the tree stage inserted 601 hold buffers where location order
gave 2,859, for 1% more wire length at placement, so the change went into a
clean build without further trials.

The clean build of 0bb955a took 2 hours 24 minutes to the end of the own
checks, beside release_1_1b's for its first hour. Detailed routing went
13,364 to 0 violations in seven iterations, and the ECO stage's whole
reroute 13,338 to 0 in ten. The whole run failed only on the pending row, as
release_1_1b's::

    SIGNOFF FAIL greenstone_pf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slew/func/TT pass 51.032 ps (at most 60), u_train/g_walker[4].u_walker/u_match/follow[4]$_DFF_P_/CLK; 0 of 6577 pins over

==============================  ==================  ==================  ====================
figure                          release_1_1         release_1_1b        release_1_1c
==============================  ==================  ==================  ====================
setup WNS, SS, func / shift     +40.9 / +954.6 ps   +41.7 / +953.6 ps   +30.0 / +947.5 ps
hold, SS / TT / FF, both modes  +9.3 / +7.8 / +4.7  +8.9 / +7.5 / +3.1  +12.0 / +10.3 / +5.2
clock slew at TT (limit 60)     108.4 ps, 43 over   47.3 ps             51.0 ps
clock skew (own), SS / FF       69.7 / 53.8 ps      68.5 / 57.6 ps      67.8 / 57.1 ps
hold buffers, on scan hops      3,405, 3,122        3,377, 3,011        571, 217
cells, instances (fill aside)   36,675, 40,115      36,589, 40,029      33,811, 37,251
cell area, utilization          5,566.8 um2, 56.6%  5,565.2 um2, 56.5%  5,361.6 um2, 55.6%
wire length                     287,261 um          286,667 um          291,534 um
power at SS, virus              31.05 mW            31.12 mW            31.04 mW
standard cells alone            7.70 mW             7.78 mW             7.70 mW
IR drop, own, worst offset      1.528% VDD          1.530% VDD          1.528% VDD
IR drop, sign-off               1.59% VDD           1.60% VDD           1.59% VDD
==============================  ==================  ==================  ====================

The setup path of release_1_1c is an index hit into walker 5's
``pair_forming`` register (``u_train/u_index/resolve_hit[1]`` to
``u_train/g_walker[5].u_walker/pair_forming``), 30.0 ps.

Release build (run release_1_1d)
--------------------------------

Commit 123dc84 differs from 0bb955a only in tb/pending, whose clock slew row
is removed, so every flow stage has the same inputs as release_1_1c. A clean
worktree of 123dc84, with ``build/`` a link to an empty cache folder, ran
``make signoff`` at the Makefile's thread counts. It took 2 hours 36 minutes to the
end of the own checks, 2 hours 7 minutes of it to the final database,
beside other work (release_1_1c's last stages and release run, and a CI run)
for most of that time. The whole run::

    SIGNOFF PASS greenstone_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build repeated release_1_1c exactly: the databases of the tree stage,
global routing, detailed routing and fill, and the final database, DEF,
netlist and SDC are byte-identical to release_1_1c's, and the two GDS files
are equal in every shape (``strmcmp``) and differ only in their time stamps.
The synthesized netlists differ only in the source paths that Yosys writes
into them (the two worktrees' paths).
Every figure of the whole run's report, and runs/signoff.csv that its
``--record`` wrote, equal release_1_1c's.

Every own check passed:

==================  ===========================================================
check               result
==================  ===========================================================
scan shift          pass, 16 chains (15 of 433 to 434 flops on clk_l2, 63 on hclk)
four-state reset    pass
skew                pass, 67.8 ps at SS, 57.1 ps at FF over 6,522 sinks (limit 80)
utilization         pass, 55.63% (target 54%)
SLVT                pass, 188 of 33,811 cells, 0.56% (limit 25%)
IR offsets          pass, worst 1.528% on VDD at x75 y25, VSS 1.484% at x25 y25
views               pass
views compare       pass
==================  ===========================================================

Pictures: release_1_1d.png (layout), release_1_1d_ir_vdd.png and
release_1_1d_ir_vss.png (each rail at its worst offset).

The release run, ``signoff run signoff/greenstone_pf.toml --release``, ran in
release_1_1c's worktree after it was moved to commit 123dc84 (its stage stamps
kept every stage, since the flow inputs are equal), on release_1_1c's
database::

    SIGNOFF PASS greenstone_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed all 27 of its items against runs/signoff.csv as
release_1_1c's whole run wrote it, and ``ir`` read 1.59% on VDD and 1.16% on
VSS at the feed points of the 75/25 um offset.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

=================================  ======================  ======================
figure                             release_1_0             release_1_1d
=================================  ======================  ======================
setup WNS, SS, func / shift        +38.6 / +886.3 ps       +30.0 / +947.5 ps
worst clock-gating check, SS       --                      +39.1 ps
hold, func, SS / TT / FF           +20.9 / +11.7 / +5.9    +12.0 / +10.3 / +5.2 ps
hold, shift, SS / TT / FF          +20.9 / -- / +5.9       +12.0 / +10.3 / +5.2 ps
TNS, global-route overflow         0, 0                    0, 0
router and DRC violations          0, 0                    0, 0
clock slew at TT (limit 60)        40.9 ps                 51.0 ps
clock skew (own), SS / FF          52.0 / 53.2 ps          67.8 / 57.1 ps
port skew, SS (limit 55.6)         --                      36.1 ps
cells, taps, macros                39,836, 3,562, 12       33,811, 3,428, 12
instances, fill aside              43,410                  37,251
hold buffers, on scan hops         404, --                 571, 217
flops, behind RTL gates            6,559, none             6,577, 6,020 pins
cell area, utilization             5,848.7 um2, 54.9%      5,361.6 um2, 55.6%
die                                364.8 x 69.9 um         355.0 x 68.3 um
                                   25,512 um2              24,250 um2
power at SS, virus                 38.74 mW                31.04 mW
standard cells alone               15.37 mW                7.70 mW
power, training idle               not measured            14.58 mW (release_1_1c)
IR drop, own, worst offset         1.47% VDD (x75 y25)     1.53% VDD (x75 y25)
IR drop, sign-off                  1.55%                   1.59% VDD, 1.16% VSS
coverage, lines / branches         --                      99.7% / 99.1%
mutants, all / control             --                      27 of 30 / 19 of 20
=================================  ======================  ======================

Power by group (release_1_1d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-groups`` on the whole run's per-instance power, at SS on the
power virus, beside release 1.0's and the first build's. Clock buffers are
the tree builder's ``clkbuf*`` alone; the skew-trim buffers, the leaf and gate
copies and all hold buffers count with the combinational cells.

==================================  ============  ==============  ================
group                               1.0 (mW)      release_1_1     release_1_1d
==================================  ============  ==============  ================
flops                               6.59 (6,559)  2.38 (6,577)    2.40 (6,577)
clock buffers (``clkbuf*``)         4.50 (724)    0.73 (118)      0.77 (132)
dummy loads (``clkload*``)          0.86 (496)    0.25 (490)      0.24 (494)
tree delay buffers (``delaybuf*``)  0.03          0.32 (48)       0.33 (49)
clock gates                         0.06          0.14 (119)      0.14 (119)
combinational, repair               3.34          3.88            3.82
standard cells                      15.37         7.70            7.70
macros, Liberty                     12.97         12.94           12.94
macros, fixed                       10.40         10.40           10.40
total                               38.74         31.05           31.04
==================================  ============  ==============  ================

The standard cells draw 50% less than release 1.0's, against the 30% asked
(10.8 mW). With training idle (``make power-idle`` on release_1_1c's
database) the block draws 14.58 mW: 2.64 mW in the standard cells (0.77 mW
in the free clock buffers, 0.74 mW in the flops, mostly leakage), 1.55 mW of
macro Liberty power and the fixed 10.40 mW.

Clock tree by sink group (release_1_1c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` on release_1_1c's final database with the sign-off
run's SPEF, latency at the clock pins in ps (gates are the gates' own clock
pins)::

    corner slow, parasitics extracted (build/signoff/full/parasitics/SS.spef)
    clock  group                       sinks  levels     min    mean     max
    clk_l2 SRAM clock gates               12    8-10   313.4   350.3   365.8
    clk_l2 SRAM clock pins                12    9-11   366.6   404.7   420.6
    clk_l2 register clock gates          104     4-9   232.7   312.4   357.0
    clk_l2 u_ahb_target free               8      12   385.1   385.3   385.4
    clk_l2 u_ahb_target gated             51   10-11   384.4   389.5   397.5
    clk_l2 u_filter free                 128   11-12   378.3   390.4   398.7
    clk_l2 u_filter gated               1509   10-11   359.4   386.2   406.7
    clk_l2 u_issue_queue free             62      11   372.4   381.2   385.9
    clk_l2 u_issue_queue gated           690   10-11   377.1   401.6   408.8
    clk_l2 u_l2_reset free                 2      12   378.8   382.6   386.5
    clk_l2 u_registers free               52      12   366.3   382.2   387.3
    clk_l2 u_registers gated             614   10-11   385.3   392.2   398.8
    clk_l2 u_replay free                  35      12   379.0   393.8   398.3
    clk_l2 u_replay gated                224   10-11   389.1   397.4   403.7
    clk_l2 u_train free                   31      12   374.7   378.0   385.3
    clk_l2 u_train gated                 124      10   382.7   384.9   386.4
    clk_l2 u_train/g_walker free         144      12   369.0   386.7   396.4
    clk_l2 u_train/g_walker gated       2364    8-12   366.6   396.4   430.6
    clk_l2 u_train/u_history free         41      12   371.8   381.9   390.7
    clk_l2 u_train/u_index free           38      12   373.3   376.5   385.4
    clk_l2 u_train/u_index gated         393    8-11   366.1   383.6   398.4
    hclk   register clock gates            3       2    54.8    55.0    55.1
    hclk   u_ahb_slave free               16       6   121.2   121.7   122.3
    hclk   u_ahb_slave gated              51       5   115.8   119.7   122.2

    corner fast, parasitics extracted (build/signoff/full/parasitics/FF.spef)
    clock  group                       sinks  levels     min    mean     max
    clk_l2 SRAM clock gates               12    8-10   198.1   220.4   229.7
    clk_l2 SRAM clock pins                12    9-11   226.0   249.0   258.4
    clk_l2 register clock gates          104     4-9   149.9   200.4   223.6
    clk_l2 u_ahb_target free               8      12   235.9   236.1   236.2
    clk_l2 u_ahb_target gated             51   10-11   242.8   246.2   251.4
    clk_l2 u_filter free                 128   11-12   234.5   245.6   253.2
    clk_l2 u_filter gated               1509   10-11   227.5   245.7   259.3
    clk_l2 u_issue_queue free             62      11   229.5   236.5   240.9
    clk_l2 u_issue_queue gated           690   10-11   235.3   250.5   257.0
    clk_l2 u_l2_reset free                 2      12   228.9   232.2   235.6
    clk_l2 u_registers free               52      12   222.2   232.6   236.3
    clk_l2 u_registers gated             614   10-11   238.9   246.7   252.5
    clk_l2 u_replay free                  35      12   228.3   233.5   236.9
    clk_l2 u_replay gated                224   10-11   241.0   246.9   250.4
    clk_l2 u_train free                   31      12   223.6   227.5   233.6
    clk_l2 u_train gated                 124      10   235.4   237.9   239.5
    clk_l2 u_train/g_walker free         144      12   217.3   233.5   238.7
    clk_l2 u_train/g_walker gated       2364    8-12   230.6   249.3   277.3
    clk_l2 u_train/u_history free         41      12   222.5   230.7   237.1
    clk_l2 u_train/u_index free           38      12   224.4   227.1   234.4
    clk_l2 u_train/u_index gated         393    8-11   229.8   240.0   250.5
    hclk   register clock gates            3       2    31.2    31.2    31.3
    hclk   u_ahb_slave free               16       6    70.8    71.4    72.0
    hclk   u_ahb_slave gated              51       5    66.3    69.0    70.7

With the sign-off SPEF the clk_l2 sinks span 359.4 to 430.6 ps at SS
(71.2 ps) and 217.3 to 277.3 ps at FF (60.0 ps); our own skew check, on the
flow's extraction, reads 67.8 and 57.1 ps. The gated groups hold 6,020 clock
pins (5,969 on clk_l2, 51 on hclk).

Open (release 1.1)
~~~~~~~~~~~~~~~~~~

* Instances are 37,251 against the planned ~50,000; the walker count stays 6
  (runs/place_w4.rst gives the trial synthesis).
* The SRAM views are typical only; paths through a macro carry a 10% derate.
* The timing models are optimistic for hold at the outputs, by up to 131 ps
  on ``pf_valid`` (one late clock-to-output arc).
* The clock trunk of the plan (DR-7) was not built.
* The two bridge gates' reset term is not observable at the ports (CG-2).
* The first build of the release spanned two commits; the release build
  (release_1_1d) is one ``make signoff`` from one commit, but its release run
  and the idle power and clock report ran on release_1_1c's database.
