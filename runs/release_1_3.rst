.. ===========================================================================
.. release_1_3.rst: release run of Wakefield-DQ 1.3
.. ===========================================================================

===========
Release 1.3
===========

1. Run
======

Release 1.3 is commit 5316619. It has the function and testbench of
release 1.2 and is a new layout of all layers, with clock gating that
recovers power under load (Release 1.3 Power). ``make signoff
SIGNOFF_ARGS=--release THREADS=8 FLOW_THREADS=8`` ran from a clean clone
of that commit, with an empty build folder and an empty home folder,
from 03:52 to 04:56 together with ``make views clock-report dropin``
(63 minutes), and both ended with exit code 0. It synthesized the RTL, built the layout through the ECO
stage to GDS, ran the sign-off command with the release bars for each
configuration, and ran the project checks at each grade's clock.

The first start of the release run, at 02:49 from a clean clone of the
same commit, stopped at 03:50 when the machine's disk filled with trial
builds kept from earlier runs. Its 0.8 GHz sign-off had passed (29
passed, record included), but the 1.0 GHz sign-off ended without a
verdict (``OSError: [Errno 28] No space left on device``), and the
project checks at 0.8 GHz stopped at clock_gates. The trial builds were
removed and the run was started again from a new clean clone, which is
the run recorded here.

signoff/pending was empty. The record check of each configuration
compared its figures with runs/signoff.csv, which the --record runs at
774047b had written from two clean clones. The final DEF of the release
run is the same file, byte for byte, as those of both --record runs and
of the layout from which the pictures and the power breakdown were
taken. CI (``bash .ci/run``, clean clone, empty home folder) passed 11 of
11 steps at 5316619 in 27 minutes, beside the release run.

2. Verdict
==========

The lines of ``make signoff`` are listed below: one for the layout, one
for each configuration and one for each project check at each grade.

.. code-block:: text

   == layout
   PASS layout: synthesis to GDS
   == signoff run signoff/wakefield_dq.toml
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff run signoff/wakefield_dq_1g.toml
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == project checks at the grade of wakefield_dq
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.25 ns
   PASS scan: 8 chains of 88 1485 1486 1486 1486 1486 1486 1486 flops, 10489 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.03 % of standard-cell area (3616 buffers, 3612 from hold repair and 4 on the reset pins, 299.6 of 9904.2 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 67953 logic cells are SLVT (0.00 % of all 157114 cells, limit 25 %)
   MISS utilization: floorplan 52.71 % (start 54 % within 0.5 points), listed in signoff/misses.txt; final 56.59 %
   PASS power: idle 12.7 % of full load, 1.475 mW against 11.637 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef); full load 11.637 mW against the limit of 12.44 mW
   PASS clock_gates: all 494 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.1%)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 337.9 ps (core_clk func), skew at most 34.8 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped, 1 listed misses (signoff/misses.txt)
   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS scan: 8 chains of 88 1485 1486 1486 1486 1486 1486 1486 flops, 10489 in all, each shifted 1614 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440002
   PASS hold_area: 3.03 % of standard-cell area (3616 buffers, 3612 from hold repair and 4 on the reset pins, 299.6 of 9904.2 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 67953 logic cells are SLVT (0.00 % of all 157114 cells, limit 25 %)
   MISS utilization: floorplan 52.71 % (start 54 % within 0.5 points), listed in signoff/misses.txt; final 56.59 %
   PASS power: idle 11.7 % of full load, 1.775 mW against 15.133 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef); full load 15.133 mW against the limit of 15.95 mW
   PASS clock_gates: all 494 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.3%)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 337.9 ps (core_clk func), skew at most 34.8 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped, 1 listed misses (signoff/misses.txt)

The floorplan's utilization is the one listed miss (signoff/misses.txt):
52.71% against 54% within 0.5 points, because the outline is release
1.0's and the clock gating took 4.2% of the cell area out of the
synthesized netlist. ``make signoff-scripts-bad`` on the same layout saw
all 12 bad cases fail as they must, the two new ones among them: every
RTL gate whose registers keep their own enables held open (full load
15.566 mW against 12.44) and the walk gate held open (named as the one
gate of 494 that never closed).

3. Figures
==========

The main figures of the release run are listed below for each grade,
beside release 1.2's.

