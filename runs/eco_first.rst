.. ===========================================================================
.. eco_first.rst: first runs of the ECO stage on the routed block
.. ===========================================================================

===============
First ECO Runs
===============

1. Run
======

The ECO stage (``make eco``) sits between routing and the finish stage.
It extracts the routed database with the kit's rules and times it in
shift and functional mode, setup at the slow corner and hold at the fast
and slow ones, with the slew, capacitance and fanout limits. It repairs
only where a check fails. It ran on a copy of the layout in build/flow
at commit b922304 (stage input id afefc697) with eight threads, and took
14 s. No earlier stage ran again.

Until this run the stamps hashed the names of their inputs as well as
their contents, so a copy of the flow in another folder, with its own
netlist, redid every stage from the floorplan. The names now enter the
hash as they stand in the default folders. The copy then kept its
stamps, and the stage gets the same id in either folder.

2. Routed layout
================

The stage found no failing check and wrote ``ECO: nothing to repair``.
Its database and DEF are byte for byte those of routing, and the finish
stage on them wrote the same final DEF and netlist as before. Its
figures are listed below, next to those of the passing sign-off run on
the same layout (Full Sign-off Runs, section 3).

=========================== ============ ============ =====================
Figure                      Shift        Func         Sign-off
=========================== ============ ============ =====================
setup, SS                   +6,876.9 ps  +121.4 ps    +6.88 ns, +128.3 ps
hold, FF                    +8.5 ps      +8.5 ps      +8.7 ps, worst of all
hold, SS                    +26.6 ps     +26.6 ps
failing endpoints           0            0            0
slew, capacitance, fanout   0, 0, 0      0, 0, 0      passed
=========================== ============ ============ =====================

The stage's own setup slack is 6.9 ps under that of sign-off and its
worst hold slack 0.2 ps under, so it errs to the safe side by under 1%
of the period. The worst setup path is the carry of
``u_regs.u_counters.g_counter[12].value``, and the worst hold path runs
from ``fill_data[11]`` into ``u_sequencer.fill_in_data[11]``, in both
modes.

3. Damaged copy
===============

``make eco-bad`` copies the routed database and has the stage source a
bad case (``ECO_EDITS``) before it times. The edits take the hold
buffers out of the 20 worst scan shift paths at FF that have any, and
their input nets lose their wires. They give every gate of the three
worst core clock paths at SS the smallest allowed cell of its function
and threshold voltage, which changed 9 gates. One of them, an INVx13
that drives 44 loads, became an INVx1. The target fails unless setup
fails at SS in functional mode and hold at FF in shift mode before the
repair, and unless no check fails after it. The run took 47 s. The
figures before and after the repair are listed below. The scan inputs
keep their hold checks with ``scan_en`` at 0, so the hold misses show in
both modes.

=========================== ============ ============ ============ ============
Figure                      Shift before Shift after  Func before  Func after
=========================== ============ ============ ============ ============
setup, SS, worst            +6,876.9 ps  +6,876.9 ps  -315.8 ps    +17.5 ps
setup, SS, total            0            0            -89,457 ps   0
setup, SS, failing          0            0            397          0
hold, FF, worst             -7.1 ps      +2.5 ps      -7.1 ps      +2.5 ps
hold, FF, total             -21.2 ps     0            -21.2 ps     0
hold, FF, failing           13           0            13           0
hold, SS, worst             +13.8 ps     +18.9 ps     +13.8 ps     +18.9 ps
slew violations             45           0            45           0
capacitance, fanout         0, 0         0, 0         0, 0         0, 0
=========================== ============ ============ ============ ============

The shift hold repair added 14 hold buffers, and the design repair one
buffer on the 44-load net, whose driver it sized to INVx3. Setup repair
then changed the size or threshold voltage of 7 cells, among them a scan
flop that went from RVT to LVT. Against routing 13 cells differ in size
or threshold voltage, and no cell moved. No SLVT or barred cell was added, and the clock tree is as
routed. Standard cells went from 74,387 to 74,382 (10,155 to 10,154
um2).

The stage routed 71 nets again and removed the wires of 35 of them. The
other 36 had none: the 15 nets of the new buffers, the 20 nets that the
edits had cut and one whose wires the design repair had removed. The
first extraction found 34 open nets and two that touched the metal of
another net, all left by the edits, and kept its result only because
edits were given. The router left 7 violations after its first pass and
none at its end, in 2.6 s. The antenna check found none, and the
second extraction found no open or short.

4. Findings
===========

Three parts of the stage came out of these runs.

* Reading the shift constraints after the functional ones kept the
  hold false paths and delay bounds of the reset pins. The shift hold
  checks there were hidden, and a false setup miss of -1,696 ps showed.
  The stage now takes back the exceptions from inputs before each mode.
  The constraints that it then writes equal those of a fresh read, in
  both modes.
* With the flow's hold margin of 10 ps the repair also padded over 2,000
  ends that met hold narrowly, with 2,273 buffers in the two modes. Now
  only the ends that miss hold are repaired, to 10 ps past zero, which
  took 14 buffers.
* The changed nets are timed with estimated wires until they are routed
  again. Without a setup margin, 5 ends still failed after routing (worst
  -15.8 ps), and the target failed. At 25 ps the repair's own +29.2 ps
  came out at +1.1 ps. The resized inverter and the gate behind it lost
  21 ps of that, as the net between them was estimated at 12.95 fF and
  routed at 16.5 fF. At the margin of 50 ps that the stage keeps,
  +50.3 ps came out at +17.5 ps.

With the edits left out (``ECO_BAD_EDITS=/dev/null``), the target failed
with ``eco-bad: no setup miss before the repair``.

5. Open points
==============

* The sign-off command was not run on the output of either run. The
  figures after the repair are the stage's own.
* The repair path ran only on the damaged copy. On the routed layout it
  found nothing to do.
* The finish stage, the GDS and the DRC deck were not run on the
  repaired copy.
* In functional mode the repair times with the port loads of shift mode,
  because it does not read the parasitics again there.
* The gates of the edits that the repair left small stay in the copy.
