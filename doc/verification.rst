.. ===========================================================================
.. verification.rst: testbench, runs and the cases they cover
.. ===========================================================================

=========================
Wakefield-DQ Verification
=========================

1. Testbench
============

The top-level testbench ``wakefield_dq_tb`` drives every port of
``wakefield_dq`` through models of the units around it: issue on the
drain and replay links, the LSU on the fill and store-check ports, and an
AHB-Lite master on the fabric clock. A scoreboard compares every output
with the reference model ``dq_model`` in every cycle. Both were written
from the Wakefield-DQ Interface and do not look inside the design.

The files are listed below.

========================= ====================================================
File                      Contents
========================= ====================================================
``model/dq_model.sv``     reference model: tracker, slices, miss table, fill
                          queue, store check, counters with their freeze, and
                          the memory that the completed stores leave
``tb/dq_bench_pkg.sv``    port agents, scoreboard and figures
``tb/wakefield_dq_tb.sv`` clocks, resets, design instance and the runs
========================= ====================================================

The core clock runs at the period given by ``+period_ns`` and the fabric
clock at 2.5 ns with a phase offset taken from the seed. Inputs change a
quarter period after each rising edge, when the outputs have settled, so
that issue can use ``drain_ready`` and a verdict in the cycle in which it
sees them. The agents draw their random numbers from their own generator,
so a seed gives the same run in every simulator. A watchdog ends every
run, and the last line is ``BENCH PASS`` or ``BENCH FAIL``. The macro
models come from ``tb/macros/``, and the kit's clock-gate cell from its
own Verilog model in the PDK.

2. Models of the neighbours
===========================

Issue sends the instructions of a deferring thread, two a cycle, and
forms each deferred entry in D+3 from the poison bits of its verdict. It
does not wait for the verdict of a pair that the unit might hold. When it
sees a hold for a lane sent in cycle D, it counts every lane of that
thread sent in D+1 and D+2 as cancelled and expects them back held. From
D+3 on it sends the held lane again, followed by the cancelled lanes and
the rest of the thread in program order. After a pair that is sent again
it sends nothing more of the thread until that pair's verdict is seen,
for the reason given in section 7. Issue keeps its own count
of deferred entries that have not retired, accepts replayed pairs,
retires them in order (stores included) and reports replay misses of the
oldest entry. It discards the younger entries of that thread that
transferred up to cycle N+1. An entry retires only after every older
load of its thread has completed. Issue sees only ``drain_ready``, so in
the reset cases it may still send in the cycles between the fall of
``core_rst_n`` and the fall of the readies, and the unit must drop what
it took. Issue executes each replayed entry in program order, so a
register that was poisoned takes its value from the replayed entries: a
root gives its fill data and any other entry a value of its own. A
store completes when it retires, with its data from the entry when it
was known at the drain and from its replayed source otherwise.

The LSU gives each root a miss ID and checks the root's load before it
returns the fill, as the interface requires. The check is made with the
age from the root's verdict, and it is repeated until it answers with
neither hit nor fwd. A fill that a case has ready earlier is kept until
that verdict. The LSU checks executed loads with the age of their verdict
and replayed loads with their position, and retries a load whose check
hits.

Miss ID 7 of each thread is reserved for replay misses. Drained roots
get the other seven, and an ID whose fill went out in the last twelve
cycles only when no other is free. A replay miss takes an ID whose last
root has been presented. The cases that send eight roots at once and no
replay miss lift the reserve. When issue discards a replayed load that
missed, the LSU drops that load's miss and returns no fill for it.

The LSU fetches the line of a root when its load misses, and merges into
it every store that completes before the fill is sent, so that the fill
holds the data as of the clean check. The fill carries the doubleword of
the load's address with each byte in its lane, and the bytes that no
store has written are random.

The AHB-Lite master issues single and back-to-back transfers, IDLE and
BUSY cycles and SEQ transfers, and checks the response of each.

3. Checks
=========

The scoreboard runs two cycles behind the ports, so that each drain is
matched with its verdict. The checks are listed below.

=================== ==========================================================
Port group          Checked
=================== ==========================================================
Verdict             ``drain_verdict_valid``, defer and hold exactly in D+2,
                    poison and age of every sent lane, and nothing when no
                    lane transferred
Decision time       each verdict is paired with the oldest drain still
                    waiting for one and must come by D+2, which leaves one
                    cycle for the decision
Hold shadow         every lane that issue cancelled after a hold comes back
                    held, checked by issue as well as by the model
Fill order          the LSU never presents a fill before its root's verdict
Fill rule           each fill is for a miss that the model holds as an
                    unfilled root, and no miss has two fills
Fill progress       the head of the fill queue finds its root within two
                    cycles, because a fill follows its root's verdict (D+2)
                    and the root's entry is written in D+4. A head that
                    waits longer has no root and stops every fill behind it
Load data           a replayed root carries, in every byte that it reads,
                    the value of the last store to that byte that completed
                    before the replay
Replay miss         a replayed load that missed finds a miss ID whose last
                    root has been presented within 64 cycles
Entry               content returned on replay as sent, a root's bits 63:0
                    replaced by its fill, tag bit 9 on roots only
Replay order        each thread from its oldest unsent position, lane 1
                    adjacent to lane 0, never an unfilled root, never an
                    entry before it was captured
Replay hold         every replay output unchanged while ``replay_ready`` is
                    low, apart from the pair that a replay miss removes
Replay progress     no idle lanes for 24 cycles while an entry can be sent,
                    a thread gives way within ``CTRL.yield`` plus 12 entries
                    while another thread waits, and not 4 entries before
                    its count while it can still send
Store check         response exactly four cycles after each check, with hit,
                    fwd and data as the model gives them
Readies             low inside a core reset, ``stchk_ready`` high outside
                    it, ``drain_ready`` low for a thread disabled in
                    ``CTRL``, through a core reset and the copy after it,
                    ``drain_ready`` of each enabled thread high within 20
                    cycles after ``core_rst_n`` rises, and no ready low
                    for 24 or more cycles without a cause
Write queue         ``drain_ready`` low while the stores already deferred
                    leave no room for a pair, and high for every enabled
                    thread while the largest count that the unit can assume
                    leaves room (section 7)
