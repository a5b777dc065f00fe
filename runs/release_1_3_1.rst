release_1_3_1: release 1.3.1, clk_l2 skew within its limit
==========================================================

Release 1.3.1 is release 1.3 with the tree stage's fix for the clk_l2 skew
miss (commit 241a332): the leaf pull moves every register that the tree
builder leaves on a net that drives leaf buffers to the output of the
nearest of those buffers. The RTL, the constraints and every stage up to the
resizer are release 1.3's.

Two builds were made, at the Makefile's thread counts (8 for the flow):

* release_1_3_1: a clean checkout of 39059d3 took a copy of run release_1_3's
  build folder. The content stamps kept synthesis, floorplan, placement and
  the resizer stage and rebuilt the tree stage, routing, the ECO stage and
  the GDS (20:11 to 22:55 on a 15-core machine: 72 minutes of detailed
  routing and about 65 in the ECO stage). The hand-off views of that
  database are commit e560796. ``make signoff`` then ran at e560796 in a
  checkout of it on the same folder, where every stamp matched (views, whole
  run and own checks, 22:58 to 23:36), and the release run followed at
  6a24f83, which adds the IR report and runs/signoff.csv of that run.
* clean14: a clean checkout of c26ab12 with ``build/`` empty ran ``make
  final`` beside it, at a lower priority (20:15 to 22:54). Its
  ``6_final.odb`` is byte-identical to release_1_3_1's (SHA-256 de42d5d6...).
  c26ab12 has the flow inputs of the release commit, so this is the release
  commit's layout built from nothing. Only the flow ran there; the sign-off
  runs are release_1_3_1's.

.. image:: release_1_3_1.png

Cause and fix
-------------

In release_1_3 the tree builder left ``u_train/u_index/reset_local`` on
``clknet_3_1__leaf_clk_l2_regs``, a net of the upper tree that drives eight
leaf buffers, so it was clocked a level early (341.3 ps at SS where the next
sink was at 375.7 ps) and the own skew check read 104.4 ps against 80 ps. The
skew trim buffers leaf nets only and could not delay it. The tree stage of
this run moved it::

    leaf pull: 32 leaf nets split, 7 leaf buffers moved to their registers
    gate pull: 3 clock gates given a buffer of their own
    upper tree: u_train/u_index/reset_local$_DFF_P_ from clknet_3_1__leaf_clk_l2_regs to clknet_leaf_5_clk_l2_regs, 22.7 um
    upper tree: 1 registers moved to a leaf net
    skew trim round 1: 401.1 to 496.2 ps, spread 95.1 ps
    skew trim round 2: 422.0 to 496.2 ps, spread 74.2 ps
    skew trim: 340 buffers (BUFx4_ASAP7_75t_L)

as the tree-stage trial cts_upper had (runs/release_1_3.rst).

Results
-------

The whole sign-off run of ``make signoff`` at e560796::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 245 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 971 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenstone_pf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks (13 passed, 1 failed)::

    == skew: pass
       skew 68.2 ps at SS over 6602 sinks, limit 80 ps
       skew 48.3 ps at FF over 6602 sinks, limit 80 ps
    == spares: pass        (worst 51.2 um, xor2, limit 70 um)
    == ir_offsets: pass    (worst VDD 1.542% at x75_y25, VSS 1.507% at x25_y25)
    == views_compare: pass (worst 0.22 ps, 3 ps allowed)
    == handoff_sdc: pass   (worst 0.46 ps, 1 ps allowed)
    == views_ir_rebuilt: FAIL
    failed: views_ir_rebuilt

``views_ir_rebuilt`` compared release 1.3's IR report, which was still the
committed one; with this run's report committed (6a24f83) ``make
views-ir-rebuilt`` passes 13 of 13. Scan shift, four-state, utilization,
SLVT, the views, the abstract and the IR report passed. The skew check gives
the same 68.2 and 48.3 ps with the sign-off run's SPEF of each corner in
place of the flow's. The earliest sinks are SRAM clock pins (375.9 ps at
SS, ``u_train/u_history/g_bank[6]``) and the latest walker 2's
``request_bank`` registers (444.1 ps).

