views_1_2a: hand-off views on release 1.1's database
====================================================

Release 1.2 changes the hand-off views and their checks, and leaves the RTL,
constraints, flow and layout as in release 1.1. This run built the new views
with commit 23ec8ed from the final database of run release_1_1d, ran every view
check and its bad case, and gave the set committed in ``views/``. It is not the
release build: one clean ``make signoff`` of the release commit has not run
yet.

Cause and fix
-------------

Release 1.1's models came straight from ``write_timing_model``, which writes one
clock-to-output arc per output, the late one. A top that timed hold on them saw
``pf_valid`` 131 ps later than it is. Each mode and corner now has an early and
a late library, read by the top with ``read_liberty -min`` and ``-max``. Both
take their clock-to-output tables from the block itself: each table load is put
on every output, and the earliest and latest arrival at the port are measured.
``write_timing_model``'s own tables lump the top's load onto the driver and
leave out the block's wire to the pin, so they were up to 49 ps short at SS
with 92 fF on ``pf_line_addr[0]`` and up to 8 ps at the specified 10 fF.

The hand-off SDC is now generated as plain SDC. The budgets that sign-off
counts from the mean register clock arrival are put on a reference register
clock pin, the one nearest that mean at both SS and FF.

From the model session's log at SS in ``func``::

    arcs: measured late tables differ from write_timing_model's at the same top load by up to +48.75 ps (pf_line_addr[0] cell_rise at 92.16000 fF)
    arcs: early before late by up to 140.71 ps, on pf_valid from clk_l2 (cell_fall at 11.52000 fF)
    arcs: early and late clock-to-output arcs on 98 outputs

Results
-------

``make views-compare``, model minus flat, tolerance 3 ps:

======  ======  ==========================  ==========================  ========  ========
mode    corner  hold, early model (ps)      setup, late model (ps)      compared  untimed
======  ======  ==========================  ==========================  ========  ========
func    SS      -0.07 ``pf_line_addr[2]``   +0.07 ``pf_line_addr[42]``  207       34
func    FF      +0.12 ``pf_line_addr[7]``   -0.11 ``pf_line_addr[32]``  207       34
shift   SS      -0.28 ``pf_line_addr[42]``  -0.13 ``pf_line_addr[21]``  208       33
shift   FF      +0.15 ``pf_line_addr[4]``   +0.12 ``pf_line_addr[39]``  208       33
======  ======  ==========================  ==========================  ========  ========

The untimed ports are the clocks and the AHB inputs that the register port does
not read. ``views-compare-bad`` builds release 1.1's kind of model for
``func`` at SS and fails on 98 hold figures, among them ``pf_valid`` by
131.44 ps and ``trn_ready`` by 47.29 ps.

``make handoff-sdc-check``, hand-off SDC in plain ``sta`` minus the mode SDC as
sign-off reads it, tolerance 1 ps:

======  ======  =====  ===========================  ===========================
mode    corner  timed  setup (ps)                   hold (ps)
======  ======  =====  ===========================  ===========================
func    SS      207    -0.157 ``pf_line_addr[0]``   -0.417 ``scan_out[12]``
func    FF      207    -0.628 ``pf_line_addr[13]``  -0.461 ``scan_out[13]``
shift   SS      65     -0.267 ``pf_line_addr[16]``  -0.121 ``pf_line_addr[10]``
shift   FF      65     +0.401 ``pf_ready``          -0.190 ``pf_line_addr[12]``
======  ======  =====  ===========================  ===========================

With the reference pins removed (``handoff-sdc-check-bad``) the check fails, by
up to -392.2 ps of setup on ``pf_line_addr[29]`` in ``func`` at SS.

=====================================  ======================================================
check                                  result
=====================================  ======================================================
``make views``                         VIEWS PASS
``make abstract-check``                ABSTRACT PASS: outline, 243 signal pins, VDD and VSS
                                       on M9; fails with ``haddr[2]`` moved
``make views-ir``                      written; worst 1.910% on VDD at 1.25x (x 75, y 25 um)
``signoff --only rebuilt``             12 of 12 passed; with the IR report 13 of 13
=====================================  ======================================================

Committed views: 9,498,368 bytes (9.1 MiB) in all, of which the netlist is 8.0 MB and each of the
eight libraries about 177 kB. The GDS is 60,540,442 bytes, SHA-256 with time
stamps zeroed (``make gds-digest``)
``abf0ba314fa101d4d5971b5ae3f89963a1bc4deeb08c636a439eafeb22351191``; the SPEF
is 61,724,022 bytes.

What failed or went unchecked
-----------------------------

* The release 1.2 build has not run, so the whole run has not yet judged
  ``rebuilt``, and neither a release run nor the byte-for-byte comparison of
  its database with release_1_1d's has been made.
* In ``shift`` a plain ``sta`` session with the kit Liberty clocks only 557 of
  the 6,589 register clock pins, because ``scan_en`` at 1 disables the clock
  gates' CLK to GCLK arc, and times 65 of the 243 ports. The check compares
  those ports only, and the shift SDC's reference pins are chosen among those
  registers, about 5 ps earlier than the mean over all registers.
* Both sides of the SDC check read the hand-off SPEF, not the per-corner SPEF
  of the sign-off run, and register-to-register paths are not compared.
* The reference pins are chosen on the midpoint of early and late arrival.
  Pins with the same midpoint can differ in their spread by about 1 ps, so the
  1 ps agreement could fail on another database.
* The M8 straps of VDD and VSS have no label or pin shape in the GDS, so the
  abstract check covers only their drawn metal there.
* Three of the model generator's own checks have not yet been seen to fail
  on a bad input: early no later than late in the written files, the two
  libraries differing only in their clock-to-output values, and the bound of
  ``rst_l2_n`` found in the timing report. The missing early arc, the
  generated-file line and the path or date check were seen to fail.
* ``views-compare`` compares arrivals and slacks at the specified loads of 5
  and 10 fF. Output transitions, and loads outside 1.44 to 11.52 fF, where
  the tables extrapolate, are not compared with the flat layout.
* ``rst_l2_n``'s setup constraint in the models holds only under the mode's
  ``set_max_delay 1111 -ignore_clock_latency`` on that pin. A top that times
  it as a plain synchronous input is pessimistic by 315 ps at SS and 205 ps
  at FF.
