.. ===========================================================================
.. integration.rst: notes for placing Wakefield-DQ in the chip
.. ===========================================================================

==============================
Wakefield-DQ Integration Notes
==============================

1. Block
========

``wakefield_dq`` is hardened once and placed 32 times, once in each core.
All instances use the same layout and views. One layout serves both
speed grades of the processor: it is signed off with the core clock at
0.8 GHz and at 1.0 GHz. In each core the block
sits with its west edge against the issue/execute unit and its south
edge facing the load-store unit across the core datapath. The register
bus and both clocks arrive from the north.

The outline of release 1.5 was fixed again from the content of the
floorplan at 54% starting utilization (Wakefield-DQ Specification,
section 7.1). The die is 132.624 um wide and 198.720 um tall (26,355
um2), with a core of 130.464 um by 196.560 um inside a margin of 1.08 um
on each side, and the LEF view gives the same outline. Releases 1.0 to
1.4 had a die of 134.352 um by 200.880 um (26,989 um2). Each core gets
633.6 um2 back, 2.35% of the block, and the 32 cores 20,275 um2. The views are built for
orientation R0. A core that is mirrored about its vertical axis can
place the block MY, because its neighbours move with it. Orientations
that move the north edge are not supported by the pin plan.

The block uses M1 to M7 for signals over its whole area, M8 for its
power straps and M9 for its supply pins. The LEF view blocks M1 to M8
over the whole outline, and no chip signal is routed across the block.

Every figure in these notes is taken from the sign-off runs of release
1.6 (Input Isolation, in the runs) unless another run is named. Release
1.6 gates the data pins of the issue and LSU links at the block's edge
(section 5) and has a new layout of both blocks on release 1.5's
outlines and pins; its abstracts equal release 1.5's and the deep
block's release 1.4's. Release 1.5 has the base block's function and netlist of
releases 1.3 and 1.4 on a smaller outline. Release 1.4 added the deep
block of section 13, release 1.3 clock gating that lowers the power
under load (section 5), and release 1.2 spare cells for later
metal-only changes (section 11). Releases 1.1 to 1.4 kept the base
block's outline, pins, layers and pin shapes of release 1.0: their LEF
equals that of release 1.0. Release 1.5 keeps every pin's name, edge,
layer, shape and order along its edge, and moves 113 pins along their
edges (section 2.1). A core that holds an earlier release takes release
1.5 with the new outline and those pin positions.

2. Pins
=======

The 967 signal pins lie on three edges, as listed below. The east edge
has no pins. Positions are the pin centres along the edge, measured
from the south-west corner of the die. The LEF view gives the exact
shape of each pin.

======= ====================================== ======== ======= =====================
Edge    Ports                                  Layers   Pins    Position
======= ====================================== ======== ======= =====================
West    ``replay_*``                           M4, M6   300     y = 2.0 to 99.3 um
West    ``drain_*``                            M4, M6   361     y = 100.5 to 176.8 um
South   ``fill_*``                             M5, M7   71      x = 30.7 to 40.2 um
South   ``stchk_*``                            M5, M7   128     x = 40.3 to 100.8 um
North   ``ahb_*``, ``fab_clk``, ``fab_rst_n``  M5, M7   88      x = 2.0 to 66.2 um
North   ``core_clk``, ``core_rst_n``           M5       2       x = 66.3 and 68.2 um
North   ``scan_in``, ``scan_en``               M5, M7   9       x = 68.2 to 85.4 um
North   ``scan_out``                           M5, M7   8       x = 130.2 to 130.6 um
======= ====================================== ======== ======= =====================

The supply pins VDD and VSS are six M9 straps each, 1.6 um wide, over
the whole height of the block, at the same offsets from the west edge as
in release 1.4.

2.1 Pin moves from release 1.4
------------------------------

Release 1.5 moves pins along their edges, never across them, and only
as far as its outline needs. Every moved pin moves toward the south-west
corner by whole track periods, so it stays on the tracks that it used.
The moves by edge are listed below; ``make dropin`` writes the shift of
every pin against release 1.4's abstract.

