.. ===========================================================================
.. grade_1g.rst: closing the 1.0 GHz speed grade
.. ===========================================================================

=====================
1.0 GHz Speed Grade
=====================

1. Grade
========

The faster bin of the processor runs its cores at 1.0 GHz. The block
keeps the outline, pins, ports and port budgets of release 1.0 and is
signed off on one layout at both clocks: at 1.25 ns by
signoff/wakefield_dq.toml and at 1.0 ns by signoff/wakefield_dq_1g.toml.
Each configuration sets the core period in its func mode
(``CORE_PERIOD_PS``), and synthesis and layout use that of the faster
grade. The 1.0 GHz limits differ from the specification's only in the
core period and in the SRAM power for the drop analysis, 3.75 mW a
macro, which is the 3 mW at full load scaled with the clock. The port
budgets stay in ns.

2. Baseline
===========

The released layout (commit 71dfa08) was timed with the core clock at
1.0 ns, func mode at SS, on the flow's own extraction (final.spef), by
``scripts/timing_classes.tcl`` at commit b586298. It fails setup by
114.3 ps at 847 endpoints, with -35.7 ns in all. Hold does not depend
on the period and was not timed again (+9.0 ps at FF in Release 1.0). Each
failing endpoint is given the class of its worst path, the unit where
that path starts and the unit where it ends. The classes are listed
below with the worst path of each: its logic levels, how many of those
are LVT cells, and its cell and wire delay after the launching clock
pin.

==================== ==================== ====== ======== ====== ===== ======= =====
Start                End                  Ends   Worst    Levels LVT   Cells   Wires
==================== ==================== ====== ======== ====== ===== ======= =====
counters             counters             43     -114.3   27     25    916.5   4.8
capture              sequencer            11     -110.0   19     3     934.0   9.5
capture              tracker              96     -90.1    23     23    911.1   19.1
sequencer            sequencer            76     -87.5    16     3     876.6   6.4
capture              store check          23     -85.4    27     27    895.7   35.1
sequencer            tracker              167    -82.5    27     27    911.8   22.3
store check          capture              74     -79.5    25     23    863.2   18.0
store check          store check          86     -72.6    18     4     896.6   14.7
``replay_ready``     sequencer            93     -72.6    11     9     489.8   32.1
sequencer            store check          28     -71.0    26     26    888.2   34.4
``stchk_valid``      store check          54     -56.5    6      2     314.8   34.1
sequencer            capture              9      -51.5    24     21    876.5   27.1
``fill_valid``       sequencer            52     -50.4    7      3     297.7   30.6
capture              slice buffer         23     -46.2    16     2     841.9   22.8
core reset           ``stchk_ready``      1      -30.2    8      4     226.1   57.5
capture              ``drain_age``        1      -28.8    6      5     392.4   35.7
sequencer            bank gates           3      -20.3    10     3     630.5   16.5
capture              capture              2      -15.1    18     14    757.1   18.0
core reset           ``fill_ready``       1      -14.0    5      3     181.0   86.9
tracker, store check ``scan_out``         2      -8.2     4      3     179.7   27.9
sequencer            slice buffer         1      -4.1     13     4     754.2   21.9
core reset           ``stchk_rsp_valid``  1      -2.2     6      3     197.2   58.5
==================== ==================== ====== ======== ====== ===== ======= =====

Delays are in ps. The bank gates are the write clock gates of the slice
banks, and the core reset is the synchronizer's output, which also
gates the ready outputs. Wires take under 90 ps on every path and under
36 ps on each internal one, so the distance from pin to register does
not set the clock. The internal paths run 16 to 27 levels deep, and on
most of them the repair at 1.25 ns had already put LVT cells on nearly
every level. Their logic was shaped by synthesis for 1.25 ns, and that
is the cause to fix.

3. Closing
==========

3.1 What changed
----------------

Three changes were made, each at the cause of a miss or of a check that
the grade brings.

