Placement at six walkers
========================

The second pass through global placement, at commit bcb65e1: ``WALKERS = 6``
and the settings copied into a second register at the top level. NUM_CORES 8,
about 22 minutes from synthesis to the placed database.

==========================  ===================================
item                        value
==========================  ===================================
stage reached               global placement
core                        363.7 x 66.2 um (5.49:1)
utilization                 52.8% (cells, taps and macros)
cells                       38,100 (taps and macros aside)
SLVT share                  0%
worst setup slack, SS       -278.6 ps
total negative slack, SS    -23,291 ps
failing endpoints           116, all inside replay
scan chains                 15 chains over 6,227 clk_l2 flops, 63 hclk flops
==========================  ===================================

The settings path from the register file is gone from the list. What is left
is inside replay, where the rotating choice among the six walkers drives the
load of the holding registers::

    -278.6  10 levels  331.2 um  u_replay/last[2] -> u_replay/held_trigger[38]/D
    -250.7   9 levels  326.2 um  u_replay/last[2] -> u_replay/held_deltas[35]/D

With six walkers the choice is a rotating priority over six requests,
followed by a six-way select of about 120 bits each from walkers placed over
the middle of the history row, 330 um away from replay at the east end. The
fix is to decide the next walker one cycle ahead into a one-hot register, so
that the select is a plain AND-OR from flops, and to give the wire its own
cycle. The walker, arbiter and index paths all had positive slack.

Not checked: hold, clock tree, routing.
