.. ===========================================================================
.. input_isolation.rst: idle power with the input noise, isolation, runs
.. ===========================================================================

===============
Input Isolation
===============

1. Idle power with the input noise
==================================

The locked bench's idle test now keeps its input noise on through the
power window: the pins of links that transfer nothing (drain tags and
entries, fill data, thread and ID, check address, age, mask and thread,
retire and replay-miss fields, 467 data pins on the base block) carry
random values in every cycle, as in every other run. Release 1.5's
layouts of both blocks were built again from 9a4736d (eight threads;
base final DEF sha256 6abf1b89b6e0, equal to the release run's), and the
power check (``make signoff-check-power``) ran on them with the old and
the new bench, each with the flow's parasitics (build/flow/final.spef).
The full-load window does not change, since the workload test always
had the noise.

=============================== ============ ============ ============
Idle share, flow parasitics     Base, 0.8    Base, 1.0    Deep, 0.8
                                GHz          GHz          GHz
=============================== ============ ============ ============
idle, inputs still (old bench)  1.467 mW     1.763 mW     2.247 mW
idle, inputs toggling           2.215 mW     2.698 mW     2.688 mW
full load                       11.890 mW    15.459 mW    16.189 mW
share, inputs still             12.3%        11.4%        13.9%
share, inputs toggling          18.6%        17.5%        16.6%
=============================== ============ ============ ============

All three were over the limit of 15%. The release run of release 1.5,
with the sign-off parasitics, had given 12.5%, 11.5% and 14.1% with the
old bench.

2. Where the noise goes
=======================

``scripts/power_breakdown.tcl`` split the base block's idle window at
0.8 GHz by component, with the old and the new bench, on the same
layout, and each instance's power was compared. The noise added
0.75 mW, all of it in the cells on the input paths: 0.34 mW in hold
buffers, 0.29 mW in port buffers, 0.08 mW at the registers' data pins
and 0.05 mW in repair buffers of the long input wires. The hold buffers sit on the
input paths because the minimum input delay is 0 at the mean clock
arrival, and the flow's hold repair had put them on the port nets,
before the port buffers. By port group the noise cost 1.5 to 1.9 uW a
pin, the registers included: 0.38 mW on the 256 entry pins, 0.13 mW on
the tags, 0.10 mW on the fill data and 0.11 mW on the store-check
fields. ``drain_entry0[5]``,
for example, passed two hold buffers, its port buffer and a register
input, 1.06 uW in all.

3. Isolation
============

Every data bit of those links now passes an AND gate with the enable of
the register that takes it (``rtl/dq_isolate.sv``; Specification,
section 10.2), 467 gates on the base block and 469 on the deep one. The
layout stands each gate and its port buffer at the pin and keeps the two
nets before the gate out of every repair (``flow/isolation.tcl``), so
that hold buffers go on the gated wire. The floorplan check's new item,
isolation_gates, holds every gate within 10 um of its pin and driven by
its port buffer alone; the bad case moves one entry gate to the core's
centre and is caught (67.4 um from the pin). On the first try the
script took the valid pins, which drive the gates' enables, for data
pins and stopped (``port replay_miss_valid drives 2 gates and 1 other
loads``); it now names a gate's port by the gate's data input. At
placement the legalizer left seven gates 5.1 to 5.2 um from their pins,
so the check's reach is 10 um.

The bench passed all 16 items, the placed netlist was proved equal to
the RTL, and the RTL to release 1.3's netlist (``make equiv-release``).
Synthesis of the new RTL gave 55,456 cells against release 1.5's 56,400,
the gates included: the mapping of the whole design changed. The
base's floorplan therefore starts at 53.79%, 0.21 points below 54%, on
release 1.5's outline, and is listed in signoff/misses.txt; refitting
the outline would move every pin. The deep block starts at 54.23%.

The first layout of the isolation netlist gave, with the flow's
parasitics, idle shares of 14.4%, 13.4% and 14.5%, but a full load of
16.122 mW at 1.0 GHz against 15.95 mW, and with the sign-off parasitics
(recording runs, section 5) its clock tree read 352.7 ps of insertion
against 350. The tree had one buffer level more than release 1.5's: the
walk gate's branch seven levels against six, the store-check gate's
likewise, and level balancing padded every other path to match, so the
trunk to the inferred gates took seven buffers against five or six.
Two changes were tried at the trial (``make trial``, clock tree before
routing): without level balancing the tree read 350.4 ps, and with leaf
clusters of 32 sinks against 24 it read 332.3 ps. The second was kept
(``flow/wakefield_dq.cfg.tcl``) and finished at 338.7 ps, skew 37.3 ps,
idle 14.2% at 0.8 GHz and full load 12.323 and 16.005 mW with the
flow's parasitics. The same flow gave the same final DEF at six and
eight threads (sha256 51f85eb06b94).

The deep block's first layout of the isolation netlist failed the
clock-tree check twice over: 14 sinks (``u_dq.u_sequencer.s2_pos``)
stood behind a gate that synthesis had inferred behind the walk gate,
against a limit of one gate, and the latest arrival was 389.3 ps, the
tree 9 to 12 cells deep against 8 to 11 before. The sequencer's s2
registers now join those that get no synthesis gate on the deep block
(``mk/synth.mk``). On that netlist the trial read 355.1 ps and the
routed tree 350.1 ps, one gate level, idle 15.0% with the flow's
parasitics. The latest sinks stood behind the map-group gates, and the
stage from the pin to the first buffer took 14.9 ps, since CTS had put
the BUFx12f at ``core_clk`` 12.4 um from the pin. The attempts are
given below, each from the same placement.

=============================================== ============ =========
Tree of the deep block                          Trial, SS    Routed
=============================================== ============ =========
clusters of 24 sinks, 40 um (as before)         355.1 ps     350.1 ps
clusters of 32 sinks                            382.3 ps     not run
clusters of 24 sinks, 60 um                     377.3 ps     not run
clusters of 16 sinks                            374.4 ps     not run
no level balancing                              skew 83 ps   not run
latest path's buffers sized up, one at a time   353.1 ps     not run
pin buffer at the pin, isolated port buffers    348.3 ps     340.5 ps
BUFx2 RVT
=============================================== ============ =========

Larger or smaller clusters added a buffer level, as on the base block
in the other direction. Sizing up stopped after one buffer, since every
further step left the latest arrival where it was, and the tree builder
without level balancing reported 83 ps between its registers, over the
skew limit of 80 ps. The pin buffer now stands at the pin
(``clock_pin_buffer_at_pin``), and the isolated ports' buffers become
BUFx2 RVT once the tree is built (``isolation_port_buffer``): each
drives only the gate beside it and toggles with its pin at idle, and
the BUFx3 LVT of port buffering took 0.162 mW at idle against 0.112 mW.
The base block's final DEF did not change with the new steps, which its
settings leave off.

4. Metal test
=============

CI's metal step failed on the first isolation layout: the test patch
put its complemented reset on the net of an x1 inverter with nine
spare-cell loads, and the walk gate's enable path then missed setup at
1.0 GHz by 26.6 ps (flow timing of the same path before the patch:
+89.7 ps). Each load that the patch adds to a twin now counts 2 um of
wire divided by the size of the twin's driver
(``scripts/eco/patch.py``). On the same layout the test patch then met
setup by +22.7 ps at 1.0 GHz and +272.7 ps at 0.8 GHz and hold by
+5.3 ps, and ``make metal-test-bad`` still found the added cell. On
the final base layout of section 3 (leaf clusters of 32) the test patch
used 38 spares, 4 of them flops, touched 81 nets, equalled the changed
synthesis at all 14,491 compare points, and met setup by +21.4 ps at
1.0 GHz and +271.4 ps at 0.8 GHz and hold by +6.6 ps in functional mode
and +2.6 ps in shift mode; its bad case was found.

5. Sign-off runs
================

Each configuration was run with ``--record`` on the layouts built from
the files of ed9291e at eight threads, in the working build folder
(base final DEF sha256 51f85eb06b94, deep b6cb40b8ddf6), and ``make
signoff-checks`` followed for each grade. Commit 2f4b99e adds the
record, runs/signoff.csv. A first try with ``--release --record`` was
refused (``CI and releases compare figures with the record; write it in
a run of your own``). The first recording runs of the first base layout
passed the sign-off command but failed the project's clock-tree check
at 352.7 ps (section 3), and the deep block's first layout failed it at
389.3 ps with a gate in series; both were laid out again and run again.

.. code-block:: text

   wakefield_dq       SIGNOFF PASS, 28 passed; record: 26 figures written, not compared
   PASS  slack        setup +278.6 ps (stchk_valid to u_store_check.c1_addr[2]), hold +0.089 ps (shift, FF, core_rst_n to its synchronizer)
   PASS  ir           VDD 0.713 % (4.5 mV), VSS 1.194 % (7.52 mV)
   PASS  mutants      30 of 30, control 18 of 20, survivors 91 and 100
   figures: synth_cells=55456 cell_area_um2=9720.6 wire_length_um=621709 power_mw=82.306
   wakefield_dq_1g    SIGNOFF PASS, 28 passed
   PASS  slack        setup +28.6 ps, hold +0.089 ps
   PASS  ir           VDD 0.894 % (5.63 mV), VSS 1.473 % (9.28 mV)
   figures: power_mw=102.257
   wakefield_dq_deep  SIGNOFF PASS, 28 passed
   PASS  slack        setup +109.7 ps (drain_valid[0] to u_dq.u_capture.in_valid[0]), hold +9.3 ps (FF)
   PASS  ir           VDD 0.889 % (5.6 mV), VSS 1.106 % (6.97 mV)
   PASS  mutants      30 of 30, control 20 of 20
   figures: synth_cells=95927 cell_area_um2=15935.5 wire_length_um=996632 power_mw=136.246

The project checks passed at every grade, with the base block's
starting utilization listed as a miss.

.. code-block:: text

   == wakefield_dq (0.8 GHz)
   PASS hold_area: 3.17 % of standard-cell area (3844 buffers, ..., limit under 10 %)
   MISS utilization: floorplan 53.79 % (start 54 % within 0.2 points), listed in signoff/misses.txt; final 57.91 %
   PASS power: idle 14.3 % of full load, 1.732 mW against 12.090 mW (...); full load 12.090 mW against the limit of 12.44 mW
   PASS clock_gates: all 499 close in at least one run
   PASS clock_tree: insertion at most 338.7 ps, skew at most 37.3 ps at SS, ..., clock gates in series at most 2 (1436 sinks)
   == wakefield_dq_1g
   PASS power: idle 13.3 % of full load, 2.088 mW against 15.699 mW (...); full load 15.699 mW against the limit of 15.95 mW
   == wakefield_dq_deep
   PASS hold_area: 2.07 % of standard-cell area (3961 buffers, ...)
   PASS utilization: floorplan 54.32 % (start 54 % within 0.5 points); final 58.13 %
   PASS power: idle 14.8 % of full load, 2.404 mW against 16.271 mW (...)
   PASS clock_gates: all 598 close in at least one run
   PASS clock_tree: insertion at most 340.5 ps, skew at most 41.0 ps at SS, ..., clock gates in series at most 1 (15897 sinks)

The other lines (bench clock, scan, reset, SLVT) pass as in release
1.5. In the same build ``make dropin-reference views clock-report
dropin`` rebuilt release 1.5 from 174e9a7 and compared the abstracts
exactly (``LEF MATCH: 969 pins, outline 132.624 x 198.72``), ``make
equiv-release`` proved the RTL equal to release 1.3's netlist, and
``make metal-test metal-test-bad`` gave the figures of section 4.
``make views-compare`` found the models' boundary arcs within 5.1 ps of
flat timing at every port once the top's uncertainty and derate are
added (release 1.5: 0.5 ps), the largest at the slow corner on
``drain_valid[0]``.

``make views DESIGN=wakefield_dq_deep`` first failed its netlist check:
the repair had buffered ``scan_en`` with pairs of INVx8 on the way to
138 clock gates, and the check followed buffers alone (``clockgate$_10/SE
not driven from scan_en``). The check now follows inverters as well and
wants an even count of them (9b8c6ba), with a bad case that puts one
inverter before a gate's test enable. The deep block's views then
passed (598 gates enabled by ``scan_en``, LEF 173.664 x 259.200 um with
973 signal pins), so did the base's (499), and ``make views-bad``
caught every bad view on both blocks.

6. Mutants
==========

The base block's control mutants are 18 of 20 (at least 70%). Mutant
91 survives as before. Mutant 100 holds the enable of lane 1's entry
register (``u_capture.entry_q[1]``) at 1, so the register takes its
gated input in every cycle of the verdict clock. The register is read
only in the cycle after its lane's enable, when it holds the same value
either way, so no output shows the mutant. The clock-gate check does
not find it either: synthesis of the mutated RTL infers no gate for the
register (498 gates, all of which close). It is listed as a weakness.
The deep block's mutants are 30 of 30 and 20 of 20 in this draw.

7. CI
=====

``ci-early`` also runs ``signoff run signoff/wakefield_dq_deep.toml
--early`` on the deep block's synthesized netlist, after the base's two
grades on its placed DEF. On the isolation netlist: lock, sdc,
constrained (19 items) and exceptions passed, placement N/A on a
netlist, SIGNOFF PARTIAL, exit 0.

CI (``bash .ci/run`` on a clean clone with an empty home folder) at
a275185 passed 10 of 12 steps. Its function step failed because a
command of this session's own, stopping an earlier run, ended the bench
compile (``make exited with -15``); it says nothing of the design. Its
metal step failed as section 4 gives, and was repaired by 5388e43.

At the release commit 2f4b99e CI passed 12 of 12 steps in 21 minutes
(1,258 s). Its early step gave SIGNOFF PARTIAL for each base grade on
the placed DEF (4 passed) and for the deep block on its synthesized
netlist (exceptions, constrained and sdc passed; lock N/A in a clone
without the lock folder, placement N/A on a netlist).

A release run from a clean clone (``make signoff SIGNOFF_ARGS=--release
THREADS=8 FLOW_THREADS=8``, empty home folder) was started at 2f4b99e
and stopped at once, since ``make signoff`` wrote its first logs into a
build folder that a fresh clone does not have; 8e7bba3 makes the folders
first. Started again at 8e7bba3, it built both layouts in 10 minutes,
with final DEFs equal to those of section 5 (sha256 51f85eb06b94 and
b6cb40b8ddf6) and the same synthesized base netlist (3dda8e71edd5).
The run went on from 10:00 to 11:28 (88 minutes) with exit code 0. The
verdicts are given below.

.. code-block:: text

   PASS layout wakefield_dq: synthesis to GDS
   PASS layout wakefield_dq_deep: synthesis to GDS
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS signoff wakefield_dq_deep: SIGNOFF PASS wakefield_dq_deep: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared every figure with runs/signoff.csv (28 of 28
items on each configuration). The lock check is N/A in a clone without
the lock folder; ``signoff lock`` passes in the project. The project
checks gave the lines of section 5 at every grade, the base block's
utilization listed as a miss (8 passed, 1 skipped, 1 listed miss on
each base grade; 9 passed and 1 skipped on the deep block). Their
clock-gate lines, in full:

.. code-block:: text

   == project checks at the grade of wakefield_dq
   PASS clock_gates: all 499 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.8%)
   == project checks at the grade of wakefield_dq_1g
   PASS clock_gates: all 499 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.9%, workload 6.9%)
   == project checks at the grade of wakefield_dq_deep
   PASS clock_gates: all 598 close in at least one run (never closed by run: idle 0, workload 0, open edges: idle 0.6%, workload 4.4%)

The steps after the sign-off (drop-in, views, views-compare, clock stages, metal
test, equivalence with release 1.3) were not run in this clone; section
5 gives them from the working build, whose layouts are the same.

8. Not run or not judged
========================

The early sign-off of the deep block judges no taps, since CI does not
place it. The idle and full-load figures rest on the abstract SRAM
models. The sign-off runs of section 5 were made in the working build
folder with ``--record``. The deep block's metal test and views-compare
were not run. The router warned once on the deep block that
``scan_in[6]`` has metal on M5 at (140.22, 259.189) um, 11 nm inside the
north edge (DRT-9970, a block that abuts there); sign-off found no
violation, and the wire was left. The base block's routing logs hold no
such warning. The trial's reading
of the deep block's tree with sized-up buffers, and the variants of
section 3 marked not run, were judged at the trial alone.
