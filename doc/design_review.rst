greenstone-pf design review
===========================

Before design work started, the plan was reviewed by reviewers who had no part
in it, working concrete cases through it. Every finding below was shown with a
failing case, and the specification now carries each fix. A second review of
the plan added R2-1 and R2-2.

Bench tests are named by their test (``test=replay``), and flow runs by their
record in runs/. Every bench run named below passes on the frozen RTL of
commit edde08a. The clock tree, routing, power and IR figures come from the
closure pass, run route_w6v, unless a row names another run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - Four walks started two cycles apart finish at cycles 32, 34, 36 and 38
       with four prefetches each. Replay had nowhere to keep the next walk, so
       half of the matched walks lost their prefetches without any sign.
     - high
     - A walker holds its finished walk until replay takes it. Replay takes
       waiting walks in rotating order.
     - ``test=replay``: four walks ending within four cycles, each with four
       in-page deltas, give sixteen prefetches
     - passes
   * - DR-2
     - A few PCs recurring in a fixed order stride through the ring in step.
       The walkers then ask for one bank in the same cycle, and a walk takes 34
       to 36 cycles instead of 32.
     - medium
     - Bank is ``i[2:0] ^ i[5:3]``. The latest lookup hit is offered for a
       second cycle, so a walker freed in the off cycle can take it.
     - ``test=chains``: conflict-free chains give one full-depth walk every
       eight cycles. ``test=workload`` prints walks and history reads per
       kilocycle.
     - passes; the first RTL gave 111 walks per kilocycle with four walkers
       and now gives 125.0
   * - DR-3
     - A +1 stream matched the nearest older pair, which has one delta after
       it, so replay sent one prefetch whatever the degree. The walk also ran on
       to depth 16, so that prefetch came after the next demand miss.
     - medium
     - The first match ends the walk. Replay repeats the following deltas in
       order up to the degree limit.
     - ``test=replay``: a +1 stream with a miss every 20 cycles gets four
       prefetches, all before its next miss
     - passes; the first RTL failed it (fourth prefetch 21 cycles after the
       miss) and now gives it after 17 or 18
   * - DR-4
     - A head overwritten one lap earlier was still stored as a link. Its slot
       had been rewritten in the next lap, so the epoch check passed and the
       walk crossed into another PC's chain.
     - medium
     - A link is written only when the head is live for the new entry's slot
       and lap, and is null otherwise. The index write also invalidates the
       dead ways that its read found.
     - ``test=stale``: a PC dormant for more than one lap, then two misses,
       starts no walk into another PC's entries
     - passes
   * - DR-5
     - With ``hresetn`` through a two-flop synchronizer, the bridge stayed in
       reset for two hclk cycles after the bus left it. A write in the first
       cycle after reset got OKAY and was lost, and ``hreadyout`` could stay
       low into the bus reset.
     - high
     - ``hresetn`` is released on an hclk edge and drives the hclk registers
       directly, timed as an AHB input. Only its copy into clk_l2 is
       synchronized. ``hreadyout`` is high in reset.
     - ``test=reset_ahb``: a write and a read in the first cycle after
       ``hresetn`` both complete correctly
     - passes
   * - DR-6
     - A read acknowledged as ``rst_l2_n`` asserted returned OKAY with data 0,
       because the held read data had a reset. A write seen by clk_l2 as
       ``hresetn`` asserted captured cleared fields.
     - high
     - Held address, write flag, write data and read data have no reset and are
       read only under their request or acknowledge level. Only the levels and
       state bits reset.
     - ``test=reset_ahb``: each reset asserted in each cycle of an AHB read and
       of a write gives the specified outcome
     - passes
   * - DR-7
     - A repeated clock spine with a tap every 50 um over 376 um put about
       240 ps between the end taps at SS, far over the 80 ps skew limit and
       the window for port registers.
     - high
     - clk_l2 runs untapped to the centre, then a balanced three-level tree of
       equal segments feeds eight taps. CTS builds every leaf, SRAM clock pins
       included, to one target latency.
     - clock tree run: skew over every clk_l2 sink at SS and FF, and port
       registers against the mean arrival
     - skew over every sink 52.5 ps at SS and 53.6 ps at FF, port registers
       within 17 ps of the mean (route_w6v). The tree comes from the tree
       builder, not the planned trunk, which it skipped (CTS-0105, runs
       cts_trunk).
   * - DR-8
     - The fakeram Liberty charges 1.345 pJ on every clock edge, enabled or
       not, which is about 2.4 mW for a macro clocked every cycle. The sign-off
       adds 1.0 or 0.6 mW on top, about three times the plan's count.
     - medium
     - Each SRAM clock pin has its own clock gate, enabled by that cycle's
       access. The grid is sized on the sign-off total.
     - power report of the virus run, with macro power per instance, before
       the grid is sized
     - 38.7 mW at SS in the virus run on the routed netlist, 23.4 mW of it
       in the macros (route_w6v). The upper grid was sized on that total
       (doc/power.rst).
   * - DR-9
     - Two interleaved arrays put the rails' bumps 35 um apart, and over a
       68 um block each rail's feed depends on where the chip's array falls.
     - medium
     - IR drop is signed off at the worst of several array offsets. The
       per-rail arrays first proposed here were replaced by the R2-1 fix.
     - IR analysis at each bump offset, worst one reported
     - passes: worst 1.47% on VDD at the offset of 75 um in x and 25 um in
       y, 1.55% in sign-off at that offset (route_w6v). In route_w6u each
       VSS pad met one M8 to M9 via and the worst was 3.89%.
   * - R2-1
     - IR sign-off counted twice the bumps that a 50 um pitch gives. With each
       rail on its own 50 um array and VSS offset by 25 um, neighbouring bumps
       are 35 um apart, and a 376 x 68 um block covers about 10 sites, which is
       about 5 per rail and not 10.
     - high
     - One 50 um array is shared by both rails in a checkerboard. Offsets are
       checked over the pattern's full repeat (0, 25, 50 and 75 um in x, 0 and
       25 um in y).
     - IR analysis at each bump offset
     - run at all eight offsets, worst 1.47% against 2.4% (route_w6v)
   * - R2-2
     - An asynchronous assertion of ``rst_l2_n`` changed ``trn_ready`` and
       ``pf_valid`` between clock edges, into the setup window of the L2's
       running flops. Neither timing nor zero-delay simulation sees this.
     - high
     - ``rst_l2_n`` passes through two plain flops, so assertion and release
       both fall on clk_l2 edges. That one synchronized reset clears the
       domain and holds ``trn_ready`` and ``pf_valid`` low through registers.
     - ``test=reset_l2``: ``rst_l2_n`` asserted at many offsets within the
       cycle, and the ports change only just after clock edges
     - passes
   * - L-1
     - At real SS delays the link step needs about 700 ps a half, with a
       160 um worst wire and the whole skew taken against it.
     - low
     - None needed, because it still fits in 1,111 ps. The link-step budget
       in the specification carries these figures.
     - placement run, timing of the link-step paths
     - held at placement in run place_w4 (bank address +364 ps, walker
       registers +179 ps); in run place_w6s the walker-to-bank paths miss by
       up to 146 ps, so open
   * - L-2
     - The SRAM views ask for 50 ps of hold at every corner, more than a flop's
       clock-to-Q at FF.
     - low
     - Hold buffers on the SRAM inputs, about 40 ps of the request half at SS,
       are in the budget.
     - clock tree run, hold at FF
     - passes: no SRAM input misses hold at SS, TT or FF (route_w6v). The
       SRAM clock pins arrive ahead of the registers, and no hold buffer of
       route_w6u or route_w6v ends on an SRAM input.
   * - L-3
     - The SDFH scan-input checks apply only with SE high, so functional hold
       repair leaves them open.
     - low
     - Hold is repaired in shift mode as well as functional mode.
     - clock tree run, hold in shift mode
     - every scan port is buffered at stitching and hold is repaired on the
       shift SDC after the tree (6 buffers, ``rst_l2_n`` among them). One
       scan input stayed 0.36 ps short at FF in route_w6v, which the ECO
       stage repairs with the rest under its 6 ps margin.
   * - L-4
     - An SRAM clock pin loads 25 fF.
     - low
     - Each pin is driven by its own clock gate (DR-8), within the 60 ps clock
       slew limit.
     - clock tree run, clock slew
     - passes: the flow sizes each gate to ICGx5 LVT and places it on the
       pin, no slew miss remains (route_w6v). The ICGx1 of the RTL drove the
       pin at 384 to 408 ps (route_w6u).
   * - L-5
     - A core sized from the pre-scan netlist comes out too small.
     - low
     - The core is sized from scan-flop cell area and the LEF macro area
       (7,022 um2).
     - placement run, utilization
     - 52.8% at global placement (run place_w6)
   * - L-6
     - The 12-bit index epoch repeats after 4,096 laps (about 18.6 ms at the
       full rate), so a set untouched that long can follow another PC's chain.
     - low
     - Dead ways are invalidated on lookup. The rest costs only useless
       prefetches and is listed as a known limitation.
     - ``test=stale`` (dead-way invalidation)
     - accepted as a limitation, test passes
   * - L-7
     - The kit's fakeram models OR a write into the old word.
     - low
     - The project's simulations use a corrected model under each macro's
       name.
     - every bench run, ``test=stale`` in particular
     - passes
   * - L-8
     - A gated register would miss its synchronous reset while its clock is
       off.
     - low
     - Clock-gate enables include the synchronous reset.
     - ``test=reset_l2``
     - passes
   * - L-9
     - A handshake could complete while the logic behind the port is in reset.
     - low
     - The synchronized reset holds ``trn_ready`` and ``pf_valid`` low (now
       through registers, see R2-2).
     - ``test=reset_l2``, ``test=reset_both``
     - passes
   * - L-10
     - Byte and halfword accesses, and out-of-range depth or degree values,
       had no defined outcome.
     - low
     - Word accesses only, others get ERROR. Depth and degree are clamped on
       write.
     - ``test=ahb``
     - passes
   * - L-11
     - A throughput window that starts at an arbitrary cycle can be cut by the
       two-cycle dispatch alignment.
     - low
     - The window starts at an accepted event after the index sweep.
     - ``test=workload``
     - passes
   * - L-12
     - A candidate dropped by a full queue would still block its address in
       the filter.
     - low
     - A candidate enters the filter only when the issue queue accepts it.
     - ``test=backpressure``
     - passes
   * - L-13
     - At depth 16 four walkers feed replay at most half a prefetch a cycle,
       so random-address PCs alone never load the prefetch port.
     - low
     - The power virus runs 71 PCs whose walks match only at the 16th link,
       so every walk is full depth and ends in four prefetches.
     - ``test=workload``
     - passes: 665.5 prefetches per 1,000 cycles against the design's peak
       of 666.7, mean walk depth 16.05

