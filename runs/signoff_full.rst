.. ===========================================================================
.. signoff_full.rst: full sign-off runs of the routed block
.. ===========================================================================

========================
Full Sign-off Runs
========================

1. First run
============

The first whole run of ``signoff run signoff/wakefield_dq.toml`` read the
layout built from commit 5753e32 (flow input id b6b20429), in both modes
and at the SS, TT and FF corners with extracted parasitics. It took 34
minutes and ended SIGNOFF FAIL, with 26 checks passed. The lines of the
three failing checks are listed below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input":
           ahb_htrans[0], ahb_hwdata[0], ahb_hwdata[16], ahb_hwdata[17], ahb_hwdata[18] and 19 more
   FAIL  slack        34 of 36 items passed
           fail hold/shift/TT: -0.005444 ns, fab_rst_n to u_fab_reset_sync.u_sync.stage1$_DFF_P_/D
           fail hold/shift/FF: -0.005843 ns, fab_rst_n to u_fab_reset_sync.u_sync.stage1$_DFF_P_/D
   ERROR record       runs/signoff.csv has no row for wakefield_dq

The unread inputs are the AHB bits that the register map never uses
(``HTRANS[0]``, since SEQ is taken as NONSEQ, and write data outside
``CTRL`` bits 15:4). They are allowed in the configuration with that
reason. The hold miss is on the one path that only shift mode times
with a hold check, the reset pin into its synchronizer, and the flow
repaired hold with the functional constraints only. Routing now repairs
hold with the shift constraints first (Flow at 32 Store-Check Entries,
section 3). The record had not been written yet.

The main figures of the first run are listed below.

=============================================== ==================
Figure                                          First run
=============================================== ==================
setup slack, func, SS                           +110.7 ps
hold slack, func, FF                            +8.8 ps
hold slack, shift, FF                           -5.8 ps
clock latency and skew, SS                      259 ps, 22 ps
clock slew at registers, TT                     27.2 ps
static drop                                     2.30%
power on the workload, SS (with SRAMs)          90.6 mW
logic cells                                     62,891
utilization                                     58.1%
DRC markers judged, router violations           0, 0
coverage, lines and branches                    99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20
=============================================== ==================

The DRC check ran its deck on 59 of the 294 windows of the die that it
draws, and found 50,033 markers in 13 rules that stock ASAP7 blocks
break too, which it does not judge. Power and drop rest on the abstract
SRAM models and are estimates.
