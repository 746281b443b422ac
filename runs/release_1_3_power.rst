.. ===========================================================================
.. release_1_3_power.rst: power measures of release 1.3 and their savings
.. ===========================================================================

=======================
Release 1.3 Power
=======================

1. Runs
=======

Release 1.3 must bring the standard cells' power on the sustained
workload to 80% of release 1.2's, 12.44 mW at 0.8 GHz and 15.95 mW at
1.0 GHz (Wakefield-DQ Specification, section 10.1). Each measure was
judged by a run of the whole flow to the final layout, followed by the
power check at 0.8 GHz and, where listed, at 1.0 GHz. The figures below
use the flow's own parasitics. The release run uses the sign-off
extraction, which read 2% lower at 1.0 GHz on the trial layout (15.458
against 15.749 mW), so the final figures are those of the release record.

========= ====================================================================
Run       Content
========= ====================================================================
1.2       release 1.2 release run (Power Baseline, in the runs)
power_e1  release 1.2 RTL; synthesis infers clock gates on enables of 8 bits
          or more, with no weight on power
power_e2  release 1.2 RTL; clock gates and a power weight of 1 on the
          workload's activity, gates where they pay
power_e3  as power_e2 with a weight of 3
power_e4  as power_e2 with BUFx8 roots in the clock tree
power_e5  RTL changes 5 to 7 (gates per SRAM port, per group of root and
          filled flags, and for the age order) on power_e2, with the spare
          plan of release 1.3
power_e6  RTL change 8 (rows and entries leave the unit gates) on power_e5
power_e7  BUFx8 roots on power_e6
power_e8  every clock gate's test enable on ``scan_en``, the release's
          content (a scan repair, not a power measure)
========= ====================================================================

2. Measures
===========

The table gives the standard cells' full-load power of each run and the
saving of its measure against the run it builds on. A measure that saved
nothing was taken out again.

=============================== ========= ======== ======== ========= ======== ==========
Measure                         Run       0.8 GHz  Saving   1.0 GHz   Saving   Kept
=============================== ========= ======== ======== ========= ======== ==========
none (release 1.2)              1.2       15.553            19.937
clock gates on enables alone    power_e1  15.308   -0.245   19.856    -0.081   no, power
                                                                               weight
                                                                               instead
clock gates, power weight 1     power_e2  12.968   -2.585   16.845    -3.092   yes
power weight 3                  power_e3  13.040   +0.072   16.913    +0.068   no
BUFx8 roots (on power_e2)       power_e4  12.862   -0.106   16.716    -0.129   as e7
RTL changes 5 to 7              power_e5  12.041   -0.927   not run            yes
RTL change 8                    power_e6  12.122   +0.081   15.749             yes, for
                                                                               insertion
BUFx8 roots (on power_e6)       power_e7  12.015   -0.107   15.622    -0.127   yes
test enables on ``scan_en``     power_e8  11.857   -0.158   15.422    -0.200   yes, for
                                                                               scan
=============================== ========= ======== ======== ========= ======== ==========

The folder of power_e5 was reused by power_e6 before its 1.0 GHz check,
so changes 5 to 8 together saved 1.096 mW at 1.0 GHz (16.845 to 15.749).

Clock gating on the enables alone saved little. Synthesis removed each
group's enable multiplexer, so the data pins of the gated registers now
followed buses that move every cycle (tracker logic +0.63 mW, flop data
+0.37 mW), and each of 1,112 gates had its own root buffer and leaves.
With the power weight, synthesis placed 440 gates where the workload's
activity showed that they pay, and kept the multiplexers elsewhere.

Changes 5 to 7 are measured together, and each register group's share is
read from the breakdown of power_e2 and power_e5 at 0.8 GHz. The root and
filled flags' clock pins fell from 0.330 to 0.050 mW (change 6), the age
order's from 0.310 to 0.037 mW (change 7), and the SRAMs' power of the
abstract model from 27.54 to 18.49 mW (change 5, which adds 16 gates).

The scan repair of power_e8 took the tie cell off each inferred gate's
test enable and changed the placement, and its figures moved by about
1%. It is kept because scan needs it, not for its saving. Change 8 costs 0.08 mW under load and raises idle power from 1.19 to
1.59 mW, because 366 inferred gates now hang on the free-running tree,
but it took the latest clock arrival at SS from 370 ps, over the limit
of 350, to 326 ps.

3. Clock gates
==============

The release layout has 494 clock gates, all ``ICGx1``: 91 from the RTL
(the 42 of release 1.2 less the 8 bank gates, plus 24 SRAM port gates,
32 map group gates and the age-order gate) and 403 inferred by
synthesis. Ten inferred gates stand behind an RTL gate (seven behind the
walk gate, two behind the verdict gate and one behind the store-check
gate), and no gate stands behind more than one. Synthesis ties the test
enable of its gates low, and the floorplan's scan swap moves each to
``scan_en``, which the floorplan check's scan-enable item confirms for all
494.

The sign-off timing of the 1.0 GHz configuration times the enable pin of
every gate as a setup and a hold endpoint in both modes, at SS, TT and
FF. On the release layout (the --record run of runs/signoff.csv, whose
final DEF equals the release run's) the worst enable slacks of the 494
gates are listed below.

============ ======= ========================= ===============================
Mode         Corner  Setup                     Hold
============ ======= ========================= ===============================
func         SS      +48.4 ps, SRAM read gate  +107.0 ps
                     of bank 1, odd half
func         FF      +191.3 ps                 +55.0 ps
shift        SS      +6.84 ns                  +107.0 ps
shift        FF      +7.15 ns                  +55.0 ps
============ ======= ========================= ===============================

Every SRAM port's gate opens on that port's own access, so the abstract
model sees as many edges as accesses: over the workload window at
0.8 GHz, 21,460 read and 23,006 write edges against 21,464 and 23,010
accesses. ``scripts/sram_edges.py`` counts an access as a cycle of high
enable, from the enable's high time rounded to whole cycles, which can
account for the four apart. Release 1.2
had 43,958 read and 25,666 write edges there. The SRAMs of the abstract
model took 18.52 mW against 27.49 mW; they have no target, because the
model is abstract.

4. Hold buffers and the hold margin
===================================

The flow repairs hold to 10 ps past zero at FF, as in release 1.2, and
the sign-off extraction then reads the worst hold at FF some 2 to 4 ps
lower (release 1.2: +6.4 ps; release 1.3: +8.0 ps). The margin stays
because the flow's parasitics are estimates until extraction, and
because a top that times the block flat reads its internal hold a few
picoseconds worse than the block alone. It is not lowered to save hold
buffers: they take 3.6% of the standard cells' power under load
(0.419 mW at 0.8 GHz in the release run) and 3.03% of the cell area.

``scripts/hold_chains.py`` follows each hold-buffer chain of a final
netlist to the pins that it ends at. Its split for the two releases is
given below.

=================== ========== ============= ============= ===========
Layout              Buffers    SI pins only  A data pin    Other pins
=================== ========== ============= ============= ===========
release 1.2         4,700      3,615         663           422
release 1.3         3,612      2,140         891           581
=================== ========== ============= ============= ===========

Fewer buffers end at SI pins, because the chains are stitched by place
over a new placement. More end at data pins, because synthesis removed
the enable multiplexers of the gated registers, which had delayed the
short paths into them. The scan chains are not restitched along the
clock tree: the SI buffers' power is the smaller part of the 3.8%, since
they toggle only with their flop's output.
