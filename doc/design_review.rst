.. ===========================================================================
.. design_review.rst: findings of the plan reviews
.. ===========================================================================

==========================
Wakefield-DQ Design Review
==========================

1. Findings
===========

The plan was read against the requirements and worked through concrete
cases step by step, with its budgets recomputed, before any design work.
Rows R1 to R13 are the findings on the first plan, rows S1 to S6
those of a second review of the revised plan, and rows R14 to R17 those
of a review of the revised protocol against the interface and the RTL. Each finding is listed
below with the test or run that covers it. Bench runs are named by their
``+test`` argument, and the two protocol models are run by ``make
model``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - With ``r1`` missed, ``add r4,r4,r1`` is deferred and poisons
       ``r4`` with itself. Replayed through the drain link, it finds
       ``r4`` poisoned by itself and is deferred again. No second fill
       comes, and the thread hangs when the bank fills.
     - serious
     - Replayed entries do not return to the drain link. The walk sends
       the slice in program order, so an entry that is sent always
       executes, and
       poison is cleared when the entry that the tracker names retires.
     - ``+test=decision`` (accumulator loop on a missed value),
       ``dq_pipeline`` model
   * - R2
     - Instructions decided between a fill and the replay of its root
       read a register still poisoned by that miss. They join the slice
       after the miss's walk has ended and are not replayed. A reused
       miss ID starts its walk past them.
     - serious
     - The walk follows the thread's slice up to the written tail and
       stops only at an unfilled root. No walk belongs to one miss.
     - ``+test=fill_latency`` (dependents drained during the
       fill-to-replay window), ``dq_pipeline`` model
   * - R3
     - With the slices of two misses interleaved, the entries of one
       miss sit at even positions only, and a walk of one miss sends one
       entry a cycle, half the required rate. A miss tag for each entry
       would also have needed 3,072 flops.
     - serious
     - The walk reads contiguous positions, two a cycle, and needs no
       miss tag for each entry.
     - ``+test=workload`` (``reinsert_per_cycle`` with interleaved
       misses)
   * - R4
     - A replayed older ``add r3,...`` executes after a younger
       independent ``or r3,r0,7`` and leaves the older value in ``r3``.
     - serious
     - An instruction whose destination is poisoned is deferred, and
       replay keeps program order.
     - ``+test=decision`` (write after write through a deferred
       register), ``dq_pipeline`` model
   * - R5
     - A position freed when its entry is sent is reused by a new entry
       that names the same producer position, and the old entry's later
       re-drain clears the new entry's poison. With a full bank, replays
       refused at ``drain_ready`` stop the walk and deadlock.
     - serious
     - No re-drain. A position is freed only when its entry retires.
       Issue accepts replays whatever the state of the thread's younger
       instructions, and ``drain_ready`` does not depend on slice
       occupancy.
     - ``+test=full`` (full bank with a walk in progress),
       ``dq_pipeline`` deadlock check
   * - R6
     - A ready younger store executes before an older deferred store or
       load of the same address, and a store whose address is unknown is
       not seen by later loads.
     - serious
     - Every store of a deferring thread is deferred and kept in the
       CAM. An entry with an unknown address is a hit for every younger
       load of its thread.
     - ``+test=stores`` (store-store and load-store order to one address
       across a miss), ``dq_messages`` model
   * - R7
     - ``ld r5,[r9]`` executes after a younger ``st [r9],r6``, whose
       ``r6`` depends on ``r5`` through a deferred add, has taken a CAM
       entry. The load hits its younger store and the loop
       deadlocks.
     - serious
     - Each verdict returns the lane's age, the LSU sends it with the
       check, and only older stores match.
     - ``+test=stores`` (``x += y`` with ``y`` missing),
       ``dq_messages`` model
   * - R8
     - An LSU load that hits a deferred store had no way to be deferred,
       and the check on the replay path had no address for replayed
       loads.
     - serious
     - A hit makes the LSU retry the load. Replayed loads are checked
       when they execute again, and the replay-path check is dropped.
     - ``+test=stores`` (a load that hits a deferred store retries and
       completes after the store retires)
   * - R9
     - A root held at a full bank has its fill return first. The fill
       finds no slice, and fills for held roots fill the fill queue and
       block the fills that would free the bank.
     - serious
     - Each bank keeps eight positions for roots, so a root is not held
       for space. A fill is sent only after its root's verdict, and it
       waits in the fill queue until the root's entry is written.
     - ``+test=full`` (fill returning before its root drains, with a
       full bank)
   * - R10
     - A pair of deferred stores needs two writes into each store SRAM,
       which has one write port, so store pairs are captured at one a
       cycle.
     - serious
     - A four-entry write queue takes the second store, whose CAM entry
       matches at once. Capture stays at two entries a cycle while
       stores average at most one a cycle, and the specification states
       this limit.
     - ``+test=stores`` (back-to-back store pairs and the stop when the
       queue fills), ``+test=workload``
   * - R11
     - A core reset alone returns the acknowledge toggle to a value equal
       to the pending request. A counter read can then end with OKAY and
       stale data instead of ERROR.
     - minor
     - A four-phase handshake of levels whose reset values mean idle.
     - ``+test=reset_core`` (core reset in each cycle of a counter
       read), ``+test=reset_fabric``, ``+test=reset_both``,
       ``+test=ahb``
   * - R12
     - The root clock gates were placed at the middle of the die, which
       falls on a slice SRAM column, while another part of the plan put
       them in the north band.
     - minor
     - The root gates stand in the north band beside the ``core_clk``
       pin.
     - floorplan check in CI, clock report
   * - R13
     - The idle estimate left out about 300 ungated west output
       registers, which doubled the idle flop count.
     - minor
     - The replay output registers are under the walk's gate, and the
       verdict registers under a gate opened by the registered drain
       valid.
     - idle and full-load power runs (``+test=idle``,
       ``+test=workload``)
   * - S1
     - With ``r1`` missed, ``add r3,r1,1`` is deferred and ``mul
       r5,r3,r3`` waits behind it. Poison was cleared when the ``add``
       was sent, so a younger ``or r3,r0,7`` executes before the ``mul``
       and overwrites the value that the ``mul`` reads.
     - serious
     - The tracker index names the youngest deferred entry that writes
       the register or reads it while poisoned, and the poison is
       cleared only when that entry retires.
     - ``+test=decision`` (younger write of a register that a waiting
       entry reads), ``+test=random``, ``dq_pipeline`` model
   * - S2
     - A replayed load misses again after its position was freed and
       its destination's poison cleared at send. The load and the
       younger entries sent after it have nowhere to wait.
     - serious
     - Entries stay until issue retires them. A replay miss turns the
       load into an unfilled root in its place, issue discards the
       younger entries that it has taken, and the walk restarts there
       after the fill. Poison needs no restore because it is cleared
       only at retire.
     - ``+test=replay_miss``, ``dq_pipeline`` and ``dq_messages``
       models
   * - S3
     - Issue forms the entry at drain time, before it knows which
       sources the unit finds poisoned (for example a lane 1 source
       written by a deferred lane 0), and carries the wrong operand. The
       16-bit tag also had no room for the register numbers.
     - serious
     - The verdict returns the source poison bits (``drain_poison``),
       and issue sends the entry three cycles after the tag. The
       register numbers travel in a 34-bit tag.
     - ``+test=decision`` (late entry with the operand chosen from
       ``drain_poison``), ``dq_messages`` model
   * - S4
     - A store's CAM entry was freed when the store was sent. A load
       checked after that, but before the LSU holds the store where
       loads see it, misses the store and reads stale memory.
     - serious
     - A store's CAM entry stays until the store retires, which issue
       reports only when the LSU holds the store where later loads see
       it.
     - ``+test=stores`` (a load between the replay of a store and its
       retire), ``dq_messages`` model
   * - S5
     - With the filled flag in the miss table, an ID reused for a new
       miss before the walk reaches the old root overwrites the flag.
       The old root then waits for a fill that has already been written.
     - serious
     - The filled flag is kept for each slice position in a 1,024-bit
       filled map. The miss table entry is released when the fill is
       written, and a root whose ID is still in use is held.
     - ``+test=fill_latency`` (miss ID reused at once),
       ``+test=random``, ``dq_messages`` model
   * - S6
     - A store with both registers ready has two ready sources and was
       held under the one-operand rule. All stores of a deferring
       thread must be deferred, so the thread stops until its slice has
       drained.
     - serious
     - The store is deferred. Issue places the computed address in bits
       103:64, the mask in bits 111:104 and the data in bits 63:0, and
       the address base is not counted as a ready source.
     - ``+test=stores`` (stores with both registers ready in a deferring
       thread)
   * - R14
     - A replayed pair of loads both miss (IDs 5 and 6). Issue reports
       only the older and discards the younger, but the LSU still
       returns the line for ID 6. That fill waits at the head of the
       fill queue for ever and stops every walk, and a later root with
       ID 6 takes its stale line.
     - serious
     - The interface rule: a fill is sent only for an unfilled root,
       and issue tells the LSU of a discarded replayed load, whose miss
       the LSU drops. The sequencer asserts that each fill's miss ID is
       in use. With the bench's LSU breaking the rule, fill 5 stalled
       behind the orphan and the new root with ID 6 took its data.
     - ``+test=replay_miss`` (replayed pair of missing loads, the
       younger discarded and its ID reused, fill rule and fill progress
       checks), ``make bench-bad`` (``+lsu_orphan_fill``)
   * - R15
     - A thread has eight IDs in use, by roots behind a store with
       unknown data, by a root behind an unfilled root and by new roots.
       A replayed load ahead of them misses again, and no ID has had its
       last root presented, so the miss cannot be reported.
     - serious
     - The LSU reserves one ID of each thread for replay misses and
       never gives it to a drained root. The old rule, one ID kept
       free, deadlocks here only when the kept ID can move, which the
       bench's LSU does by passing over an ID freed in the last twelve
       cycles. Lowest-first allocation alone did not reach the deadlock.
     - ``+test=replay_miss`` (the eight-ID trace), ``make bench-bad``
       (``+lsu_old_ids``)
   * - R16
     - Root ``ld r1`` (ID 0), ``st [r8],r1`` with its data unknown, and
       ``ld r4,[r8]`` missing (ID 1) with its check hitting the store.
       The LSU fetches the line of ``r8`` before the store retires and
       sends it after the clean check, so ``r4`` gets the old value.
     - serious
     - The interface rule: load data, of a cache read or of a root's
       fill, is read or merged with every completed store in or after
       the cycle of the clean check. The unit holds no memory, so the
       design is unchanged. The bench's LSU merges completed stores into
       the lines it holds, and the model checks each root's data against
       the memory that the retired stores leave.
     - ``+test=stores`` (a root's line fetched before an older store
       completes), ``make bench-bad`` (``+lsu_stale_line``)
   * - R17
     - Thread 2 is disabled in ``CTRL`` and the core domain alone is
       reset. The core copy of the configuration came back with every
       thread enabled, so ``drain_ready[2]`` was high for 10 cycles and
       a drain of the disabled thread was accepted.
     - moderate
     - The core copy of the thread enables resets to all disabled, so
       ``drain_ready`` stays low until the copy from the fabric lands,
       within 20 core cycles after the reset when the fabric runs. The
       test failed on the frozen RTL and passes after the change (RTL
       Freeze, section 3).
     - ``+test=reset_core`` (core reset with thread 2 disabled and a
       drain of it offered in every cycle, drain_ready bound after each
       core reset)

