.. ===========================================================================
.. flow_store32.rst: whole flow on the RTL with 32 store-check entries
.. ===========================================================================

==============================
Flow at 32 Store-Check Entries
==============================

1. Run
======

The RTL with 32 store-check entries and registered counter events was
synthesized with ``make synth`` (63,106 cells, 10,437 flops, 8,324 um2
of standard cells) and taken through the whole flow, from the floorplan
to the GDS, with the settings of the first routing (First Routing,
sections 2 and 5). The floorplan stage took 3 s, placement 1 minute, the
clock tree 1 minute, routing 3 minutes and the finish stage 30 s.

2. Floorplan and placement
==========================

The outline follows the smaller netlist, as listed below.

=============================================== =====================
Item                                            Value
=============================================== =====================
standard cells after the scan swap              9,085 um2
die                                             134.352 x 200.880 um
core                                            132.192 x 198.720 um
utilization at the start                        54.12%
north band                                      33.00 um
scan chains 1 to 7                              1,479 or 1,480 flops
scan chain 0                                    80 flops
=============================================== =====================

Placement meets timing with 36.2 ps to spare at ideal clocks. The worst
paths now run inside ``u_regs.u_counters``, from ``increment_q`` into
the upper bits of the 32-bit counter values. Global routing after
placement left 30 gcell edges over the adjusted capacity, each with
free tracks. The check of the floorplan passed 12 items on the floorplan
and 15 on the placed design, and failed on every fault of its bad case.

3. Hold in shift mode
=====================

A timing run of the sign-off command on the routed layout found one hold
miss, in shift mode at the fast and typical corners: ``fab_rst_n`` into
``u_fab_reset_sync.u_sync.stage1``, by 5.8 ps at FF. The shift
constraints time the reset pins against the clocks, while the functional
ones give them no hold check, so the functional hold repair never saw
that path. The routing stage now repairs hold with the shift constraints
alone before it reads the functional ones. The path then had 11.1 ps of
hold slack at FF.

4. Results
==========

The routed and extracted layout gives the figures below. Setup is read
at the slow corner and hold at the fast one, in the flow's own reports.

=============================================== =====================
Figure                                          Value
=============================================== =====================
setup WNS, ``core_clk``                         +113.4 ps
setup WNS, ``fab_clk``                          +788 ps
hold WNS, ``core_clk``                          +4.0 ps
hold WNS, ``fab_clk``                           +7.3 ps
hold WNS in shift mode, reset pins              +7.9 ps
insertion delay, latest, ``core_clk``           295.9 ps
skew over flops and SRAM clock pins             29.2 ps
SRAM clock pins                                 266.7 to 292.0 ps
hold buffers                                    4,032 (329 um2, 3.2%)
standard cells                                  10,135 um2
utilization                                     58%
router violations                               0
static drop, VDD and VSS                        1.06% and 1.88%
=============================================== =====================

The worst setup path runs from ``u_regs.u_counters.increment_q[18]``
into ``g_counter[9].value[31]``, and the worst hold path from the
``replay_miss_id[1]`` port into ``u_sequencer.miss_id_q[1]``. The SRAM
clock pins now reach 3.8 ps earlier than the earliest flop and no later
than the flops, though the tree was not changed to put them there.

5. Checks
=========

``make equiv`` proved the placed netlist equal to the RTL, with the scan
enable held low. The early run of the sign-off command on the placed
DEF passed its lock, placement, constrained, exceptions and sdc checks.
On the final layout, with its own extraction, the sign-off command's
slack and electrical checks passed in both modes at every corner, with
122 ps of setup slack and 6.7 ps of hold slack. Its parasitics and
clocks checks passed on the layout before the shift-mode hold repair.

6. Open points
==============

* Power on the bench's workload, the static drop of the sign-off
  command, DRC and LVS were not run on this layout, nor the clocks
  check after the shift-mode hold repair.