Disabled drain      no lane of a thread disabled in ``CTRL`` transfers
Fill to replay      at most 7 cycles, where the interface gives the bound
Registers           reset values, read-back (freeze included, also right
                    behind a write), ERROR cases with their two cycles, wait
                    states only on counters and busy writes, and at least
                    one on a ``CTRL`` write during a copy
Counters            every counter against the model's count, exactly when
                    the core is quiet, within the read's window otherwise,
                    and within the model's range after a copy of freeze
                    that landed among events
Freeze              no counter moves while the copy of freeze is 1, with
                    events of every kind on every thread counted by the
                    model in that time, and counting exact from the first
                    read after a copy of 0 is seen to land
Fabric reset        ``ahb_hreadyout`` high and OKAY from the third edge
=================== ==========================================================

Where only internal timing decides an outcome, the model accepts each
outcome that the interface allows and checks the bound. A root whose
miss ID was filled within the release bound may be held or deferred. A
check of a store decided in the cycle before may or may not see it. The
store-check size is 32 entries, or is learned within 32 to 64 when the
run is given ``+store_entries=0``.

4. Runs
=======

The runs are given below with the core cycles that each simulates.
Together they take about 3 s in the sign-off simulator, builds left out.

=============================== ====== =========================================================
Run                             Cycles Content
=============================== ====== =========================================================
``+test=workload``              7,100  misses on all four threads, dependents of two misses
                                       interleaved, independents, two lanes a cycle, fills and
                                       two reinserts a cycle, counters read during the window,
                                       then a held lane on every thread with lanes behind it
``+test=idle``                  2,700  one slice a thread, then all threads running with
                                       nothing deferred for the power window
``+test=fill_latency``          700    root at the walk start of each thread with no other walk,
                                       dependents sent between a fill and its replay, a miss ID
                                       reused at once behind a filled root
``+test=decision``              760    pair rules, write after write, holds, stores, accumulator
                                       loop, write after read, retire and decision in one cycle,
                                       the hold shadow on a full store check, one drain a cycle
                                       on a register that the drain before made poisoned
                                       (through ``src0``, ``src1``, ``src2`` and the
                                       destination), two pairs whose lane 1 reads or writes the
                                       destination of a deferred lane 0
``+test=stores``                1,700  store order across a miss, masks, ``x += y``, retry until
                                       retire, store pairs until the write queue fills,
                                       forwarding from the queue and from the SRAM, youngest
                                       match over every pair of CAM entries, lane 1 stores into
                                       reused entries, lane 1 stores into every entry of an
                                       empty CAM from the top down and lane 0 stores from the
                                       bottom up, each store checked at its own position and
                                       just behind it, a root's line fetched before an older
                                       store to it completes
``+test=full``                  6,000  full store check shared by two threads, full bank with a
                                       walk in progress, roots in the last eight positions, a
                                       fill before its held root, interleaved slices, every
                                       position of every bank taken by a root on lane 0 and on
                                       lane 1, each filled while the walk waits at it
``+test=replay_miss``           2,400  pointer chase with repeated replay misses, a replay miss
                                       that reuses the ID of the root just presented, a replay
                                       miss while every other ID waits on a forwarding store,
                                       replay misses with ``replay_ready`` falling on every
                                       thread, a replay miss while every other ID waits on a
                                       root that cannot be presented, a replayed pair of
                                       missing loads with the younger discarded and its ID
                                       reused
``+test=reset_core``            9,900  core reset in mid-traffic, registers read during it,
                                       accesses in the first cycle after it, a reset with
                                       verdicts in flight and quiet inputs, a core reset in
                                       each cycle of a counter read, a core reset that lands
                                       in each cycle from D+1 to D+5 of a deferred lane, a
                                       core reset with thread 2 disabled while issue offers it
                                       a lane in every cycle, and a core reset of frozen
                                       counters in mid-traffic, after which they read zero and
                                       stay there once the copy of freeze lands again
``+test=reset_fabric``          2,600  fabric reset during a counter read and during a
                                       configuration copy, first access after it, a write
                                       during it, and a fabric reset of frozen counters in
                                       mid-traffic, after which ``CTRL`` reads its reset value
                                       and counting is exact again
``+test=reset_both``            1,600  both resets together and overlapping in either order
``+test=ahb``                   8,100  registers, ERROR cases with a counter read behind each,
                                       wait states, back-to-back transfers, thread enables,
                                       every counter, yield counts of 255, 254, 3 and 0, then
                                       ``CTRL.freeze`` set and cleared among events of every
                                       kind, counters read while frozen, freeze read right
                                       behind each write, and a write of freeze that waits for
                                       the copy in progress
``+test=random +seed=5``        9,500  random mix of all of the above with the yield count
                                       from 0 to 16 and threads disabled while idle
=============================== ====== =========================================================

In the root wrap of the ``full`` run every thread sends pairs of roots,
with lane 0 on even positions until each of them has taken a root, then
on odd positions. A single root moves a thread onto the wanted parity.
The LSU checks each root at its verdict but sends the fill only when the
walk waits at that root, so that a root that the unit marks filled too
early, or takes for an ordinary entry, is presented before its fill. The
run fails unless every position of every bank took a root on both lanes.

The CAM fills of the ``stores`` run check each store twice, at its own
position, where it must not match, and at the next one, where it must
forward. An entry that kept the thread, position or address of another
store fails one of the two.

The three reset runs start from a random state of the design
(``+verilator+rand+reset+2`` with a seed), with both resets held for the
minimum 40 ns from time zero while the inputs toggle. Every reset pulse
in the bench is the minimum length.

Three switches make the LSU break a rule of the interface, so that the
checks behind it can be seen to fail. They are given in the table below
and are not part of the twelve runs.

========================= ===================== ==================================================
Switch                    Run                   LSU behaviour and the check that must fail
========================= ===================== ==================================================
``+lsu_orphan_fill``      ``replay_miss``       returns the fill of the discarded load in the
                                                replayed pair case, then gives its ID to a new
                                                root: fill rule and fill progress
``+lsu_old_ids``          ``replay_miss``       keeps any one ID free instead of reserving ID 7
                                                in the case of eight waiting IDs: replay miss
