.. ===========================================================================
.. clock_power.rst: clock arrivals and power of the released layout
.. ===========================================================================

========================
Clock and Power Reports
========================

1. Runs
=======

The reports below were made on the layout of the closing run at commit
14d5de8 (Closing Sign-off Run), by ``make clock-report`` within the
clock_tree check and by the power check, both of ``make
signoff-scripts``. The clock report reads the flow's own extraction of
the final layout, and times each mode and corner in a session of its
own. The power check reads the sign-off extraction. The release run at
commit 71dfa08 (Release 1.0) built the same final DEF and gave the same
clock and power reports, line for line.

2. Clock arrivals
=================

The arrivals are the latest rising ones at each sink, late derates
included, in ps. The 36 SRAM clock pins are the read and write clocks of
the 18 macros. Shift mode gives the same figures as the functional mode
at both corners, line for line, because every clock gate is timed as
open in both. The excerpt below is from ``clock_func.rpt``.

.. code-block:: text

   clock      corner sinks   count  earliest    latest      skew
   core_clk   SS     flops   10365     253.5     280.8      27.3
   core_clk   SS     srams      36     257.1     276.4      19.3
   core_clk   SS     all     10401     253.5     280.8      27.3
   fab_clk    SS     flops      80     120.0     122.2       2.1
   fab_clk    SS     all        80     120.0     122.2       2.1
   unclocked  SS     -           0
   insertion limit 350 ps, skew limit 80 ps at SS: PASS

   clock      corner sinks   count  earliest    latest      skew
   core_clk   FF     flops   10365     142.4     168.1      25.7
   core_clk   FF     srams      36     147.2     162.1      14.9
   core_clk   FF     all     10401     142.4     168.1      25.7
   fab_clk    FF     flops      80      65.3      69.6       4.3
   fab_clk    FF     all        80      65.3      69.6       4.3
   unclocked  FF     -           0


The latest arrival under each root clock gate at SS is listed below
with the arrival at the gate's clock input. The rows for gates other
than the root gates (the counters, the snapshot and the fabric-side
gates) and the ungated registers close the table.

.. code-block:: text

   gate                       corner  input  sinks  earliest    latest      skew
   u_gate_bank0_read          SS      106.1      4     270.5     275.5       5.1
   u_gate_bank0_write         SS      104.5      4     263.3     269.4       6.1
   u_gate_bank1_read          SS      101.7      4     270.1     274.5       4.4
   u_gate_bank1_write         SS      101.6      4     268.3     272.9       4.6
   u_gate_bank2_read          SS      101.7      4     272.2     276.4       4.3
   u_gate_bank2_write         SS      100.1      4     266.0     273.9       7.8
   u_gate_bank3_read          SS      100.1      4     257.2     263.8       6.6
   u_gate_bank3_write         SS      100.9      4     257.1     263.5       6.4
   u_gate_map0                SS      100.8    592     261.1     271.9      10.8
   u_gate_map1                SS      101.1    592     260.3     274.4      14.2
   u_gate_map2                SS      101.0    592     258.1     273.9      15.8
   u_gate_map3                SS       97.3    592     259.6     275.4      15.8
   u_gate_store_check         SS       41.6   2619     259.3     272.1      12.9
   u_gate_store_data_read     SS      104.6      1     274.5     274.5       0.0
   u_gate_store_data_write    SS      104.7      1     275.9     275.9       0.0
   u_gate_store_mask_read     SS      101.5      1     265.5     265.5       0.0
   u_gate_store_mask_write    SS      101.7      1     263.9     263.9       0.0
   u_gate_tracker0            SS       41.3    640     257.2     275.6      18.3
   u_gate_tracker1            SS       41.1    640     257.7     276.3      18.6
   u_gate_tracker2            SS       40.9    640     255.9     275.6      19.7
   u_gate_tracker3            SS       41.0    640     261.3     278.0      16.7
   u_gate_verdict             SS       41.1    467     253.5     277.7      24.2
   u_gate_walk                SS       41.2   1209     255.3     266.8      11.5
   other gates core_clk       SS          -    576     263.5     280.8      17.3
   ungated core_clk           SS          -    566     254.2     277.1      22.9
   other gates fab_clk        SS          -     32     120.5     122.2       1.7
   ungated fab_clk            SS          -     48     120.0     121.0       0.9

