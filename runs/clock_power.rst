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