``+lsu_stale_line``       ``stores``            sends a line without the stores that completed
                                                after its fetch: load data
========================= ===================== ==================================================

Two more switches act on the bench itself, for the same purpose. They are
given in the table below.

========================= ===================== ==================================================
Switch                    Run                   Bench behaviour and the check that must fail
========================= ===================== ==================================================
``+late_verdict``         ``decision``          the scoreboard sees the verdict outputs one cycle
                                                late while issue sees them on time: decision time
                                                reports a decision of 2 cycles
``+decision_figure``      ``ahb``               the decision figures are printed and checked in a
                                                run with no back-to-back dependence: the run
                                                fails on the empty counts
========================= ===================== ==================================================

The sign-off command runs the twelve runs at the period of design.json,
1.25 ns. At each speed grade the project check ``bench_clock`` of ``make
signoff-scripts`` repeats them on the RTL with ``+period_ns`` of the
grade, 1.25 or 1.0 ns. The fabric clock stays at 2.5 ns, so at 1.0 GHz
the crossings see 2.5 core cycles to a fabric cycle instead of 2. Its
bad case adds ``+late_verdict`` to every run, which must then fail.

5. Figures
==========

The runs print the figures below.

=================================== ===================================================
Figure                              Measurement
=================================== ===================================================
``capture_per_cycle``               lanes accepted (deferred or executed) per cycle, over
                                    the cycles of the workload window in which issue
                                    offers two lanes and ``drain_ready`` is high
``reinsert_per_cycle``              entries replayed per cycle, over the cycles of the
                                    workload window in which ``replay_ready`` is high and
                                    the walking thread has two entries that it can send,
                                    with gaps between walks of different threads left
                                    out
``fill_to_replay_cycles``           worst count, from the fill transfer to the first
                                    cycle that presents the root, over the fills whose
                                    root was at its walk start with no other walk, no
                                    capture in the thread's bank and ``replay_ready``
                                    high; printed by every run that measured one
``window_start_ns``                 start and end of the steady window of the workload
``window_end_ns``                   and idle runs, for power
``decision_latency_cycles``         worst count over every drain of the run, from the
                                    drain cycle to its verdict, less the cycle of the
                                    verdict register
``back_to_back_dependent_drains``   drains that depend on the decision of their
                                    thread's drain in the cycle before
``back_to_back_sources``            sources (``src0``, ``src1``, ``src2``) through which
                                    such a dependence was seen, at most 3
``back_to_back_destinations``       lanes that such a dependence through the destination
                                    alone defers
``pair_dependent_drains``           pairs whose lane 1 reads or writes the destination
                                    of a deferred lane 0
=================================== ===================================================

An entry counts as one that the walk can send eight cycles after its
capture, and a root eight cycles after its fill transfer, which is the
release bound. This keeps the read pipeline behind a walk that follows
the written tail from counting against the rate.

The last five figures are printed by the ``decision`` run. It fails when
the decision takes more than one cycle, when a count is zero, or when
fewer than three sources were seen. A drain depends on the one before
when one of its lanes reads or writes a register that a deferred lane of
the earlier drain made poisoned, that is, a register that was clear when
the earlier drain was decided. A pair counts when lane 0 is deferred and
its destination was clear. The tracker is taken as the decision sees it,
before the retires and sets of the same cycle. A drain counts only when
its verdict came in D+2 and matched the model.

Note that random traffic seldom makes these dependences through ``src2``
or the destination, because four threads share the link and a random
slice rarely reads three registers. Seeds 0 to 10 of ``+test=random``
give 25 to 50 back-to-back dependent drains each, but ``src2`` in one
seed and the destination in four, so both rest on the directed case of
the ``decision`` run.

6. Review findings
==================

Each finding of the Wakefield-DQ Design Review, and each counterexample
of the protocol models (by the rule switch that names it), has a directed
case. The cases and their checks are listed below.

====== ========================= =============================================================
Row    Run                       Case and check
====== ========================= =============================================================
R1     ``decision``              accumulator loop ``add r21,r21,r20`` on a missed ``r20``:
                                 all deferred, replayed, retired, then ``r21`` executes
R2     ``fill_latency``          dependents sent in the eight cycles after a fill are
                                 deferred and replayed behind their root
R3     ``full``, ``workload``    slices of two misses interleaved: 2.0 entries a cycle
R4     ``decision``              ``or r3,r0,...`` after a deferred writer of ``r3`` is
                                 deferred
R5     ``full``                  bank held at 248 live entries, walk and retire free it
R6     ``stores``                store-store and load-store on one address across a miss,
                                 and a base in flight hits every younger load
R7     ``stores``                ``x += y`` with ``y`` missing: the load of ``x`` does not
                                 hit its own younger store
R8     ``stores``                a load hits a deferred store, retries, and completes once
                                 the store retires
R9     ``full``                  fill ready while its root is held by a full bank, kept by
                                 the LSU until the root's verdict
R10    ``stores``                twenty stores in pairs: ``drain_ready`` falls for all
                                 threads, forwarding from the queue and the SRAM
R11    ``reset_core``            core reset in each cycle of a counter read ends with ERROR
                                 or OKAY with the count from before the reset
R12    none                      floorplan, outside the testbench
R13    ``idle``, ``workload``    power windows
S1     ``decision``              a younger writer of a register that a waiting entry reads
                                 is deferred, and executes once the reader retires
S2     ``replay_miss``           pointer chase: the load returns to its place, younger
                                 entries are discarded and replayed after the new fill
S3     ``decision``              the carried operand follows ``drain_poison`` (poison 001
                                 and 010 cases)
S4     ``stores``                a load between the replay of a store and its retire still
                                 hits
S5     ``fill_latency``          filled root at position 5, its miss ID reused for a later
                                 root: each root replays with its own fill data
S6     ``decision``, ``stores``  store with base and data ready is deferred with its address
CE1    ``random``, ``stores``,   a root's fill only after its own check answers with neither
       ``replay_miss``           hit nor fwd, the check retried while an older store hits or
                                 forwards
CE2    ``full``, ``reset_core``  the interface no longer allows the trace, because a fill
                                 follows its root's check and so its verdict; a fill sent
                                 as early as that allows is merged into its root
