.. ===========================================================================
.. route_first.rst: first clock tree, routing and GDS of the full netlist
.. ===========================================================================

=====================
First Routing
=====================

1. Run
======

The placed design of the first placement was taken through ``make cts
route finish gds clock-report`` with four threads. The clock tree stage
took about two minutes (28 s for the trees, 85 s for the setup repair
behind them), the routing stage about three minutes (113 s of detailed
routing) and the finish stage 30 s. Three changes of the floorplan and
the grid came out of this run, and the figures below are those of the
run after all three.

2. Pin access of the SRAM columns
=================================

The first detailed routing left 2,980 violations, nearly all on M4 and
V4 within 0.1 um of the west edge of columns 0 to 2. The router's vias
on the SRAM pins there stood on a track 12 to 20 nm inside the pin, and
their M4 enclosure touched the SRAMs' own supply stripes, which start
48 nm inside the edge. The east column, flush with the core edge, met
the tracks 4 nm west of its pins and had one violation.

The columns now step by 20.304 um, a multiple of 0.144 um (the common
period of the M2 to M5 tracks), so every column meets the tracks as the
east one does. The channels are 11.944 um wide. The counts before and
after are listed below.

=============================================== ============ ============
Place                                           Before       After
=============================================== ============ ============
west edge of column 0                           448          0
west edge of column 1                           1,323        0
west edge of column 2                           1,182        0
west edge of column 3                           1            0
elsewhere                                       26           0
=============================================== ============ ============

3. Clock tree
=============

Both clocks get one tree from their pin, with the gated branches
balanced against the ungated registers, clock wires on M5 to M7 and a
bound of 60 ps on the builder's own skew. The arrivals below are the
latest rising ones at the slow corner with extracted wires and the 5%
derate, over every flop and SRAM clock pin.

=========== ====== ======= ============ ============ ============
Clock       Sinks  Count   Earliest     Latest       Spread
=========== ====== ======= ============ ============ ============
core_clk    flops  10,818  271.8 ps     306.8 ps     35.0 ps
core_clk    SRAMs  36      279.6 ps     299.7 ps     20.1 ps
core_clk    all    10,854  271.8 ps     306.8 ps     35.0 ps
fab_clk     flops  80      118.7 ps     122.1 ps     3.4 ps
=========== ====== ======= ============ ============ ============

Insertion delay is within 350 ps and skew within 80 ps. The SRAM clock
pins are balanced with the flops and do not arrive at the early side of
the window. A trial that moved each SRAM clock pin one level up its
branch made them later instead, because the upper nets were longer and
more heavily loaded. At the tree stage's wire estimate their median went
to 309 ps and the latest to 357 ps, against 292 and 303 ps for the
flops, and the trial was dropped. Hold into the SRAMs is met with 69
hold buffers on their inputs.

4. Timing
=========

Setup is read at the slow corner and hold at the fast one. Placement is
timed with ideal clocks, the tree stage with estimated wires and the
routed design with parasitics extracted from the routing. The worst
slack of each stage is listed below.

=============================================== ============ ============ ============
Figure                                          Placed       Tree         Routed
=============================================== ============ ============ ============
setup WNS, ``core_clk``                         +77.7 ps     +53.0 ps     +42.1 ps
setup WNS, ``fab_clk``                          +716 ps      +687 ps      +682 ps
hold WNS, ``core_clk``                          not judged   +10.1 ps     +10.1 ps
hold WNS, ``fab_clk``                           not judged   +10.0 ps     +9.7 ps
TNS, both clocks                                0            0            0
=============================================== ============ ============ ============

The worst routed setup path runs from ``u_capture.v2_defer[0]`` into
``u_regs.u_counters.g_counter[4].value[31]``, the carry of a 32-bit
event counter. Hold repair added 3,572 buffers, 298 um2 or 2.8% of the
10,467 um2 of standard cells, against a limit of 10%. Cell area grew
11% from the start, and utilization is 58%.

5. Supply grid
==============

The grid first joined the M5 straps to the M8 straps by via stacks. The
kit's DRC deck, run by the sign-off command on 59 of 294 windows of that
layout, found 214 M6 landings of those stacks taller than the 0.64 um
that M6 allows, and 23 V7 cuts with less than 11 nm of M7 around them.
Stock blocks have neither, since their grid ends on M6. M6 now reaches
M8 through M7 straps 0.544 um wide and 10.8 um apart, so that every via
lands on a strap of its own layers.

The finish stage solves the grid at the slow corner, fed over all M9
pins, with 3 mW for each SRAM and the cells at the timer's default
activity (111 mW in all, 54 mW of it SRAMs). The model puts each SRAM's
current on one node of its M4 stripes, so the current spreads along the
stripe to the nearest M5 strap. With the M5 straps over the SRAMs 2.16
um apart this gave the worst drop of the block, at the SRAMs of the
east column. The drops of the three grids are listed below.

=============================================== ============ ============ ============
Figure                                          Stacks,      Stacks,      M7 straps,
                                                2.16 um      1.08 um      1.08 um
=============================================== ============ ============ ============
worst drop on VDD                               7.9 mV       9.5 mV       7.3 mV
worst drop on VSS                               16.7 mV      11.8 mV      8.5 mV
worst drop, share of 0.63 V                     2.65%        1.87%        1.34%
=============================================== ============ ============ ============

Each column comes from a separate run of the whole flow, so the cells
differ slightly. The stripes in the lowest 1.5 um of each SRAM are not
crossed by a strap, since the grid of one SRAM stops at the halo of the
one below it. The solver joins them through the rest of the pin.

6. Checks
=========

The GDS merge left the two register files as empty cells, since they
have no layout, and found no other empty or orphan cell. On a trial
configuration of the sign-off command the placement, grid, routing and
DRC checks passed on the final layout. The routing check took 14
minutes, and the DRC deck ran on 59 of the 294 windows of the die in 27
minutes, with no marker in a rule that stock blocks keep. The check of
the floorplan passed 12 items on the floorplan and 15 on the placed
design, and failed on every fault of its bad case.

7. Open points
==============

* The SRAM clock pins are not at the early side of the skew window.
* The shift-mode clock report equals the functional one, because the
  tree is the same. Timing in shift mode was not run.
* Power on the bench's workload, static drop, LVS and the timing checks
  of the sign-off command were not run on this layout, and the DRC deck
  saw a fifth of the die.
