.. ===========================================================================
.. views_first.rst: first build and read-back of the hand-off views
.. ===========================================================================

====================
First Hand-off Views
====================

1. Run
======

``make views``, ``make views-compare`` and ``make views-bad`` were run at
commit 93370fb with four threads, on a copy of the layout in build/flow.
That layout comes from an earlier build of the flow, not from this
commit, and the commit that it was built from is not recorded with it.
It holds 74,387 standard cells of 10,155 um2 and the 18 SRAMs. With its
extracted parasitics the router's timer gives it +121.4 ps of setup
slack at SS and +8.9 ps of hold slack at FF in the functional mode.

From an empty views folder ``make views`` took 102 s: 19 s for the GDS
merge, 6 s for the extraction, 2 s for the LEF, 14 s for each timing
model, 5 s for each stand-alone SDC and 22 s for the twelve read-back
checks. ``make views-compare`` took 14 s and ``make views-bad`` 11 s.

2. Views
========

Every view is made from final.odb, final.def and final.v. The views
follow the content of those files and never name them as prerequisites,
so building them never redoes a stage of the layout. The views in
build/views are listed below.

=================== =================================== ==================================================
View                Files                               Source
=================== =================================== ==================================================
GDS                 ``wakefield_dq.gds``                final.def merged again with the kit's cell GDS
netlist             ``wakefield_dq.v``                  copy of final.v, with the eight scan chains
abstract            ``wakefield_dq.lef``                final.odb, obstructions rewritten
timing models       ``wakefield_dq_{slow,fast}.lib``    functional mode, one session for each corner
parasitics          ``wakefield_dq_{slow,fast}.spef``   one extraction, written once for each corner
constraints         ``wakefield_dq_{func,shift}_``      both modes, one file for each corner, port
                    ``{slow,fast}.sdc``                 delays as numbers
=================== =================================== ==================================================

The GDS is merged again rather than copied. The flow's final.gds in
build/flow was written 13 minutes before its final.def. Its cell count
matches that DEF, but a new merge keeps the GDS to the DEF that every
other view comes from.

The abstract blocks M1 to M8 over the whole outline and leaves M9 to the
VDD and VSS pins. The writer's own abstract also blocked the implant
layers and M9, over the supply pins. M8 is blocked along with the signal
layers because its straps have no pins, and a chip wire there would
short them.

Each timing model is written in a session that loads only its corner's
libraries, from a copy of the functional constraints without
``set_driving_cell``, so that no driver delay at the clock port enters
the arcs. The model leaves out the exceptions that end at inner pins
and warns of it. Those are the clock-domain crossings, and none of them
ends at a port.

The kit has one extraction rule set, and its file holds a single model,
so the slow and fast SPEF files are the same extraction. The script
stops if the file ever holds more than one model. On every net the total
capacitance equals that of the finish stage's final.spef to within two
parts in a million. The extractor guesses the resistance of M8, M9, V9
and the pad layer, which the LEF does not give, and no signal net uses
them.

3. Stand-alone constraints
==========================

The committed constraints source the port-budget procedures of the
sign-off command and, once the tree is built, give each port delay
against the clock at a reference register near the mean arrival. The stand-alone files are written by the timer
after it has read the committed ones on the final layout with its
parasitics. Each reference is then replaced by that register's clock
arrival. An input adds the late arrival to its ``-max`` delay and the
early one to its ``-min`` delay, and an output subtracts the early
arrival from ``-max`` and the late one from ``-min``, as the timer reads
a reference pin. The arrivals differ by about 120 ps between the
corners, so each mode has one file for each corner. The reference
registers and their arrivals are listed below. Both modes chose the same
ones.

============ ====== ==================================== ======== ========
Clock        Corner Reference register                   Late     Early
============ ====== ==================================== ======== ========
``core_clk`` slow   ``u_sequencer.g_thread[3]``          291.7 ps 242.7 ps
                    ``.filled_here[36]``
``fab_clk``  slow   ``u_fab_reset_sync.u_sync.stage1``   105.8 ps 87.6 ps
``core_clk`` fast   ``u_store_check.queue_index[14]``    169.7 ps 144.2 ps
``fab_clk``  fast   ``u_regs.count_index[3]``            58.7 ps  49.7 ps
============ ====== ==================================== ======== ========

On the final layout the stand-alone files give the committed slack at
every input, at both corners and in both modes. At the outputs they are
up to 17.6 ps pessimistic at SS and 20.5 ps at FF. The timer credits the
clock path that the reference register shares with the launching
register, and a number cannot carry that credit. This was compared once
by the slack of every port and is not part of ``make views``. OpenSTA
read the functional SS file with the netlist and SPEF without a warning
and gave +121.52 ps of worst setup slack, against +121.43 ps from the
router's timer.

