.. ===========================================================================
.. release_1_2.rst: release run of Wakefield-DQ 1.2
.. ===========================================================================

===========
Release 1.2
===========

1. Run
======

Release 1.2 is commit d865599. It adds ``CTRL.freeze`` and revision 2 of
``ID`` to the layout of its base, commit 959de3a (Release 1.2 Base), by
a change of metal and via layers alone (Metal-only ECO). ``make signoff
SIGNOFF_ARGS=--release THREADS=8 FLOW_THREADS=8`` ran from a clean
clone of that commit, with an empty build folder and an empty home
folder, from 20:37 to 22:16 together with ``make views clock-report
dropin`` (99 minutes), and both ended with exit code 0. It rebuilt the
base from 959de3a's own files in build/base, synthesized the changed
RTL, applied the patch, ran the sign-off command with the release bars
for each configuration, each with its ``[frozen]`` section against the
base's final DEF of the same run, and ran the project checks at each
grade's clock. The build of release 1.0 that ``make dropin`` compares
against (``make dropin-reference``) was started by hand in the same
clone at 21:50, while the sign-off ran, and ``make dropin`` then found
it up to date.

signoff/pending was empty. The record check of each configuration
compared its figures with runs/signoff.csv, which the closing runs at
08ccad2 had written (Metal-only ECO, section 6). The final DEF of the
release run is the same file, byte for byte, as that of the closing
runs, and its base's final DEF the same as that of the base's own
sign-off run (Release 1.2 Base).

2. Verdict
==========

The lines of ``make signoff`` are listed below: one for the layout, one
for each configuration and one for each project check at each grade.

.. code-block:: text

   == layout
   PASS layout: synthesis to GDS
   == signoff run signoff/wakefield_dq.toml
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff run signoff/wakefield_dq_1g.toml
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == project checks at the grade of wakefield_dq
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 86 1485 1486 1485 1486 1485 1486 1486 flops, 10485 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.72 % of standard-cell area (4704 buffers, 4700 from hold repair and 4 on the reset pins, 382.8 of 10302.7 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74231 logic cells are SLVT (0.00 % of all 162431 cells, limit 25 %)
   PASS utilization: floorplan 54.03 % (start 54 % within 0.5 points); final 58.11 %
   PASS power: idle 8.0 % of full load, 1.247 mW against 15.553 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 304.2 ps (core_clk func), skew at most 25.9 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped
   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS scan: 8 chains of 86 1485 1486 1485 1486 1485 1486 1486 flops, 10485 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.72 % of standard-cell area (4704 buffers, 4700 from hold repair and 4 on the reset pins, 382.8 of 10302.7 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74231 logic cells are SLVT (0.00 % of all 162431 cells, limit 25 %)
   PASS utilization: floorplan 54.03 % (start 54 % within 0.5 points); final 58.11 %
   PASS power: idle 7.5 % of full load, 1.487 mW against 19.937 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 304.2 ps (core_clk func), skew at most 25.9 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped

The used spare flops keep scan shift working: the scan check shifts all
eight chains, with the four used spares among their 10,485 flops, and
reset_x reads ``ID`` 0x5744_0002 on the final netlist.

3. Figures
==========

The main figures of the release run are listed below for each grade.

=============================================== ================== ==================
Figure                                          0.8 GHz            1.0 GHz
=============================================== ================== ==================
setup slack, func, SS                           +270.1 ps          +20.1 ps
setup slack, shift, SS                          +6.77 ns           +6.77 ns
hold slack, every mode and corner               +6.4 ps            +6.4 ps
clock latency and skew, SS (sign-off)           270 ps, 22.8 ps    same
insertion and skew, flops and SRAM pins, SS     304.2 ps, 25.9 ps  same
port skew                                       12.6 ps            same
static drop, SRAMs at 3 and 3.75 mW             1.50% (9.4 mV)     1.86% (11.7 mV)
power on the workload, SS (with SRAMs)          93.6 mW            115.7 mW
idle over full-load cell power                  8.0%               7.5%
hold-buffer area                                3.72%              same
SLVT and LVT share of placed logic cells        0%, 7.7%           same
utilization, floorplan and final                54.03%, 58.11%     same
synthesized standard cells (new RTL)            63,066             same
logic cells of that netlist                     62,764             same
placed cells, spares and ties included          74,231             same
cells added, removed, resized, moved            0, 0, 0, 0         same
nets rerouted against the base                  99                 same
die area                                        26,988.6 um2       same
DRC markers judged, router violations           0, 0               same
coverage, lines and branches                    99.7%, 99.7%       same
mutants, all and control                        30 of 30, 19 of 20 same
bench runs on the RTL at the grade's clock      12 of 12           12 of 12
=============================================== ================== ==================

4. Views, clocks and drop-in
============================

``make views`` built every view from the final database, with the core
clock at 1.0 ns, and read each back.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 162449 cell instances as in the DEF
   PASS netlist: 162449 cells, 967 ports, 10485 of 10485 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS spef slow: 75590 nets, 536 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 75590 nets, 536 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object

``make clock-report`` gave the arrivals below (func mode). The first
version of this record printed each line twice. The report holds each
line once.

.. code-block:: text

   clock      corner sinks   count  earliest    latest      skew
   core_clk   SS     flops   10399     278.4     304.2      25.9
   core_clk   SS     srams      36     282.7     299.2      16.5
   core_clk   SS     all     10435     278.4     304.2      25.9
   fab_clk    SS     flops      86     116.2     122.9       6.7
   fab_clk    SS     all        86     116.2     122.9       6.7
   core_clk   FF     flops   10399     159.6     179.1      19.5
   core_clk   FF     srams      36     160.9     178.0      17.1
   core_clk   FF     all     10435     159.6     179.1      19.5
   fab_clk    FF     flops      86      64.6      67.2       2.6
   fab_clk    FF     all        86      64.6      67.2       2.6
   SRAM inputs                FF       2588      16.4  u_capture.v4_thread[0]$_DFF_P_/QN to u_slice.u_bank0_odd_lo.u_macro/wen_in
   flops after SRAMs          FF        322     180.5  u_slice.u_bank0_even_lo.u_macro/rdata_out[7] to u_sequencer.s3_even[7]$_DFFE_PP_/D

``make dropin`` compared the abstract LEF with that of release 1.0,
rebuilt from commit 71dfa08.

.. code-block:: text

   LEF MATCH: 969 pins, outline 134.352 x 200.88

The pictures doc/release_1_2_layout.png, doc/release_1_2_clock.png,
doc/release_1_2_routing.png and doc/release_1_2_spares.png, with the
table doc/release_1_2_routing.txt, were drawn by ``make pictures`` from
this layout. No view is committed.

5. Not run or not judged
========================

The sign-off command judged no antenna rule (the kit has none), no
rebuilt view, no level and no fault. DRC samples 59 of 294 windows, and
power and drop rest on abstract SRAM models, so they are estimates. The
sign-off bench, gatesim and mutants run at 1.25 ns in both
configurations; at 1.0 ns only the RTL bench (bench_clock) and the
power windows run. The bench checks the counting rule of
``CTRL.freeze`` with a range around each landing of a copy, and three
hand-made mutants of that rule survive (Verification Plan, section 9).
The Liberty hold arcs were not compared with flat timing, and
``make views-compare`` was not run for this release.
