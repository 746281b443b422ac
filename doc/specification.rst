.. ===========================================================================
.. specification.rst: design specification of Wakefield-DQ
.. ===========================================================================

==========================
Wakefield-DQ Specification
==========================

1. Design
=========

Wakefield-DQ is the deferred-instruction replay unit of one core of an
in-order throughput server processor. When a load misses, issue sends the
instructions that depend on it to the unit, which keeps them in program
order in the thread's slice while independent instructions keep retiring.
When the miss is filled, the unit sends the slice back to issue with the
fill data merged into the missed load. The unit also tracks which
architectural registers wait on a miss, and checks loads against the
stores that it holds.

The block is ``wakefield_dq``, built flat in ASAP7 from about 55,500
standard cells and 18 SRAM macros. It is hardened once and placed in each
of the 32 cores of the processor. A derivative from the same RTL,
``wakefield_dq_deep``, holds twice the entries in its thread banks and
store check for a core whose misses take longer (section 11). The ports, registers and protocols are
given in the Wakefield-DQ Interface, which this specification does not
repeat.

The main figures are listed below. The cell count is that of the
synthesis from which the layout of release 1.6 was built, with the input
isolation gates of section 10.2, at the 1.0 GHz grade's period (Input
Isolation, in the runs).

=================================== ========================================
Figure                              Value
=================================== ========================================
Core clock                          0.8 GHz (1.25 ns), and 1.0 GHz (1.0 ns)
                                    in the faster speed grade
Fabric clock                        400 MHz, asynchronous to the core clock
Threads                             4
Architectural registers             64 a thread
Slice capacity                      256 entries a thread
Entries captured                    2 a cycle, sustained
Entries reinserted                  2 a cycle within one walk, sustained
Drain decision                      1 cycle
Fill to first replayed entry        7 cycles at most
Store-check entries                 32 (``STORE_ENTRIES``, 32 to 64)
Standard cells                      55,456, of them 10,449 flops,
                                    499 clock gates and 467 isolation
                                    gates, and 535 spare cells with 40
                                    ties
SRAM macros                         16 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``
=================================== ========================================

The units are listed below. Module names use the prefix ``dq_``, with one
module in each file.

=========================== ======================= ========================================
Unit                        Module                  Storage
=========================== ======================= ========================================
Capture                     ``dq_capture``          drain input, verdict and entry
                                                    registers, slice pointers
Deferred-register tracker   ``dq_tracker``          4 x 64 x (poison, 9-bit index) in flops
Slice buffer                ``dq_slice_buffer``     16 ``dq_sram_128x64``
Reinsertion sequencer       ``dq_sequencer``        fill queue, miss table, root and filled
                                                    maps, walk pipeline
Store check                 ``dq_store_check``      CAM in flops, four-entry write queue,
                                                    2 ``dq_sram_64x64``
Register block              ``dq_regs``             configuration, counters, AHB-Lite slave
Clock crossing              ``dq_cdc``              four-phase handshakes, status
                                                    synchronizers
Wrappers                    ``dq_clock_gate``,      kit cells and macros
                            ``dq_isolate``,
                            ``dq_revision``,
                            ``dq_sync``,
                            ``dq_reset_sync``,
                            ``dq_sram_128x64``,
                            ``dq_sram_64x64``
=========================== ======================= ========================================

The plan of about 50,000 standard cells is replaced by the measured
count. ``STORE_ENTRIES`` was set after the first synthesis to 32, the
value in the range of 32 to 64 that brings the count nearest to 50,000,
and each entry costs about 600 cells. The rest of the block takes about
49,000 cells by itself, so the planned count cannot be reached with this
parameter. Release 1.6 comes nearest, at 55,456, because the clock
gating that synthesis infers takes most enable multiplexers out; its
synthesis of the RTL with the isolation gates mapped the design into 944
cells fewer than release 1.3's netlist, which releases 1.3 to 1.5 used.

Three counts of cells are used, and the table below gives each for the
base of release 1.2, for release 1.2 and for release 1.3. ``synth_cells`` of the sign-off command is the
number of standard cells in the synthesized netlist (``files.synth``),
and the summary of the synthesis run gives 18 more, because it counts
the SRAM macros. ``logic_cells`` is the same netlist without its buffers
and tie cells. The placed cells are the standard cells of the final
layout without fill, decap and tap cells, so they include the clock
tree, the repair and hold buffers, the spare cells and their ties.

=============================================== ============ ================= ============
Count                                           Base of 1.2  Release 1.2       Release 1.3
=============================================== ============ ================= ============
standard cells, synthesized netlist             61,644       63,066            56,400
logic cells, same netlist without buffers       61,351       62,764            56,157
and ties
placed cells                                    74,231       74,231            67,953
of them spare cells and ties                    560          560, 43 in use    575
placed cells without spares and ties            73,671       73,671            67,378
=============================================== ============ ================= ============

The layout of release 1.2 is that of the base with a patch in metal
alone, so its placed cells are the base's. Its synthesized netlist is a
new synthesis of the changed RTL, which the sign-off command proves
equal to the patched layout; it is another draw of the synthesis and
has 1,422 more cells than the base's, none of which is placed. Release
1.1 had 62,645 standard cells in its synthesized netlist, 62,342 logic
cells and 74,295 placed cells, and release 1.0 63,115 synthesized at
1.25 ns. The cells and area of each unit are listed below, from ``make
synth-units`` on the RTL of release 1.1, a synthesis at 1.0 ns that
keeps the borders of the six main units. Its total is 20 cells below
that of release 1.1's flat netlist, since each run optimizes on its
own. Areas are those of the standard cells, without the SRAMs.

=========================== ========== ======== ==============
Unit                        Cells      Flops    Area (um2)
=========================== ========== ======== ==============
``dq_sequencer``            23,017     3,828    2,994.8
``dq_tracker``              18,946     2,646    2,430.3
``dq_store_check``          13,699     2,679    1,949.7
``dq_regs``                 3,010      675      410.6
``dq_capture``              2,618      613      359.1
``dq_slice_buffer``         1,136      0        138.1
top level                   199        4        22.4
Total                       62,625     10,445   8,304.9
Outside the store check     48,926     7,766    6,355.2
=========================== ========== ======== ==============

2. Units
========

2.1 Capture
-----------

A thread is deferring while its slice is not empty. The missed load is
sent first, as a root with its miss ID, and the later instructions of a
deferring thread then pass the drain link, two lanes a cycle at most.
The valid, thread and tag inputs are registered at the west edge in cycle
D. In cycle D+1 the tracker decides each lane (section 2.2), and capture
gives each deferred lane the next position of its thread. A deferred
root is entered in the miss table in the same cycle.

The entry itself arrives three cycles after its tag. The verdict of cycle
D+2 tells issue which sources of each lane were poisoned
(``drain_poison``), and issue then forms the entry in cycle D+3 with the
one ready operand in bits 63:0 and, for a store, the computed address and
byte mask. Issue cannot form the entry at drain time, because only the
unit knows which sources are poisoned once the decisions of the same
pair and of the cycles before are applied. For the same reason the tag
carries all register numbers and class bits (34 bits), and the decision
needs nothing from the entry.

Entries are registered at the west edge at the end of D+3 and written
into the thread's bank in D+4. Each thread keeps a written tail that
advances as its entries are written, and the walk reads only positions
below it, from D+5 on.

2.2 Deferred-register tracker
-----------------------------

The tracker holds, for each thread and architectural register, a poison
bit and a 9-bit index. It is read and written by both lanes in each
decision cycle, and the decision and update rules are those of the
Wakefield-DQ Interface, sections 3.3 and 3.4. A lane is deferred when it
is a root or a store, or when one of its sources or its destination is
poisoned. Lane 1 also sees lane 0's destination as poisoned when lane 0
is deferred.

The index names the youngest deferred entry that writes the register or
reads it while it is poisoned, and the poison is cleared only when that
entry retires. Clearing the poison when the producer is sent would let a
waiting reader be overtaken. For example, with ``r1`` missed, ``add
r3,r1,1`` is deferred and ``mul r5,r3,r3`` waits behind it. If ``r3``
were cleared when the ``add`` is sent, a younger ``or r3,r0,7`` could
execute before the ``mul`` and overwrite the value that it still has to
read. With the index extended to readers, the ``or`` finds ``r3``
poisoned and is deferred behind the ``mul``. The extension costs no
storage, since the producing-entry index is reused for readers, but each
lane can now write up to four indices a cycle.

An entry carries one operand, so a lane that would be deferred with more
than one ready register source is held and sent again by issue. The
address base of a load or store (``src0`` with ``mem_base``) is not
counted, because issue folds it into the computed address.

2.3 Slice buffer
----------------

Each thread has one bank of 256 entries, used as a circular buffer in
program order. A slice position is nine bits, a wrap bit above an 8-bit
index. Index bit 0 selects the even or odd half of a row and bits 7:1 the
row, so any two adjacent positions can be written, or read, in one cycle.
The bank is organized as described in section 5.

Each thread keeps four pointers into its bank, listed below. They are
always in the order of the table, from the oldest.

=================== ========================================================
Pointer             Position it names
=================== ========================================================
head                the oldest entry that has not retired
send pointer        the next entry that the walk presents
written tail        the first position not yet written by capture
allocation tail     the next position that a deferred lane takes
=================== ========================================================

A 1,024-bit root map marks the positions that hold roots, and a 1,024-bit
filled map marks the roots whose fill has been written. Retire advances
the head by one or two positions, which frees them. It also frees the
CAM entries of stores at those positions and clears the tracker
(sections 2.2 and 2.5). Positions are freed only at retire, so an entry
stays in place until issue has completed it.

