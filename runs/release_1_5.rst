.. ===========================================================================
.. release_1_5.rst: outline refit, trial, recording and release runs
.. ===========================================================================

===========
Release 1.5
===========

1. Outline and pins
===================

Release 1.5 fixes the base block's outline again at 54% starting
utilization, from a netlist that has not changed since release 1.3.
The content of release 1.4's floorplan was measured on its database
(standard cells after the scan swap, spare and tie cells, taps and
macros), the core was sized at 54.0% with the die 1.5 times as tall as
wide, and the width and height were snapped to 0.432 um and 2.16 um
(Wakefield-DQ Specification, section 7.1). The new floorplan was then
measured again.

=============================== ================== ==================
Figure                          Release 1.4        Release 1.5
=============================== ================== ==================
core                            132.192 x 198.720  130.464 x 196.560
die                             134.352 x 200.880  132.624 x 198.720
taps                            5,766, 168.1 um2   5,730, 167.1 um2
spare and tie cells             575, 64.3 um2      575, 64.3 um2
content of the core             13,846.8 um2       13,845.8 um2
starting utilization            52.71%             53.99%
north band                      33.00 um           30.84 um
=============================== ================== ==================

The spare grid keeps its 40 groups, and the register block's corner,
its fabric line and the revision row are placed from the core's
top-left corner. On the new outline the M7 straps, which start at the
core's west edge, leave banks 2 and 3 without a VSS strap over them, so
each gets one (``pdn: 2 more VSS straps``). The deep block's floorplan,
built with the same scripts, equals release 1.4's byte for byte.

The pins were moved by ``scripts/pin_table_base.py`` from release 1.0's
table: 104 ``replay_*`` pins 1.152 um south, ``core_clk`` 0.864 um west
and the eight ``scan_out`` pins 1.728 um west, the rest unmoved
(Specification, section 7.3). ``make pin-table-deep`` gives the deep
block's committed table byte for byte from release 1.0's outline. The
generator's checks were seen to stop it twice, by hand: on release 1.0's
table with ``core_clk`` moved 1 nm east (``core_clk is off the M5
tracks``) and on a core 60.48 um tall (``drain_entry0[0] leaves its half
of the west edge``). A core 150.12 um tall still takes every pin and
passed.

The synthesized netlist is release 1.4's byte for byte (sha256
ab237049c143 of build/synth/wakefield_dq.v, equal to the release run of
release 1.4).

2. Clock-tree trial
===================

``make trial`` reads the clock tree's database before detailed routing:
the arrivals with propagated clocks and wires estimated from the
placement, the slack at 1.0 GHz after a global route, and the global
route's use of M6 over each bank column, from its guides. It was run on
the first placement of the new outline (eight threads, build/trial15)
and, for comparison, on release 1.4's database from its release run.

=============================================== ============== ==============
Figure, at SS                                   Release 1.4    Release 1.5
=============================================== ============== ==============
earliest and latest ``core_clk`` arrival        313.9, 344.1   296.5, 329.6
skew                                            30.2 ps        33.2 ps
worst ``core_clk`` setup at 1.0 GHz, global     +20.9 ps       -31.6 ps
route, before the route stage's repair
M6 over banks 0 to 3, global route              63.2 / 38.7 /  62.2 / 38.2 /
                                                26.6 / 0.4%    26.3 / 0.4%
gcell edges over the adjusted capacity          227            208
=============================================== ============== ==============

The trial showed the tree about 14 ps earlier than release 1.4's, within
the aim of 340 ps, and the routing over the west column no worse. The
worst path at 1.0 GHz before repair runs from ``u_sequencer.send_copy``
to ``u_sequencer.look_waiting`` (16 cells) with its capture clock 37 ps
earlier than its launch clock. The route stage's repair closed it, and
the flow's final slack was +21.0 ps, against +31.7 ps on release 1.4.
The trial reads no idle share: the power check simulates the routed
netlist, and routing took three minutes more, so idle share was read
from the recording layout (section 4). Against the trial, the final
layout read 325.5 ps of insertion and 67.5 / 43.4 / 30.4 / 0.3% of the
free M6 tracks over the columns in the routing table.

3. Recording runs
=================