======= ======= ======== =============== ============================================
Edge    Pins    Moved    Largest shift   Pins moved
======= ======= ======== =============== ============================================
West    661     104      1.152 um south  ``replay_*`` pins from y = 94.76 to 100.43 um
South   199     0        none            none
North   107     9        1.728 um west   ``scan_out[7:0]`` by 1.728 um, ``core_clk``
                                         by 0.864 um
======= ======= ======== =============== ============================================

``core_clk`` stays 12 nm west of the middle of the north edge.
``drain_*`` keeps the upper half of the west edge and ``replay_*`` the
lower half. ``scan_out`` keeps its 2.0 um from the north-east corner.

3. Clocks
=========

3.1 Clock pins
--------------

The clock pins are listed below.

=============== ============================================================
Pin             Requirement
=============== ============================================================
``core_clk``    0.8 GHz, or 1.0 GHz in the faster grade, in functional
                mode, 100 MHz in shift, at the middle of the north edge
``fab_clk``     400 MHz in functional mode, asynchronous to ``core_clk``,
                100 MHz in shift
=============== ============================================================

3.2 Insertion delay and skew
----------------------------

The chip's clock tree treats each clock pin as a sink with the insertion
delay below and balances it against the neighbouring units. The figures
are the arrivals at the flop clock pins and at the 36 SRAM clock pins (a
read and a write clock on each of the 18 macros), late derates included,
from ``make clock-report`` on the released layout. Shift mode gives the same arrivals, and so do
both grades, because the tree does not depend on the period.

=============== ======== ============ ============ ============ ======
Clock           Corner   Earliest     Latest       Skew         Sinks
=============== ======== ============ ============ ============ ======
``core_clk``    SS       301.4 ps     338.7 ps     37.3 ps      10,437
``core_clk``    FF       170.8 ps     196.7 ps     25.9 ps      10,437
``fab_clk``     SS       113.3 ps     119.4 ps     6.1 ps       88
``fab_clk``     FF       63.7 ps      68.1 ps      4.4 ps       88
=============== ======== ============ ============ ============ ======

The setup slack of the block's own paths at SS is +278.6 ps at 0.8 GHz
and +28.6 ps at 1.0 GHz, and its hold slack +7.6 ps at FF in functional
mode and +0.1 ps in shift mode. The ``core_clk`` arrivals are about
13 ps later than in release 1.5, whose layout was built from the
netlist before the isolation gates, and about 30 ps later than in
release 1.2, because most registers sit behind a clock gate since
release 1.3. A top balanced to an earlier release's figures must take
the new ones.

The specification limits insertion to 350 ps and skew to 80 ps at SS.

4. Resets
=========

Both resets are active low and asynchronous at the pin. Each is taken
into its domain by a two-stage synchronizer that samples the pin as
data, so assertion and release are both synchronized, the clocks must
run while a reset is held, and the release needs no relation to either
clock. Each reset must be held low for at least 40 ns (16 fabric
cycles, 32 core cycles), alone or together. What each reset alone does
at the ports is listed below, from the Wakefield-DQ Interface, section
8.1.

=============== ==========================================================
Reset           At the ports
=============== ==========================================================
``core_rst_n``  ``drain_ready``, ``fill_ready`` and ``stchk_ready`` low,
                and every valid output low, from at most three core edges
                after the fall until two or three edges after the rise.
                ``drain_ready`` then stays low until the configuration
                copy from the fabric lands, within 20 core cycles when
                the fabric runs. Counter reads end with ERROR until the
                fabric sees the core out of reset.
``fab_rst_n``   the AHB-Lite slave takes no transfer (``ahb_hreadyout``
                high, OKAY), ``CTRL`` returns to its reset value, and the
                core keeps working with its copy until the fabric sends
                the default configuration after the reset
=============== ==========================================================

5. Power
========

VDD and VSS are taken as ideal at the M9 pins. The kit's nominal supply
is 0.7 V. Timing is signed off at the slow corner (0.63 V, 100 C) and
hold also at the fast corner (0.77 V, 0 C).

