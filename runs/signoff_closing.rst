.. ===========================================================================
.. signoff_closing.rst: closing sign-off run from a clean checkout
.. ===========================================================================

====================
Closing Sign-off Run
====================

1. Run
======

``make signoff SIGNOFF_ARGS=--record THREADS=8 FLOW_THREADS=8`` ran from
a clean clone of commit 14d5de8, with an empty build folder and an empty
home folder, from 07:18 to 07:57 (38 minutes). It synthesized the RTL,
ran the layout through the ECO stage to GDS, ran the sign-off command
and then the project's checks. The commit carries the locked limits with
the die-area goal, the ECO stage, the RTL change for review case R17 and
the bench cases for R14 to R17.

The layout ended with the same final DEF, byte for byte, as a build of
the same inputs in the working folder. The ECO stage found nothing to
repair (``ECO: nothing to repair``) and passed the routed database on
unchanged.

2. Verdict
==========

The sign-off command ended SIGNOFF PASS, with 28 checks passed and six
not applicable. The last lines of its report are listed below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  clocks       16 of 16 items passed, 1762 s
   PASS  exceptions   3 of 3 items passed, 1762 s
   PASS  constrained  19 of 19 items passed, 1762 s
   PASS  sdc          21 of 21 items passed, 1763 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wakefield_dq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed, and clock-path slew was not applicable,
since no mode sets a clock-path slew limit. The lines of ``make
signoff-scripts`` are listed below.

.. code-block:: text

   PASS scan: 8 chains of 80 1480 1481 1481 1480 1481 1481 1481 flops, 10445 in all, each shifted 1609 cycles
   PASS reset_x: control outputs known for 500 core cycles after reset, with 3 lanes deferred, 3 entries replayed, 2 check responses, 5 bus transfers, ID 57440001
   PASS hold_area: 3.39 % of standard-cell area (4299 buffers, 4295 from hold repair and 4 on the reset pins, 350.2 of 10320.6 um2, limit under 10 %)
   PASS slvt_share: 0.00 % of 74792 logic cells are SLVT (0.00 % of all 165049 cells, limit 25 %)
   PASS utilization: floorplan 54.17 % (start 54 % within 0.5 points); final 58.18 %
   PASS power: idle 7.0 % of full load, 1.088 mW against 15.498 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   N/A clock_slew: func sets no clock-path slew limit (set_max_transition -clock_path); shift sets no clock-path slew limit (set_max_transition -clock_path)
   PASS clock_tree: insertion at most 280.8 ps (core_clk func), skew at most 27.3 ps (core_clk func) at SS, limits 350 and 80 ps
   7 passed, 0 failed, 1 skipped

The make target itself still ended with an error. Its sign-off step
compared the whole verdict line, which also names the design and the
counts, with ``SIGNOFF PASS``, and printed ``FAIL signoff`` for a
passing verdict. The step now compares the first two words (commit
47ce96b), and was tried on a passing, an open, a failing and a
misspelt verdict line. The run therefore does not stand as one
``make signoff`` that passes, and the release run repeats it at the
release commit (Release 1.0).

3. Figures
==========

The main figures are listed below, next to those of the previous
passing run (Full Sign-off Runs, section 3), which read a layout of
commit 780db36 with the configuration of 449af7c. The figures were
written to runs/signoff.csv by this run.

=============================================== ================== ==================
Figure                                          Previous run       Closing run
=============================================== ================== ==================
setup slack, func, SS                           +128.3 ps          +144.2 ps
setup slack, shift, SS                          +6.88 ns           +6.88 ns
hold slack, every mode and corner               +8.7 ps            +9.0 ps
clock latency and skew, SS (sign-off)           268 ps, 24 ps      245 ps, 26 ps
clock slew at registers, TT                     28.1 ps            27.0 ps
port skew                                       12.6 ps            13.2 ps
static drop                                     2.38% (15.0 mV)    2.38% (15.0 mV)
power on the workload, SS (with SRAMs)          93.4 mW            93.6 mW
die area                                        not judged         26,988.6 um2
synthesized standard cells                      62,302             63,115
placed cells (with tree, repair and hold)       74,387             74,792
utilization, floorplan and final                54.06%, 58.2%      54.17%, 58.2%
DRC markers judged, router violations           0, 0               0, 0
coverage, lines and branches                    99.7%, 99.7%       99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20 30 of 30, 19 of 20
insertion and skew, flops and SRAM pins, SS     304.2 ps, 26.6 ps  280.8 ps, 27.3 ps
hold-buffer area                                3.53%              3.39%
idle over full-load cell power                  7.3%               7.0%
drain decision, bench                           not measured       1 cycle
fill to first merged entry, bench               6 cycles           6 cycles
=============================================== ================== ==================

The previous run's hold-buffer area counted only the buffers of hold
repair. This run's also counts the four on the reset pins.

4. Not checked
==============

The DRC deck ran on 59 of the die's 294 windows, and 50,650 markers in
13 rules that stock blocks also break were not judged. ASAP7 has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted. Power and drop rest on the abstract SRAM models
and are estimates, and the activity comes from runs without cell delays,
so glitch power is left out. Equivalence holds with ``scan_en`` at 0 and
the scan outputs left out. Mutant 91, the walk clock-gate enable held
open, changes no port and survives.
