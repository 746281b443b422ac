.. ===========================================================================
.. release_1_4.rst: recording and release runs of release 1.4
.. ===========================================================================

===========
Release 1.4
===========

1. Recording runs
=================

Release 1.4 signs off three configurations: the base block at 0.8 GHz
and 1.0 GHz and the deep block at 0.8 GHz. The sign-off command's record
check compares a run's main figures with runs/signoff.csv, so each
configuration was first run with ``--record`` on its layout.

The deep block was recorded on its layout in build/deep, built by the
flow at commit 2c959a3 with eight threads (Deep Block, First Layouts).
``signoff run signoff/wakefield_dq_deep.toml --record`` took 43 minutes
and gave SIGNOFF PASS, 28 passed and the record written (not compared).
Its main lines are given below.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.706 %, branches 99.706 %
   PASS  mutants      27 of 30 caught, 18 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  slack        setup +147.96 ps, hold +10.0 ps
   PASS  ir           VDD 0.882 % (5.56 mV), VSS 1.110 % (6.99 mV)
   PASS  drc          the deck ran on 94 of the die's 468 windows
   PASS  goals        5 of 5 items passed (slice entries 512, store entries 64)
   figures: synth_cells=95184 die_area_um2=45014 power_mw=135.95
   SIGNOFF PASS wakefield_dq_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base block's layout changes with release 1.4 although its netlist
does not: the 40 SRAM and gate instances that the bank generate renamed
come in another order, and the placer's result follows the order of the
instances. Its floorplan is release 1.3's, and from placement on the
layout differs. The base was therefore recorded at both grades on a
layout built from a clean clone of commit 4bd5a1e with eight threads,
one clone a grade, and the two clones' rows were copied into
runs/signoff.csv. Both gave SIGNOFF PASS, 28 passed. The figures that
moved against release 1.3 are given below.

=============================== ============== ============== ==============
Figure                          Release 1.3    0.8 GHz        1.0 GHz
=============================== ============== ============== ==============
setup slack                     +272.4, +22.4  +280.0 ps      +30.0 ps
hold slack                      +8.0 ps        +8.9 ps        +8.9 ps
cell area, um2                  9,736.0        9,720.9        9,720.9
sign-off ``power_mw``           81.9, 101.8    82.07          101.97
IR drop, VSS                    1.35, 1.66%    1.35%          1.66%
insertion delay, SS             337.9 ps       343.6 ps       343.6 ps
=============================== ============== ============== ==============

The insertion delay is that of the clock report on the same layout; a
rebuild by CI with four threads gave the same 343.6 ps, 6.4 ps inside
the limit. The first start of the 0.8 GHz recording run was stopped by
the machine's memory limit (exit 137) while the 1.0 GHz run and CI ran
beside it, and it was started again alone. Mutants were caught 30 of 30
and 19 of 20 times, and coverage was 99.70% of lines and branches.

2. Release run
==============

Release 1.4 is commit 1195b10. ``make signoff SIGNOFF_ARGS=--release
THREADS=8 FLOW_THREADS=8``, without a DESIGN, ran from a clean clone of
that commit, with an empty build folder and an empty home folder, from
12:56 to 15:38 (162 minutes) and ended with exit code 0. It synthesized
both blocks and built both layouts side by side, ran the sign-off
command with the release bars for the three configurations one after
another, and then ran the project checks of each at its grade's clock.
``make dropin-reference`` and ``make release-1-3-netlist`` then rebuilt
release 1.0's layout and release 1.3's netlist from their commits, and
``make views clock-report dropin`` for the base, ``make views
clock-report DESIGN=wakefield_dq_deep`` and ``make equiv-release``
followed in the same clone.

Two earlier starts did not finish, and neither is the release run.

* At 2d499a5 (11:53) the deep block's layout stopped at its floorplan,
  which asked for the base's netlist. The make that builds both layouts
  exported the base's netlist and flow folder to the make of the deep
  block, which took them from its environment. The two paths are now
  set from the block's own build folder (2f50f93). In the same start
  the machine's memory limit killed the 1.0 GHz sign-off run (exit 137),
  while the 0.8 GHz run, the rebuild of release 1.0's layout and the
  synthesis of release 1.3 ran beside it.
* At 2f50f93 (12:33), with those rebuilds moved after the sign-off, the
  1.0 GHz run was killed again at 12:51 with the 0.8 GHz run alone
  beside it. Two sign-off runs of the base take more than the machine's
  47 GB, so ``make signoff`` now runs every configuration and every set
  of project checks alone (1195b10).