CE3    ``fill_latency``,         a miss ID reused as soon as its fill transferred, the new
       ``decision``              root held while the old entry is in use
CE4    ``stores``, ``random``    replayed entries retire only after every older load of
                                 their thread has completed
CE5    ``stores``                a check after a store retires no longer sees it
CE6    ``replay_miss``           a replay miss takes only an ID whose last root has been
                                 presented
CE7    ``decision``, ``random``, a store held on a full store check while a retire frees an
       ``full``, ``workload``    entry in the same cycle: the younger store sent in D+1 and
                                 the lane sent in D+2 are held, and the held store sent
                                 again in D+3 is deferred; the other runs send into the
                                 shadow of every hold
CE8    ``decision``              a decision in the cycle of a retire keeps the source poisoned
CE9    ``replay_miss``           a replay miss removes its thread's pair while
                                 ``replay_ready`` is low
CE10   ``full``, every run       a root held by a full bank whose fill is ready; the LSU
                                 keeps the fill until the verdict, and no run presents a fill
                                 before its root's verdict
CE11   ``replay_miss``           a replayed load misses while the seven other miss IDs of
                                 its thread are held by roots whose checks forward from an
                                 older store; it takes the reserved ID and the thread drains
R14    ``replay_miss``           loads at two adjacent positions both miss when replayed.
                                 The older is reported with ID 5, the younger is discarded
                                 and the LSU drops its miss, the younger misses again on
                                 its next replay, and a new root with ID 6 then takes its
                                 own line. The fill rule and fill progress checks watch
                                 every fill
R15    ``replay_miss``           ``ld r1`` (ID 0), ``ld r2,[r1]`` that misses again,
                                 ``st [r8],r2``, five roots on ``[r8]`` held back by the
                                 store (IDs 1 to 5), a clean root (ID 6) whose fill is
                                 written behind them, and two new roots on freed IDs. With
                                 the lowest free ID given out, the load takes the reserved
                                 ID 7 and the thread drains
R16    ``stores``                ``ld r1`` (ID 0), ``st [r8],r1`` with its data unknown,
                                 ``ld r4,[r8]`` (ID 1) whose check hits the store. The LSU
                                 fetches the line at the verdict, the store retires after
                                 fill 0, and the root of ID 1 must replay with ``r1``
R17    ``reset_core``            ``CTRL`` with thread 2 disabled, then a core reset alone
                                 while issue offers thread 2 a lane in every cycle:
                                 ``drain_ready[2]`` stays low, no lane transfers, and the
                                 other threads' ``drain_ready`` rises within 20 cycles
====== ========================= =============================================================

7. Readings of the interface
============================

Where the interface left a choice, the testbench takes the reading in the
table below.

=================================== ==============================================================
Point                               Reading
=================================== ==============================================================
verdict bits of a lane not sent     defer and hold are zero, poison and age are not checked
check in D+1 of a store's drain     the store may or may not be seen
fabric reset                        ``ahb_hreadyout`` high and OKAY from the third fabric edge,
                                    as the synchronizer may take three edges
replayed counter                    any value between the entries kept by issue and all
                                    transfers, discarded ones included
landing of a ``CTRL`` copy          not visible, so an event may or may not count from the
                                    cycle in which a ``CTRL`` write is queued, or a fabric
                                    reset starts, to the read of ``STATUS`` that shows no
                                    copy in progress, and from a core reset to that read. The
                                    unit may count an event up to 3 cycles before or 5 after
                                    the bench sees it, which widens the window. The model
                                    keeps the counts that must and that may be taken, and a
                                    read of every counter with the core quiet settles them
store-check size                    32 entries, the value that the design now uses
own hold of a lane in the shadow    does not matter, since a drain inside the shadow never
                                    extends it
root's verdict for its fill         the verdict that defers the root, or the replay miss that
                                    makes a replayed load a root
fill data                           the doubleword of the load's address, each byte in its lane
line of a root                      fetched when the load misses and merged with each store that
                                    completes before the fill, which gives the data of a read
                                    after the clean check
reserved miss ID                    ID 7 of each thread
drain_ready after a core reset      the 20 cycles count from the first core edge after
                                    ``core_rst_n`` rises, and are checked only when the fabric
                                    reset was high throughout the core reset and the 20 cycles
write-queue room                    a pair sent in cycle C needs two places when its stores
                                    arrive in C+4, and the SRAMs take one store a cycle. As
                                    the ready of C is registered before the drains of C-2 and
                                    C-1 are decided, the unit may count every store lane sent
                                    in C-2 as deferred and a pair of stores in C-1 if a thread
                                    was ready then
fill that waited for its bank       the cycle is not visible, so a thread with a fill in the
                                    last 64 cycles, or one waiting for its root, is exempt
                                    from the high side of the write-queue check
=================================== ==============================================================

An earlier form of the hold shadow let a cancelled lane of D+1 or D+2
that its own rules held cast a new shadow over the lane sent again in
D+3. That lane's hold then cast none, and a younger lane sent in D+4
entered the slice ahead of it. An issue that keeps sending two lanes a
cycle met this in three of twelve random seeds (2, 9 and 42). A drain
inside the shadow now never extends it, and issue sends freely after
the lane that it sends again.

The rule of the earlier interface, one miss ID of each thread kept free,
deadlocks in the R15 case only when the kept ID moves. An LSU that gives
out the strictly lowest free ID never gives ID 7 to a drained root under
that rule, and the case then drains. The bench's LSU skips an ID freed in
the last twelve cycles, so the root drained just after the fill of ID 6
takes ID 7, ID 6 becomes the kept ID with its root unpresented, and the
replay miss finds no ID.

Seeds 10 and 58 of ``+test=random`` failed until the bench's checks
were corrected. In seed 58 a replay miss of the probed thread moved its
walk back before the filled root, which the fill-to-replay probe did not
allow for. In seed 10 the walk gave way at a root whose fill was still
being written, which the yield check counted as giving way early. Both
were traced in the design's waveforms, and neither was a fault of the
design. Seeds 0 to 60 pass.

8. Mutants
==========

