.. ===========================================================================
.. interface.rst: ports, registers and protocols of Wakefield-DQ
.. ===========================================================================

==========================
Wakefield-DQ Interface
==========================

1. Conventions
==============

Every port of ``wakefield_dq`` and of its deep derivative
``wakefield_dq_deep`` is listed here, with the behaviour that a testbench
needs to check it. The two blocks have the same ports and function. The
deep one holds 512 entries in each thread bank instead of 256, and 64
stores in the store check instead of 32, so the ports that carry a slice
position are one bit wider. Cycles are counted in ``core_clk`` unless a
port belongs to the fabric. Cycle D is the cycle in which a transfer is
presented, and it completes at the rising edge that ends cycle D. Lane 0
of a pair is always older than lane 1 in program order, and lane 1 is
valid only when lane 0 is. A slice position holds an index into the
thread's bank and, above it, a wrap bit. It is P bits wide, with P = 9
on ``wakefield_dq`` (index in 7:0) and P = 10 on ``wakefield_dq_deep``
(index in 8:0). Positions of one thread are compared in age as P-bit
values modulo 2^P, and at most as many positions as the bank has entries
(256 or 512) are live at once.

All outputs are driven from flip-flops. No output depends combinationally
on an input.

Every change of state made by an input transferred in cycle R (a drain,
an entry, a retire, a replay miss) is seen by the decision of a drain
and by the match of a check transferred in cycle R+1 or later, and by
none transferred in cycle R or earlier. The drain decisions of
consecutive cycles therefore see each other, and a check sees a store
from the cycle after its drain (address unknown) and its address and
data from the cycle after its entry. A fill changes only the slice and
the miss table. A fill whose root has been decided is written, and its
miss ID released, within eight cycles of its transfer when the fill
queue holds nothing else and no capture uses that half of the bank.

2. Port list
============

The ports are grouped by edge and interface in the table below. Where the
blocks differ, the width is given as base / deep.

========================= ===== ======= ======= ==============================================
Port                      Dir   Width   Clock   Function
========================= ===== ======= ======= ==============================================
``core_clk``              in    1               core clock, 0.8 GHz
``fab_clk``               in    1               fabric clock, 400 MHz, asynchronous to core
``core_rst_n``            in    1       async   core domain reset, active low
``fab_rst_n``             in    1       async   fabric domain reset, active low
``drain_valid``           in    2       core    lane valid bits
``drain_thread``          in    2       core    thread of both lanes
``drain_tag0``            in    34      core    lane 0 registers and class, section 3.2
``drain_tag1``            in    34      core    lane 1 registers and class
``drain_entry0``          in    128     core    lane 0 entry, three cycles after its tag
``drain_entry1``          in    128     core    lane 1 entry, three cycles after its tag
``drain_ready``           out   4       core    one bit per thread
``drain_verdict_valid``   out   1       core    a verdict for the transfer of cycle D-2
``drain_defer``           out   2       core    lane deferred into the slice
``drain_hold``            out   2       core    lane not accepted, issue sends it again
``drain_poison``          out   6       core    source poison bits, three per lane
``drain_age``             out   18 / 20 core    lane 0 age in P-1:0, lane 1 age above it
``replay_valid``          out   2       core    lane valid bits
``replay_thread``         out   2       core    thread of both lanes
``replay_entry0``         out   128     core    lane 0 entry
``replay_entry1``         out   128     core    lane 1 entry
``replay_tag0``           out   10 / 11 core    lane 0 position and fill flag
``replay_tag1``           out   10 / 11 core    lane 1 position and fill flag
``replay_ready``          in    1       core    issue takes the presented pair
``replay_retire_valid``   in    2       core    replayed entries that completed
``replay_retire_thread``  in    2       core    thread of the retired entries
``replay_miss_valid``     in    1       core    a replayed load missed again
``replay_miss_thread``    in    2       core    its thread
``replay_miss_pos``       in    9 / 10  core    its slice position
``replay_miss_id``        in    3       core    its new miss ID
``fill_valid``            in    1       core    fill return
``fill_thread``           in    2       core    thread of the missed load
``fill_miss``             in    3       core    miss ID
``fill_data``             in    64      core    load result, replaces bits 63:0 of the root
``fill_ready``            out   1       core    the fill queue takes a fill
``stchk_valid``           in    1       core    load check from the LSU
``stchk_thread``          in    2       core    thread of the load
``stchk_age``             in    9 / 10  core    age returned with the load's verdict
``stchk_addr``            in    40      core    byte address of the load
``stchk_mask``            in    8       core    bytes read within the doubleword
``stchk_ready``           out   1       core    a check is taken
``stchk_rsp_valid``       out   1       core    response, four cycles after the check
``stchk_rsp_hit``         out   1       core    the load must be retried
``stchk_rsp_fwd``         out   1       core    the load takes ``stchk_rsp_data``
``stchk_rsp_data``        out   64      core    forwarded store doubleword
``ahb_hsel``              in    1       fabric  AHB-Lite slave select
``ahb_haddr``             in    12      fabric  byte address
``ahb_htrans``            in    2       fabric  transfer type
``ahb_hwrite``            in    1       fabric  write
``ahb_hsize``             in    3       fabric  transfer size
``ahb_hwdata``            in    32      fabric  write data
``ahb_hready``            in    1       fabric  bus ready
``ahb_hrdata``            out   32      fabric  read data
``ahb_hreadyout``         out   1       fabric  slave ready
``ahb_hresp``             out   1       fabric  ERROR when high
``scan_en``               in    1               scan shift enable
``scan_in``               in    8               chain inputs, chain 0 fabric
``scan_out``              out   8               chain outputs
========================= ===== ======= ======= ==============================================

