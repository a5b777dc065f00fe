Clock trunk trial
=================

The planned clock tree runs ``clk_l2`` from the west pin through repeaters to
the centre of the block, then through three levels of equal segments (94, 47
and 23.5 um either side) to eight taps, and lets the tree builder make the
leaves under each tap. flow/scripts/clock_trunk.tcl builds that trunk with
``insert_buffer``: each sink goes to the tap nearest to it in x, and the tap
nets are handed to ``clock_tree_synthesis -clk_nets``. On the placed database
of place_w6u (commit e8de322) the taps took 706 to 1,542 sinks each.

The tree builder then skipped every tap net::

    [INFO CTS-0095] Net "clk_l2_tap_05187" found.
    [WARNING CTS-0105] Net "clk_l2_tap_05187" already has clock buffer clk_l2_tap_05201. Skipping...
    [INFO CTS-0008] TritonCTS found 1 clock nets.

so each tap buffer was left driving its 600 to 1,500 sinks directly, with
slews of 400 to 500 ps and SRAM clock arrivals near 900 ps at SS::

    669  444.05  515.90  141.50  384.29 ^ clk_l2_tap_15202/Y (BUFx12f_ASAP7_75t_L)
      1   25.22  387.26  511.71  896.00 ^ u_train/u_index/g_way[1].u_way/u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

A trunk cell outside the tree builder's buffer list (BUFx16f) and a clock
defined on each tap pin gave the same CTS-0105 skip. The tree is now built by
the tree builder from the two clock ports (``GREENSTONE_CLOCK_TRUNK = 0``),
with the nets behind the SRAM clock gates left out so that each gate drives
its SRAM directly. The trunk script stays in the flow behind that setting.
Skew over every sink is measured by our own check (``make skew``) on the
tree that the flow builds.
