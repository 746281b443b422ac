.. ===========================================================================
.. rtl_freeze.rst: RTL freeze and the outline it fixes
.. ===========================================================================

==========
RTL Freeze
==========

1. Freeze
=========

The RTL is frozen at commit d06c2eb, the last commit that changed
``rtl/``. The last changes before it were called for by the reports and
models: registered counter events (the worst path of the first
synthesis), assertions that wait for the reset pin (the random-start
reset runs) and the hold shadow (protocol-model counterexample CE7 and
random bench seeds). A later RTL change needs a reason from a report, a
review or a failing test.

2. Synthesized area and outline
===============================

The synthesis of the frozen RTL and the outline that it fixes are listed
below. The flow takes the core size from its settings from now on
(``frozen_core_size``), and no longer derives it from the netlist.

=============================================== =======================
Item                                            Value
=============================================== =======================
store-check entries (``STORE_ENTRIES``)         32
cells                                           62,320
flops                                           10,445
standard-cell area                              8,310.3 um2
standard-cell area with scan flops              9,071.7 um2
taps (estimate)                                 154.9 um2
SRAMs                                           4,962.5 um2
core                                            132.192 x 198.720 um
die                                             134.352 x 200.880 um
height over width                               1.50
starting utilization                            54.06%
=============================================== =======================

Coverage has been part of CI since the freeze, at 99.7% of lines and of
branches, with no exclusion.

3. Changes after the freeze
===========================

Each change to ``rtl/`` after the freeze is listed below with the test
that failed before it. The outline stays as frozen.

=========== ==================== ============================================ ================================
Change      Unit                 Change and cause                             Failing test
=========== ==================== ============================================ ================================
1           ``dq_cdc``           The core copy of the thread enables resets   ``+test=reset_core``: drain
                                 to all disabled instead of all enabled, so   ready of thread 2 high for 10
                                 drain ready waits for the configuration      cycles while it is disabled,
                                 copy after a core reset (review case R17).   and a drain of it accepted
2           ``dq_sequencer``     An assertion that a fill's miss ID is in     ``+lsu_orphan_fill``: a fill
                                 use in the miss table when the fill enters   with no root stops the fill
                                 (review case R14). It adds no logic.         queue
3           ``dq_regs``,         The low byte of ``ID`` comes from a          none: ``ID`` still reads
            ``dq_revision``      tie-high and a tie-low cell per bit, so      0x5744_0001. The block is
                                 that a change of metal alone can set the     hardened once, so a later
                                 revision (release 1.2 base).                 functional change can only be
                                                                              a metal-only ECO
4           ``dq_regs``,         ``CTRL.freeze`` holds the counters, and      the new cases of the ahb,
            ``dq_cdc``,          ``ID`` reads revision 2 (release 1.2,        reset_core and reset_fabric
            ``dq_counters``      applied to the base in metal alone)          runs, written first
5           ``dq_slice_buffer``, Each slice-bank SRAM port gets a clock gate  none: the function is
            ``wakefield_dq``,    opened by its own access, in place of one    unchanged. Reason: half of
            ``dq_sequencer``     read and one write gate per bank (release    the bank read edges and a
                                 1.3)                                         tenth of the write edges
                                                                              carry no access (Power
                                                                              Baseline, section 4)
6           ``dq_sequencer``     Root and filled flags get a gate for each    none. Reason: 0.33 mW of
                                 group of 32 positions of a thread, opened    clock pins behind the map
                                 by a write into the group (release 1.3)      gates (Power Baseline,
                                                                              section 3)
7           ``dq_store_check``   The CAM's age order gets a gate opened only  none. Reason: 0.31 mW of
                                 when a store is decided (release 1.3)        clock pins on one-bit enables
                                                                              (Power Baseline, section 3)
