greenstone-pf power and static IR drop
======================================

This note gives the chip's power team the block's power under the power
virus and the static drop of its grid when fed from the chip's bump array.
Every figure comes from run release_1_3_1 (runs/release_1_3_1.rst), the build
of release 1.3.1, with the sign-off power run at SS (0.63 V) and our own IR
check at each bump offset, unless it names another run. Releases 1.1 and 1.2 share
one routed database (runs release_1_1d and release_1_2).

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
The groups below come from the run's per-instance power (``make
power-groups``), beside those of release 1.0's run (release_1_0).

==================================  ===========  =============  ===========  ===========
group                               1.0 (mW)     1.1, 1.2 (mW)  1.3 (mW)     1.3.1 (mW)
==================================  ===========  =============  ===========  ===========
flops                               6.59         2.40           2.40         2.40
clock buffers (``clkbuf*``)         4.50         0.77           0.67         0.67
dummy loads (``clkload*``)          0.86         0.24           0.27         0.27
tree delay buffers (``delaybuf*``)  0.03         0.33           0.37         0.37
clock gates                         0.06         0.14           0.13         0.13
spare cells (``spare_*``)           --           --             0.07         0.07
combinational, repair and hold      3.34         3.82           4.12         4.13
standard cells                      15.37        7.70           8.03         8.03
macros, Liberty                     12.97        12.94          12.94        12.94
macros, fixed                       10.40        10.40          10.40        10.40
total                               38.74        31.04          31.37        31.38
==================================  ===========  =============  ===========  ===========

The 1.3 column is run release_1_3 and the 1.3.1 column run release_1_3_1,
the same netlist laid out again from the tree stage. The spares draw about 0.07 mW, nearly all
of it the clock power of the 72 spare flops, which sit on leaves of the tree
so that a fix needs no new clock wire (64.8 uW in run spares_1_3a, 62.7 uW of
it clock and 2.1 uW leakage). The combinational group grew by 0.19 mW over
run spares_1_3a with the walkers' wider deltas and their one-cycle pair test
(241.7 um2 of synthesized cells).

The register gates close the clock of every register bank that does not
load, so the flops and the clock buffers below the gates take few edges. The
free part of the tree, which reaches the gates, the SRAM gates and the 542
ungated flops, remains, with the skew-trim buffers and the leaf copies that
keep its clock slew at TT within 60 ps. In release 1.2 the combinational
group had grown by 0.48 mW over release 1.0, with 571 hold buffers (217 of
them on scan hops) against release 1.0's 404; in the first build of release
1.1 (run release_1_1), stitched by location, 3,122 of its 3,405 hold buffers
sat on scan hops, and the group drew 3.88 mW. Release 1.3 has 607 hold
buffers and release 1.3.1 641. By kind, the total is 15.94 mW internal, 3.11 mW switching and 1.92
mW leakage in the standard cells and the macros' Liberty power, with the fixed macro power on top. The IR analysis uses this
total, each instance at its own power.

With training idle (``make power-idle`` on run release_1_3_1: the bench's
``test=ahb`` run from 1,000 to 3,100 ns, after the reset's sweep, with only
register accesses) the block draws 14.72 mW, of which 2.78 mW in the
standard cells, 1.55 mW of macro Liberty power and the fixed 10.4 mW. Most of the 128 copies sit near
this figure when their cores do not miss.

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
percent of 0.63 V, at the virus power:

==========  ============  ============
offset      VDD           VSS
==========  ============  ============
x 0, y 0    6.19, 0.98%   6.38, 1.01%
x 25, y 0   5.88, 0.93%   6.24, 0.99%
x 50, y 0   6.11, 0.97%   6.35, 1.01%
x 75, y 0   5.87, 0.93%   6.10, 0.97%
x 0, y 25   7.94, 1.26%   6.41, 1.02%
x 25, y 25  6.76, 1.07%   9.50, 1.51%
x 50, y 25  7.60, 1.21%   7.92, 1.26%
x 75, y 25  9.71, 1.54%   6.98, 1.11%
==========  ============  ============

The same figures, at 1x and at 1.25 times the virus power, with the worst
location of each rail, the power by group and a drop map of each rail at its
worst offset, are handed off as plain text in ``views/greenstone_pf_ir.txt``
(``make views-ir``, built from this run's IR analysis).

The worst case is VDD at the offset of 75 um in x and 25 um in y, 1.54% at
the virus power and 1.93% at 1.25 times it, against 3%. VSS is worst at 25 um
in x and 25 um in y, 1.51%. In release 1.2 they were 1.53% and 1.48%, and
release 1.3 read the same as release 1.3.1 to within 0.02 mV. The
die is about 1 um shorter than release 1.0's, so at the y offset of 25 um only
three or four pads of a rail fall on it, and the drop is a little higher than
release 1.0's 1.47% despite 19% less power. The
sign-off run on the same database, fed at the pads of the 75/25 offset,
reads 1.60% on VDD and 1.16% on VSS.

The worst VDD and VSS points are on the west index SRAM
(``u_train/u_index/g_way[0]``, at 30.4, 23.3 um): at the worst offsets the
nearest pads lie about 50 um east, and the index ways and the bridge and
registers at the west end draw their current along M8 from there. At other
offsets of release_1_1 the worst points were the index ways, a clock buffer
or a tree delay buffer. No hot spot stands out beyond these, so no strap was
added below M8.

Maps
----

The maps of run release_1_3_1 are committed: runs/release_1_3_1_ir_vdd.png is
the VDD map at its worst offset (75 um in x, 25 um in y) and
runs/release_1_3_1_ir_vss.png the VSS map at its own (25 um in x, 25 um in y), each 2 pixels per um, blue for no drop and red for the worst drop of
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