4. Read-back checks
===================

Each view is read once by the tool that takes it. The lines of
build/views/check.txt are listed below.

.. code-block:: text

   PASS gds: top cell wakefield_dq, 134.352 x 200.880 um as the die, 163722 cell instances as in the DEF
   PASS netlist: 163722 cells, 967 ports, 10445 of 10445 flops are scan flops, 17 scan ports
   PASS lef: 134.352 x 200.880 um, 967 signal pins on M1 to M7, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS lef pins: 969 pins with 979 shapes match the DEF in name, layer and position
   PASS liberty slow: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS liberty fast: 967 pins for 967 ports, setup on 516 inputs, hold on 514, clock-to-output on 424 outputs, 25 inputs unchecked
   PASS spef slow: 76194 nets, 92 drivers unannotated, each on a net without a load, rules with 1 model
   PASS spef fast: 76194 nets, 92 drivers unannotated, each on a net without a load, rules with 1 model
   PASS sdc func slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc func fast: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift slow: 2 clocks, 1930 numeric port delays, no unmatched object
   PASS sdc shift fast: 2 clocks, 1930 numeric port delays, no unmatched object

The 92 drivers without parasitics are 37 unused full-adder carry outputs
and 55 unused read-data bits of the store-mask SRAM. Their nets have no
load and so no wire, and the check fails on any unannotated driver that
has a load. The 25 inputs without a check in the models are ``scan_en``,
held at 0 in the functional mode, and the 24 inputs that the logic never
reads. The two resets have a setup check but no hold check, since their
hold is a false path.

``make views-bad`` breaks one view for each check: a cut GDS, a scan
flop with its enable unwired, the M3 obstruction removed, one pin moved
by 0.144 um, a renamed Liberty pin, an unknown net in the SPEF, the
committed functional SDC (which sources a file) and an SDC with a port
that does not exist. Every check failed on its broken view.

5. Model against flat timing
============================

The worst input setup time and clock-to-output time of each interface
are listed below, from the timing model and from flat timing of the
final layout with its SPEF, under the same copy of the functional
constraints. Times count from the clock edge at the clock pin, and the
ports switch with no slew. The model's setup is read at zero slew, and
its output time at the port's load plus the pin capacitance that the
model gives the output, as a timer adds them.

========= ====== ======== ======== ======== ======== ======== ========
Interface Time   SS model SS flat  SS diff  FF model FF flat  FF diff
========= ====== ======== ======== ======== ======== ======== ========
west      setup  300.7    330.7    -30.0    125.6    155.6    -30.0
west      output 690.5    724.4    -34.0    377.1    395.8    -18.6
south     setup  121.7    151.7    -30.0    51.9     81.8     -30.0
south     output 630.1    661.1    -31.0    360.3    378.1    -17.8
north     setup  404.1    479.0    -75.0    206.2    281.1    -74.9
north     output 275.7    289.2    -13.5    141.4    148.3    -6.9
========= ====== ======== ======== ======== ======== ======== ========

All times are in ps. The west ports are ``drain_*`` and ``replay_*``
(worst at ``replay_ready`` and ``drain_ready[0]``, at FF
``replay_valid[0]``), the south ports ``fill_*`` and ``stchk_*``
(``fill_valid``, ``stchk_ready``) and the north ports ``ahb_*``
(``ahb_haddr[11]``, ``ahb_hreadyout``).

The model's setup times fall short of flat timing by exactly the setup
uncertainty of their clock (30 ps on ``core_clk``, 75 ps on
``fab_clk``), which the model leaves to the timer of the top. Its
clock-to-output times leave out the 5% late derate, and flat timing is
1.048 to 1.050 times the model at every output. With the uncertainty
added and the derate applied, the model comes within 0.9 ps of flat
timing at every port at both corners. A top that times the block with
the same uncertainty and derates therefore sees what flat timing sees.
That last figure was computed from the two sets of times, not timed with
the model in a top netlist.

6. Open points
==============

* The layout is not from this commit. Views of the current sources wait
  for the next build of the layout.
* The models' hold and early clock-to-output arcs and their clock
  insertion delays were not compared with flat timing.
* The stand-alone SDC is pessimistic at the outputs by up to 20.5 ps.
* The netlist keeps the filler, decap and tap cells, which have no
  Liberty view, so a timer reads them as empty cells.
