.. ===========================================================================
.. integration.rst: notes for placing Wakefield-DQ in the chip
.. ===========================================================================

==============================
Wakefield-DQ Integration Notes
==============================

1. Block
========

``wakefield_dq`` is hardened once and placed 32 times, once in each core.
All instances use the same layout and views. In each core the block
sits with its west edge against the issue/execute unit and its south
edge facing the load-store unit across the core datapath. The register
bus and both clocks arrive from the north.

The outline was fixed at RTL freeze (RTL Freeze, section 2, in the
runs). The die is 134.352 um wide and 200.880 um tall (26,989 um2), with
a core of 132.192 um by 198.720 um inside a margin of 1.08 um on each
side, and the LEF view gives the same outline. The views are built for
orientation R0. A
core that is mirrored about its vertical axis can place the block MY,
because its neighbours move with it. Orientations that move the north
edge are not supported by the pin plan.

The block uses M1 to M7 for signals over its whole area and M8 and M9
for its power grid. No chip signal can cross it, and chip routing must
pass around it.

2. Clocks and resets
====================

The clock and reset pins are listed below.

=============== ============================================================
Pin             Requirement
=============== ============================================================
``core_clk``    0.8 GHz in functional mode, 100 MHz in shift, at the middle
                of the north edge
``fab_clk``     400 MHz in functional mode, asynchronous to ``core_clk``,
                100 MHz in shift
``core_rst_n``  active low, asynchronous, at least 40 ns
``fab_rst_n``   active low, asynchronous, at least 40 ns
=============== ============================================================

Inside the block, each flop and SRAM clock pin is reached at most 350 ps
after the ``core_clk`` pin at the slow corner, with at most 80 ps of
skew. The chip's tree can therefore treat the pin as a sink with that
latency and balance it against the neighbouring units. The clock
reports of the routed block give the measured arrival at each sink.

Each reset is taken into its domain by a synchronizer that samples the
pin as data. Assertion and release are therefore both synchronized,
and the clocks must run while a reset is held. Either reset can be
asserted alone, and the release needs no relation to either clock. The
outputs during each reset are given in the Wakefield-DQ Interface,
section 8.1.

``scan_en`` must be low in functional mode. In shift mode there are
eight chains, chain 0 in the fabric domain and chains 1 to 7 in the core
domain.

3. Pins
=======

The pins lie on three edges, as listed below. The east edge has no
pins. The LEF view gives the place of each pin.

======= ======================== ================================= ========
Edge    Neighbour                Ports                             Layers
======= ======================== ================================= ========
West    issue/execute, adjacent  ``drain_*`` in the upper half,    M4, M6
                                 ``replay_*`` in the lower half
South   load-store unit          ``fill_*`` at the west end,       M5, M7
                                 ``stchk_*`` beside them
North   fabric                   ``core_clk`` at mid-edge,         M5, M7
                                 ``fab_clk``, resets, ``ahb_*``,
                                 ``scan_*``
======= ======================== ================================= ========

4. Power
========

VDD and VSS are pins on the block's M9 straps, which run over its whole
height. The kit's nominal supply is 0.7 V. Timing is signed off at the
slow corner (0.63 V, 100 C) and hold also at the fast corner (0.77 V,
0 C).

The block's static drop is held to 3% of the supply on each rail, with
its M9 pins taken as ideal sources. The drop of the chip's grid up to
those pins adds to it, so the chip must budget its share on top.

The power of one block is estimated below for full load. The SRAM figure
is the assumption used for the drop analysis, since the macros are
abstract. The standard-cell figure is an estimate until the power runs
of the routed block.

=============================== ============= ================
Part                            One block     32 blocks
=============================== ============= ================
SRAMs, 18 x 3 mW (assumed)      54 mW         1.7 W
standard cells (estimate)       8 mW          0.26 W
Total                           62 mW         2.0 W
=============================== ============= ================

At 0.63 V the 32 blocks draw about 3.2 A. With no outstanding miss the
standard cells are estimated at under 1 mW a block.

5. Timing budgets
=================

All inputs are registered at the block's edge and all outputs come
from flops, so no path passes through the block. The chip-side part of
each port path is given as the input and output delays below, each
measured from the launching or capturing clock edge. The driver and load
are those the block was closed with.

=============== ============ ========== ========== ================ =======
Ports           Clock        Input      Output     Driver           Load
=============== ============ ========== ========== ================ =======
``drain_*``,    ``core_clk`` 440 ps     440 ps     BUFx2, RVT       3 fF
``replay_*``
``fill_*``,     ``core_clk`` 625 ps     625 ps     BUFx2, RVT       10 fF
``stchk_*``
``ahb_*``       ``fab_clk``  1,125 ps   1,125 ps   BUFx2, RVT       5 fF
``scan_*``      ``core_clk`` 625 ps     625 ps     BUFx2, RVT       5 fF
all ports,      either       2.5 ns     2.5 ns     BUFx2, RVT       5 fF
shift mode
=============== ============ ========== ========== ================ =======

6. What the block expects of issue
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
  of the thread that has not retired, and then discards the younger
  entries of the thread that it has taken.

7. What the block expects of the load-store unit
================================================

The rules for the LSU are given in the Wakefield-DQ Interface, sections
5 and 6. The main ones are:

* It sends each load of a deferring thread, and each replayed load when
  it executes, as a check with the age returned by the load's verdict.
* It retries a load whose check is a hit, as it would after a cache
  miss, and uses the forwarded data when the check forwards.
* It returns each fill with its thread and miss ID, and may do so before
  the root has reached the unit.
* It makes a replayed store visible to later loads before issue retires
  it.

8. Views
========

The Makefile builds the views below from the final routed database.

=========== ==================================================================
View        Content
=========== ==================================================================
GDS         the routed block with the kit's cells. The abstract SRAM
            macros are empty cells, and the chip merges macros of the same
            footprint and pins.
LEF         outline, pins with their layers, obstructions on M1 to M7 over
            the whole block, VDD and VSS pins on M9
Liberty     timing of all ports at the slow and fast corners, taken from
            the routed block
Netlist     final gate-level netlist, with the 18 macros as instances
SPEF        parasitics of the routed block at each corner
SDC         block constraints of the ``func`` and ``shift`` modes
=========== ==================================================================

The SRAM timing in the Liberty view and all figures that depend on SRAM
timing or power rest on the abstract macro models and are estimates.
