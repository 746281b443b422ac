.. ===========================================================================
.. protocol_models.rst: Murphi models of the replay and ordering rules
.. ===========================================================================

============================
Wakefield-DQ Protocol Models
============================

1. Models
=========

The replay and ordering rules of the Wakefield-DQ Interface are checked
in two Murphi models under ``model/murphi/``, built and run by ``make
model`` with the open checker Rumur. Each model contains issue, the LSU
and the unit, gives issue short programs of any shape, and compares every
register read and every load with the value that program order gives.

``dq_messages`` treats the interfaces as messages between three agents.
Issue makes instructions, drains them, receives replayed entries,
retires them and reports replay misses. The LSU gives miss IDs, checks
loads and returns fills. The unit keeps the tracker, the slices, the
miss table, the fill queue and the store-check CAM, and walks the
slices. The late entry is part of its drain message, since the verdict
and the entry carry no ordering of their own. Any message may be delayed
behind any other, so every interleaving of the agents is explored. An
instruction that the unit would hold does not transfer, and a check that
hits leaves its load waiting, so every step of the model is progress.

``dq_pipeline`` runs the unit cycle by cycle. It contains the drain
pipeline of the Wakefield-DQ Interface, section 3.1 (tags in cycle D,
decision in D+1, verdict in D+2, entry in D+3, write in D+4), the tracker
with poison and index for each register, the slice with head, send
pointer, allocation tail, written tail, root map and filled map, the miss
table, the fill queue with its wait for the bank's write port, the CAM,
the walk with its output register, and the input registers through which
a retire, a replay miss or a fill becomes visible one cycle after it
transfers. Issue and the LSU choose their inputs in every cycle: which
thread drains one or two lanes, ``replay_ready``, which fill returns and
which thread the walk turns to. Only the stalls and bypasses that the
interface states are modelled.

2. Size
=======

Requests collide at two threads with two misses each, so both models
give each thread three miss IDs, two for roots and one kept for replayed
loads (section 7, CE11). Instructions are shared between the threads in
any split, so a run of four instructions covers four in one thread as
well as two in each. The sizes of the four runs that ``make model``
makes are listed below.

=============== ====================== ========== ============== ========== ==============
Constant        Meaning                messages   messages_deep  pipeline   pipeline_hold
=============== ====================== ========== ============== ========== ==============
``THREADS``     threads                2          1              2          1
``LENGTH``      instructions in all    4          5              3          3
``REGS``        registers              2          2              2          2
``SLOTS``       positions in a bank    4          4              4          4
``RESERVE``     positions for roots    2          2              2          2
``MISSES``      miss IDs a thread      3          3              3          3
``CAM_ENTRIES`` CAM entries            2          2              2          1
``QUEUE``       fill queue entries     2          2              2          2
=============== ====================== ========== ============== ========== ==============

The run ``pipeline_hold`` has one CAM entry, so that a thread of three
instructions can be held and then send a younger one. With two entries
that needs four instructions, which takes the pipeline model past five
minutes.

A position is three bits, a wrap bit above a two-bit index, so the age
comparison of section 6.1 of the interface wraps as it does at full
size. Every load and store is to one doubleword with a full mask, so
every known address matches.

3. Checks
=========

The models check the properties listed below. A property that fails
stops the run with its message and a trace from the start state.

=================================== =========================================================
Property                            How it is checked
=================================== =========================================================
register order                      every source read, carried operand or replayed read, is
                                    the tag of the producer that program order gives
memory order                        every load reads the youngest older store of its thread,
                                    or a store of the other thread performed after that one
fills                               a fill is written only into the unfilled root that it was
                                    returned for, and only after the root's entry
replay order                        issue receives each thread's entries in program order,
                                    and none younger than a replay miss before its restart
ownership                           a retire or replay miss names the oldest entry that has
                                    been sent, and a store's CAM entry is freed at its retire
deadlock                            every state other than the end of the programs has a
                                    successor that changes it
=================================== =========================================================