2.4 Reinsertion sequencer
-------------------------

The sequencer holds the fill queue, the miss table and the walk. A fill
enters a four-entry queue. The queue head waits until the miss table
entry of its thread and miss ID is valid, which means its root has been
decided, and until the root's entry has been written. It then writes the
fill data into bits 63:0 of the root's entry through the write port of
the bank half that holds it. In the same cycle it sets the root's bit in
the filled map and releases the miss table entry. The miss table has
one entry for each thread and miss ID (4 x 8), each a valid bit and the
root's position.

The walk serves one thread at a time. From the send pointer it presents
two adjacent positions a cycle, and it stops at a root whose filled bit
is clear or at the written tail. An entry that it sends always executes,
because the older entries of its thread have all been sent before it. A
root leaves with bit 9 of its replay tag set. A candidate register
holds the thread to give way to, picked one cycle ahead: the first after
the walk's own, in round-robin order, of the threads that could be
walked in that cycle. The walk switches to it, if it can still be
walked, once ``CTRL.yield`` entries have been read from the bank (any
cycle, for a count of zero) or at once when the walk stops; otherwise it
keeps its thread, or idles, for that cycle. Entries are counted when
they are read, so that no thread holds the replay lanes, and the early
pick keeps the select off the walk loop. After a core reset the walk is
on thread 0, and an idle walk moves to the thread of a fill that is
being written (Interface, section 4.1).

The walk pipeline reads the bank in its first cycle, registers the SRAM
data in the second, forms the lanes in the third and presents them from
the replay output registers. While ``replay_ready`` is low the presented
pair holds. The earlier stages stop one cycle later, and a skid register
takes the pair that was already on its way, so that ``replay_ready``
drives only the output stage.

2.5 Store check
---------------

Every store that passes the drain link is deferred. The store check
keeps it in an address CAM until it retires, so that later loads of the
thread see it. A store with both registers ready is deferred too, rather
than held under the one-operand rule (its ``mem_base`` is set, so
``src0`` is not counted), because issue places the computed
address in bits 103:64 and the byte mask in bits 111:104 of the entry,
and the data in bits 63:0. Holding it instead would stop the thread
until its slice had drained.

Each CAM entry is held in flops with the fields below.

=================== ========= ==============================================
Field               Bits      Meaning
=================== ========= ==============================================
valid               1         the entry holds a store
thread              2         thread of the store
address             37        byte address bits 39:3
address known       1         ``src0`` was not poisoned
data known          1         ``src1`` was valid and not poisoned
position            9         slice position of the store
=================== ========= ==============================================

A store takes an entry in its decision cycle, with address and data
unknown. The address and mask are written into the entry when the entry
arrives (D+4), and its data, mask and age go to the write queue for the
store SRAMs. The CAM entry is freed when the store retires, which issue
reports once the LSU holds the store where later loads see it. Freeing it
when the store is sent would let a load that executes in between miss an
older store that memory does not yet show.

A check from the LSU is matched against the older entries of its thread,
with the age that the load's verdict returned. An older entry with an
unknown address makes the response a hit. Otherwise the youngest older
entry with equal address bits 39:3 is read from the store SRAMs, or from
the write queue if its data has not been written yet. When its data is
known and its mask covers the load's bytes, the data is forwarded, and
otherwise the response is a hit and the LSU retries the load. Replayed
loads are checked in the same way when they execute again.

2.6 Register block and clock crossing
-------------------------------------

The register block is an AHB-Lite slave on ``fab_clk``. ``CTRL`` is held
in the fabric domain and copied to the core domain. The counters count
in the core domain and are read through a snapshot. While the core
domain's copy of ``CTRL.freeze`` is set, the counter clock gates stay
closed. Because an event reaches its counter one cycle after it, the
gates also stay closed for one cycle after the copy clears, by a
register of the copy (``freeze_q``), which gives the counting rule of
the Interface, section 7.2. The crossings are
listed below.

========================= =============== ======= ===========================================
Crossing                  Direction       Bits    Scheme
========================= =============== ======= ===========================================
configuration             fabric to core  13      data held stable, four-phase request and
                                                  acknowledge
counter select            fabric to core  4       held with the snapshot request
counter snapshot          core to fabric  32      held in the core domain for the whole
                                                  handshake
core running              core to fabric  1       two-stage synchronizer
fabric running            fabric to core  1       two-stage synchronizer
========================= =============== ======= ===========================================

Request and acknowledge are levels whose reset value means idle, so a
reset on either side can never be read as an acknowledge. The
configuration copy also runs each time the core domain leaves reset.

2.7 Wrappers
------------

Kit cells and macros are instantiated only in the wrappers.
``dq_clock_gate`` holds an ICG cell whose test enable takes ``scan_en``.
``dq_revision`` holds the tie cells of the revision field (section 7.5).
``dq_sync`` is a two-stage synchronizer without reset. ``dq_reset_sync``
takes the raw reset pin as data into a ``dq_sync``, because no scan flop
of the kit has an asynchronous reset. ``dq_sram_128x64`` and
``dq_sram_64x64`` tie the macros' write masks high. The macros are
simulated with behavioral models written for the project, because the
kit's models have other ports.

3. Special cases
================

3.1 Replayed load that misses again
-----------------------------------

A replayed load can miss in the cache again. Issue reports it with
``replay_miss_valid``, its position and a new miss ID, and it must be the
oldest entry of its thread that has not retired (Wakefield-DQ Interface,
section 4.3). The entry stays in its place and becomes an unfilled root.
Its root bit is set, its filled bit is cleared, the miss table entry of
the new ID takes its position, and the send pointer returns to it. The
walk stages that hold younger entries of the thread are emptied, and
issue discards the younger entries that it has already taken. When the
new fill is written, the walk restarts at the root.

No tracker state has to be restored. Poison is cleared only at retire,
and none of the discarded entries has retired, so the registers that
they read or write are still poisoned.

3.2 Miss ID reuse
-----------------

The LSU can reuse a miss ID as soon as the fill of its previous miss has
transferred. For this reason the filled flag is kept for each slice
position in the filled map, and not in the miss table, where a new miss
of the same ID would overwrite it before the walk reached the old root.
The miss table entry is released once the fill has been written. A root
whose ID still names a valid miss table entry is held, and issue sends it
again after the earlier fill has been written.

3.3 Full bank, CAM and write queue
----------------------------------

``drain_ready`` does not depend on how full a slice is, so that a root
can always be sent. A full slice is reported with ``drain_hold`` on each
lane instead. The last eight positions of each bank are kept for roots,
one for each miss ID, so a non-root lane is held when eight or fewer
positions would remain free after lane 0's allocation. A root therefore
always finds a position.

A store that finds no free CAM entry is held until a store of any
thread retires. ``drain_ready`` falls for all threads while the store
write queue cannot take two more stores, because its value is
registered and the stores of the following cycles are already on their
way.

3.4 Port conflicts in the slice
-------------------------------

Capture and the fill both use the write ports of a bank. When both want
one half of one bank in the same cycle, capture writes and the fill
waits. After a fill has waited once, ``drain_ready`` of that thread falls
for one cycle. No entry of the thread transfers in that cycle, so four
cycles later capture leaves the bank's write ports free for the fill.

A root is decided in D+1 but its entry is written in D+4, and its fill
can arrive in between. The fill therefore waits until the root's
position is below the written tail, so that the entry cannot cover the
fill data.

The walk reads only positions below the written tail, so it does not
read a row that capture writes in the same cycle. It reads a root only
from the cycle after its filled bit was set, so it does not read a row
that the fill is writing. The macros return the old data when a row is read and
written at one edge, and neither case is relied on.

3.5 Protocol models
-------------------

The replay and ordering rules are model-checked before the tracker,
sequencer and store-check RTL is written. ``make model`` runs two Murphi
models, ``dq_messages`` for the messages (drain and verdict, entry, fill,
replay, retire, replay miss and store check) and ``dq_pipeline`` for the
pipeline cycle by cycle with all its tables. Both use the smallest size
at which requests collide: two threads, two misses a thread, a slice of
a few entries and two CAM entries. They check ownership of positions and
CAM entries, the data that each replayed entry reads, program order and
freedom from deadlock. Their results, what they leave out and the tests
made from their counterexamples are recorded in the Wakefield-DQ
Protocol Models.

4. Pipelines and cycle budgets
==============================

4.1 Drain
---------

The drain pipeline is given below for one pair transferred in cycle D.

======= =====================================================================
Cycle   Work
======= =====================================================================
D       valid, thread and tags registered at the west edge
D+1     drain decision and tracker update, positions and CAM entries
        allocated, roots entered in the miss table
D+2     verdict registers drive the port
D+3     issue drives the entries, registered at the west edge
D+4     entries written into the bank, store address, mask and data written
        into the CAM and the write queue, written tail advanced
D+5     entries readable by the walk
======= =====================================================================

4.2 Drain decision path
-----------------------

The architecture fixes the drain decision at one cycle. Its path runs
from the tag and tracker registers through both lanes' verdicts to the
tracker's inputs, so that the decision of the next cycle sees it.
The steps are listed below with an estimate of their logic depth.

=========================================== ==========
Step                                        Levels
=========================================== ==========
select four poison bits a lane from 256     6
lane 0 want, ready-source count, holds      4
lane 0 verdict                              1
lane 1 poison from lane 0's destination     2
lane 1 want, holds after lane 0's           4
allocation, verdict
write enables to 64 registers, index        6
select with lane 1 over lane 0
Total                                       23
=========================================== ==========