The block's static drop at SS in the sign-off runs was 1.19% (7.5 mV)
of the supply at 0.8 GHz and 1.47% (9.3 mV) at 1.0 GHz, on VSS, against a
limit of 3% per rail, as in release 1.5 (1.35% and 1.66% in release 1.4,
before banks 2 and 3 had VSS straps of their own). The analysis gives each SRAM the 3 mW that the
specification assumes at full load at 0.8 GHz, and 3.75 mW at 1.0 GHz,
since the macros are abstract models, so the figures are estimates. The drop of the chip's
grid up to the M9 pins adds to it, and the chip must budget its share
on top.

The power of one block is listed below, from the bench's sustained
workload and idle runs on the final netlist at SS with the sign-off
parasitics. In both runs issue and the LSU drive random values on the
data pins of links that transfer nothing, as the Interface allows. Each
data bit of the drain, entry, fill, store-check, retire and replay-miss
links passes an AND gate with its register's enable beside its pin, so
such a pin charges only its port buffer and one gate input (Wakefield-DQ
Specification, section 10.2). Every figure is an estimate, because the SRAMs are abstract
models, and the SRAM row of the drop analysis uses the assumption of 3
mW a macro instead.

=============================== ============ ============ ================
Part                            Full load    Idle         32 blocks, full
=============================== ============ ============ ================
standard cells, 0.8 GHz         12.1 mW      1.73 mW      0.39 W
SRAMs, abstract model, 0.8 GHz  18.5 mW      2.32 mW      0.59 W
SRAMs, 18 x 3 mW (assumed)      54 mW                     1.7 W
standard cells, 1.0 GHz         15.7 mW      2.09 mW      0.50 W
SRAMs, abstract model, 1.0 GHz  23.4 mW      2.32 mW      0.75 W
SRAMs, 18 x 3.75 mW (assumed)   67.5 mW                   2.2 W
=============================== ============ ============ ================

Release 1.2 took 15.6 and 19.9 mW in its standard cells under load, and
27.5 and 36.8 mW in the SRAMs' abstract model, release 1.3 11.6 and
15.1 mW, with 1.48 and 1.78 mW at idle, release 1.4 11.8 and 15.3
mW, with 1.66 and 2.00 mW at idle, and release 1.5 11.7 and 15.2 mW,
with 1.46 and 1.75 mW at idle; those idle figures were taken with the
input pins held still. Since release 1.3 the block gates most
register groups, and each SRAM port, on its own access, so the SRAM
model sees no clock edge without an access. The drop analysis above
keeps the assumption of 3 and 3.75 mW a macro, which does not follow
that change.

6. Scan
=======

``scan_en`` must be low in functional mode. In shift mode both clocks
run at 100 MHz and every clock gate is open, since ``scan_en`` drives
the test enable of all 499. The chains are listed below, from the scan
check of ``make signoff-scripts`` on the released layout. They hold the
40 spare flops, six of them on chain 0. Each SDFH
scan flop has only an inverted output, so a chain inverts where it has
an odd number of flops behind a point.

======== ============ ============== ===========================================
Chain    Domain       Flops          Pins
======== ============ ============== ===========================================
0        ``fab_clk``  88             ``scan_in[0]`` to ``scan_out[0]``
1 to 7   ``core_clk`` 1,485 or 1,486 ``scan_in[n]`` to ``scan_out[n]``
======== ============ ============== ===========================================

7. Timing budgets
=================

All inputs are registered at the block's edge and all outputs come
from flops, so no path passes through the block. The chip-side part of
each port path is given below as the input and output delays, each
measured from the launching or capturing clock edge at the block's
registers. The driver and load are those the block was closed with.
The budgets are the same in ns at both grades, so at 1.0 GHz the block
keeps 0.56 ns of each west-edge cycle for its own side.

=============== ============ ========== ========== ================ =======
Ports           Clock        Input      Output     Driver           Load
=============== ============ ========== ========== ================ =======
``drain_*``,    ``core_clk`` 440 ps     440 ps     BUFx2, RVT       3 fF
``replay_*``
``fill_*``,     ``core_clk`` 625 ps     625 ps     BUFx2, RVT       10 fF
``stchk_*``
``ahb_*``       ``fab_clk``  1,125 ps   1,125 ps   BUFx2, RVT       5 fF
``scan_in[0]``, ``fab_clk``  625 ps     625 ps     BUFx2, RVT       5 fF
``scan_out[0]``
``scan_en``,    ``core_clk`` 625 ps     625 ps     BUFx2, RVT       5 fF
chains 1 to 7
all ports,      either       2.5 ns     2.5 ns     BUFx2, RVT       5 fF
shift mode
=============== ============ ========== ========== ================ =======

