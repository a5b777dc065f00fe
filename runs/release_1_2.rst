release_1_2: release 1.2, hand-off views
========================================

Release 1.2 changes the hand-off views and their checks alone; the RTL, the
constraints as sign-off reads them, the flow inputs and the layout are
release 1.1's. Run release_1_2 is its build: one ``make signoff`` in a clean
checkout of commit a5ac70a with ``build/`` empty, at the Makefile's thread
counts (8 for the flow, 8 for the sign-off run), followed by
``signoff run signoff/greenstone_pf.toml --release`` on that build's own
database. The ``make signoff`` took 2 hours 30 minutes (15:11 to 17:41 on a 15-core
machine) to the end of the own checks, the views included.

Cause and fix
-------------

Release 1.1's Liberty models came straight from ``write_timing_model``, which
writes one clock-to-output arc per output, the late one, so a top timing hold
on them saw ``pf_valid`` up to 131 ps later than it is. ``make views-compare``
did not catch it: it judged output hold on the late arrival, compared 17
sample ports, and ran at SS only. Each mode and corner now has an early and a
late library, read by the top with ``read_liberty -min`` and ``-max``, both
with clock-to-output tables measured at the port at each table load. The
comparison now covers every port of both modes at SS and FF, hold on the
early model and setup on the late one, within 3 ps, and fails on release
1.1's one-arc kind of model. ``make views-model-bad`` gives the model
generator's own checks three bad inputs, and each stops the session.

Release 1.1's hand-off SDC was the mode's own file, which sources the
sign-off tool's helper and reads ``SIGNOFF_MODE`` and ``clock_tree_built``.
The hand-off SDC is now generated as plain SDC, with the port budgets on a
reference register clock pin and the assumed clock arrival beside them, and
``make handoff-sdc-check`` compares it in plain ``sta`` with the mode's own
SDC as sign-off reads it, within 1 ps.

The views were built under ``build/`` and never committed, so the sign-off
run's ``rebuilt`` check had nothing to judge. The LEF, the netlist without
physical cells, the SDCs, the eight models and the IR report of the virus run
are now committed in ``views/`` and named under ``[[rebuilt]]``; ``make
signoff`` builds the views before the whole run, so ``rebuilt`` is judged
there, and the IR report, which needs that run's power, is compared after it
by ``make views-ir-rebuilt``. ``make abstract-check`` checks the LEF against
the GDS.

Report lines
------------

The whole run of ``make signoff``, on the build's final database, with the
committed views compared against the ones that the build had just made::

    PASS  rebuilt      12 of 12 items passed, 1 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenstone_pf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/greenstone_pf.toml --release --out
build/signoff/release -j 8``, in the same checkout on the same database::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS greenstone_pf: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``ir`` check, fed at the pads of the 75/25 um offset, read 1.59% on VDD
and 1.16% on VSS, and ``record`` compared the figures with runs/signoff.csv
as committed.

The own checks of ``make signoff`` (``scripts/run_signoff.sh``)::

    == views: pass
    == signoff: pass
    == scan_shift: pass
    == four_state: pass
    == skew: pass            (67.8 ps at SS, 57.1 ps at FF over 6522 sinks, limit 80 ps)
    == utilization: pass     (55.63%)
    == slvt: pass            (188 of 33811 standard cells, 0.56%)
    == ir_offsets: pass      (worst 1.528% at x75_y25_VDD, VSS 1.484% at x25_y25_VSS)
    == views_compare: pass
    == handoff_sdc: pass
    == abstract: pass
    == views_ir: pass
    == views_ir_rebuilt: pass    (PASS  rebuilt      13 of 13 items passed)
    13 passed, 0 failed

``runs/signoff.csv``, which the whole run's ``--record`` wrote, is unchanged
(``git status`` clean after the build). Against release 1.1's build (run
release_1_1d, in its own folder)::

    same 6_final.odb
    same 6_final.def
    same 6_final.v
    strmcmp exit 0          (6_final.gds)
    abf0ba314fa101d4d5971b5ae3f89963a1bc4deeb08c636a439eafeb22351191  greenstone_pf.gds (sha256, time stamps zeroed)
    abf0ba314fa101d4d5971b5ae3f89963a1bc4deeb08c636a439eafeb22351191  release_1_1d 6_final.gds (sha256, time stamps zeroed)

The final SDC that the flow writes holds the same lines as release_1_1d's,
but two of its SRAM derate lines come in another order. The layout picture
(``6_final.png``) and both IR maps are byte-identical to release_1_1d's
(runs/release_1_1d.png, runs/release_1_1d_ir_vdd.png and _vss.png), so none
is committed again. Each of the twelve committed views equals the one just
built, byte for byte.

``make views-compare``, model minus flat, tolerance 3 ps (ps; 34 or 33 ports
untimed: the clocks and the AHB inputs that the register port does not
read)::

    mode   corner  hold_ps  hold_port         setup_ps  setup_port        ports_compared
    func   ss      -0.07    pf_line_addr[2]   +0.07     pf_line_addr[42]  207
    func   ff      +0.12    pf_line_addr[7]   -0.11     pf_line_addr[32]  207
    shift  ss      -0.28    pf_line_addr[42]  -0.13     pf_line_addr[21]  208
    shift  ff      +0.15    pf_line_addr[4]   +0.12     pf_line_addr[39]  208