The compares of lane 1's registers with lane 0's destination, and the
resource flags (free positions, free CAM entries, miss table entry in
use), are formed from registers in parallel with the poison read. At
about 25 ps a level in the slow corner, with 90 ps of clock to output,
50 ps of wire across the tracker and 60 ps of setup and uncertainty, the
path takes about 0.78 ns of the 1.25 ns cycle. In the layout of the
1.0 GHz grade its worst path has 18 levels and 786 ps of cells, and
meets 1.0 ns with 55.8 ps to spare in the flow's timing (1.0 GHz Speed
Grade, in the runs).

4.3 Fill to replay
------------------

The fill-to-replay limit of seven cycles (Wakefield-DQ Interface,
section 4.4) is budgeted below for a fill transferred in cycle F.

======= =====================================================================
Cycle   Stage
======= =====================================================================
F       fill registered at the south edge into the fill queue
F+1     miss table read, root position and bank half selected
F+2     fill data written into bits 63:0 of the root, filled bit set, miss
        table entry released
F+3     walk selects the thread, row addresses registered in the read ports
F+4     SRAM read data registered
F+5     lanes formed with the fill flag, replay output registers loaded
F+6     root presented on ``replay_valid``
F+7     spare
======= =====================================================================

Each stage moves its data at most about 150 um, from the south edge to
the sequencer, from the sequencer to a bank column and from the columns
to the west edge.

4.4 Store check
---------------

The response to a check is given four cycles after the check, as
listed below for a check transferred in cycle C.

======= =====================================================================
Cycle   Stage
======= =====================================================================
C       check registered at the south edge
C+1     match against the older CAM entries of the thread, match vector
        registered
C+2     youngest match selected, its row address registered in the store
        SRAMs
C+3     store data and mask taken from the SRAMs or the write queue, mask
        coverage and data known evaluated, response registers loaded
C+4     response presented
======= =====================================================================

4.5 Rates
---------

Capture takes two entries a cycle sustained. It loses one cycle for each
fill that waits on the bank being captured (section 3.4), and it is held
when the CAM or the bank is full. Reinsertion sends two entries a cycle
within one walk, and runs at the capture rate when it reaches the
written tail.

Each store needs one write into each store SRAM, and each SRAM has one
write port, so one store a cycle is written. A cycle with a store pair
adds an entry to the write queue and a cycle without a store removes
one, so stores that average at most one a cycle keep the queue from
growing and capture at two entries a cycle. A run of store pairs beyond
that average is absorbed by the queue until it cannot take two more
stores, and ``drain_ready`` then falls until the queue has room.

The CAM holds the stores of all four slices. With 32 entries, one
deferring thread can fill its slice while at most about one entry in
eight is a store (32 of 248 positions), and four deferring threads while
about one in 31 is. The first synthesis set the size: there 32 entries
gave 62,339 cells, the count nearest the planned 50,000 within the
accepted range, since every entry costs about 600 cells; release 1.6
has 55,456 (section 1). A denser slice is held at the CAM before its bank is full.

5. Memories
===========

5.1 Slice banks
---------------

Each bank is 128 rows of 256 bits in four ``fakeregfile_128x64`` macros,
placed in one column. Even and odd halves have separate read and write
addresses. The four macros of a bank are listed below.

=========== ========================================
Macro       Contents
=========== ========================================
even lo     bits 63:0 of even positions
even hi     bits 127:64 of even positions
odd lo      bits 63:0 of odd positions
odd hi      bits 127:64 of odd positions
=========== ========================================

The lo macros take the fill data as well as capture, through one write
port each.

5.2 Store SRAMs
---------------

The store SRAMs are two ``fakeregfile_64x64``, with one row for each CAM
entry, so up to 64 entries fit. Their contents are listed below. The
store's age (its position) stays in the CAM flops, where each check
compares it.

=========== ==============================================================
SRAM        Contents
=========== ==============================================================
A           store data
B           byte mask in bits 7:0, data known in bit 8
=========== ==============================================================

Each of the four ports of the two SRAMs has a separate clock gate.

5.3 Models
----------

The macros are abstract views. The area and pins in their LEF are used as
given, but their timing comes from one typical view (218 ps from clock to
output, 50 ps setup and hold), and their power is taken as 3 mW each at
full load. All figures in this specification that rest on SRAM timing
or power are estimates.

6. Clocks, resets, modes and scan
=================================

6.1 Clocks
----------

The clocks of both modes are listed below.

============== ========== ========== ============ ============ ==========
Clock          Function   Shift      Setup        Hold         Pin
                                     uncertainty  uncertainty
============== ========== ========== ============ ============ ==========
``core_clk``   1.25 ns    10 ns      30 ps        10 ps        mid north
               (1.0 ns)
``fab_clk``    2.5 ns     10 ns      75 ps        10 ps        north
============== ========== ========== ============ ============ ==========

The core period is 1.0 ns in the 1.0 GHz speed grade, and the block is
built at that period and signed off at both. The clocks are
asynchronous to each other. Each path between them
passes a synchronizer or a word that is held stable under a four-phase
handshake (section 2.6).

6.2 Resets
----------

Both resets are active low and asynchronous at the pin. Each is taken
into its domain by ``dq_reset_sync``, so that assertion and release
are both synchronous, and all flops use a synchronous reset or none.
The clocks must therefore run while a reset is held. The clock gates are
open while their domain is in reset, so that the reset reaches the
registers behind them.

A core reset alone empties the slices by clearing their pointers, and
clears the tracker, the CAM, the write queue, the fill queue, the miss
table, the walk, the output registers and the counters. The root and
filled maps need no reset, because a position's bits are written when it
is allocated. The fabric domain sees the core
running status fall, ends counter reads with ERROR and cancels its half
of any handshake, and the configuration is copied again when the core
leaves reset. A fabric reset alone returns ``CTRL`` to its reset value
and ends any AHB transfer. The core domain sees the fabric running status
fall, cancels its half of any handshake, keeps working with its copy of
the configuration, and receives the default configuration once the
fabric leaves reset. The port behaviour is given in the Wakefield-DQ
Interface, section 8.1.

The minimum reset length of 40 ns (Wakefield-DQ Interface, section 8.2)
covers the longest sequence that a reset must clear, which is a
handshake cancelled on both sides. Its steps are listed below, each
counted at the slower fabric clock.

=============================================== ======== ===========
Step                                            Edges    Time
=============================================== ======== ===========
reset synchronizer of the domain in reset       3        7.5 ns
running status synchronized into the other      3        7.5 ns
domain
request dropped and synchronized back           3        7.5 ns
acknowledge dropped and synchronized            3        7.5 ns
Total                                           12       30 ns
=============================================== ======== ===========

The 40 ns minimum leaves 10 ns of margin, and it is 32 core cycles, far
more than the single edge at which the synchronized reset clears the
core pipelines.

6.3 Modes and scan
------------------

The constraints have two modes, ``func`` and ``shift``. In ``shift``,
``scan_en`` is high and both clocks run at 100 MHz. There are eight
chains. Chain 0 holds the fabric-domain flops and chains 1 to 7 the
core-domain flops, so that no chain crosses a clock domain. Flops are
replaced by scan flops after the floorplan, and chains are stitched by
location after the first global placement. With about 10,500 core flops
(estimate), chains 1 to 7 hold about 1,500 flops each, and loading them
takes about 15 us.

6.4 Clock gating
----------------

The slice buffer, tracker and store check are dark almost all the time,
so their clocks are gated. The gates that the RTL instantiates are
listed below by instance name, with t for the thread and b for the bank.
Each gate also opens while ``scan_en`` is high, and each gate in front of
registers with a reset opens while its domain is in reset.

====================================== ====================================== ========================================
Gate                                   Registers or pins                      Enable
====================================== ====================================== ========================================
``u_gate_tracker0`` to                 poison and index registers of thread t a decision or a retire of thread t
``u_gate_tracker3``
``u_gate_map0`` to                     miss table of thread t                 a decision, replay miss or fill write of
``u_gate_map3``                                                               thread t
map group gates (32)                   root and filled flags of positions     a decision, replay miss or fill write
                                       32g to 32g+31 of thread t              into those positions
SRAM read gates (8)                    read clocks of the even or the odd     a read of that half of the bank
                                       SRAMs of a bank
SRAM write gates (16)                  write clock of one SRAM                a write of that SRAM
``u_gate_verdict``                     verdict, entry and write-stage         a lane in the decision, verdict, entry
                                       registers                              or write stage
``u_gate_walk``                        fill queue, fill write stage, walk     a fill held, a thread that can be
                                       stages, replay outputs                 walked, a pair in the walk stages, or a
                                                                              replay miss
``u_gate_store_check``                 CAM, write queue, check pipeline       a CAM entry valid, a store decided or
                                                                              written, a queued store or a check in
                                                                              flight
``u_store_check.u_gate_order``         age order of the CAM entries           a store decided
``u_gate_store_data_write``,           write clocks of SRAM A and B           a store in the write queue
``u_gate_store_mask_write``
``u_gate_store_data_read``,            read clocks of SRAM A and B            a check with a matching entry
``u_gate_store_mask_read``
counter gates (16)                     one event counter each                 its increment is not zero
read and snapshot gates                AHB read data, counter snapshot        a read, or the core taking a snapshot
====================================== ====================================== ========================================