The sign-off command's record check compares a run's main figures with
runs/signoff.csv, so each grade of the base was first run with
``--record`` on the layout built by the flow at commit 51eae16 with eight
threads. Both runs reported drc and lvs as errors, because the flow had
been run to the final database and no GDS had been merged (``files.gds:
there is no file build/flow/final.gds``). The GDS was then merged from
the same DEF, and ``--only drc,lvs`` passed on it for each configuration.
Every other check passed in the full runs. Their main lines are given
below.

.. code-block:: text

   wakefield_dq_1g  26 passed; failed: drc, lvs (no GDS)
   PASS  slack        setup +28.9 ps (u_regs.u_counters.increment_q[2] to g_counter[1].value[31]), hold +8.7 ps
   PASS  ir           VDD 0.894 % (5.63 mV), VSS 1.474 % (9.29 mV)
   PASS  mutants      30 of 30 caught, 19 of 20 in control logic, survivor 91
   PASS  coverage     lines 99.703 %, branches 99.702 %
   PASS  routing      0 violations, 0 shorts, 0 of 69750 signal nets open
   figures: die_area_um2=26355 core_area_um2=25644 cell_area_um2=9775.2 power_mw=101.86
   wakefield_dq     26 passed; failed: drc, lvs (no GDS)
   PASS  slack        setup +278.9 ps, hold +8.7 ps
   PASS  ir           VDD 0.714 % (4.50 mV), VSS 1.195 % (7.53 mV)
   figures: power_mw=81.976
   --only drc,lvs, both configurations on the merged GDS
   PASS  drc          3 of 3 items; the deck ran on 56 of the die's 280 windows
   PASS  lvs          7 of 7 items; 0 shorts, 0 of 69752 nets open

The figures that moved against release 1.4 are given below.

=============================== ============== ============== ==============
Figure                          Release 1.4    0.8 GHz        1.0 GHz
=============================== ============== ============== ==============
setup slack                     +280.0, +30.0  +278.9 ps      +28.9 ps
hold slack                      +8.9 ps        +8.7 ps        +8.7 ps
cell area, um2                  9,720.9        9,775.2        9,775.2
wire length                     619,024 um     609,134 um     609,134 um
sign-off ``power_mw``           82.07, 101.97  81.98          101.86
IR drop, VSS                    1.35, 1.66%    1.19%          1.47%
=============================== ============== ============== ==============

The VSS drop fell because banks 2 and 3 have VSS straps of their own on
the new outline. The cell area grew by 54 um2, most of it hold buffers
(3.58% of the cell area against 3.20%).

4. Project checks
=================

``make signoff-checks`` ran on the recording layout after both runs.
Every check passed at both grades. The lines are given below.

