greenstone-pf integration notes
===============================

greenstone-pf is the L2 delta-correlation prefetcher of one core, a flat ASAP7
block with twelve SRAM macros that the chip places 128 times. These notes give
what chip integration needs to place, clock, power and time it. Measured
figures come from the release 1.3.1 build (run release_1_3_1, commit
6a24f83), unless a figure names another run.

Hand-off views
--------------

``make views`` writes the views from the final routed database, after the ECO
stage, into ``build/views/``, and ``make signoff`` runs it before the sign-off
run. The views that chip integration reads are committed in ``views/``, each
with a header naming its generator, and the sign-off run's ``rebuilt`` check
compares them with the ones just built. The committed set was built from the
database of run release_1_3_1, whose ``make signoff`` at the release commits
rebuilt every file of it byte for byte. The GDS (65.2 MB) and the SPEF (66.6
MB) are not committed because of their size; runs/release_1_3_1.rst gives
their sizes and a checksum of the GDS.

==========================================  ===========  ======================================
file                                        format       contents
==========================================  ===========  ======================================
``greenstone_pf.gds``                       GDS          filled layout with the SRAMs merged
                                                         (``build/views/`` only)
``greenstone_pf.lef``                       LEF          abstract: signal pins, M1 to M7
                                                         obstructions, M8 and M9 straps as VDD
                                                         and VSS pins
``greenstone_pf_func_ss_early.lib`` ...     Liberty      an early and a late model for each
                                                         mode (``func``, ``shift``) and corner
                                                         (SS, FF)
``greenstone_pf.v``                         Verilog      netlist for simulation and STA
``greenstone_pf.lvs.v``                     Verilog      netlist with supplies, taps and fill
                                                         (``build/views/`` only)
``greenstone_pf_nominal.spef``              SPEF         extraction with the kit's single RC set
                                                         (``build/views/`` only)
``greenstone_pf_func.sdc``, shift           SDC          the constraints of each mode, for
                                                         timing the block flat
``greenstone_pf_ir.txt``                    text         static IR drop of the virus run, by
                                                         rail and bump offset, with drop maps
==========================================  ===========  ======================================

Timing models
~~~~~~~~~~~~~

Each mode and corner has two libraries with the same cell. The early one
carries the earliest clock-to-output delay of every output, for hold at the
top, and the late one the latest, for setup. The top must read both for the
block's corner, the early one for its min analysis and the late one for its max
analysis. In OpenSTA that is::

    read_liberty -min views/greenstone_pf_func_ss_early.lib
    read_liberty -max views/greenstone_pf_func_ss_late.lib

Read alone, the late library is optimistic for hold at the top by up to
141 ps (``pf_valid`` at SS, run release_1_2). Both libraries carry the same input setup and
hold constraints. Each model is written in a session of its own corner, from a
copy of the mode's SDC without the driving cell and the output loads. Its
clock-to-output tables are measured at the port with each table load, so the
block's wire from the output driver to the pin is counted, and the index is the
top's load alone. The models carry no derate.

``make views-compare`` times every port of both modes at SS and at FF twice:
the models inside a one-instance top, and the flat netlist with its SPEF under
the same constraints. Hold is judged on the early models and setup on the late
ones, within 3 ps. The worst difference is 0.22 ps.
``views-compare-bad`` builds release 1.1's kind of model, whose early library
carries the late tables, and the comparison must fail on its hold figures.
``views-model-bad`` gives the model generator's own checks three bad inputs
(early and late tables exchanged, the early library at another nominal
temperature, the bound of ``rst_l2_n`` missing from its timing report), and
each must stop the model's session.

The SRAM macros have only a typical timing view, which we derate by 10% at SS
and FF, so every figure that passes through a macro is an estimate.

Constraints
~~~~~~~~~~~

The hand-off SDC of each mode is plain SDC, for timing the block flat with
``greenstone_pf.v`` and its SPEF. Times are in ps and capacitances in fF. The
port budgets count from a reference register clock pin, chosen as the register
whose clock arrives nearest the mean arrival over the clock's registers at both
SS and FF. The SDC gives those means and the pin's arrival beside the budgets
(in ``func``, clk_l2 at 404.7 ps at SS and 257.8 ps at FF). ``make
handoff-sdc-check`` reads it in a plain ``sta`` session with only the kit
Liberty, and compares every port's setup and hold slack with the mode's own SDC
as sign-off reads it. They agree within 0.46 ps in both modes at SS and FF.
With the reference pins removed, so that budgets count from the clock ports,
the check fails by up to 392 ps (``handoff-sdc-check-bad``, run release_1_2).

IR results
~~~~~~~~~~

