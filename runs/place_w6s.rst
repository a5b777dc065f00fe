Placement with the wider walker region
======================================

Global placement at commit 4876ca9 (scan_en without an
outside delay in the flow, walker region 150 um wide, replay inside it), RTL
as in place_w6r.

==========================  ===================================
item                        value
==========================  ===================================
stage reached               global placement
core                        367.9 x 67.0 um
utilization                 52.8%
cells                       40,215 (taps and macros aside)
worst setup slack, SS       -762.1 ps
total negative slack, SS    -551,069 ps
==========================  ===================================

``scan_en`` is gone from the failing list, and the total negative slack fell
from -1,403 ns to -551 ns. The worst paths are now the synchronized reset and
logic inside the walkers (endpoints, worst slack)::

    260  -762.1  u_l2_reset -> u_train/g_walker[0].u_walker
    318  -711.3  u_l2_reset -> u_train/g_walker[1].u_walker
    173  -502.5  u_replay -> u_replay
     31  -337.4  u_train/g_walker[5].u_walker -> u_train/g_walker[5].u_walker
     57  -311.1  u_train/g_walker[3].u_walker -> u_replay

    -762.1  7 levels  350.9 um  u_l2_reset/reset_out -> u_train/g_walker[0].u_walker/difference[26]/D

The cause of the reset misses is structural. One synchronizer flop at the west
end drives the synchronous reset of about 6,300 flops, data registers such as
the walkers' 46-bit differences included, over 350 um of wire. At this stage
the resizer has not yet buffered high-fanout nets, so single stages take 280
to 430 ps. The walker-internal misses come from the shorter walker schedule
(take, early free and the check-cycle match), which added logic between
walker registers, and replay still fails on its six-way choice.

The fixes that follow, for the next RTL pass:

* keep the synchronous reset on control state only, and drop it from data
  registers that are written before they are read (walker addresses and
  differences, replay and filter data), which removes most of the reset's
  fanout;
* pipeline the synchronized reset into a register per unit, placed with the
  unit, so no reset path crosses the block in one cycle (the 32-cycle minimum
  reset length leaves room for the extra cycles);
* decide replay's next walker a cycle ahead into a one-hot register;
* judge placement after the resizer's repair of high-fanout nets (ORFS
  3_4_place_resized), not only at global placement.

After the resizer
-----------------

The same database was then taken through the flow's resizer stage
(3_4_place_resized: repair of slew, capacitance and fanout, 1,371 buffers in
673 nets) and timed again with the same report (``make resize`` now repeats both
steps):

==========================  ==================  ==================
item                        global placement    after the resizer
==========================  ==================  ==================
worst setup slack, SS       -762.1 ps           -314.6 ps
total negative slack, SS    -551,069 ps         -70,112 ps
utilization                 52.8%               54.4%
cells                       40,215              41,586
==========================  ==================  ==================

Failing endpoints after the resizer, by unit (endpoints, worst slack)::

      1  -314.6  u_train/g_walker[4].u_walker -> u_train/count_conflict[0]
    181  -218.1  u_l2_reset -> u_train/g_walker[0].u_walker
     52  -169.1  u_train/g_walker[4].u_walker -> u_train/g_walker[4].u_walker
     46  -147.7  u_train/g_walker[4].u_walker -> u_train/g_walker[5].u_walker
    110  -121.1  issue_en -> u_replay
     67   -99.0  u_replay -> u_replay

The per-cycle event counts (a sum over six walkers into ``count_*``) join the
list as a fourth cause; they can take a register per walker before the sum.
The settings copy for ``issue_en`` now lies at the top level, away from replay,
so it belongs inside replay.

Not checked: detailed placement, hold. The placed-timing target (no worse than
-56 ps) is missed.