3. Drain interface
==================

3.1 Timing
----------

Issue sends the instructions of a deferring thread over the drain link,
at most two a cycle, both of one thread. A lane transfers in cycle D when
its ``drain_valid`` bit and ``drain_ready[drain_thread]`` are both high.
``drain_ready`` is registered, so issue may use it in the cycle it sees
it. Tags are sampled in cycle D. The verdict for the pair appears in
cycle D+2, and for every lane that the verdict defers, issue drives the
entry on ``drain_entry0`` or ``drain_entry1`` in cycle D+3. The entry
pins are sampled in every cycle for the transfer of three cycles before,
whatever ``drain_valid`` and ``drain_ready`` are in that cycle, and they
are ignored for lanes that were not deferred.

The late entry lets issue choose the carried operand and the store
address form after it has seen which sources were poisoned. The schedule
is shown below for one pair.

======= ================================================================
Cycle   Event
======= ================================================================
D       ``drain_valid``, ``drain_thread``, ``drain_tag0/1`` sampled
D+1     drain decision, slice positions and CAM entries allocated
D+2     ``drain_verdict_valid`` with defer, hold, poison and age
D+3     issue drives ``drain_entry0/1`` of the deferred lanes
D+4     entries written to the slice and the store check
D+5     the entries can be read by the walk
======= ================================================================

``drain_ready[t]`` is low while the core domain is in reset, while
thread t is disabled in the core domain's copy of ``CTRL`` (the
enable's only effect, section 7.2), while the store write queue cannot
take two more stores, and for one cycle after a fill of thread t has
waited for the write port of its bank (section 10). It never depends on slice occupancy, so that a
root can always be sent. A full slice is reported per lane with
``drain_hold``.

3.2 Tag fields
--------------

The tag tells the tracker which registers a lane reads and writes and
what class it is. Its fields are listed below.

======= =========== =====================================================
Bits    Field       Meaning
======= =========== =====================================================
5:0     dest        destination register
6       dest_valid  the lane writes ``dest``
12:7    src0        first source register, the address base of a load or store
13      src0_valid  ``src0`` is read
19:14   src1        second source register, the data of a store
20      src1_valid  ``src1`` is read
26:21   src2        third source register
27      src2_valid  ``src2`` is read
28      mem_base    ``src0`` is an address base, folded into a computed address;
                    set on every load and store
29      store       the lane is a store
30      root        the lane is a load that missed, with miss ID ``miss``
33:31   miss        miss ID of a root
======= =========== =====================================================

3.3 Drain decision
------------------

For each valid lane the tracker looks up the thread's poison bits. A
source k of lane i is poisoned (``poisoned_k``) when its valid bit is set
and its register is poisoned, or, for lane 1 only, when lane 0 is
deferred and writes that register. The destination is poisoned by the
same rule. A lane wants to be deferred when it is a root, is a store, or
has a poisoned source or destination.

