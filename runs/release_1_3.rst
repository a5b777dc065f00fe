release_1_3: release 1.3, walker delta arithmetic and spare cells
=================================================================

Release 1.3 mends two faults in the walkers' delta arithmetic and carries the
spare cells and the metal-only fix stage of run spares_1_3a. Its build is one
``make signoff`` of commit ac901bd in a clean checkout with ``build/`` empty,
at the Makefile's thread counts (8 for the flow, 8 for the sign-off run). The
flow took 2 hours 44 minutes to the GDS (14:44 to 17:28 on a 15-core
machine): 15 minutes to the tree, 70 minutes of detailed routing, and 65
minutes in the ECO stage, nearly all of it the full reroute. That checkout's
own checks were stopped once the GDS was written, because the hand-off SDC
generator changed after ac901bd.

The commits after ac901bd add the tests, the hand-off SDC generator, the
views and the records, none of which is an input of the flow. A clean
checkout of d653ed4 (the new generator and the views that it made on this
build's database) took a copy of the build folder. Every flow stage's content
stamp matched, so no stage was rebuilt. ORFS's date rule ran the final report
and the GDS again, which gave a byte-identical ``6_final.odb`` and the same
GDS with time stamps zeroed (``make gds-digest``). ``make signoff`` then ran
the views, the whole sign-off run and the own checks in that checkout (17:41
to 18:32), and the release run followed in the same folder at 1b8de72, which
adds the IR report and runs/signoff.csv of that run. No build of the release
commit from an empty ``build/`` has been run.

.. image:: release_1_3.png

Cause and fix
-------------

The walker took each delta in 46 bits, so a delta across the ends of the line
address space wrapped: lines 3, 2, 1, 0, 2^46-1, 2^46-2 of one PC matched and
sent five prefetches (``test=delta_wrap``). The difference and the pair
address now have a 47th bit. The walker's test of whether the next entry can
complete a match compared only the low 16 bits of the delta with d1 and never
looked at d2, so chains whose deltas were out of range or coded took a check
cycle in every step. Six chains of each of three kinds went stale at their
last link where every step should take two cycles (``test=check_cycles``, 18
of 18 stale before, none after; the control chains none in both). Both tests
fail on the RTL of release 1.2 and pass on this one.

With the 47-bit delta taken in full, that test sat behind the subtraction:
20 to 22 logic levels and -8.5 ps at SS after placement in a first build (of
97a1ec5, stopped at the tree). It now checks entry + d1 == previous address bit by
bit, with no carry chain, and a Yosys SAT proof shows it equal to the
specification's condition for every input. Placement then read +141.9 ps,
with the walkers' request logic worst. The cost is area: synthesis gives
34,546 cells of 4,808.6 um2 against 32,197 of 4,566.9 um2, and the outline
rule makes the core 355.644 x 64.800 um (die 24,881 um2, against 24,446).

The hand-off SDC's check failed on spares_1_3a by 1.69 ps. The mode SDC
takes at each corner the register clock pin nearest that corner's mean, and
those pins differ between SS and FF, while a plain SDC can name one. The
generator now reads the mode SDC's pins of both corners and takes the
register whose early and late arrivals at SS and FF lie nearest them (0.27
ps from them at worst in ``func``, 0.61 ps in ``shift``).

Results
-------

The whole sign-off run of ``make signoff``::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  clocks       16 of 16 items passed, 778 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1149 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenstone_pf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/greenstone_pf.toml --release --out
build/signoff/release -j 8``, at 1b8de72 on the same database (18:35 to
18:54)::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS greenstone_pf: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks (12 passed, 2 failed)::

    == skew: FAIL
       > skew 104.4 ps at SS over 6602 sinks, limit 80 ps
    == spares: pass        (worst 51.2 um, xor2, limit 70 um)
    == ir_offsets: pass    (worst VDD 1.541% at x75_y25, VSS 1.507% at x25_y25)
    == views_compare: pass (worst 0.22 ps, 3 ps allowed)
    == handoff_sdc: pass   (worst 0.61 ps, 1 ps allowed)
    == views_ir_rebuilt: FAIL
    failed: skew views_ir_rebuilt

``views_ir_rebuilt`` compared spares_1_3a's IR report, which was still the
committed one; with this run's report committed (1b8de72) ``make
views-ir-rebuilt`` passes 13 of 13. Scan shift, four-state, utilization,
SLVT, the views, the abstract and the IR report passed.

The skew miss is one register. ``u_train/u_index/reset_local`` hangs on
``clknet_3_1__leaf_clk_l2_regs``, a net of the upper tree that drives eight
leaf buffers, so it is clocked a level early: 341.3 ps at SS where the next
sink is at 375.7 ps and the last at 445.7 ps. Without it the spread is 70.0
ps. The tree builder left it there; it was so in the tree stage's database
already, and neither the leaf split nor the skew trim moves a register off
an upper net. At FF the clock report gives 76.1 ps over every sink, within
the limit.

Run cts_upper tried a fix at the tree stage, on a copy of this build's
placement with the flow of commit 241a332: the leaf pull now moves any
register on a net that drives leaf buffers to the nearest of those buffers'
nets. It moved this register to ``clknet_leaf_5_clk_l2_regs`` (22.7 um away),
and the skew trim, whose spread had stayed at 108.6 ps in all three rounds
here, reached 74.2 ps::

    skew trim round 1: 387.6 to 496.2 ps, spread 108.6 ps     (release_1_3)
    skew trim round 2: 387.6 to 496.2 ps, spread 108.6 ps
    skew trim round 1: 401.1 to 496.2 ps, spread 95.1 ps      (cts_upper)
    skew trim round 2: 422.0 to 496.2 ps, spread 74.2 ps

The rest of the tree came out the same. The fix has not been routed, so the
miss stands for release 1.3.

========================  =====================  =====================  =====================
figure                    release_1_2            spares_1_3a            release_1_3
========================  =====================  =====================  =====================
setup WNS at SS           +30.0 ps               +39.5 ps               +18.2 ps
hold, SS / TT / FF        +12.0 / +10.3 / +5.2   +8.7 / +9.4 / +5.5     +13.3 / +8.9 / +4.3
skew, own check at SS     67.8 ps                51.0 ps                104.4 ps (limit 80)
clock slew at TT          51.0 ps                52.1 ps                50.4 ps
port skew                 36.1 ps                23.2 ps                24.3 ps
power, virus              31.04 mW               31.14 mW               31.37 mW
standard cells, virus     7.70 mW                7.79 mW                8.03 mW
leakage at SS             1.911 mW               1.915 mW               1.918 mW
IR drop, sign-off         1.59%                  1.56%                  1.60%
instances, fill aside     37,251                 38,029                 40,783
standard-cell area        5,361.6 um2            5,461.5 um2            5,731.5 um2
die                       24,250 um2             24,446 um2             24,881 um2
utilization, routed       55.6%                  55.6%                  55.8%
hold buffers              571                    not counted            607
SLVT cells                188                    not counted            187 (0.50%)
mutants caught            27 of 30               not run                27 of 30, 19 of 20 in control
========================  =====================  =====================  =====================

The worst setup path runs from walker 0's ``expected_epoch`` to its
``request_deferred``. The worst hold at FF (+4.3 ps) is walker 1's
``entry_line_addr[45]`` into ``difference[46]``, a new bit of the wider
delta.

The index fix of eco/index was made in metal on this layout with the same
patches (``make eco-fix ECO_FIX=index`` at four threads): 12 spares within
12.7 to 19.2 um, 27 nets rerouted in one round with no router violation and
no marker, their wire from 63.9 to 288.6 um, setup and hold unchanged at
+18.2 and +4.3 ps, and ``SIGNOFF PARTIAL greenstone_pf-metal: 15 passed``
with ``frozen``, equivalence, gate-level simulation, timing, routing, DRC and
LVS among them.

The hand-off GDS is 65,103,844 bytes, SHA-256
24299d60a8e6b1c24ea44ad938c5125fdec743689a2625c36f046058d50db131 with time
stamps zeroed, and the SPEF 66,516,185 bytes. The committed views take
10,375,815 bytes.

Not run here: a build of the release commit from an empty ``build/``, the
replay and overflow fixes on this layout. ``make power-idle`` gave 14.72 mW
with training idle (2.77 mW in the standard cells).
