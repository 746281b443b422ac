.. ===========================================================================
.. metal_eco.rst: the freeze change as a metal-only ECO
.. ===========================================================================

=================
Metal-only ECO
=================

1. Stage
========

Release 1.2 adds ``CTRL.freeze`` and revision 2 of ``ID`` to the base
layout of commit 959de3a without changing any base layer. With
``METAL_BASE`` set in the Makefile, ``make finish`` rebuilds the base
from that commit's own files in build/base (``make metal-base``, the
same thread counts as the release) and then runs the patch in four
steps:

1. ``scripts/eco/patch.py extract`` reads the base's final netlist and
   the synthesis of the new RTL, and simulates both with 8,192 random
   and biased vectors. Registers pair by name, and the revision ties by
   instance. A compare point (register input, clock-gate enable, SRAM
   input or output port) differs when its signature differs. The patch
   is the new netlist's cone of each differing point, cut at every net
   whose signature equals one of the base's, at new registers and at
   constants. A cut may reuse the old net of the point itself, so that
   an enable becomes the old enable combined with the new term.
2. Synthesis maps the patch onto the spare gate kinds alone (tools/).
3. ``patch.py place`` sets each gate on the nearest free spare of its
   kind to the centroid of the pins that it joins, and each new register
   on the nearest free spare flop of its clock domain, and writes the
   edits.
4. flow/metal_eco.tcl makes the edits on the base's routed database,
   removes the wires of the touched nets, routes them again
   incrementally, and times both modes at 1.0 and 1.25 ns (setup at SS,
   hold at FF). An input port that the patch reads and the base left
   unread gets the free spare buffer nearest to its pin, since every
   port must meet the logic through a buffer. A patch end that misses
   hold gets spare buffers ahead of it, nearest first, and is routed
   again. The stage compares every
   instance's master, place, orientation and status with the base after
   the edits and after routing, and stops if any differs. The patched
   netlist is then simulated against the new synthesis at every compare
   point.

The figures below are those of the closing run at 08ccad2, whose layout
is the same file as that of a second build of the commit. The stage ran
in about three minutes after the base build (extraction 41 s, patch
synthesis 1 s, spare choice 40 s, routing and timing 34 s, simulation
40 s).

2. Patch
========

The patch found 17 differing points and 4 new registers, and moved two
revision bits.

=============================================== ===========================================
Item                                            Result
=============================================== ===========================================
differing points                                16 counter clock-gate enables,
                                                ``u_regs.ahb_hrdata[0]``
new registers                                   ``u_regs.ctrl_freeze`` and
                                                ``u_regs.u_cdc.config_word[12]`` on
                                                ``fab_clk``; ``u_regs.u_cdc.cfg_freeze``
                                                and ``u_regs.u_counters.freeze_q`` on
                                                ``core_clk``
revision bits                                   bit 0 to its ``TIELOx1``, bit 1 to its
                                                ``TIEHIx1``; the idle nets change places
patch gates                                     33: 17 ``AO21x1``, 7 ``AND2x2``,
                                                5 ``AO22x1``, 4 ``INVx1``
spare flops                                     4: ``spare_r00_04_01`` (ctrl_freeze),
                                                ``spare_r00_03_01`` (config_word[12]),
                                                ``spare_r01_02_01`` (cfg_freeze),
                                                ``spare_r00_02_01`` (freeze_q)
spare buffers                                   5 ahead of ``spare_r01_02_01/D``
                                                for hold, and ``spare_g03_09_12``
                                                behind the pin ``ahb_hwdata[0]``
spare groups used                               18 of 40
nets touched, wires differing from the base     99, 99 (2 more moved by the router)
pins of other cells reconnected                 17 (16 clock-gate enables and the
                                                ``ahb_hrdata[0]`` data pin)
cells added, removed, resized, moved            0, 0, 0, 0
=============================================== ===========================================

Each counter enable becomes one ``AO21x1`` on its old enable net, that
is, the old enable and the new run term, or the reset. A first version
of the extraction built each enable from its own inputs alone, took 44
gates and missed setup at 1.0 ns by 69 ps. The register corner holds 15
``AO21x1`` spares, so the sixteenth enable (counter 7) takes one 43.9 um
away, on the coarse grid.

The new core copy ``cfg_freeze`` samples bit 12 of the configuration
word, which the constraints time as an ordinary path between the two
clocks. The exception list of the configuration copy names its
registers, and a spare flop has another name, so the constraints are
left as they were and the path keeps its setup and hold checks. Its
hold at FF was -42.5 ps after the first routing, and the five spare
buffers bring it to +24.8 ps.