=============================================== ================== ================== ==================
Figure                                          0.8 GHz            1.0 GHz            Release 1.2
=============================================== ================== ================== ==================
standard-cell power, sustained workload, SS     11.637 mW          15.133 mW          15.553, 19.937 mW
the same against release 1.2                    74.8%              75.9%
idle over full-load cell power                  12.7%              11.7%              8.0%, 7.5%
SRAMs, abstract model, full load                18.524 mW          23.412 mW          27.490, 36.760 mW
sign-off power on the workload (with SRAMs)     81.9 mW            101.8 mW           93.6, 115.7 mW
setup slack, func, SS                           +272.4 ps          +22.4 ps           +270.1, +20.1 ps
setup slack, shift, SS                          +6.81 ns           +6.81 ns           +6.77 ns
hold slack, every mode and corner               +8.0 ps            +8.0 ps            +6.4 ps
clock-gate enables, setup and hold, worst       +298.4, +55.0 ps   +48.4, +55.0 ps
clock latency and skew, SS (sign-off)           297 ps, 35.2 ps    same               270 ps, 22.8 ps
insertion and skew, flops and SRAM pins, SS     337.9 ps, 34.8 ps  same               304.2 ps, 25.9 ps
port skew                                       18.1 ps            same               12.6 ps
static drop, SRAMs at 3 and 3.75 mW             1.35% (8.5 mV)     1.66% (10.5 mV)    1.50%, 1.86%
hold-buffer area                                3.03%              same               3.72%
SLVT share of placed logic cells                0%                 same               0%
utilization, floorplan and final                52.71%, 56.59%     same               54.03%, 58.11%
synthesized standard cells                      56,400             same               63,066
clock gates                                     494                same               42
placed cells, spares and ties included          67,953             same               74,231
die area                                        26,988.6 um2       same               26,988.6 um2
DRC markers judged, router violations           0, 0               same               0, 0
coverage, lines and branches                    99.7%, 99.7%       same               99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20 same               30 of 30, 19 of 20
bench runs on the RTL at the grade's clock      12 of 12           12 of 12           12 of 12
=============================================== ================== ================== ==================

The power check's figures are the standard cells' over the window of
sustained load (580 to 8,080 ns at 0.8 GHz, 478 to 6,478 ns at 1.0 GHz),
with the sign-off parasitics, and the SRAMs' by their abstract Liberty
model alone. The sign-off command's ``power_mw`` takes the whole
workload run (8,827 and 7,137 ns), reset and drain included, so its
cells read lower (10.95 and 13.59 mW), and adds the configurations'
``[power]`` assumption of 3.0 or 3.75 mW for each of the 18 macros to
the SRAMs' model (macro power 71.0 and 88.2 mW). Both are estimates,
because the SRAMs are abstract models.

4. Views, clocks and drop-in
============================

``make views`` built every view from the final database, with the core
clock at 1.0 ns, and read each back.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 157132 cell instances as in the DEF
   PASS netlist: 157132 cells, 967 ports, 10489 of 10489 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 517 inputs, hold on 515, clock-to-output on 424 outputs, 24 inputs unchecked
   PASS spef slow: 69262 nets, 593 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 69262 nets, 593 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object

``make clock-report`` gave the arrivals below (func mode).

.. code-block:: text

   clock      corner sinks   count  earliest    latest      skew
   core_clk   SS     flops   10401     303.1     337.9      34.8
   core_clk   SS     srams      36     306.8     332.6      25.8
   core_clk   SS     all     10437     303.1     337.9      34.8
   fab_clk    SS     flops      88     118.2     121.8       3.6
   fab_clk    SS     all        88     118.2     121.8       3.6
   core_clk   FF     flops   10401     170.9     204.3      33.4
   core_clk   FF     srams      36     175.6     196.6      21.0
   core_clk   FF     all     10437     170.9     204.3      33.4
   fab_clk    FF     flops      88      66.2      69.7       3.5
   fab_clk    FF     all        88      66.2      69.7       3.5
   SRAM inputs                FF       2588      17.2  u_sequencer.send_q[13]$_SDFFE_PP0P_/QN to u_slice.u_bank1_odd_hi.u_macro/raddr_in[3]
   flops after SRAMs          FF        322     173.6  u_slice.u_bank1_even_hi.u_macro/rdata_out[43] to u_sequencer.s3_even[107]$_DFFE_PP_/D

``make dropin`` compared the abstract LEF with that of release 1.0,
rebuilt from commit 71dfa08. That build (``make dropin-reference``) was
started by hand in the same clone at 03:59, while the sign-off ran, and
``make dropin`` then found it up to date.

.. code-block:: text

   LEF MATCH: 969 pins, outline 134.352 x 200.88

The pictures doc/release_1_3_layout.png, doc/release_1_3_clock.png,
doc/release_1_3_routing.png and doc/release_1_3_spares.png, with the
table doc/release_1_3_routing.txt, were drawn by ``make pictures`` from a
layout whose final DEF equals this run's, and
doc/release_1_3_metal_test_spares.png from the test patch on it
(``make metal-test``). No view is committed.

5. Not run or not judged
========================

The sign-off DRC deck ran on 59 of the die's 294 windows, as in every
release. Power and IR rest on the abstract SRAM models. The hand-off
views were built and read back, but ``make views-compare`` was not run.
The sign-off bench, gate-level simulation and mutants run at 1.25 ns in
both configurations; at 1.0 ns the project's bench_clock check runs the
bench on the RTL, and the power check runs the netlist. Sign-off mutant
91 (the walk clock-gate enable held open) survives the RTL bench; the
clock-gate check on the netlist catches that fault.
