.. ===========================================================================
.. synth_first.rst: first full synthesis and the store-check size
.. ===========================================================================

==================
First Synthesis
==================

1. Run
======

The full RTL was synthesized flat with ``make synth`` for the functional
constraints at the slow corner (SS), with LVT and RVT cells and four
threads. Every register keeps its RTL name and polarity. Each run took
about 25 s. The RTL default of 40 store-check entries was built first,
then 32 and 64 with ``STORE_ENTRIES`` set on the command line, to find
the size that brings the block nearest 50,000 cells.

``make equiv`` proved the netlists of 40 and of 32 entries equal to the
RTL, in 20 s and 17 s, with the scan enable held low and the 18 SRAMs
compared at their pins.

2. Results
==========

The figures of the three runs are listed below. Cells are counted with
and without buffers and tie cells, and the 18 SRAMs are counted as cells.
Slack is given twice, once from synthesis' timing report (ideal clocks,
wires by fan-out, before repair) and once from its estimate of the layout
(wires, clock tree and port buffers as the router will build them).

=============================================== ============ ============ ============
Figure                                          40 entries   32 entries   64 entries
=============================================== ============ ============ ============
Cells                                           66,740       62,339       81,547
Cells without buffers and ties                  66,550       62,187       81,281
Flops                                           11,097       10,405       13,557
Standard-cell area (um2)                        8,823        8,278        10,859
Area with the SRAMs (um2)                       13,685       13,140       15,720
SLVT share                                      0%           0%           0%
WNS, timing report (ps)                         -197.9       -115.3       -25.9
TNS, timing report (ps)                         -13,820      -5,038       -31
Slack, estimate of the layout (ps)              +2           0            +5
=============================================== ============ ============ ============

At 40 entries 2,609 cells are LVT and the rest RVT. SLVT cells were not
read, since the estimate meets the clock without them.

3. Store-check size
===================

Each store-check entry costs about 600 cells (19,208 cells from 32 to 64
entries), because every entry is matched against the load and compared
in age with every other entry. The nearest count to 50,000 within 32 to
64 entries is therefore that of 32 entries, 62,339 cells, and
``STORE_ENTRIES`` = 32 is the setting chosen. The RTL default is still
40.

The target of 50,000 cannot be reached within the range. The rest of the
block takes about 48,200 cells, as the build with the units kept apart
shows below (40 entries, 66,946 cells in all). An earlier version of
this record gave 43,000, a slip in adding the table; the count at 32
entries is given by unit in the Wakefield-DQ Specification, section 1.

=================================== ============
Unit                                Cells
=================================== ============
``dq_sequencer``                    22,714
``dq_tracker``                      18,853
``dq_store_check``                  18,719
``dq_regs``                         2,766
``dq_capture``                      2,593
``dq_slice_buffer`` (with 16 SRAMs) 1,154
top level                           147
=================================== ============

Keeping every register under its RTL name costs 3,831 cells at 40
entries (62,909 cells with the registers free).

4. Worst paths
==============

The worst paths of ``core_clk`` are listed below, with the unit that
holds most of their logic. Timed apart at the slow corner without wires,
``fab_clk`` and the crossing bounds of the 40-entry netlist keep more
than 680 ps of slack.

========== ========== ========================================== ============================================== =================
Entries    Slack      From                                       To                                             Unit
========== ========== ========================================== ============================================== =================
40         -197.9 ps  ``u_capture.v2_thread[1]``                 ``u_regs.u_counters.g_counter[10].value[31]``  ``dq_counters``
40         +2.0 ps    ``u_sequencer.replayed_q[0]``              ``u_regs.u_counters.g_counter[13].value[31]``  ``dq_counters``
40         +10.1 ps   ``u_capture.v4_lane[0]``                   ``u_sequencer.unsent_q[26]``                   ``dq_sequencer``
40         +15.3 ps   ``u_core_reset_sync.u_sync.stage2``        ``stchk_ready``                                top level
32         -115.3 ps  ``u_capture.in_thread[1]``                 ``u_store_check.projected[2]``                 ``dq_store_check``
32         +0.3 ps    ``u_capture.v2_miss[5]``                   ``u_capture.tail_q[19]``                       ``dq_capture``
32         +8.7 ps    ``u_sequencer.fw_pos[0]``                  ``u_sequencer.queue_count[1]``                 ``dq_sequencer``
========== ========== ========================================== ============================================== =================

The first row of each size is from the timing report and the others are
from the estimate. The event counters add an increment that is decided
late in the capture pipeline to a 32-bit value in the same cycle. At 32
entries the drain decision runs from the capture input registers through
the CAM's free count. The synchronized core reset also gates the ready
and valid outputs, so the buffer tree of that reset lies on the south
port budget of 625 ps.

5. Not checked
==============

Synthesis does not time hold or the shift mode, and its slack rests on
an estimate of the wires. The scan flops, clock tree and repair buffers
of the layout are not in these figures.