The messages model has no idle step, so a state without a successor is a
deadlock (Rumur's ``stuck`` check). The pipeline model can always idle,
so it is checked for states that no choice of inputs can change
(``stuttering``). A cycle that repeats without progress is not detected
by either check, because Rumur's own liveness check takes several times
the run time.

4. Rules the models rest on
===========================

Where the interface leaves a choice, the models take the reading below.
Each reading that the checks showed to be needed is a counterexample of
section 7, and the rest are listed here.

====================================== ===========================================================
Point                                  Reading
====================================== ===========================================================
operands of a lane                     read in program order, lane 0's result going to lane 1,
                                       whether the lane executes or carries the value
an executing load                      completes when its check answers without a hit, and
                                       issue sends nothing that names its destination meanwhile
a store-check hit of a replayed load   handled as a cache miss, that is, as a replay miss
a store whose address is unknown       a hit for every younger load of its thread, whatever
                                       other entry matches
a store without a data register        not modelled, every store names its data register
retire                                 in program order, up to two a cycle, in the pipeline as
                                       soon as the entry has completed
walk choice                            any thread that can be walked in the messages model, and
                                       in the pipeline model any other thread after two entries
                                       or when the walk stops
====================================== ===========================================================

5. Left out
===========

The models leave out the register block, the clock crossing, resets,
scan and the SRAM read pipeline, apart from the write port that capture
and fill share. The store write queue is left out because forwarding from
it gives the same answer as from the store SRAMs, and with it the
``drain_ready`` drop while it is full. Byte masks, different addresses
and store data held in a register are left out, since each can only
turn a forward into a hit. With two registers and no third source, a
lane whose destination is poisoned has at most one ready source, so the
hold for two ready sources is never reached and is left to the
testbench.

The pipeline model answers a check in the cycle after it transfers
rather than four cycles later, lets both threads report a replay miss or
retire in one cycle, and sends every instruction through the drain link
whether or not its thread is deferring. The messages model has one
instruction of look-ahead in issue, except in the run of CE10.

6. Results
==========

The runs of ``make model`` on this machine, with four threads each, are
listed below. The times are for the check alone, and compiling each
model takes about a minute more.

=============== ============== ============== ======== ========
Run             States         Rules fired    Time     Result
=============== ============== ============== ======== ========
messages            1,722,595      5,826,683    29 s   pass
messages_deep       3,012,804      8,308,510    26 s   pass
pipeline            2,120,666     11,653,032   113 s   pass
pipeline_hold         649,423      2,197,958    11 s   pass
=============== ============== ============== ======== ========

A messages run of five instructions over two threads passed 22 million
states in seven minutes without ending, and a pipeline run of four
instructions in one thread 21 million in six and a half. Both were
stopped, and these sizes are not checked.

``make model-counterexamples`` turns off each rule of section 7 in turn,
at the size given in ``mk/model.mk``, and passes when the run fails with
the counterexample's message.

7. Counterexamples
==================

Each counterexample is a trace that broke a property with the
interface's rules as they stood. A rule switch at the top of the model
keeps the fix, and setting it false brings the trace back. The fixes of
CE1 to CE4, CE6 and CE9 are now rules of the Wakefield-DQ Interface.
CE5, CE7, CE8 and CE11 have cases in the testbench (Wakefield-DQ
Verification, section 6) but no rule in the interface yet, and CE10 has
neither. Each trace is given for one thread, with ``ld`` a load, ``st``
a store and the position of each deferred entry in brackets.

CE1, fill before the root's check (``FILL_AFTER_CHECK``)
  ``ld r1`` misses (ID 0) and is deferred as a root [0]. ``st r0`` is
  deferred [1], as every store of a deferring thread is. ``ld r0`` to the
  same doubleword misses (ID 1) and is deferred as a root [2]. The LSU
  returns ID 1 while the store is still deferred, and the root at [2]
  replays with memory from before the store. The fill is now returned
  only after the root's own check answers with neither hit nor fwd
  (Wakefield-DQ Interface, section 5). Bench: row CE1 of the
  Wakefield-DQ Verification, section 6.

CE2, fill before the root's entry (``FILL_AFTER_ENTRY``)
  A root transfers in cycle D and its fill returns in the same cycle.
  The miss table names the root from D+1, so the queue head writes bits
  63:0 and sets the filled bit at the end of D+2. Capture then writes
  the whole entry at the end of D+4 and the fill data is lost. The queue
  head now also waits for the root's entry (section 5). The trace needs
  a fill before the root's verdict, which the rule of CE1 no longer
  allows, so the run sets ``EARLY_FILLS``. Bench: row CE2.

CE3, miss ID reused for a drained root (``ROOT_ID_HOLD``)
  A root with ID 0 is deferred [0] and its fill transfers, which frees
  ID 0 at the LSU. A second load misses with ID 0 and is deferred as a
  root [1] before the first fill is written. The miss table now names
  [1], and the first fill is written there. A root whose miss ID is in
  use is held (section 3.3). Bench: row CE3.

CE4, replayed store retired before an older load (``RETIRE_AFTER_LOADS``)
  ``ld r0`` misses and is deferred as a root [0]. ``ld r1``, with no
  older store, executes and waits for its check. ``st r0`` is deferred
  [1]. The root and the store
  replay and retire, so the store reaches memory, and the load's check
  then finds nothing older and reads the younger store. A replayed entry
  retires only after every older instruction of its thread has
  completed (section 4.2). Bench: row CE4.

CE5, load data read before its check (``READ_AT_CHECK``)
  A root is deferred [0] and ``st r0`` is deferred [1]. ``ld r0``
  executes and the LSU reads the cache at once. The root and the store
  replay and retire, which frees the CAM entry, and the load's check
  then finds no older store, so the load keeps data from before the
  store. The interface does not yet say when the LSU reads the cache.
  The model takes the data from a cache read in the cycle of the check
  or later. Bench: row CE5.

CE6, replay miss on an ID whose fill is queued (``REPLAY_ID_PRESENTED``)
  ``ld r0`` misses and is deferred as a root [0], ``ld r1, [r0]`` is
  deferred behind it [1], and ``ld r0`` misses with ID 0 and is deferred
  [2]. Both fills transfer, and the first is written while ID 0's waits
  in the queue. The root at [0] and the load at [1] replay, the load
  misses in the cache, and the root retires. Issue reports the replay
  miss with ID 0, which the LSU holds free since its fill transferred.
  The miss table now names [1], and the queued fill for [2] is written
  into the load. The new miss ID must be one whose last root has been
  presented (section 4.3). Bench: row CE6.

CE7, younger lane decided before a held lane (``HOLD_SHADOW``)
  With one CAM entry, ``st`` S1 is deferred [0] and takes the entry.
  ``st`` S2 transfers in cycle D and is held, because no entry is free,
  and S1 retires in the same cycle. ``st`` S3 transfers in D+1, before
  issue sees the hold in D+2, and is decided in D+2 with the entry now
  free, so it takes position [1] and the CAM entry ahead of the older
  S2. The model holds every lane of the thread that transfers in D+1
  and D+2 after a hold decided in D+1, and issue sends the held lane
  again from D+3 on, which costs nothing while no lane is held. The
  testbench instead has issue wait for the verdict of a pair that might
  be held. The interface states neither. Bench: row CE7.

CE8, clear and source update in one cycle (``SOURCE_POISON``)
  ``ld r1`` misses and is deferred as a root [0]. It is filled, replays
  and retires in cycle R. ``ld r0, [r1]`` transfers in R and is decided
  in R+1 with ``r1`` still poisoned, so it is deferred [1] and ``r1``
  takes index 1. The clear for index 0 acts in the same cycle on the
  index it still reads as 0, and ``r1`` is left clean. A younger ``add
  r1, r1, 1`` then executes and writes ``r1``, and when the load replays
  (here after missing again) it reads the younger value. A deferred
  lane must set the poison bit of each poisoned source as well as its
  index, and that set wins over a clear in the same cycle. Section 3.4
  does not yet say so. Bench: row CE8.

CE9, replay miss while ``replay_ready`` is low (``WITHDRAW_PAIR``)
  ``ld r1`` is deferred as a root [0], ``ld r1, [r0]`` [1] and ``st
  [r0], r1`` [2] behind it. The root replays and retires, the load
  replays and misses in the cache again, and issue reports the miss in
  cycle N while the store is presented and ``replay_ready`` is low in
  N+1. The pair had to stay, so the store transferred after N+1 and
  issue took it ahead of the restarted load. A replay miss removes its
  thread's pair even while ``replay_ready`` is low (section 4.1). Bench:
  row CE9.

CE10, fill before the root's verdict (``FILL_AFTER_VERDICT``)
  ``ld r1`` misses (ID 0) and is deferred as a root [0], and ``ld r1``
  misses (ID 1) and is deferred [1]. ID 1's fill is written. ``add r1,
  r0, 1`` is held, since it writes a poisoned register and only two
  positions are left for roots, and the load behind it has already
  missed with ID 1 again. That fill
  returns first and waits at the head of the queue for a root that
  cannot be decided, and the fill for ID 0 waits behind it, so the walk,
  the retire and the free position never come. Section 5 still has the
  queue head wait for an undecided root. Under the rule of CE1 that wait
  cannot arise, since the root's check needs the age from its verdict,
  but the interface should state that a fill transfers only after its
  root's verdict and treat an earlier one as a protocol error. Bench: a
  held root whose fill is ready, with the bench's LSU keeping the fill
  until the verdict, and a bench check on ``fill_valid``.

CE11, no miss ID for a replay miss (``REPLAY_ID_KEPT``)
  With two miss IDs, ``ld r1`` misses (ID 0) and is deferred as a root
  [0], and ``ld r1, [r0]`` is deferred behind it [1]. The root is
  filled and both replay. The load misses in the cache again and the
  root retires. ``st r0`` is deferred [2], then ``ld r1`` misses with
  ID 0 [3] and ``ld r0`` with ID 1 [4]. The checks of both roots answer
  fwd from the store, so their fills wait for it, the store waits behind
  the load at [1], and that load waits for a miss ID whose last root
  has been presented. The last miss ID of each thread must be kept for
  replayed loads, with roots using the others, so that a replay miss
  always finds one. The testbench's LSU already keeps one, but the
  interface does not state it. Bench: row CE6, with every other miss ID
  held by a root whose check answers fwd from an older store.
