.. ===========================================================================
.. index.rst: table of implementation runs
.. ===========================================================================

=================
Wakefield-DQ Runs
=================

1. Runs
=======

Each run that decided something is listed below with its record. The id
is the first eight digits of the hash that ``make`` keeps of the run's
inputs (RTL, constraints, script and settings), so a run can be told
apart without a date, or the commit of a clean-clone run, or the name of
a power trial of Release 1.3 Power, whose area is that of its synthesis
(syn) and whose slack is the flow's own at the final stage. Synthesis times setup only, with ideal clocks and
wire loads by fan-out, and its area is that of the standard cells
without the 18 SRAMs.

=================== ========== ===================== ========== =========== ========== ========== ====== =========== ========
Run                 Id         Stage                 WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC    Area (um2)  Cells
=================== ========== ===================== ========== =========== ========== ========== ====== =========== ========
synth_first         2cdd1a3b   synthesis, 40 entries -197.9     -13,820.1   not timed  n/a        n/a    8,823       66,740
synth_first         730bc7d1   synthesis, 32 entries -115.3     -5,037.6    not timed  n/a        n/a    8,278       62,339
synth_first         0460b341   synthesis, 64 entries -25.9      -31.0       not timed  n/a        n/a    10,859      81,547
place_first         2161bb8a   placement             +77.7      0           not timed  0          n/a    10,001      71,714
route_first         7879c3fc   clock tree            +53.0      0           +10.0      n/a        n/a    10,304      73,826
route_first         8c74685d   routing               +42.1      0           +9.7       0          0      10,467      75,159
flow_store32        9a057e5a   placement, 32 entries +36.2      0           not timed  0          n/a    9,640       70,283
flow_store32        8ae92fc1   routing, 32 entries   +113.4     0           +4.0       0          0      10,135      74,903
signoff_full        b6b20429   sign-off, first run   +110.7     0           -5.8       0          0      10,140      75,124
signoff_full        d06c2eb    sign-off, second run  +149.0     0           -5.9       0          0      10,255      74,095
signoff_full        780db36    sign-off, passing run +128.3     0           +8.7       0          0      10,155      74,387
eco_first           afefc697   ECO, routed layout    +121.4     0           +8.5       n/a        n/a    10,155      74,387
eco_first           4d907589   ECO, damaged copy     +17.5      0           +2.5       0          0      10,154      74,382
views_first         afa81dbc   hand-off views        +121.4     0           +8.9       n/a        n/a    10,155      74,387
signoff_closing     14d5de8    sign-off, closing run +144.2     0           +9.0       0          0      10,152      74,792
release_1_0         71dfa08    sign-off, release 1.0 +144.2     0           +9.0       0          0      10,152      74,792
grade_1g            71dfa08    release 1.0 at 1.0 ns -114.3     -35,659.9   not timed  n/a        n/a    10,152      74,792
grade_1g            c56472ac   synthesis at 1.0 ns   -151.4     -27,026.0   not timed  n/a        n/a    8,283       62,645
grade_1g            ea65e136   placement at 1.0 ns   +8.9       0           not timed  0          n/a    9,806       69,866
grade_1g            158363ca   ECO at 1.0 ns         +33.0      0           +7.4       n/a        n/a    10,250      74,295
grade_1g            f75baa7    sign-off at 1.25 ns   +286.1     0           +6.8       0          0      10,081      74,295
grade_1g            f75baa7    sign-off at 1.0 ns    +36.1      0           +6.8       0          0      10,081      74,295
release_1_1         4320401    release 1.1, 1.25 ns  +286.1     0           +6.8       0          0      10,081      74,295
release_1_1         4320401    release 1.1, 1.0 ns   +36.1      0           +6.8       0          0      10,081      74,295
release_1_2_base    959de3a    base, 1.25 ns         +270.1     0           +6.4       0          0      10,135      74,231
release_1_2_base    959de3a    base, 1.0 ns          +20.1      0           +6.4       0          0      10,135      74,231
metal_eco           08ccad2    closing, 1.25 ns      +270.1     0           +6.4       0          0      10,135      74,231
metal_eco           08ccad2    closing, 1.0 ns       +20.1      0           +6.4       0          0      10,135      74,231
release_1_2         d865599    release 1.2, 1.25 ns  +270.1     0           +6.4       0          0      10,135      74,231
release_1_2         d865599    release 1.2, 1.0 ns   +20.1      0           +6.4       0          0      10,135      74,231
release_1_3_power   power_e1   final, 1.0 ns, flow   +7.6       0           +5.3       0          n/a    8,021 syn   56,729
release_1_3_power   power_e2   final, 1.0 ns, flow   +44.9      0           +7.1       0          n/a    7,873 syn   56,640
release_1_3_power   power_e3   final, 1.0 ns, flow   +27.6      0           +3.5       0          n/a    7,913 syn   56,616
release_1_3_power   power_e4   final, 1.0 ns, flow   +23.9      0           +6.9       0          n/a    7,873 syn   56,640
release_1_3_power   power_e6   final, 1.0 ns, flow   +47.4      0           +6.3       0          n/a    7,890 syn   56,400
release_1_3_power   power_e7   final, 1.0 ns, flow   +42.3      0           +4.5       0          n/a    7,890 syn   56,400
release_1_3_power   power_e8   final, 1.0 ns, flow   +8.0       0           +6.3       0          n/a    7,890 syn   56,400
release_1_3         774047b    record, 1.25 ns       +272.4     0           +8.0       0          0      9,736       67,953
release_1_3         774047b    record, 1.0 ns        +22.4      0           +8.0       0          0      9,736       67,953
release_1_3         5316619    release 1.3, 1.25 ns  +272.4     0           +8.0       0          0      9,736       67,953
release_1_3         5316619    release 1.3, 1.0 ns   +22.4      0           +8.0       0          0      9,736       67,953
deep_first          35abc894   synthesis, deep       -225.4     -69,554.5   not timed  n/a        n/a    12,971 syn  95,184
deep_first          4ad2c985   final, deep, flow     +137.3     0           +10.7      0          0      16,164      113,376
release_1_4         4bd5a1e    record, 1.25 ns       +280.0     0           +8.9       0          0      9,721       68,254
release_1_4         4bd5a1e    record, 1.0 ns        +30.0      0           +8.9       0          0      9,721       68,254
release_1_4         2c959a3    record, deep          +148.0     0           +10.0      0          0      15,931      113,376
release_1_4         1195b10    release 1.4, 1.25 ns  +280.0     0           +8.9       0          0      9,721       68,254
release_1_4         1195b10    release 1.4, 1.0 ns   +30.0      0           +8.9       0          0      9,721       68,254
release_1_4         1195b10    release 1.4, deep     +148.0     0           +10.0      0          0      15,931      113,376
release_1_5         51eae16    trial, 1.0 ns, global -31.6      not read    -26.3      0          n/a    n/a         n/a
release_1_5         51eae16    record, 1.25 ns       +278.9     0           +8.7       0          0      9,775       68,441
release_1_5         51eae16    record, 1.0 ns        +28.9      0           +8.7       0          0      9,775       68,441
release_1_5         174e9a7    release 1.5, 1.25 ns  +278.9     0           +8.7       0          0      9,775       68,441
release_1_5         174e9a7    release 1.5, 1.0 ns   +28.9      0           +8.7       0          0      9,775       68,441
release_1_5         174e9a7    release 1.5, deep     +148.0     0           +10.0      0          0      15,931      113,376
input_isolation     a275185    record, deep, first   +48.8      0           +7.5       0          0      16,112      115,213
input_isolation     2f4b99e    record, 1.25 ns       +278.6     0           +0.1       0          0      9,721       67,575
input_isolation     2f4b99e    record, 1.0 ns        +28.6      0           +0.1       0          0      9,721       67,575
input_isolation     2f4b99e    record, deep          +109.7     0           +9.3       0          0      15,936      113,795
input_isolation     8e7bba3    release 1.6, 1.25 ns  +278.6     0           +0.1       0          0      9,721       67,575
input_isolation     8e7bba3    release 1.6, 1.0 ns   +28.6      0           +0.1       0          0      9,721       67,575
input_isolation     8e7bba3    release 1.6, deep     +109.7     0           +9.3       0          0      15,936      113,795
=================== ========== ===================== ========== =========== ========== ========== ====== =========== ========

The record power_baseline splits the power of release 1.2's release run
by unit and component, and release_1_3_power gives each power measure of
release 1.3 with its saving at each grade.

The record deep_first gives the deep block's first synthesis by unit,
its first layouts, the clock-tree budget against the trial on the first
placement, and the attempts that closed the tree.

The record release_1_4 gives the recording runs of the three
configurations, the release run of release 1.4 with every project
check's line, and its two starts that did not finish.

The record release_1_5 gives the base block's outline fixed again at
54%, the clock-tree trial on its first placement (read before the route
stage's repair, so its slack is negative), the recording runs of both
grades, and the release run of release 1.5.

The record input_isolation gives the idle case with the input pins
toggling on release 1.5's layouts, where that power went, the isolation
gates and their placement, the clock trees of both blocks on the new
netlist, the metal test, and the sign-off runs of release 1.6. Its
first deep record (a275185) passed the sign-off command and failed the
project's clock-tree check; its first base record was overwritten by
the second and is given in the record's text only.
