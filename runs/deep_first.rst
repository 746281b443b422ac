.. ===========================================================================
.. deep_first.rst: first synthesis and layouts of the deep block
.. ===========================================================================

=========================
Deep Block, First Layouts
=========================

1. Synthesis
============

The deep block was first synthesized from the parameterized RTL at
1.25 ns, with the bench's workload run as activity (``make synth
DESIGN=wakefield_dq_deep``). The plan estimated about 80,000 cells and
review finding D4 about 82,000. The netlist of the freeze has 94,037
cells with the 34 SRAMs, 16,054 of them flops, and 888 clock gates. A
run that keeps the borders of the units (``make synth-units
DESIGN=wakefield_dq_deep``) splits them as listed below. Its total is
lower than the flat netlist's, because the kept borders stop the
inferred gates' enable logic from merging across units.

=================== ========= ======== ============
Unit                Cells     Flops    Area (um2)
=================== ========= ======== ============
store check         26,538    5,896    4,080.7
sequencer           36,855    5,928    4,834.6
tracker             17,448    2,904    2,475.6
capture             2,421     635      360.5
slice buffer        1,822     8        255.8
register block      2,729     679      403.3
top level           128       4        13.7
total               87,941    16,054   12,424.1
=================== ========= ======== ============

The growth over the plan comes from the store check's 64 by 64 age
order and youngest-match logic and from the sequencer's 4,096 root and
filled flags with their look-ahead windows. The count is reported as it
is. The ceiling of the limits is 160,000.

2. First layout
===============

The first netlist went through the flow with the plan's floorplan
(Specification, section 11). The outline was derived at 54.28% and
widened by eight sites to 171.504 um by 257.040 um of core, which gives
54.19% at the floorplan, and was then frozen. The figures of the layout
of the frozen netlist are given below.

=========== ============ ======== ============= ======== ===========
Stage       Cells        Util.    Setup WNS     TNS      Hold WNS
=========== ============ ======== ============= ======== ===========
floorplan   95,152       54.17%
placement   106,564      56%      +135.6 ps     0        not timed
clock tree  109,800      57%      +96.9 ps      0        +9.8 ps
routing     112,210      58%      +74.0 ps      0        +10.3 ps
=========== ============ ======== ============= ======== ===========

Sign-off's timing on that layout (``--only slack,electrical``) gave
setup +90.2 ps and hold +10.1 ps, and every electrical item passed.
Detailed routing ended with no violation and no antenna fault. The
flow's own drop analysis at 3 mW a macro gave 1.02% on VDD and 1.14% on
VSS. The flow took 7 minutes on eight threads: routing 3.5 minutes,
clock tree 80 s and placement 59 s.

3. Clock tree against its budget
================================

The budget of the farthest path was written three minutes after the
first placement, before any clock figure was read, and a clock-tree
trial on that placement then checked it. The trial predicted the routed
insertion within about 1 ps on every run. The path of the latest sink
is compared with the budget below.

=============================================== ======== ========= =========
Stage                                           Wire     Budget    Trial
=============================================== ======== ========= =========
pin, root buffer and one BUFx12f to the gates   15 um    60 ps     75.8 ps
root clock gate (ICGx1)                                  30 ps     36.7 ps
buffer behind the gate                                   35 ps     35.6 ps
trunk, three BUFx12f about 65 um apart          200 um   100 ps    116.4 ps
branch to the corner cluster                    80 um    35 ps     23.2 ps
leaf buffer and wire to about 24 sinks          50 um    40 ps     30.1 ps
second gate, inferred by synthesis                       none      47.1 ps
total                                           345 um   300 ps    364.9 ps
=============================================== ======== ========= =========

The budget was missed by depth, not by distance. The tree builder made 8
to 11 levels for the 16,115 sinks and balanced every branch to the
deepest, whose sink lies only about 170 um from the pin. That sink stood
behind a root gate of the RTL and a second gate that synthesis had
inferred. Synthesis had put 138 gates behind the RTL's walk, verdict and
store-check gates (1,148 flops), against 10 in release 1.3's netlist,
so the rule of one gate above every sink (review finding D1) was broken
by synthesis and not by the RTL. With the kit's buffer list the routed
insertion was 381.0 ps on the first netlist and 422.3 ps on the second;
a list of BUFx12f and BUFx16f alone gave 366.1 ps at a skew of 44.9 ps.
Cluster size, slew limits, buffer spacing, the root buffer and the skew
bound changed nothing reliably, and a hand-built trunk given to the
tree builder by its nets stacked levels (848 ps).

4. Closing the tree
===================

Synthesis was then told to infer no gate for the registers behind the
RTL's walk, verdict and store-check gates (``SYNTH_GATE_EXCEPT`` of the
deep block), first for 1,148 flops and then also for the 280 replay
output flops behind the walk gate, which the first list missed. The
netlist has 596 gates and none in series, and the tree of the new
placement had 7 to 10 levels. The attempts are listed below, as
insertion and skew at SS, on the placement's trial and after routing.

=============================================== ================= ================= ============
Attempt                                         Trial             Routed            Result
=============================================== ================= ================= ============
first netlist, 138 gates in series              n/a               366.1 / 44.9 ps   fails
no gate in series                               354.3 / 39.3 ps   349.4 / 42.4 ps   0.6 ps left
wide clock wires on M5 to M7, builder told R/3  310.4 / 29.2 ps   350.1 / 59.9 ps   one DRC
same rule at a legal width on M6 and M7         n/a               n/a               679 DRC
BUFx12f at the core_clk pin alone               346.1 / 40.0 ps   340.2 / 42.0 ps   kept
=============================================== ================= ================= ============

The latest branches are those below the root gates in the north band:
the walk gate's (1,216 sinks) at 339.5 ps, the store check's (303
sinks, 250 um south) at 333.5 ps and the verdict gate's at 331 ps, five
to six buffer stages after the gate, each of 35 to 60 ps because the
wire sets it. The tree builder pads every other branch to them with
delay buffers, and every sink also stands behind the root buffer at the
pin, which took 44.6 ps as a BUFx8. The wide-wire rule was dropped,
because the router drew about 20,000 um of the clock nets at a width
that the layers' width tables do not hold. Cluster sizes of 16 and 48,
a BUFx16f, BUFx12f or BUFx6f at every tree root, buffer lists with
BUFx24 or inverters, slew and load bounds, buffer spacing of 40 and
80 um, skew bounds of 20 and 30 ps and clock routing on M6 and M7 alone
all made the trial worse (356 to 482 ps). The clock wire's RC layer, a
skew bound of 400 ps, gate cloning and a repair of the tree changed
nothing.

The kept layout has insertion 340.2 ps and skew 42.0 ps at SS, setup
+148 ps and hold +10.0 ps at sign-off's timing, 0 routing violations,
and every project check passes: hold buffers 2.31% of the cell area,
SLVT 0%, utilization 54.35% at the floorplan and 58.12% at the end, all
596 gates close, and idle 13.9% of full load (2.247 against 16.189 mW,
with the flow's parasitics). The margin to the insertion limit is
9.8 ps, and the idle share has about one point.