The first closing run, at 938baa7, failed the sign-off electrical check
at both grades on its port_buffers item: the patch read
``ahb_hwdata[0]``, which the base left unread and therefore unbuffered.
The stage now adds the spare buffer behind such a pin (08ccad2), and
the check passes.

3. Timing
=========

The worst slacks of the stage's own timing (flow extraction) are listed
below, before and after the patch.

=========================== =========== =========== =========== ===========
Mode                        Setup, base Setup,      Hold, base  Hold,
                                        patched                 patched
=========================== =========== =========== =========== ===========
func at 1.0 ns              +18.3 ps    +18.3 ps    +5.9 ps     +6.0 ps
func at 1.25 ns             +268.3 ps   +268.3 ps   +5.9 ps     +6.0 ps
shift                       +6.76 ns    +6.76 ns    +5.9 ps     +6.0 ps
=========================== =========== =========== =========== ===========

The patch ends at 1.0 ns are listed below (setup at SS, hold at FF).

=============================================== ============ ============
End                                             Setup        Hold
=============================================== ============ ============
counter clock-gate enables, worst (counter 7)   +21.5 ps     +150.0 ps
counter clock-gate enables, others              +258.5 ps    +109.0 ps
                                                or more      or more
``spare_r01_02_01/D`` (cfg_freeze)              +36.9 ps     +24.8 ps
``spare_r00_04_01/D`` (ctrl_freeze)             +1,048.2 ps  +57.6 ps
``spare_r00_02_01/D`` (freeze_q)                +517.2 ps    +62.9 ps
``spare_r00_03_01/D`` (config_word[12])         +1,891.6 ps  +73.7 ps
``u_regs.ahb_hrdata[0]`` data pin               +717.3 ps    +42.8 ps
=============================================== ============ ============

4. Bad case
===========

``make metal-bad`` adds one buffer on a patch net to the edits
(tests/cases/eco_metal_bad_cell.tcl). The stage stops at its comparison
with the base, with ``ECO cells edits    1 added`` and no final views.

The sign-off command's own ``[frozen]`` check was run once on a patched
layout with one buffer added (build/frozen_bad, not committed): a copy
of the final database with ``eco_bad_buffer`` created on the first free
patch net and written as DEF, judged by ``signoff run --only frozen``
with the files of the 1.0 GHz configuration pointed at it. It failed as
below, with ``cells_added`` 1, and exit code 1.

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 221 s
           fail base_layers: 1 changes: eco_bad_buffer (BUFx2_ASAP7_75t_R new at 15.552 177.39 R0)
   SIGNOFF FAIL bad_1g (not signed off): 0 passed; failed: frozen; not run: ...

5. Track use around the spares
==============================

The table below is the routing table of ``make pictures`` on the patched
layout: the share of free track length that signal and clock wires take
in a 5 um margin around each spare group, and over the box of each
patch net's wires.

=========== =========== ============ ============== ============ ============
Layer       All groups  Used groups  Busiest group  Patch nets   Busiest net
=========== =========== ============ ============== ============ ============
M2          30.3%       29.4%        45.5%          28.4%        43.5%
M3          35.3%       32.5%        44.2%          30.4%        53.8%
M4          40.5%       34.6%        66.2%          31.9%        55.8%
M5          29.3%       20.4%        52.3%          16.9%        44.6%
M6          35.4%       25.2%        68.1%          23.2%        60.8%
M7          20.6%       9.5%         53.1%          6.2%         26.5%
=========== =========== ============ ============== ============ ============

The 18 groups that the patch used lie in the register block's corner,
three of them aside, and see about a third of their tracks taken or
less, and the 97 routed patch nets went in without a violation and with
two neighbouring nets moved. M6 over the west SRAM column, 62.5% used
(67.1% in release 1.1), lies away from every spare group, since no group
stands over the columns. Room for wires is
therefore not what limits a patch near the spares. The limit this
patch met is the number of gates of one kind in the corner: its 16
enables used all 15 ``AO21x1`` there and one 44 um away. A base for
later releases should give the register corner more groups, or more
``AO21x1`` in each, rather than more free tracks.

6. Closing runs
===============