1.1 Deep derivative
-------------------

Rows D1 to D5 are the findings of the review of the plan for
``wakefield_dq_deep``, each with the test or run that covers it. The
figures are those of release 1.4's run (Release 1.4, in the runs).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - Two clock gates in series on a die 60 um taller, with 5,500
       more sinks, would take insertion to about 400 ps against 350.
     - serious
     - At most one gate above every flop and SRAM pin. Synthesis gives
       no gate to registers behind an RTL gate on the deep block, and
       the budget of the farthest path was written before placement
       (Specification, section 11.6).
     - clock-tree trial on the first placement (Deep Block, First
       Layouts, section 3); clock_tree check on the deep layout, over
       every flop and the 68 SRAM clock pins, with the most gates above
       a sink
   * - D2
     - Read data selected west of the columns would put 2,304 signals
       over the westmost of eight columns, 128% of its M6 tracks.
     - serious
     - The row range is selected beside each bank and the thread by a
       chain from bank 3 westward, whose links are kept nets, so that
       synthesis cannot rebuild it as one select.
     - M6 use over each column in the routing table of the deep layout
       (doc/release_1_4_deep_routing.txt); setup of the read paths at
       SS in sign-off
   * - D3
     - With the first port table, a lane-1 load behind a lane-0 store
       at position 517 and a replay miss at head 517 lost the wrap bit.
     - serious
     - Every port that carries a position widens by one bit
       (Wakefield-DQ Interface, section 2).
     - ``+test=stores`` (store at 517 on lane 0, load on lane 1 of the
       pair) and ``+test=replay_miss`` (replay miss at head 517), on
       both blocks at 517 and 261; positions wrap at 512 in
       ``+test=full``
   * - D4
     - The estimate of 75,000 cells left out the filled map, the age
       order's growth and the tracker's wider index.
     - minor
     - Size planned at about 80,000 cells, ceiling 160,000, outline from
       synthesis at the deep block's freeze.
     - first synthesis of the deep block, cells by unit (``make
       synth-units DESIGN=wakefield_dq_deep``, Specification, section
       11.1)
   * - D5
     - Making the sizes parameters edits the base's RTL, which is then
       laid out again at 1.0 GHz with little margin.
     - minor
     - The base RTL at 256 and 32 entries is proved equal to release
       1.3's netlist, and the base is signed off again at both grades.
     - ``make equiv-release``; sign-off of both base configurations in
       the release run