Five mutants of the sign-off draw survived the runs before the cases
below were added. The table gives each by its number in the draw, with
the case that now catches it. With these cases the draw is caught 30 of
30 times over all modules and 19 of 20 times in control logic, where
mutant 91 survives.

====== ====================================== ==============================================
Mutant Change                                 Case
====== ====================================== ==============================================
23     an ERROR access to a counter starts a  ``ahb``: an ERROR to a counter address after
       snapshot fetch (``u_regs.count_read``  eight idle bus cycles, then a read of another
       ignores ``bad_access``)                counter, which must return its own count
26     lane 1 places its store as if CAM      ``stores``: 32 lane 1 stores into an empty
       index bit 3 were set                   CAM take entries 31 down to 0, then every
                                              store must forward to a younger load
102    entry 10 placed by lane 1 keeps the    ``stores``: the same fill, with a load behind
       address-known bit of its last store    each store whose check in the store's D+3
                                              must hit
107    reset does not open the verdict clock  ``reset_core``: after a core reset that lands
       gate, so the tracker's late update     in D+1 of a deferred lane, readers of its
       stays armed through the reset          registers must execute with no poison
91     the walk clock gate is held open       none, see below
====== ====================================== ==============================================

Mutant 91 cannot be seen at the ports. Every walk-clock flop either is
reset, with the gate open during reset in both designs, or loads only
under a condition that is itself a term of the gate enable. The fields of
the fill write stage are the exception, because they load whenever the
stage is free, so with the gate held open they follow the fill input
register while the unit is idle. Every use of them is qualified by
``fw_valid``, and the edge that sets ``fw_valid`` reloads them while the
gate is open in both designs. The mutant therefore changes only those
flops and the write row and data pins of the slice SRAMs while their
write enables are low. The core outputs of all twelve runs were compared
in every cycle with and without the mutant and are identical.

A second draw (``--seed 2``) left six mutants alive before the root wrap,
the lane 0 CAM fill, the own-entry checks and the write-queue check were
added. They are listed in the table below. With these cases that draw is
caught 30 of 30 times over all modules and 20 of 20 times in control
logic.

====== ====================================== ==============================================
Mutant Change                                 Case
====== ====================================== ==============================================
12     the write-queue room rule always takes write-queue check, first failing in
       a drain as open (``drain_open`` stuck  ``decision``: after a cycle with every thread
       at 1), so ``drain_ready`` rises late   closed, ``drain_ready`` stays low with room
                                              for a pair
19     the filled flag of position 115 of     ``full``: the root wrap presents the root at
       thread 3 is written inverted while no  that position before its fill
       allocation writes it
22     lane 1 allocating position 230 of      ``full``: the lane 1 root at that position is
       thread 0 leaves the position's root    presented before its fill
       and filled flags as they were
28     lane 0 allocating position 104 of      ``full``: the lane 0 root at that position is
       thread 2 marks it filled               presented before its fill
100    a lane 0 store placed in CAM entry 25  ``stores``: lane 0 CAM fill, the check just
       keeps the thread, position and age     behind store 25 does not forward
       order of the entry's last store
109    every lane 0 store also writes its     ``stores``: lane 0 CAM fill, the check just
       address into CAM entry 21              behind store 21 does not forward
====== ====================================== ==============================================

9. Unit testbench
=================

The unit testbench ``dq_regs_unit_tb`` (tests/unit) drives ``dq_regs``,
which contains the configuration crossing and the counters, at its own
ports. The three fields of ``CTRL`` reach the core domain in one
handshake word, so a copy lands in the cycle in which
``cfg_thread_enable`` and ``cfg_yield`` change. Every ``CTRL`` write of
the bench has a yield count of its own and at least one thread enabled,
so every landing is seen at these ports.

The bench keeps its own copy of freeze from the Interface, sections 7.2
and 8.1. A core reset clears it, and a landing takes the freeze bit of
the written value. Events are driven on all 16 counters in every core
cycle, and an event counts only when the copy is 0 in its own cycle and
in the next. Counters read with no events running, or while frozen, must
match exactly, and reads in mid-traffic must return a value that the
counter held during the read. ``make unit-bench`` runs the sections below
with seeds 1 to 3 at core periods of 1.25 and 1.0 ns. Each run takes
under a second, and CI runs it.

======================= ======================================================
Section                 Checked
======================= ======================================================
registers               reset values of ``ID``, ``CTRL`` and ``STATUS``,
                        read-back right behind a write, and a wait state on a
                        ``CTRL`` write during a copy
freeze_landing          eight copies of 1 and eight of 0 landing among events,
                        with counts exact after each
core_reset_frozen       a core reset of frozen counters in mid-traffic, a
                        counter read during it ending with ERROR, and the
                        events between the reset and the next copy counted
core_reset_counting     the same with freeze clear
fabric_reset_frozen     a fabric reset while the core copy is frozen, after
                        which the copy of the reset value clears freeze
======================= ======================================================

``make unit-bench-mutants`` applies each hand-made mutant of the freeze
change (tests/unit/mutants) to a copy of the RTL and requires the bench
to fail. A mutant that survives must be listed with its reason in
tests/unit/survivors.txt, which is empty. The first section that fails on
each mutant is given below.

============================= ==========================================
Mutant                        First failing section
============================= ==========================================
freeze judged in the event's  freeze_landing
own cycle alone
freeze judged in the next     freeze_landing
cycle alone
core copy of freeze kept      core_reset_frozen
through a core reset
counters that ignore freeze   freeze_landing
freeze never copied           freeze_landing
read-back of freeze stuck     registers
fabric reset keeps freeze     registers
revision one higher           registers
variant bits inverted         registers
``CTRL`` write never waits    registers
============================= ==========================================

The unit testbench runs on both blocks. The design file's define sets
``VARIANT`` and ``REVISION`` of ``dq_regs`` and the ``ID`` that the
registers section expects, 0x5744_0002 on the base block and
0x5744_0101 on the deep one, and the ten mutants are killed on each.

The bench rests on the reading that the three fields of a copy land in
one cycle, which the Interface implies but does not state. The mutants
are rebuilt from their description, because the first ones were not
kept. The reset synchronizers, counter wrap and the scan ports are
outside the bench, and it drives events during a core reset, which the
top-level testbench never does.

10. Clock gates
===============