The release run, ``signoff run signoff/greenstone_pf.toml --release --out
build/signoff/release -j 8``, at 6a24f83 on the same database (23:39 to
23:54), after ``make views-ir-rebuilt`` had passed 13 of 13::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS greenstone_pf: 30 passed; not applicable: frozen, antenna, levels, faults

========================  =====================  =====================
figure                    release_1_3            release_1_3_1
========================  =====================  =====================
setup WNS at SS           +18.2 ps               +0.4 ps
hold, SS / TT / FF        +13.3 / +8.9 / +4.3    +13.8 / +9.7 / +4.9
skew, own check, SS / FF  104.4 ps / --          68.2 / 48.3 ps (limit 80)
clock slew at TT          50.4 ps                50.7 ps
port skew                 24.3 ps                24.6 ps
power, virus              31.37 mW               31.38 mW
standard cells, virus     8.03 mW                8.03 mW
leakage at SS             1.918 mW               1.918 mW
IR drop, sign-off         1.60%                  1.60%
IR drop, own, VDD / VSS   1.541% / 1.507%        1.542% / 1.507%
instances, fill aside     40,783                 40,826
standard-cell area        5,731.5 um2            5,734.6 um2
die                       24,881 um2             24,881 um2
utilization, routed       55.8%                  55.8%
hold buffers              607                    641
SLVT cells                187 (0.50%)            187 (0.50%)
router violations         0                      0
========================  =====================  =====================

The worst setup path is the same as in release_1_3, walker 0's
``expected_epoch[4]`` into its ``request_deferred``, now at +0.4 ps. Its
clock arrivals are within 0.3 ps of release_1_3's, and its cells and their
places are the same. The data path is 18.3 ps slower, 14 ps of it at the
INVx1 ``_1204_``, which drives the net ``accepted`` to ``u_match/_1818_``
34 um away; with the same pins on that net, the extra delay is in its routed
wire. It passes sign-off but leaves no setup margin at SS. The worst hold at
FF (+4.9 ps) is a scan hop, ``u_filter/g_entry[14].address[29]`` into
``u_replay/page[2]``.

The clock report on sign-off's SPEF (``make clock-report``) puts the
register sinks of clk_l2 between 406.0 and 466.3 ps at SS and the SRAM clock
pins between 394.7 and 462.0 ps; at FF between 255.2 and 298.8 ps and 248.1
and 284.9 ps. The port registers' mean is 404.7 ps at SS and 257.8 ps at FF.

The hand-off GDS is 65,212,230 bytes, SHA-256
6e01dc559c32f9c34e46587abe2bd739153e9c051c7d8c6daf539ef983ae7b02 with time
stamps zeroed (``make gds-digest``), and the SPEF 66,642,010 bytes. The
committed views take 10,379,610 bytes.

``make power-idle`` on this layout gave 14.72 mW with training idle (2.78 mW
in the standard cells, 1.55 mW of macro Liberty power).

Not run here, or open:

* The tree stage reports, and does not move, a register on a net that drives
  only buffers that are not leaf buffers (two or more levels above the
  leaves). None was found in this build; the own skew check would show one.
* The index fix of eco/index on this layout (``make eco-fix ECO_FIX=index``
  in the clean14 checkout at e560796) did not come out clean. It took the
  same 12 spares and two rounds (29 nets rerouted, 0 router violations, 0
  markers in the stage's own DRC after the second round), but sign-off's
  routing check and its DRC deck each find one M3 corner-to-corner spacing
  (M3.S.6) at 71.63, 45.53 um, between ``u_train/u_index/slot[7]`` and the
  clock leaf net ``clknet_4_12__leaf_u_train/u_index/resolve_clk``:
  ``SIGNOFF FAIL greenstone_pf-metal: 13 passed; failed: routing, drc``, with
  ``frozen``, equivalence, gate-level simulation, timing and LVS among those
  passed. On release_1_3 the same fix passed. It is a listed miss of the
  metal-only stage on this layout.