1.2 Area recovery
-----------------

Rows A1 to A5 are the findings of the review of the plan to fix the base
block's outline again at 54% starting utilization, each with the test or
run that covers it. The figures are those of release 1.5's runs
(Release 1.5, in the runs).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A1
     - Every core holds release 1.0's abstract, and the new outline
       moves pins, so a comparison of names, layers, edges and order
       alone would also pass a moved pin or another outline.
     - serious
     - The exact comparison stays, with its bad cases. Release 1.5 is
       compared with release 1.4's abstract, rebuilt from its commit,
       for names, directions, layers, shape sizes, edges, order and
       power stripes, and every pin's shift is listed. Release 1.5's
       abstract is the exact reference after it.
     - ``make dropin`` against release 1.4 with its shift table;
       ``make dropin-bad``, whose eleven exact cases fail and thirteen
       moved-mode cases fail or pass as stated
   * - A2
     - Pins scaled by 0.987 and snapped to tracks leave pairs one track
       apart, and ``replay_entry0[116]`` lands above the new mid-edge.
     - serious
     - Pins are moved by whole track periods, never scaled, and only as
       far as the outline needs. The height comes out of the gaps
       between groups, and each half of the west edge keeps its ports
       (Specification, section 7.3).
     - ``scripts/pin_table_base.py`` stops on a pin off its tracks,
       less than two tracks from its neighbour, out of order or out of
       its half; the floorplan check's pin_edges item; the LEF pins
       against the DEF in ``make views``
   * - A3
     - A core width snapped to single sites puts every macro column off
       the M4 track phase, with the router's vias on the SRAM pins
       against the macros' supply stripes.
     - serious
     - The core is 130.464 um by 196.560 um, in steps of 0.432 um and
       2.16 um, at 53.99% (Specification, section 7.1).
     - floorplan check (sram_columns, utilization within 0.2 points);
       sign-off routing with no violation after detailed routing
   * - A4
     - A rebuild moved insertion and idle power by as much as the
       margins left, and setup read with ideal clocks at placement
       hides the binding 1.0 GHz path.
     - serious
     - A clock-tree trial on the first placement reads arrivals, slack
       at 1.0 GHz with propagated clocks and M6 over the columns before
       routing. The aim is 340 ps and 14%.
     - ``make trial`` (Release 1.5, section 3); clock_tree, power and
       sign-off slack at both grades in the runs of release 1.5
   * - A5
     - The deep block's pin-table generator read release 1.0's die
       height from the base block's frozen core, so the refit would
       stop it or move the deep block's pins.
     - serious
     - The generator takes release 1.0's outline as its own constant,
       and the base block's table is a file of its own.
     - ``make pin-table-deep`` gives the committed table byte for byte;
       the deep block's floorplan DEF and its final DEF in the release
       run equal release 1.4's

