greenstone-pf interface
=======================

This document gives what can be seen at the ports and through the registers of
greenstone-pf, in enough detail to verify the block from outside. The function
behind it is in the specification.

Training port
-------------

An event transfers on a rising ``clk_l2`` edge at which ``trn_valid`` and
``trn_ready`` are both high. ``trn_line_addr`` and ``trn_pc_sig`` are sampled
with it. ``trn_valid`` may rise and fall freely, and the payload may change
while ``trn_ready`` is low.

``trn_ready`` is low:

* from the second ``clk_l2`` edge that samples ``rst_l2_n`` low, while the
  synchronized reset is asserted (a transfer can still complete at the first
  two such edges);
* during the index sweep: counting as edge 1 the first ``clk_l2`` edge that
  samples ``rst_l2_n`` high, ``trn_ready`` rises at edge 259, so the first
  event can transfer at edge 260;
* while both entries of the skid buffer are full.

With ``trn_valid`` held high after the sweep, exactly one event is accepted
every two cycles on average: the buffer fills in the first cycles, and then
``trn_ready`` is high in one cycle of every two.

Prefetch port
-------------

A prefetch transfers on a rising ``clk_l2`` edge at which ``pf_valid`` and
``pf_ready`` are both high. ``pf_line_addr`` is stable while ``pf_valid`` is high
and ``pf_ready`` low, and ``pf_valid`` stays high until the transfer. The order of
prefetches is the order in which the issue queue accepted them. ``pf_valid`` is
low from the second ``clk_l2`` edge that samples ``rst_l2_n`` low, while the
synchronized reset is asserted, and the queue is empty after it. A transfer can
still complete at the first two such edges.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is started by ``hsel`` high,
``htrans`` NONSEQ or SEQ and ``hready`` high in the address phase. Bursts are
taken as a sequence of single transfers; ``hburst``, ``hprot`` and
``hmastlock`` are ignored.

==========================================================  ========================================================
condition in the address phase                              response
==========================================================  ========================================================
``hsize`` not 2 (word), or ``haddr[1:0]`` not zero          ERROR
clk_l2 domain in reset, as seen through its synchronizer    ERROR
otherwise                                                   OKAY after wait states, with the access performed
==========================================================  ========================================================

An access is performed at one clk_l2 edge after its address phase and before
the hclk edge that completes the transfer.

An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then
both high. An OKAY transfer holds ``hreadyout`` low while the request crosses
to ``clk_l2`` and the acknowledge returns, usually four to six hclk cycles, and
ends with ``hreadyout`` high and ``hresp`` low, with ``hrdata`` valid for a
read. ``hrdata`` is not defined in other cycles. IDLE and BUSY transfers and
unselected cycles get a zero-wait OKAY. From the first rising ``hclk`` edge at
which ``hresetn`` is low until the reset ends, ``hreadyout`` is high and
``hresp`` low. The reset is synchronous, so the cycle before that edge still
shows the state that the reset interrupted.

A transfer that is waiting for its acknowledge when the hclk side sees the
clk_l2 reset ends with an ERROR response, and its write may or may not have
taken effect.

Register map
------------

Addresses are byte offsets of ``haddr[11:0]``. Reads of unmapped addresses
return zero and writes to them are ignored, both with OKAY.

=======  ==============  ================  ===========  ==========================================================
offset   name            access            reset        fields
=======  ==============  ================  ===========  ==========================================================
0x000    CTRL            RW                0x0000_0007  [0] train_en, [1] walk_en, [2] issue_en; other bits read 0
0x004    DEPTH           RW                16           [4:0] depth limit; a write of 0 stores 1, above 16 stores 16
0x008    DEGREE          RW                4            [2:0] degree limit; a write of 0 stores 1, above 4 stores 4
0x00C    STATUS          RO                --           [0] sweep busy, [1] issue queue empty, [2] a walker busy
0x010    PARAMS          RO                --           [3:0] WALKERS, [7:4] 4 (degree limit), [12:8] 16 (depth limit)
0x020    EVENTS          RO, write clears  0            training events accepted
0x024    WALKS           RO, write clears  0            walks started
0x028    LINKS           RO, write clears  0            history entries returned to a walker and not stale
0x02C    STALE           RO, write clears  0            history entries returned stale
0x030    MATCHES         RO, write clears  0            walks ended by a delta match
0x034    PREFETCHES      RO, write clears  0            prefetch port transfers
0x038    FILTER_HITS     RO, write clears  0            candidates dropped by the filter
0x03C    QUEUE_DROPS     RO, write clears  0            candidates dropped by a full issue queue
0x040    CONFLICTS       RO, write clears  0            walker requests not granted, one per walker per cycle
=======  ==============  ================  ===========  ==========================================================

Writes to DEPTH and DEGREE take the low bits of ``hwdata`` as an unsigned value
before clamping: DEPTH looks at ``hwdata[7:0]`` and DEGREE at ``hwdata[7:0]``. A
read returns the stored, clamped value. The counters are 32-bit and wrap;
a write of any value to one sets it to zero. STATUS and PARAMS ignore writes.

Requests that meet
------------------

=====================================================  =============================================================================================================================================
case                                                   outcome
=====================================================  =============================================================================================================================================
insert and walker reads on one history bank            the insert is written; every walker asking that bank waits a cycle and counts a conflict
two walkers on one bank                                one is granted, rotating among walkers from walker 0 after reset; the others wait and count a conflict
back-to-back events on one index set                   the second sees the first's write (forwarding); both train in order
events of one PC in consecutive dispatches             the second event's link is the first event's slot, if training is enabled
a walk reaching an entry being overwritten             a read granted before the insert's cycle returns the old entry; after it, the entry is stale and ends the walk
AHB write to DEPTH or DEGREE while walks start         walks started before the write is performed keep the old limits; the order against a walk starting in the same transfer is free
AHB write to CTRL while events flow                    takes effect from the cycle the write is performed; which event is the first affected is free
counter read while it counts                           returns a value between the count two clk_l2 cycles before the address phase and the count at the last wait state
counter write while it counts                          the counter becomes zero; events of the three cycles before the write is performed may be lost with the count, and every later one is counted
any AHB access during ``rst_l2_n``                     ERROR, nothing is written
transfer in flight when ``rst_l2_n`` asserts           ERROR; a write may or may not have taken effect, and the reset then clears the register anyway
transfer in flight when ``hresetn`` asserts            the master abandons it; a write that the clk_l2 side has seen takes effect, one it has not seen is dropped
candidate equal to one in the filter or queue          dropped, counted as a filter hit
two matched walks waiting for replay                   taken one after another in rotating walker order; none is lost
full issue queue                                       candidate dropped and counted; training never stalls
=====================================================  =============================================================================================================================================

After ``hresetn`` alone, a transfer whose address phase is in the first hclk
cycle after the release completes normally. After ``rst_l2_n`` alone, the hclk
side sees the release two to three hclk cycles late: a transfer whose address
phase falls in that time ends with ERROR and writes nothing, or completes
normally, and every transfer from the fourth hclk cycle after the release on
completes normally. A transfer whose address phase is in the first two hclk
cycles after ``hresetn`` is released waits until the hclk side has sampled the
clk_l2 reset, then ends with ERROR if the clk_l2 domain is in reset and
completes normally if not. On the training port the first event after
``rst_l2_n`` is accepted in the first cycle after the sweep in which
``trn_valid`` is high.