Synthesis adds a gate for each register enable that holds its registers
in most cycles of the sustained workload, such as a tracker row, a CAM
entry or a queue slot (section 10.1). Its gates are the same cell.
Synthesis ties their test enable low, and the scan swap after the
floorplan moves it to ``scan_en``, so that every gate opens in shift
mode. Ten of them stand behind a gate of the table, and none behind
two. The map group gates are ``u_sequencer.g_thread[t].g_group[g].u_gate``,
and the SRAM gates ``u_slice.g_bank[b].u_gate_even_read`` and
``u_gate_odd_read`` and one write gate per SRAM
(``u_gate_even_lo_write`` and so on). Only the drain, store-check, fill, retire and replay-miss input
registers, the ready outputs, the per-thread slice pointers and the
other state that opens the gates are clocked without a gate. No other
register may be clocked at idle.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle 1.5 times as tall as wide, at a starting
utilization of 54% (standard cells, spare cells, taps and macros over the
core area). It was first derived from an estimate of 8,100 um2 of
standard cells and taps, which assumed about 10,600 scan flops, and was
fixed at RTL freeze from the synthesized area (RTL Freeze, section 2, in
the runs). Release 1.3's clock gating then took 4.2% of the cell area
out of the netlist, and the floorplan of releases 1.3 and 1.4 started at
52.71%. Release 1.5 fixes the outline again from the content of that
floorplan, whose netlist is unchanged since release 1.3. The core is
sized at 54.0% and then snapped to the floorplan's grid, a width in
steps of 0.432 um (eight sites, which keeps the macro columns on the
phase of the M4 tracks, section 7.2) and a height in steps of 2.16 um
(eight rows). The content is measured again on the new floorplan, and
the utilization check holds it within 0.2 points of 54.0%, so that a
rebuild stays inside the half point that the requirements allow. The
derivation is given below, beside the outline of releases 1.0 to 1.4.

=============================================== ================== ==================
Item                                            Release 1.4        Release 1.5
=============================================== ================== ==================
standard cells after the scan swap, 56,400      8,651.9 um2        8,651.9 um2
spare and tie cells, 575                        64.3 um2           64.3 um2
taps                                            168.1 um2          167.1 um2
macros, 18                                      4,962.5 um2        4,962.5 um2
content of the core                             13,846.8 um2       13,845.8 um2
core area at 54.0%                                                 25,640 um2
width and height of the die at 1.5:1                               132.54 um x 198.81 um
core, snapped to 0.432 um and 2.16 um           132.192 x 198.720  130.464 x 196.560
core area                                       26,269.2 um2       25,644.0 um2
starting utilization                            52.71%             53.99%
die, with a 1.08 um margin on each side         134.352 x 200.880  132.624 x 198.720
die area                                        26,988.6 um2       26,355.0 um2
=============================================== ================== ==================

The core keeps the arrangement of section 7.2. The width given up comes
out of the west region, since the columns stand against the east edge,
and the height out of the north band, since the store SRAMs fix the
bottom of the columns. The north band is 30.84 um tall against 33.00 um.
Each core gives back 633.6 um2, 2.35% of the block, and the 32 cores
20,275 um2. The deep block keeps its own outline (section 11.2).

The plan's derivation from the estimate is kept below, since the regions
and channels of section 7.2 were sized from it.

=============================================== ==================
Item                                            Value
=============================================== ==================
slice SRAMs, 16 x 8.36 um x 33.6 um             4,494 um2
store SRAMs, 2 x 8.36 um x 28.0 um              468 um2
macros                                          4,962 um2
standard cells and taps (estimate)              8,100 um2
core area, (8,100 + 4,962) / 0.54               24,190 um2
core width and height at 1.5:1                  127.0 um x 190.5 um
bank column height, 4 x 33.6 um                 134.4 um
north and south bands together                  56.1 um
four columns with 12 um channels                81.4 um
west region width                               45.6 um
cell density outside the macros                 42%
=============================================== ==================

7.2 Macros and regions
----------------------

The 16 slice macros stand in four columns on the east side, one column
for each thread bank, pins facing west (R0). A channel west of each
column takes the macros' pins and their wiring. The columns step by
20.304 um, a multiple of 0.144 um (the common period of the M2 to M5
tracks), which leaves 11.944 um channels. Columns off that period put
the router's vias on the SRAM pins against the macros' own supply
stripes. The two store SRAMs
sit at the south-east, below the columns, with pins facing west toward
the CAM. The north band holds the register block and the root clock
gates beside the ``core_clk`` pin, and the south band the store check.
Capture, tracker and the replay output stage lie in the west region next
to their pins. The sequencer lies between the west region and the
columns, toward the south so that the fill data arrives close by.

Signals cross the columns only on M6, the one horizontal signal layer
above M4, and M4 is blocked by the macros. Over the westernmost column
M6 has 2,100 tracks in 134.4 um, of which about 14% are taken by power
straps. If the thread select of the read data sits west of the columns,
the read data of the three eastern banks (768 bits) and the write data
(256 bits) cross it, which fills about 60% of the remaining tracks.
Selecting each bank's read data on its way west, in the channels, brings
this below about 35%. The router's plan after the first placement took
about 69% of them (First Placement, section 4, in the runs), and the
final wires of the released layouts take 64.2% of the free M6 tracks
over that column in release 1.0, 67.1% in release 1.1, 62.5% in
release 1.2, 67.4% in release 1.4 and 67.5% on the narrower core of
release 1.5, measured per 2 um tile by ``make pictures``. The global
route of the clock-tree trial, read before detailed routing, takes 62.2%
of all M6 track length over that column on release 1.5's layout and
63.2% on release 1.4's (Release 1.5, in the runs). The final wires'
use of M6 over each bank column is listed below, west to east.

=============== ========= ========= ========= =========
Release         Bank 0    Bank 1    Bank 2    Bank 3
=============== ========= ========= ========= =========
1.4             67.4%     43.9%     30.3%     0.1%
1.5             67.5%     43.4%     30.4%     0.3%
=============== ========= ========= ========= =========

The read select therefore still sits west of the columns, and the
routing is clean.

7.3 Pins
--------

Pins are placed by edge as listed below. The west edge takes the wide
ports, which is why the outline is tall.

=========== ===================================================== ======== ======
Edge        Ports                                                 Layers   Pins
=========== ===================================================== ======== ======
West        ``drain_*`` in the upper half                         M4, M6   361
West        ``replay_*`` in the lower half                        M4, M6   300
South       ``fill_*`` at the west end, ``stchk_*`` beside them   M5, M7   199
North       ``core_clk`` at mid-edge, ``fab_clk``, resets,        M5, M7   107
            ``ahb_*`` and ``scan_*`` either side
=========== ===================================================== ======== ======

The upper half of the west edge has about 2,000 M4 tracks and 1,500 M6
tracks for 361 pins, so pins can be spread at eight tracks or more.

Every pin keeps the name, edge, layer, shape and order along its edge
that it has had since release 1.0. On release 1.5's smaller outline the
pins are moved, not scaled. Along each edge, pins less than 0.5 um apart
form a group that moves as a whole, toward the south-west corner and by
whole periods of its layers' tracks (0.192 um where a group holds both
layers of an edge). A group moves only as far as the new outline needs,
and pushes the groups below it only where their gap would close below
two tracks. Three constraints move pins. The cluster of ``replay_*``
pins from y = 94.76 um to 100.43 um must stay below the new mid-edge at
99.36 um, so it moves 1.152 um down. ``core_clk`` moves 0.864 um west to
the M5 track 12 nm west of the new mid-edge, as before. ``scan_out``
keeps 2.0 um from the east corner and moves 1.728 um west. The height
and width given up thus come out of the gaps between groups and at the
ends of the edges. The table is generated by
``scripts/pin_table_base.py``, which stops on a pin off its tracks, out
of order, nearer than two tracks to a pin of its layer, within 2 um of a
corner or outside its half of the west edge.

=========== ======= ======== ==================== =====================================
Edge        Pins    Moved    Largest shift        Pins moved
=========== ======= ======== ==================== =====================================
West        661     104      1.152 um down        ``replay_*`` from y = 94.76 um up
South       199     0        0                    none
North       107     9        1.728 um west        ``scan_out[7:0]``; ``core_clk`` 0.864 um
=========== ======= ======== ==================== =====================================

7.4 Spare cells
---------------

The block is hardened once, so a functional change after tape-out can
reach it only through the metal and via layers. Spare cells give such a
change its gates. They stand in groups of 13 cells in one row, 14 in the
register block's corner, each group at a point of a fixed grid, and the
floorplan places them before any logic, so that they never move. Every
group holds the cells listed below, all RVT and none SLVT.

=========================== ======== ===========================================
Cell                        Count    Use in a patch
=========================== ======== ===========================================
``SDFHx1``                  1        a register bit (scan flop on a chain)
``INVx1``                   1        polarity
``NAND2x1``, ``NOR2x1``     1 each   enables and decodes
``AND2x2``, ``OR2x2``       1 each   gated enables, read-back terms
``AO21x1``, ``AOI21x1``,    1 each   enables with a reset or clear term; the
``OAI21x1``                          corner's groups hold a second ``AO21x1``,
                                     one for each counter enable of a patch
``AO22x1``                  1        write multiplexer of a register bit
``XOR2x1``                  1        compares and toggles
``BUFx2``                   2        hold delay on the patch's own paths
``TIELOx1``                 1        ties every input of the group
=========================== ======== ===========================================