2. Other results
================

Two rules were added while the first plan was fixed. A lane that would
be deferred with more than one ready register source is held, because an
entry carries one operand. One walk runs at a time and gives way to
another thread after ``CTRL.yield`` entries, so that no thread holds the
replay lanes. Both are covered by ``+test=decision`` and
``+test=random``.

The macro area, the bank column height, the outline at 54% utilization,
the pin layers of each edge, the time to cancel a handshake across a
reset and the longest clock wire were recomputed and found consistent.
Their derivations are given in the Wakefield-DQ Specification, sections
6.2, 7 and 9.

The protocol models found eleven cases in which the revised interface
still broke register or memory order or deadlocked (CE1 to CE11 of the
Wakefield-DQ Protocol Models). Each led to a rule that the
Wakefield-DQ Interface now states, among them the hold of the two cycles
after a held drain, a fill only after its root's verdict and one miss ID
kept for replay misses, and each has its bench case in the Wakefield-DQ
Verification document. Review cases R14 to R16 sharpened three of these
rules, and R17 changed the RTL.

The review of the revised protocol also worked through the following
cases and found them correct: tracker reader indices against a retire in
the same cycle, dependence within a pair, the hold shadow across
threads, a replay miss with the walk two entries ahead and with
``replay_ready`` low, two threads filling in consecutive cycles, fill
against capture on one bank's write port, CAM pair allocation and age
wrap, release at retire with forwarding from the write queue, and a full
bank with the root reserve used up.
