Closure pass: hold buffers, SRAM clock gates, scan ports, shift hold and the upper grid
=======================================================================================

The frozen RTL (commit edde08a) and the flow of commit 2c4aa95, built from a
clean checkout with an empty build folder at 8 threads, through routing, then
the final stage and one whole ``signoff run`` with the power virus of commit
3b31e67 (flow inputs unchanged from 2c4aa95). Our own checks ran beside it.
The ECO stage (commit 044510c) was then run on a copy of the routed database,
as a trial of the stage; that ECO'd copy was not taken through sign-off.

Causes and fixes
----------------

**Hold buffers.** route_w6u inserted 5,477 hold buffers at the tree stage and
74 at global routing. Following each buffer chain to its endpoint on the
route_w6u tree database gives 5,008 chains ending on scan inputs (SI), 95 on
scan inputs and logic, 94 on logic, 10 on D pins, 1 on SE, and none on an
SRAM input, so the record of route_w6u was wrong to name the SRAM inputs.
With every hold buffer removed from that database, the SI hold slack at the
tree stage was::

    below 0 ps   72      0 to 5 ps   147     5 to 10 ps   408
    10 to 15 ps  1,306   15 to 20 ps 2,910   20 to 25 ps  1,191

So about 4,800 of the scan buffers were there for the flow's 20 ps
``HOLD_SLACK_MARGIN`` alone, not for a miss. Re-stitching the chains after
the tree, which would cut the 72 real misses further, was not tried. The
margin is now 5 ps (the gap between the flow's estimate and extraction on
these short hops), and the ECO stage repairs what extraction still shows with
6 ps (a top's flat timing).

**SRAM clock gates.** An SRAM clock pin loads 25 fF, which an ICGx1 drives at
about 400 ps. Timing the route_w6u gate of bank 1 with each size in its place
(sign-off's SS extraction) gave::

    ICGx1 R 408 ps   ICGx2 R 209   ICGx3 R 144   ICGx4 R 111
    ICGx5 R 93       ICGx4 L 91    ICGx5 L 76

The pre-CTS script now swaps each of the twelve gates for ``ICGx5_ASAP7_75t_L``
and puts it 2.2 um off the macro edge on the clock pin's row, in the channel
that the pin faces. The tree builder keeps the tree it built before: a root
``BUFx12f``, the four buffers of the list, sink clustering, the gates on a
macro tree of their own. It balanced that tree against the register tree with
four delay buffers on the gates' side (CTS-0036), where route_w6u had needed
two on the registers' side to wait for the slow ICGx1.

**Scan ports.** The chains are stitched after the flow has buffered its ports,
so every scan port now gets a ``BUFx2_ASAP7_75t_R`` at stitching, placed on the
port. The floorplan check follows the chains through buffers.

**Hold in shift.** A second session after the tree stage reads the shift SDC
alone and repairs hold: it found ``rst_l2_n`` at -46.3 ps and two more
endpoints, and inserted 6 buffers.

**Upper grid.** Each VSS pad met one M8 to M9 via. M8 and M9 now give each rail
a 1.6 um strap every 5.4 um (they were 10.8 and 12.5 um), so a 16 um pad covers
about nine via arrays of its own rail. On the route_w6u cells and power, with
the grid rebuilt in place, our IR check went from 3.89% (VSS, 3 vias at the
worst offset) to 1.44% (VDD, 27 vias). M5 to M7 were not changed, since global
routing uses M7 at 0.7% and the drop is now set by the distance to the pads.

**Slew margin.** ``SLEW_MARGIN`` = 10, since extraction put long walker nets up
to 6% over the limit that the estimate had met.

Flow results
------------

Tree stage: 270 hold buffers for 318 endpoints, setup +56.4 ps. Shift pass:
6. Global routing: 64 hold buffers, setup +42.8 ps, no overflow (M2 the
fullest at 33.4%). Detailed routing: 13,453, 1,578, 985, then 4 and 0
violations, about an hour at 8 threads.

================================  ===================  ===================
item                              route_w6u            route_w6v
================================  ===================  ===================
hold buffers (tree, shift, GRT)   5,477 + 0 + 74       270 + 6 + 64
instances                         48,467               43,345
cells, taps, macros               44,893, 3,562, 12    39,771, 3,562, 12
cell area                         6,213.7 um2          5,843.9 um2
utilization                       56.4%                54.8%
setup, SS                         +42.4 ps             +38.6 ps
hold, worst of modes, SS/TT/FF    -45.9 ps (shift SS)  -0.36 ps (FF)
slew misses                       23                   0 (worst 301.9 ps)
ports without a buffer            4                    0
clk_l2 skew, SS / FF (own)        49.1 / 54.1 ps       52.5 / 53.6 ps
IR drop, sign-off (x75 y25)       4.17% (at x25 y25)   1.55% VDD, 1.00% VSS
IR drop, own, worst offset        3.89%                1.47% (VDD, x75 y25)
power, SS, workload run           38.3 mW              38.7 mW
SLVT                              0.08%                0.09%
================================  ===================  ===================

The route_w6v power run is the new virus (665.5 prefetches per 1,000 cycles).

Clock tree by sink group, sign-off's extraction (``make clock-report``)::

    corner slow
    clock  group                 sinks  levels     min    mean     max
    clk_l2 SRAM clock gates         12       7   260.6   261.5   262.8
    clk_l2 SRAM clock pins          12       8   317.8   320.6   323.0
    clk_l2 u_filter               1637       8   337.4   351.0   364.8
    clk_l2 u_issue_queue           756       8   334.6   347.9   365.1
    clk_l2 u_registers             639       8   340.7   349.9   361.0
    clk_l2 u_train/g_walker       2508       8   328.6   347.9   372.9
    clk_l2 u_train/u_index         446       8   334.5   343.6   354.9
    hclk   u_ahb_slave              67       2    62.4    64.1    65.2
    corner fast
    clk_l2 SRAM clock pins          12       8   184.5   186.3   188.8
    clk_l2 u_train/g_walker       2508       8   211.9   224.9   240.8

The SRAM clock pins arrive 10 ps ahead of the earliest register at SS and
27 ps at FF, which helps hold at the SRAM inputs.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed. The misses:

* Hold, both modes, FF, one endpoint::

      fail hold/func/FF: -0.00036 ns (at least 0), scan_in[1] to u_train/u_index/lookup_lap[1]$_DFF_P_/SI

* The pending rows of slew, port buffers and IR failed, because nothing fails
  under them any more, and they have been removed.
* The record check failed, because runs/signoff.csv still held route_w6u's
  figures and the new virus's. The whole run now writes them (``--record``).

DRC (0 violations, 48,378 markers of rules that stock blocks also break),
LVS, equivalence, crossings, gate-level simulation, coverage (99.7% lines,
99.6% branches), mutants (26 of 30, 19 of 20 in control), power and IR pass.
Own checks: scan shift through all 16 chains, four-state reset, skew,
utilization, SLVT and IR offsets pass.

ECO trial
---------

``make eco`` on a copy of the routed database read, before any change::

    ECO before func SS hold_ps 12.4 misses 0 under_margin 0
    ECO before func FF hold_ps 0.2 misses 0 under_margin 64 (scan_in[1] to u_train/u_index/lookup_lap[1]$_DFF_P_/SI)
    ECO before func SS setup_ps 38.6
    ECO before func slew_violations 0

It added 64 ``BUFx2_ASAP7_75t_R`` for hold and one buffer in
``repair_design``, and rerouted 65 nets::

    ECO placed func FF hold_ps 6.1 misses 0 under_margin 0
    ECO functional shift FF hold_ps 6.0 misses 0 under_margin 0

The one detailed route of the stage rerouted 130 nets and ended with no
violation (105 after the first pass over the block, which alone took about
22 minutes at 6 threads). After routing, from the stage's own extraction::

    ECO after func SS hold_ps 20.9 misses 0
    ECO after func FF hold_ps 5.8 misses 0 under_margin 1 (haddr[2] to u_ahb_slave/request_word[0]$_DFFE_PP_/D)
    ECO after shift SS hold_ps 23.0 misses 0
    ECO after func SS setup_ps 38.6

The trial's database was not taken through the final stage or sign-off. The
release run (release_1_0) runs the stage as part of ``make signoff``.

Hand-off views
--------------

``make views`` and ``make views-compare`` ran on the route_w6v database after
the own checks, and both passed. The SS models against the flat netlist and
SPEF at SS, tolerance 3 ps (ps; slack for inputs, arrival at the port for
outputs; no compared path runs through an SRAM, so none is an estimate)::

    mode   port               check  figure          flat_ps  model_ps  difference_ps
    func   trn_valid          setup  slack           499.40   499.40    0.00
    func   trn_valid          hold   slack           -188.06  -188.06   0.00
    func   trn_line_addr[45]  setup  slack           709.82   709.82    0.00
    func   trn_ready          setup  arrival         458.33   457.56    -0.77
    func   trn_ready          hold   arrival (late)  449.79   448.98    -0.81   early arrival 395.3
    func   pf_ready           setup  slack           444.45   444.45    0.00
    func   pf_valid           setup  arrival         585.60   585.30    -0.30
    func   pf_valid           hold   arrival (late)  574.65   574.34    -0.31   early arrival 447.2
    func   pf_line_addr[45]   setup  arrival         410.72   409.53    -1.19
    func   haddr[2]           setup  slack           1854.78  1854.78   0.00
    func   hwdata[0]          hold   slack           -12.58   -12.58    0.00
    func   hrdata[0]          setup  arrival         196.69   195.98    -0.71
    func   hreadyout          setup  arrival         188.45   187.98    -0.47
    func   scan_in[0]         setup  slack           743.48   743.48    0.00
    func   scan_out[0]        setup  arrival         511.21   510.48    -0.73
    shift  scan_in[0]         setup  slack           6045.48  6045.48   0.00

A model keeps one clock-to-output arc, the late one, so its hold figure at an
output is the late arrival; the true early arrival (right) is up to 127 ps
earlier on ``pf_valid``. On route_w6u, whose scan outputs had no buffer,
``hreadyout`` (which shares its flop with ``scan_out[15]``) was 67 ps off in
its model; with the scan ports buffered it agrees within 0.5 ps.