The mix serves the patches that this block is likely to take: a
register bit in either clock domain with its write, read-back and enable
logic, a gated enable in any unit, and delay for the patch's own hold
paths, since a metal-only change can add no cell. The grid pitch is
19.44 um over the whole core. Over the register block's corner, 30.24
um wide and 43.8 um tall at the core's north-west corner (x from 1.08 to
31.32 um, y from 153.84 um to the top edge on release 1.5's outline),
the pitch is 8.64 um,
because register patches land there and the rest of the core holds
logic at an even density. A group that would reach a macro, its halo, a
channel keep-out or the end of a row is left out. There are 40 groups
on release 1.5's outline, as on release 1.4's, 15 of them in the corner, with 535 spare cells and 40 tie cells, 0.95%
of the 56,418 standard cells of release 1.3's synthesized netlist (1.02%
with the ties). Release 1.2's patch used all 15 ``AO21x1`` of the
corner and took the sixteenth 44 um away, so release 1.3's base holds 30
there (Metal-only ECO, in the runs). ``make metal-test`` applies a test
change of the same shape to the layout of the current commit: on the
layouts of releases 1.3 and 1.5 it used 38 spares, 37 of them in the
corner.

Each input of a group, the flop's ``D`` among them, goes to the group's
own ``TIELOx1``. The flop of the six groups above the fabric line,
15.8 um below the core's top edge (y = 181.84 um on release 1.5's
outline, 184.0 um on release 1.4's), in the register block's corner is
clocked by ``fab_clk``, the others by
``core_clk``, directly from the clock port, so that the tree builder
balances them with the other flops. The spare flops are scan flops: the
floorplan ties ``SE`` to ``scan_en`` and the chains are stitched through
them, chain 0 holding the six on ``fab_clk``. A used spare flop
therefore keeps scan shift working, and its new logic is tested as the
rest is. The gates, the ties and the tie nets are held with dont_touch,
so that repair neither splits nor resizes them. The flops are not held,
because the tree builder must connect them. Instances are named
``spare_gCC_LL_NN`` on the coarse grid and ``spare_rCC_LL_NN`` in the
register block's corner, with the column, the line and the cell's
position in the group, and ``spare_*_tie`` for the tie cell.

Release 1.2 used 43 of its base's spares for the counter freeze: 4
flops, 33 gates and 6 buffers, in 18 groups (Metal-only ECO, in the
runs). Release 1.3 is a new base of all layers with the freeze in the
RTL, and none of its spares is in use.

7.5 Revision field
------------------

The low byte of ``ID`` is the revision field. Each of its bits comes from
a ``TIEHIx1`` and a ``TIELOx1`` in ``dq_revision``, and the bit's net is
joined to the one that gives the revision. The 16 cells stand in pairs in
one fixed row starting 7.56 um east of the core's west edge and 8.64 um
below its top edge, at (8.64 um, 189.0 um) on release 1.5's outline,
beside the ``ID`` read logic, and
they and their nets are held with dont_touch. A new revision moves a
bit's net from one cell of its pair to the other in metal alone.

8. Power grid
=============

M1 to M7 carry signals and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps, M7 straps (0.544 um wide, 10.8 um apart) and M8
and M9 straps (10.8 um and 21.6 um apart), with the block's VDD and VSS
pins on the M9 straps. M6 reaches M8 through the M7 straps, because a
via stack straight from M6 to M8 breaks the M6 width rule. The M7
straps alternate VDD and VSS every 5.4 um from the core's west edge, and
an SRAM column 8.36 um wide that no VSS strap covers gets one more VSS
strap of M7, a quarter pitch beside the VDD strap over it. On release
1.4's outline that was the east column alone. On release 1.5's, which
moves the columns 1.728 um west, banks 2 and 3 take one each, and every
bank column then has its own VDD and VSS straps of M7. Each macro's
M4 supply stripes are tied to M5 straps over the macro, 1.08 um apart.

The static drop is held to 3% of 0.63 V, 18.9 mV, on each of VDD and
VSS. Each SRAM is taken at 3 mW, or 4.76 mA, and a column of four draws
19 mA. Over a macro this is about 17 uA per um2, 25 times the density of
the standard cells at an estimated 8 mW. The columns therefore set the
strap pitch. The approach is to give each segment of the path from an M9
pin down to a macro a share of the budget, as estimated below. The M5
straps over a macro are taken 2.16 um apart, M8 straps 10 um apart and
M9 straps 20 um apart. The kit gives no resistance for M8 and M9, and
that of M7 is used here.

=============================================== ====================== =========
Segment                                         Load                   Drop
=============================================== ====================== =========
M5 strap over a macro, between M8 straps        37 uA per um           1.8 mV
M8 strap between M9 pins                        170 uA per um          2.1 mV
via stack from M5 to M8, at each crossing       0.37 mA                2 mV
M1 and M2 rails between M5 straps (5.4 um)      0.4 uA per um          < 0.1 mV
Total at a column                                                      6 mV
=============================================== ====================== =========

The 1.0 GHz grade takes each SRAM at 3.75 mW, its 3 mW scaled with the
clock. The routed block drops 1.50% (9.5 mV) in the sign-off analysis
at 3 mW a macro and 1.86% (11.7 mV) at 3.75 mW, with the M5 straps over
the macros 1.08 um apart, which halved the drop on VSS against a pitch
of 2.16 um, and with the VSS strap of M7 over the east column, without
which the drop at 3.75 mW was 2.95%. The estimate leaves about two thirds of the budget as margin, for the
via arrays and the spread of current that a line model leaves out. The
final pitches are set by the flow, and the drop analysis of the routed
block decides them. Since the SRAM power is an assumption, the drop
figures are estimates.

9. Clock tree
=============

The clock root is the ``core_clk`` pin at the middle of the north edge,
and the root clock gates of section 6.4 stand in the north band beside
it. Each gated branch runs on M6 and M7 from there to its region. The
farthest sinks are flops at the south-west and south-east corners of
the frozen core, about 66 um across and 199 um down, 265 um of wire from
the pin. The farthest SRAM clock pins, on the store SRAMs, are about
220 um away.

Each flop and SRAM clock pin must see at most 350 ps of insertion delay
at the slow corner, so that the block balances with its neighbours, and
at most 80 ps of skew. The longest branch is estimated below from the
kit's slow-corner buffer and gate delays.

=============================================== ==========
Stage                                           Delay
=============================================== ==========
pin to the root gates                           30 ps
clock gate                                      40 ps
branch to its region, repeated at about 60 um   120 ps
fan-out to about 20 sinks a leaf, three levels  90 ps
wire                                            20 ps
Total                                           300 ps
=============================================== ==========

The ungated input registers near the west edge are delayed to match the
gated branches. The tree builder balances the 36 SRAM clock pins (a read
and a write clock on each of the 18 macros) with the flops, in one
window, and no SRAM pin is set early. Hold into the macros' 50 ps hold
time is closed by hold buffers on the SRAM inputs instead. The measured
arrivals of release 1.3 are listed below (Clock and Power Reports, in
the runs). Release 1.4 builds the layout again from the same netlist,
and its latest arrival at SS is 343.6 ps, with 34.9 ps of skew (Release
1.4, in the runs). Release 1.5's smaller outline gives 325.5 ps and
34.9 ps (Release 1.5, in the runs).

=============================== =========== =========== ===========
Figure                          Flops       SRAM pins   Both
=============================== =========== =========== ===========
earliest arrival, SS            303.1 ps    306.8 ps    303.1 ps
latest arrival, SS              337.9 ps    332.6 ps    337.9 ps
skew, SS                        34.8 ps     25.8 ps     34.8 ps
earliest arrival, FF            170.9 ps    175.6 ps    170.9 ps
latest arrival, FF              204.3 ps    196.6 ps    204.3 ps
skew, FF                        33.4 ps     21.0 ps     33.4 ps
=============================== =========== =========== ===========

The arrivals are those of release 1.3 and do not depend on the speed
grade. They are 34 ps later than release 1.2's (304.2 ps at SS),
because most registers now sit behind a clock gate, and the tree is
balanced to the gated branches. Synthesis had first put 366 of its gates
behind the RTL's unit gates, and two gates in series took the latest
arrival to 370 ps. RTL change 8 (RTL Freeze, in the runs) moved those
registers onto the core clock. A few inferred gates still stand behind
an RTL gate, and 1,423 sinks of release 1.3 have two gates above them,
as the clock report's count of gates above a sink shows; their branches
end within the window. The tree's root buffers, also the one behind each gate,
are ``BUFx8``. The worst hold slack at an SRAM input (address, data and
enables) is +17.2 ps at FF, and at a flop behind an SRAM output
+173.6 ps.
The hold buffers on those inputs count in the hold-buffer area. Hold
buffers must stay under 10% of the standard-cell area, about 1,030 um2
at the final area.

9.1 Clock budget by stage
-------------------------

The clock path of a sink is divided into stages at its clock gates. The
first stage runs from the ``core_clk`` pin to the first buffer. It holds
the BUFx2 that the constraints set as the port's driver together with the
wire, because the timer computes the two as one delay. The trunk runs
from there to the first clock gate, each gate is a stage of its own, a
branch runs from a gate's output to the next gate or to the leaf buffer,
and the last stage is the leaf buffer with its wire to the sink.
``make clock-stages`` reads these stages from the final layout at SS in
func mode, with late derates, for the latest sink, the earliest sink and
the latest SRAM clock pin, and splits each stage into cell and wire
delay. The stages of a path add up to the arrival in the clock report.
Figures are rounded to 0.1 ps, so a sum can differ from its total by
0.1 ps.

Release 1.4 is the layout of the release run (Release 1.4, in the runs).
Release 1.5 is the layout of its release run on the outline of section
7.1, built from the same synthesized netlist (Release 1.5, in the
runs), which equals that of its recording runs. The latest path of each is set against
the estimate of section 9 below. The stage rows give cell delays, and the
wire row gives every wire delay of the path, the port's stage included.