Hold around the SRAMs at FF in the functional mode is listed below.
The inputs are closed with hold buffers, since the SRAM pins are
balanced with the flops rather than early.

.. code-block:: text

   hold                       corner   pins     slack  worst path
   SRAM inputs                FF       2588      15.0  u_store_check.queue_data[9]$_DFFE_PP_/QN to u_store_check.u_store_data.u_macro/wdata_in[9]
   flops after SRAMs          FF        322     183.2  u_slice.u_bank3_odd_lo.u_macro/rdata_out[63] to u_sequencer.s3_odd[63]$_DFFE_PP_/D

3. Power
========

The power is that of the bench's idle and sustained-workload runs
(``+test=idle``, ``+test=workload``) on the final netlist at SS, with the
activity of each run's window and the parasitics of the sign-off
extraction. The figures are estimates, because the SRAMs are abstract
models. The excerpt below is from ``power.rpt``.

.. code-block:: text

   window     test       start_ns   end_ns  sequential  combinational    clock    cells    srams
   idle       idle            617     3117       0.502          0.159    0.428    1.088    2.320
   workload   workload        580     8080       5.855          6.434    3.208   15.498   27.503

   Standard cells by component:
   window       internal  switching    leakage      total
   idle            0.632      0.219      0.237      1.088
   workload        8.578      6.743      0.177     15.498

The standard-cell idle power is 7.0% of full load, against the
limit of 15%. The clock group is the tree's buffers and the 42 clock
gates. At idle the gates of the slices, tracker, CAM and walk are
closed, and the clock tree above them, the fabric-domain flops and the
ungated input registers take most of the power.

4. Leakage of the Idle and Workload Windows
===========================================

The power check of release 1.0 gives a standard-cell leakage of
0.237 mW for the idle window and 0.177 mW for the workload window of the
same netlist (section 3). Both figures were
reproduced on the released final.odb with the activity files of that
run, and they do not depend on the parasitics. Every cell pin is
annotated in both windows, no pin spends time at X, and the 967 pins
left unannotated are the block's ports, which carry no leakage.

Each cell of the kit's SS Liberty gives one leakage value for every
state of its pins (a ``when`` condition over inputs and outputs) and a
state average. The timer weights each state by the product of the duties
of the pins that its condition names, output pins included, as if they
were independent. This product reproduces the timer's leakage of all
74,792 cells in both windows to within 0.003 pW. For a cell whose pins
stay at one level the weights are exact and add up to one. For a cell
that switches they add up to less, because its output follows its
inputs. A buffer whose input is high for a share p of the window gets
p² + (1 − p)² of its leakage, which is half at p = 0.5. In the idle
window 99.6% of the cell input pins stay at one level and the weights
of a cell add up to 0.999 on average, against 24.0% and 0.796 in the
workload window. The lost weight takes 54.0 µW off the workload figure
and 1.8 µW off the idle one. Most of the difference is therefore an
artifact of the weighting and not a property of the cells.

When each state is weighted by the duties of the cell's inputs alone,
with outputs derived from the cell function, the leakage is 0.239 mW
for idle and 0.231 mW for the workload. The remaining 8.1 µW is genuine
state dependence. In the idle window the closed clock gates hold 9,831
of the 10,445 flop clock pins and 606 of the 702 clock buffers low. The
kit's scan flop (SDFHx1, RVT) leaks 4.20 nW with its clock low against
3.23 nW with it high, averaged over its other pin states, and a clock buffer leaks about 30%
more with its input low (BUFx12f, LVT: 88.0 nW against 66.7 nW). The
flops account for 2.7 µW of the difference, the clock tree for 3.3 µW
and the logic for 2.1 µW.