Most clock gates of the netlist are inserted by synthesis, and the
others are instantiated in the RTL (``dq_clock_gate``). A gate that is
held open changes no output, as sign-off mutant 91 shows, so ``make
clock-gates`` binds a monitor (tests/gates) to every gate cell of a
netlist and runs the ``idle`` and ``workload`` tests on it in four states.
From the release of both reset pins the monitor takes the gated clock
just before each falling edge of the cell's clock, which is the enable
that the cell's latch holds, and counts the edge as open or closed.

The check fails when a gate closes in neither run, when a run does not
end with ``BENCH PASS``, when it sees fewer gates than the netlist holds,
or when an enable is unknown after reset. CI runs it on the synthesized
netlist, and the project checks of ``make signoff`` on the final one
(``clock_gates``). Its bad cases tie the enable of ``u_gate_walk`` and of
one inferred gate high in a copy of the netlist, and pass only when the
check names them. The pass rule is weak by design: a gate that closes
once passes, so the check finds a gate stuck open, not one that opens
more often than it should. The power check's full-load bound covers
that, and its own bad case holds open the 65 RTL gates whose registers
keep their own enables, which on the release 1.3 layout raised the full
load at 0.8 GHz from 11.9 to 15.6 mW with the flow's parasitics
(``make signoff-scripts-bad``, 12 of 12 bad cases failing as they
must). On the final netlist of release 1.3 every one of the 494 gates
closes in both runs, and the gates are open on 0.9% of the clock edges
at idle and 6.1% under load.

Every gate also opens in shift mode, because ``scan_en`` drives its test
enable. The scan check shifts every chain through the final netlist, so
a gate that stayed shut in shift mode would break a chain there.

On release 1.6's base block all 499 gates close in both runs, and the
gates are open on 0.9% of the clock edges at idle and 6.8% under load
at 0.8 GHz; on its deep block all 598 close in both runs, open on 0.6%
and 4.4% of the edges (the release run of release 1.6, Input Isolation,
in the runs). The deep block's
failing case holds open the walk gate of the RTL and the inferred gate
in front of the store check's write-queue data
(tests/gates/pick_gate.awk). The first inferred gate, which the base
block's case takes, clocks the walk's send words on the deep block; held
open, those load unknown data and the bench stops at cycle 77 before the
check can name a gate.

11. Not checked
===============

The scan ports are held at zero and ``scan_out`` is not read. ``STATUS``
bit 1 is only polled, because the length of a copy is internal. For the
same reason the top-level testbench checks the rule that an event counts
only with freeze clear in its own cycle and the next as a range around
each copy of ``CTRL``, and exactly only away from it, and cannot see that
a core reset clears the core domain's copy of freeze, because nothing
can be counted between the end of the reset and the next copy. Three
hand-made mutants of the freeze change survive it for that reason. The
unit testbench of section 9 checks both rules exactly and kills them. A
``drain_ready`` that falls for a fill that waited for its bank is only
held to its 24-cycle bound, because the wait is not visible at the
ports. No bound is checked for ``drain_ready`` after a core reset that
overlaps a fabric reset. The data of an executing load never reaches the unit's ports, so
the rule that load data is read after the clean check is checked on the
fills alone.

12. Changes for release 1.4
===========================

One testbench and one reference model serve ``wakefield_dq`` and
``wakefield_dq_deep``. The define ``DQ_DEEP`` selects the deep block, and
without it the base block is simulated. The define sets three values in
the model package, and every other size of the bench and model is
derived from them, as listed below. No parameter of the design is
overridden.

=========================== ================ ================ ==============================
Value                       ``wakefield_dq`` Deep block       Derived from it
=========================== ================ ================ ==============================
``BANK_ENTRIES``            256              512              index and position width,
                                                              position range, port widths
``STORE_ENTRIES``           32               64               store cases, ``+store_entries``
``ID_RESET``                0x5744_0002      0x5744_0101      ``ID`` reads
=========================== ================ ================ ==============================

12.1 Changes
------------

The changes to the testbench and the model since release 1.3 are given
in the table below with their reasons.

=========================== =========================================== ===========================================
File                        Change                                      Reason
=========================== =========================================== ===========================================
``model/dq_model.sv``       bank entries, store-check entries and       both blocks take their sizes from one
                            ``ID`` set by ``DQ_DEEP``; index bits,      define, and no size is written twice
                            position bits and position range derived,
                            with the types ``index_t``, ``pos_t`` and
                            ``replay_tag_t``
``model/dq_model.sv``       positions added and compared modulo the     the deep block's positions are 10 bits,
                            position range, older stores taken up to    a 9-bit index and a wrap bit
                            a bank's entries back, slots indexed by
                            the low position bits, the verdict age
                            two positions wide, the filled flag
                            above the position in the replay tag
``tb/dq_bench_pkg.sv``      pin bundles and every position variable     the ports ``drain_age``, ``replay_tag0/1``,
                            sized from the position width, idle         ``replay_miss_pos`` and ``stchk_age``
                            inputs drawn over the position range        widen with the position
``tb/dq_bench_pkg.sv``      ``slice_entries`` and ``store_entries``     the deep block's limits require 512 and
                            measured in every run and printed by the    64, and both blocks report them
                            runs that fill the bank or the store check
``tb/wakefield_dq_tb.sv``   design instance ``wakefield_dq_deep`` under the bench instantiates either block as
                            ``DQ_DEEP``, port widths from the position  ``dut`` without overriding a parameter
                            width, ``ID`` compared with ``ID_RESET``
``tb/wakefield_dq_tb.sv``   store-check cases sized by the store-check  each case fills the deep block's store
                            entries: the full store check of the        check as it fills the base block's
                            ``decision`` run, the sweeps and lane 0
                            and lane 1 fills of ``stores``, and
                            ``STORE_ENTRIES + 4`` stores a thread in
                            the shared fill of ``full``
``tb/wakefield_dq_tb.sv``   full bank case of ``full`` sends            one thread's bank is filled to all of its
                            ``BANK_ENTRIES + 6`` lanes and waits        entries and replayed in order
                            ``BANK_ENTRIES + 144`` cycles; the root
                            wrap covers every position of the bank