=============================================== ========== ============ ============
Stage                                           Estimate   Release 1.4  Release 1.5
=============================================== ========== ============ ============
pin to the first clock gate                     30 ps      30.0 ps      197.7 ps
clock gates                                     40 ps      53.2 ps      44.3 ps
branch to the leaf clusters                     120 ps     97.5 ps      0.0 ps
fan-out to the sinks                            90 ps      127.1 ps     34.6 ps
wire, port included                             20 ps      35.9 ps      48.9 ps
latest arrival                                  300 ps     343.6 ps     325.5 ps
buffers and gates on the path                              9            8
=============================================== ========== ============ ============

The latest sink of release 1.4 is a capture entry register
(``u_capture.entry_q[10]``) behind ``u_gate_verdict`` and behind a gate
that synthesis inferred below it. Its path has the estimate's form with
one gate more. One buffer leads to the root gate, three buffers cover
the 179 um to the inferred gate, and three buffers (BUFx8, BUFx8 and
BUFx4, 39 to 46 ps each) fan out to the sink. Against the estimate, the
two gates take 13.2 ps more than its one, the fan-out 37.1 ps more and
the wire 15.9 ps more, and the branch takes 22.5 ps less. The latest
sink of release 1.5 is the write clock of the slice SRAM
``u_slice.g_bank[3].g_rows[0].u_even_hi``, whose gate stands beside the
macro. Its path runs through six buffers of the free-running tree and
273 um of wire to that gate, and one buffer follows it. The cells of the
two paths take 307.7 ps and 276.6 ps, against 280 ps in the estimate,
and their wires 35.9 ps and 48.9 ps, against 20 ps.

The earliest sink and the latest SRAM clock pin of each layout are given
below.

========================== =============================================== ======== ========
Path                       Sink                                            Arrival  Cells
========================== =============================================== ======== ========
latest, 1.4                ``u_capture.entry_q[10]``                       343.6 ps 9
latest SRAM pin, 1.4       write clock, ``g_bank[3].g_rows[0].u_odd_hi``   337.0 ps 11
earliest, 1.4              ``u_capture.tail_q[5]``                         308.7 ps 10
latest, 1.5                write clock, ``g_bank[3].g_rows[0].u_even_hi``  325.5 ps 8
latest SRAM pin, 1.5       the latest sink                                 325.5 ps 8
earliest, 1.5              ``u_tracker.g_thread[1].poison_here[62]``       290.6 ps 7
========================== =============================================== ======== ========

9.2 Spread of a rebuild
-----------------------

The layout of one netlist changes with each placement, and the tree
builder draws a new tree on it. A build from the same inputs repeats its
layout (Release 1.4, in the runs), so the spread comes from changes of
placement, such as the order of the instances or the outline. Three
placements of the base block's netlist have been measured. Release 1.4
kept release 1.3's floorplan with the SRAM and gate instances in another
order, and release 1.5 has the smaller outline of section
7.1. Their arrivals at SS are given below.

=============================== ============== ============== ==============
Figure                          Release 1.3    Release 1.4    Release 1.5
=============================== ============== ============== ==============
core, um                        132.192 x      132.192 x      130.464 x
                                198.720        198.720        196.560
earliest arrival                303.1 ps       308.7 ps       290.6 ps
latest arrival                  337.9 ps       343.6 ps       325.5 ps
skew                            34.8 ps        34.9 ps        34.9 ps
margin to the 350 ps limit      12.1 ps        6.4 ps         24.5 ps
=============================== ============== ============== ==============

The window of about 35 ps moves as a whole. Its earliest and latest
arrivals moved by 5.6 ps and 5.7 ps from release 1.3 to release 1.4, and
both by -18.1 ps from release 1.4 to release 1.5. A rebuild
therefore moves the insertion delay but not the skew. Single sinks move
much further within the window. The stages of the same sinks in release
1.4 and release 1.5 are given below, each stage with its
cells and wires, and the number of buffers in parentheses.

=============================================== ============ ============ ==========
Stage                                           Release 1.4  Release 1.5  Change
=============================================== ============ ============ ==========
``u_capture.entry_q[10]``
pin to ``u_gate_verdict``                       37.5 ps (1)  39.2 ps (1)  +1.7 ps
``u_gate_verdict``                              26.0 ps      32.0 ps      +6.0 ps
branch to the inferred gate                     116.8 ps (3) 98.7 ps (2)  -18.1 ps
inferred gate                                   27.2 ps      26.1 ps      -1.1 ps
fan-out to the sink                             136.1 ps (3) 107.4 ps (3) -28.7 ps
arrival                                         343.6 ps     303.5 ps     -40.1 ps
write clock, ``g_bank[3].g_rows[0].u_even_hi``
pin to the SRAM write gate                      245.6 ps (7) 242.1 ps (6) -3.5 ps
SRAM write gate                                 36.5 ps      44.3 ps      +7.8 ps
gate to the SRAM clock pin                      40.0 ps (1)  39.0 ps (1)  -1.0 ps
arrival                                         322.1 ps     325.5 ps     +3.4 ps
write clock, ``g_bank[3].g_rows[0].u_odd_hi``
pin to the SRAM write gate                      262.4 ps (9) 231.1 ps (6) -31.3 ps
SRAM write gate                                 34.3 ps      40.5 ps      +6.2 ps
gate to the SRAM clock pin                      40.2 ps (1)  38.7 ps (1)  -1.5 ps
arrival                                         337.0 ps     310.4 ps     -26.6 ps
=============================================== ============ ============ ==========

A rebuild changes the number of buffers in the free-running trunk and in
the branches, by up to three on one path, and each buffer with its wire
takes 19 to 58 ps on the paths read in both layouts, 36 ps on average.
It also changes the delay of a clock gate by up to 8 ps, with the slew
and load that the new tree gives the gate. The port stage moves by 2.5
ps and a leaf stage by up to 7.5 ps. The tree builder then balances
every sink again, so the skew stays near 35 ps while the latest arrival
moves.

The latest arrival of this netlist has moved by up to 18.1 ps between two
builds. It is therefore kept at least 18 ps inside the limit, at 332 ps or
less at SS, so that a rebuild after a change of placement can be
expected to stay within 350 ps. Three builds give only a lower bound of
the spread, and one more buffer on the latest path, about 36 ps, is
larger than that margin. Release 1.4 kept 6.4 ps on the base block and
9.8 ps on the deep block, less than the movement of one rebuild.
Release 1.5 keeps 24.5 ps on the base block, which meets the aim of 340
ps or less that its outline was fixed with.

The netlist of release 1.6, a new synthesis with the isolation gates of
section 10.2, gave a tree of one buffer level more: the first layout
read 310.9 to 352.7 ps on the base block, 27.2 ps later than release
1.5, and the deep block 389.3 ps with a gate in series. A change of
netlist can thus move the window by a whole level. The base block takes
leaf clusters of up to 32 sinks, which take the level out again (299.8
to 332.3 ps at the trial, 338.7 ps routed), and the deep block keeps 24
and stands its pin buffer at the pin (340.5 ps routed); on the deep
block clusters of 16 or 32 sinks, or a span of 60 um, each read 20 to
27 ps later at the trial (Input Isolation, in the runs). Release 1.6
keeps 11.3 ps on the base block and 9.5 ps on the deep block,
less than the movement of one rebuild.

10. Power
=========

The idle case has all threads running and no outstanding miss. No
instruction passes the drain link, no load is checked and no fill
returns, so all gates of section 6.4 are closed. The registers and wires
that toggle at idle are then:

* the drain, store-check, fill, retire and replay-miss input registers,
  the ready outputs, the slice pointers and the other state that opens
  the gates, about 400 core flops
* the port buffers of the data pins of those links, which issue and the
  LSU drive in every cycle whether or not they transfer, up to the
  isolation gates of section 10.2
* the fabric-domain flops, about 100, at 400 MHz
* the clock tree from the pin to the gates and to the ungated registers

Under a sustained workload the tracker of the draining thread, one
bank's write ports, another bank's read ports, the walk, the verdict
registers, the CAM and the write queue all run, about 6,000 flops in
all. The kit's slow-corner figures give about 1 fJ a cycle for each
clocked flop, with its share of the tree. The comparison below is an
estimate, and the power runs of the idle and sustained-workload tests
give the figures.

=========================== ============= ===============
Part                        Idle          Full load
=========================== ============= ===============
clocked flops               0.4 mW        5.0 mW
clock tree above the gates  0.2 mW        0.2 mW
logic                       small         2.5 mW
leakage                     0.3 mW        0.3 mW
Total                       0.9 mW        8.0 mW
=========================== ============= ===============

The estimated idle power is about 11% of full load, against the limit of
15%. Leakage at the slow corner is the largest uncertainty, which is why
RVT cells are preferred off the critical paths. SLVT cells are limited
to 25% of cells.

The power runs on the final netlist measure more than the plan under
load. The measured split of release 1.3 is listed below at each grade's
clock, beside release 1.2's, from the power check of each release run
(Release 1.3 and Release 1.2, in the runs), with the spare cells'
leakage and the clocks of the spare flops included. The figures are
estimates, because the SRAMs are abstract models.

=========================== ========== =========== ========== ===========
Part                        Idle,      Full load,  Idle,      Full load,
                            0.8 GHz    0.8 GHz     1.0 GHz    1.0 GHz