The contributors by master are listed below in µW, ordered by the
difference between the timer's two figures. The weight column is the
average sum of state weights in the workload window, and the last two
columns hold the leakage with input-derived weights.

====================== ======= ======== ======== ======= ======= ======== ========
Master                   Cells     Idle Workload    Diff  Weight     Idle Workload
====================== ======= ======== ======== ======= ======= ======== ========
BUFx3_ASAP7_75t_L          986    20.43    11.39    9.04   0.583    20.70    19.35
BUFx8_ASAP7_75t_L          344    18.28    10.08    8.20   0.592    18.49    16.41
AO32x1_ASAP7_75t_R      11,695    19.89    12.52    7.37   0.689    19.89    18.49
BUFx12f_ASAP7_75t_L        233    19.98    14.05    5.93   0.703    20.37    19.40
SDFHx1_ASAP7_75t_R      10,014    37.64    34.89    2.75   1.000    37.64    34.89
BUFx4_ASAP7_75t_R        1,743     5.82     3.48    2.34   0.612     5.82     5.72
BUFx2_ASAP7_75t_R        3,444     6.46     4.12    2.34   0.669     6.47     6.27
AO21x1_ASAP7_75t_R       2,878     5.79     3.95    1.84   0.703     5.79     5.67
Other masters           43,455   102.67    82.22   20.46   0.808   103.62   104.51
Total                   74,792   236.96   176.71   60.25   0.796   238.78   230.69
====================== ======= ======== ======== ======= ======= ======== ========

The same figures by unit follow. Cells without a hierarchical name are
given to the unit of the nearest named cell that they drive. The LVT
buffers of the clock tree (BUFx8, BUFx12f, BUFx16f) and of the ports
(BUFx3) carry 24.4 µW of the difference, since they are static at idle
and switch under the workload.

====================== ======= ======== ======== ======= ======= ======== ========
Unit                     Cells     Idle Workload    Diff  Weight     Idle Workload
====================== ======= ======== ======== ======= ======= ======== ========
Clock tree, root gates     725    44.40    29.04   15.37   0.639    45.94    42.64
u_tracker               21,027    52.31    38.23   14.09   0.696    52.31    52.96
u_sequencer             26,749    59.47    49.13   10.34   0.869    59.47    56.56
Port buffers             1,544    20.97    11.66    9.31   0.594    21.25    19.82
u_store_check           16,693    38.04    30.73    7.30   0.821    38.04    36.80
u_capture                4,092    12.93     9.39    3.54   0.688    12.93    12.91
u_regs                   2,921     8.73     8.42    0.31   0.942     8.73     8.87
u_slice                  1,024     0.00     0.00    0.00   1.000     0.00     0.00
Reset synchronizers         17     0.11     0.11    0.00   1.000     0.11     0.11
Total                   74,792   236.96   176.71   60.25   0.796   238.78   230.69
====================== ======= ======== ======== ======= ======= ======== ========

As a check, the duty of every pin was set to 0.5 with
``set_power_activity`` after reading the activity of each window, and
once with no activity read. All three sessions give 0.1349 mW
(40.87 µW sequential, 73.95 µW combinational, 20.04 µW clock), so the
windows agree once their pin probabilities agree. That figure is below
0.165 mW, the sum of the lowest state of every cell, which no
assignment of states can reach. This confirms that the weighting, and
not the activity, sets the drop.

The idle figure, which the idle limit rests on, is within 1.8 µW of the
input-weighted value, because the idle window is nearly static. The
workload figure is low by 54.0 µW, which is 0.35% of the workload's
standard-cell power. With both corrected, the idle share moves from
7.02% to 7.01% of full load, so the check errs on the safe side. More
LVT cells at 1.0 GHz scale the error with the leakage of switching cells
in the workload, which stays in the denominator. The workload leakage
of the power report must not be quoted as the block's leakage.

The input-weighted figures treat the inputs of a cell as independent
and take each flop's output as a free pin, as the timer does, so
correlations between inputs are not captured. Only the SS corner was
examined. The SRAM leakage (2.320 mW in both windows) comes from a
single value in each macro model and is not affected.