- Synthesis takes the 1.0 ns period. It mapped the 32-bit counter
  increments, the capture and decision logic and the store-check
  compare to shallower structures, and chose LVT for 5,234 of its
  62,645 cells (8.4%, against 2,621 or 4.2% at 1.25 ns). The layout
  repairs at 1.0 ns, and with LVT free and SLVT barred as before they
  end at 7,105 LVT cells of 74,295 (9.6%, against 7.1% in release 1.0).
  The cell count fell by 470, so the floorplan utilization is 53.96%
  against 54.17%, and the outline is unchanged.
- The pins are those of release 1.0. The pin placer follows the
  placement, and the first layout at 1.0 ns moved 579 of the 969 pins.
  The flow now places every signal pin from a table written out of the
  release's final DEF (``make pin-table``), and ``make dropin`` finds the
  new LEF equal to the release's in outline and in every pin's name,
  direction, layer and shape.
- One VSS strap of M7 was added over the east SRAM column (section 4).

No placement region, port buffer, useful skew or RTL change was needed.
The 1.0 GHz power and the SLVT bar leave the threshold-voltage mix to
synthesis and repair.

3.2 Gain by class
-----------------

The endpoints of each baseline class were timed again on the new layout
(the one of section 5) at 1.0 ns with the same script and its endpoint
list (commit 1960c4f), and the worst
slack over them is listed below. The levels, LVT cells and cell delay
are those of the worst path of the class on the new layout.

==================== ==================== ======== ======== ====== ===== =======
Start                End                  Before   After    Levels LVT   Cells
==================== ==================== ======== ======== ====== ===== =======
counters             counters             -114.3   +35.1    21     20    759.2
capture              sequencer            -110.0   +36.3    15     3     762.6
capture              tracker              -90.1    +55.8    18     9     786.3
sequencer            sequencer            -87.5    +71.7    23     19    772.9
capture              store check          -85.4    +59.9    18     10    739.8
sequencer            tracker              -82.5    +46.6    n/a    n/a   n/a
store check          capture              -79.5    +40.9    17     14    725.1
``replay_ready``     sequencer            -72.6    +110.7   9      7     322.9
store check          store check          -72.6    +70.9    20     19    694.4
sequencer            store check          -71.0    +64.5    n/a    n/a   n/a
``stchk_valid``      store check          -56.5    +36.7    9      7     231.5
sequencer            capture              -51.5    +79.3    20     19    602.0
``fill_valid``       sequencer            -50.4    +60.2    8      6     191.7
capture              slice buffer         -46.2    +169.6   13     1     658.5
core reset           ``stchk_ready``      -30.2    +69.6    4      3     157.8
capture              ``drain_age``        -28.8    +111.7   5      4     258.0
sequencer            bank gates           -20.3    +192.5   6      0     388.3
capture              capture              -15.1    +73.5    22     18    759.4
core reset           ``fill_ready``       -14.0    +90.2    2      1     128.3
tracker, store check ``scan_out``         -8.2     +74.4    4      4     139.8
sequencer            slice buffer         -4.1     +171.9   13     9     617.5
core reset           ``stchk_rsp_valid``  -2.2     +59.2    3      3     125.4
==================== ==================== ======== ======== ====== ===== =======

The counter carries lost six levels and 157 ps of cells. The capture
paths into the sequencer's ``unsent_q`` lost four levels and 171 ps,
and the one-cycle drain decision (``u_capture`` into the tracker's
poison bits) five levels and 125 ps. Of the 195 endpoints whose worst
path started in the sequencer and ended in the tracker or the store
check, 148 now have their worst path from capture and the rest from the
store check or within the tracker, so those rows give no path of their
own. The inputs reach their registers through buffer trees that the
repair builds: at 1.0 ns they take 167 ps less from ``replay_ready``,
where synthesis also left one gate fewer, and 106 and 83 ps less from
``fill_valid`` and ``stchk_valid``. The ready outputs pass fewer gates
after the reset synchronizer. Over all 847 baseline endpoints the worst
slack is +35.1 ps.

3.3 Stages
----------

The flow's own figures of the layout are listed below, at 1.0 ns.
Placement times with ideal clocks; the later stages with the built tree.

