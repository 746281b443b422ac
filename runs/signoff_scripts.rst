.. ===========================================================================
.. signoff_scripts.rst: first run of the project's own sign-off checks
.. ===========================================================================

========================
First Project Checks
========================

1. Run
======

The layout was built with ``make finish gds FLOW_THREADS=4`` from the
placed design of id ``3ccee53a`` and finished as id ``b6b20429``. The
project's own checks then ran on it with ``make signoff-scripts`` (four
and a half minutes on four threads), and every bad input with ``make
signoff-scripts-bad`` (about eight minutes). The sign-off command itself
was not part of this run, so the SPEF of a sign-off run was not yet
there and the power check read the flow's own extraction
(``final.spef``).

The checks and their results are listed below.

============ ================================================= ===================== ========
Check        Figure                                            Limit                 Result
============ ================================================= ===================== ========
scan         8 chains, 80 and 7 x 1,479 to 1,480 flops,        every chain as traced PASS
             10,437 in all
reset_x      no unknown control output in 500 core cycles      none                  PASS
hold_area    3.36 % (4,253 buffers, 346.0 of 10,308.5 um2)     under 10 %            PASS
slvt_share   0.00 % of 75,124 logic cells                      at most 25 %          PASS
utilization  54.12 % at the floorplan, 58.13 % final           54 % +- 0.5 points    PASS
power        idle 1.060 mW, full load 15.800 mW, 6.7 %         at most 15 %          PASS
clock_slew   no clock-path slew limit in the constraints       none set              N/A
clock_tree   294.4 ps insertion, 26.5 ps skew (core_clk)       350 ps, 80 ps         PASS
============ ================================================= ===================== ========

2. Scan
=======

The chains were traced in ``final.v`` from each ``scan_out`` back to its
``scan_in``, through buffers and inverters, and every one of the 10,437
scan flops lay on exactly one chain. Each chain was then shifted on the
same netlist at 100 MHz with ``scan_en`` high, with a pattern of its own,
for 1,608 cycles. Every bit arrived after the traced length and with the
traced polarity (chains 1, 3 and 5 invert), and none was unknown. The
kit's RVT cell models were read in place, with copies renamed for the
LVT cells. With storage-cell models that update through nonblocking
assignments in their place, the shift and the power figures came out
the same, so the zero-delay clock tree raises no race.

3. Reset from X
===============

The RTL ran in four states from X with a harness of its own. Both reset
pins were held low for the specification's minimum of 40 ns, and every
control output was known from their release on, through 200 idle cycles
and a short traffic of one root with two dependent entries (one a
store), two store checks, a fill, the replay of all three entries and
five AHB transfers (``ID`` read back as ``0x57440001``).
``stchk_rsp_data`` is a data output and was not included, because it
holds no reset value until the first response.

4. Power
========

The idle and workload runs of the testbench were simulated on the RTL
to find their windows (617 to 3,117 ns and 580 to 8,080 ns), then on
``final.v`` with the block in two states from a random start, recording
the activity of the window only. The activity of each net was put on
every cell pin of that net, so 321,061 of 321,061 cell pins were
annotated. Power was read at the slow corner with the extracted wires.
The workload report is given below, and the macro group is left out of
both figures.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             5.54e-03   2.31e-04   3.84e-05   5.81e-03  13.8%
   Combinational          1.72e-03   4.81e-03   1.01e-04   6.64e-03  15.8%
   Clock                  1.21e-03   2.05e-03   2.89e-05   3.29e-03   7.8%
   Macro                  2.40e-02   1.20e-04   2.32e-03   2.64e-02  62.7%

In the idle window 648 of 10,479 register and SRAM clock pins toggled,
and 10,383 under the workload. The split of the standard-cell power is
listed below.

=========== ============ ============ ============ ============
Window      Internal     Switching    Leakage      Total
=========== ============ ============ ============ ============
idle        0.624 mW     0.219 mW     0.220 mW     1.060 mW
workload    8.500 mW     7.090 mW     0.170 mW     15.800 mW
=========== ============ ============ ============ ============

The specification's estimate was 0.9 mW against 8.0 mW. The full load
is about twice that estimate, mostly in combinational switching, so the
share is lower than expected. The figures rest on the abstract SRAM
models for the data that leaves the macros, and are estimates.

5. Bad inputs
=============

Each bad input made its check fail with the fault that it holds, as
listed below.

=============== ======================================================= =====================================
Case            Input                                                   Failure
=============== ======================================================= =====================================
scan_swapped    netlist with ``scan_in[1]`` and ``scan_in[2]`` swapped  chains 1 and 2 traced from the wrong
                                                                        input, chain 1 wrong in 64 of 129 bits
scan_cut        netlist with one ``SI`` pin left open                   chain 6 open, 798 flops on no chain,
                                                                        all 926 bits unknown
reset_skipped   fabric reset pin never asserted                         537 core cycles with an unknown
                                                                        control output
hold_area       hold buffers at BUFx24 and 4,000 more                   26.60 %
slvt_share      every third logic cell moved to SLVT                    32.79 %
utilization     2,000 um2 of cells added to the floorplan               61.73 % at the floorplan
power           idle activity taken from the workload run               100.0 % of full load
clock_slew      5 ps clock-path limit added to the func constraints     70.7 ps, 23,878 pins over
clock_tree      report over both limits, and a report cut short         372.5 ps, 94.6 ps, rows missing
=============== ======================================================= =====================================

6. Not run or not checked
=========================

The full sign-off run (``signoff run signoff/wakefield_dq.toml``) and
``make signoff`` as a whole were not run here. The constraints set no
clock-path slew limit, so clock-tree slew was measured only in the bad
case. Power was read with the flow's extraction rather than a sign-off
SPEF, from one random start and one seed of each run, and the windows
start on the whole nanosecond that the testbench prints.
