greenstone-pf specification
===========================

greenstone-pf is the L2 delta-correlation prefetcher of one server core. It
watches the L2's demand misses and prefetch hits, keeps a per-PC history of
line addresses in a ring of SRAM, walks each new event's chain back in time to
find a repeating pair of address deltas, and sends up to four prefetch line
addresses to the L2 request queue. It is one flat block on ASAP7 with twelve
SRAM macros, clocked at 900 MHz, and the chip carries 128 copies of it.

This document is the reference for the RTL, the reference model and the
testbench. The port and register behaviour, including every case where two
requests meet on one resource, is in the interface document; this one gives
the function, the sizes, the clocking and the floorplan.

Clocks and modes
----------------

=========  ==========  ====================================================
clock      period      use
=========  ==========  ====================================================
clk_l2     1.111 ns    all training, walking and prefetch logic, registers
hclk       4.0 ns      AHB-Lite slave side of the register bridge
=========  ==========  ====================================================

The clocks are asynchronous. Other periods work as long as clk_l2's period is
at most 1.5 times that of hclk. Two modes are timed: ``func`` with the periods
above and ``shift`` (scan shift) with both clocks at 10 ns.

Targets are met at the SS corner (0.63 V, 100 C) with 5% on-chip variation, and
hold also at FF. Setup uncertainty is 33 ps on clk_l2 and 120 ps on hclk; hold
uncertainty is 8 ps on both. Skew over every clk_l2 sink, SRAM clock pins
included, is at most 80 ps.

Ports
-----

=====================  =====  ======  ==========================================
port                   dir    width   function
=====================  =====  ======  ==========================================
clk_l2                 in     1       functional clock
rst_l2_n               in     1       clk_l2 domain reset, active low, asynchronous at the pin
hclk                   in     1       AHB-Lite clock
hresetn                in     1       AHB-Lite reset, active low, released on an hclk edge
trn_valid              in     1       training event valid
trn_ready              out    1       training event accepted when high with trn_valid
trn_line_addr          in     46      line address of the miss or prefetch hit
trn_pc_sig             in     16      PC signature
pf_valid               out    1       prefetch request valid
pf_ready               in     1       request queue accepts
pf_line_addr           out    46      prefetch line address
hsel .. hready         in     --      AHB-Lite slave inputs (haddr 12, htrans 2, hwrite, hsize 3, hburst 3, hprot 4, hmastlock, hwdata 32)
hrdata                 out    32      read data
hreadyout              out    1       transfer done
hresp                  out    1       0 OKAY, 1 ERROR
scan_en                in     1       scan shift enable
scan_in                in     16      chain inputs
scan_out               out    16      chain outputs
=====================  =====  ======  ==========================================

Every output is driven from a register, apart from ``scan_out`` (a chain's last
flop) and the tie-low that stands on ``scan_out`` in the RTL before the chains
are stitched.

Sizes
-----

================================  =============  ===========================================
item                              size           note
================================  =============  ===========================================
index table                       256 sets x 4   one way per ``fakeram7_256x32``
index entry                       32 bits        valid, tag (8), head (11), epoch (12)
history ring                      2,048 entries  eight ``fakeram_256x64``, 256 rows each
history entry                     64 bits        line address (46), link (11), epoch (7)
walkers                           6              ``WALKERS``, accepted 3 to 6
walk depth                        1 to 16        links followed at most
prefetch degree                   1 to 4         prefetches per matched walk at most
recent-prefetch filter            32 entries     FIFO replacement, 46-bit compare
issue queue                       16 entries     FIFO
instances                         about 41,000   planned size of the laid-out block, see below
================================  =============  ===========================================

The block is built with six walkers, the top of the accepted range, which
came nearest the plan's first estimate of about 50,000 instances in the trial
synthesis of run place_w4. That estimate came before synthesis and does not
hold. At six walkers the RTL synthesizes to 34,546 cells, and the layout adds
about 3,540 tap cells, about 1,900 clock, repair and hold cells, the 792 spare
cells and the 12 macros, so the planned size is about 41,000 instances.
Release 1.0 had 43,410, because every held register then had its own hold
multiplexer and most scan hops needed hold buffers, and the clock
gating and branch-ordered chains of release 1.1 removed both.

Bit layouts, most significant first: an index entry is
``{valid, tag[7:0], head[10:0], epoch[11:0]}`` and a history entry is
``{line_addr[45:0], link[10:0], epoch[6:0]}``.

Training
--------

Intake
~~~~~~

The training port is a valid/ready port that transfers an event in each cycle
where ``trn_valid`` and ``trn_ready`` are both high. A two-entry skid buffer
holds accepted events. ``trn_ready`` is high whenever the buffer has a free
entry, the index sweep is finished and the domain is out of reset, and it comes
from a register. Events leave the buffer in order, one in every second cycle:
counting as edge 1 the first clk_l2 edge that samples ``rst_l2_n`` high, in the
cycles that begin at edges 3, 5, 7 and so on, so the sustained rate is exactly
one event every two cycles: 500 events per thousand cycles.