.. code-block:: text

   == project checks at the grade of wakefield_dq
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 88 1485 1486 1486 1486 1486 1486 1486 flops, 10489 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, ..., ID 57440002
   PASS hold_area: 3.58 % of standard-cell area (4326 buffers, ..., 356.0 of 9942.3 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 68441 logic cells are SLVT (0.00 % of all 153109 cells, limit 25 %)
   PASS utilization: floorplan 53.99 % (start 54 % within 0.2 points); final 58.12 %
   PASS power: idle 12.5 % of full load, 1.458 mW against 11.673 mW (limit 15 %, ...); full load 11.673 mW against the limit of 12.44 mW
   PASS clock_gates: all 494 close in at least one run
   PASS clock_tree: insertion at most 325.5 ps (core_clk func), skew at most 34.9 ps (core_clk func) at SS, ...
   == project checks at the grade of wakefield_dq_1g
   PASS power: idle 11.5 % of full load, 1.751 mW against 15.173 mW (limit 15 %, ...); full load 15.173 mW against the limit of 15.95 mW

The lines of the 1.0 GHz grade that are not shown equal those of 0.8
GHz but for the bench clock (1.0 ns). The utilization check now holds
the base block to 0.2 points of 54% and the deep block to 0.5. Its bad
case adds buffers worth 0.3 points of the core, and on the base it
failed at 54.29%, a figure that the former margin of 0.5 points would
have passed. The miss of releases 1.3 and 1.4 left signoff/misses.txt.

Idle share fell from 14.1% to 12.5% at 0.8 GHz and from 13.0% to 11.5%
at 1.0 GHz. The insertion delay is 325.5 ps, 18.1 ps earlier than
release 1.4's, and the skew 34.9 ps. Both meet the aims of 340 ps and
14% with 14.5 ps and 1.5 points to spare, and the limits of 350 ps and
15% with 24.5 ps and 2.5 points (release 1.4: 6.4 ps and 0.9 points).

5. Views, drop-in and metal test
================================

The layout was built again from a clean folder (build/trial15) at eight
threads, and its final DEF and netlist equal those of the recording runs
(sha256 6abf1b89b6e0 and 5ec1cbc42647). ``make views clock-report
dropin``, ``make views-compare`` and ``make metal-test`` ran there.

Every view read back. ``make dropin`` built release 1.4 from 1195b10 and
compared the abstracts in the moved mode.

.. code-block:: text

   PASS lef: 132.624 x 198.720 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   outline: old 134.352 x 200.88, new 132.624 x 198.72
   area given back: 633.59 um2 per instance, 2.35% of the old outline
   power VDD M9: 6 vertical stripes 1.6 um wide at 21.6 um pitch from x 16.48, running 1.071 to 197.649 (was 199.809)
   power VSS M9: 6 vertical stripes 1.6 um wide at 21.6 um pitch from x 5.68, running 1.071 to 197.649 (was 199.809)
   edge north: 107 pins (64 on M5, 43 on M7), 9 moved along it, largest shift -1.728 um (scan_out[7])
   edge south: 199 pins (115 on M5, 84 on M7), 0 moved along it, largest shift 0 um
   edge west: 661 pins (388 on M4, 273 on M6), 104 moved along it, largest shift -1.152 um (replay_valid[1])
   LEF MOVED: 969 pins, outline 132.624 x 198.72 (was 134.352 x 200.88), ...

``make views-compare`` sets the Liberty models' boundary arcs against
flat timing of the same ports. The models leave out the clock
uncertainty of their setup checks (30 ps on ``core_clk``, 75 ps on
``fab_clk``) and the late derate of their outputs, which the top adds.
With both added, the largest gap at any port was 0.5 ps, at the slow
corner on the west outputs. It was not run at release 1.4.

``make metal-test`` put the test change of release 1.2's shape onto
this layout: 38 spares in 14 groups, 37 of them in the register block's
corner (as on release 1.3's layout), 33 patch gates, 4 spare flops, no
cell added, removed, moved or resized, 79 nets touched, and timing met
(setup +20.2 ps at 1.0 GHz and +270.2 ps at 0.8 GHz, no hold end
failing). The patched netlist equals the changed synthesis at all
14,481 compare points.

6. Release run
==============

Release 1.5 is commit 174e9a7. It was cloned into an empty folder with
an empty build folder and an empty home folder, and ``make signoff
SIGNOFF_ARGS=--release THREADS=8 FLOW_THREADS=8`` ran without a DESIGN,
so for both blocks, from 19:47 to 22:05 (138 minutes) with exit code 0.
It built both layouts side by side, ran the three sign-off
configurations one after another and then the project checks of each
grade. In the same clone ``make dropin-reference``, ``make views
clock-report dropin``, ``make views-compare``, ``make clock-stages
trial``, ``make metal-test``, ``make views clock-report
DESIGN=wakefield_dq_deep`` and ``make equiv-release`` ran, each with
exit code 0, and the run ended at 22:20 (152 minutes in all). Memory
peaked at 29.7 GB, in the deep block's sign-off. CI (``bash .ci/run`` on
a clean clone with an empty home folder) passed 12 of 12 steps at the
same commit in 36 minutes, beside the release run's layouts and first
sign-off. The commit holds the bench cases of f4bfe78 and the netlist
view check of e6bf199, which came after release 1.4.

The verdicts are given below.

.. code-block:: text

   PASS layout wakefield_dq: synthesis to GDS
   PASS layout wakefield_dq_deep: synthesis to GDS
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff wakefield_dq_deep: SIGNOFF PASS wakefield_dq_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with runs/signoff.csv (28 of 28
items on each configuration). The base block's final DEF is that of the
recording runs (sha256 6abf1b89b6e0), and its synthesized netlist
release 1.4's (ab237049c143). The deep block's final DEF equals release
1.4's byte for byte.

Every project check passed at each grade, with no listed miss. The
lines of the base block at 0.8 GHz equal those of section 4. Those that
differ are given below.

.. code-block:: text

   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS power: idle 11.5 % of full load, 1.751 mW against 15.173 mW (limit 15 %, ...); full load 15.173 mW against the limit of 15.95 mW
   PASS clock_gates: all 494 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.3%)
   == project checks at the grade of wakefield_dq_deep
   PASS scan: 8 chains of 88 2292 2292 2293 2292 2293 2292 2293 flops, 16135 in all, each shifted 2421 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, ..., ID 57440101
   PASS hold_area: 2.31 % of standard-cell area (4608 buffers, ..., 373.6 of 16163.5 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 113376 logic cells are SLVT (0.00 % of all 269724 cells, limit 25 %)
   PASS utilization: floorplan 54.35 % (start 54 % within 0.5 points); final 58.12 %
   PASS power: idle 14.1 % of full load, 2.237 mW against 15.916 mW (...); full load 15.916 mW, not judged: the block has no full-load bound, so idle is judged alone
   PASS clock_gates: all 596 close in at least one run
   PASS clock_tree: insertion at most 340.2 ps (core_clk func), skew at most 42.0 ps (core_clk func) at SS, ..., clock gates in series at most 1 (15888 sinks in func, ..., limit 1)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)

