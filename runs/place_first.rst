.. ===========================================================================
.. place_first.rst: first floorplan and placement of the full netlist
.. ===========================================================================

=====================
First Placement
=====================

1. Run
======

The netlist of the synthesis target at the RTL of the time (64,211 cells,
10,898 flops, 18 SRAMs, 13,501 um2 with the SRAMs) was taken through
``make floorplan place check-floorplan`` with four threads. The
floorplan stage took 3 s and the placement stage about one minute, of
which the timing-driven global placement took 20 to 44 s, depending on
the load of the machine. The figures are those of the column pitch and
the supply grid that were set after the first routing (First Routing,
sections 2 and 5).

2. Floorplan
============

The outline follows from the synthesized area, with every flop counted
at the area of its scan flop. The figures of the floorplan stage are
listed below.

=============================================== =====================
Item                                            Value
=============================================== =====================
standard cells after the scan swap              9,434 um2
taps (estimate)                                 158 um2
SRAMs                                           4,962 um2
die                                             135.648 x 203.040 um
core                                            133.488 x 200.880 um
utilization at the start                        54.32%
bank columns                                    32.40 to 166.80 um
north band                                      35.16 um
root clock gates in the north band              23
=============================================== =====================

The core is 11% larger in area than the estimate of the specification,
because the synthesized cells take 9,434 um2 against 8,100 um2. The
north band is correspondingly taller.

3. Placement timing
===================

Timing is read at the slow corner with the functional constraints,
ideal clocks, the scan flops and the placement's wire estimate. No
endpoint fails, and the worst paths of ``core_clk`` are listed below.

======== ================================================ ================================================
Slack    From                                             To
======== ================================================ ================================================
+77.7 ps ``u_sequencer.send_q[18]``                        ``u_slice.u_bank3_even_hi.u_macro/ren_in``
+85.3 ps ``u_sequencer.send_q[18]``                        ``u_slice.u_bank3_even_lo.u_macro/ren_in``
+105 ps  ``u_sequencer.send_q[18]``                        ``u_sequencer.s2_root[0]``
+106 ps  ``u_sequencer.send_q[18]``                        ``u_sequencer.yield_count_q[3]``
======== ================================================ ================================================

All four start at the walk's send register ``send_q[18]``, and the
first two end at the read enables of bank 3 in the east column.
With the earlier column pitch the worst path was the capture's thread
select into the write data of bank 2 (+90.5 ps). TNS is 0 on both
clocks, and ``fab_clk`` has 716 ps of slack.

4. Congestion
=============

Global routing after placement left 56 gcell edges over the adjusted
capacity (75% of the tracks), by one track each, and every one of them
still had free tracks. With the earlier supply grid, whose via stacks
from M5 to M8 took M6 and M7 tracks at every crossing, there were 811
such edges.

The M6 wires that cross each column were counted from the routing
guides at mid-column. Over the west column 1,262 of the about 1,840 M6
tracks that the straps leave are taken (69%), against 781 and 550 over
the next two. This is above the 60% that the specification foresees
with the read-data thread select west of the columns. The guides were
not split by unit, so the share of the read data is not known.

5. Channels
===========

The channels west of the columns were tried open to logic, with only a
4 um strip at the pins kept free, to let the bank select move into
them. The trial was made at the earlier column pitch of 20.36 um. The
placer then filled the channels, and more wires crossed the columns, as
the table below shows. The channels stay closed to global
placement, and only repair, tie and hold cells go there.

=============================================== ============ ============
Figure                                          Open         Closed
=============================================== ============ ============
WNS of ``core_clk``                             +90.0 ps     +90.5 ps
gcell edges over the adjusted capacity          1,779        550
M6 wires across column 0                        1,636        1,338
M6 wires across column 1                        1,766        736
M6 wires across column 2                        1,371        515
=============================================== ============ ============

6. Scan
=======

The 10,898 flops were swapped for scan flops and stitched into eight
chains after the first global placement. Chain 0 holds the 80 fabric
flops and chains 1 to 7 hold 1,545 or 1,546 core flops each.
``scan_en`` reaches every scan flop and clock gate through 484 buffers,
with a largest fanout of 45. The floorplan check passed 12 items on the
floorplan and 15 on the placed design.

7. Open points
==============

* The constraints name ``*ctrl_core*/D`` and ``*snapshot_fab*/D``,
  which match nothing in this netlist, so two crossing bounds and their
  hold exceptions are dropped.
* The fast-corner library of the RVT simple cells has an unconditioned
  A to Y arc on ``XOR2`` and ``XNOR2`` that the slow one lacks. The timer
  drops it and times those cells by their conditioned arcs, which both
  corners have.
* The SRAM mask inputs, tied high in the wrapper, took 1,152 tie cells.
* The read-data crossing of the west column (section 4) needs a change
  of the RTL if the specification's 35% is to be reached.
