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

2. Second run
=============

The second run read the layout built from commit d06c2eb, with hold
repaired in shift mode before routing, and the configuration of commit
cb2b657. It took 26 minutes and ended SIGNOFF FAIL with 26 checks
passed. The failing lines are listed below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: stchk_addr[35], stchk_addr[9]
   open  slack
           fail hold/shift/FF: -0.005903 ns, core_rst_n to u_core_reset_sync.u_sync.stage1$_DFF_P_/D
           fail hold/shift/TT: -0.001474 ns, the same path
   FAIL  record       nothing fails under the pending row wakefield_dq:record

The shift repair before routing had moved the miss from ``fab_rst_n`` to
``core_rst_n``, because it judged the path with placement wires. The
setup repair had folded the port buffers of two check address bits into
the AND-OR gates behind them. Placement now keeps every port buffer as
dont_touch and gives each reset pin two more buffers ahead of its
synchronizer. The record row was removed, since this run wrote
runs/signoff.csv.

The main figures of the second run are listed below.

=============================================== ==================
Figure                                          Second run
=============================================== ==================
setup slack, func, SS                           +149.0 ps
hold slack, func, FF                            +4.9 ps
hold slack, shift, FF                           -5.9 ps
clock latency and skew, SS                      265 ps, 24 ps
clock slew at registers, TT                     27.7 ps
static drop                                     2.38%
power on the workload, SS (with SRAMs)          93.5 mW
logic cells                                     62,093
utilization                                     57.9%
DRC markers judged, router violations           0, 0
coverage, lines and branches                    99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20
=============================================== ==================

3. Passing run
==============

The fourth run read the layout built from commit 780db36 (RTL of the
freeze, commit d06c2eb, with port buffers kept and the reset pins
delayed), with the configuration and an empty pending list of commit
449af7c. It took 27 minutes and ended SIGNOFF PASS, with 28 checks passed
and five not applicable (frozen, antenna, rebuilt, levels, faults, and
record, which this run wrote). The third run, on the same layout, had
passed slack and electrical but failed only on the two pending rows that
no longer had a miss under them, and was stopped. The report's last
lines are listed below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wakefield_dq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the passing run are listed below, next to those of
``make signoff-scripts`` on the same layout.

=============================================== ==================
Figure                                          Passing run
=============================================== ==================
setup slack, func, SS                           +128.3 ps
setup slack, shift, SS                          +6.88 ns
hold slack, every mode and corner               +8.7 ps
clock latency and skew, SS                      268 ps, 24 ps
clock slew at registers, TT                     28.1 ps
port skew                                       12.6 ps
static drop                                     2.38% (15.0 mV)
power on the workload, SS (with SRAMs)          93.4 mW
logic cells, synthesized cells                  62,093, 62,302
placed cells (with tree, repair and hold)       74,387
utilization, final                              58.2%
DRC markers judged, router violations           0, 0
coverage, lines and branches                    99.7%, 99.7%
mutants, all and control                        30 of 30, 19 of 20
insertion and skew, flops and SRAM pins, SS     304.2 ps, 26.6 ps
hold-buffer area                                3.53%
idle over full-load cell power                  7.3% (1.14 mW, 15.6 mW)
SLVT share                                      0%
utilization at the floorplan                    54.06%
scan chains                                     8, 80 and 1,480 or 1,481 flops
=============================================== ==================

The worst setup path runs inside the event counters, from a counter's
low bit to its upper bits. Power and drop rest on the abstract SRAM
models and are estimates. The DRC deck ran on a sample of the die's
windows, as the sign-off command draws them.