The final DEFs of the release run equal, byte for byte, those of the
recording runs of section 1: the deep block's built at 2c959a3 and the
base's built from the clean clone of 4bd5a1e. The pictures of the deep
block and its routing table were drawn from that layout.

signoff/pending was empty. The record check of each configuration
compared its figures with runs/signoff.csv, which the recording runs of
section 1 had written, and passed.

3. Verdict
==========

The lines of ``make signoff`` are listed below: one for each layout, one
for each configuration and one for each project check at each grade.

.. code-block:: text

   == layouts of wakefield_dq wakefield_dq_deep
   PASS layout wakefield_dq: synthesis to GDS
   PASS layout wakefield_dq_deep: synthesis to GDS
   == signoff run signoff/wakefield_dq.toml
   == signoff run signoff/wakefield_dq_1g.toml
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff run signoff/wakefield_dq_deep.toml
   PASS signoff wakefield_dq_deep: SIGNOFF PASS wakefield_dq_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == project checks at the grade of wakefield_dq
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 88 1485 1486 1486 1486 1486 1486 1486 flops, 10489 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.20 % of standard-cell area (3876 buffers, 3872 from hold repair and 4 on the reset pins, 316.4 of 9889.1 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 68254 logic cells are SLVT (0.00 % of all 155541 cells, limit 25 %)
   MISS utilization: floorplan 52.71 % (start 54 % within 0.5 points), listed in signoff/misses.txt for wakefield_dq; final 56.54 %
   PASS power: idle 14.1 % of full load, 1.661 mW against 11.787 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef); full load 11.787 mW against the limit of 12.44 mW
   PASS clock_gates: all 494 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.1%)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 343.6 ps (core_clk func), skew at most 34.9 ps (core_clk func) at SS, limits 350 and 80 ps, over 10489 flops and 36 SRAM clock pins, clock gates in series at most 2 (1423 sinks in func, such as u_capture.entry_q[0]$_DFFE_PP_/CLK, limit none)
   8 passed, 0 failed, 1 skipped, 1 listed misses (signoff/misses.txt)
   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS scan: 8 chains of 88 1485 1486 1486 1486 1486 1486 1486 flops, 10489 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.20 % of standard-cell area (3876 buffers, 3872 from hold repair and 4 on the reset pins, 316.4 of 9889.1 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 68254 logic cells are SLVT (0.00 % of all 155541 cells, limit 25 %)
   MISS utilization: floorplan 52.71 % (start 54 % within 0.5 points), listed in signoff/misses.txt for wakefield_dq; final 56.54 %
   PASS power: idle 13.0 % of full load, 1.999 mW against 15.318 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef); full load 15.318 mW against the limit of 15.95 mW
   PASS clock_gates: all 494 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.3%)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 343.6 ps (core_clk func), skew at most 34.9 ps (core_clk func) at SS, limits 350 and 80 ps, over 10489 flops and 36 SRAM clock pins, clock gates in series at most 2 (1423 sinks in func, such as u_capture.entry_q[0]$_DFFE_PP_/CLK, limit none)
   8 passed, 0 failed, 1 skipped, 1 listed misses (signoff/misses.txt)
   == project checks at the grade of wakefield_dq_deep
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 88 2292 2292 2293 2292 2293 2292 2293 flops, 16135 in all, each shifted 2421 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440101
   PASS hold_area: 2.31 % of standard-cell area (4608 buffers, 4603 from hold repair and 5 on the reset pins, 373.6 of 16163.5 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 113376 logic cells are SLVT (0.00 % of all 269724 cells, limit 25 %)
   PASS utilization: floorplan 54.35 % (start 54 % within 0.5 points); final 58.12 %
   PASS power: idle 14.1 % of full load, 2.237 mW against 15.916 mW (limit 15 %, parasitics build/deep/signoff/wakefield_dq_deep/parasitics/SS.spef); full load 15.916 mW, not judged: the block has no full-load bound, so idle is judged alone
   PASS clock_gates: all 596 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.6%, workload 4.1%)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 340.2 ps (core_clk func), skew at most 42.0 ps (core_clk func) at SS, limits 350 and 80 ps, over 16135 flops and 68 SRAM clock pins, clock gates in series at most 1 (15888 sinks in func, such as u_dq.u_capture.entry_q[0]$_DFFE_PP_/CLK, limit 1)
   9 passed, 0 failed, 1 skipped, 0 listed misses (signoff/misses.txt)

All three configurations gave SIGNOFF PASS with the release bars, 29
passed each, and every project check passed at each grade but the base
block's one listed miss, the floorplan's utilization (signoff/misses.txt).
The clock_slew check does not apply, because neither mode sets a
clock-path slew limit.

4. Figures
==========