A lane that wants to be deferred is held instead (``drain_hold``) in
each of these cases:

* it has more than one ready register source, not counting ``src0`` when
  ``mem_base`` is set (the entry carries one operand);
* it is not a root and its bank has fewer than nine free positions after
  any allocation by lane 0 (eight positions are kept for roots);
* it is a root and the thread's miss table entry for its ID is still in
  use, or its bank is full, or it is lane 1 and lane 0 is a deferred
  root with the same ID;
* it is a store and no CAM entry is free after any allocation by lane 0;
* it is lane 1 and lane 0 is held.

Issue learns of a hold two cycles after the drain and has sent two more
cycles of the thread by then. Every lane of the thread transferred in
the two cycles after a drain with a held lane is therefore held too,
whatever it would have been, so that nothing younger enters the slice
ahead of the held instruction. Issue sends the held instruction again
from the cycle after it sees the hold (cycle D+3) or later. A drain
inside the two cycles does not extend them, however its lanes would have
been decided, because issue has cancelled it.

A lane that does not want to be deferred executes, unless lane 0 is held,
in which case lane 1 is held too. The verdict bits of a lane that was
not valid, its ``drain_age`` field included, are zero.

``drain_poison`` gives, for each lane, bit k set when source k was
poisoned (lane 0 in bits 2:0, lane 1 in bits 5:3), whatever the verdict.
Issue uses it to choose the carried operand.

``drain_age`` gives each valid lane's age. For a deferred lane it is its own
slice position. For any other valid lane it is the position that the next
deferred entry of the thread would take. The stores older than a load
are those of its thread at positions before its age.

3.4 Tracker update
------------------

A deferred lane at position p sets its destination's poison bit and
index to p. Each of its poisoned sources also takes index p, so the
index names the youngest deferred entry that writes or reads the
register while it is poisoned. Lane 1's writes are applied after lane
0's. When an entry at position q retires, every register of the thread
that is poisoned with index q is cleared, in the next cycle. A set in the
same cycle as a clear wins.

Poison is therefore kept until every deferred entry that reads or writes
the register has completed. A younger instruction that writes the
register is deferred behind those readers, so a replayed entry always
reads the value that its older producer wrote.

3.5 Entry format
----------------

The entry is formed by issue after it has seen the verdict. The unit
reads only the fields in the table below and returns the rest as sent.

=========== ============ ================================================
Bits        Entry kind   Field
=========== ============ ================================================
63:0        any          the carried operand, or the store data
103:64      store        byte address, valid when ``src0`` was ready
111:104     store        byte mask within the doubleword, valid with the address
127:112     store        issue's own fields
127:64      other        issue's own fields
63:0        root         replaced by the fill data at replay
=========== ============ ================================================

A store's address is known when its ``src0`` was not poisoned, and its
data is known when its ``src1`` was valid and not poisoned. A load or
store has one address register, ``src0``, and never sets ``src2_valid``
together with ``mem_base``.

4. Replay interface
===================

4.1 Walk and lanes
------------------

The sequencer walks one thread's slice at a time, in program order from
the oldest entry not yet sent, and presents up to two adjacent positions
a cycle. It stops at a root whose fill has not been written, or at the
last entry that capture has written. A root can be walked from the
cycle after its fill is written.

The walk picks the thread to give way to one cycle ahead: the first
after its own, in round-robin order, of the threads that could be walked
in that cycle. It switches to that thread, if it can still be walked,
once ``CTRL.yield`` entries of the walk have been read from the bank, or
at once when the walk stops; otherwise it keeps its thread, or idles,
for that cycle. Entries are counted when they are read, three cycles
before they are presented, and the count starts again with each walk.
A thread that becomes walkable in the cycle in which a switch is due is
therefore passed over for that cycle, and a walk that stops in that
cycle leaves one empty cycle. Pairs already read when ``replay_ready``
falls, up to four, are presented after the stall even when another
thread has become walkable meanwhile. Order within a thread is kept in
every case.

After a core reset the walk is on thread 0. An idle walk moves to the
thread of a fill that is being written.