``greenstone_pf_ir.txt`` (``make views-ir``, after ``make ir-offsets``) holds,
for each rail, the worst static drop at 1x and 1.25x the virus power at each of
the eight bump offsets, the worst location, the virus power by group, and a
drop map of each rail at its worst offset in 5 um bins. doc/power.rst explains
the bump model.

Abstract
~~~~~~~~

``make abstract-check`` reads the LEF and the GDS and checks the outline and
every pin's name, layer and position against the GDS labels and pin shapes.
The M8 straps of VDD and VSS have no label in the GDS, so only their drawn
metal is checked there. ``abstract-check-bad`` moves one pin in the LEF and
must fail. ``make gds-digest`` gives a SHA-256 of the GDS with its time stamps
zeroed, since two builds of the same database differ only there.

Outline and routing layers
--------------------------

The core is 355.6 x 64.8 um and the die 360.0 x 69.1 um (5.49:1, long side
east-west, 54% utilization at the floorplan, 55.8% routed). The twelve
macros sit in one row along the south edge. Signals and clocks are routed on
M2 to M7. M8 and M9 carry power straps alone.

The 243 signal pins sit on two edges: 131 on M4 on the west edge and 112 on
M5 on the north edge.

The south edge faces the L2 data arrays and carries no pins. The east edge has
none either. The training and prefetch ports are on the north edge, facing the
L2 miss and request queues, and everything else is on the west end.

Ports and budgets
-----------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers (see Clocks). The block keeps the rest
of the period, so it has 611 ps from a clk_l2 input to its register and 666 ps
from its register to a clk_l2 output, before uncertainty. Every input is timed
as driven by ``BUFx4_ASAP7_75t_R``.

North edge, in the ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - ports
     - dir
     - budget
     - load
   * - ``trn_valid``, ``trn_line_addr[45:0]``, ``trn_pc_sig[15:0]``
     - in
     - 500 ps input on clk_l2
     -
   * - ``trn_ready``
     - out
     - 445 ps output on clk_l2
     - 5 fF
   * - ``pf_valid``, ``pf_line_addr[45:0]``
     - out
     - 445 ps output on clk_l2
     - 5 fF
   * - ``pf_ready``
     - in
     - 500 ps input on clk_l2
     -

``trn_*`` sit above the intake, near the west end of the edge, and ``pf_*``
above the issue queue at the east end.

West edge, in the ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - ports
     - dir
     - budget
     - load
   * - ``clk_l2``, ``hclk``
     - in
     - clocks
     -
   * - ``rst_l2_n``
     - in
     - asynchronous, bounded to one clk_l2 period
     -
   * - ``hresetn``
     - in
     - 2.0 ns input on hclk
     -
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     - 2.0 ns input on hclk
     -
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 2.0 ns output on hclk
     - 10 fF
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - none (``scan_en`` held low)
     -
   * - ``scan_out[15:0]``
     - out
     - none
     - 10 fF

In the ``shift`` mode every port, scan ports included, has 4.0 ns in and out
and a 10 fF load.

Clocks
------

======  ========  =================  ================  ===========
clock   period    setup uncertainty  hold uncertainty  shift mode
======  ========  =================  ================  ===========
clk_l2  1.111 ns  33 ps              8 ps              10 ns
hclk    4.0 ns    120 ps             8 ps              10 ns
======  ========  =================  ================  ===========

The two clocks are asynchronous. Every crossing between them is synchronized
inside the block. Other periods work as long as clk_l2's period is at most 1.5
times that of hclk. With a slower clk_l2, the clk_l2 side of the register bridge
can see the hclk side's running flag and its first request rise in the same
sample after both resets. It then never arms, and that first transfer holds
``hreadyout`` low until ``rst_l2_n`` is asserted. At 10 ns against 4 ns this
happens at some phases of the two clocks.

Skew over every clk_l2 sink, SRAM clock pins included, is specified at 80 ps
at SS and FF. Release 1.3.1 has 68.2 ps at SS and 48.3 ps at FF over its
6,602 sinks (release_1_3_1, ``make skew``).
The registers on port paths lie within 56 ps (5% of the period) of the mean clock
arrival, and the port budgets count from that mean. For the chip this means
the block behaves as if its port registers were clocked at one insertion delay,
which the Liberty model carries. The clk_l2 insertion delay at the port
registers is 405 ps at SS and 258 ps at FF on their mean, and over every
sink it spans 395 to 466 ps at SS and 248 to 299 ps at FF (release_1_3_1,
``make clock-report`` with the sign-off SPEF), with the SRAM clock pins inside
that span. The hclk insertion delay is 111 ps at SS.

Behind the port, 107 register clock gates in the RTL and 12 SRAM clock gates
close the clock of every register bank and SRAM that does not load in a
cycle. They reach 6,032 of the 6,589 flops. ``scan_en`` opens every gate, so
the chains shift through every flop, and each gate's enable holds the
synchronous reset, so a reset clears the gated registers in its first cycles.
The chip's clock need not run any differently for them.