The main figures of the release run are listed below beside release
1.3's, whose layout the base block no longer has (section 1).

=============================================== ================== ================== ================== ==================
Figure                                          Base, 0.8 GHz      Base, 1.0 GHz      Release 1.3        Deep, 0.8 GHz
=============================================== ================== ================== ================== ==================
setup slack, func, SS                           +280.0 ps          +30.0 ps           +272.4, +22.4 ps   +148.0 ps
setup slack, shift, SS                          +6.83 ns           +6.83 ns           +6.81 ns           +6.91 ns
hold slack, every mode and corner               +8.9 ps            +8.9 ps            +8.0 ps            +10.0 ps
insertion and skew, flops and SRAM pins, SS     343.6 ps, 34.9 ps  same               337.9 ps, 34.8 ps  340.2 ps, 42.0 ps
clock latency and skew, SS (sign-off)           301 ps, 35.9 ps    same               297 ps, 35.2 ps    292 ps, 41.5 ps
port skew                                       18.7 ps            same               18.1 ps            20.5 ps
standard-cell power, sustained workload, SS     11.787 mW          15.318 mW          11.637, 15.133 mW  15.916 mW
idle over full-load cell power                  14.1%              13.0%              12.7%, 11.7%       14.1%
SRAMs, abstract model, full load                18.508 mW          23.391 mW          18.524, 23.412 mW  20.453 mW
sign-off power on the workload (with SRAMs)     82.07 mW           101.97 mW          81.9, 101.8 mW     135.95 mW
static drop, VDD and VSS                        0.82%, 1.35%       1.03%, 1.66%       1.35%, 1.66% VSS   0.88%, 1.11%
hold-buffer area                                3.20%              same               3.03%              2.31%
SLVT share of placed logic cells                0%                 same               0%                 0%
utilization, floorplan and final                52.71%, 56.54%     same               52.71%, 56.59%     54.35%, 58.12%
synthesized standard cells                      56,400             same               56,400             95,184
clock gates, most in series above a sink        494, 2             same               494, 2             596, 1
placed cells, spares and ties included          68,254             same               67,953             113,376
die area                                        26,988.6 um2       same               26,988.6 um2       45,013.7 um2
DRC markers judged, router violations           0, 0               same               0, 0               0, 0
DRC windows run                                 59 of 294          59 of 294          59 of 294          94 of 468
coverage, lines and branches                    99.70%, 99.70%     same               99.70%, 99.70%     99.706%, 99.706%
mutants, all and control                        30 of 30, 19 of 20 same               30 of 30, 19 of 20 27 of 30, 18 of 20
bench runs on the RTL at the grade's clock      12 of 12           12 of 12           12 of 12           12 of 12
=============================================== ================== ================== ================== ==================

The base block's worst setup path at both grades runs from the input
``fill_valid`` to the enable of a clock gate, and its full-load power is
75.8% and 76.8% of release 1.2's at the two grades, within the 80% that
the specification requires. Its idle share rose from 12.7% to 14.1% at
0.8 GHz. The split by component (``scripts/power_breakdown.tcl``) puts
0.14 of the 0.19 mW in the free-running clock tree (0.991 to 1.130 mW),
whose buffers the rebuilt placement sized and placed differently, and
0.04 mW in logic. The deep block's idle share, 14.1% with the sign-off
parasitics, is 13.9% with the flow's (Deep Block, First Layouts). Both
are 0.9 points inside the 15% limit.

The deep block's mutant survivors in the release run are 24, 28, 29,
101 and 105. Commit f4bfe78, after the release, adds bench cases that
catch 24, 28, 29 and 101, and its draw is caught 30 of 30 and 19 of 20
times (Wakefield-DQ Verification, section 12.4).

5. Views, clocks, drop-in and equivalence
=========================================

``make views`` built every view of each block from its final database,
with the core clock at 1.0 ns on the base block and 1.25 ns on the deep
block, and read each back. The base block's lines and its drop-in
comparison with release 1.0, rebuilt from commit 71dfa08 (``make
dropin-reference``), are listed first.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 155559 cell instances as in the DEF
   PASS netlist: 155559 cells, 967 ports, 10489 of 10489 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS spef slow: 69563 nets, 593 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 69563 nets, 593 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object
   LEF MATCH: 969 pins, outline 134.352 x 200.88

The deep block's views are listed below.