=========================== ========== =========== ========== ===========
sequential, 1.2             0.539 mW   5.885 mW    0.658 mW   7.413 mW
sequential, 1.3             0.233 mW   2.906 mW    0.278 mW   3.759 mW
combinational, 1.2          0.164 mW   6.407 mW    0.164 mW   8.402 mW
combinational, 1.3          0.139 mW   6.431 mW    0.139 mW   8.479 mW
clock tree and gates, 1.2   0.544 mW   3.261 mW    0.665 mW   4.123 mW
clock tree and gates, 1.3   1.103 mW   2.301 mW    1.358 mW   2.894 mW
standard cells, 1.2         1.247 mW   15.553 mW   1.487 mW   19.937 mW
standard cells, 1.3         1.475 mW   11.637 mW   1.775 mW   15.133 mW
SRAMs, abstract model, 1.2  2.320 mW   27.490 mW   2.320 mW   36.760 mW
SRAMs, abstract model, 1.3  2.320 mW   18.524 mW   2.320 mW   23.412 mW
=========================== ========== =========== ========== ===========

Under load release 1.3 takes 74.8% of release 1.2's standard-cell power
at 0.8 GHz and 75.9% at 1.0 GHz, against the limit of 80%. Its idle power
is 12.7% of full load at 0.8 GHz and 11.7% at 1.0 GHz (8.0% and 7.5% in
release 1.2): the 366 gates that synthesis infers on the tracker rows,
the CAM entries and the miss table hang on the free-running tree, whose
buffers and the gates' clock pins toggle at idle too. The layout of
release 1.4, built again from the same netlist, takes 11.787 and
15.318 mW under load (75.8% and 76.8% of release 1.2's) and 14.1% and
13.0% at idle, its free-running tree taking 0.14 mW more at idle
(Release 1.4, in the runs). Release 1.5's layout on the smaller outline
takes 11.673 and 15.173 mW under load (75.1% and 76.1%) and 12.5% and
11.5% at idle with the input pins held still, with a clock tree about
18 ps shorter (Release 1.5, in the runs). The idle case of the locked
bench now keeps the input pins toggling, and release 1.6, with the
isolation gates of section 10.2, takes 12.090 and 15.699 mW under load
(77.7% and 78.7%) and 14.3% and 13.3% at idle (Input Isolation, in the
runs). The layout has no SLVT cell. The workload's leakage figure is not the block's leakage
under load. The timer weights each leakage state by independent pin
duties, which in release 1.0 put it 54 uW, about a quarter, low (Clock
and Power Reports, section 4), while the nearly static idle figure was
within 2 uW.

10.1 Full-load power plan
-------------------------

Release 1.3 must bring the standard cells' power on the sustained
workload to 80% of release 1.2's, at most 12.44 mW at 0.8 GHz and
15.95 mW at 1.0 GHz, with the function, testbench and every other target
of release 1.2. The split of release 1.2 (Power Baseline, in the runs)
decides where the power is taken out. Clocking is half of it: the flops'
clock pins take 28.7% and the tree 20.8%, because the gates of section
6.4 each serve a whole unit or thread and open in most cycles under
load, while the rows and entries behind them load in few. The measures
are listed below.

=================================== ============================================ ==============================
Measure                             Registers or pins                            Reason in the baseline
=================================== ============================================ ==============================
Clock gates inferred by synthesis,  tracker rows, CAM entries, write-queue and   clock pins of groups that hold
placed where the workload's         skid slots, pipeline words with an enable    in 77 to 85% of cycles (ratio
activity shows that they pay                                                     0.15 to 0.23)
A gate for each group of 32 root    ``root_here``, ``filled_here`` (2,048 flops) 0.33 mW of clock pins behind
and filled flags of a thread                                                     the map gates, one bit enables
A gate for the CAM's age order      ``later`` (496 flops)                        0.31 mW of clock pins, one bit
                                                                                 enables, changes only when a
                                                                                 store is decided
A gate for each SRAM port, opened   the 16 slice-bank SRAMs                      51% of read edges and 10% of
by that port's own access                                                        write edges carry no access
=================================== ============================================ ==============================

Hold buffers take 1.5% of the baseline's power, and the 3,615 that drive
only a scan flop's SI pin toggle with their flop's output, so the scan
chains are not restitched. The minimum input delay of 0 stays, and the
flow keeps its hold margin of 10 ps at FF. Inside the block, wide data
paths are not held still when their valid is low, because under the
sustained workload the captured instructions arrive two a cycle, so
little logic toggles without a use; the input pins are isolated at the
edge (section 10.2). The measured effect of each measure is recorded in the
runs (Release 1.3 Power, in the runs).

10.2 Input isolation
--------------------

Issue and the LSU drive the data pins of the drain, entry, fill,
store-check, retire and replay-miss links in every cycle, whether or not
the link transfers (Interface, section 3.1), and the idle case has all
threads running, so those pins toggle at idle. Without isolation each
such toggle charged the port buffer, the hold buffers that the minimum
input delay of 0 puts on the input path, the wire across the block and
the register's data pin: 0.75 mW on release 1.5's base layout at
0.8 GHz with the flow's parasitics, which took idle from 12.3% to 18.6%
of full load against the limit of 15% (Input Isolation, in the runs).

Every data bit of those links therefore passes an AND gate with the
enable of the register that takes it (``dq_isolate``, 467 gates in the
base block and 469 in the deep one). The enables are the link's valid
pins, or, for the entry pins, the lane's entry-stage flag
(``v3_lane``), and all are low at idle. The register ignores its input
while its enable is low, so the gates change no register's next value,
which the equivalence check of the netlist against the RTL confirms.
The layout stands each gate and its port's buffer at the pin
(``flow/isolation.tcl``) and keeps the two nets before the gate out of
every repair, so that hold buffers go on the gated wire. At idle a
toggling pin then charges one buffer and one gate input; on the deep
block that buffer is a BUFx2 RVT, against the BUFx3 LVT of port
buffering on the base block. The floorplan check holds every gate and
buffer within 10 um of its pin, driven by its port's buffer alone.

11. Deep derivative
===================

``wakefield_dq_deep`` is built from the same RTL for a core whose misses
take longer. Each thread bank holds 512 entries instead of 256 and the
store check 64 stores instead of 32, so that a thread can defer twice as
far. The function, clocks, modes, port names and budgets, pin edges and
every target of this specification apply unchanged, at the core clock of
0.8 GHz alone. The ports that carry a slice position are one bit wider
(Wakefield-DQ Interface, section 2), and ``ID`` reads 0x5744_0101.

11.1 Sizes and cell count
-------------------------

The sizes are the top's parameters ``SLICE_ENTRIES`` and
``STORE_ENTRIES``, and every width that follows from them is derived.
The figures that change are listed below.

=================================== ===================== =====================
Item                                ``wakefield_dq``      ``wakefield_dq_deep``
=================================== ===================== =====================
entries a thread bank               256 (128 rows)        512 (256 rows)
128 x 64 macros a bank              4                     8, for rows 0 to 127
                                                          and 128 to 255
store-check entries                 32                    64
SRAM macros, clock pins             18, 36                34, 68
slice position with the wrap bit    9 bits                10 bits
root and filled flags               1,024 each            2,048 each
standard cells, synthesized         55,456                95,927
flops                               10,449                16,054
clock gates                         499                   598
=================================== ===================== =====================

The plan put the deep block at about 80,000 cells. Synthesis gives
95,927 standard cells with the 34 SRAMs beside them, within the ceiling
of 160,000, and the count is taken as it comes. A synthesis that keeps
the units' borders (``make synth-units DESIGN=wakefield_dq_deep``, run
on release 1.6's RTL) splits them as below. Its total is lower, because the kept borders keep
inferred gates' enable logic apart.

=================== ========= ======== ============
Unit                Cells     Flops    Area (um2)
=================== ========= ======== ============
sequencer           37,139    5,928    4,793.3
store check         26,733    5,896    4,051.5
tracker             18,005    2,904    2,486.4
register block      2,782     679      404.8
capture             2,715     635      369.4
slice buffer        1,839     8        250.8
top level           170       4        20.8
total               89,383    16,054   12,376.9
=================== ========= ======== ============

The growth over the plan is the store check's 64 by 64 age order with
its youngest-match logic, and the sequencer's 4,096 root and filled
flags with their look-ahead windows.

11.2 Outline
------------

The outline is 1.5 times as tall as wide and was fixed at the deep
block's RTL freeze from its first synthesis at 54% utilization with the
spare cells. The derivation is given below. The core was widened by
eight sites from the derived width, to bring the utilization nearer
54%.

=============================================== ========================
Item                                            Value
=============================================== ========================
slice SRAMs, 32 x 8.36 um x 33.6 um             8,988.6 um2
store SRAMs, 2 x 8.36 um x 28.0 um              468.2 um2
standard cells with scan flops, first synthesis 14,071.7 um2
taps                                            243.4 um2
core area at 54%                                44,022 um2
core, derived                                   171.072 um x 257.040 um
core, fixed                                     171.504 um x 257.040 um
die, with a 1.08 um margin on each side         173.664 um x 259.200 um
die area                                        45,014 um2
utilization at the floorplan, with the spares   54.35%
=============================================== ========================

11.3 Macros and columns
-----------------------

A column of eight bank macros (269 um) does not fit the core's height,
so each bank stands as two columns of four, one for each range of rows.
The west column of a pair is mirrored (MY) and the east one is not, so
the two face each other across one channel of 11.955 um, which takes
both columns' pins and the logic that selects the row range and the
thread. The pairs stand back to back on the east side in bank order,
28.8 um apart, and the last column is flush with the core's east edge.
The eight columns and four channels take 115.1 um of the width, and
the logic region west of them is about 56 um wide. The columns run from
62.64 um to 197.04 um, and within each column the groups are even high,
even low, odd high and odd low from the south, at the same heights in
both columns of a pair. The store SRAMs stand at the south-east, below
bank 2 and bank 3. Soft blockages 3.5 um wide keep global placement off
each pin face.