The main figures of the three configurations are given below.

=============================== ============== ============== ==============
Figure                          Base, 0.8 GHz  Base, 1.0 GHz  Deep, 0.8 GHz
=============================== ============== ============== ==============
setup slack, func, SS           +278.9 ps      +28.9 ps       +148.0 ps
hold slack, FF                  +8.7 ps        +8.7 ps        +10.0 ps
IR drop, VDD and VSS            0.71, 1.19%    0.89, 1.47%    0.88, 1.11%
sign-off ``power_mw``           81.98          101.86         135.95
mutants, all and control        30/30, 19/20   30/30, 19/20   30/30, 19/20
coverage, lines and branches    99.70, 99.70%  99.70, 99.70%  99.71, 99.71%
DRC windows                     56 of 280      56 of 280      94 of 468
die area                        26,355.0 um2   26,355.0 um2   45,013.7 um2
=============================== ============== ============== ==============

The deep block's mutants are 30 of 30 and 19 of 20 with the bench cases
of f4bfe78 (27 and 18 at release 1.4), and 105 survives. The base block's
survivor is 91.

The steps after the sign-off gave the figures of section 5 again: every
view of both blocks read back (the deep block's LEF 173.664 x 259.200
um, 973 signal pins, 596 gates enabled by ``scan_en``), ``LEF MOVED``
against release 1.4's abstract rebuilt from 1195b10 with 104 west and 9
north pins moved, views-compare with at most 0.5 ps left at any port,
the trial's 329.6 ps and 62.2 / 38.2 / 26.3 / 0.4% of M6, the clock
stages' latest sink at 325.5 ps, the metal test's 38 spares with 37 in
the corner, and the RTL proved equivalent to release 1.3's netlist.

7. After the release
====================

Commit ca578a1 makes release 1.5's abstract the exact reference of
``make dropin``. Release 1.5 was built again from 174e9a7 in
build/release_1_5 (eight threads), its LEF matched the released layout's
(``LEF MATCH: 969 pins, outline 132.624 x 198.72``), and ``make
dropin-bad`` caught or matched all eleven exact cases on it. The cases
for the outline, an off-grid edge, a left-out obstruction and a
reordered LEF were first written for release 1.0's outline, and their
edits and expected lines now carry no coordinates, so that they apply
to either abstract. CI passed 12 of 12 steps at 454c9ab in 29
minutes. Later commits change documents only.

8. Not run or not judged
========================

The router warned that one net of the refitted base, ``scan_in[5]``,
runs 19 um along the north edge on M6, 48 nm inside the die, from its
pin to its input buffer 50 um lower (DRT-9970, metal near the edge of a
block that may abut). Release 1.4's routing had no such wire. Sign-off
found no violation, and the wire was left as it is, but a block that
abuts the north edge would have to keep clear of it.

The trial reads no idle share, for the reason given in section 2. The
sign-off DRC deck ran on 56 of the die's 280 windows. Power and IR drop
rest on the abstract SRAM models. The stage-sum check of ``make
clock-stages`` has not been seen to fail on a bad input.