Clock gating review
-------------------

Release 1.1 adds register clock gating (specification, section Register clock
gating). Its section, the requirements and the RTL were reviewed by a reviewer
with no part in them, who hunted for missed loads and clears, enables held
wrong in shift or reset, timing on the gated branches and the tree's balance.
The rows give each finding with the test or run that covers it: the first
build of release 1.1 (commit 17dd6d8, run release_1_1) and the release build
(commit 123dc84, run release_1_1d).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - ID
     - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - CG-1
     - The shift SDC holds ``scan_en`` at 1, and OpenSTA then passes no rising
       edge through a clock gate, whose SE pin ``scan_en`` drives. Every
       register behind a gate goes untimed in shift wherever that SDC is
       read as it stands: a three-cell netlist showed the gated flop's D and
       SI unchecked and the next SI unconstrained.
     - high
     - The flow's shift sessions (the hold pass after the tree and the ECO
       stage) lift the case on ``scan_en`` after reading the SDC, so the
       gated registers are timed and repaired there. The SDC stays as the
       mode's definition for sign-off, which times the registers behind the
       gates itself. The hand-off views read the same SDC, and in release_1_1
       ``make views-compare`` found no shift-mode figure for ``scan_in[0]``
       and ``scan_out[0]`` on either side, so the view scripts now free
       ``scan_en`` in shift too.
     - release_1_1d: ``constrained`` and hold in ``shift`` at SS, TT and FF
     - closed: no unconstrained endpoint in ``shift``; hold +12.0, +10.3
       and +5.2 ps at SS, TT and FF
   * - CG-2
     - A gate enable that lost its reset term goes unseen by the benches:
       with ``reset_local`` taken out of the filter pointer's enable, all 12
       bench runs and the four-state simulation still pass. The four-state
       gate model turns an unknown enable into unknown edges, which run the
       reset branch anyway, and no bench run resets in mid-stream and then
       looks at stale filter entries.
     - medium
     - None in the RTL, whose every reset-bearing gate (filter pointer, index
       position, configuration, counters, both bridge halves) has its reset
       in the enable. The locked bench stays as it is, and a testbench of its
       own beside it resets in mid-stream and replays one stream after each
       reset: the same prefetches at the same cycles, the same acceptance
       cycles and all nine counters must come out as after power-on. It
       resets with the issue queue full, because an open gate in the reset's
       first cycle would run the reset branch anyway and hide the fault.
       With the reset term taken out of the filter pointer, index position,
       counter or configuration enable, it fails. The two bridge gates
       (``access_load``, ``rdata_load``) lose their reset term unseen: the
       access fields are always loaded by a start before they are used, and
       ``hrdata`` is undefined outside a read's completion.
     - own check ``make reset-replay`` (three seeds), and
       ``make reset-replay-bad`` on the filter pointer, index position,
       counter and configuration edits, both in CI
     - closed, except the two bridge gates, whose fault no port shows
   * - CG-3
     - The intake gates take ``trn_valid`` and the hclk bridge gates take
       ``hsel``, ``htrans``, ``hready`` and ``hresetn``. A gate's clock comes
       earlier than its flops', so these enables have less time than a flop
       on the same port would.
     - medium
     - None needed if the clock-gating setup checks meet at SS.
     - release_1_1d: setup at SS in ``func`` (clock-gating checks included)
     - closed: setup +30.0 ps at SS in ``func``; the worst clock-gating
       check +39.1 ps
   * - CG-4
     - The walker's take reaches the link and step gates of all six walkers
       through the index table's offer and the walkers' free flags.
     - medium
     - As CG-3.
     - release_1_1d: setup at SS in ``func``
     - closed: these are the worst clock-gating checks at SS, +39.1 ps
       (an index hit to walker 1's link gate), +42.5 ps (``check_pending``
       to walker 4's link gate) and +44.0 ps (to walker 5's step gate); in
       release_1_1 the step gate's was the worst path, +40.9 ps
   * - CG-5
     - The tree builder's balance of gated against free branches was
       unproven.
     - medium
     - Gate size and dummy loads chosen at the tree stage (specification,
       section Register clock gating), then the skew trim after the tree.
     - release_1_1d: own check ``make skew`` at SS and FF, clock report,
       clock slew at TT in sign-off
     - closed: skew 67.8 ps at SS and 57.1 ps at FF; clock slew 51.0 ps at
       TT, after the tree stage's leaf pull, gate pull and the trim buffers
       among their registers (in release_1_1, 108.4 ps with 43 pins over
       60 ps)
   * - CG-6
     - The issue-queue slot under the write pointer is open in every cycle
       the queue is not full, so with ``pf_ready`` high one slot takes most
       edges, against the estimate of one write in 24 cycles.
     - low
     - Power only. The specification states it.
     - release_1_1d: power by instance group
     - stated
   * - CG-7
     - ``hresetn`` asserted near an ``hclk`` edge can upset a bridge gate's
       latch and give a short clock pulse.
     - low
     - None: the held word loads only in IDLE and the held write data only
       in PENDING, so such a pulse cannot change a word while ``request``
       is high.
     - by reasoning
     - no test
   * - CG-8
     - Scan chains are stitched by location before the tree, so a hop often
       runs from a flop on one gated branch to a flop on another, whose
       clocks differ by up to the skew.
     - low
     - In release_1_1, 3,122 of the 3,405 hold buffers ended on a scan
       input, against 404 hold buffers in all of release 1.0. The chains are
       now stitched by clock branch within each slab (specification,
       section Test), so a chain crosses between branches once per branch.
     - release_1_1d: hold in ``shift``, own check ``make scan-shift``
     - closed: 571 hold buffers, 217 of them on scan hops

