.. ===========================================================================
.. release_1_0.rst: release run of Wakefield-DQ 1.0
.. ===========================================================================

===========
Release 1.0
===========

1. Run
======

Release 1.0 is commit 71dfa08. ``make signoff SIGNOFF_ARGS=--release
THREADS=8 FLOW_THREADS=8`` ran from a clean clone of that commit, with
an empty build folder and an empty home folder, from 08:16 to 08:56 (40
minutes), and ended with exit code 0. ``make views views-compare
clock-report image`` then ran on the same layout in 2 minutes 11
seconds, also with exit code 0.

A first try of the release run passed ``--record`` together with
``--release``. The sign-off command refuses that pair, because a
release compares its figures with the record instead of writing it,
and ended SIGNOFF ERROR at once. The run was started again from an
empty build folder with ``--release`` alone, and it compared its figures
with runs/signoff.csv, which the closing run at 14d5de8 had written
(Closing Sign-off Run).

The final DEF of the release run is the same file, byte for byte, as
that of the closing run, and so are the clock and power reports of the
two runs (Clock and Power Reports).

2. Verdict
==========

The lines of ``make signoff`` are listed below, one for the layout, one
for the sign-off command and one for each project check.

.. code-block:: text

   PASS layout: synthesis to GDS
   PASS signoff: SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan: 8 chains of 80 1480 1481 1481 1480 1481 1481 1481 flops, 10445 in all, each shifted 1609 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.39 % of standard-cell area (4299 buffers, 4295 from hold repair and 4 on the reset pins, 350.2 of 10320.6 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74792 logic cells are SLVT (0.00 % of all 165049 cells, limit 25 %)
   PASS utilization: floorplan 54.17 % (start 54 % within 0.5 points); final 58.18 %
   PASS power: idle 7.0 % of full load, 1.088 mW against 15.498 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 280.8 ps (core_clk func), skew at most 27.3 ps (core_clk func) at SS, limits 350 and 80 ps
   7 passed, 0 failed, 1 skipped

The last lines of the sign-off report are listed below. The record
check compared 26 figures with runs/signoff.csv and passed.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1883 s
   PASS  exceptions   3 of 3 items passed, 1884 s
   PASS  sdc          21 of 21 items passed, 1885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS wakefield_dq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The main figures of the release run are listed below.

=============================================== ==================
Figure                                          Release run
=============================================== ==================
setup slack, func, SS                           +144.2 ps
setup slack, shift, SS                          +6.88 ns
hold slack, every mode and corner               +9.0 ps
clock latency and skew, SS (sign-off)           245 ps, 26 ps
insertion and skew, flops and SRAM pins, SS     280.8 ps, 27.3 ps
clock slew at registers, TT                     27.0 ps
port skew                                       13.2 ps
static drop                                     2.38% (15.0 mV)
power on the workload, SS (with SRAMs)          93.6 mW
idle over full-load cell power                  7.0% (1.088 mW, 15.498 mW)
hold-buffer area                                3.39%
SLVT share                                      0%
die area                                        26,988.6 um2
utilization, floorplan and final                54.17%, 58.2%
synthesized standard cells                      63,115
placed cells (with tree, repair and hold)       74,792
DRC markers judged, router violations           0, 0
coverage, lines and branches                    99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20
drain decision, bench                           1 cycle
fill to first merged entry, bench               6 cycles
=============================================== ==================

4. Views
========

``make views`` built every view from the final database and read each
back. The lines of build/views/check.txt are listed below.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 165067 cell instances as in the DEF
   PASS netlist: 165067 cells, 967 ports, 10445 of 10445 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS spef slow: 76592 nets, 86 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 76592 nets, 86 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object

The Liberty models are compared with flat timing of the same ports
below, in ps, from ``make views-compare``. For each interface the row
gives the worst input setup and the latest output delay. The model
leaves out the clock uncertainty at inputs (30 ps on the core clock, 75
ps on the fabric clock) and the 5% late derate at outputs, and once
both are added back it comes within 0.9 ps of flat timing at every port
(last column but one).

.. code-block:: text

   corner interface kind    model_ps   flat_ps  diff_ps at_top_gap_ps  port
   slow   west      setup      340.2     370.2    -30.0           0.3  replay_ready
   slow   west      output     736.9     773.2    -36.4           0.9  drain_age[12]
   slow   south     setup      140.1     170.1    -30.0           0.0  stchk_valid
   slow   south     output     562.1     589.6    -27.4           0.7  stchk_ready
   slow   north     setup      388.8     463.8    -75.0           0.5  ahb_haddr[11]
   slow   north     output     287.6     301.7    -14.1           0.3  ahb_hreadyout
   fast   west      setup      157.8     187.8    -30.0           0.1  replay_ready
   fast   west      output     395.8     415.4    -19.6           0.4  drain_age[12]
   fast   south     setup       58.5      88.5    -30.0           0.0  stchk_valid
   fast   south     output     333.6     350.0    -16.4           0.4  stchk_ready
   fast   north     setup      195.6     270.5    -75.0           0.4  ahb_haddr[11]
   fast   north     output     148.5     155.8     -7.3           0.1  ahb_hreadyout

The layout picture in doc/ was drawn again from this layout by ``make
image``. No view is committed.

5. Not run or not judged
========================

The DRC deck ran on 59 of the die's 294 windows, and 50,650 markers in
13 rules that stock blocks also break were not judged. ASAP7 has no LVS
deck and no antenna rules: the GDS's metal and vias were traced to the
cells' pins, and no device was extracted. Power and drop rest on the
abstract SRAM models and are estimates, and the activity comes from
runs without cell delays, so glitch power is left out. Equivalence holds
with ``scan_en`` at 0 and the scan outputs left out. Mutant 91, the walk
clock-gate enable held open, changes no port and survives. The Liberty
models were not compared with flat timing for hold or the early
clock-to-output arcs, and ``make views-bad`` and ``make bench-bad`` were
not part of this run (``make bench-bad`` runs in CI). No sign-off fault
is listed in the configuration, and the check of hierarchy levels does
not apply to a flat block.

6. Further draws
================

After the release run, the sign-off command drew other sampled points
on the released layout (``--seed``, each with its own output folder).
Four more draws of the DRC deck (seeds 2 to 5) each ran on 59 windows
and passed, with 48,195 to 49,651 markers in the 13 rules that stock
blocks also break. A second draw of mutants (seed 2) passed its limits
but left six mutants alive, listed below.

.. code-block:: text

   survivor 12 (all): rtl/wakefield_dq.sv:600: u_store_check.drain_open stuck at 1
   survivor 19 (all): rtl/dq_sequencer.sv:429: the value after 'filled_here[p] <= 1'b1;' inverted, in the logic of u_sequencer.g_thread[3].filled_here
   survivor 22 (all): rtl/dq_sequencer.sv:414: 'verdict_pos[1][7:0] == p' stuck at 0 in 'placed_here & verdict_defer[1] & (verdict_pos[1][7:0] == p)', in the logic of u_sequencer.g_thread[0].g_pos[230].alloc1
   survivor 28 (all): rtl/dq_sequencer.sv:425: bit 0 of a constant inverted in 'end else if (alloc0) begin', in the logic of u_sequencer.g_thread[2].filled_here
   survivor 100 (control): rtl/dq_store_check.sv:298: u_store_check.placed_low[25] stuck at 0
   survivor 109 (control): rtl/dq_store_check.sv:215: 'commit_index[0] == e' stuck at 1, in the logic of u_store_check.g_entry[21].commit0

Commit 5fb3073 adds bench checks for them and changes nothing else: an
exact check of ``drain_ready`` against the write-queue rule in every run,
a root on every slice position of every thread on both lanes
(``+test=full``), and a CAM filled by lane 0 stores with each one checked
(``+test=stores``). With it the second draw is caught 30 of 30 and 20 of
20, the default draw stays at 30 of 30 and 19 of 20, and coverage at
99.7% of lines and branches. The recorded bench figures are unchanged.
The release run itself was made with the bench of 71dfa08.