A pair transfers when ``replay_valid`` and ``replay_ready`` are high at
the rising edge. While ``replay_ready`` is low the presented pair and
every output of the interface stay unchanged, an empty pair included,
except that a replay miss removes its thread's pair as section 4.3
states. Issue must not make ``replay_ready`` wait for ``drain_ready`` or
for the state of the thread's younger instructions. ``replay_tag`` holds the
position in bits P-1:0 and, in bit P, a flag that marks a root whose bits
63:0 are the fill data.

4.2 Retire
----------

Issue reports each replayed entry when it completes, in program order,
with ``replay_retire_valid`` (bit 1 only with bit 0) and
``replay_retire_thread``. A store completes when the LSU has taken it
where later loads can see it. A replayed entry retires only after every
older instruction of its thread has completed, executing loads
included, so that an older load that is still being retried never sees
a younger replayed store. Retiring frees the position and a store's
CAM entry, and clears poison as in section 3.4. Only entries that have
transferred on the replay lanes retire.

4.3 Replay miss
---------------

A replayed load that misses in the cache again is reported with
``replay_miss_valid``, its thread, its position and its new miss ID. The
position must be the oldest entry of the thread that has not retired.
No entry of the thread retires in the cycle of its replay miss.
The entry stays in its place and becomes an unfilled root with the new
miss ID, and the walk of the thread restarts there when the fill is
written. Issue discards every entry of the thread younger than that
position that transferred up to and including cycle N+1, where N is the
cycle of ``replay_miss_valid``. The new miss ID must be one whose most
recent root has been presented on the replay lanes, because only then
is its miss table entry sure to be free. From cycle N+2 on, the unit presents no
entry of that thread until the new fill has been written. The poison of
the discarded entries' registers is kept, because they have not retired.

4.4 Fill to replay
------------------

With the root at the position the walk of its thread starts from, no
other walk running, no capture into the same half of the bank and no
replay miss of its thread before the root is presented, the
root is presented on ``replay_valid`` at most seven cycles after the
cycle in which its fill transferred. The bench reports this count as
``fill_to_replay_cycles``.

5. Fill interface
=================

A fill transfers when ``fill_valid`` and ``fill_ready`` are high. It
enters a four-entry queue, and ``fill_ready`` is low while the queue
cannot take another fill, and while the core domain is in reset. The
queue head waits until the thread's miss table entry for its miss ID is
in use and the root's entry has been written (cycle D+4 of its drain).
It then writes the
data into bits 63:0 of the root's entry in the slice and marks the
position filled. The miss table entry is released once that write is
done, and the LSU may reuse the miss ID in any later cycle after the
fill transferred. A root whose miss ID is still in use is held.

The LSU reserves one miss ID of each thread for replay misses and never
gives it to a drained root. The LSU chooses the reserved ID, and keeps
it from one core reset to the next. A replay miss may also take any
other ID that meets the rule of section 4.3. A replayed load that misses again may be waiting for
an older store that is itself blocked behind roots, and every other ID
may then be held by roots that cannot be presented. The root of a
replay miss is the oldest entry of its thread and is presented before
the next replay miss of the thread can occur, so the reserved ID always
meets the rule of section 4.3.

A fill is sent only for a miss that the unit holds as an unfilled root:
a drained root after its verdict has deferred it, or a replay miss after
it has been reported on ``replay_miss_valid``. The LSU sends a root's
fill only after the root's own store check has answered with neither
hit nor fwd, since the root's check needs its age and a load that hits
a deferred store is retried. When issue discards a replayed load (the
younger entries of section 4.3), it tells the LSU, which drops that
load's miss and sends no fill for it. A fill with no root is a protocol
error: it waits at the head of the shared queue and stops every fill
behind it, and a later root with the same ID would take its stale data.
The design asserts against it in simulation. A thread is disabled in ``CTRL`` only while
it has no outstanding miss. Its slice is still walked while it is
disabled, so a replayed load of it can miss again, and that miss is
filled as any other (section 7.2).

Load data is read, or merged with every store that has completed, in or
after the cycle in which the load's clean check transfers. This holds
for the cache read of an executing load and for the line of a root's
fill, which the LSU may have fetched earlier. No store can then
complete between the data and the check that cleared it.

6. Store check interface
========================