Hand-off views review
---------------------

Release 1.2 changes the hand-off views and their checks alone. The rows give
the three faults found in release 1.1's views, which would have stopped chip
integration from using them as they stood, with the check that now covers each.
The figures come from the release 1.2 build (run release_1_2, commit
a5ac70a), whose views equal those built first on release_1_1d's database (run
views_1_2a) byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - ID
     - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - HV-1
     - Each Liberty model had one clock-to-output arc per output, the late
       one, so a top timing hold on it was optimistic by up to 131 ps on
       ``pf_valid``. ``make views-compare`` judged output hold on the late
       arrival, compared 17 sample ports and ran at SS only.
     - high
     - An early and a late library for each mode and corner, their
       clock-to-output tables measured at the port. The comparison covers
       every port of both modes at SS and FF, hold on the early model and
       setup on the late one.
     - ``make views-compare``, ``views-compare-bad``, ``views-model-bad``
     - closed: worst difference 0.28 ps on release_1_2; the one-arc model
       fails by 131.44 ps on ``pf_valid``, and the model's own checks stop on
       each of their three bad inputs
   * - HV-2
     - The hand-off SDC was the mode's own file. It sourced the sign-off
       tool's helper and read ``SIGNOFF_MODE`` and ``clock_tree_built``, so
       it could not be read away from the build machine.
     - high
     - A generated plain SDC with the port budgets on a reference register
       clock pin, the assumed clock arrival stated beside them.
     - ``make handoff-sdc-check``, ``handoff-sdc-check-bad``
     - closed: within 0.63 ps of sign-off's reading in both modes at SS and
       FF on release_1_2; the SDC without reference pins fails by up to
       392 ps. In ``shift``, plain ``sta`` times only 65 of the 243 ports
   * - HV-3
     - The views were built under ``build/`` and never committed, and the
       sign-off run's ``rebuilt`` check had nothing to judge, so nothing
       showed that what was handed off is what the release builds.
     - medium
     - The LEF, netlist, SDCs, models and IR report are committed in
       ``views/`` and named in the sign-off configuration's ``[[rebuilt]]``.
       The LEF is checked against the GDS.
     - sign-off ``rebuilt``, ``make views-ir-rebuilt``, ``make
       abstract-check``, ``abstract-check-bad``
     - closed: the whole run of release_1_2 passed ``rebuilt`` (12 of 12),
       as did its release run, and ``make views-ir-rebuilt`` 13 of 13; the
       abstract check passes and fails with ``haddr[2]`` moved