``tb/wakefield_dq_tb.sv``   ``+store_entries`` defaults to the block's  the check of the store-check size follows
                            store-check entries                         the block
``tb/wakefield_dq_tb.sv``   ``stores`` ends with a store deferred on    review finding D3: a load must carry its
                            lane 0 at position ``BANK_ENTRIES + 5``     store's age with the wrap bit
                            (517 or 261) and a load on lane 1 of the
                            same pair. The load's check must forward
                            the store, and a check at the store's own
                            position must not see it
``tb/wakefield_dq_tb.sv``   ``replay_miss`` ends with a replay miss at  review finding D3: the replay miss must
                            the head position ``BANK_ENTRIES + 5``,     carry the whole position, or the walk
                            after which the walk must restart there     restarts at a position never written
``tb/wakefield_dq_tb.sv``   slices of at most half a bank move a        the two cases above need a thread's tail
                            thread's tail to a given position           at a wrapped position
``tb/wakefield_dq_tb.sv``   ``stores`` fills an empty store check with  the deep block's first mutant draw: an age
                            stores to one address, once on lane 1 and   order between two entries written wrong
                            once on lane 0, and checks just behind      was never consulted, because the lane
                            each store that it forwards that store      fills used one address a store
``tb/wakefield_dq_tb.sv``   the shared store check of ``full`` is       the deep block's first mutant draw: an
                            checked after a lane of the other thread    entry whose thread follows the last verdict
                            was decided: each store forwards to its     was not seen, because every check came
                            own thread just behind it and is not seen   from the thread that drained last
                            by the other thread
``tb/wakefield_dq_tb.sv``   ``full`` ends with every thread's bank      the deep block's first mutant draw: a
                            kept full for three banks of entries, 40%   position whose flags were rewritten by an
                            of them roots filled at once, while issue   allocation elsewhere was walked before any
                            takes a replayed pair in a quarter of the   later allocation could reach it
                            cycles
``tb/wakefield_dq_tb.sv``   ``reset_core`` ends with twelve core        the R11 case lands every reset after the
                            resets whose pin falls up to a dozen        read's data phase, when the snapshot has
                            cycles before a counter read. A read whose  always been taken, so no read ended with
                            data phase starts six or more cycles        ERROR after wait states. That response
                            after the pin fell must end with ERROR      was reached only from the random start
                                                                        state of the ``reset_fabric`` run
``tb/wakefield_dq_tb.sv``   ``full`` ends with a root filled while      the deep block's mutants 24 and 29
                            another thread's verdicts name its index,
                            and with a root filled in the cycle in
                            which its thread allocates one group of
                            flags below it (section 12.4)
``tb/wakefield_dq_tb.sv``   ``reset_core`` ends with six core resets    the deep block's mutant 28, with the
                            after which a store of thread 0 and one of  walk's first thread after a core reset
                            another thread are drained in consecutive   now stated in the Interface, section 4.1
                            cycles; thread 0 must be presented first
``tb/wakefield_dq_tb.sv``   ``reset_core`` ends with 20 core resets,    the deep block's mutant 101, with the
                            each followed by a ``CTRL`` write a little  outcome now stated in the Interface,
                            later, one of which must land in the first  section 10
                            cycle of the copy after the reset
``tb/wakefield_dq_tb.sv``   each run prints the block's sizes and       the log shows which block was simulated
                            ``ID``, and the largest slice and store
                            check that it reached
=========================== =========================================== ===========================================

The wrapped positions of the two D3 cases are 517 on the deep block and
261 on the base block, so both blocks run them. Copies of release 1.3's
RTL and of the deep block's RTL were made with the top bit of
``stchk_age``, or of ``replay_miss_pos``, tied to zero at the top. Each
copy fails the new case of ``stores`` or ``replay_miss``, and no earlier
case of that run. The reset case fails on a copy of release 1.3's RTL in
which a counter read ignores a core reset while it waits.

12.2 Figures
------------

The new figures are defined in the table below.

=================== ===================================================================
Figure              Measurement
=================== ===================================================================
``slice_entries``   most entries of one thread's slice held at once, counted when the
                    walk has passed the tail that the slice had, so that every entry
                    was captured and then replayed in order and checked against the
                    model; printed by ``full`` when the run has no error
``store_entries``   most stores held in the store check at once, as the model counts
                    them from the verdicts; printed by ``full`` and ``stores`` when the
                    run has no error
=================== ===================================================================

12.3 Runs
---------

The base block's workload run is unchanged. Its ports carry the same
values in every cycle as with release 1.3's testbench, at 1.25 ns and at
1.0 ns, and so do those of the idle run. Every other run is unchanged
apart from the cases added at the end of ``stores``, ``full``,
``replay_miss`` and ``reset_core``. The core cycles of each run on both
blocks are given below. The twelve runs take 6.3 s on each block in the
sign-off simulator, on a loaded machine.

=================== ================ ================
Run                 ``wakefield_dq`` Deep block
=================== ================ ================
``workload``        7,062            7,062
``idle``            2,744            2,744
``fill_latency``    666              666
``decision``        760              810
``stores``          2,260            3,166
``full``            13,414           25,154
``replay_miss``     2,630            2,884
``reset_core``      16,049           16,049
``reset_fabric``    2,570            2,570
``reset_both``      1,690            1,690
``ahb``             8,146            8,146
``random``          9,532            9,532
=================== ================ ================

12.4 Mutants of the deep block
------------------------------

The first sign-off draw on the deep block caught 23 of 30 mutants over
all modules and 17 of 20 in control logic. The cases of section 12.1
catch five of the survivors, as given in the table below, and the draw
is then caught 27 of 30 times over all modules and 18 of 20 times in
control logic.

====== ====================================== ==============================================
Mutant Change                                 Case
====== ====================================== ==============================================
16     one bit of the store check's age       ``stores``: stores to one address on lane 0
       order inverted (entries 49 and 54)     and on lane 1
18     every lane 1 allocation of thread 0    ``full``: banks kept full
       also writes the flags of position 65
22     entry 3 placed by lane 1 is taken as   ``stores``: stores to one address on lane 1
       older than entry 6
27     entry 57 placed by lane 0 keeps its    ``stores``: stores to one address on lane 0
       age order against entry 11
