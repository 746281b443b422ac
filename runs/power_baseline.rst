.. ===========================================================================
.. power_baseline.rst: power of release 1.2 by unit and component
.. ===========================================================================

===========================
Power Baseline, Release 1.2
===========================

1. Method
=========

The figures split the power check of the release 1.2 release run (clean
checkout of d865599) into its parts. The layout, the slow-corner
parasitics of the sign-off run and the pin activity that the power check
wrote for each window were read again by ``scripts/power_breakdown.tcl``,
and ``scripts/power_table.py`` summed the instances. Every figure is in mW
at SS over the power check's window (workload 580 to 8,080 ns at 0.8 GHz,
478 to 6,478 ns at 1.0 GHz; idle 617 to 3,117 ns and 520 to 2,520 ns).
The sums equal the power check's standard-cell figures (15.553 and 19.937
mW under load, 1.247 and 1.487 mW idle) within 0.5%.

The components are defined as follows.

=============== ==============================================================
Component       Instances
=============== ==============================================================
clock_tree      buffers and inverters between a clock port and the clock pins
clock_gate      integrated clock gates
flop_clock      flops with every data pin and output held still
flop_data       flops, the rest of their power
logic           every other gate, given to the unit of the nearest register,
                SRAM or output port that it drives
hold_buffer     buffers that hold repair added (``hold*``)
port_buffer     the buffers on the ports (``input*``, ``output*``)
spare           spare cells and their ties
=============== ==============================================================

2. By component
===============

The table gives the standard cells by component in each window.

=============== ========= ========= ========= ========= =========
Component       Load 0.8  Share     Load 1.0  Idle 0.8  Idle 1.0
=============== ========= ========= ========= ========= =========
clock_tree      3.232     20.8%     4.085     0.535     0.653
clock_gate      0.029     0.2%      0.037     0.009     0.012
flop_clock      4.461     28.7%     5.613     0.449     0.546
flop_data       1.424     9.2%      1.800     0.090     0.113
logic           5.479     35.2%     7.223     0.121     0.121
hold_buffer     0.240     1.5%      0.301     0.012     0.012
port_buffer     0.685     4.4%      0.875     0.025     0.025
spare           0.003     0.0%      0.003     0.002     0.001
cells           15.552              19.936    1.242     1.482
SRAMs           27.490              36.760    2.320     2.320
=============== ========= ========= ========= ========= =========

3. By unit
==========

The table gives the workload at 0.8 GHz by unit. The 1.0 GHz figures are
1.22 to 1.32 times these.

============== ======= ======= ======= ======= ======= ======= ======= =======
Unit           Tree    Gates   F. clk  F. data Logic   Hold    Ports   Total
============== ======= ======= ======= ======= ======= ======= ======= =======
u_sequencer    0.725   0.000   1.248   0.519   1.200   0.038   0.050   3.780
u_tracker      0.685   0.000   1.027   0.200   1.774   0.019   0.000   3.706
u_store_check  0.910   0.000   1.676   0.334   0.586   0.062   0.022   3.590
u_capture      0.295   0.000   0.396   0.338   0.589   0.109   0.182   1.909
u_slice        0.193   0.000   0.000   0.000   1.189   0.009   0.000   1.390
ports          0.000   0.000   0.000   0.000   0.083   0.000   0.426   0.509
u_regs         0.116   0.009   0.088   0.027   0.021   0.002   0.006   0.269
top            0.189   0.000   0.023   0.005   0.003   0.001   0.000   0.221
clock gates    0.114   0.020   0.000   0.000   0.035   0.000   0.000   0.170
============== ======= ======= ======= ======= ======= ======= ======= =======

The register groups with the most clock-pin power under load are listed
below, with the share of that power that their data adds. A ratio well
under 1 means that the group holds its value in most cycles.

============================================== ====== ======= ======= =====
Register group                                 Flops  Clock   Data    Ratio
============================================== ====== ======= ======= =====
``u_tracker.g_thread[*].index_here``           2,304  0.875   0.129   0.15
``u_store_check.cam_addr``                     1,184  0.739   0.161   0.22
``u_store_check.g_entry[*].g_pair[*].later``   496    0.310   0.058   0.19
``u_store_check.cam_pos``                      288    0.180   0.028   0.16
``u_sequencer.g_thread[*].root_here``          1,024  0.165   0.035   0.21
``u_sequencer.g_thread[*].filled_here``        1,024  0.165   0.035   0.21
``u_capture.entry_q``                          256    0.160   0.178   1.11
``u_store_check.queue_data``                   256    0.160   0.023   0.15
``u_sequencer.skid_entry*``                    256    0.149   0.035   0.23
``u_sequencer.replay_entry*``                  256    0.149   0.147   0.99
``u_sequencer.queue_data``                     256    0.149   0.031   0.21
``u_tracker.g_thread[*].poison_here``          256    0.098   0.015   0.15
============================================== ====== ======= ======= =====

4. SRAM clock edges
===================

``scripts/sram_edges.py`` counts, for each SRAM port, the rising edges of
its clock and the cycles in which its enable is high, from the same pin
activity. Each slice bank has one read gate for its four macros, so an
even read also clocks the odd macros, and one write gate, so a capture
also clocks the fill half. The store SRAMs have a gate of their own for
each port and no idle edge.

================== ======== ======== ========= ===============================
Window             Port     Edges    Accesses  Edges without access
================== ======== ======== ========= ===============================
workload, 0.8 GHz  read     43,958   21,464    22,494 (51%)
workload, 0.8 GHz  write    25,666   23,010    2,656 (10%)
workload, 1.0 GHz  read     50,208   22,334    27,874 (56%)
workload, 1.0 GHz  write    26,034   23,985    2,049 (8%)
idle, 0.8 GHz      both     0        0         0
================== ======== ======== ========= ===============================

5. Where the power goes
=======================

Clocking is half of the standard-cell power under load: the flops' clock
pins take 28.7% and the tree 20.8%. Idle shows why. At idle the flops'
clock pins take 0.45 mW, a tenth of their share under load, because the
42 gates shut the tracker, store check and map registers. Under load
those gates open in most cycles, since each serves a whole unit or
thread, while the rows and entries behind them load in few cycles (ratio
0.15 to 0.23 above). Gates per row, entry or word, closed unless that
group loads, are therefore the first measure. The tree's leaf buffers
(402 of ``BUFx8``, 2.0 mW) follow the flops, so a leaf behind a shut gate
saves its share too.

Logic takes 35%, most of it in the tracker's lookups and the slice
buffer's data paths, which move with the captured instructions two a
cycle, so little of it toggles without a use. Hold buffers take 1.5%
(0.24 mW). The 3,615 of them that drive only a scan flop's SI pin toggle
with their flop's output, so restitching the chains would save at most
that 1.5%, and is not taken up. Port buffers (4.4%) follow the bench's
inputs.
