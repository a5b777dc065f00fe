Placement after the RTL timing pass
===================================

Synthesis to the resizer stage (3_4) on the RTL of commit edde08a, with the
flow settings of commit 2664c8c (walker region 150 um wide over the full core
height).

The RTL pass followed the causes listed in place_w6s. Each unit now has its
own reset register, and only control state keeps a synchronous reset. The
walkers register their event flags before the count sums. The settings copies
sit inside replay and train. Replay picks its next walker one cycle ahead into
a one-hot register, and the walkers decide free and take from flops.

==========================  ==================  ==================
item                        place_w6s           place_w6t
==========================  ==================  ==================
cells after synthesis       43,278              39,800
core                        367.9 x 67.0 um     360.5 x 65.6 um
WNS at global placement     -762.1 ps           -290.0 ps
WNS after the resizer       -314.6 ps           +11.3 ps
TNS after the resizer       -70,112 ps          0 ps
utilization after resizer   54.4%               54.7%
==========================  ==================  ==================

Worst paths after the resizer::

    11.3  13   654.0  u_replay/pick[1]$_SDFF_PP0_/CLK -> u_replay/page[4]$_DFFE_PP_/D
    45.8  11     0.0  u_train/g_walker[2].u_walker/check_pending$_SDFF_PP0_/CLK -> u_train/g_walker[2].u_walker/u_match/pair_address[21]$_DFFE_PP_/D

These figures are optimistic. The placement is not legal: the global placer
put most members of the walker region on top of the history banks inside the
region's box (see region_trials), so walker wires are shorter here than they
can be. The run settled the RTL changes, and the bench, mutants and Icarus
elaboration passed on the same RTL, but the placed timing target is judged on
the first run without the region.