=================== ========== =============== ========== ========= ==============
Stage               Id         Setup SS (ps)   Hold FF    Overflow  Utilization
=================== ========== =============== ========== ========= ==============
synthesis           c56472ac   -151.4          not timed  n/a       62,663 cells
placement           ea65e136   +8.9            not timed  0         56%
routing             4c472129   +29.4           +8.7       0         58%
ECO, extracted      158363ca   +33.0           +7.4       0         58%
=================== ========== =============== ========== ========= ==============

Synthesis times with wire loads by fan-out and estimates its own miss
at 78 ps after layout. The ECO stage found nothing to repair. On the
damaged copy of ``make eco-bad`` at 1.0 ns it took setup at SS from
-49.2 ps (2 endpoints) to +40.3 ps and hold at FF from -5.8 ps (11
endpoints in each mode) to +1.4 ps.

4. Power and Drop
=================

The release layout, run by the sign-off command under the 1.0 GHz
limits (``--only power,ir``), gave 115.6 mW in all with the SRAMs at
3.75 mW a macro and a static drop of 18.6 mV on VSS, 2.95% of 0.63 V
against the limit of 3%. The drop map put the whole excess at the east
SRAM column: the ground pins of its five macros read 15.6 to 18.6 mV,
those of the other columns 6 to 7 mV, and the VDD pins 7.2 mV at most.
The M7 straps alternate VDD and VSS every 5.4 um, and the last VSS strap
stands at x = 122.58 um, west of that column (124.91 to 133.27 um), so
its ground current ran along M6 to reach M7. One VSS strap more, at
x = 130.98 um, joins the column's M6 straps to M8 through 37 vias to
M6 and 19 to M8. It sits in the core grid and changes no pin of the
LEF, whose supply pins are on M9.

The project's power check (``make signoff-scripts GRADE=wakefield_dq_1g``)
ran the idle and workload windows of the bench at 1.0 ns on the new
layout. Idle took 1.306 mW against 20.363 mW at full load, 6.4% (limit
15%), with SRAMs apart. Leakage was 0.257 mW of the idle figure.

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record THREADS=8 FLOW_THREADS=8`` ran
from a clean clone of commit f75baa7, with an empty build folder and an
empty home folder, from 11:42 to 13:05 (83 minutes), and ended with exit
code 0. It built the layout once, byte for byte the one timed in
section 3, ran the sign-off command for each configuration and the
project checks at each grade. Both configurations gave SIGNOFF PASS, and
their figures were written to runs/signoff.csv. The lines of the run
are listed below.

.. code-block:: text

   PASS layout: synthesis to GDS
   PASS signoff wakefield_dq: SIGNOFF PASS wakefield_dq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff wakefield_dq_1g: SIGNOFF PASS wakefield_dq_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == project checks at the grade of wakefield_dq
   PASS power: idle 7.1 % of full load, 1.099 mW against 15.590 mW (limit 15 %, parasitics build/signoff/wakefield_dq/parasitics/SS.spef)
   == project checks at the grade of wakefield_dq_1g
   PASS power: idle 6.5 % of full load, 1.298 mW against 19.996 mW (limit 15 %, parasitics build/signoff/wakefield_dq_1g/parasitics/SS.spef)

The other project checks gave the same line at both grades, as in the
release record (Release 1.1). The main figures of the two
configurations are listed below.

=============================== ============== ==============
Figure                          1.25 ns        1.0 ns
=============================== ============== ==============
setup, func, SS                 +286.1 ps      +36.1 ps
setup, shift, SS                +6.80 ns       +6.80 ns
hold, both modes, FF            +6.8 ps        +6.8 ps
total power, SRAMs at the limit 93.7 mW        115.7 mW
static drop, worst rail         1.50%          1.86%
=============================== ============== ==============

The extra VSS strap took the drop at 1.25 ns from 2.38% to 1.50%, and
at 1.0 ns, with the SRAMs at 3.75 mW, to 1.86% against 2.95% before.
Hold is the same in both, since the fast corner and the tree are
common. The sign-off setup slack at 1.0 ns is 3.1 ps above the flow's
own after the ECO stage.

6. Not done
===========

No placement region, port buffer or RTL change was tried, since the
first layout at 1.0 ns met timing. The class report times func at SS
only. The idle and workload power and the drop rest on the abstract
SRAM models and are estimates.