The patched layout was signed off with ``--record`` before the release
run, to write runs/signoff.csv. The layout was built once from a clean
clone of 08ccad2 (base, synthesis and patch, 8 minutes), and each
configuration then ran on it. The first try ran both side by side, and
the 1.0 GHz run was stopped by the kernel's out-of-memory killer during
its timing audits; it was run again alone on the same layout. Both
passed, with the ``[frozen]`` figures below.

.. code-block:: text

   SIGNOFF PASS wakefield_dq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wakefield_dq_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=99

The equiv check proved the patched netlist equal to the new synthesis,
and the rtl check to the RTL, with the spare flops under their own
names. The project's equivalence tool proves it too, on a copy in which
the four used spare flops take the names of the registers they hold
(``make equiv NETLIST=build/flow/final_named.v``, run by CI).

7. The base of release 1.3
==========================

Release 1.3 is a new base of all layers, so its Makefile leaves
``METAL_BASE`` empty and the metal-only stage is exercised by a test
patch instead (``make metal-test``, in CI with ``metal-test-bad``). The
test change (tests/cases/metal_patch.patch) has the shape of release
1.2's: a new ``CTRL`` bit copied into the core domain like freeze and
held with the 16 counter enables, and a new revision. It is applied to a
copy of the RTL, synthesized with the main run's settings and activity,
and put onto the spares of the current commit's own layout by the steps
of section 1, which the two make files now share.

Release 1.2 used every ``AO21x1`` of the register corner, so the
corner's 15 groups now hold a second one (14 cells a group, 535 spare
cells in all). On release 1.3's layout the test patch used 38 spares in
11 groups, 37 of them in 10 groups of the corner, all 19 of its
``AO21x1`` among them. The one spare outside the corner is the port
buffer of ``ahb_hwdata[1]``, placed nearest its pin. The stage's own
timing after the patch is given below (``make metal-test`` on the
release 1.3 layout, whose final DEF equals the release run's). The worst
setup path at 1.0 ns is one of the base's own; the patch's ends have
+265.4 ps or more.

.. code-block:: text

   ECO cells edits    0 added, 0 removed, 0 resized, 0 moved
   func@1000   slow   setup         8.1          0.0        0
   func@1000   fast   hold          6.3          0.0        0
   func@1250   slow   setup       258.1          0.0        0
   shift       slow   setup      6803.1          0.0        0
   patch: patched netlist equals the new one at all 14481 points on 8192 fresh vectors

With the clock gates that synthesis now infers, the test change's new
registers came out of synthesis behind gates, while a spare flop is
clocked straight from its clock port. The patch builder gives such a
register a hold multiplexer on the ungated clock (``patch.py``), so the
patch stays a metal-only change, at the cost of three flops clocked in
every cycle.

A patch that adds a crossing register needs no new constraint: the
constraints bound every path between the two clocks, whatever its
registers are named (``constraints/crossings.sdc``). Release 1.2's
constraints named the configuration copy's registers, so the freeze
bit's spare flop was timed as an ordinary path and needed five spare
buffers for hold. What a patch does bring is the register's entry in
the sign-off configuration's crossing list: a spare flop keeps its spare
name in the layout, so its name joins the scheme that the new register
follows, as ``spare_r00_03_01`` did in release 1.2.

8. The deep block
=================

``make metal-test DESIGN=wakefield_dq_deep`` put the same test change
onto the deep block's layout of the recording run once (build/deep at
commit 2c959a3, with the test change's new revision taken one above the
RTL's, so that one patch serves both blocks). It used 38 spares in 15
groups, 37 of them in the 14 groups of the register corner, and again
the port buffer of ``ahb_hwdata[1]`` outside it, 46.1 um from the
corner. The patched netlist equals the synthesized one at all 22,630
points on 8,192 fresh vectors. The stage's own timing after routing is
given below; the patch's ends have +353.6 ps of setup or more, and their
hold is +34.0 ps or more.

.. code-block:: text

   ECO cells routed   0 added, 0 removed, 0 resized, 0 moved
   func@1250   slow   setup       137.3          0.0        0
   func@1250   fast   hold         10.6          0.0        0
   shift       slow   setup      6864.6          0.0        0
   shift       fast   hold         10.6          0.0        0

The stage now times each of the block's grades, which the Makefile
passes as ``GRADE_PERIODS_PS``; the deep block has 1.25 ns alone. The
failing case ``make metal-test-bad DESIGN=wakefield_dq_deep``, which adds
a cell to the patched layout, failed as it must ("the added cell was
found").