8           ``dq_tracker``,      The tracker's index rows, the CAM entries'   none. Reason: synthesis put
            ``dq_store_check``,  fields, the write-queue slots and the miss   366 of its gates behind these
            ``dq_sequencer``     table's positions take the core clock in     unit gates, and the two gates
                                 place of their unit's gate. Each loads only  in series took the clock's
                                 while that gate is open, and synthesis       insertion delay to 370 ps at
                                 gives it a gate of its own (release 1.3)     SS against the limit of 350
9           every unit,          ``SLICE_ENTRIES`` and ``STORE_ENTRIES``      none: the base keeps its
            ``wakefield_dq``     become parameters of the top, and every      function. Reason: the deep
                                 width that follows from them is derived:     block is built from the same
                                 positions, ages, rows, root and filled       RTL at 512 and 64 entries
                                 maps, tracker index, miss-table positions,
                                 walk pointers and capture counters.
                                 ``VARIANT`` and ``REVISION`` set ``ID``
                                 (release 1.4)
10          ``dq_slice_buffer``  Each half-row group of a bank takes one      none on the base, which has one
                                 macro per 128 rows, enabled only for its     range of rows. Reason: 256
                                 own rows, with a gate per port. The read     rows do not fit one macro
                                 data is selected by the registered row
                                 range beside the bank, and the thread by a
                                 chain from bank 3 westward (release 1.4)
11          deep top             ``wakefield_dq_deep``, the top of the deep   new block
                                 block: the ports of the base, 512 and 64
                                 entries, variant 1, revision 1 (release 1.4)
12          ``dq_slice_buffer``  Where a bank has two ranges of rows, each    none: the function is
                                 link of the thread chain is a kept net, so   unchanged. Reason: synthesis
                                 that synthesis builds it beside its bank     rebuilt the chain as one
                                 (release 1.4)                                select at the west end, and
                                                                              every bank's read data
                                                                              crossed the columns west of it
=========== ==================== ============================================ ================================

Both changes are in one commit (71ff981). After it every bench run
passes in Verilator (``signoff run --only design,bench``), and the switch
of the second change makes its assertion fire (``make bench-bad``).

Synthesis of the changed RTL gives 63,115 standard cells and 18 SRAMs,
813 more than at the freeze. A synthesis with only the first change
gives the same count, so the reset value of the four enable flops moves
the result of the optimization, not the logic of the change itself. At
the floorplan the utilization is 54.17%, against 54.06% at the freeze,
and the outline is unchanged.

The third change (959de3a) gives the synthesis 16 tie cells to keep. With
them the default draw of the synthesis gave 1.8% more cell area (8,429
um2 against 8,283), enough to put the floorplan at 54.76% with the spare
cells, so the draw is now pinned (seed 6, 8,238 um2 and 61,644 standard
cells). Draws 0 to 6 ranged from 8,238 to 8,518 um2. At the floorplan
the utilization is 54.03% with the spare cells, and the outline is
unchanged.

Changes 5 to 8 change no function. Each new gate's enable is the union
of the write conditions of the registers behind it, and the registers
keep their own enables, so a register loads in exactly the cycles in
which it loaded before. The registers of change 8 load only under
conditions that also open the gate they leave, so the core clock adds no
load. The new netlist is proved equal to the RTL by the
equivalence check and by sign-off, and every bench run passes on the RTL
at both grades' clocks.

Changes 9 to 12 are release 1.4's. With them the base's RTL at 256 and
32 entries synthesizes to release 1.3's netlist byte for byte, once 40
instance names are mapped (16 SRAMs and 24 port gates, whose bank
generate gained a level for the row ranges). ``make equiv-release``
rebuilds release 1.3's netlist from its commit, maps the names
(scripts/release_1_3_names.sed) and proves it equal to the RTL of the
current commit.

4. Freeze of the deep block
===========================

The deep block's RTL was frozen with its outline, after its first
synthesis gave 94,037 cells with the SRAMs (Specification, section 11).
Its core is 171.504 um by 257.040 um, set from that synthesis at 54%
utilization with the spare cells and 1.5 times as tall as wide. Changes
to the RTL after this point are listed in section 3 with the deep block
as the reason.