Both clocks must run during a reset, because the registers use synchronous
resets.

Resets
------

``rst_l2_n`` may be asserted and released asynchronously at the pin. Inside, it
passes through two plain flops, so both its assertion and its release take
effect on clk_l2 edges, and that synchronized reset holds ``trn_ready`` and
``pf_valid`` low through registers. The L2 therefore never sees those ports
change between clock edges. ``trn_ready`` and ``pf_valid`` are low from the
second clk_l2 edge that samples ``rst_l2_n`` low, so events and prefetches can
still transfer at the first two such edges, and the reset then discards those
events with the rest of the training state.

``hresetn`` is released on an hclk edge, as AHB-Lite defines it. It drives the
hclk registers directly and is timed as an hclk input with the 2.0 ns budget.
While it is low, ``hreadyout`` is high and ``hresp`` low.

==========  ===================================
reset       minimum length
==========  ===================================
rst_l2_n    32 clk_l2 cycles and 4 hclk cycles
hresetn     32 clk_l2 cycles and 4 hclk cycles
==========  ===================================

Each domain can be reset alone:

* ``rst_l2_n`` alone clears the training, walking and prefetch logic and the
  registers. While the index table is swept, ``trn_ready`` stays low: counting
  as edge 1 the first clk_l2 edge that samples ``rst_l2_n`` high, it rises at
  edge 259, so the first event can transfer at edge 260. AHB transfers get ERROR
  while the reset lasts, and every transfer from the fourth hclk cycle after
  release on completes normally.
* ``hresetn`` alone clears the AHB side. Training and prefetching go on, and a
  write that the clk_l2 side has already seen takes effect.

Scan
----

The block has full scan on 16 chains, with ``scan_in[15:0]``,
``scan_out[15:0]`` and ``scan_en``. Chains 0 to 14 hold clk_l2 flops and
chain 15 holds the hclk flops. The scan flop (``SDFH``) has only a QN output,
so the data inverts at each flop along a chain, and the pattern generator must
allow for that. Shift runs at 10 ns on both clocks.

``scan_en`` must be held low in functional operation. While it is high the
clock gates are forced open and every SRAM chip enable is held low. The reset
synchronizers and the crossing synchronizers are not on any chain. The SRAM
macros are not tested through the chains, and the block has no memory test of
its own.

Power
-----

The rails are ``VDD`` and ``VSS``. The grid has M1 and M2 rails, M5, M6 and M7
straps, and M8 and M9 straps for power alone. The block expects one bump array
on a 50 um pitch in both directions over it, with VDD and VSS sites in a
checkerboard, so bumps of one rail are 70.7 um apart on the diagonal and
100 um apart along a row. A 376 x 68 um block covers about ten sites, which is
about five per rail. Each bump is a 16 um pad on the M9 straps below it.

The chip sets where the array falls on the block, so IR drop is analysed with
the array shifted by 0, 25, 50 and 75 um in x and 0 and 25 um in y, and the
worst case counts.

The block holds static drop to 3% per rail at 1.25 times the power-virus power,
which is 18.9 mV at 0.63 V. Because static drop is linear in current this is
checked as 2.4% (15.1 mV) at the virus power. That 3% is this block's share of
the supply budget. In the chip the drops of the levels add, so the chip's own
grid and the package drop come on top of it and must fit in what remains.
The virus run gives 31.4 mW at SS (8.0 mW in the standard cells), and the
worst offset (75 um in x, 25 um in y) drops 1.54% on VDD, 1.93% at 1.25
times the power. With training idle the block draws 14.7 mW. doc/power.rst gives
every offset and rail. The SRAM power is an estimate, because the macros have
a typical view only.

Besides the macros' Liberty power, the power analysis counts 1.0 mW for each of
the eight ``fakeram_256x64`` and 0.6 mW for each of the four
``fakeram7_256x32``, which is 10.4 mW a block.

128 copies
----------

Every figure of the block is paid 128 times on the chip. The dies take
3.18 mm2 (128 x 24,881 um2), 40,826 instances a copy (36,487 cells, 792
spares, 3,535 taps and 12 macros, fill aside), the virus power comes to 4.02
W at SS, the fixed SRAM power above to 1.33 W of it, and the idle power to
1.88 W. The dense M8 and M9 straps cost
no signal track. M5 to M7 keep their straps at 5.4 and 10.8 um, since each
strap there is paid in signal tracks in all 128 copies and the drop no longer
needs them.

Metal-only fixes
----------------