``make handoff-sdc-check``, hand-off SDC in plain ``sta`` minus the mode SDC
as signed off, tolerance 1 ps::

    mode   corner ports timed  setup (ps)  port               hold (ps)  port
    func   SS       243   207      -0.157  pf_line_addr[0]      -0.417  scan_out[12]
    func   FF       243   207      -0.628  pf_line_addr[13]     -0.461  scan_out[13]
    shift  SS       243    65      -0.267  pf_line_addr[16]     -0.121  pf_line_addr[10]
    shift  FF       243    65      +0.401  pf_ready             -0.190  pf_line_addr[12]

The bad inputs, run after ``make signoff`` on the same build, each failed as
it must:

==========================  ==================================================
target                      result
==========================  ==================================================
``views-compare-bad``       one-arc model: 98 hold figures fail, ``pf_valid``
                            by 131.44 ps, ``trn_ready`` by 47.29 ps; models of
                            the wrong corner: 339 figures fail
``views-model-bad``         exchanged tables, another nominal temperature and
                            the missing bound of ``rst_l2_n`` each stop the
                            model session on its own check
``handoff-sdc-check-bad``   without reference pins: up to -392.2 ps of setup
                            (``pf_line_addr[29]``, ``func`` at SS)
``abstract-check-bad``      ``haddr[2]`` moved: 4 mismatches, ABSTRACT FAIL
==========================  ==================================================

Before and after
----------------

=======================================  ==========================  ==========================
figure                                   release 1.1 (release_1_1d)  release 1.2 (release_1_2)
=======================================  ==========================  ==========================
whole run                                SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
release run                              SIGNOFF PASS, 29 passed,    SIGNOFF PASS, 30 passed,
                                         on release_1_1c's database  on its own database
``rebuilt``                              not applicable              12 of 12 (13 of 13 with
                                                                     the IR report)
models per mode and corner               one, late arcs only         early and late
output hold, model minus flat            up to +131.44 ps            within 0.28 ps
                                         (``pf_valid``)
ports compared                           17 samples, SS only         every timed port, SS, FF
hand-off SDC                             mode SDC, needs the         plain SDC, within 0.63 ps
                                         sign-off helper             of sign-off's reading
IR results in the views                  none                        ``greenstone_pf_ir.txt``
LEF against GDS                          not checked                 ``make abstract-check``
committed views                          none                        9,498,368 bytes
GDS                                      60,540,442 bytes            60,540,442 bytes, same
                                                                     shapes and digest
SPEF                                     61,724,022 bytes            61,724,022 bytes
build time, ``make signoff``             2 h 36 min                  2 h 30 min
=======================================  ==========================  ==========================

The committed views, 9,498,368 bytes in all: ``greenstone_pf.lef`` 44,301,
``greenstone_pf.v`` 8,003,878, ``greenstone_pf_func.sdc`` 7,662,
``greenstone_pf_shift.sdc`` 5,778, the eight libraries 176,796 to 178,318 each
(1,420,456 together) and ``greenstone_pf_ir.txt`` 16,293. Left out for size:
the GDS (60,540,442 bytes, SHA-256 with time stamps zeroed
``abf0ba314fa101d4d5971b5ae3f89963a1bc4deeb08c636a439eafeb22351191``) and the
SPEF (61,724,022 bytes).

Apart from the ``rebuilt`` items, every item and figure of the whole run's
report equals release_1_1d's; only the RTL simulation's run time and the
digests of two inputs differ (the synthesized netlist, which holds the
worktree's paths, and the GDS, which holds time stamps). So every layout
figure is release 1.1's: setup WNS +30.0 ps at SS, hold +5.2 ps at
FF, 31.04 mW under the virus, 7.70 mW in the standard cells, IR 1.53% on VDD
in the own check. ``make power-groups``, ``make power-idle`` (14.58 mW with
training idle, 2.64 mW in the standard cells) and ``make clock-report`` ran on
this build's database and gave release 1.1's figures to the last digit.

What failed or went unchecked
-----------------------------

* The bad-input targets (``views-compare-bad``, ``views-model-bad``,
  ``handoff-sdc-check-bad``, ``abstract-check-bad``) are not part of ``make
  signoff``; they ran once after it on the same build.
* In ``shift``, a plain ``sta`` session with the kit Liberty clocks only 557
  of the 6,589 register clock pins, because ``scan_en`` at 1 disables the
  clock gates' CLK to GCLK arc, and times 65 of the 243 ports. The SDC check
  compares only those ports in ``shift``, and the shift SDC's reference pins
  are chosen among those registers, about 5 ps earlier than the mean over all
  registers.
* Both sides of the SDC check read the hand-off SPEF, not the sign-off run's
  per-corner SPEF, and register-to-register paths are not compared. The
  reference pins are chosen on the midpoint of early and late arrival, and
  pins with the same midpoint differ in spread by about 1 ps, so the 1 ps
  agreement could fail on another database.
* ``views-compare`` compares arrivals and slacks at the specified loads of 5
  and 10 fF. Output transitions, and loads outside 1.44 to 11.52 fF, where
  the tables extrapolate, are not compared with the flat layout.
* ``rst_l2_n``'s setup constraint in the models holds only under the mode's
  ``set_max_delay 1111 -ignore_clock_latency`` on that pin; timed as a plain
  synchronous input it is pessimistic by 315 ps at SS and 205 ps at FF.
* The M8 straps of VDD and VSS carry no label or pin shape in the GDS, so the
  abstract check covers only their drawn metal there.
* The SRAMs have only a typical timing view, derated by 10% at SS and FF, so
  every model figure through a macro is an estimate; the IR analysis is
  static, without package or bump resistance.
* Open from release 1.1 and unchanged, since the layout is the same: 37,251
  instances against the planned 50,000, the clock trunk of the plan (DR-7)
  not built, and the two bridge gates of CG-2 whose lost reset term no port
  shows.