.. code-block:: text

   PASS gds: top cell wakefield_dq_deep, 173.664 x 259.200 um as the die, 269758 cell instances as in the DEF
   PASS netlist: 269758 cells, 973 ports, 16135 of 16135 flops are scan flops, 17 scan ports
   PASS lef: 173.664 x 259.200 um, 973 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 975 pins with 989 shapes match the DEF in name, layer and position
   PASS liberty slow: 973 pins for 973 ports, setup on 519 inputs, hold on 517, clock-to-output on 428 outputs, 24 inputs unchecked
   PASS liberty fast: 973 pins for 973 ports, setup on 519 inputs, hold on 517, clock-to-output on 428 outputs, 24 inputs unchecked
   PASS spef slow: 115214 nets, 1076 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 115214 nets, 1076 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1942 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1942 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1942 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1942 numeric port delays, no unmatched object

``make clock-report`` gave the arrivals below at SS (func mode); the
fast corner's are in the integration notes.

.. code-block:: text

   block  clock      sinks      count  earliest    latest      skew
   base   core_clk   flops      10401     308.7     343.6      34.9
   base   core_clk   srams         36     313.8     337.0      23.2
   base   core_clk   gated      10229     308.7     343.6      34.9
   base   core_clk   ungated      208     325.9     337.9      12.0
   base   fab_clk    all           88     119.7     125.1       5.4
   base   gates above a sink, most      2 (1,423 sinks)
   deep   core_clk   flops      16047     298.4     340.2      41.8
   deep   core_clk   srams         68     298.2     334.6      36.4
   deep   core_clk   gated      15822     298.2     340.2      42.0
   deep   core_clk   ungated      293     299.2     318.4      19.2
   deep   fab_clk    all           88     109.7     118.6       8.9
   deep   gates above a sink, most      1 (15,888 sinks)

The worst hold slack at an SRAM input at FF is +16.1 ps on the base
block and +19.0 ps on the deep block.

``make release-1-3-netlist`` synthesized release 1.3 from commit 5316619
into its own folder, with a netlist equal byte for byte to that of the
release 1.3 release run, and ``make equiv-release`` proved the RTL of
this commit at 256 and 32 entries equivalent to it, with the 40 renamed
SRAM and gate instances mapped (review finding D5). ``make`` ended every
one of these steps with exit code 0, and the whole run took 171
minutes.

The base block's pictures doc/release_1_4_layout.png,
doc/release_1_4_clock.png, doc/release_1_4_routing.png and
doc/release_1_4_spares.png, with the table doc/release_1_4_routing.txt,
were drawn by ``make pictures`` from this run's final DEF. M6 over the
four bank columns, west to east, is used 67.4, 43.9, 30.3 and 0.1%. No
view is committed.

6. Not run or not judged
========================

The sign-off DRC deck ran on sampled windows, 59 of the base block's 294
and 94 of the deep block's 468. Power and IR rest on the abstract SRAM
models. The hand-off views were built and read back, but ``make
views-compare`` was not run. The sign-off bench, gate-level simulation
and mutants of the base run at 1.25 ns in both configurations; at
1.0 ns the project's bench_clock check runs the bench on the RTL, and
the power check runs the netlist. Sign-off mutant 91 (the walk
clock-gate enable held open) survives the base bench; the clock-gate
check on the netlist catches that fault.

7. After the release
====================

Two changes followed the release commit, and neither changes a layout.

Commit f4bfe78 adds the bench cases of the Wakefield-DQ Verification,
section 12.4, which catch the deep block's surviving mutants 24, 28, 29
and 101, and states in the Interface the outcomes that they check. On
that commit the deep block's draw is caught 30 of 30 and 19 of 20 times,
mutant 105 surviving, and the base block's is unchanged at 30 of 30 and
19 of 20 (``signoff run --only mutants``). The bench_clock check passes
12 of 12 runs on each configuration, and CI passed 12 of 12 steps in 31
minutes.

The netlist view check of the release run counted scan flops and scan
ports but not the clock gates' test enables, so it passed the first
netlist case of ``make views-bad``, which unwires the first test enable
in the netlist, a clock gate's. That miss was listed since release 1.3. The check now
traces each gate's test enable through buffers to ``scan_en``. On the
release run's views it passes both blocks (494 and 596 gates enabled by
``scan_en``), and ``make views-bad`` on the base block's views ends with
every view check failing on its bad view, the gate case included.

.. code-block:: text

   PASS netlist: 155559 cells, 967 ports, 10489 of 10489 flops are scan flops, 17 scan ports, 494 clock gates enabled by scan_en
   PASS netlist: 269758 cells, 973 ports, 16135 of 16135 flops are scan flops, 17 scan ports, 596 clock gates enabled by scan_en
   caught netlist: FAIL netlist: 1 faults, clockgate$_1/SE not driven from scan_en
   caught netlist: FAIL netlist: 1 faults, spare_g00_00_01/SE unconnected