When training is disabled (``CTRL.train_en`` low) events are still accepted and
counted, but they touch neither table and start no walk. The L2 is never held
off by the prefetcher apart from the sweep, reset and the buffer being full.

Index table
~~~~~~~~~~~

The set of an event is ``pc_sig[7:0] ^ pc_sig[15:8]`` and its tag is
``pc_sig[15:8]``. A dispatched event reads all four ways of its set in cycle
*t* (an even cycle). The table is written three cycles later, in cycle *t+3*
(odd). An event dispatched in *t+2* reads before that write lands; it gets the
pending write forwarded for every way of its set that the write touches, so it
sees exactly the state that the previous event left.

The insert pointer ``slot`` (11 bits) and the lap counter ``lap`` (12 bits)
count the ring. Each trained event takes ``slot``, then ``slot`` advances by one
and ``lap`` advances when ``slot`` wraps from 2,047 to 0. Both are zero after
reset.

A stored head ``h`` with epoch ``e`` is *live* for a new event at slot ``s`` in
lap ``L`` when ``e == L`` and ``h < s``, or ``e == L - 1`` (modulo 4,096) and
``h > s``. A live head still holds the entry that was written for it. A valid
way that is not live is *dead*.

The lookup hits a way when it is valid and its tag equals the event's tag. The
write in *t+3*:

* writes the hit way, or else the victim way, with ``{1, tag, s, L}``;
* writes every other way of the set that the read found dead with all zeros
  (invalid), in the same cycle.

The victim is the lowest-numbered way that is invalid or dead; if every way is
live, it is the way whose head is oldest, that is, with the largest
``(s - head) mod 2048``, the lowest-numbered on a tie.

The event's *link* is the hit way's head if that head is live, and ``s`` itself
(null) otherwise.

History ring
~~~~~~~~~~~~

Entry ``i`` of the ring lives in bank ``i[2:0] ^ i[5:3]`` at row ``i[10:3]``.
Eight consecutive entries use eight different banks, and chains with a fixed
stride through the ring do not stay in step on one bank.

The event's entry ``{line_addr, link, L[6:0]}`` is written at slot ``s`` in
cycle *t+4*, one cycle after its index write, so inserts fall on even cycles.
The insert takes the bank ahead of every walker in that cycle. Walkers started
from a hit's first offer request on odd cycles, which keeps their first
requests clear of the inserts.

After ``rst_l2_n`` the index sweep writes all 256 sets invalid, one set per
cycle, in 256 cycles, while ``trn_ready`` stays low. The history ring is not
cleared: its stale contents cannot be reached, because every link is written
only to a live head.

Walkers
~~~~~~~

An event whose lookup hit a live head starts a walk when training and walking
are enabled and a walker is free. The hit is offered in the cycle in which the
lookup resolves (*t+2*) and in the next, so that a walker freed in the off
cycle can still take it. The walker sends its first request in the cycle after
the take. The lowest-numbered free walker takes it. If no walker is free in
either cycle, the event trains unwalked. A walker samples the depth and degree
limits when it starts, so a limit written during a walk applies to later walks
only.

