greenstone-pf power and static IR drop
======================================

This note gives the chip's power team the block's power under the power
virus and the static drop of its grid when fed from the chip's bump array.
Every figure comes from run route_w6v (runs/route_w6v.rst), the routed block
before the post-route ECO, with the sign-off power run at SS (0.63 V) and our
own IR check at each bump offset.

The power virus
---------------

The virus is the testbench's workload run (``test=workload``). Events arrive
at the full training rate with ``trn_valid`` and ``pf_ready`` held high. There
are 71 recurring PCs, each in its own index set and its own page, and each
cycles through 14 random lines whose deltas all differ. A walk therefore
finds its newest delta pair again only at its 16th link, so every walker runs
full-depth chains and every walk ends in four prefetches. The prefetch port's
peak for this design is 666.7 per 1,000 cycles (the specification, section
Throughput, gives the arithmetic), and the virus comes within 0.2% of it.

==================================  ======================
figure (per 1,000 cycles)           workload run
==================================  ======================
training events                     500.0
walks                               166.2
mean walk depth                     16.05 links
history reads                       2,667.6
bank busy                           39.6% of cycles
prefetches                          665.5 (peak 666.7)
bank conflicts                      0.0
==================================  ======================

Power at SS
-----------

The sign-off power run annotates the workload's activity on the routed
netlist with extracted parasitics. The macros' figure rests on the fakeram
Liberty, which is a typical-only view and charges 1.345 pJ on every clock
edge that reaches the macro, plus the fixed 1.0 mW for each 256x64 and 0.6 mW
for each 256x32 macro that the requirements add (10.4 mW). It is an estimate.

==========================  ==========
group                       power (mW)
==========================  ==========
macros (estimate)           23.37
sequential                  6.59
clock network               5.43
combinational               3.34
total                       38.73
==========================  ==========

By kind, the total is 21.65 mW internal, 4.82 mW switching and 1.86 mW
leakage in the standard cells and the macros' Liberty power, with the fixed
macro power on top. The IR analysis uses this total, each instance at its own
power.

Bump model
----------

The block sits under one bump array on a 50 um pitch in both directions,
shared by both rails in a checkerboard, so bumps of one rail are 70.7 um
apart on the diagonal and 100 um apart along a row. Each bump is a 16 um pad
on the M9 straps below it, and it feeds its rail at every M8 to M9 via of that
rail under the pad. M8 and M9 carry a 1.6 um strap of each rail every 5.4 um,
so a pad meets 3 straps of its rail on each layer and up to nine via arrays.
Where the chip's array falls on the block is not known, so the array is moved
by 0, 25, 50 and 75 um in x and 0 and 25 um in y, which covers every case of
the pattern, and the worst offset counts.

The limit is 3% per rail at 1.25 times the virus power. Static drop is
linear in current, so the check is 2.4% (15.1 mV) at the virus power.

Static drop by offset
---------------------

Our own check (``make ir-offsets``), worst drop of each rail in mV and in
percent of 0.63 V:

==========  ============  ============  ============  ============
offset      VDD, 1.0x     VSS, 1.0x     VDD, 1.25x    VSS, 1.25x
==========  ============  ============  ============  ============
x 0, y 0    5.20, 0.83%   5.91, 0.94%   6.50, 1.03%   7.39, 1.17%
x 25, y 0   4.99, 0.79%   5.83, 0.93%   6.24, 0.99%   7.29, 1.16%
x 50, y 0   5.50, 0.87%   5.85, 0.93%   6.88, 1.09%   7.31, 1.16%
x 75, y 0   5.04, 0.80%   6.18, 0.98%   6.30, 1.00%   7.73, 1.23%
x 0, y 25   7.72, 1.23%   5.81, 0.92%   9.65, 1.53%   7.26, 1.15%
x 25, y 25  7.07, 1.12%   5.47, 0.87%   8.84, 1.40%   6.84, 1.09%
x 50, y 25  6.78, 1.08%   6.26, 0.99%   8.48, 1.35%   7.83, 1.24%
x 75, y 25  9.26, 1.47%   6.16, 0.98%   11.58, 1.84%  7.70, 1.22%
==========  ============  ============  ============  ============

The worst case is VDD at the offset of 75 um in x and 25 um in y, 1.47% at
the virus power and 1.84% at 1.25 times it, against 3%. VSS is worst at
50 um in x and 25 um in y, 0.99% and 1.24%. The sign-off run, fed at the
pads of the 75/25 offset, reads 1.55% on VDD and 1.00% on VSS.

The worst VDD point is on the west index SRAM (``u_train/u_index/g_way[0]``,
at 27.1, 23.3 um): at that offset the nearest VDD pads lie about 50 um east,
and the index ways and the bridge and registers at the west end draw their
current along M8 from there. The worst VSS points lie on the second index way
(49.9, 22.9 um) and, at most offsets, on the east end of the history row
(278.4, 21.6 um), between the last bank and the replay and filter logic. At
the other offsets the worst VDD points are register-tree clock buffers (for
example ``clkbuf_6_9__f_clk_l2_regs`` at 64.2, 6.2 um), each the cell furthest
from its pads. No hot spot stands out beyond these, so no strap was added
below M8.

Maps
----

runs/route_w6v_ir_vdd.png is the VDD map at its worst offset (75 um in x,
25 um in y), 2 pixels per um, blue for no drop and red for the worst drop of
the map. Grey pixels carry no cell pin, and the dark blocks are the SRAMs,
whose supply pins are joined from the M5 straps.

What the analysis leaves out
----------------------------

The analysis is static. It gives the drop of the average current of the
virus run and says nothing of dynamic drop, which the clock edge and the SRAM
accesses set and which decoupling and the package's inductance govern. The
package and the bumps are not modelled: each pad is an ideal source at the
supply, so the chip's own grid, the bump and the package drop come on top of
these figures. The SRAM power rests on a typical-only Liberty view with a
fixed charge per clock edge and the fixed figure that the requirements add,
so the macros' share is an estimate. The macros' internal grids are not
modelled below their supply pins.
