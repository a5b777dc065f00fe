eco_trial: metal-only fixes on the spares
=========================================

Run eco_trial tries the metal-only fix stage on the final database of run
spares_1_3a, unreleased, each fix in a patched copy of the project made by
``make eco-fix`` at 8 threads (the index fix with the stage of commit
06453a1, the others with later commits, named below). The RTL and testbench
patches stand in ``eco/``; the project's ``rtl/``, ``tb/`` and ``model/`` are
not changed.

The fixes
---------

``eco/index`` makes previous-lap heads dead in the last 64 slots of a lap. In
that tail every head left from the previous lap lies less than 64 slots ahead
of the insert pointer, and a walk from it reads entries that the next inserts
overwrite. One new flop samples ``&slot[10:6]``, and the liveness of each way
becomes ``lookup_live[w] & (lookup_older[w] | ~lookup_tail)``: 11 gates and
the flop. With its bench patch, the ``stale`` run sends two PCs into lap 0 at
slots 2,040 and 2,045 and checks that slot 1,983 of lap 1 still starts a walk
and slot 1,984 does not. With the bench patch alone the run fails
(``lap tail WALKS reads 1, expected 0``); with both patches all twelve runs
pass.

``eco/trial`` withholds the trigger as a replay candidate after a zero first
delta (18 gates and a flop). ``eco/overflow`` withholds every candidate equal
to the trigger, which takes six flops and 17 XOR gates, more XOR gates than
the clusters within 70 um of the replay registers hold.

Results of the index fix
------------------------

The stage bound 12 spares of the index cluster, 9.7 to 15.8 um from
``resolve_live[0]``: nand3 1, nand2 1, nor2 1, dff 1, or2 2, and2 2, oai21 2,
inv 2. The changed registers (``resolve_live[3:0]``, and ``slot[10:6]``,
read) lie 10 to 16 um from the cluster, so the fix tests a short reach; no fix
was tried at the farthest control registers (``lap[*]``, 63 um from a spare).

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
setup WNS at SS (sign-off)             +39.5 ps        +38.2 ps
hold, worst (FF, sign-off)             +5.5 ps         +5.5 ps
nets rerouted                          --              28
wire of those nets                     104.5 um        369.1 um
cells added, removed, resized, moved   --              0, 0, 0, 0
=====================================  ==============  ==============

The first routing round rerouted the 27 changed nets with every other net
held and the router reported no violation, but the check of the written
database found a corner-spacing marker on M2 between the new
``eco_index_slot_high_n`` and the held clock leaf ``clknet_leaf_62_clk_l2_regs``.
The second round freed that leaf as well and ended clean (28 nets, 4 markers
within one net of the kind the release has, not counted). Each round took
about 95 s, the GDS and final report 206 s, the timing before and after 235 s,
and the sign-off 621 s: 22 minutes in all.

``signoff run signoff/greenstone_pf_metal.toml --only
frozen,equiv,rtl,gatesim,timing,routing,drc,lvs`` ended in
``SIGNOFF PARTIAL greenstone_pf-metal (not signed off): 15 passed``, with
``frozen`` 10 of 10 (ports, placement, base layers, pins, pin order and
outline against spares_1_3a's database; 28 nets rerouted), ``equiv`` and
``rtl`` against the patched RTL, ``gatesim`` 24 of 24, routing, DRC, LVS and
every timing check passing. The DRC deck ran on 51 of the die's 252 windows
and does not say whether those held the patch.

Results of the other two
------------------------

The replay fix (stage of commit 46b2f5f) is a listed miss: it did not route
clean. It bound 18 spares of the replay cluster, 5.5 to 10.7 um from
``delta_index[1]``, and changed 41 nets, among them ``candidate_valid``,
which runs to the filter's candidate gate 26 um away. The first round left
one short at the pin of ``delta_index[0]`` between its QN net and a held
clock leaf. Freeing the nets that the check named did not converge: the
router left 1, 5 and 5 violations in the three rounds and the check found 2,
6 and 13 markers, each round took 11 to 25 minutes (63 minutes for the whole
attempt), and the stage stopped after the third (``design rule markers
remain after 3 rounds``). The likely cause, not measured, is the wiring of
the walkers and the filter that passes over the replay registers: with every
net but the marked ones held, the new wires find too few free tracks. The fix
was not carried to sign-off.

The overflow fix (stage of commit 84ad7f0, ``make eco-fix-bad``) found 12
free xor2 and 10 free and2 spares within 70 um of ``delta_index[1]`` and
needed 17 and 12. Without ``ECO_METAL_ALLOW_BASE_CHANGE`` the stage stopped
at the thirteenth xor2 (``the nearest free xor2 spare ... is
spare_walker3_xor2_0 at 71.7 um, over 70 um``). With it, the stage added the
seven missing cells beside the instance, moved fill to make room, and wrote
the database, and ``frozen`` failed as it must:
``FAIL frozen 9 of 10 items passed``, ``fail base_layers: 23 changes``
(fillers gone and added around the new cells).

What failed on the way
----------------------

* On release 1.2's database a five-net mechanics patch left markers that the
  router had not counted: a corner spacing against a held net, and a 2 nm
  gap between two vias of one net. The stage now checks the written database
  and frees the neighbours of a marker for the next round. Markers within one
  net are listed and not counted: the release has five of them on
  ``hrdata[13]`` and passes sign-off's rule deck.
* The first run of ``eco/trial`` stopped on a router violation, a short
  between the new QN net of ``delta_index[0]`` and a held clock leaf at the
  flop's pin. Router violations now go to the next round like markers.
* ``eco/overflow`` failed twice before the sign-off: seven added cells beside
  one instance did not legalize (DPL-0036), and a patch that changes no net
  stopped the router (DRT-0626).
