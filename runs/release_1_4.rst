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

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout at one commit followed by the views, clock reports, drop-in
comparison and ``make equiv-release``, has not been run yet.