90     the thread of one store-check entry    ``full``: the shared store check checked
       follows the last verdict               after a lane of the other thread
====== ====================================== ==============================================

Four more cases were added for the survivors 24, 28, 29 and 101, at the
end of the ``full`` and ``reset_core`` runs. They are given in the table
below. Each runs on both blocks, with its positions taken from the bank
size (the base block's positions in parentheses).

====== ====================================== ==============================================
Mutant Change                                 Case
====== ====================================== ==============================================
24     any lane 0 verdict whose age has index ``full``: two roots of thread 3 at indexes 318
       319 writes the flags of position 319   and 319 (158 and 159). The younger root is
       of thread 3 when that position's       filled while thread 0 drains 40 lanes that
       group of flags is clocked              execute at a tail of index 319, and the older
                                              root after them. The younger root must be
                                              presented with its fill flag
29     a lane 1 allocation of thread 2 at     ``full``: three roots of thread 2 at indexes
       index 463 also writes the flags of     493 to 495 (237 to 239), then a slice that
       position 495 when that position's      reaches, one lap later, a pair whose lane 1
       group of flags is clocked              takes index 463 (207). The three fills are
                                              sent in consecutive cycles, the middle one
                                              with the pair. Every root must be presented
                                              with its fill flag
28     the walk starts on thread 2 after a    ``reset_core``: after each of six core resets
       core reset instead of thread 0         a store of thread 0 and a store of thread 1,
                                              2 or 3 are drained in consecutive cycles, in
                                              either order. Thread 0 must be the first
                                              thread presented on the replay lanes
101    the fabric copy of ``CTRL`` is loaded  ``reset_core``: after each of 20 core resets
       in every fabric cycle instead of at    a ``CTRL`` write that disables thread 3 is
       the start of a copy                    sent 0 to 19 core cycles later, between two
                                              reads of ``STATUS``. When the write takes no
                                              wait state and the read behind it is the
                                              first to show the core out of reset,
                                              ``drain_ready[3]`` must rise with the copy
                                              after the reset and fall with the write's
                                              own copy
====== ====================================== ==============================================

Mutants 24 and 29 change a position's flags only in a cycle in which the
position's group of flags is clocked for a fill or an allocation of its
own thread, and the change must reach a root that the walk has not yet
looked up. A fill of the root that holds the walk is not enough, because
the walk takes the root's flag from a lookup registered in the cycle of
the fill. Both cases therefore fill a root while an older root of the
same thread still holds the walk. The middle fill of the mutant 29 case
is written together with the allocation for a fill latency of one to
three cycles.

Mutant 28 follows from the Wakefield-DQ Interface, section 4.1, which
reads: "After a core reset the walk is on thread 0. An idle walk moves to
the thread of a fill that is being written." The pick rule before it
lets the walk switch to the thread that it has picked only once
``CTRL.yield`` entries of the walk have been read from the bank, or when
the walk stops, and otherwise keeps its thread or idles. The case drains
a store of thread 0 and one of another thread in consecutive cycles
after a core reset, in either order, with ``CTRL.yield`` at 64. A store
is always deferred and needs no fill, so no fill moves the idle walk,
and the walk that is on thread 0 keeps it while its count is not
reached. Thread 0 is therefore presented first in both orders, as it is
while ``CTRL.yield`` is 1 or more. On the mutant, the other
thread is presented first in four of the six resets: both orders with
thread 2, and the order with thread 0 second for threads 1 and 3.

Mutant 101 changes the core's copy only when a ``CTRL`` write ends in the
first fabric cycle of the copy that the end of a core reset starts, which
the Interface, section 10, now decides. The case takes ``STATUS`` as the
register holds it in the read's address phase, the cycle that the
Interface, section 7.1, now gives. The write met the cycle in 2 of the 20 resets at
1.25 ns, and in 3 at 1.0 ns. The case fails when it never meets it.

After these cases the draw is caught 30 of 30 times over all modules and
19 of 20 times in control logic (``signoff run --only mutants``), and
mutant 105 survives. It loads the lane 1 entry register in every cycle of
the verdict clock instead of only for a deferred lane 1. The register is
read only by the slice write and the store check of a deferred lane 1, in
the cycle after that lane's entry stage. The verdict clock runs in every
cycle in which a deferred lane 1 is in the entry stage, so the register
holds the same entry on the design and on the mutant whenever it is read,
and no output can differ. The sign-off command's proof of this reached
no verdict within its time limit. Coverage is 99.706% of lines and
branches, as before.

12.5 Mutants of the base block
------------------------------

On release 1.3's RTL the base block's draw is caught 30 of 30 times
over all modules and 19 of 20 times in control logic, as before, with
mutant 91 surviving. On the release 1.4 RTL the draw changes, because
the parameters change the expressions, and mutant 31 first survived. It
computes ``ahb_hrdata`` for a write as if the transfer were a read, so
it shows only in the data phase of a write. The Wakefield-DQ Interface
now states that ``ahb_hrdata`` is zero there, as the register block
drives it, and the bench checks it on every write that gets OKAY. The
check fails on mutant 31, and the draw on the release 1.4 RTL is then
caught 30 of 30 times over all modules and 19 of 20 times in control
logic, mutant 91 surviving (``signoff run --only mutants``), also with
the cases of section 12.4. Coverage is 99.70% of lines and branches on
the base block and 99.706% on the deep block.

12.6 Mutants of release 1.6
---------------------------

The isolation gates of release 1.6 (Wakefield-DQ Specification, section
10.2) change the RTL, and with it the draw. On the base block it is
caught 30 of 30 times over all modules and 18 of 20 times in control
logic, mutants 91 and 100 surviving; on the deep block 30 of 30 and 20
of 20 times (the sign-off runs of release 1.6, Input Isolation, in the
runs). Mutant 100 holds the enable of the lane 1 entry register at 1,
the fault of the deep block's mutant 105 in section 12.4, and no output
can differ for the reason given there. The clock-gate check does not
find it either: synthesis of the mutated RTL infers no gate for that
register, and all 498 gates of its netlist close. It stays a listed
weakness. Coverage is 99.70% of lines and branches on the base block
and 99.71% on the deep block.