Spare cells review
------------------

Release 1.3 adds spare cells and a metal-only fix stage and changes no
function. The first row is the fault that the release answers. The others
were found while building it, with the run that showed each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - ID
     - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - SP-1
     - The base had no spare cells. The chip carries 128 copies, so even a
       one-gate fix after tape-out would have needed a new base and every
       mask.
     - high
     - 18 clusters of 42 spares, one in every control region of the data
       flow, placed by query after global placement and held from repair
       (specification, section Spare cells), and a metal-only fix stage with
       its own sign-off configuration.
     - own check ``make check-spares`` (70 um) and ``check-spares-bad``;
       ``make eco-fix`` with sign-off ``frozen``; ``make eco-fix-bad``
     - spares closed on release_1_3_1: every spare is present and held and
       the worst distance is 51.2 um. Metal-only stage: the index fix passed
       ``frozen`` and every check asked for on release_1_3's layout and on
       spares_1_3a's; on release_1_3_1's it passed ``frozen`` and left one
       M3 corner-to-corner spacing (routing and DRC failed), a listed miss;
       the replay fix did not route clean (run eco_trial)
   * - SP-2
     - With the spares counted, the outline grew by 1.5 um in x. The tree
       builder's gate tree then took a fifth buffer level, the gated
       branches arrived 64 ps late, and the skew trim added 663 buffers and
       still left 82.1 ps at the tree stage (run spares_1_3a, first tree).
     - high
     - A buffer every 70 um along the H-tree keeps four levels: 198 trim
       buffers and 50.0 ps at the tree stage.
     - own check ``make skew``, sign-off timing
     - closed on spares_1_3a: skew 51.0 ps at SS and 38.9 ps at FF (own
       check), 46.9 ps in sign-off; on release_1_3_1, 68.2 ps at SS and 48.3
       ps at FF, with every register on a net that drives leaf buffers moved
       to a leaf at the tree stage
   * - SP-3
     - A spare flop that is held (dont_touch) stops the tree builder and the
       leaf split after it, which must move its clock pin (ODB-0370 in run
       spares_1_3a).
     - medium
     - The flops leave the clock before the tree, join the leaf net of the
       nearest free register of their domain after it (at most 16 um away),
       and are held at the end of the tree stage.
     - own checks ``make check-spares`` (every spare held) and ``make skew``
     - closed on spares_1_3a: all 792 spares held, 72 flops on free leaves