A logic fix found after tape-out is made in the metal masks alone, so all 128
copies keep their base layers. The block carries 18 clusters of spare cells
for this (specification, section Spare cells): every register with a
synchronous reset has an unused spare of every kind within 70 um. One cluster
holds 42 spares (four flops, 38 gates of 16 kinds), which is enough for a fix
of about 20 gates and up to four flops, and a larger fix takes spares from the
neighbouring clusters as long as each lies within reach of the registers it
serves. A fix that needs more of one kind than the clusters within reach hold,
or a cell in a place where no spare stands, cannot be made in metal and needs
a new base.

A fix is a folder under ``eco/`` that holds:

* the RTL change as a patch (``rtl.patch``), and the testbench and reference
  model change that sees it (``bench.patch``);
* ``cells.eco``, the rewiring, in lines of four kinds: ``use NAME KIND NEAR``
  takes the nearest free spare of a kind to an instance, ``net NAME`` makes a
  net, ``connect CELL PIN NET`` moves a pin onto a net, and ``cell`` adds a
  cell, which is a change of the base and is refused unless
  ``ECO_METAL_ALLOW_BASE_CHANGE=1`` is given.

The project's own ``rtl/``, ``tb/`` and ``model/`` stay as released.

``make eco-fix ECO_FIX=NAME`` copies the project without ``build/``, applies
the patches to the copy, puts the released database in the copy's base,
synthesizes the patched RTL, and runs ``make eco-metal`` there. That stage
reads the released database, applies ``cells.eco``, takes the wires off the
nets whose connections change, routes those nets alone while every other net
stays as released, and writes a database, GDS, netlist and SPEF in a flow
variant of its own (``metal``). It adds, moves, resizes and removes no cell,
fill included, and stops if the base differs. The sign-off configuration
``signoff/greenstone_pf_metal.toml`` then judges the copy with ``[frozen]``
against the released database (ports, placement, base layers, pins, pin order
and outline kept) and equivalence against the patched RTL:
``signoff run signoff/greenstone_pf_metal.toml --only
frozen,equiv,rtl,gatesim,timing,routing,drc,lvs``. ``make eco-metal-views``
writes the hand-off views of the fixed block.

The router works on the changed nets alone, with every other net held as
fixed wiring, and the written database is checked again around them. A marker
between a rerouted net and a neighbour frees that neighbour for the next of
up to three rounds. The index fix needed two on run spares_1_3a's layout
(run eco_trial), where it freed one clock leaf, and one on release 1.3's. On
release 1.3.1's it took two and left one M3 corner-to-corner spacing against
a clock leaf net that the stage's own check did not see and sign-off's
routing and DRC checks did (runs/release_1_3_1.rst).

Known limitations
-----------------

* In OpenSTA with the kit Liberty, ``scan_en`` held at 1 disables the clock
  gates' CLK to GCLK arcs, whose Liberty arc carries a ``when`` condition. In
  ``shift`` a plain ``sta`` session with the hand-off SDC therefore clocks
  only the 557 registers outside the gates and times 64 of the 243 ports, and
  the shift SDC's reference pins are chosen among those registers. The
  timing models are built with ``scan_en`` free in ``shift`` for that reason.
* ``rst_l2_n`` is bounded by ``set_max_delay`` with clock latency ignored.
  Its setup constraint in the models is set so that a top with the same bound
  sees the block's own slack. A top that times it as a plain synchronous
  input, without that bound, is pessimistic by 315 ps at SS and 205 ps at FF.
* ``make views-compare`` compares arrivals and slacks at the specified loads
  of 5 and 10 fF. The models' output transitions, and their tables at loads
  outside 1.44 to 11.52 fF, where they extrapolate, are not compared with the
  flat layout.
* The SRAM timing and power views are typical only. Paths through a macro
  carry a 10% derate at SS and FF, and the macros' 23.3 mW is an estimate.
* The SRAMs are not on the scan chains and the block has no memory test.
* The clock trunk of the plan (DR-7 in the design review) was not built.
* The index epoch repeats after 4,096 laps of the ring (about 18.6 ms at the
  full event rate), which can cost useless prefetches but no error of
  function.
* The IR analysis is static and models no package or bump resistance.
* The hand-off SDC counts each clock's port budgets from one register clock
  pin, while the mode SDC takes the pin nearest the mean at each corner. Port
  slacks read in plain ``sta`` differ from sign-off's by up to 0.46 ps in
  release 1.3.1 (``make handoff-sdc-check``, 1 ps allowed).
* A metal-only fix has been tried only near a cluster (10 to 19 um from the
  changed registers, runs eco_trial, release_1_3 and release_1_3_1), and on
  release 1.3.1 it did not come out clean. The farthest control
  registers lie 51 um from a spare in release 1.3.1 and have no trial. A fix of 18 spares and 41 nets in
  the replay corner did not route clean in three rounds with the other nets
  held, so a fix in a dense corner may need more of its neighbours freed, or
  a full reroute of the metal.