The Liberty views give the block's own side of each port. Their setup
and clock-to-output arcs leave out the clock uncertainty (30 ps on the
core clock, 75 ps on the fabric clock) and the 5% late derate, which the
chip applies itself (Hand-off Views, in the runs).

8. What the block expects of issue
==================================

The rules that issue must follow are given in the Wakefield-DQ
Interface, sections 3 and 4. The main ones are:

* It sends each instruction of a deferring thread over the drain link,
  in program order with lane 0 the older, and a missed load first as a
  root with its miss ID.
* It drives the entry of each deferred lane three cycles after the tag,
  with the operand chosen from ``drain_poison`` and, for a store, the
  computed address and mask.
* It sends a held lane again, and keeps the younger instructions of the
  thread behind it.
* It takes replayed pairs whatever the state of the thread's younger
  instructions. ``replay_ready`` must not wait on ``drain_ready`` or on
  any drain of the same thread, or the walk and the drain link can stop
  each other.
* It retires replayed entries in program order, and a store only once
  the LSU holds it where later loads see it.
* It reports a replayed load that misses again only at the oldest entry
  of the thread that has not retired, discards the younger entries of
  the thread that it has taken, and tells the LSU which replayed loads
  it discarded.

9. What the block expects of the load-store unit
================================================

The rules for the LSU are given in the Wakefield-DQ Interface, sections
5 and 6. The main ones are:

* It sends each load of a deferring thread, and each replayed load when
  it executes, as a check with the age returned by the load's verdict.
* It retries a load whose check is a hit, as it would after a cache
  miss, and uses the forwarded data when the check forwards.
* It returns a fill only for an unfilled root: a drained root after its
  verdict and its own clean check, or a replay miss after it has been
  reported. It drops the miss of a replayed load that issue discarded.
* It reserves one miss ID of each thread for replay misses.
* It reads load data, or merges it with every completed store, in or
  after the cycle of the load's clean check, fills included.
* It makes a replayed store visible to later loads before issue retires
  it.

10. Views
=========

``make views`` builds the views below from the final (post-ECO)
database into ``build/views``, and reads each one back with the tool
that takes it. The Liberty and SDC views are written with the core
clock at 1.0 ns. The Liberty arcs hold for both grades, and a chip of
the 0.8 GHz grade sets a core period of 1.25 ns in its own constraints,
as the ``CORE_PERIOD_PS`` of the block's constraints does (1250 in
signoff/wakefield_dq.toml, 1000 in signoff/wakefield_dq_1g.toml). The build fails on a view that is missing or unreadable.
It takes about two minutes after ``make signoff`` or ``make finish``.

=========== ==================================================================
View        Content
=========== ==================================================================
GDS         the routed block merged with the kit's cells. The abstract
            SRAM macros are empty cells, and the chip merges macros of the
            same footprint and pins.
LEF         outline, the 967 signal pins where they were placed, VDD and
            VSS on M9, obstructions on M1 to M8 over the whole block
Liberty     the ``func`` mode at SS and FF, each written in a session with
            that corner alone, from constraints without the port driver
Netlist     the final gate-level netlist with the scan chains and the 18
            macros as instances
SPEF        parasitics of the routed block at SS and FF. The kit has one
            set of extraction rules, so both files hold the same values.
SDC         the ``func`` and ``shift`` modes at SS and FF, stand-alone,
            with numeric port delays measured on the final layout
=========== ==================================================================

The SRAM timing in the Liberty views and every figure that depends on
SRAM timing or power rest on the abstract macro models and are
estimates.

11. Spare cells, revision and freeze
====================================

11.1 Spare cells
----------------

The block is hardened once, so any later change must be made in the
metal and via layers alone. The layout holds 40 groups of spare cells
for that purpose, set on a fixed grid before placement (Wakefield-DQ
Specification, section 7.4). Each group is one row of 13 RVT cells, 14
in the register block's corner, and a ``TIELOx1`` that ties all of their
inputs, as listed below.