Signals cross a column only on M6. If the thread were selected west of
the columns, four banks' read data (2,048 bits) and the write data
(256 bits) would cross the westmost column, 128% of its free M6 tracks.
The row range is therefore selected beside each bank and the thread by
a chain of multiplexers from bank 3 westward, whose links are kept as
nets of their own, because synthesis otherwise rebuilds the chain as one
select at the west end. One entry pair of read data and one of write
data then cross each column. The routed layout uses 44% to 51% of the
free M6 tracks over each column, against 67.4% over the base block's
west column (doc/release_1_4_deep_routing.txt and
doc/release_1_4_routing.txt).

11.4 Pins
---------

Pins keep the base block's edges, order and layers, each at its share
of the longer edge, and each bit that the deep block adds stands beside
the top bit of its bus. The table is generated from the base's table
(``make pin-table-deep``).

=========== ===================================================== ======== ======
Edge        Ports                                                 Layers   Pins
=========== ===================================================== ======== ======
West        ``drain_*`` in the upper half                         M4, M6   363
West        ``replay_*`` in the lower half                        M4, M6   303
South       ``fill_*`` at the west end, ``stchk_*`` beside them   M5, M7   200
North       ``core_clk`` at mid-edge, ``fab_clk``, resets,        M5, M7   107
            ``ahb_*`` and ``scan_*`` either side
=========== ===================================================== ======== ======

11.5 Power grid
---------------

The grid has the base block's layers, widths and pitches (section 8).
Over a column pair the alternating M7 straps leave some columns without
a VSS strap, and one VSS strap of M7 is added over each such column
(three in all). The flow's drop analysis at 3 mW a macro gave 1.02% on
VDD and 1.14% on VSS.

11.6 Clock tree
---------------

The farthest sinks are flops at the south-west corner of the core,
about 86 um across and 258 um down from the ``core_clk`` pin, some
344 um of wire, and 16,115 sinks share the windows of 350 ps and 80 ps.
Release 1.3's base block reached 337.9 ps with one gate level, so every
flop and SRAM pin of the deep block stands behind at most one clock
gate. The budget of the farthest path, written before the first
placement, is given below.

=============================================== ========= ==========
Stage                                           Wire      Delay
=============================================== ========= ==========
pin, root buffer and one BUFx12f to the root    15 um     60 ps
gates in the north band
root clock gate (ICGx1)                                   30 ps
buffer behind the gate                                    35 ps
trunk along the north band and down the         200 um    100 ps
boundary of the logic and the bank columns,
three BUFx12f about 65 um apart
branch to the corner cluster, one BUFx12f       80 um     35 ps
leaf buffer to about 24 sinks, and wire         50 um     40 ps
Total                                           345 um    300 ps
=============================================== ========= ==========

A clock-tree trial on the first placement read 364.9 ps at the latest
sink (Deep Block, First Layouts, in the runs). The tree was deeper than
the budget, 8 to 11 levels, and that sink stood behind a second gate
that synthesis had inferred behind an RTL gate. Synthesis therefore
infers no gate for the registers behind the RTL's walk, verdict and
store-check gates on the deep block, and the tree's buffer at the pin is
a BUFx12f. The routed arrivals of release 1.4 are given below; release
1.6, a new synthesis with the isolation gates, reads 299.6 to 340.5 ps
at SS (skew 41.0 ps) and 177.4 to 204.6 ps at FF, with its pin buffer
standing at the pin (section 9.2; Input Isolation, in the runs).

=============================== =========== =========== ===========
Figure                          Flops       SRAM pins   Both
=============================== =========== =========== ===========
earliest arrival, SS            298.4 ps    298.2 ps    298.2 ps
latest arrival, SS              340.2 ps    334.6 ps    340.2 ps
skew, SS                        41.8 ps     36.4 ps     42.0 ps
earliest arrival, FF            168.1 ps    169.8 ps    168.1 ps
latest arrival, FF              200.5 ps    201.4 ps    201.4 ps
skew, FF                        32.4 ps     31.5 ps     33.2 ps
=============================== =========== =========== ===========

The stages of the deep block's release 1.4 layout (Release 1.4, in the
runs), read by ``make clock-stages`` as in section 9.1, are given below
for the store-check branch, the longest branch below a root gate, beside
the budget above. Wire is given as the sum of the distances between the
pins along the path, which is at most the routed length.

=============================================== ========= ========== ========= ==========
Stage                                           Budget    Budget     Measured  Measured
                                                wire      delay      wire      delay
=============================================== ========= ========== ========= ==========
pin and root buffer to the root gates           15 um     60 ps      34.9 um   52.3 ps
root clock gate (ICGx1)                                   30 ps                28.3 ps
gate to the corner cluster, five buffers        280 um    170 ps     358.0 um  214.9 ps
leaf buffer to the sinks, and wire              50 um     40 ps      15.8 um   30.2 ps
Total                                           345 um    300 ps     408.6 um  325.7 ps
=============================================== ========= ========== ========= ==========

The branch has the budget's form: one buffer to the root gate, a BUFx8
behind it and four BUFx12f to the corner cluster. Its wire is 78 um
longer than budgeted and holds one unbuffered run of 150 um with 29.5 ps
of wire delay, and the branch ends 25.7 ps after the budget. The walk
branch ends at 316.6 ps.

The latest sinks do not stand on the root gates' branches. The latest
sink, at 340.2 ps, is a tracker register
(``u_dq.u_tracker.g_thread[0].index_here[425]``) behind a gate that
synthesis inferred, which stands at the end of seven buffers of the
free-running tree. The latest SRAM clock pin (334.6 ps, the write clock of
``g_bank[0].g_rows[0].u_odd_hi``) has the same form, with six buffers
before its write gate. The stages of the latest sink are given below.

=============================================== ========= ==========
Stage                                           Wire      Delay
=============================================== ========= ==========
pin to the first buffer                         18.4 um   18.0 ps
free-running tree, seven buffers                279.7 um  260.0 ps
inferred clock gate (ICGx1)                               30.7 ps
leaf buffer (BUFx8) and wire to the sink        3.8 um    31.5 ps
Total                                           301.9 um  340.2 ps
=============================================== ========= ==========

The pin stage takes 18.0 ps here, where the BUFx2 of the constraints
drives the BUFx12f at the pin and 18 um of wire, against 4.3 ps and 6.8
ps on the base block with its BUFx8 at the pin. No rebuild of the deep
block from another placement has been measured, and its 9.8 ps of margin
is less than the 18 ps that section 9.2 derives from the base block's
rebuilds.

15,888 sinks stand behind one gate and none behind two.

11.7 Power
----------

The deep block has no full-load target, and its idle power must stay
within 15% of its full-load standard-cell power. The idle case has the
same toggling registers as the base block's (section 10), and more
gates on the free-running tree, since each CAM entry, tracker row and
group of flags has one. Idle is held down by three measures of release
1.3, which carry over: the gates that synthesis infers from the
workload's activity, a gate for each SRAM port and ``BUFx8`` tree roots.
The registers behind an RTL gate keep their enable multiplexers instead
of a second gate, which costs no idle power, since their RTL gate is
closed at idle. The figures of release 1.4's release run, with the
sign-off parasitics and the input pins held still, were 2.237 mW at idle
against 15.916 mW under the sustained workload, 14.1% (13.9% with the
flow's parasitics on the same layout). They are split by component
below (``scripts/power_breakdown.tcl``), beside the base block's of the
same run at 0.8 GHz (Release 1.4, in the runs). With the input pins
toggling, that layout read 16.6% with the flow's parasitics. Release
1.6, with the isolation gates of section 10.2 and BUFx2 RVT port
buffers on the isolated pins, reads 2.404 mW at idle against 16.271 mW,
14.8%, with the sign-off parasitics: its clock tree takes 1.634 mW at
idle and its port buffers 0.112 mW (Input Isolation, in the runs).

=================================== ============ ============ ============ ============
Part, mW at SS, 0.8 GHz             Base, load   Base, idle   Deep, load   Deep, idle
=================================== ============ ============ ============ ============
clock tree                          2.229        1.130        3.148        1.527
clock gates                         0.155        0.112        0.175        0.139
flop clock pins                     1.293        0.203        1.927        0.279
flop data                           1.636        0.035        1.899        0.048
logic                               5.432        0.139        7.822        0.199
hold buffers                        0.427        0.011        0.380        0.013
port buffers and spares             0.615        0.026        0.563        0.026
standard cells                      11.787       1.661        15.916       2.237
SRAMs, abstract model               18.508       2.320        20.453       4.383
=================================== ============ ============ ============ ============

At idle the free-running part of the tree takes two thirds of the deep
block's standard-cell power in release 1.4, since its 596 gates and 293
ungated flops hang on it. Every SRAM clock edge carries an access: 21,460 read and 23,006
write edges in the workload's window against 21,464 and 23,010
accesses (``scripts/sram_edges.py``), as in the base block.

11.8 Spare cells and revision
-----------------------------

The spare groups of section 7.4 stand on the same grids, sized to the
deep block's core: 81 groups, 66 on the coarse grid and 15 in the
register block's corner (x from 1.08 to 31.32 um, y from 214.32 to
258.12 um), 6 of them on the fabric clock, with 1,068 spare cells and 81
ties. The register block lies in that corner. The revision's 16 tie
cells stand at (8.64, 249.48) um, and the revision reads 1.
