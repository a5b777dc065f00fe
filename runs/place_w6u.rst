Placement without the walker region
===================================

Synthesis to the resizer stage (3_4) at commit 7db35ff: the RTL of the timing
pass (see place_w6t), no walker region, channel blockages at half density.

==========================  ==================  ==================
item                        global placement    after the resizer
==========================  ==================  ==================
worst setup slack, SS       -108.7 ps           +81.4 ps
total negative slack, SS    -275.0 ps           0 ps
utilization                 53.8%               53.9%
cells                       38,069              38,125
==========================  ==================  ==================

Core 360.5 x 65.6 um (5.49:1), die 364.8 x 69.9 um, 39,800 cells after
synthesis, no SLVT cell yet. Worst paths after the resizer::

    81.4  17  86.8  u_train/u_index/resolve_hit[1]$_DFF_P_/CLK -> u_train/g_walker[3].u_walker/pair_forming$_SDFFE_PP0P_/D
    85.4  16   0.0  u_train/g_walker[5].u_walker/entry_epoch[5]$_DFF_P_/CLK -> u_train/g_walker[5].u_walker/conflict_event$_SDFF_PP0_/D

Without the region the placer still puts the walkers over the middle of the
history row (picture), and the placement is legal apart from 85 cells over
macros that legalization moves. This meets the placed-timing target (no worse
than -56 ps) with 81 ps to spare for the clock tree and routing.

Legalization
------------

The flow's detailed placement (3_5) on this database searched for over 20
minutes in ``dpl::Opendp::diamondSearch``. With a window of 10 sites and 3
rows it failed on 4,597 cells, all of them in the channels between the
macros, although the channels hold only 75 to 145 um2 of cells in 513 um2 of
rows. The legalizer treats the half-density channel blockages as full ones.
With the blockages removed, the same database legalized in 2 s with a largest
move of 17 um. The blockages now serve global placement only and are removed
in a hook before legalization.