6.1 Check
---------

The LSU sends each load of a deferring thread, and each replayed load
when it executes, as a check. A check transfers when ``stchk_valid`` and
``stchk_ready`` are high, and ``stchk_ready`` is low only while the core
domain is in reset. The response is given exactly four cycles later,
with ``stchk_rsp_valid`` high for one cycle.

The check is matched against the CAM entries of stores of the same
thread at positions older than ``stchk_age``. An entry whose address is
not known is a hit. Otherwise an entry matches when its address bits
39:3 equal the load's. If no entry matches and none is unknown, the
response has hit and fwd low. If the youngest matching entry has known
data and its byte mask covers every byte of ``stchk_mask``, the response
has fwd high and ``stchk_rsp_data`` holds that store's doubleword.
Otherwise it has hit high, and the LSU retries the load later.

6.2 Entry life
--------------

A store takes a CAM entry when it is decided (cycle D+1), with its
address and data unknown. Its address, mask and data are written with
the entry in cycle D+4, and a check transferred in cycle D+4 or later
sees them. The entry is
freed when the store retires (section 4.2). Store data waits in a
four-entry write queue until the store SRAMs' write ports take it, and a
check forwards from the queue in the same way as from the SRAMs.

7. Register interface
=====================

7.1 Bus behaviour
-----------------

The registers are a 32-bit AHB-Lite slave on ``fab_clk``. Only word
transfers (``ahb_hsize`` of 2) to mapped, word-aligned addresses are
accepted. IDLE and BUSY transfers get a zero-wait OKAY, and SEQ is
treated as NONSEQ. Any other transfer, a transfer to a core-side register while the core domain
is in reset, or a write to a read-only register, gets the two-cycle
ERROR response. Reads of core-side registers insert wait states while
the value is fetched across the clock crossing. A read of ``STATUS``
returns the value that the register holds in the cycle of the read's
address phase. In the data phase of a write that
gets OKAY, ``ahb_hrdata`` is zero.

7.2 Register map
----------------

The register map is given below. Offsets are byte addresses.

=========== ============ ====== ============ ========================================================
Offset      Name         Access Reset        Function
=========== ============ ====== ============ ========================================================
0x000       ``ID``       RO     see below    identification, variant in 15:8, revision in 7:0
0x004       ``CTRL``     RW     0x0000_40F0  freeze in 0, thread enables in 7:4, yield count in 15:8
0x008       ``STATUS``   RO     0x0000_0000  core out of reset in 0, configuration busy in 1
0x040+4n    ``COUNT``    RO     0            per-thread counters, n = 4 x thread + kind
=========== ============ ====== ============ ========================================================

``ID`` reads 0x5744_0002 on ``wakefield_dq`` and 0x5744_0101 on
``wakefield_dq_deep``. The variant in bits 15:8 (0x00 base, 0x01 deep) is
set in the RTL, and the revision in bits 7:0 is set in metal, so that a
metal-only release can change it.

The counter kinds are entries deferred (0), entries transferred on the
replay lanes (1), those discarded after a replay miss included, lanes
held (2) and store-check hits (3). Each counter is 32 bits, counts its
events of that thread in the core domain, and wraps. A core reset clears
the counters.

``CTRL.freeze`` stops all 16 counters. An event is counted only when the
core domain's copy of freeze is 0 both in the core cycle of the event and
in the core cycle after it. No counter changes while the copy is 1, and the
events of the last cycle before a copy of 1 lands are not counted.
Counting starts again with the events of the first cycle after a copy
of 0 lands. Counter reads and the clearing by a core reset work in the
same way whether the counters are frozen or not.

A thread's enable acts only on its ``drain_ready``. The slice of a
disabled thread is still walked, retired and filled, and its replayed
loads can miss again.

Unused bits read as zero and ignore writes. A yield count of zero lets
the walk switch, by the rule of section 4.1, in every cycle in which its
picked thread can still be walked.
A read of ``CTRL`` returns its fields as last written, also when it
directly follows the write. Bits 7:0 of ``ID`` hold the revision
of the design, which is set in metal alone.

``CTRL`` is held in the fabric domain, and its 13 defined bits are
copied to the core domain by the configuration handshake, which also
runs when the core domain leaves reset. ``STATUS`` bit 1 is high while a
copy is in progress, and a write to ``CTRL`` during that time waits.