A walker holds the trigger address ``A0`` (the new event's line address), the
next link, and the expected epoch. It then repeats a link step:

1. It requests the bank of the link target ``j``, row ``j[10:3]``. If the bank's
   arbiter grants, the macro reads at the end of this cycle.
2. The entry's data returns to the walker's register at the end of the next
   cycle.

A step therefore takes two cycles without bank conflicts. When a returned
entry could complete a match, the next request waits one cycle for the check,
so that step takes three cycles. A request that is not
granted is presented again in the next cycle, and each such cycle counts one
bank conflict. The expected epoch for target ``j`` reached from the entry at
index ``c`` with epoch ``ec`` is ``ec`` when ``j < c`` and ``ec - 1`` (modulo
128) otherwise. For the first step, ``c`` is the new event's slot and ``ec`` is
``L[6:0]``.

The returned entry gives address ``A_n`` for link number ``n`` (1 for the first
link). The walk ends at the first of:

* a stale entry: the entry's epoch differs from the expected epoch; it adds no
  address and counts one stale link;
* a delta match (below), which makes the walk a matched walk;
* ``n`` equal to the depth limit;
* a null link: the returned link equals the entry's own index.

Each returned entry that is not stale counts one link. A walker that ends
without a match is free in the next cycle. When the read in flight is the last
that the depth limit allows and cannot complete a match, the walker is free
while that read returns, so a full-depth walk occupies it for exactly 32
cycles. A matched walker holds its result until replay takes it, and is then
free. A walker may read one entry past a stale or null end; that read is
discarded and counts nothing.

Delta match
~~~~~~~~~~~

Deltas are taken between consecutive addresses of the walk:
``d_n = A_(n-1) - A_n``, so ``d_1`` is the newest. A delta in the range
-32,767 to +32,767 lines is kept as a 16-bit signed value; any other delta is
kept as the code ``16'h8000``, which never matches.

When ``d_n`` arrives, for ``n >= 3``, the pair ``(d_(n-1), d_n)`` is compared
with the newest pair ``(d_1, d_2)``. They match when ``d_(n-1) == d_1``,
``d_n == d_2`` and none of the four is the code. Walking backward in time, the
first match found is the most recent older occurrence of the newest pair, and it
ends the walk. With the match at ``n``, the deltas that followed the older pair
in time are, oldest first, ``f_1 = d_(n-2), f_2 = d_(n-3), ..., f_(n-2) = d_1``.
The walk keeps the first ``m = min(n - 2, 4)`` of them for replay.

Examples:

* A +1 stream (addresses 100, 101, 102, 103 with 103 newest) gives
  ``d_1 = d_2 = d_3 = 1``; the match is at ``n = 3``, and ``f_1 = 1`` with
  ``m = 1``.
* Addresses 0, 1, 3, 4, 6, 7, 9 (9 newest) have newest deltas ``d_1 = 2``,
  ``d_2 = 1``; the match is at ``n = 4`` (``d_3 = 2``, ``d_4 = 1``), giving
  ``f_1 = d_2 = 1``, ``f_2 = d_1 = 2``, ``m = 2``.

Replay
~~~~~~

Replay takes matched walks in rotating order among the walkers that hold one,
starting after the walker it took last, and with walker 0 after reset, and
produces one candidate per cycle. The walker to take next is chosen a cycle ahead, among the
walkers that hold a match and those whose entry under check may complete one.
When the chosen walker's entry then does not match, replay takes no walk in that
cycle and chooses again, so a waiting walk can be taken a cycle later than
otherwise.
For a walk with trigger ``A0``, deltas ``f_1 .. f_m`` and degree limit ``g``
(sampled when the walk started), the candidates are

``p_k = p_(k-1) + f_(((k-1) mod m) + 1)`` for ``k = 1 .. g``, with ``p_0 = A0``,

so the deltas repeat in order when fewer than ``g`` followed the match. The walk
ends at the first candidate whose 4 KB page (``p[45:6]``) differs from the
trigger's; that candidate and the rest are not produced. With ``CTRL.issue_en``
low, replay still takes walks but produces no candidates, and each taken walk
ends in its first replay cycle.

For the +1 stream above with ``g = 4`` the candidates are 104, 105, 106 and
107, provided they lie in the page of 103.

Filter and issue queue
~~~~~~~~~~~~~~~~~~~~~~

Each candidate is compared with the 32 entries of the recent-prefetch filter, on
all 46 bits. A candidate that hits is dropped and counts one filter hit.
Otherwise it goes to the 16-entry issue queue. If the queue is full at the start
of the cycle it is dropped, even when its head leaves in that cycle, and counts
one queue drop; if the queue accepts it, it enters the filter in the same cycle,
replacing the oldest entry. Every candidate sees every earlier accepted
candidate, including the one accepted in the cycle before, so two equal
candidates of one walk give one prefetch.

The queue drives ``pf_valid`` and ``pf_line_addr`` in FIFO order and removes the
head in each cycle in which ``pf_valid`` and ``pf_ready`` are high. A full queue
never stalls replay or training. After reset the filter holds no valid entry.
Replay gives a walk's first candidate in the cycle after it takes the walk, and
a candidate that enters an empty queue drives ``pf_valid`` two cycles after
replay gave it.

Throughput
~~~~~~~~~~

=========================================  ======================  =====================================
figure                                     value                   condition
=========================================  ======================  =====================================
events accepted per 1,000 cycles           500                     ``trn_valid`` and ``pf_ready`` held high
history reads per cycle, four walkers      2                       no bank conflicts
full-depth walks per cycle, four walkers   1/8                     depth 16, no conflicts
prefetches per cycle from replay           1                       while a matched walk is waiting
bank busy share, four walkers              about 31%               two reads and half an insert a cycle
accepted event to its fourth prefetch      at most 18 cycles       +1 stream, match at the third link
=========================================  ======================  =====================================

The workload run measures the first figure over a window of 2,000 cycles that
starts at an accepted event after the index sweep, with ``trn_valid`` and
``pf_ready`` held high, and prints ``FIGURE train_events_per_kcycle N`` where N
is the count times 1,000 / 2,000. It must be at least 500.

In the workload run the walkers follow full-depth chains, and this sets the
peak of the prefetch port. The port and replay each carry one prefetch per
cycle, and 500 events with four candidates each could supply 2,000 per 1,000
cycles, so neither of them is the limit. A walk that matches at its 16th link
holds its walker for 36 cycles: 32 for the links, one for the check of the last
entry and two for the handover to replay. With ``WALKERS`` = 6 the walkers
complete 6 x 1,000 / 36 = 166.7 walks per 1,000 cycles, and with a degree of 4
replay produces 4 x 166.7 = 666.7 candidates, which keeps it busy in four
cycles out of six. With ``pf_ready`` held high the issue queue drains one entry
per cycle and never fills. All the candidates reach the port only when no
walker loses a cycle to a bank conflict and none of the four candidates of a
walk is among the 32 prefetches before it. The peak is therefore 666.7
prefetches per 1,000 cycles, two thirds of the port's rate. The run prints it
as ``prefetch_port_peak_per_kcycle`` and fails below 90% of it (600
prefetches), below 150 walks or 2,400 history reads per 1,000 cycles, or below
a mean walk depth of 15.5 links.

Registers
---------

The registers sit in the clk_l2 domain and are reached through the AHB-Lite
bridge. Only 32-bit accesses are supported. Their map and access rules are in
the interface document. They hold the enables (``train_en``, ``walk_en``,
``issue_en``, all set after reset), the depth limit (reset 16) and degree limit
(reset 4), each clamped on write to its range, and nine 32-bit wrapping
counters: events, walks, links, stale links, matches, prefetches, filter hits,
queue drops and bank conflicts.

Clocks, resets and crossings
----------------------------

All registers use synchronous resets, since ASAP7 has no scan flop with an
asynchronous reset, so both clocks must run during a reset.

``rst_l2_n`` passes through a two-flop synchronizer of plain flops, so both its
assertion and its release fall on clk_l2 edges. The synchronized reset is the
signal that holds ``trn_ready`` and ``pf_valid`` low, both through registers.
The ports therefore never change between clock edges, and no handshake completes
in a cycle where the logic behind the port is in reset. ``trn_ready`` and
``pf_valid`` are low from the second clk_l2 edge that samples ``rst_l2_n`` low,
so a transfer can still complete at the first two such edges; the reset then
discards it, as it discards all training state.

Every other clk_l2 unit takes the synchronized reset through one register of
its own, placed with the unit, so the units enter and leave reset one cycle
after the synchronizer and no reset path crosses the block in one cycle. The
register bridge's clk_l2 half is the exception and takes it directly. The
reset clears control state only (valid bits, states, pointers, counters and
settings). Data registers that are always written before they are read, such
as walker addresses and deltas, replay's walk fields and the filter and queue
entries, have no reset.

``hresetn`` is released on an hclk edge as AHB-Lite defines it, so it drives the
hclk registers' synchronous resets directly. Each domain sees the other's reset
through a two-flop synchronizer.

The bridge's crossings are a four-phase request from hclk to clk_l2 and an
acknowledge back, each through a two-flop synchronizer. The address, write flag
and write data held on the hclk side, and the read data held on the clk_l2
side, have no reset and stay stable while the level that qualifies them is high.

Minimum reset lengths:

=========  ===================================  =========
reset      minimum                              reason
=========  ===================================  =========
rst_l2_n   32 clk_l2 cycles and 4 hclk cycles   clears the synchronizers, the unit reset registers and the request handshake
hresetn    4 hclk cycles and 32 clk_l2 cycles   lets the clk_l2 side see it and drop a half-done request
=========  ===================================  =========

A reset of one domain alone:

* ``rst_l2_n``: the clk_l2 domain clears, ``trn_ready`` and ``pf_valid`` fall,
  the registers return to their reset values and the counters to zero, the
  queue and filter empty, and the index sweep runs after release. The hclk side
  answers every AHB transfer with an ERROR response while it sees the reset, and
  a transfer waiting for its acknowledge ends the same way.
* ``hresetn``: the hclk side clears, ``hreadyout`` is high and ``hresp`` low.
  The clk_l2 side completes a request it has already seen; a write it has seen
  takes effect, and a request it has not seen is dropped. Training and
  prefetching continue.

Each side starts a handshake only when it sees the other's level low, and the
clk_l2 side ignores a request until it has seen the request low once since its
own reset, so a request left high by one reset is never performed twice.

Test
----

Every flop except the two reset synchronizers and the four crossing
synchronizer stages is replaced by a scan flop (``SDFHx*``) after the
floorplan. Sixteen chains are stitched after global placement: chains 0 to
14 hold clk_l2 flops, each a slab of the block from west to east, and chain 15
the hclk flops. Within a slab the flops of one clock branch (one gate, or the
free clock) follow each other, the branches in serpentine order of their
centres and each branch's flops in serpentine order over the rows, so a
chain crosses from one branch to another once per branch: each crossing is a
shift-mode hold path between clocks that arrive up to the skew apart. Stitched
by location alone, the first build of release 1.1 (run release_1_1) had
3,405 hold buffers, 3,122 of them on scan hops; by branch, the release build
(run release_1_1d) has 571, 217 on scan hops. No chain crosses a
domain or ends on a synchronizer's first stage. Because the scan flop has only
QN, each flop inverts along the chain. Clock gates are ``ICGx1_ASAP7_75t_R``
in the RTL, behind a wrapper with SE on ``scan_en``, so every gate is open in
shift, and every SRAM chip enable is held low while ``scan_en`` is high. Each
SRAM gate drives only its SRAM's clock pin, a load of 25 fF that an ICGx1
reaches at about 400 ps against the macro's 320 ps limit, so the flow swaps
each SRAM gate for ``ICGx5_ASAP7_75t_L`` (about 80 ps at SS) and places it in
the channel beside the pin. The register gates are swapped for
``ICGx2_ASAP7_75t_L`` (see Register clock gating).

Each SRAM clock pin is driven by its own clock gate, enabled in the cycle in
which the macro is read or written, so the macro's clock energy follows its use.

The kit's behavioural SRAM models OR a write into the old word. Simulations of
the project use a corrected model of each macro, under the macro's own name,
in which a write replaces the word and a read returns the old word.

Register clock gating
---------------------

Reason: in release 1.0 every one of the 6,559 scan flops took every ``clk_l2``
edge. Under the power virus at SS the standard cells drew 15.38 mW, of which
the flops drew 6.59 mW, the clock buffers 4.50 mW and the tree builder's dummy
loads 0.86 mW: the flops and their tree were 12.0 mW, and the chip pays it 128
times. Most of those flops load rarely even under the virus. Each of the
filter's 32 entries takes one write in about 48 cycles at 665.5 prefetches per
1,000 cycles, each issue-queue slot only while the write pointer stands on it,
the configuration registers almost never, and a walker's registers at most
every other cycle. So the registers are grouped by their load condition, and
each group whose flops repay a gate gets one.

Every gate is a ``pf_clock_gate`` instance (the kit's integrated clock-gating
cell), whose enable is the group's load condition. Where a group has a
synchronous reset, the reset is part of the enable, so a gated register still
clears. ``scan_en`` drives every gate's SE pin and opens it, so the chains shift
through gated flops exactly as through free ones. Where the enable is exactly
the group's load condition, the registers load on every edge of the gated
clock and need no hold multiplexer of their own. Where one gate serves
registers with different conditions (walker link and step, counters), each
register keeps its own condition behind the gate. Where a load
condition would come late in the cycle, the enable is a wider condition taken
from flops: the gate's clock arrives earlier than its flops' clock, by the
tree below it, and the enable must meet the gate's setup check at SS.

=========================  ==============================================  =====  =====  ==============================================
group                      registers                                       flops  gates  enable
=========================  ==============================================  =====  =====  ==============================================
filter entries             each entry's address                            1,472  32     write stage valid and the pointer on the entry
filter pointer             entry valid bits, write pointer                 37     1      reset or write stage valid
issue-queue slots          each stored slot's address                      690    15     not full and the write pointer on the slot
walker entry (x6)          returned line address and epoch                 318    6      read returning (a flop)
walker link (x6)           next link and bank, depth and degree limits     162    6      take or read returning
walker step (x6)           difference, previous address, index, epoch      666    6      take, walk start or check (flops and the take)
walker trigger (x6)        trigger address                                 276    6      walk start (a flop)
walker pair (x6)           pair address                                    282    6      entry accepted in its check cycle
walker deltas (x6)         newest, second and the five recent deltas       672    6      compare cycle (a flop)
replay buffer              held walk: page, deltas, count, degree, first   117    1      walk taken while replay is busy
replay walk                walk in replay: page, deltas, count             107    1      walk loaded into replay
index position             ring slot and lap                               23     1      reset or event
index lookup               event set, tag, address, slot, lap              97     1      event dispatched
index resolve              lookup results and fields                       151    1      lookup stage valid (a flop)
index write                table write fields, insert entry, held offer    137    1      resolve stage valid (a flop)
intake head, second        buffered events                                 124    2      each entry's load condition
configuration              enables, depth and degree limits                11     1      reset or register write
counters (x9)              the three parts, their carries and copies       603    9      reset, clear, increment, carry, or a change
                                                                                         in the two cycles before (three flops each)
bridge, clk_l2 side        access fields; held read data                   75     2      reset or start; access (flops)
bridge, hclk side          read data; held word; held write data           75     3      reset or completion; transfer; PENDING
=========================  ==============================================  =====  =====  ==============================================

That is 107 register gates on 6,095 of the block's 6,637 flops (91.8%), besides
the twelve SRAM gates. The counts are the RTL's. The counters' gates take three
more flops each that remember a recent increment or carry, since a counter's
delayed copies change in the two cycles after its count does.

Left on the free clock, and why:

* Registers that load in most cycles: the filter's decide and write stages
  (a candidate may arrive in two cycles of three under the virus), the
  replay step registers (offset, index, remaining), the pick and take
  registers, the train's settings copies and per-cycle counts, the counters'
  increments, and the walkers' event flags.
* The issue-queue head and ``pf_line_addr``: their load condition takes
  ``pf_ready``, a late port input.
* Every control flop with a reset (valid bits, states, pointers), since each
  loads in most cycles or is too small to repay a gate, and the walker's
  match count (three flops, loaded from the late match logic).
* Reset registers and synchronizers, which must see every edge.

Enables from late signals: the walker link and step gates take the take from
the train's offer logic (from flops, a few gates deep); the intake gates take
``trn_valid`` (input budget 500 ps of 1,111); the bridge word gate takes
``hsel``, ``htrans`` and ``hready`` (input budget 2,000 ps of 4,000 on hclk),
and the three bridge gates on hclk take ``hresetn`` directly. All other enables
are flops or a few gates from flops. The slot under the issue queue's write
pointer is open in every cycle the queue is not full, and with ``pf_ready``
high the queue stays empty and the pointer still, so under the virus one slot's
46 flops take most edges.

Clock tree: the tree builder starts at both clock ports and goes through every
gate. It builds a subtree below each register gate and places the gates on a
tree of their own, balanced against the free registers (see Clock tree and
power grid for the trim that follows). Before the tree, the pre-CTS script
swaps each register gate to ``ICGx2_ASAP7_75t_L``, the clock buffers'
threshold, so that its delay follows theirs across corners. Of the gate sizes
tried at the tree stage on one placement (estimated at SS, before the trim),
``ICGx2`` with the tree builder's dummy loads gave 66.8 ps of skew, ``ICGx4``
with them 77.5 ps and ``ICGx4`` without them 73.7 ps, so ``ICGx2`` is used and
the dummy loads stay. Those behind a gate toggle only while it is open.

Floorplan
---------

The core is long and thin, long side east-west, between 5:1 and 6:1 at 54%
utilization. The twelve macros sit in one row flush with the south edge, the
index ways at the west end of the row and the history banks in four mirrored
pairs, so that the pin edges of a pair face each other across a channel of at
least 14 um. Walkers, arbiters and the return crossbar are left to the
timing-driven placer, which puts them over the middle of the history row and
keeps the worst bank-to-walker wire near 160 um. We tried a placement region
for them and dropped it, because the global placer does not keep a region's
members off the macros inside the region's box and legalization then has to
move thousands of cells off the banks.

=========================  ======================================================
edge                       pins
=========================  ======================================================
north                      ``trn_*`` above the intake, ``pf_*`` above the issue queue
west                       AHB-Lite, clocks, resets, scan
south                      none (faces the L2 data arrays)
east                       none
=========================  ======================================================

The core size follows from the synthesised area with flops counted as scan
flops, plus the spare cells (see Spare cells). Macro area is 7,022 um2 (eight
16.72 x 42 um and four 8.36 x 42 um). At the release 1.3 RTL synthesis gives
34,546 cells of 4,808.6 um2, or 5,292.5 um2 with every flop counted as its
SDFHx1 scan twin, and the spares take 99.7 um2. The outline at 54%
utilization and an aspect of 5.5 follows from that:

* core area (5,292.5 + 99.7 + 7,022.4) / 0.54 = 22,990.0 um2;
* width sqrt(22,990.0 x 5.5) = 355.59 um, rounded up to the 0.054 um site,
  355.644 um;
* height 22,990.0 / 355.644 = 64.64 um, rounded up to the 0.27 um row,
  64.800 um (240 rows), so the core is 355.644 x 64.800 um (5.49:1);
* die 359.964 x 69.120 um (24,881 um2), with 2.16 um between core and die on
  every side.

Releases 1.1 and 1.2 had no spares and synthesized to 32,197 cells of
4,566.9 um2 (5,049.9 um2 as scan flops), with a core of 350.676 x 63.990 um
(die 354.996 x 68.310 um). The walkers' 47-bit deltas and their one-cycle
test of whether an entry can complete a match add 2,349 cells and 241.7 um2
in release 1.3. Release 1.0 had 39,800 cells of 5,252.4 um2 (5,734.8 um2
as scan flops), a core of 360.504 x 65.610 um and a die of 364.824 x 69.930 um
by the same rule.

Signal routing uses M1 to M7. M8 and M9 carry power only.

Link-step budget
~~~~~~~~~~~~~~~~

Estimates at SS with 5% derate and 10% on the SRAMs, which have only a typical
view, with the whole 80 ps of skew taken against the path:

=========  ==========================================================================  ========
half       path                                                                        estimate
=========  ==========================================================================  ========
return     SRAM clock-to-Q 240, buffer 30, wire 160 um 150, 8:1 mux 130,               693 ps
           setup 30, uncertainty 33, skew 80
request    flop clock-to-QN 110, decode and arbitration 180, row mux 70,               718 ps
           hold buffer 40, wire 160 um 150, SRAM setup 55, uncertainty 33, skew 80
=========  ==========================================================================  ========

The SRAM views ask for 50 ps of hold at every corner, so their inputs take hold
buffers, which the request half pays for. Both halves fit in 1,111 ps.

Clock tree and power grid
-------------------------

``clk_l2`` enters on the west edge, and the clock tree builder makes its whole
tree from the port. The planned trunk to eight tap points could not be used,
because the builder leaves every net that a buffer already drives untouched.
The builder treats every clock gate as a sink of a tree of its own, builds a
subtree below each register gate, and balances the gate tree against the tree
of the free registers with delay buffers. Each SRAM gate drives its SRAM's clock
pin alone and gets no subtree. That balance is coarse: after the tree a few
walker and index groups arrived 50 to 60 ps ahead of the latest sinks. The flow
then trims skew: each leaf net whose registers all arrive more than 50 ps
ahead of the latest sink, and whose latest register would still be early
after the delay, gets one ``BUFx4_ASAP7_75t_L`` between its driver and its
registers (about 20 ps), placed in the middle of those registers, and the
arrivals are taken again before the next round. Ahead of the trim, a leaf
whose registers lie in two channels between banks gets a second buffer on the
same input net, a leaf buffer more than 20 um from its registers moves to
them, and a clock gate more than 60 um from the buffer that feeds it gets a
copy of that buffer beside it, so that no clock net runs across a bank (clock
slew at TT is limited to 60 ps). ``hclk`` has a small tree at the west end.
Registers on port paths must lie within 56 ps (5% of the period) of the mean clock arrival.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 for
power alone. M5 and M6 give each rail a strap every 5.4 um and M7 one every
10.8 um, since those layers also carry signals. M8 and M9 carry no signals,
so each rail has a 1.6 um strap every 5.4 um there, and any 16 um bump pad
covers three straps of its rail on each layer and about nine M8 to M9 via
arrays. The block is fed from one bump array on a 50 um pitch in both
directions, whose sites alternate between VDD and VSS in a checkerboard, so
bumps of one rail are 70.7 um apart on the diagonal and 100 um apart in a row.
Each bump is a 16 um pad over the M9 straps below it. The array's offset against
the block is set by the chip, so IR drop is analysed with the array shifted by
0, 25, 50 and 75 um in x and 0 and 25 um in y (a shift of 50 um in y only swaps
the rails, like one in x), and the worst case is reported.

Static IR drop must stay within 3% of the supply on each rail at 1.25 times the
power-virus power. Because static drop is linear in current this is held as
2.4% at the virus power. The virus power counts 1.0 mW for each 256x64 macro
and 0.6 mW for each 256x32 macro on top of their Liberty power.

SLVT cells are at most 25% of instances.

Spare cells
-----------

The chip carries 128 copies of this block, so a logic fix found after
tape-out must be made in the metal masks alone. The base layer therefore
holds clusters of unused cells that such a fix can wire up. A control fix
usually adds a qualifying term to an enable or a state bit, delays a
condition by a cycle, or compares a few bits: that takes a flop with the
block's synchronous reset, a few two- and three-input gates, an AOI or OAI, a
2:1 multiplexer, an XOR or XNOR, and inverters and buffers. Each cluster holds
enough for one such fix of about 20 gates and up to four flops:

=======  ========================  =====  ==========================================
kind     cell                      count  use
=======  ========================  =====  ==========================================
dff      ``DFFHQNx1_ASAP7_75t_L``  4      state bit, delayed condition
nand2    ``NAND2x1_ASAP7_75t_R``   4      enables, decodes
nor2     ``NOR2x1_ASAP7_75t_R``    4      enables, synchronous reset (with ``inv``)
and2     ``AND2x2_ASAP7_75t_R``    2      synchronous reset on a flop's D
or2      ``OR2x2_ASAP7_75t_R``     2      sticky flags
nand3    ``NAND3x1_ASAP7_75t_R``   2      three-term decodes
nor3     ``NOR3x1_ASAP7_75t_R``    2      three-term decodes
aoi21    ``AOI21x1_ASAP7_75t_R``   2      set and clear of a state bit
oai21    ``OAI21x1_ASAP7_75t_R``   2      set and clear of a state bit
aoi22    ``AOI22x1_ASAP7_75t_R``   2      two-way selects
oai22    ``OAI22x1_ASAP7_75t_R``   2      two-way selects
mux2     ``AO22x1_ASAP7_75t_R``    4      2:1 multiplexer with an ``inv`` on the select
xor2     ``XOR2x1_ASAP7_75t_R``    2      compares
xnor2    ``XNOR2x1_ASAP7_75t_R``   2      compares
inv      ``INVx1_ASAP7_75t_R``     4      polarity, the flop's QN
buf      ``BUFx2_ASAP7_75t_R``     2      a long hop to the fixed register
=======  ========================  =====  ==========================================

ASAP7 has no multiplexer cell, and synthesis builds each 2:1 multiplexer from
an ``AO22`` and an inverter, so the multiplexer spares are ``AO22x1``. The
gates are RVT, which leaks about a sixth of LVT at SS and is fast enough for a
control path of a few gates. The flops are LVT like every other flop of the
block, so that a spare flop has the clock-to-output that its neighbours'
paths were closed with. Each cluster also has two ``TIELOx1_ASAP7_75t_R``
cells, one for the flops' data inputs and one for the gates' inputs, so 44
cells a cluster.

There is one cluster in every region of the data flow that holds control
logic, 18 in all:

==================  ======  ===========================================================================
cluster             clock   region (instances)
==================  ======  ===========================================================================
intake              clk_l2  ``u_train/u_intake``
index               clk_l2  ``u_train/u_index`` (lookup, resolve and insert)
pair0 to pair3      clk_l2  bank arbiters of history pairs 0 to 3 (``g_bank[2p]`` and ``g_bank[2p+1]``)
walker0 to walker5  clk_l2  ``u_train/g_walker[w].u_walker``
replay              clk_l2  ``u_replay``
filter              clk_l2  ``u_filter``
queue               clk_l2  ``u_issue_queue``
registers           clk_l2  ``u_registers``
bridge              clk_l2  ``u_ahb_target`` (bridge, clk_l2 side)
bridge_h            hclk    ``u_ahb_slave`` (bridge, hclk side)
==================  ======  ===========================================================================

The clusters are placed by query, not by coordinates. After global placement
the flow collects the registers of each region by instance name (clock gates
aside), takes the median of their x and of their y, and anchors the cluster
on the region's register nearest that point, which always lies in a row that
the region's logic uses. The cluster's cells fill rows of 5.4 um centred on
the anchor, and legalization then places them with the rest of the logic.
The anchors and register counts of a build are in the placement stage's
report ``3_3_spare_clusters.rpt``.

A control register is a flop with a synchronous reset (valid bits, states,
pointers, counters and the bridge's handshake), which synthesis names
``*$_SDFF*``. Every control register has an unused spare of every kind within
70 um, measured as the Manhattan distance between cell centres. At SS a
wire of that length costs about 65 ps (the link-step budget takes 150 ps for
160 um), which a control path of a fix can afford. The flow's check
``make check-spares`` measures it on the final database.

Every spare input is tied low through the cluster's tie cells, and every
output is left open. The flow marks each spare and each tie net
``dont_touch`` as it inserts them, so that no repair step resizes, buffers or
removes them. The flops are the exception until the clock tree is built,
because the tree builder must connect their clock pins to its leaves and
refuses a ``dont_touch`` sink. They are marked right after it.

Each spare flop sits on a leaf of its domain's free clock tree from the
start, with its D input tied low. An ECO then rewires only D and QN, and the
clock tree, its skew and its hold figures stay as signed off. The cost is
72 more clock sinks (about 1% of the tree's sinks) and their internal clock
power, which the power figures of the release include. Tied off instead, the
flops would cost no clock power, but every ECO that used one would add a
sink to a routed leaf. That leaf's load rises by the pin and its wire (about
1 fF, a few ps later at its registers), so the skew and hold figures of that
leaf would have to be signed off again, and the base would carry unclocked
registers. A spare flop takes the synchronous reset of its neighbours from
the nearest branch of the reset net, through a spare ``and2`` (or an ``aoi21``
when the fix needs a set as well). The spares stay off the scan chains,
since a spare joined to a chain would change the chain's order and length
in every ECO. A fix that uses a spare flop therefore adds one flop that the
chains do not reach.

Spare instances are named ``spare_<cluster>_<kind>_<index>`` (for example
``spare_walker3_nand2_1``), the tie cells ``spare_<cluster>_tielo_flops`` and
``spare_<cluster>_tielo_gates``, and the tie nets
``spare_<cluster>_tie_flops`` and ``spare_<cluster>_tie_gates``. The names
stand in the netlist and in the hand-off views.

The 792 spare instances (756 spares and 36 tie cells) take 99.7 um2, which
is 1.7% of the 5,734.6 um2 of standard cells in the layout (run
release_1_3_1). The outline counts them with the synthesized cells at 54%
utilization (see Floorplan).

RTL freeze
----------

The RTL is frozen at the timing pass that closed placed timing (+81.4 ps
after the resizer at SS, run place_w6u). Later RTL changes need a reason from
a report, a review finding or a failing test.

Release 1.1 changes the RTL for power alone: the register clock gating above,
for the reason given there (the flops and their tree drew 12.0 of the
standard cells' 15.38 mW under the power virus at SS in release 1.0). Where a
gate's enable is exactly its registers' load condition, they lost their hold
multiplexers, which took the synthesized cell area from 5,448.5 to 4,566.9 um2
and the die from 367.578 x 70.470 um to 354.996 x 68.310 um by the same
outline rule (54% of the synthesized area with an aspect of 5.5).

Release 1.3 changes the walkers for two failing tests (``test=delta_wrap``
and ``test=check_cycles``): deltas and the pair address are taken in 47 bits,
and the test of whether an entry can complete a match follows the Delta match
rule exactly (see Floorplan for its area).

Known limitations
-----------------

* The index epoch has 12 bits, so it repeats after 4,096 laps of the ring
  (about 18.6 ms at the full event rate). A set untouched for that long can
  then follow another PC's chain, which costs useless prefetches but no error
  of function.
* The history epoch has 7 bits, so a link can only be judged stale within 127
  laps. Links live at insert cannot outlast one lap without being overwritten,
  so this does not limit the stale rule.