=========================== ========= ========================================
Cell                        In a      Total
                            group
=========================== ========= ========================================
``SDFHx1`` scan flop        1         40: 34 on ``core_clk``, 6 on ``fab_clk``
``INVx1``, ``NAND2x1``,     1 each    40 each
``NOR2x1``, ``AND2x2``,
``OR2x2``, ``AOI21x1``,
``OAI21x1``, ``AO22x1``,
``XOR2x1``
``AO21x1``                  1, 2 in   55
                            the
                            corner
``BUFx2``                   2         80
``TIELOx1``                 1         40
=========================== ========= ========================================

The coarse grid has a pitch of 19.44 um over the whole core, and a finer
one of 8.64 um covers the register block's corner (x from 1.08 to 31.32
um, y from 153.84 um to the top), where 15 groups stand. The six groups
of that corner above y = 181.84 um clock their flop on ``fab_clk``. No
group stands over the SRAM columns or in their channels. Instances are
named ``spare_gCC_LL_NN`` on the coarse grid and ``spare_rCC_LL_NN`` in
the corner (column, line, and the cell's place in the group from 01,
the flop, to 13, or 14 in the corner), with ``spare_*_tie`` and its net
``spare_*_low``.

A spare flop is a scan flop on one of the chains, clocked from its
domain's clock tree, so a used one keeps scan shift working. To use a
spare, its inputs are moved from the group's tie net to the patch's
nets, and its output joins the loads. A patch that leaves a gate input
unused keeps it on the tie net. The gates, ties and tie nets are held
with dont_touch in the database, and the flops are not. ``make
finish`` with ``METAL_BASE`` set in the Makefile builds such a patch
from the RTL, as release 1.2 did (section 11.3). On release 1.6's
layout a test patch of the same shape, a ``CTRL`` bit copied into the
core domain and held with the 16 counter enables, used 38 spares, 4 of
them flops, and met timing (setup +21.4 ps at 1.0 GHz, hold +2.6 ps;
``make metal-test``; Input Isolation, section 4, in the runs), as it did
on releases 1.3 and 1.5 (Metal-only ECO, section 7). A patch that adds a register between the
two clocks needs no new timing constraint, because the constraints
bound every path between them.

11.2 Revision field
-------------------

Bits 7:0 of ``ID`` are the revision. Each bit has a ``TIEHIx1`` and a
``TIELOx1`` standing side by side in one row at (8.64 um, 189.0 um),
and the bit's net is on one of them. A new revision moves the net from
one cell of its pair to the other in metal alone. Releases 1.2 and 1.3
read 0x5744_0002, so bit 0 is on its ``TIELOx1`` and bit 1 on its
``TIEHIx1``. In release 1.3 the RTL sets the ties, and none of them has
moved in metal.

11.3 Counter freeze
-------------------

``CTRL`` bit 0 (``freeze``) stops the 16 event counters, so that
software can read a consistent set. It is copied to the core domain
with the other ``CTRL`` fields, and a counter counts an event only when
the copy is 0 both in the event's core cycle and in the next one
(Wakefield-DQ Interface, section 7.2). Software sets freeze, waits for
``STATUS`` bit 1 to fall, reads the counters and clears freeze again. A
core reset still clears the counters, and after it the fabric's freeze
is copied again.

In release 1.2 the freeze was a metal-only change of the base layout of
commit 959de3a, on four spare flops and 33 spare gates. Release 1.3 has
it in the RTL and in its ordinary cells. The pins, the outline and the
LEF are those of release 1.0.

12. Limitations
===============

The known limitations of the released block are listed below.

* Power and IR-drop figures rest on the abstract SRAM models and are
  estimates.
* The SRAM clock pins are balanced with the flops, not early in the
  window. The worst hold slack at an SRAM input is +16.1 ps at FF,
  closed with hold buffers (``make clock-report``).
* The numeric SDC views count output budgets from the mean arrival
  without the clock path shared by the launching register, which makes
  them up to 21 ps pessimistic at the outputs (Hand-off Views).
* The Liberty views carry no hold or early clock-to-output comparison
  against flat timing, and no exception that ends at an inner pin.
