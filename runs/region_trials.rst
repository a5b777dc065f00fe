Walker region trials
====================

The first attempt to legalize the placement (3_5_place_dp, commit 4302728,
RTL of commit 2664c8c) ran for over ten minutes on one thread without
finishing, also with the region removed just before legalization. A count on
the globally placed database found the cause::

    cells 45193, over macros 8101
    over macros: group 7535, others 149

The walker region was a box over the full core height, SRAMs included, and the
global placer does not keep a region's members off fixed macros inside the
region's box. Legalization then has to move thousands of cells off the banks.

Two narrower regions followed (commits f971035 and d928272 onward):

* The band of rows above the banks alone, 200 um wide, is too small for its
  members::

      [INFO GPL-0015] Region area:                  4506.000 um^2
      [INFO GPL-0018] Movable instances area:       3225.834 um^2
      [INFO GPL-0019] Utilization:                   120.488 %
      [ERROR GPL-0301] Utilization 120.488 % exceeds 100%.

* The band, 260 um wide, plus the five channels between the banks as more
  boxes. The placer takes the bounding box of the region's boxes
  (``Region area: 17058.600 um^2``), so members again landed on the banks:
  ``over macros: group 15792, others 403``.

The region is dropped (commit 7db35ff). The timing-driven placer keeps the
walkers near the history row by their connections, and the placed timing is
now judged on a legal placement.
