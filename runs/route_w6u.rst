First full pass: clock tree, routing, GDS and a whole sign-off run
==================================================================

The frozen RTL (commit edde08a) and the flow of commit 32ae433, from
synthesis through the placement of place_w6u to a routed, filled database and
GDS, then one whole ``signoff run`` in the ``func`` and ``shift`` modes at SS,
TT and FF, with our own checks beside it.

Clock tree
----------

The tree builder made the whole tree from the two clock ports, because it
skips the tap nets of our own trunk (see cts_trunk). It split clk_l2 into a
tree for the twelve SRAM clock gates (3 levels) and one for 6,984 register
sinks (600 leaf buffers, 6 to 7 levels)::

    [INFO CTS-0098] Clock net "clk_l2_regs"
    [INFO CTS-0099]  Sinks 6984
    [INFO CTS-0100]  Leaf buffers 600
    [INFO CTS-0102]  Path depth 6 - 7

After the tree the flow reads the SDC again, so that port budgets count from
the built tree, and repairs timing: setup +41.7 ps, and 5,477 hold buffers for
5,158 endpoints. (The SRAM inputs were named here among them. Following each
buffer chain to its end, in route_w6v, found 5,008 of them on scan inputs and
none on an SRAM input.) Global routing added 74 more, with no overflow (18% of the routing
resources used, M2 the fullest at 33%). Detailed routing ended with no
violation after four iterations (13,119, 1,519, 954, 40, 0).

==============================  ===========================================
item                            value
==============================  ===========================================
instances                       48,467 (44,893 cells, 3,562 taps, 12 macros)
fill and decap cells            70,436
utilization                     56.4% (53.9% after placement)
SLVT                            35 cells (0.08%)
clk_l2 skew, every sink         49.1 ps at SS, 54.1 ps at FF
clk_l2 latency                  338 to 387 ps at SS, 184 to 238 ps at FF
router violations               0
==============================  ===========================================

Sign-off
--------

Setup is met everywhere, with a worst slack of +42.4 ps in ``func`` at SS on
extracted parasitics. Lock, design, bench, size, placement, grid, macros,
crossings, equivalence, corners, parasitics and LVS pass (LVS in the tool's
trace of metal and vias, since the kit has no LVS deck). The misses:

* Hold in ``func``, one endpoint at every corner::

      fail hold/func/SS: -0.01714 ns (at least 0), scan_in[5] to u_train/g_walker[4].u_walker/entry_line_addr[9]$_DFF_P_/SI

  The chain was stitched after placement from a port straight to a flop over
  a long wire, and the hold buffers that the flow inserted before routing did
  not cover the routed wire.
* Hold in ``shift``, 21 endpoints, -216 ps at SS, all on the bridge's held
  words (``u_ahb_slave/request_*`` to ``u_ahb_target/access_*``). The shift
  constraints carried the bound on the synchronizers but not on the held
  data. With that bound added (commit e681a53) the timing check, run again on
  the same database, left ``rst_l2_n`` into its synchronizer (-45.9 ps),
  and the ``scan_in[5]`` path of ``func``. Cutting the reset pin's hold check
  in shift as well, as the functional mode does, was tried (commit 1f078db)
  and dropped: the early check then fails (``fail port_hold: 1 ports are
  timed against a clock for setup, with hold cut ... rst_l2_n``), since the
  shift budget times the pin against clk_l2. The reset path stays a hold
  miss in shift until the flow repairs hold on the shift constraints too.
* Slew: the twelve SRAM clock gates (``ICGx1``) drive their SRAM clock pin at
  384 to 408 ps against the SRAM's 320 ps limit, and eleven walker 5 pins are
  up to 24 ps over. The next pass sizes the gates up and places each beside
  its SRAM's clock pin.
* Port buffers: ``scan_in[5]``, ``scan_out[0]``, ``scan_out[1]`` and
  ``scan_out[15]`` meet a flop with no buffer, for the same reason as the
  hold miss. The next pass buffers every scan port when the chains are
  stitched.
* Structure: 33 inputs are unread (AHB-Lite ``hburst``, ``hprot`` and
  ``hmastlock``, which the register port ignores, among them) and are not yet
  listed with their reasons.

* IR drop. The whole run fed each rail at the block's own M9 pins (29 shapes
  a net) and read 0.53%. Fed at the bumps instead, at each of the eight array
  offsets (``make ir-offsets``, with each instance's power from the sign-off
  workload run), VSS misses at every offset of 25 um in y::

      offset x  0 y 25 VSS: 4 pads,   4 vias, worst 17.05 mV (2.707%)
      offset x 25 y 25 VSS: 3 pads,   3 vias, worst 24.50 mV (3.888%) at 27.1300, 22.9440 um
      offset x 50 y 25 VSS: 4 pads,   4 vias, worst 17.95 mV (2.849%)
      offset x 75 y 25 VSS: 4 pads,   4 vias, worst 17.12 mV (2.718%)

  The worst offset's feed points are now the sign-off configuration's power
  sources, and its ir check, run again on the same database, reads::

      fail drop/VSS: 4.1673 % (at most 2.4), 26.3 mV at u_train/u_index/g_way[0].u_way/u_ram (27.13, 22.944)

  Each VSS pad meets a single M8 to M9 via, and at that offset the west end
  is 50 um from the nearest VSS pad (picture route_w6u_ir.png, VSS at the
  worst offset, red is the largest drop). The grid needs denser M8 and M9
  straps, so that every pad meets several vias of each net.

Power in the workload run is 38.3 mW at SS, 23.0 mW of it in the macros (an
estimate, as their views are typical only). DRC passes (33,980 markers of
rules that stock blocks also break are not judged), and so do LVS, gate-level
simulation on the final netlist, coverage and mutants. Our own checks on the
final database: skew 49.1 ps at SS and 54.1 ps at FF, utilization 56.4%,
SLVT 0.08%, the scan shift through all 16 chains and the four-state reset
simulation pass; the IR offsets check fails as above.