* M6 over the westernmost SRAM column is 67.0% used (of its free
  tracks, by ``make pictures``; 62.5% in release 1.2), against the
  35% that the specification aims for (Wakefield-DQ Specification,
  section 7.2), so few chip-level wires could be added there.
* Idle power is 14.3% of full load at 0.8 GHz and 13.3% at 1.0 GHz,
  against a limit of 15%, with the input pins toggling as section 5
  says, because the gates that synthesis infers on the tracker, store
  check and miss table hang on the free-running clock tree, whose
  buffers toggle at idle too, and because each toggling input pin
  still charges its port buffer. Under load the block takes 12.090 and
  15.699 mW, 97.2% and 98.4% of the specification's limits.
* The hold slack of shift mode at FF is +0.1 ps, from ``core_rst_n`` to
  its synchronizer, whose pin net carries two hold buffers.

13. Deep derivative
===================

``wakefield_dq_deep`` is a second block from the same RTL, with thread
banks of 512 entries and a store check of 64 entries, for a core whose
misses take longer (Wakefield-DQ Specification, section 11). It is
hardened once on its own outline and signed off at 0.8 GHz alone. It
has the base block's port names, edges, clocks, resets, modes, budgets,
scan chains, register map and layers. Its ``ID`` reads 0x5744_0101, and
the ports that carry a slice position are one bit wider
(Wakefield-DQ Interface, section 2). Its outline and pins differ from
release 1.0's, so a core must be built for it.

The figures below are those of the sign-off run of release 1.6 (Input
Isolation, in the runs). Its outline and pins are release 1.4's. Its
views are those of section 10: merged
GDS, netlist with scan, abstract LEF, Liberty and SPEF at SS and FF and
SDC of both modes, each read back by ``make views
DESIGN=wakefield_dq_deep``.

=============================== ========================================
Item                            ``wakefield_dq_deep``
=============================== ========================================
die                             173.664 um x 259.200 um (45,014 um2)
core                            171.504 um x 257.040 um, 1.08 um margin
SRAM macros                     32 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``
standard cells, synthesized     95,927, of them 16,054 flops and 469
                                isolation gates
pins                            973 (west 666, south 200, north 107)
LEF                             973 signal pins on M1 to M7, VDD and
                                VSS on M9, M1 to M8 blocked
insertion delay, SS             299.6 to 340.5 ps, skew 41.0 ps
insertion delay, FF             177.4 to 204.6 ps, skew 27.2 ps
fab_clk insertion, SS           114.7 to 119.3 ps
setup slack, SS; hold slack     +109.7 ps at 1.25 ns; +9.3 ps
static drop, 3 mW a macro       0.89% on VDD and 1.11% on VSS
spare cells                     1,068 in 81 groups, with 81 ties
=============================== ========================================

Pins stand on the base's edges and layers, in the base's order, each at
its share of the longer edge. The chip must therefore route to another
pin table, given by flow/pins_wakefield_dq_deep.txt, and budget its own
wires for a block 1.29 times as tall and as wide as the base.

Power of one deep block at SS, from the bench's sustained workload and
idle runs on the final netlist with the sign-off parasitics, the input
pins toggling as in section 5, is listed below. Idle is 14.8% of full
load, against the limit of 15%. The sign-off analysis takes 3 mW a macro, 102 mW for the 34, and
the SRAM figures are estimates.

=============================== ============ ============ ================
Part                            Full load    Idle         32 blocks, full
=============================== ============ ============ ================
standard cells, 0.8 GHz         16.3 mW      2.40 mW      0.52 W
SRAMs, abstract model, 0.8 GHz  20.5 mW      4.38 mW      0.65 W
SRAMs, 34 x 3 mW (assumed)      102 mW                    3.3 W
=============================== ============ ============ ================

The spare groups and the revision field follow section 11 of these
notes, on the deep block's own grid. The register block's corner (x from
1.08 to 31.32 um, y from 214.32 to 258.12 um) holds 15 dense groups
with a second ``AO21x1`` each, and the revision's tie cells stand at
(8.64, 249.48) um under ``u_dq.u_regs.u_revision``. A metal-only change
of the deep block names that instance.
