spares_1_3a: spare cells, first build
=====================================

Run spares_1_3a is the first build with the spare cells of release 1.3: one
``make final`` in a checkout of its own with ``build/`` empty, at the
Makefile's thread counts, then ``scripts/run_signoff.sh`` (views, the whole
sign-off run and the own checks) on its database. The flow started at commit
368a6ac. The clock tree stage failed twice and was built again from the saved
placement at b4ca936, ad22594 and fd0e918 (the stages below the tree are
rebuilt only when their inputs change, and did not). From fd0e918 on, the
tree, routing, ECO and GDS took 2 hours 6 minutes, detailed routing 61 minutes
of it and the ECO stage's full reroute 46.

.. image:: spares_1_3a.png

Cause and fix
-------------

The 18 clusters are inserted after global placement and held from repair.
Three faults showed on the way:

* Every spare and tie cell was without supplies at the placement checks
  (``1440 supply pins are on no net``): ``global_connect`` passes over
  ``dont_touch`` cells. The spares now get their supplies before they are
  held.
* ``ODB-0370`` at the tree stage: the leaf split after the tree moves sinks
  between leaf nets and refused a held spare flop. The spare flops now leave
  the clock before the tree, join the leaf net of the nearest free register of
  their domain after it (at most 16 um away), and are held at the end of the
  stage.
* The outline counts the spares, so the core grew from 350.676 to 352.134 um
  in x. The tree builder's gate tree then had five buffer levels where it had
  four: its first H-tree segment grew from 56 to 58 um. The gated branches
  arrived 64 ps late, and the skew trim buffered 525 leaf nets in its first
  round and still left 82.1 ps of spread. The spare flops were not the cause:
  with them off the clock the tree was the same to the picosecond. Trial
  trees on the same placement gave:

  ===========================  ===========  =============  ==============  ===========
  tree builder setting         gate tree    trim buffers   spread after    setup after
                               depth                       trim (est.)     repair (est.)
  ===========================  ===========  =============  ==============  ===========
  stock                        5            663            82.1 ps         +14.7 ps
  buffer every 100 um          3            288            68.9 ps         +2.4 ps
  buffer every 70 um           4            198            50.0 ps         +1.2 ps
  ===========================  ===========  =============  ==============  ===========

  A buffer every 70 um gives release 1.2's tree shape back (release 1.2: 84
  trim buffers, 50.0 ps), so the flow uses it.

Results
-------

The whole sign-off run ended in
``SIGNOFF FAIL greenstone_pf (not signed off): 28 passed; failed: rebuilt``.
``rebuilt`` fails because the committed views are still release 1.2's; every
other check passed. Against release 1.2 (run release_1_2), at SS unless
stated:

========================  =======================  =====================
figure                    release_1_2              spares_1_3a
========================  =======================  =====================
setup WNS                 +30.0 ps                 +39.5 ps
hold, SS / TT / FF        +12.0 / +10.3 / +5.2 ps  +8.7 / +9.4 / +5.5 ps
clk_l2 skew, sign-off     67.2 ps                  46.9 ps
skew, own check SS / FF   67.8 / 57.1 ps           51.0 / 38.9 ps
clock slew at TT          51.0 ps                  52.1 ps
port skew                 36.1 ps                  23.2 ps
power, virus              31.04 mW                 31.14 mW
standard cells, virus     7.70 mW                  7.79 mW
spare cells, virus        --                       0.065 mW
leakage, all cells        1.911 mW                 1.915 mW
IR drop, sign-off         1.59%                    1.56%
instances, fill aside     37,251                   38,029
standard-cell area        5,361.6 um2              5,461.5 um2
die                       24,250 um2               24,446 um2
utilization, routed       55.6%                    55.6%
hold buffers (ECO stage)  120                      74
========================  =======================  =====================

The 792 spare instances take 99.7 um2, 1.8% of the standard-cell area. They
draw 64.8 uW under the virus: 62.7 uW is the clock power of the 72 spare
flops, which sit on leaves, and 2.1 uW is leakage (1.3 uW in the flops). The
setup, hold and skew figures moved with the new placement and tree, not with
the spares, which drive nothing.

The own check ``make check-spares`` passed at 70 um: the worst distance is
63.3 um (``inv``), from ``u_train/u_index/lap[7]`` near the south edge to the
index cluster. Before the ECO stage the worst hold was -2.8 ps at FF (7
endpoints), which the stage repaired with 74 hold buffers.

Own checks on this database: scan shift, four-state, skew, utilization,
SLVT, spares, IR at every offset, views against the flat layout (worst 0.26
ps) and the abstract passed. Three failed:

* ``make views-ir`` stopped because the power table gained the spare group
  (``power_groups.py printed 12 lines``); the IR report now reads that group,
  and the report built after the fix is committed.
* ``make views-ir-rebuilt`` compared release 1.2's IR report, as ``rebuilt``
  did the other views. Both pass on the views now committed (12 of 12, 13 of
  13).
* ``make handoff-sdc-check`` fails. The hand-off SDC's port slacks differ
  from sign-off's reading by up to 1.69 ps (``func`` FF hold on
  ``scan_out[12]``, ``func`` SS setup by 1.68 ps on ``pf_line_addr[14]``),
  against the check's 1 ps. The reference pin first chosen by its midway
  arrival was a register behind a clock gate and missed by 2.78 ps; chosen by
  its early and late arrivals together it misses by 1.69 ps; separate pins
  for setup and hold budgets missed by 3.79 ps, because an input's ``-max``
  budget reads the late edge of its pin and an output's the early one. This
  stays open: one reference pin cannot match sign-off's mean at both edges
  and both corners on this tree.

The ECO stage destroys and reroutes every signal net, 46 minutes of this
run. It was kept. Rerouting only the changed nets was tried on release 1.2's
routed database (run inc13, not recorded further): the router still swept the
whole die, half of its first pass took 11.7 minutes at six threads with 245
violations, and the run was stopped for memory, so no time was seen to be
saved. The stage had stopped three times with DRT-1231 on untouched nets
before that, which is why it reroutes every net. The metal-only fix stage
holds every other net as fixed wiring instead (runs/eco_trial.rst), which is
fast for a few dozen nets but untried on the hundreds that the ECO stage
changes.

Not run here: the release run (``--release``), and the views' own checks
against committed views, which are release 1.2's until this run's views are
committed.
