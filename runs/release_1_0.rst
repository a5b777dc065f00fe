Release 1.0: one make signoff from a clean checkout
===================================================

A clean checkout with ``build/`` a link to an empty cache folder ran
``make route FLOW_CORES=12`` at commit ce0ae2b, and ``make signoff JOBS=12``
then ran at commit d5f5255 in the same checkout. The flow inputs of every
stage up to routing are identical in the two commits, so the stage stamps
kept synthesis to routing and the run went on with the ECO stage, the final
stage, the whole sign-off run, our own checks and the views. The final stage
ran at 8 threads and the ECO stage at 12.

Stage reached: GDS, sign-off, own checks and hand-off views. Detailed routing
went 13,453, 1,578, 985, 4, 0 violations, and the ECO stage, before any
change, read::

    ECO before func FF hold_ps 0.2 misses 0 under_margin 64 (scan_in[1] to u_train/u_index/lookup_lap[1]$_DFF_P_/SI)

It added 64 hold buffers and one slew buffer, rerouted 130 nets in one
detailed route (25 minutes, 22 GB) with no violation, and left::

    ECO after func SS hold_ps 20.9 misses 0
    ECO after func FF hold_ps 5.8 misses 0 under_margin 1 (haddr[2] to u_ahb_slave/request_word[0]$_DFFE_PP_/D)
    ECO after shift SS hold_ps 23.0 misses 0

The verdict of the whole sign-off run::

    SIGNOFF PASS greenstone_pf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run writes its figures to
runs/signoff.csv (``--record``). ``lock`` is not applicable in this run, as
the tool reports it.

=================================  ==============================================
figure                             release_1_0
=================================  ==============================================
setup WNS, SS, func / shift        +38.6 ps / +886.3 ps, TNS 0
hold, func, SS / TT / FF           +20.9 / +11.7 / +5.9 ps
hold, shift, SS / FF               +20.9 / +5.9 ps
global-route overflow              0
router violations, DRC             0, 0 (48,388 markers of stock-block rules)
cells, taps, macros                39,836, 3,562, 12 (43,410 instances)
cell area, utilization             5,848.7 um2, 54.86%
die                                364.824 x 69.930 um, 25,512 um2
power at SS, virus run             38.74 mW (23.37 mW macros, an estimate)
IR drop, sign-off (x75 y25)        1.55% (9.74 mV)
clock skew, port skew (sign-off)   41.1 ps, 16.7 ps
=================================  ==============================================

Own scripts, each PASS:

==================  ===========================================================
check               result
==================  ===========================================================
scan shift          16 chains (15 of 433 to 434 flops on clk_l2, 63 on hclk)
four-state reset    no unknown control output after reset
skew                52.0 ps at SS, 53.2 ps at FF over 6,514 sinks (limit 80)
utilization         54.86% (target 54%)
SLVT                34 of 39,836 cells, 0.09% (limit 25%)
IR offsets          worst 1.471% on VDD at x75 y25, VSS 0.993% at x50 y25
views               GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC
views compare       every compared port within 3 ps of the flat layout
==================  ===========================================================

Pictures: release_1_0.png (layout), release_1_0_ir_vdd.png and
release_1_0_ir_vss.png (each rail at its worst offset, blue no drop, red the
map's worst).

``signoff run signoff/greenstone_pf.toml --release`` then ran on the same
database and the recorded figures, and its record check compared all 27
figures::

    SIGNOFF PASS greenstone_pf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
