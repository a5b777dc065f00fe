First placement, four walkers
=============================

The first pass through global placement, with ``WALKERS = 4`` and the RTL of
commit d8bdfa7, at NUM_CORES 8. It decided the walker count and the first RTL
timing fix.

Figures
-------

==========================  ==============================
item                        value
==========================  ==============================
stage reached               global placement
core                        350.7 x 64.0 um (5.48:1)
utilization                 52.8% (cells, taps and macros)
cells                       31,871 (taps and macros aside)
SLVT share                  0%
worst setup slack, SS       -80.3 ps
total negative slack, SS    -593.7 ps
worst hold, FF, unrepaired  -13.5 ps (SRAM ``wd_in``)
scan chains                 15 x 364 or 365 clk_l2 flops, 63 hclk flops
==========================  ==============================

The placement checks failed on the first attempt, which is how the hook was
meant to work::

    PLACE CHECK FAILED: check_power_grid VDD: PSM-0069
    PLACE CHECK FAILED: 3174 supply pins are on no net

The scan swap and placement had added cells with no supply connection. A
``global_connect`` in the hook fixed it, and the rerun passed the checks.

Worst paths
-----------

Every one of the twenty worst paths ran from the ``issue_en`` register at the
west end into the holding registers of replay at the east end::

    -80.3  12 levels  664.0 um  u_registers/issue_en -> u_replay/held_deltas[40]/D
    -48.4  12 levels  706.1 um  u_registers/issue_en -> u_replay/held_count[1]/D

The enable is decoded into a load enable for about 120 flops, after a wire
across most of the block. The top level now copies every setting from the
register file into a second register, so the long wire has a cycle of its own.
The interface already leaves free which event is the first one that a CTRL
write affects, so the extra cycle changes nothing that can be seen. The link
step itself had margin: history bank ``addr_in`` +364 ps, walker registers
+179 ps, index read +409 ps.

Walker count
------------

Trial synthesis of the same RTL at each accepted walker count (LEF cell areas,
macros aside, scan area with every flop counted as its scan flop):

=======  ======  =======  ======  ========  ==============
walkers  cells   buffers  flops   area um2  scan area um2
=======  ======  =======  ======  ========  ==============
3        32,282  5,274    5,216   4,201.0   4,581.2
4        36,190  5,775    5,592   4,643.5   5,051.2
5        40,131  6,171    5,976   5,119.1   5,554.7
6        43,278  6,751    6,348   5,504.3   5,967.1
=======  ======  =======  ======  ========  ==============

Six walkers come nearest the planned 50,000 instances, before taps, clock
buffers and hold buffers, so ``WALKERS`` is now 6.

Not checked in this run: hold repair, clock tree, routing, and the sign-off
tool's own timing.