8. Clocks and resets
====================

8.1 Resets
----------

Both resets are active low, asynchronous at the pin and synchronized in
their own domain by a two-stage synchronizer. Each must be held low for
at least 40 ns (16 fabric cycles, 32 core cycles).

A core reset alone clears every slice, the tracker, the CAM, the write
queue, the fill queue, the miss table, the walk, the output registers
and the counters. ``drain_ready``, ``fill_ready`` and ``stchk_ready``
are low from at most three core clock edges after ``core_rst_n`` falls
until two or three edges after it rises (the pin is sampled as data by
the synchronizer), and every valid output is low in that time.

A core reset also disables every thread and clears freeze in the core
domain's copy of ``CTRL``, so ``drain_ready`` stays low for every thread
until the configuration handshake has delivered ``CTRL`` from the
fabric. With the fabric domain running, ``drain_ready`` of each thread that the
fabric's ``CTRL`` enables rises within 20 core clock edges after the
first edge that follows the rise of ``core_rst_n``, and that of a
disabled thread stays low. With the fabric domain in reset too, the copy follows
the end of the fabric reset. An AHB
access to a counter that is waiting for the core ends with ERROR, unless
its snapshot was taken before the reset, in which case it ends with OKAY
and that snapshot. Later counter reads end with ERROR until the fabric
sees the core out of reset, about five fabric cycles after the core
reset ends. ``ID``, ``CTRL`` and ``STATUS`` answer normally, with
``STATUS`` bit 0 low.

A fabric reset alone returns ``CTRL`` to its reset value, ends any AHB
transfer and cancels any handshake in progress. The core keeps working
with its copy of the configuration, freeze included, and receives the
default configuration, with freeze clear, once the fabric leaves reset.

8.2 Minimum reset length
------------------------

The minimum length covers what each reset must clear. The reset
synchronizer takes up to three edges of its own clock, the other
domain's status synchronizer up to three edges of its clock, and the
cancelled four-phase handshake two more synchronizer passes. At the
fabric clock this is 3 + 3 + 6 = 12 cycles, or 30 ns, and 16 cycles
(40 ns) leaves a margin of a quarter.

9. Test
=======

In shift mode, ``scan_en`` is high and both clocks run at 100 MHz.
Chain 0 holds the fabric-domain flops and chains 1 to 7 the core-domain
flops. Each clock gate is open while ``scan_en`` is high. In functional
mode ``scan_en`` is low and ``scan_in`` is ignored.

10. Requests that meet
======================

Where two requests meet on one address or resource, the outcome is fixed
as listed below.

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
fill write and capture write, one half of   capture writes, the fill waits a cycle; after
one bank, one cycle                         a wait, ``drain_ready`` of that thread drops
                                            for one cycle so that the fill gets the port
walk read and capture write of one row      cannot happen: the walk reads only positions
                                            written in an earlier cycle
walk read and fill write of one row         cannot happen: a root is walked only from the
                                            cycle after its fill was written
two stores in one cycle                     both take CAM entries; the second waits in the
                                            write queue for the store SRAMs
full CAM                                    the store that finds no free entry is held
full write queue                            ``drain_ready`` is low for every thread
full bank                                   non-root lanes are held when eight or fewer
                                            positions are free; roots use the last eight
forwarding while the store is in the queue  the check reads the queue, with the same result
                                            as from the SRAMs
check and a store decided in the same cycle the check does not see the store; a load's
                                            check cannot come before its verdict, so a
                                            store older than the load is always seen
retire and decision in one cycle            the decision sees the poison before the clear
AHB access during a core reset              counters end with ERROR; ``ID``, ``CTRL``
                                            and ``STATUS`` answer normally
AHB access during a fabric reset            the slave is in reset and takes no transfer
                                            (``ahb_hreadyout`` high, OKAY)
replay miss and walk of the same thread     the walk's entries of that thread in flight
                                            are dropped, and the walk restarts at the
                                            reported position after its fill
``CTRL`` write whose data phase ends in the the copy carries ``CTRL`` from before the
first cycle of the copy that the end of a   write, and the write is copied by the next
core reset starts                           handshake
=========================================== ==============================================
