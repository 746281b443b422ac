.. ===========================================================================
.. release_1_2_base.rst: sign-off of the base layout of release 1.2
.. ===========================================================================

======================
Release 1.2 Base
======================

1. Run
======

The base of release 1.2 is commit 959de3a. It has the function of
release 1.1 and adds the spare cells and the revision field of the
Wakefield-DQ Specification, sections 7.4 and 7.5, so that later changes
can be made in metal alone. Its bench and model are those of release
1.1 (``git diff 4320401 959de3a -- tb model`` is empty), and ``ID``
still reads 0x5744_0001.

``make signoff SIGNOFF_ARGS=--record THREADS=8 FLOW_THREADS=8`` ran from
a clean clone of 959de3a, with an empty build folder and an empty home
folder, from 16:41 to 18:11 (89 minutes), and ended with exit code 0.
It built the layout once, ran the sign-off command with each
configuration and wrote each one's figures to runs/signoff.csv, and ran
the project checks at each grade's clock. The final DEF of that run and
that of a build of the same commit in the working tree are the same
file, byte for byte.

2. Verdict
==========

The lines of ``make signoff`` are listed below.

.. code-block:: text

   == layout
   PASS layout: synthesis to GDS
   == signoff run signoff/wakefield_dq.toml
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff run signoff/wakefield_dq_1g.toml
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == project checks at the grade of wakefield_dq
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 86 1485 1486 1485 1486 1485 1486 1486 flops, 10485 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.72 % of standard-cell area (4704 buffers, 4700 from hold repair and 4 on the reset pins, 382.8 of 10302.7 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74231 logic cells are SLVT (0.00 % of all 162431 cells, limit 25 %)
   PASS utilization: floorplan 54.03 % (start 54 % within 0.5 points); final 58.11 %
   PASS power: idle 8.0 % of full load, 1.246 mW against 15.550 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 304.1 ps (core_clk func), skew at most 25.8 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped
   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS scan: 8 chains of 86 1485 1486 1485 1486 1485 1486 1486 flops, 10485 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.72 % of standard-cell area (4704 buffers, 4700 from hold repair and 4 on the reset pins, 382.8 of 10302.7 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74231 logic cells are SLVT (0.00 % of all 162431 cells, limit 25 %)
   PASS utilization: floorplan 54.03 % (start 54 % within 0.5 points); final 58.11 %
   PASS power: idle 7.5 % of full load, 1.486 mW against 19.933 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 304.1 ps (core_clk func), skew at most 25.8 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped

The spare flops are counted as scan flops (10,485 = 10,445 + 40), the
spare gates, buffers and ties in the utilization, the SLVT share and
the hold-buffer area (where they are not hold buffers), their leakage
and the clocks of the spare flops in the power check, and the spare
flops among the clock tree's sinks.

3. Figures
==========

The main figures are listed below against release 1.1 (Release 1.1,
section 3).

=============================================== ================== ================== ==================
Figure                                          0.8 GHz            1.0 GHz            Release 1.1, 1.0
=============================================== ================== ================== ==================
setup slack, func, SS                           +270.1 ps          +20.1 ps           +36.1 ps
setup slack, shift, SS                          +6.77 ns           +6.77 ns           +6.80 ns
hold slack, every mode and corner (FF)          +6.4 ps            +6.4 ps            +6.8 ps
clock latency and skew, SS (sign-off)           270 ps, 22.7 ps    same               248 ps, 27 ps
insertion and skew, flops and SRAM pins, SS     304.1 ps, 25.8 ps  same               288.8 ps, 29.2 ps
port skew                                       12.6 ps            same               15.4 ps
static drop, SRAMs at 3 and 3.75 mW             1.50% (9.4 mV)     1.86% (11.7 mV)    1.86%
idle over full-load cell power                  8.0%               7.5%               6.5%
idle and full-load cell power                   1.246, 15.550 mW   1.486, 19.933 mW   1.298, 19.996 mW
hold-buffer area                                3.72%              same               3.24%
SLVT and LVT share of placed logic cells        0%, 7.7%           same               0%, 9.6%
utilization, floorplan and final                54.03%, 58.11%     same               53.96%, 57.9%
standard cells, synthesized netlist             61,644             same               62,645
logic cells, final netlist (sign-off)           61,351             same               62,342
placed cells (with tree, repair, hold, spares)  74,231             same               74,295
spare cells and their ties                      520 and 40         same               none
die area                                        26,988.6 um2       same               same
DRC markers judged, router violations           0, 0               same               0, 0
=============================================== ================== ================== ==================

The synthesized netlist has 1,001 standard cells fewer than that of
release 1.1, because the draw of the synthesis is now pinned (RTL
Freeze, section 3). Setup at 1.0 GHz is 16 ps lower and idle power
higher by 0.19 mW at 1.0 GHz. The idle figure includes the clocks of
the 40 spare flops and the leakage of the spare cells, and was not split
further. The clock tree reaches the 40 spare flops, and the insertion
figure grew by 15 ps with the new tree.

4. Spare cells
==============

The picture doc/release_1_2_base_spares.png, drawn by ``make pictures``
from this layout, gives the 40 groups by kind: 34 with their flop on
``core_clk`` and 6 on ``fab_clk``, 15 of them on the 8.64 um grid of
the register block's corner. doc/release_1_2_base_layout.png is the
placement, and doc/release_1_2_base_routing.txt the track use by layer.
M6 over the west SRAM column takes 62.5% of its free tracks (67.1% in
release 1.1). The 16 revision ties stand in one row at (8.64 um,
191.16 um), and the picture marks the eight that drive a bit.

5. Not run or not judged
========================

The sign-off command judged no frozen section (the base changes every
layer), no antenna rule (the kit has none), no rebuilt view, no level,
no fault and, in this --record run, no comparison with an earlier
record. DRC, power and IR rest on the same assumptions as in release
1.1: a sample of 59 of 294 DRC windows, and abstract SRAM models, so
power and drop are estimates.
