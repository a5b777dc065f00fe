Placement after the walker schedule change
==========================================

Global placement at commit ba25c9d: six walkers with the shorter walker
schedule (32-cycle full walks, 17-cycle prefetch latency), replay placed in
the walker region, region 96 um wide, and the 500 ps functional budget on the
scan ports in the SDC.

==========================  ===================================
item                        value
==========================  ===================================
stage reached               global placement
core                        367.9 x 67.0 um
utilization                 52.7%
cells                       40,005 (taps and macros aside)
worst setup slack, SS       -655.8 ps
total negative slack, SS    -1,403,109 ps
==========================  ===================================

The run failed badly, for two causes that it made plain.

First, every one of the worst paths started at ``scan_en``::

    -655.8  5 levels  388.6 um  scan_en -> u_train/g_walker[3].u_walker/expected_epoch[6]/SE

The SDC gave ``scan_en`` the L2 ports' 500 ps input delay so that sign-off's
port check had a budget for it. In sign-off ``scan_en`` is held by case
analysis, but the flow leaves it free to repair the shift paths, so the 500 ps
landed on a net of 6,000 SE pins. The flow branch of the SDC now gives
``scan_en`` no outside delay, as before, and only sign-off's branch carries
the budget.

Second, the placer warned::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

The region held 24,357 cells in 96 um once replay joined it, and paths inside
and out of it stretched: the synchronized reset into walker 0 arrived at
1,638 ps with single stages of 283 and 434 ps, and walker 4 into walker 5
missed by 550 ps. The region is now 150 um wide. Note that this stage has no
buffering of high-fanout nets yet (the resizer runs after it), so these
figures are pessimistic, but the spread between runs is real.

Not checked: resizing, detailed placement, hold.
