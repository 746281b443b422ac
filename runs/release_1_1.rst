.. ===========================================================================
.. release_1_1.rst: release run of Wakefield-DQ 1.1
.. ===========================================================================

===========
Release 1.1
===========

1. Run
======

Release 1.1 is commit 4320401. It signs off one layout at two speed
grades, with the core clock at 0.8 GHz (signoff/wakefield_dq.toml) and at
1.0 GHz (signoff/wakefield_dq_1g.toml), as the 1.0 GHz Speed Grade
record describes. ``make signoff SIGNOFF_ARGS=--release THREADS=8
FLOW_THREADS=8`` ran from a clean clone of that commit, with an empty
build folder and an empty home folder, from 13:09 to 14:35 (85
minutes), and ended with exit code 0. It built the layout once, ran the
sign-off command with the release bars for each configuration, and ran
the project checks at each grade's clock. ``make views clock-report
dropin`` then ran on the same layout, also with exit code 0.

signoff/pending was empty. The record check of each configuration
compared its figures with runs/signoff.csv, which the closing run at
f75baa7 had written (1.0 GHz Speed Grade, section 5). The final DEF of
the release run is the same file, byte for byte, as that of the closing
run.

A first start of the release run at commit 6a86609 was stopped during
the first sign-off run, after its layout, to add the project check that
runs the bench at each grade's clock (bench_clock), and was started again
at 4320401. That commit changes no input of the layout.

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
   PASS scan: 8 chains of 80 1480 1481 1481 1480 1481 1481 1481 flops, 10445 in all, each shifted 1609 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.24 % of standard-cell area (4095 buffers, 4091 from hold repair and 4 on the reset pins, 331.7 of 10249.6 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74295 logic cells are SLVT (0.00 % of all 164617 cells, limit 25 %)
   PASS utilization: floorplan 53.96 % (start 54 % within 0.5 points); final 57.91 %
   PASS power: idle 7.1 % of full load, 1.099 mW against 15.590 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 288.8 ps (core_clk func), skew at most 29.2 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped
   == project checks at the grade of wakefield_dq_1g
   PASS bench_clock: 12 of 12 bench runs pass on the RTL with the core clock at 1.0 ns
   PASS scan: 8 chains of 80 1480 1481 1481 1480 1481 1481 1481 flops, 10445 in all, each shifted 1609 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.24 % of standard-cell area (4095 buffers, 4091 from hold repair and 4 on the reset pins, 331.7 of 10249.6 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74295 logic cells are SLVT (0.00 % of all 164617 cells, limit 25 %)
   PASS utilization: floorplan 53.96 % (start 54 % within 0.5 points); final 57.91 %
   PASS power: idle 6.5 % of full load, 1.298 mW against 19.996 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 288.8 ps (core_clk func), skew at most 29.2 ps (core_clk func) at SS, limits 350 and 80 ps
   8 passed, 0 failed, 1 skipped

The last lines of each sign-off report are listed below.

.. code-block:: text

   wakefield_dq:
   PASS  sdc          21 of 21 items passed, 1938 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   wakefield_dq_1g:
   PASS  sdc          21 of 21 items passed, 1937 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS wakefield_dq_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The main figures of the release run are listed below for each grade.
The layout, and so every figure that does not depend on the period, is
the same at both.

=============================================== ================== ==================
Figure                                          0.8 GHz            1.0 GHz
=============================================== ================== ==================
setup slack, func, SS                           +286.1 ps          +36.1 ps
setup slack, shift, SS                          +6.80 ns           +6.80 ns
hold slack, every mode and corner               +6.8 ps            +6.8 ps
clock latency and skew, SS (sign-off)           248 ps, 27 ps      same
insertion and skew, flops and SRAM pins, SS     288.8 ps, 29.2 ps  same
clock slew at registers, TT                     26.8 ps            same
port skew                                       15.4 ps            same
static drop, SRAMs at 3 and 3.75 mW             1.50% (9.5 mV)     1.86% (11.7 mV)
power on the workload, SS (with SRAMs)          93.7 mW            115.7 mW
idle over full-load cell power                  7.1%               6.5%
hold-buffer area                                3.24%              same
SLVT and LVT share of logic cells               0%, 9.6%           same
die area                                        26,988.6 um2       same
utilization, floorplan and final                53.96%, 57.9%      same
synthesized standard cells                      62,645             same
placed cells (with tree, repair and hold)       74,295             same
DRC markers judged, router violations           0, 0               same
coverage, lines and branches                    99.7%, 99.7%       same
mutants, all and control                        30 of 30, 19 of 20 same
bench runs on the RTL at the grade's clock      12 of 12           12 of 12
drain decision, bench                           1 cycle            same
fill to first merged entry, bench               6 cycles           same
=============================================== ================== ==================

4. Views, clocks and drop-in
============================

``make views`` built every view from the final database, with the core
clock at 1.0 ns, and read each back. The lines of build/views/check.txt
are listed below.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 164635 cell instances as in the DEF
   PASS netlist: 164635 cells, 967 ports, 10445 of 10445 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS spef slow: 76093 nets, 86 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 76093 nets, 86 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object

``make views-compare`` then ran on the same views, with exit code 0.
The Liberty models are compared with flat timing of the same ports
below, in ps, with the core clock at 1.0 ns. As in release 1.0, the
models leave out the clock uncertainty at inputs and the 5% late derate
at outputs, and once both are added back they come within 0.9 ps of flat
timing at every port (last column but one).

.. code-block:: text

   corner interface kind    model_ps   flat_ps  diff_ps at_top_gap_ps  port
   slow   west      setup      157.2     187.2    -30.0           0.4  replay_ready
   slow   west      output     619.5     650.1    -30.5           0.9  drain_age[13]
   slow   south     setup       46.6      76.7    -30.0           0.0  stchk_valid
   slow   south     output     492.4     516.6    -24.2           0.8  stchk_rsp_data[58]
   slow   north     setup      518.2     593.2    -75.0           0.8  ahb_haddr[11]
   slow   north     output     304.9     320.0    -15.1           0.2  ahb_hreadyout
   fast   west      setup       68.4      98.4    -30.0           0.2  replay_ready
   fast   west      output     338.7     355.4    -16.7           0.4  replay_valid[0]
   fast   south     setup        7.3      37.4    -30.0           0.0  stchk_valid
   fast   south     output     272.8     286.2    -13.4           0.4  stchk_ready
   fast   north     setup      232.2     307.1    -75.0           0.6  ahb_haddr[11]
   fast   north     output     156.2     163.9     -7.7           0.1  ahb_hreadyout

``make clock-report`` gave the arrivals listed below at SS and FF (the
func mode; shift mode gives the same). They are the same at both grades.

.. code-block:: text

   clock      corner sinks   count  earliest    latest      skew
   core_clk   SS     flops   10365     259.6     288.8      29.2
   core_clk   SS     srams      36     261.2     285.6      24.4
   core_clk   SS     all     10401     259.6     288.8      29.2
   fab_clk    SS     flops      80     119.5     121.3       1.9
   fab_clk    SS     all        80     119.5     121.3       1.9
   core_clk   FF     flops   10365     150.1     174.2      24.2
   core_clk   FF     srams      36     148.1     165.3      17.2
   core_clk   FF     all     10401     148.1     174.2      26.1
   fab_clk    FF     flops      80      65.0      69.3       4.3
   fab_clk    FF     all        80      65.0      69.3       4.3
   
   hold                       corner   pins     slack  worst path
   SRAM inputs                FF       2588      13.5  u_store_check.queue_data[241]$_DFFE_PP_/QN to u_store_check.u_store_data.u_macro/wdata_in[49]
   flops after SRAMs          FF        322     173.4  u_store_check.u_store_data.u_macro/rdata_out[10] to u_store_check.stchk_rsp_data[10]$_DFFE_PP_/D

``make dropin`` built release 1.0 from commit 71dfa08 in the build
folder and compared its abstract LEF with the new one.

.. code-block:: text

   LEF MATCH: 969 pins, outline 134.352 x 200.88

The pictures doc/release_1_1_layout.png, doc/release_1_1_clock.png and
doc/release_1_1_routing.png, with the table doc/release_1_1_routing.txt,
were drawn by ``make pictures`` from this layout, and those of release
1.0 from the layout of its release run. No view is committed.

5. Not run or not judged
========================

The DRC deck ran on 59 of the die's 294 windows. ASAP7 has no LVS deck
and no antenna rules: the GDS's metal and vias were traced to the cells'
pins, and no device was extracted. Power and drop rest on the abstract
SRAM models and are estimates, and the activity comes from runs without
cell delays, so glitch power is left out. The sign-off command runs the
bench, the gate-level runs and the mutants at the 1.25 ns of design.json
in both configurations; at 1.0 ns the bench ran on the RTL (bench_clock)
and on the final netlist only for the idle and workload windows of the
power check. Equivalence holds with ``scan_en`` at 0 and the scan outputs
left out. Mutant 91, the walk clock-gate enable held open, changes no
port and survives. The Liberty models were not compared with flat timing
for hold or the early clock-to-output arcs. ``make views-bad``, ``make
bench-bad``, ``make signoff-scripts-bad`` and ``make dropin-bad`` were
not part of this run; ``make bench-bad`` runs in CI, and the project
checks' bad cases were run at both grades on the same layout before it
(each of the ten fails as it must, after the SLVT case was moved off the
port buffers at d5dd411).
